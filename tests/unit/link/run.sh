#!/bin/bash
# Lane path unit test: every case in tests/cases/link against the link model.
set -euo pipefail
build=build/link
mkdir -p $build

# The harness includes the same lane section as the top level.
section=tests/unit/link/link_section.vh
python3 - $section rtl/greigite_bdm.v <<'PY'
import sys
section = open(sys.argv[1]).read().split("\n", 1)[1]
if section not in open(sys.argv[2]).read():
    sys.exit("rtl/greigite_bdm.v: lane section differs from " + sys.argv[1])
PY

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module link_bench -Mdir $build/obj -o link_bench \
    -Itests/unit/link \
    tests/unit/link/link_bench.sv tests/unit/link/link_harness.v \
    rtl/lane_receiver.v rtl/elastic_buffer.v rtl/deskew_transport.v \
    rtl/ram_32x46_2clk.v rtl/sync_2ff.v rtl/reset_sync.v \
    sim/macros/fakeregfile_32x46.v > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }

failed=0
for case in tests/cases/link/*.txt; do
    name=$(basename $case .txt)
    python3 tests/unit/link/make_case.py $case $build/$name
    if $build/obj/link_bench +case=$case +dir=$build/$name $(cat $build/$name/sizes.txt) > $build/$name.log 2>&1; then
        grep -E "^(PASS|frames checked)" $build/$name.log | tr '\n' ' '
        echo
    else
        grep -E "ERROR|FAIL" $build/$name.log | head -10
        echo "FAIL $case (log: $build/$name.log)"
        failed=1
    fi
done
exit $failed
