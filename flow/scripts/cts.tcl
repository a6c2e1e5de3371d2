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
set leaf_span $clock_leaf_span
set mid_limit 16                  ;# leaves a mid buffer
set mid_span 50.0                 ;# um, half-perimeter of a mid buffer's or gate's leaves
set gate_limit 4                  ;# leaves a clock gate
set branch_limit 6                ;# mid buffers and clock gates a branch buffer

# CORE SINKS
# Macro clock pins hang on the register tree, each on a leaf of its own,
# because one macro clock pin loads a leaf like forty registers. Spare
# flops are left out of the grouping and join the nearest leaf once the
# tree stands: grouped like registers, 20 of their 51 clusters lie more than
# 15 um from any core register and gave leaves and mid buffers of spares
# alone, the earliest items of the tree.
set root_net [[$block findBTerm core_clk] getNet]
set registers {}
set macro_pins {}
set gates {}
set spare_clocks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [iterm_position $iterm]
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[string match *DF* $master] && [string match spare_* [$inst getName]]} {
        lappend spare_clocks $iterm
    } elseif {[string match *DF* $master]} {
        lappend registers [iterm_position $iterm]
    } elseif {[$iterm isInputSignal]} {
        error "core tree: [$inst getName] ($master) on the clock net is neither register, macro nor clock gate"
    }
}
puts "core tree: [llength $registers] register pins, [llength $macro_pins] macro pins, [llength $gates] clock gates, [llength $spare_clocks] spare flops"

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
foreach cluster [split_by_position $registers $leaf_limit $leaf_span] {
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
    foreach cluster [concat [split_by_position $gated $leaf_limit $leaf_span] [lmap macro $gated_macros {list $macro}]] {
        lassign [centroid $cluster] x y
        set net [add_buffer $leaf_cell core_clk_leaf_$index $x $y $holding]
        move_sinks $cluster $net
        lappend gate_leaves [list $x $y [[$block findInst core_clk_leaf_$index] findITerm A]]
        incr index
    }
    set copies 0
    foreach group [split_by_position $gate_leaves $gate_limit $mid_span] {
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

# MIDS
set mids [split_by_position $mid_items $mid_limit $mid_span]
set branch_items $gate_pins
set index 0
foreach group $mids {
    lassign [centroid $group] x y
    add_buffer $mid_cell core_clk_mid_$index $x $y $holding
    move_sinks $group [[[$block findInst core_clk_mid_$index] findITerm Y] getNet]
    lappend branch_items [list $x $y [[$block findInst core_clk_mid_$index] findITerm A]]
    incr index
}

# H-TREE
# The core clock is distributed by an H-tree over the core area, fed from
# the root buffer at the core_clk pin on the north edge. Its centre buffer
# drives two buffers a quarter of the core's width east and west; each of
# them drives two a quarter of the height north and south; each of those
# two an eighth of the width east and west; and each of those drives the
# branch buffers at two taps an eighth of the height north and south. Every
# tree buffer thus drives two matched arms (73.2, 52.2, 36.6 and 26.1 um on
# the frozen outline), and the 16 taps stand at the centres of a 4 x 4 grid
# of equal cells. Each mid buffer and clock gate joins the branch buffers
# of its nearest tap, at most six to a branch buffer, and all branch
# buffers of a tap stand at the tap. A point that falls on a macro (with
# the clearance below) moves to the nearest free point on a line through
# it along either axis; the moves are printed, since they unmatch the arm.
# The reasons, and the sink map that chose the grid, are in the clock-tree
# section of doc/units/clock_tree.rst.
set tree_cell BUFx24_ASAP7_75t_SL
set tree_clearance [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set core_box [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $tree_clearance}] [expr {[$box yMin] - $tree_clearance}] \
            [expr {[$box xMax] + $tree_clearance}] [expr {[$box yMax] + $tree_clearance}]]
    }
}
proc blocked {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $box
        }
    }
    return ""
}
# Nearest free point along x or y, within the core.
proc free_point {x y} {
    global core_box
    set box [blocked $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    set best ""
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
        set px $x
        set py $y
        for {set step 0} {$step < 20} {incr step} {
            set box [blocked $px $py]
            if {$box eq ""} {
                break
            }
            lassign $box x0 y0 x1 y1
            if {$dx < 0} {set px [expr {$x0 - 1}]}
            if {$dx > 0} {set px [expr {$x1 + 1}]}
            if {$dy < 0} {set py [expr {$y0 - 1}]}
            if {$dy > 0} {set py [expr {$y1 + 1}]}
        }
        if {$px < [$core_box xMin] || $px > [$core_box xMax] || $py < [$core_box yMin] || $py > [$core_box yMax]
                || [blocked $px $py] ne ""} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
        }
    }
    if {$best eq ""} {
        error "core tree: no free point near [ord::dbu_to_microns $x], [ord::dbu_to_microns $y]"
    }
    return [lrange $best 0 1]
}
proc tree_point {name x y} {
    lassign [free_point $x $y] px py
    if {$px != $x || $py != $y} {
        puts [format "core tree: %s moves %.1f um off a macro, from %.1f, %.1f to %.1f, %.1f" $name \
            [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
    }
    return [list $px $py]
}

set span_x [expr {[$core_box xMax] - [$core_box xMin]}]
set span_y [expr {[$core_box yMax] - [$core_box yMin]}]
set arms [list [list [expr {$span_x / 4}] 0] [list 0 [expr {$span_y / 4}]] \
    [list [expr {$span_x / 8}] 0] [list 0 [expr {$span_y / 8}]]]
# Each node is {x y net}. Arms start from where the node stands, so that a
# node moved off a macro takes its whole subtree along and keeps its own
# arms matched.
set centre_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set centre_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
lassign [tree_point core_clk_h0_0 $centre_x $centre_y] px py
set nodes [list [list $px $py [add_buffer $tree_cell core_clk_h0_0 $px $py $holding]]]
for {set level 1} {$level < 4} {incr level} {
    lassign [lindex $arms [expr {$level - 1}]] arm_x arm_y
    set next {}
    set index 0
    foreach node $nodes {
        lassign $node x y net
        foreach side {-1 1} {
            set nx [expr {$x + $side * $arm_x}]
            set ny [expr {$y + $side * $arm_y}]
            set name core_clk_h${level}_$index
            lassign [tree_point $name $nx $ny] px py
            lappend next [list $px $py [add_buffer $tree_cell $name $px $py $net]]
            incr index
        }
    }
    set nodes $next
}
lassign [lindex $arms 3] arm_x arm_y
set taps {}
foreach node $nodes {
    lassign $node x y net
    foreach side {-1 1} {
        lappend taps [list [expr {$x + $side * $arm_x}] [expr {$y + $side * $arm_y}] $net]
    }
}

# BRANCH BUFFERS AT THE TAPS
set tap_items {}
foreach item $branch_items {
    lassign $item x y
    set best 0
    set best_distance ""
    set tap_index 0
    foreach tap $taps {
        set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $tap_index
            set best_distance $distance
        }
        incr tap_index
    }
    dict lappend tap_items $best $item
}
set index 0
set tap_index 0
foreach tap $taps {
    lassign $tap x y net
    if {![dict exists $tap_items $tap_index]} {
        puts "core tree: tap $tap_index at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] has no mid buffer or clock gate"
        incr tap_index
        continue
    }
    lassign [tree_point "tap $tap_index" $x $y] px py
    set groups [split_by_position [dict get $tap_items $tap_index] $branch_limit]
    foreach group $groups {
        set branch_net [add_buffer $tree_cell core_clk_branch_$index $px $py $net]
        move_sinks $group $branch_net
        incr index
    }
    puts [format "core tree: tap %d at %.1f, %.1f: %d mid buffers and clock gates on %d branch buffers" $tap_index \
        [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] [llength [dict get $tap_items $tap_index]] [llength $groups]]
    incr tap_index
}

# Tree buffers left without loads are taken out, lowest level first.
for {set level 3} {$level >= 0} {incr level -1} {
    foreach inst [$block getInsts] {
        if {![string match core_clk_h${level}_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1} {
            puts "core tree: [$inst getName] drives nothing and is removed"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}
# The root stands at the pin on the north edge, 136 um from the centre. A
# feed buffer halfway keeps the slew at the centre's input under 80 ps at SS
# (100 ps with one net in R13's first trial route).
lassign [[$block findInst core_clk_root] getLocation] root_x root_y
lassign [[$block findInst core_clk_h0_0] getLocation] centre_x centre_y
set feed [add_buffer $tree_cell core_clk_feed [expr {($root_x + $centre_x) / 2}] [expr {($root_y + $centre_y) / 2}] $clock_root]
[[$block findInst core_clk_h0_0] findITerm A] disconnect
[[$block findInst core_clk_h0_0] findITerm A] connect $feed
odb::dbNet_destroy $holding
puts "core tree: [llength $leaves] leaves, [llength $mids] mid buffers, [llength $gate_pins] clock gates, $index branch buffers at [dict size $tap_items] taps"

# SPARE FLOPS
set free_leaves [leaf_nets core_clk]
set longest 0
foreach iterm $spare_clocks {
    lassign [nearest_leaf $free_leaves $iterm] best best_distance
    $iterm connect $best
    set longest [expr {max($longest, $best_distance)}]
}
puts [format "core tree: %d spare flops on the nearest leaf, %.1f um from its buffer at most" \
    [llength $spare_clocks] [ord::dbu_to_microns $longest]]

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
    if {$driver ne "NULL" && [regexp {^core_clk_(root|feed|h\d_\d+|branch_\d+)$} [$driver getName]]} {
        assign_ndr -ndr clock_double_spacing -net [$net getName]
        incr ruled
    }
}
puts "clock routing rule on $ruled nets"

# LEGALIZE THE TREE
estimate_parasitics -placement
detailed_placement

# TRIAL GLOBAL ROUTE
# Branch balancing reads the tree's delays from a global route of the whole
# block, with the layer adjustments of the global-route stage, and not from
# placement estimates: R12's tree stage padded on estimates that put the
# trunk net's far end 12 ps early, and its skew at SS came out at 91.9 ps.
# The routes serve only this stage; the global-route stage routes again,
# with the same options, so that the padding holds there.
# The route is resistance-aware, which puts the tree's long nets on M6 and
# M7. Without it they took M4 and M5, and an arm across the burst buffers,
# where M6 is the only horizontal layer, detoured round a full M6 and set
# the padding target for the whole tree (R17: 26 ps late).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose
estimate_parasitics -global_routing
set sinks [clock_sinks]

# The window belongs to the tree, so derates stay off while it is measured.
unset_timing_derate

# TREE NETS
# Length and loads of every net from the root to the branch buffers'
# outputs, and the slew at their loads at SS.
proc tree_nets_report {} {
    set block [ord::get_db_block]
    foreach net [lsort -dictionary -index 0 [lmap n [$block getNets] {list [$n getName] $n}]] {
        lassign $net name db_net
        set driver [driver_inst $db_net]
        if {$driver eq "NULL" || ![regexp {^core_clk_(root|feed|h\d_\d+|branch_\d+)$} [$driver getName]]} {
            continue
        }
        set xs {}
        set ys {}
        set loads 0
        foreach iterm [$db_net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        puts [format "tree net %-26s loads %2d hpwl %6.1f um worst load slew %5.1f ps at SS" $name $loads \
            [ord::dbu_to_microns $hpwl] $worst]
    }
}
sta::worst_slack_cmd max
tree_nets_report

# BRANCH BALANCING
# Each mid buffer and clock gate is an item of the branch level, measured by
# the latest register or macro pin under it at SS. The target is the latest
# item before balancing, but no less than 382 ps, and an early item gets as
# many BUFx4f in series at its input as its gap holds, rounded to the
# nearest (about 15 ps each at SS). Each later round moves an item by one
# buffer where it is more than half a buffer off the target: an early item
# gets one more, and a late one loses the buffer at its input, always in the
# direction of its first move. Each round routes the changed nets
# incrementally and reads the delays again. A buffer often delays more than
# 15 ps, so rounding alone left items up to 14 ps over the target (R18,
# 396.8 ps on the trial route), and the latest sink of the routed tree
# follows the latest item. Taking the late ones back leaves every item
# within half a buffer of the target.
# The routed tree sits about 24 ps under the trial route's items at SS
# (R18), and a padding buffer keeps only about two thirds of its delay at
# FF, so the target sets the latest SS sink and the earliest FF sink
# together. 382 ps keeps both inside the figures that the window's miss is
# listed with (368.8 ps at most at SS, 214.4 ps at least at FF).
set pad_cell BUFx4f_ASAP7_75t_SL
set pad_delay 15e-12
set pad_rounds 4
set pad_floor 382e-12

set pad_master [[ord::get_db] findMaster $pad_cell]
set pad_index 0
set latest [item_latest $sinks]
set target [tcl::mathfunc::max $pad_floor {*}[dict values $latest]]
puts [format "core tree before balancing: items %.1f to %.1f ps at SS, global-route parasitics, target %.1f ps" \
    [expr {[tcl::mathfunc::min {*}[dict values $latest]] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}[dict values $latest]] * 1e12}] [expr {$target * 1e12}]]
write_db $build/4_1_cts_unbalanced.odb
set ranked [lsort -real -stride 2 -index 1 $latest]
foreach {name time} [concat [lrange $ranked 0 19] [lrange $ranked end-19 end]] {
    puts [format "item %-40s latest sink %.1f ps at SS" $name [expr {$time * 1e12}]]
}
set moved {}
for {set round 0} {$round < $pad_rounds} {incr round} {
    set padded 0
    set trimmed 0
    global_route -start_incremental
    dict for {name time} $latest {
        set item [$block findInst $name]
        set input [expr {[$item findITerm A] ne "NULL" ? [$item findITerm A] : [$item findITerm CLK]}]
        set gap [expr {$target - $time}]
        set count 0
        if {$round == 0} {
            set count [expr {int(round($gap / $pad_delay))}]
        } elseif {$gap > $pad_delay / 2 && [dict get $moved $name] ne "down"} {
            set count 1
            dict set moved $name up
        } elseif {-$gap > $pad_delay / 2 && [dict get $moved $name] ne "up"} {
            set net [$input getNet]
            set pad [driver_inst $net]
            if {$pad ne "NULL" && [string match core_clk_pad_* [$pad getName]]} {
                set upstream [[$pad findITerm A] getNet]
                $input disconnect
                $input connect $upstream
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $net
                dict set moved $name down
                incr trimmed
            }
        }
        if {$round == 0} {
            dict set moved $name none
        }
        lassign [$item getLocation] x y
        for {set pad 0} {$pad < $count} {incr pad} {
            set net [$input getNet]
            set cell [odb::dbInst_create $block $pad_master core_clk_pad_$pad_index]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set output [odb::dbNet_create $block core_clk_pad_$pad_index]
            $output setSigType CLOCK
            $input disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $output
            $input connect $output
            incr pad_index
            incr padded
        }
    }
    if {$padded} {
        detailed_placement
    }
    global_route -end_incremental
    if {$padded || $trimmed} {
        estimate_parasitics -global_routing
    }
    set latest [item_latest $sinks]
    puts [format "balance round %d: %d padding buffers added, %d taken out, items %.1f to %.1f ps at SS" $round $padded \
        $trimmed [expr {[tcl::mathfunc::min {*}[dict values $latest]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $latest]] * 1e12}]]
    if {!$padded && !$trimmed} {
        break
    }
}
set ranked [lsort -real -stride 2 -index 1 $latest]
foreach {name time} [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
    puts [format "balanced item %-40s latest sink %.1f ps at SS" $name [expr {$time * 1e12}]]
}
set pad_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] core_clk_pad_*]]
puts [format "core tree after balancing: items %.1f to %.1f ps at SS, global-route parasitics, %d padding buffers" \
    [expr {[tcl::mathfunc::min {*}[dict values $latest]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $latest]] * 1e12}] $pad_count]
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
