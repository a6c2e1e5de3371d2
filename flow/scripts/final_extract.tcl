# EXTRACTION FOR THE FINAL STAGE'S SLEW SWAP
# A session of its own, since extraction drops the router's patches from the
# database it reads, and the final stage writes the database that is streamed.
source $::env(FLOW_ROOT)/flow/scripts/net_names.tcl
read_db $::env(FINAL_INPUT)
puts "final extraction: [rename_instance_nets] nets named after instances renamed"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final_swap.spef
