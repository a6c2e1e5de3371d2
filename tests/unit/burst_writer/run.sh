#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=${BW_OUT:-build/bw/unit}
mkdir -p $out

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -I. \
    --top-module tb_burst_writer -Mdir $out/obj \
    tests/unit/burst_writer/tb_burst_writer.sv \
    rtl/burst_writer.v rtl/bw_queue.v rtl/bw_order.v rtl/bw_report.v rtl/bw_registers.v rtl/bw_select.v \
    rtl/clock_gate.v rtl/ram_256x128.v sim/macros/fakeram_256x128.v sim/macros/ICGx1_ASAP7_75t_L.v \
    > $out/build.log 2>&1
if [ ! -x $out/obj/Vtb_burst_writer ]; then
    grep -A4 "%Error" $out/build.log | head -40
    echo "FAIL build"
    exit 1
fi

status=0
for case in tests/cases/burst_writer/*.txt; do
    name=$(basename $case .txt)
    $out/obj/Vtb_burst_writer +case=$case > $out/$name.log 2>&1
    if grep -q "^PASS" $out/$name.log; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        grep -m 8 "ERROR\|waiting for" $out/$name.log
        status=1
    fi
done
exit $status
