source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

# DESIGN
read_physical
read_libraries SS
read_db $build/3_global_place.odb
read_constraints func
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# SLVT buffers and inverters would spread over every repaired net; SLVT is
# kept for the gates that timing repair swaps on critical paths.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

# SETUP REPAIR
# Sizing and buffering on placement parasitics, ahead of legalization.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $build/3_place.odb
write_def $build/3_place.def
