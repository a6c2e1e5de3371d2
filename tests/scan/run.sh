#!/bin/bash
# Usage: tests/scan/run.sh [DATABASE]        the stitched chains must shift
#        tests/scan/run.sh --bad [DATABASE]  a copy with chain 5 cut must fail
set -euo pipefail

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath -m "${1:-$root/build/flow/3_scan.odb}")
cd "$root"
chain_report=$(dirname "$database")/3_scan_chains.rpt
out=build/scan/sim
[ $bad = 1 ] && out=build/scan/sim_bad
mkdir -p $out
for file in "$database" "$chain_report"; do
    [ -f "$file" ] || { echo "SCAN SHIFT FAIL: $file is missing"; exit 1; }
done

# NETLIST
cut=""
[ $bad = 1 ] && cut="source tests/cases/scan/cut_si.tcl"
# A net named like an instance is illegal Verilog, and the clock-tree stage
# names its buffers after their output nets. Such nets are renamed here.
cat > $out/netlist.tcl <<TCL
read_db $database
set chain_report $chain_report
$cut
set block [ord::get_db_block]
foreach net [\$block getNets] {
    if {[\$block findInst [\$net getName]] ne "NULL"} {
        \$net rename "[\$net getName]_net"
    }
}
write_verilog $out/netlist.v
TCL
openroad -no_init -no_splash -exit -threads 4 $out/netlist.tcl > $out/netlist.log 2>&1 \
    || { tail -20 $out/netlist.log; echo "SCAN SHIFT FAIL: no netlist"; exit 1; }

# CELL MODELS
# Yosys builds the kit's cells from their Liberty functions. It leaves out
# the clock gate, whose latch has no function there: sim/macros has a model.
# Physical cells (taps, fill) become empty modules.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ ! -f build/scan/cells.v ]; then
    reads=""
    for vt in LVT RVT SLVT; do
        for file in $lib/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_${vt}_SS_nldm_*.lib.gz $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib; do
            reads="$reads read_liberty -ignore_miss_func $file;"
        done
    done
    yosys -q -p "$reads delete ICG*; write_verilog -noattr build/scan/cells.v.tmp"
    mv build/scan/cells.v.tmp build/scan/cells.v
fi
grep -oP '^ \K\w+(?= \S+ \(\);$)' $out/netlist.v | sort -u | sed 's/.*/module &; endmodule/' > $out/physical_cells.v

# A clock gate of another threshold than the model's takes the same model.
gate_model=$(ls sim/macros/ICGx1_ASAP7_75t_*.v | head -1)
for gate in $(grep -oP '^ \KICG\w+' $out/netlist.v | sort -u); do
    if [ ! -f sim/macros/$gate.v ]; then
        sed "s/^module ICGx1_ASAP7_75t_./module $gate/" $gate_model >> $out/physical_cells.v
    fi
done

# CHAIN LENGTHS
awk -F'\t' '{ length_of[$1]++ } END {
    printf "localparam [255:0] CHAIN_LENGTH = {"
    for (chain = 15; chain >= 0; chain--)
        printf "16'\''d%d%s", length_of[chain], chain ? ", " : "};\n"
}' "$chain_report" > $out/chain_lengths.vh
flops=$(grep -c '^ SDFH' $out/netlist.v)
listed=$(wc -l < "$chain_report")
if [ "$flops" != "$listed" ]; then
    echo "SCAN SHIFT FAIL: $flops scan flops in the netlist, $listed on chains" | tee $out/sim.log
    result=1
else
    # SIMULATION
    # Verilator's DFG passes and C++ optimization take most of the build
    # time at this size and gain nothing over a 25 us run.
    verilator --binary --timing -j 3 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --x-initial unique --top-module scan_shift_tb -I$out -Mdir $out/obj \
        tests/scan/scan_shift_tb.v $out/netlist.v build/scan/cells.v $out/physical_cells.v sim/macros/*.v \
        > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
    $out/obj/Vscan_shift_tb +verilator+rand+reset+2 | tee $out/sim.log
    grep -q "SCAN SHIFT PASS" $out/sim.log && result=0 || result=1
fi

if [ $bad = 1 ]; then
    if [ $result = 0 ]; then
        echo "scan-bad: the shift passed with chain 5 cut"
        exit 1
    fi
    grep -q "^chain 5 .* errors [1-9]" $out/sim.log || { echo "scan-bad: chain 5 was not the one that failed"; exit 1; }
    echo "scan-bad: failed as expected on the cut chain"
    exit 0
fi
exit $result
