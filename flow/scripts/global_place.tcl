source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

# DESIGN
read_physical
read_libraries SS
read_db $build/2_floorplan.odb
read_constraints func
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# SLVT buffers and inverters would spread over every repaired net; SLVT is
# kept for the gates that timing repair swaps on critical paths.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# ELECTRICAL REPAIR
# Buffers scan_en, the resets and other wide nets, and fixes slew and load.
estimate_parasitics -placement
repair_design
global_connect

report_design_area
write_db $build/3_global_place.odb
write_def $build/3_global_place.def
