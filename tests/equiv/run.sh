#!/bin/bash
# Usage: run.sh [stuck1|stuck0|plan_ready] [build folder]
set -euo pipefail
mutant=${1:-stuck1}
out=${2:-build/equiv}/$mutant
mkdir -p $out

python3 tests/equiv/mutate.py $mutant rtl/burst_writer.v $out/burst_writer_mutant.v

# ESTIMATOR HANDSHAKE
yosys -q -l $out/estimator.log -p "read_slang --top estimator_check \
    rtl/freq_estimator.v rtl/fe_*.v rtl/preamble_rom.v rtl/ram_128x64.v rtl/clock_gate.v \
    sim/macros/ICGx1_ASAP7_75t_L.v tests/equiv/estimator_handshake.v tests/equiv/estimator_check.sv; \
    script tests/equiv/estimator_check.ys; write_aiger -zinit $out/estimator.aig" > /dev/null
timeout 120 yosys-abc -c "read_aiger $out/estimator.aig; strash; scorr; dprove" | tee $out/estimator_abc.log
grep -q -E "^(UNSATISFIABLE|Networks are equivalent)" $out/estimator_abc.log

# WRITER MITER
yosys -q -l $out/miter.log -p "read_slang --top writer_equiv \
    rtl/burst_writer.v rtl/bw_*.v rtl/ram_256x128.v rtl/clock_gate.v sim/macros/ICGx1_ASAP7_75t_L.v \
    $out/burst_writer_mutant.v tests/equiv/estimator_handshake.v tests/equiv/writer_equiv.sv; \
    script tests/equiv/writer_equiv.ys; write_aiger -zinit $out/miter.aig" > /dev/null
timeout 170 yosys-abc -c "read_aiger $out/miter.aig; strash; scorr; dprove" | tee $out/miter_abc.log
grep -q -E "^(UNSATISFIABLE|Networks are equivalent)" $out/miter_abc.log
echo "EQUIV PASS: burst_writer equals its $mutant copy"
