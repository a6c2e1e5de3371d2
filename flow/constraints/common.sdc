# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl

# WEST EDGE LANES
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane${lane}_clk]
    set inputs [get_ports "lane${lane}_data* lane${lane}_ctrl* lane${lane}_valid"]
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
}

# NORTH EDGE PLAN AND REPORT STREAMS
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 500 [get_ports {plan_tdata* plan_tvalid plan_tlast rpt_tready}]
set_input_delay {*}$core -min 0 [get_ports {plan_tdata* plan_tvalid plan_tlast rpt_tready}]
set_output_delay {*}$core -max 500 [get_ports {plan_tready rpt_tdata* rpt_tvalid rpt_tlast rpt_tuser}]
set_output_delay {*}$core -min 0 [get_ports {plan_tready rpt_tdata* rpt_tvalid rpt_tlast rpt_tuser}]

# EAST EDGE SOFT-BIT STREAM
set_input_delay {*}$core -max 600 [get_ports soft_tready]
set_input_delay {*}$core -min 0 [get_ports soft_tready]
set_output_delay {*}$core -max 600 [get_ports {soft_tdata* soft_tvalid soft_tlast soft_tuser}]
set_output_delay {*}$core -min 0 [get_ports {soft_tdata* soft_tvalid soft_tlast soft_tuser}]

# RESETS
# An input delay of 0 on its own clock gives each reset port a clock. The
# bound below replaces it.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay 0 -clock lane${lane}_clk [get_ports lane${lane}_rst_n]
}
set resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]

# Resets assert asynchronously and release through their reset_sync, and
# core_rst_n also reaches plan_tready, rpt_tvalid and soft_tvalid through the
# synchronizer's clear. Every path from a reset port is bounded to 1 ns.
set_max_delay 1000 -ignore_clock_latency -from $resets
# The assertion edge is launched by no clock, so it has no hold relation.
set_false_path -hold -from $resets

# CROSSINGS
# Between unrelated clocks, data reaches only the first stage of a sync_2ff.
set first_stages [get_pins -hierarchical */stage1*/D]
foreach lane {0 1 2 3} {
    # Gray write pointers, acknowledge and status levels into the core: 1 ns
    # keeps each pointer bus inside one core cycle.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to $first_stages
    # Unrelated clocks have no hold relation.
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to $first_stages
}
# Gray read pointers and arm into the lanes, bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
