set route_input $::env(FLOW_BUILD)/5_1_grt.odb
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl

# DETAILED ROUTE
# Markers left after the last pass stay in the report for the ECO stage.
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 40 -verbose 1
write_db $build/5_2_route.odb
