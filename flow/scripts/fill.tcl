set route_input $::env(FLOW_BUILD)/5_2_route.odb
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl

set report [open $build/5_route.rpt w]
set markers [regexp -all -line {^\s*violation type} [exec cat $build/5_2_route_drc.rpt]]
puts $report "detailed route: $markers violations"

# FILL
# Filler cells alone: decap cells added after routing can break spacing to
# the wires already on M1. Each threshold has its own filler, since hold
# buffers are RVT and the tree is SLVT.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches. The ECO stage reads them and writes final.odb.
write_db $build/5_3_route.odb
write_def $build/5_3_route.def

# EXTRACTED TIMING
# The platform has one set of extraction rules. The SPEF is read for each
# corner, since one read serves only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_3_route.spef
}
puts $report [slack_table "\nrouted, mode func, extracted"]

# The shift SDC restates every constraint of func with its own clocks and
# scan_en held at 1.
read_constraints shift
puts $report [slack_table "\nrouted, mode shift, extracted"]
close $report
puts [exec cat $build/5_route.rpt]
