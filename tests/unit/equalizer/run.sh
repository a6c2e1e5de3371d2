#!/bin/bash
# Equalizer unit test: model demodulation check, then the RTL against the model vectors.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${EQ_OUT:-build/eq/unit}
mkdir -p $out

python3 tests/unit/equalizer/channel_check.py

status=0
for set in taps4:4 taps3:3 taps6:6 acquire4:4 acquire6:6 levels4:4 levels6:6 phase4:4; do
    name=${set%%:*}
    taps=${set##*:}
    cases=tests/cases/equalizer/$name
    jobs=$(grep -vc '^//' $cases/jobs.hex)
    rows=$(grep -vc '^//' $cases/rows.hex)
    beats=$(grep -vc '^//' $cases/soft.hex)
    iverilog -g2001-noconfig -o $out/$name.vvp -s tb_equalizer \
        -P tb_equalizer.FFE_TAPS=$taps -P tb_equalizer.CASES=\"$cases\" \
        -P tb_equalizer.JOBS=$jobs -P tb_equalizer.ROWS=$rows -P tb_equalizer.BEATS=$beats \
        tests/unit/equalizer/tb_equalizer.v rtl/equalizer.v rtl/eq_*.v rtl/preamble_rom.v \
        rtl/ram_64x256.v rtl/clock_gate.v sim/macros/fakeram7_64x256.v sim/macros/ICGx1_ASAP7_75t_L.v
    vvp -n $out/$name.vvp > $out/$name.log
    grep -E "^(ERROR|FAIL|PASS|FIGURE)" $out/$name.log | awk -v set=$name 'NR <= 20 || /^(FAIL|PASS)/ { print set ": " $0 }'
    grep -q "^PASS" $out/$name.log || status=1
done
exit $status
