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
# The route is resistance-aware like the tree stage's trial route, on whose
# delays the tree was padded.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -guide_file $build/5_1_grt.guide \
    -congestion_iterations 50 -resistance_aware \
    -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts $report [slack_table "global route, mode func, global-route parasitics"]

# INCREMENTAL REPAIR
# Global-route parasitics replace the placement estimate. Slew and load are
# repaired with 20% of margin (R6's sign-off found scan-enable pins up to
# 36 ps over the 320 ps limit), setup where it is within 20 ps of failing,
# and hold with 10 ps (5 ps until R12), so that the routed-database repair
# starts near its own 15 ps. Hold cells that then sit on a path within the
# setup margin and feed a macro give their loads back (R6: -37.1 ps after
# hold repair, from -18.4 before it, on the tap registers), and macro
# inputs get their own delay cells with 20 ps of margin (15 ps until R12),
# since R6's hold went from met at global route to -12.7 ps at FF on the
# flow's extraction, at macro write-data pins first. The moved cells are
# routed again. scan_en is free for the design repair of its own tree and
# for shift hold.
set setup_margin 20
set hold_margin 10
set macro_hold_margin 20
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design_beside_ports -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
puts $report [slack_table "\nafter design, setup and hold repair, mode func, global-route parasitics"]
set unshared [unshare_hold_cells $setup_margin]
set delayed [delay_macro_inputs $macro_hold_margin grt_macro_hold]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
puts $report "\nhold cells given back on setup paths: $unshared; macro input delay cells: $delayed"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_incremental_congestion.rpt -verbose
estimate_parasitics -global_routing
puts $report [slack_table "\nafter incremental repair, mode func, global-route parasitics"]
flush $report
write_db $build/5_1_grt.odb
close $report

