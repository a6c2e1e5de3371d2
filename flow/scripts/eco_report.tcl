# REPORT OF THE ECO
# The routed ECO database is extracted and timed in a session of its own:
# the ECO session gives the nets that its edits made a wire capacitance by
# set_load, which takes precedence over any SPEF in OpenSTA, so tables read
# there after the route would leave out those nets' extracted wires.
set route_input $::env(FLOW_BUILD)/6_eco.odb
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl
set report [open $build/6_eco.rpt a]
extract_and_report 6_eco $report "after the ECO"
set clock_slew_limit 58.0
set over [lmap pin [get_pins -hierarchical */CLK] {
    expr {[get_property $pin slew_max] > $clock_slew_limit ? [get_full_name $pin] : [continue]}
}]
puts $report "clock pins over $clock_slew_limit ps at SS after the ECO: [llength $over] [join $over {, }]"
close $report
puts [exec cat $build/6_eco.rpt]
