#!/bin/bash
# Four-state simulation in Icarus: after reset no control output may be unknown.
# Usage: run.sh [extra Verilog files that replace modules, for the failure test]
set -euo pipefail
out=build/reset_x
mkdir -p $out
rtl=$(ls rtl/*.v)
for extra in "$@"; do
    module=$(grep -m1 -oP '^module \K\w+' "$extra")
    rtl=$(echo "$rtl" | grep -v "rtl/$module.v")
    rtl="$rtl $extra"
done
iverilog -g2012 -o $out/sim.vvp -s reset_x_tb tests/reset_x/reset_x_tb.v $rtl sim/macros/*.v
vvp -n $out/sim.vvp | tee $out/sim.log
grep -q "RESET X CHECK PASS" $out/sim.log
