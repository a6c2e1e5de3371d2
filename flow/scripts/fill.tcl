set route_input $::env(FLOW_BUILD)/5_2_route.odb
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl

set report [open $build/5_route.rpt w]
set markers [regexp -all -line {^\s*violation type} [exec cat $build/5_2_route_drc.rpt]]
puts $report "detailed route: $markers violations"
place_fill

# The database and DEF are written ahead of extraction, which drops the
# router's patches. The ECO stage reads them and writes 6_eco.odb.
write_db $build/5_3_route.odb
write_def $build/5_3_route.def
extract_and_report 5_3_route $report routed
close $report
puts [exec cat $build/5_route.rpt]
