source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

# DESIGN
read_physical
read_libraries SS
read_verilog $build/1_synth.v
link_design greigite_bdm
read_constraints func

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# The core ends on whole rows and sites.
set core [[ord::get_db_block] getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# place_macro rounds a location to the 48 nm M4 track grid, so a macro flush
# with the core top is placed one track step below it, never above.
proc below_top {top height} {
    return [expr {floor(($top - $height) / 0.048) * 0.048}]
}

# MACROS
# Every macro has its pins on M4 along its west edge in R0, so only R0 and MY
# keep them horizontal. Pairs face their pin edges across a shared channel
# and stand back to back with their neighbours.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_pair_row {names x y width} {
    global pin_channel
    foreach {west east} $names {
        place_macro -macro_name $west -location [list $x $y] -orientation MY
        set x [expr {$x + $width + $pin_channel}]
        place_macro -macro_name $east -location [list $x $y] -orientation R0
        set x [expr {$x + $width}]
    }
}

# Burst buffers: one row on the south edge, flush with the east edge, one
# pair per carrier.
set burst [macros_of fakeram_256x128]
set width 16.72
set x [expr {$core_right - [llength $burst] / 2 * (2 * $width + $pin_channel)}]
place_pair_row $burst $x $core_margin $width
set burst_west $x

# Tap stores: two pairs on the north edge, flush with the east edge.
set taps [macros_of fakeram7_64x256]
set width 33.25
set tap_west [expr {$core_right - [llength $taps] / 2 * (2 * $width + $pin_channel)}]
place_pair_row $taps $tap_west [below_top $core_top 46.8] $width

# Estimator stores: a pair facing each other across a channel, then the third
# back to back with the second, 17 um west of the tap stores so that the core
# clock enters through rows wide enough for taps. The first one faces west,
# toward the writer.
set estimator [macros_of fakeram7_128x64]
set width 16.72
set y [below_top $core_top 21.6]
set clock_gap 17.0
set x [expr {$tap_west - $clock_gap - 3 * $width - $pin_channel}]
set estimator_west $x
place_macro -macro_name [lindex $estimator 0] -location [list $x $y] -orientation R0
set x [expr {$x + $width}]
place_macro -macro_name [lindex $estimator 1] -location [list $x $y] -orientation MY
set x [expr {$x + $width + $pin_channel}]
place_macro -macro_name [lindex $estimator 2] -location [list $x $y] -orientation R0

# Elastic buffers: on the west edge, lane 0 to the north, pins facing east
# to the lane and deskew logic.
set lane_pitch 45.0
set lane_base 160.0
set lane 0
foreach name [macros_of fakeregfile_32x46] {
    set y [expr {$lane_base - $lane * $lane_pitch}]
    place_macro -macro_name $name -location [list $core_margin $y] -orientation MY
    incr lane
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# SCAN FLOPS
# Swap every DFFHQN for the SDFH of the same drive and threshold. SE joins
# scan_en; SI takes the flop's own D net until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $master -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$inst findITerm SI] connect [dict get $nets D]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# TAPS AND NARROW ROWS
# Rows are cut one halo around each macro. Segments narrower than the
# minimum get no tap, so tapcell removes them and nothing is placed there.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# Keep-outs: a hard blockage over each macro and its halo.
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    set hard [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    incr blocked
}
puts "floorplan: $blocked macro keep-outs"

# POWER GRID
source $root/flow/scripts/pdn.tcl

# PINS
# Lanes on the west edge in lane order, each in the band just north of its
# elastic buffer. Streams north and east, scan south, west of the buffer row.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

for {set lane 0} {$lane < 4} {incr lane} {
    set bottom [expr {$lane_base - $lane * $lane_pitch + 16.8 + 2.0}]
    set top [expr {$bottom + 20.0}]
    set names [port_names [list lane${lane}_clk lane${lane}_rst_n lane${lane}_valid lane${lane}_ctrl* lane${lane}_data*]]
    set_io_pin_constraint -pin_names $names -region left:$bottom-$top -group -order
}

set west [expr {$core_margin + 0.5}]
set east [expr {$estimator_west - 1.0}]
set_io_pin_constraint -pin_names [port_names {plan_tvalid plan_tlast plan_tready plan_tdata* rpt_tvalid rpt_tlast rpt_tuser rpt_tready rpt_tdata*}] \
    -region top:$west-$east -group -order

set middle [expr {$tap_west - $clock_gap / 2}]
set_io_pin_constraint -pin_names [port_names {core_rst_n core_clk}] \
    -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] -group -order

# Soft-bit pins centred on the east edge between the burst and tap rows.
set middle [expr {($core_margin + 84.0 + [below_top $core_top 46.8]) / 2}]
set_io_pin_constraint -pin_names [port_names {soft_tvalid soft_tlast soft_tuser soft_tready soft_tdata*}] \
    -region right:[expr {$middle - 25.0}]-[expr {$middle + 25.0}] -group -order

set east [expr {$burst_west - 5.0}]
set_io_pin_constraint -pin_names [port_names {scan_en scan_in* scan_out*}] \
    -region bottom:5-$east -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# REPORT
report_design_area
write_db $build/2_floorplan.odb
