source $::env(FLOW_ROOT)/flow/cts/session.tcl
set build $::env(CTS_BUILD)
set stage [expr {[info exists ::env(CTS_STAGE)] ? $::env(CTS_STAGE) : "4_cts"}]
set_thread_count 4

# DESIGN AT SS
load_design $build/3_place.odb SS func M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# CELLS
# SLVT buffers hold the best ratio of fast to slow delay in the kit.
set root_cell BUFx24_ASAP7_75t_SL
set trunk_cell BUFx24_ASAP7_75t_SL
set mid_cell BUFx24_ASAP7_75t_SL
set leaf_cell BUFx16f_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
set leaf_limit 24                 ;# register clock pins a leaf
set mid_limit 16                  ;# leaves a mid buffer
set gate_limit 8                  ;# leaves a clock gate
set branch_limit 8                ;# mid buffers and clock gates a branch buffer

# CORE SINKS
# Macro clock pins are sinks of the register tree. Each has a leaf of its
# own, because its 25 fF equals about forty register clock pins.
set root_net [[$block findBTerm core_clk] getNet]
set registers {}
set macro_pins {}
set gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [iterm_position $iterm]
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[string match *DF* $master]} {
        lappend registers [iterm_position $iterm]
    } elseif {[$iterm isInputSignal]} {
        error "core tree: [$inst getName] ($master) on the clock net is neither register, macro nor clock gate"
    }
}
puts "core tree: [llength $registers] register pins, [llength $macro_pins] macro pins, [llength $gates] clock gates"

# ROOT
# The root buffer sits at the clock pin, so the port drives no wire.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach iterm [$root_net getITerms] {
    $iterm disconnect
}
set root [add_buffer $root_cell core_clk_root $pin_x [expr {$pin_y - 2000}] $root_net]

# New buffers wait on a holding net until their driver exists.
set holding [odb::dbNet_create $block core_clk_holding]

# LEAVES
set leaves {}
set index 0
foreach cluster [split_by_position $registers $leaf_limit] {
    lappend leaves [list {*}[centroid $cluster] $cluster]
}
foreach macro $macro_pins {
    lappend leaves [list {*}[lrange $macro 0 1] [list $macro]]
}

# GATED BRANCHES
# A clock gate takes the place of a mid buffer, so gated and free paths pass
# the same number of cells. It is sized up to an SLVT gate for the same
# reason, and cloned with the same enables once it has more leaves than the
# gate limit.
set mid_items {}
set gate_pins {}
set gate_master [[ord::get_db] findMaster $gate_cell]
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    set gated_macros {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend gated_macros [iterm_position $iterm]
        } else {
            lappend gated [iterm_position $iterm]
        }
    }
    set gate_leaves {}
    foreach cluster [concat [split_by_position $gated $leaf_limit] [lmap macro $gated_macros {list $macro}]] {
        lassign [centroid $cluster] x y
        set net [add_buffer $leaf_cell core_clk_leaf_$index $x $y $holding]
        move_sinks $cluster $net
        lappend gate_leaves [list $x $y [[$block findInst core_clk_leaf_$index] findITerm A]]
        incr index
    }
    set copies 0
    foreach group [split_by_position $gate_leaves $gate_limit] {
        lassign [centroid $group] x y
        if {$copies == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [$gate getName]_clone_$copies]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block [$gate getName]_clone_$copies]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        move_sinks $group [[$copy findITerm GCLK] getNet]
        lappend gate_pins [iterm_position [$copy findITerm CLK]]
        incr copies
    }
    puts "clock gate [$gate getName]: [llength $gated] registers and [llength $gated_macros] macros on [llength $gate_leaves] leaves, $copies gates"
}

# Leaf buffers wait on the holding net for their mid buffer.
foreach leaf $leaves {
    lassign $leaf x y cluster
    set net [add_buffer $leaf_cell core_clk_leaf_$index $x $y $holding]
    move_sinks $cluster $net
    set buffer [$block findInst core_clk_leaf_$index]
    lappend mid_items [list $x $y [$buffer findITerm A]]
    incr index
}

# MIDS, BRANCHES AND TRUNK
# Mid buffers and clock gates spread over the whole core, so the trunk
# reaches them through branch buffers, each at the centre of a group.
set mids [split_by_position $mid_items $mid_limit]
set branch_items $gate_pins
set index 0
foreach group $mids {
    lassign [centroid $group] x y
    add_buffer $mid_cell core_clk_mid_$index $x $y $holding
    move_sinks $group [[[$block findInst core_clk_mid_$index] findITerm Y] getNet]
    lappend branch_items [list $x $y [[$block findInst core_clk_mid_$index] findITerm A]]
    incr index
}
set branches [split_by_position $branch_items $branch_limit]
lassign [centroid [lmap group $branches {centroid $group}]] trunk_x trunk_y
set trunk [add_buffer $trunk_cell core_clk_trunk $trunk_x $trunk_y $holding]
set index 0
foreach group $branches {
    lassign [centroid $group] x y
    set net [add_buffer $trunk_cell core_clk_branch_$index $x $y $trunk]
    move_sinks $group $net
    incr index
}
puts "core tree: [llength $leaves] leaves, [llength $mids] mid buffers, [llength $gate_pins] clock gates, [llength $branches] branch buffers"

# SHARED SEGMENT
# Fast-corner cell delay is about 0.6 of slow, while wire delay is the same
# at both, so the insertion that the window asks for at FF must come from
# wire. A detour buffer east or west of the trunk buffer stretches the one
# wire that every path shares, root to detour to trunk. Its offset is set so
# that the latest sink at SS lands on the target.
set target 340e-12
set detour [add_buffer $trunk_cell core_clk_detour $trunk_x $trunk_y $root]
[[$block findInst core_clk_trunk] findITerm A] disconnect
[[$block findInst core_clk_trunk] findITerm A] connect $detour
odb::dbNet_destroy $holding
set core_box [$block getCoreArea]
set east_room [expr {[$core_box xMax] - 5000 - $trunk_x}]
set west_room [expr {$trunk_x - [$core_box xMin] - 5000}]
set direction [expr {$east_room >= $west_room ? 1 : -1}]
set room [expr {max($east_room, $west_room)}]
set detour_inst [$block findInst core_clk_detour]
set sinks [clock_sinks]

unset_timing_derate

proc place_detour {offset} {
    global detour_inst trunk_x trunk_y direction sinks
    $detour_inst setLocation [expr {$trunk_x + $direction * int($offset)}] $trunk_y
    estimate_parasitics -placement
    return [lindex [insertion_range core_clk $sinks] 1]
}

set low 0
set high $room
set latest_low [place_detour $low]
set latest_high [place_detour $high]
puts [format "detour: latest sink %.1f ps at 0 um, %.1f ps at %.1f um" [expr {$latest_low * 1e12}] [expr {$latest_high * 1e12}] [ord::dbu_to_microns $high]]
if {$latest_low >= $target} {
    set offset 0
    # The latest sink is already past the target, so the detour would only
    # add a stage.
    set trunk_input [[$block findInst core_clk_trunk] findITerm A]
    $trunk_input disconnect
    odb::dbInst_destroy $detour_inst
    odb::dbNet_destroy $detour
    $trunk_input connect $root
    estimate_parasitics -placement
    set latest [lindex [insertion_range core_clk $sinks] 1]
    puts [format "detour: removed, latest sink %.1f ps at SS" [expr {$latest * 1e12}]]
} elseif {$latest_high <= $target} {
    set offset $high
} else {
    for {set step 0} {$step < 8} {incr step} {
        set offset [expr {($low + $high) / 2}]
        set latest [place_detour $offset]
        if {$latest > $target} {
            set high $offset
        } else {
            set low $offset
        }
    }
    set offset $low
}
if {[$block findInst core_clk_detour] ne "NULL"} {
    set latest [place_detour $offset]
    puts [format "detour: %.1f um from the trunk buffer, latest sink %.1f ps at SS" [ord::dbu_to_microns $offset] [expr {$latest * 1e12}]]
}

# LANE TREES
# Small trees for the write side of each elastic buffer. Their register file
# clock pins join the nearest leaf.
set lane_nets {}
foreach lane {0 1 2 3} {
    lappend lane_nets lane${lane}_clk
}
set detached [detach_macro_clocks $lane_nets]
clock_tree_synthesis -clk_nets $lane_nets -root_buf $root_cell \
    -buf_list [list $leaf_cell $mid_cell] -sink_clustering_enable
attach_macro_clocks $detached

# LEGALIZE
estimate_parasitics -placement
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -clock core_clk
write_db $build/$stage.odb
