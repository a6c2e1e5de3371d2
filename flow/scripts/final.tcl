set route_input $::env(FINAL_INPUT)
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl

source $::env(FLOW_ROOT)/flow/scripts/net_names.tcl
set block [ord::get_db_block]
set renamed [rename_instance_nets]
puts "final: $renamed nets renamed"

# SLEW AT SS BY THRESHOLD SWAP
# The repair stage routes the whole block again after its slew repair, so a
# wire can end longer than that repair assumed. Every pin within 5% of the
# Liberty slew limit at SS on the extracted layout has its driver swapped to
# the SLVT cell of the same footprint and pins, so that no wire moves. The
# extraction comes from flow/scripts/final_extract.tcl.
foreach corner {SS FF} {
    read_spef -corner $corner $build/final_swap.spef
}
set slew_limit 320.0
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
set slew_report [sta::with_output_to_variable text {
    report_check_types -max_slew -violators -max_count 100000 -no_line_splits -digits 1
}]
set swapped {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
        continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
    if {$twin eq $master || [lsearch -exact $swapped [get_name [get_cells -of_objects $driver]]] >= 0} {
        continue
    }
    replace_cell [get_cells -of_objects $driver] $twin
    lappend swapped [get_name [get_cells -of_objects $driver]]
}
set_max_transition $slew_limit [current_design]
puts "final: [llength $swapped] drivers swapped to SLVT for slew: $swapped"

write_db $build/final.odb
write_def $build/final.def

set report [open $build/final.rpt w]
puts $report "[file tail $route_input], $renamed nets renamed, [llength $swapped] drivers swapped to SLVT for slew at SS: $swapped"
extract_and_report final $report final
close $report
puts [exec cat $build/final.rpt]
