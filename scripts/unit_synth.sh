#!/bin/bash
# Quick synthesis of one unit at the slow corner: cell count and worst register-to-register path.
set -euo pipefail
unit=$1
shift
out=build/unit_synth/$unit
mkdir -p $out
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls $lib/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | head -1)
    case $file in
        *.gz) zcat $file > $out/${group}.lib ;;
        *) cp $file $out/${group}.lib ;;
    esac
    libs="$libs $out/${group}.lib"
done
zcat -f $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib* > $out/SEQ_R.lib
libs="$libs $out/SEQ_R.lib"
# A parameter is changed in a copy of the sources, since hierarchy -chparam trips Yosys here.
mkdir -p $out/rtl
cp rtl/*.v $out/rtl/
if [ $# -ge 3 ] && [ "$1" = "-chparam" ]; then
    sed -i "s/parameter $2 *= *[0-9]*/parameter $2 = $3/" $out/rtl/*.v
fi
files=$(ls $out/rtl/*.v | tr '\n' ' ')
cat > $out/synth.ys <<YS
read_liberty -lib $out/SEQ.lib
read_liberty -lib $out/SEQ_R.lib
read_liberty -lib $(ls $FLOW_HOME/platforms/asap7/lib/NLDM/fake*.lib | tr '\n' ' ')
read_verilog -sv $files
hierarchy -top $unit
synth -flatten -top $unit
dfflibmap -liberty $out/SEQ.lib
abc -D 1250 -liberty $out/AO.lib -liberty $out/INVBUF.lib -liberty $out/OA.lib -liberty $out/SIMPLE.lib
opt_clean
setundef -zero
splitnets -ports
attrmap -remove signed
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat -liberty $out/AO.lib -liberty $out/INVBUF.lib -liberty $out/OA.lib -liberty $out/SIMPLE.lib -liberty $out/SEQ.lib
write_verilog -noattr $out/netlist.v
YS
TMPDIR=/tmp yosys -q -l $out/synth.log $out/synth.ys > /dev/null
grep -E "^ +[0-9]+ +[0-9.]+ cells$|Chip area" $out/synth.log | tail -2
# Fanout buffering only, with no placement, so the slack is optimistic.
cat > $out/sta.tcl <<TCL
set lefs \$::env(FLOW_HOME)/platforms/asap7/lef
read_lef \$lefs/asap7_tech_1x_201209.lef
read_lef \$lefs/asap7sc7p5t_28_L_1x_220121a.lef
read_lef \$lefs/asap7sc7p5t_28_R_1x_220121a.lef
foreach m [glob \$lefs/fake*.lef] { read_lef \$m }
foreach l {$libs} { read_liberty \$l }
foreach m [glob -nocomplain $FLOW_HOME/platforms/asap7/lib/NLDM/fake*.lib] { read_liberty \$m }
read_verilog $out/netlist.v
link_design $unit
foreach c [get_ports -quiet *clk*] { create_clock -period 1250 \$c }
set_input_delay 0 -clock [lindex [all_clocks] 0] [all_inputs]
set_output_delay 0 -clock [lindex [all_clocks] 0] [all_outputs]
set_max_fanout 24 [current_design]
repair_design -buffer_gain 0
report_checks -path_delay max -format full -digits 1 -group_path_count 5 -endpoint_path_count 1
report_wns
TCL
openroad -no_init -no_splash -exit -threads 4 $out/sta.tcl > $out/sta.log 2>&1 || true
grep -E "^wns|slack" $out/sta.log | head -6
echo "report: $out/sta.log"
