source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
suppress_message STA 1212

read_physical
read_libraries SS
read_verilog $build/1_synth.v
link_design greigite_bdm

# CELLS PER UNIT
# A unit is an instance of the top; its cells carry its name as a prefix.
set counts {}
set areas {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    set master [$inst getMaster]
    dict incr counts $unit
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}

set report [open $build/1_synth_units.rpt w]
puts $report [format "%-28s %8s %12s" unit cells area_um2]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-28s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-28s %8d" total $total]
close $report
puts [exec cat $build/1_synth_units.rpt]
