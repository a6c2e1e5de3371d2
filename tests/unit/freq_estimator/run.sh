#!/bin/bash
# Estimator unit test: model against its vectors, RTL against the same vectors, model statistics.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/est/unit
mkdir -p $out

python3 - <<'PY'
import sys
sys.path.insert(0, "model")
from estimator import estimate
rows = [int(line, 16) for line in open("tests/cases/freq_estimator/rows.hex")]
expected = [int(line, 16) for line in open("tests/cases/freq_estimator/expected.hex")]
failed = 0
for n, word in enumerate(expected):
    samples = []
    for r in range(32):
        for j in range(4):
            sample = rows[32 * n + r] >> (32 * j)
            i, q = (sample >> 16) & 0xFFFF, sample & 0xFFFF
            samples.append((i - 65536 if i >> 15 else i, q - 65536 if q >> 15 else q))
    if estimate(samples) & 0xFFFF != word:
        print(f"model disagrees with vector {n}")
        failed = 1
print(f"model reproduces {len(expected)} vectors" if not failed else "FAIL model vectors")
sys.exit(failed)
PY

cases=$(wc -l < tests/cases/freq_estimator/expected.hex)
iverilog -g2001-noconfig -o $out/tb.vvp -s tb_freq_estimator -P tb_freq_estimator.CASES=$cases \
    tests/unit/freq_estimator/tb_freq_estimator.v \
    rtl/freq_estimator.v rtl/fe_*.v rtl/preamble_rom.v rtl/ram_128x64.v rtl/clock_gate.v \
    sim/macros/fakeram7_128x64.v sim/macros/ICGx1_ASAP7_75t_L.v
vvp -n $out/tb.vvp | tee $out/sim.log
grep -q "^PASS" $out/sim.log

# every request granted, for the plain cycle count
iverilog -g2001-noconfig -o $out/tb_granted.vvp -s tb_freq_estimator -P tb_freq_estimator.CASES=$cases \
    -P tb_freq_estimator.REFUSALS=0 \
    tests/unit/freq_estimator/tb_freq_estimator.v \
    rtl/freq_estimator.v rtl/fe_*.v rtl/preamble_rom.v rtl/ram_128x64.v rtl/clock_gate.v \
    sim/macros/fakeram7_128x64.v sim/macros/ICGx1_ASAP7_75t_L.v
vvp -n $out/tb_granted.vvp > $out/sim_granted.log
grep -E "^(FIGURE|PASS|FAIL|MISMATCH)" $out/sim_granted.log | sed 's/^/all granted: /'
grep -q "^PASS" $out/sim_granted.log

python3 tests/unit/freq_estimator/check_estimator.py
