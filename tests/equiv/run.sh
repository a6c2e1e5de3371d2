#!/bin/bash
# Usage: run.sh [stuck1|stuck0|plan_ready] [build folder]
set -euo pipefail

# A miter is first searched for a counterexample eight cycles deep (bmc3),
# which finds a broken copy in about a second; only a miter with none is
# given to the proof (scorr, dprove), which on a broken copy spends its whole
# time budget in scorr before it reaches a frame that fails. The proof's
# budgets (300 s and 900 s) are several times its time on an idle machine
# (under 3 minutes for both), since CI runs it beside synthesis and
# placement: with the two sign-off runs beside it, the writer's proof did not
# end within the former 170 s. A proof that runs out of time fails.
prove() {  # prove AIG LOG_PREFIX SECONDS
    timeout 100 yosys-abc -c "read_aiger $1; strash; bmc3 -F 8 -T 60" | tee $2_bmc.log
    if grep -q "was asserted in frame" $2_bmc.log; then
        echo "Networks are not equivalent: bmc3 found a counterexample"
        return 1
    fi
    grep -q "^No output asserted in 8 frames" $2_bmc.log
    timeout $3 yosys-abc -c "read_aiger $1; strash; scorr; dprove" | tee $2_abc.log
    grep -q -E "^(UNSATISFIABLE|Networks are equivalent)" $2_abc.log
}

mutant=${1:-stuck1}
out=${2:-build/equiv}/$mutant
mkdir -p $out

python3 tests/equiv/mutate.py $mutant rtl/burst_writer.v $out/burst_writer_mutant.v

# ESTIMATOR HANDSHAKE
yosys -q -l $out/estimator.log -p "read_slang --top estimator_check \
    rtl/freq_estimator.v rtl/fe_*.v rtl/preamble_rom.v rtl/ram_128x64.v rtl/clock_gate.v \
    sim/macros/ICGx1_ASAP7_75t_L.v tests/equiv/estimator_handshake.v tests/equiv/estimator_check.sv; \
    script tests/equiv/estimator_check.ys; write_aiger -zinit $out/estimator.aig" > /dev/null
prove $out/estimator.aig $out/estimator 300

# WRITER MITER
yosys -q -l $out/miter.log -p "read_slang --top writer_equiv \
    rtl/burst_writer.v rtl/bw_*.v rtl/ram_256x128.v rtl/clock_gate.v sim/macros/ICGx1_ASAP7_75t_L.v \
    $out/burst_writer_mutant.v tests/equiv/estimator_handshake.v tests/equiv/writer_equiv.sv; \
    script tests/equiv/writer_equiv.ys; write_aiger -zinit $out/miter.aig" > /dev/null
prove $out/miter.aig $out/miter 900
echo "EQUIV PASS: burst_writer equals its $mutant copy"
