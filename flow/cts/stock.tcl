source $::env(FLOW_ROOT)/flow/cts/session.tcl
set build $::env(CTS_BUILD)
set_thread_count 4

# DESIGN AT SS
load_design $build/3_place.odb SS func {M6 M7}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# TREE
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -sink_clustering_enable
attach_macro_clocks $detached

# LEGALIZE
estimate_parasitics -placement
detailed_placement
check_placement
write_db $build/4_cts_stock.odb
