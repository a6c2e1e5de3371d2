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

# SYNTHESIS BUFFERS
# Timing-driven placement strips and rebuilds every buffer tree in its first
# pass, one net at a time on one thread: with synthesis's 7,083 buffers in,
# that pass took about 1,000 of placement's 1,340 s in a probe at four
# threads. Without them it took about 60 s, and the placed core_clk slack at
# SS with ideal clocks was +29.3 ps against +30.8 ps.
remove_buffers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# buffer by hand. The scan ports are buffered when the chains are stitched.
# Port buffers are kept out of later sizing and buffer removal.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
set scan_enable [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
insert_buffer -net $scan_enable -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ELECTRICAL REPAIR
# Placement repair leaves a net under case analysis alone, so scan_en is
# released here and its 10,500 loads get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design

# SPARE CELLS
# After repair, so that no repair sees them; detailed placement legalizes
# them with the rest (spares.tcl).
source $root/flow/scripts/spares.tcl
spare_cells
global_connect

set port_buffers {}
set unbuffered {}
foreach port [get_ports *] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set found 0
    if {$net ne "NULL"} {
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend port_buffers $cell
                set found 1
            }
        }
    }
    if {!$found} {
        lappend unbuffered [get_full_name $port]
    }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers], ports without one: [lsort -dictionary $unbuffered]"

report_design_area
write_db $build/3_global_place.odb
write_def $build/3_global_place.def
