#!/bin/bash
# Equalizer unit test: model demodulation check, then the RTL against the model vectors.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${EQ_OUT:-build/eq/unit}
workers=${EQ_WORKERS:-3}
mkdir -p $out
rm -rf $out/cases $out/*.obj
rm -f $out/*.result $out/*.model $out/*.gen $out/*.log $out/*.vvp

status=0
python3 tests/unit/equalizer/channel_check.py || status=1

# ONE RTL SET
# The generated pieces are written here first. A piece whose model misses
# is still simulated, so the RTL's result is seen too. The committed sets stay
# on Icarus because Verilator draws other random ready patterns and job gaps.
# The pieces keep soft_tready high, where both simulators give the same log.
sources="tests/unit/equalizer/tb_equalizer.v rtl/equalizer.v rtl/eq_*.v rtl/preamble_rom.v rtl/ram_64x256.v
    rtl/clock_gate.v sim/macros/fakeram7_64x256.v sim/macros/ICGx1_ASAP7_75t_L.v"

run_set() {
    local name=$1 taps=$2 cases=$3 generated=$4
    local result=$out/$name.result

    echo "FAIL no result" > $result
    if [ $generated = yes ]; then
        if ! python3 tests/unit/equalizer/gen_level_ends.py $out/cases $name > $out/$name.gen 2>&1; then
            echo "FAIL generator: $(tail -n 1 $out/$name.gen)" > $out/$name.model
        fi
    fi
    local count rows beats
    count=$(grep -vc '^//' $cases/jobs.hex) || { echo "FAIL no jobs in $cases" > $result; return; }
    rows=$(grep -vc '^//' $cases/rows.hex) || { echo "FAIL no rows in $cases" > $result; return; }
    beats=$(grep -vc '^//' $cases/soft.hex) || { echo "FAIL no soft beats in $cases" > $result; return; }

    local limit=$((200000 + 4 * rows + 200 * count))
    if [ $generated = yes ]; then
        if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_equalizer \
                -GFFE_TAPS=$taps -GCASES=\"$cases\" -GJOBS=$count -GROWS=$rows -GBEATS=$beats -GCYCLE_LIMIT=$limit \
                --Mdir $out/$name.obj -o tb_equalizer $sources > $out/$name.build.log 2>&1; then
            echo "FAIL Verilator build, see $out/$name.build.log" > $result
            return
        fi
        $out/$name.obj/tb_equalizer > $out/$name.log 2>&1
        rm -rf $out/$name.obj
    else
        if ! iverilog -g2001-noconfig -o $out/$name.vvp -s tb_equalizer \
                -P tb_equalizer.FFE_TAPS=$taps -P tb_equalizer.CASES=\"$cases\" -P tb_equalizer.JOBS=$count \
                -P tb_equalizer.ROWS=$rows -P tb_equalizer.BEATS=$beats -P tb_equalizer.CYCLE_LIMIT=$limit \
                $sources > $out/$name.build.log 2>&1; then
            echo "FAIL Icarus build, see $out/$name.build.log" > $result
            return
        fi
        vvp -n $out/$name.vvp > $out/$name.log 2>&1
    fi
    grep -E "^(PASS|FAIL)" $out/$name.log | tail -n 1 > $result
    [ -s $result ] || echo "FAIL no summary line in $out/$name.log" > $result
}

# SETS
# The pieces take longest, so they start first.
pieces=$(python3 tests/unit/equalizer/gen_level_ends.py --list) || { echo "gen_level_ends: no piece list"; exit 1; }
[ -n "$pieces" ] || { echo "gen_level_ends: no piece list"; exit 1; }
sets=()
while read -r name taps; do
    sets+=("$name $taps $out/cases/$name yes")
done <<< "$pieces"
for set in taps4:4 taps3:3 taps6:6 acquire4:4 acquire6:6 levels4:4 levels6:6 phase4:4; do
    sets+=("${set%%:*} ${set##*:} tests/cases/equalizer/${set%%:*} no")
done

for set in "${sets[@]}"; do
    while [ $(jobs -rp | wc -l) -ge $workers ]; do
        wait -n
    done
    run_set $set &
done
wait

# LISTED MISSES
# Burst 9 of taps4 (16QAM at the nominal level, step shift 7, the other default taps)
# makes one wrong decision in the model and the RTL through the float channel. The set
# counts as a listed miss only when that is its one error, and fails the run otherwise.
declare -A listed
listed[taps4]="ERROR job 9 beat 884: LLR 7 is -2, transmitted bit 0"

# SUMMARY
passed=0
failed=0
missed=0
for set in "${sets[@]}"; do
    read -r name taps cases generated <<< "$set"
    [ -f $out/$name.gen ] && grep -E "^MISS" $out/$name.gen
    [ -f $out/$name.log ] && grep -E "^ERROR" $out/$name.log | head -n 5 | sed "s/^/$name: /"
    [ -f $out/$name.log ] && grep -E "^FIGURE" $out/$name.log | head -n 1 | sed "s/^/$name: /"
    [ -f $out/$name.model ] && sed "s/^/$name: /" $out/$name.model && status=1
    sed "s/^/$name: $taps taps: /" $out/$name.result
    if [ -n "${listed[$name]:-}" ]; then
        if [ "$(grep -E '^ERROR' $out/$name.log 2>/dev/null)" = "${listed[$name]}" ] \
                && grep -q "^FAIL 1 errors" $out/$name.result; then
            echo "$name: listed miss: ${listed[$name]}"
            missed=$((missed + 1))
        else
            echo "$name: FAIL the listed miss is not the set's only error"
            failed=$((failed + 1))
            status=1
        fi
    elif grep -q "^PASS" $out/$name.result; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        status=1
    fi
done
echo "equalizer RTL sets: $passed passed, $failed failed, $missed listed misses"
exit $status
