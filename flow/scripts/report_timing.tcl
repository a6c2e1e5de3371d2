source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads
set mode $::env(FLOW_MODE)

# DESIGN AT SS
read_physical
read_libraries SS
read_db $build/3_place.odb
read_constraints $mode
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report [open $build/3_place_$mode.rpt w]
puts $report "mode $mode, corner SS, placement parasitics, ideal clocks"

# SLACK PER CLOCK
proc slack_summary {paths} {
    set wns 0.0
    set tns 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set wns [expr {min($wns, $slack)}]
        set tns [expr {$tns + min($slack, 0.0)}]
    }
    return [list $wns $tns]
}

puts $report [format "\n%-12s %10s %12s %10s" group wns_ps tns_ps hold_ps]
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
lappend groups {path delay}
foreach group $groups {
    set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
    lassign [slack_summary $paths] wns tns
    set hold_paths [find_timing_paths -path_group $group -path_delay min -sort_by_slack -group_path_count 1]
    set hold [expr {[llength $hold_paths] ? [format %.1f [get_property [lindex $hold_paths 0] slack]] : "-"}]
    puts $report [format "%-12s %10.1f %12.1f %10s" [string map {" " _} $group] $wns $tns $hold]
}

# SLACK PER UNIT
# Worst setup slack at the registers, macros and ports of each top-level
# instance; cells of the top itself count as (top).
set worst {}
set all_paths [find_timing_paths -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
foreach path $all_paths {
    set pin [get_property $path endpoint]
    set parts [split [get_full_name $pin] /]
    if {[get_property $pin is_port]} {
        set unit (ports)
    } elseif {[llength $parts] > 2} {
        set unit [lindex $parts 0]
    } else {
        set unit (top)
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
puts $report [format "\n%-28s %10s" unit wns_ps]
foreach unit [lsort [dict keys $worst]] {
    puts $report [format "%-28s %10.1f" $unit [dict get $worst $unit]]
}
lassign [slack_summary $all_paths] wns tns
puts $report [format "%-28s %10.1f\n%-28s %10.1f" "all wns" $wns "all tns" $tns]
close $report

# WORST PATHS PER CLOCK GROUP
foreach group $groups {
    report_checks -path_group $group -path_delay max -group_path_count 3 -format end >> $build/3_place_$mode.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/3_place_$mode.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/3_place_$mode.rpt
puts [exec cat $build/3_place_$mode.rpt]
