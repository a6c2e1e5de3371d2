# EXTRACTION FOR THE ECO
# The ECO stage's decisions read the routed layout's extraction. It is made
# in a session of its own, since extraction drops the router's patches from
# the database it reads: the ECO's own router then stopped on broken nets
# (checkConnectivity on plan_tdata[14], then a crash). The nets named after
# instances are renamed first, as the ECO session renames them before it
# reads this SPEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
source $::env(FLOW_ROOT)/flow/scripts/net_names.tcl
read_db $build/5_3_route.odb
puts "eco extraction: [rename_instance_nets] nets named after instances renamed"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco_input.spef
