source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/cts/session.tcl
suppress_message STA 1212
set_thread_count $threads
set placed [expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "$build/3_place.odb"}]

# LIBRARIES AT SS AND FF
# Every threshold is read, since the tree is SLVT and repair may swap to it.
read_slow_fast_libraries

# DESIGN
read_db $placed
if {[[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set ::clock_tree_built 1
read_constraints func
set_clock_wires {M6 M7}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement
set block [ord::get_db_block]

# CORE TREE CELLS
# SLVT buffers hold the best ratio of fast to slow delay in the kit.
set root_cell BUFx24_ASAP7_75t_SL
set trunk_cell BUFx24_ASAP7_75t_SL
set mid_cell BUFx12f_ASAP7_75t_SL ;# near a clock gate with four leaves in delay
set leaf_cell BUFx16f_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
set leaf_limit $clock_leaf_limit
set mid_limit 16                  ;# leaves a mid buffer
set gate_limit 4                  ;# leaves a clock gate
set branch_limit 8                ;# mid buffers and clock gates a branch buffer

# CORE SINKS
# Macro clock pins hang on the register tree, each on a leaf of its own,
# because one macro clock pin loads a leaf like forty registers.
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
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach iterm [$root_net getITerms] {
    $iterm disconnect
}
set clock_root [add_buffer $root_cell core_clk_root $pin_x [expr {$pin_y - 2000}] $root_net]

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
# A clock gate stands in for a mid buffer, so gated and free paths pass the
# same number of stages. Gates are sized to ICGx4 SLVT and cloned with the
# same enables above the gate limit.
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

foreach leaf $leaves {
    lassign $leaf x y cluster
    set net [add_buffer $leaf_cell core_clk_leaf_$index $x $y $holding]
    move_sinks $cluster $net
    set buffer [$block findInst core_clk_leaf_$index]
    lappend mid_items [list $x $y [$buffer findITerm A]]
    incr index
}

# MIDS, BRANCHES AND TRUNK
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
# Branch buffers stand 40% of the way from the trunk to their groups, so the
# trunk net stays short and the long wires hang on eight drivers. Placed at
# their groups' centroids, they spread the trunk net's arrivals over 62 ps.
set branches [split_by_position $branch_items $branch_limit]
lassign [centroid [lmap group $branches {centroid $group}]] trunk_x trunk_y
set trunk [add_buffer $trunk_cell core_clk_trunk $trunk_x $trunk_y $holding]
set index 0
foreach group $branches {
    lassign [centroid $group] x y
    set x [expr {int($trunk_x + 0.4 * ($x - $trunk_x))}]
    set y [expr {int($trunk_y + 0.4 * ($y - $trunk_y))}]
    set net [add_buffer $trunk_cell core_clk_branch_$index $x $y $trunk]
    move_sinks $group $net
    incr index
}
puts "core tree: [llength $leaves] leaves, [llength $mids] mid buffers, [llength $gate_pins] clock gates, [llength $branches] branch buffers"

# SHARED SEGMENT
# A detour buffer beside the trunk buffer stretches the wire that every path
# shares, which adds the same delay at both corners. Its offset is halved
# until the latest sink at SS lands on the target; where the latest sink is
# already past the target, the detour is removed. Branch balancing then
# adds about 10 ps to the latest sink, so the target sits 20 ps under the
# window's 350 ps.
set target 330e-12
set detour [add_buffer $trunk_cell core_clk_detour $trunk_x $trunk_y $clock_root]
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

# The window belongs to the tree, so derates stay off while it is measured.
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
    set trunk_input [[$block findInst core_clk_trunk] findITerm A]
    $trunk_input disconnect
    odb::dbInst_destroy $detour_inst
    odb::dbNet_destroy $detour
    $trunk_input connect $clock_root
    estimate_parasitics -placement
    set latest [lindex [insertion_range core_clk $sinks] 1]
    puts [format "detour: removed, latest sink %.1f ps at SS" [expr {$latest * 1e12}]]
} else {
    if {$latest_high <= $target} {
        set offset $high
    } else {
        for {set step 0} {$step < 8} {incr step} {
            set offset [expr {($low + $high) / 2}]
            if {[place_detour $offset] > $target} {
                set high $offset
            } else {
                set low $offset
            }
        }
        set offset $low
    }
    set latest [place_detour $offset]
    puts [format "detour: %.1f um from the trunk buffer, latest sink %.1f ps at SS" [ord::dbu_to_microns $offset] [expr {$latest * 1e12}]]
}

# BRANCH BALANCING
# Each mid buffer and clock gate is an item of the branch level. An item
# whose latest sink arrives early at SS gets a padding buffer at its input,
# one a round, until every item lies within the threshold of the latest.
set pad_cell BUFx4f_ASAP7_75t_SL
set pad_threshold 12e-12
set pad_rounds 8

set pad_master [[ord::get_db] findMaster $pad_cell]
set pad_index 0
for {set round 0} {$round < $pad_rounds} {incr round} {
    set latest [item_latest $sinks]
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    set early [tcl::mathfunc::min {*}[dict values $latest]]
    set padded 0
    dict for {name time} $latest {
        if {$target - $time <= $pad_threshold} {
            continue
        }
        set item [$block findInst $name]
        set input [expr {[$item findITerm A] ne "NULL" ? [$item findITerm A] : [$item findITerm CLK]}]
        set net [$input getNet]
        lassign [$item getLocation] x y
        set pad [odb::dbInst_create $block $pad_master core_clk_pad_$pad_index]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set output [odb::dbNet_create $block core_clk_pad_$pad_index]
        $output setSigType CLOCK
        $input disconnect
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $output
        $input connect $output
        incr pad_index
        incr padded
    }
    puts [format "balance round %d: items %.1f to %.1f ps at SS, %d padded" $round [expr {$early * 1e12}] [expr {$target * 1e12}] $padded]
    if {!$padded} {
        break
    }
    estimate_parasitics -placement
}

# LANE TREES
# The tree builder serves the small lane trees. Each register file's write
# clock joins the nearest leaf afterwards.
# The only macro pins on a lane net are those write clocks; they are taken
# off by master, since a pin query returns one pin per corner here.
set lane_nets {lane0_clk lane1_clk lane2_clk lane3_clk}
set detached {}
foreach name $lane_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend detached [list $iterm $name]
            $iterm disconnect
        }
    }
}
clock_tree_synthesis -clk_nets $lane_nets -root_buf $root_cell \
    -buf_list [list $leaf_cell $mid_cell] -sink_clustering_enable
attach_macro_clocks $detached

# LEGALIZE THE TREE
estimate_parasitics -placement
detailed_placement
write_db $build/4_1_cts_tree.odb

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the registers' mean clock arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# CLOCK ROUTING RULE
# The long nets of the core tree, from the root to the branch buffers'
# outputs, keep double spacing on M6 and M7, where global routing puts them
# and where their delay is estimated. With the rule on all 642 nets above the
# leaves and every clock net held to M6 and M7, global routing of R6 did not
# converge.
create_ndr -name clock_double_spacing -spacing {M6 0.064 M7 0.064}
set ruled 0
foreach net [$block getNets] {
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [regexp {^core_clk_(root|detour|trunk|branch_\d+)$} [$driver getName]]} {
        assign_ndr -ndr clock_double_spacing -net [$net getName]
        incr ruled
    }
}
puts "clock routing rule on $ruled nets"

# MACRO INPUTS ALONE
# A macro input that shares its net with logic gets a buffer of its own, so
# that the hold delay that the macro's 50 ps asks for never sits on the
# logic's setup path (R5: tap registers feeding both the tap store and the
# feedforward products).
# The buffers are made in the database: insert_buffer crashed on a net with
# one macro load (R6, a segmentation fault in its naming of the new cell).
# Constant nets are left alone: in R6 one BUFx2 took a tie's 88 unused
# tap-store data pins and reached 2.7 ns of slew.
set isolated 0
set isolation_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [info exists done([get_full_name $net])] || [sta::is_clock $pin]} {
            continue
        }
        set done([get_full_name $net]) 1
        set macro_pins {}
        set others 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[string match fake* [get_property [get_cells -of_objects $load] ref_name]]} {
                lappend macro_pins [sta::sta_to_db_pin $load]
            } else {
                incr others
            }
        }
        set shared [[lindex $macro_pins 0] getNet]
        set driver [driver_inst $shared]
        if {!$others || ($driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]])} {
            continue
        }
        set buffer [odb::dbInst_create $block $isolation_master macro_input_buffer_$isolated]
        set isolated_net [odb::dbNet_create $block macro_input_$isolated]
        foreach iterm $macro_pins {
            $iterm disconnect
            $iterm connect $isolated_net
        }
        [$buffer findITerm A] connect $shared
        [$buffer findITerm Y] connect $isolated_net
        lassign [[lindex $macro_pins 0] getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr isolated
    }
}
puts "macro inputs isolated on $isolated nets"
estimate_parasitics -placement

# PORT NETS
# A port's net joins the port to its buffer alone. Hold repair must not
# buffer it: with the port buffer kept from edits it stopped on RSZ-3009 at
# scan_in[10] (R6), so the net itself is kept from edits too.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}

# TIMING REPAIR
# Clock-gate clones share one enable net, which needs its buffers before
# timing repair (R6: a NAND2x1 drove 64 clones at 2.1 ns of slew). Hold is
# repaired with scan_en free, so shift paths into SI get buffers as
# well, and so registers behind the clock gates stay timed. HB delay cells
# are freed for hold: the fakeram inputs need 50 ps at every corner.
# SLVT stays with the tree and with the gates that setup repair swaps on
# critical paths, not on every repaired net. Setup keeps 30 ps for what
# routing takes (R5 lost about that between global route and extraction).
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
repair_design_beside_ports -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 30
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build/4_cts.odb
