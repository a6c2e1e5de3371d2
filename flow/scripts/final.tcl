set route_input $::env(FINAL_INPUT)
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl

source $::env(FLOW_ROOT)/flow/scripts/net_names.tcl
set block [ord::get_db_block]
set renamed [rename_instance_nets]
puts "final: $renamed nets renamed"
write_db $build/final.odb
write_def $build/final.def

set report [open $build/final.rpt w]
puts $report "[file tail $route_input], $renamed nets renamed"
extract_and_report final $report final
close $report
puts [exec cat $build/final.rpt]
