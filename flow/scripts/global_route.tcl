set route_input $::env(FLOW_BUILD)/4_cts.odb
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl

set report [open $build/5_1_grt.rpt w]

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7. The trial route of R2 passed
# global route at the platform's uniform 0.25 and then spent 42 minutes in
# the detailed router's first pass on 34,937 markers, mostly M2 end-of-line
# spacing and shorts beside pins. M2 and M3 therefore keep more of their
# tracks free for pin access. global_route fails on any overflow left after
# its iterations, and the congestion report then holds the overflowing edges.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -guide_file $build/5_1_grt.guide \
    -congestion_iterations 50 \
    -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts $report [slack_table "global route, mode func, global-route parasitics"]

# INCREMENTAL REPAIR
# Global-route parasitics replace the placement estimate. Slew, load and
# hold are repaired on them, setup where it is within 20 ps of failing, and
# the moved cells are routed again. scan_en is free for the design repair of
# its own tree and for shift hold.
set setup_margin 20
set hold_margin 5
if {[worst max SS] < $setup_margin || [worst min FF] < $hold_margin || [worst min SS] < $hold_margin} {
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $build/5_1_grt_incremental_congestion.rpt -verbose
    estimate_parasitics -global_routing
    puts $report [slack_table "\nafter incremental repair, mode func, global-route parasitics"]
}
flush $report
write_db $build/5_1_grt.odb
close $report

