# CLOCKS
# Every domain shifts at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 10000 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 300 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold 8 [get_clocks lane${lane}_clk]
}

# MODE
# Every scan flop selects SI for the whole shift. The hold sits on the flops'
# SE pins, not on the port: a clock gate whose SE is held at 1 passes no clock
# edge in OpenSTA, which left the 5,176 flops behind the gates untimed in this
# mode. The port stays free and is timed into the gates' SE pins.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# PORTS, DERATES AND CROSSINGS
# The flow passes the project root; signoff reads from it.
set root [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : "."}]
source $root/flow/constraints/common.sdc

# SCAN
# Chains 0 to 11 shift on core_clk and chain 12 + N on laneN_clk.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 2000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

foreach lane {0 1 2 3} {
    set chain [expr {12 + $lane}]
    set outside [at_mean_arrival lane${lane}_clk]
    set_input_delay {*}$outside -max 2000 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 2000 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}
