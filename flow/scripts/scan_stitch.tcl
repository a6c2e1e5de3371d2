source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl

# DESIGN
read_db $build/3_place.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that its CLK net traces back to
# through buffers, inverters and clock gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net} {
    global clock_of_net
    set start [$net getName]
    if {[info exists clock_of_net($start)]} {
        return $clock_of_net($start)
    }
    set port ""
    while {$port eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan: clock net $start has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -regexp -- $master {
            {^(BUF|INV|CKINV|HB)} { set net [[$inst findITerm A] getNet] }
            {^ICG} { set net [[$inst findITerm CLK] getNet] }
            default { error "scan: clock net $start is driven by $master [$inst getName]" }
        }
    }
    set clock_of_net($start) $port
    return $port
}

set core_chains 12
set chain_clocks [concat [lrepeat $core_chains core_clk] {lane0_clk lane1_clk lane2_clk lane3_clk}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    }
}
foreach inst $flops {
    if {[lsearch -exact $chain_clocks $domain($inst)] < 0} {
        error "scan: [$inst getName] is clocked by $domain($inst), which has no chain"
    }
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on a flop whose D comes from another domain, since
# scan_out would then be a second load on that first stage. D is traced
# through buffers and inverters to the flop that drives it.
set first_stages 0
foreach inst $flops {
    set first_stage($inst) [regexp {_sync/stage1} [$inst getName]]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        if {[info exists domain($source)] && $domain($source) ne $domain($inst)} {
            set first_stage($inst) 1
        }
        break
    }
    incr first_stages $first_stage($inst)
}
puts "scan: [llength $flops] scan flops, $first_stages synchronizer first stages"

# ORDER BY LOCATION
# A serpentine over bands of rows: east along one band, west along the next.
# Bands of 16 rows keep the detours within a band short against the
# crossings of the core from edge to edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {16 * $row_height}]

proc serpentine_order {insts} {
    global band
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band_index [expr {$y / $band}]
        set along [expr {$band_index % 2 ? -$x : $x}]
        lappend keyed [list $band_index $along $y $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# CORE CHAINS BY CLOCK LEAF
# Shift hold depends on the skew between neighbours in a chain, so core flops
# are grouped exactly as the clock-tree stage will group them into leaves:
# per clock net (the core clock or one clock gate's output), by recursive
# halving of their clock pins' positions. Leaves are taken in bands from
# south to north, and each chain runs west to east through its band, so
# that its scan ports can sit on the west and east edges.
source $root/flow/cts/session.tcl
set members {}
foreach inst $flops {
    dict lappend members $domain($inst) $inst
}
set root_net [[$block findBTerm core_clk] getNet]
set leaves {}
foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [string match ICG* [$master getName]]} {
        set gated {}
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lappend gated [iterm_position $load]
            }
        }
        lappend leaves {*}[split_by_position $gated $clock_leaf_limit $clock_leaf_span]
    }
}
set free {}
foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [string match *DF* [$master getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend free [iterm_position $iterm]
    }
}
set leaves [concat [split_by_position $free $clock_leaf_limit $clock_leaf_span] $leaves]

set keyed {}
set index 0
foreach leaf $leaves {
    lassign [centroid $leaf] x y
    foreach item $leaf {
        set inst [[lindex $item 2] getInst]
        if {![info exists domain($inst)]} {
            continue
        }
        if {$domain($inst) ne "core_clk"} {
            error "scan: [$inst getName] of $domain($inst) on a core clock leaf"
        }
        lappend keyed [list $y $x $index [lindex $item 0] $inst]
    }
    incr index
}
if {[llength $keyed] != [llength [dict get $members core_clk]]} {
    error "scan: [llength $keyed] flops on core clock leaves, [llength [dict get $members core_clk]] in the core domain"
}
set core_order [lsort -real -index 0 $keyed]
set core_total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$core_total / $core_chains + ($chain < $core_total % $core_chains)}]
    set slice [lrange $core_order $start [expr {$start + $length - 1}]]
    set slice [lsort -integer -index 3 $slice]
    set slice [lsort -integer -index 2 $slice]
    set slice [lsort -integer -index 1 $slice]
    set chains($chain) [lmap item $slice {lindex $item 4}]
    incr start $length
}
for {set lane 0} {$lane < 4} {incr lane} {
    set chains([expr {$core_chains + $lane}]) [serpentine_order [dict get $members lane${lane}_clk]]
}

# The nearest ordinary flop before the end of a chain moves to its end.
for {set chain 0} {$chain < 16} {incr chain} {
    set order $chains($chain)
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index >= 0 && $first_stage([lindex $order $index])} {
        incr index -1
    }
    if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set moved [lindex $order $index]
        set chains($chain) [concat [lreplace $order $index $index] [list $moved]]
        puts "scan: chain $chain ends on [$moved getName], not on [[lindex $order $last] getName]"
    }
}

# STITCH
# SI leaves the D net for the previous flop's QN. SDFH has no Q, so every
# flop inverts what it passes on.
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low, so the port or its buffer is fed from a tie
# cell. The tie is cut there, and a tie cell left without loads is removed.
proc connect_scan_out {port net} {
    global block
    set sink_net [[$block findBTerm $port] getNet]
    set sink ""
    while {1} {
        set driver [driver_of $sink_net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            break
        }
        if {![regexp {^BUF} $master]} {
            error "scan: $port is driven by $master [$inst getName], not by a tie"
        }
        set sink [$inst findITerm A]
        set sink_net [$sink getNet]
    }
    if {$sink eq ""} {
        [$block findBTerm $port] connect $net
    } else {
        set buffer [$sink getInst]
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $sink disconnect
        $sink connect $net
        $buffer setDoNotTouch $kept
    }

    set loads [expr {[llength [$sink_net getITerms]] + [llength [$sink_net getBTerms]] - ($driver ne "")}]
    if {$loads == 0} {
        if {$driver ne ""} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $sink_net
    }
}

# Wire is measured flop to flop, Manhattan. The longest hop includes the
# ports, which are not placed near most chain ends.
proc distance {from to} {
    set first [$from getBBox]
    set second [$to getBBox]
    return [expr {abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])}]
}

# SCAN PORTS AT THE CHAIN ENDS
# Each scan_in moves to the free edge point nearest its chain's first flop and
# each scan_out to the one nearest its last flop. An edge is not free within
# a micron of another pin, in front of a macro, or near a corner.
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set clearance [expr {$micron * 1}]

proc pin_edge {box} {
    global die_x die_y
    if {[$box xMin] <= 0} { return left }
    if {[$box xMax] >= $die_x} { return right }
    if {[$box yMin] <= 0} { return bottom }
    return top
}

set taken {left {} right {} bottom {} top {}}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set edge [pin_edge $box]
        if {$edge in {left right}} {
            dict lappend taken $edge [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
            dict lappend taken $edge [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
    }
}
set reach [expr {$micron * 3}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {2 * $micron}]
    if {[$box xMin] < $reach} { dict lappend taken left [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]] }
    if {[$box xMax] > $die_x - $reach} { dict lappend taken right [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]] }
    if {[$box yMin] < $reach} { dict lappend taken bottom [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] }
    if {[$box yMax] > $die_y - $reach} { dict lappend taken top [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] }
}

# Nearest free coordinate along an edge of the given length.
proc free_point {edge along length} {
    global taken micron
    set corner [expr {5 * $micron}]
    set step [expr {$micron / 4}]
    for {set offset 0} {$offset < $length} {incr offset $step} {
        foreach candidate [list [expr {$along - $offset}] [expr {$along + $offset}]] {
            if {$candidate < $corner || $candidate > $length - $corner} {
                continue
            }
            set blocked 0
            foreach span [dict get $taken $edge] {
                if {$candidate >= [lindex $span 0] && $candidate <= [lindex $span 1]} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                return $candidate
            }
        }
    }
    return ""
}

proc place_scan_port {name inst} {
    global block die_x die_y taken clearance micron
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach edge {left right bottom top} {
        if {$edge in {left right}} {
            set along [free_point $edge $y $die_y]
            if {$along eq ""} {
                continue
            }
            set cost [expr {abs($along - $y) + ($edge eq "left" ? $x : $die_x - $x)}]
            set point [list [expr {$edge eq "left" ? 0 : $die_x}] $along]
        } else {
            set along [free_point $edge $x $die_x]
            if {$along eq ""} {
                continue
            }
            set cost [expr {abs($along - $x) + ($edge eq "bottom" ? $y : $die_y - $y)}]
            set point [list $along [expr {$edge eq "bottom" ? 0 : $die_y}]]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $edge $along $point]
        }
    }
    if {$best eq ""} {
        error "scan: no free edge point for $name"
    }
    lassign $best cost edge along point
    lassign $point px py
    if {$edge in {left right}} {
        set layer M4
        set size {0.084 0.024}
    } else {
        set layer M5
        set size {0.024 0.084}
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [list [expr {$px / double($micron)}] [expr {$py / double($micron)}]] -pin_size $size
    dict lappend taken $edge [list [expr {$along - $clearance}] [expr {$along + $clearance}]]
    return [list $edge $px $py]
}

# A port buffer stands two microns inside the core from its pin.
proc port_buffer_site {edge px py} {
    global micron die_x die_y
    set inset [expr {4 * $micron}]
    switch $edge {
        left { return [list $inset $py] }
        right { return [list [expr {$die_x - $inset - $micron}] $py] }
        bottom { return [list $px $inset] }
        top { return [list $px [expr {$die_y - $inset - $micron}]] }
    }
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc add_port_buffer {name location} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

set port_buffers {}
set report [open $build/3_scan_chains.rpt w]
set wire_total 0
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set site [place_scan_port scan_in\[$chain\] [lindex $chains($chain) 0]]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $in_net
    }
    set buffer [add_port_buffer scan_in_buffer_$chain [port_buffer_site {*}$site]]
    set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $previous
    lappend port_buffers $buffer
    set wire 0
    set longest [distance $scan_in [lindex $chains($chain) 0]]
    set last ""
    set index 0
    foreach inst $chains($chain) {
        if {$domain($inst) ne [lindex $chain_clocks $chain]} {
            error "scan: [$inst getName] of $domain($inst) on chain $chain"
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]

        if {$last ne ""} {
            set hop [distance $last $inst]
            incr wire $hop
            set longest [expr {max($longest, $hop)}]
        }
        set last $inst
        puts $report "$chain\t$index\t[$inst getName]"
        incr index
    }
    connect_scan_out scan_out\[$chain\] $previous
    set site [place_scan_port scan_out\[$chain\] $last]
    set out_net [$scan_out getNet]
    set driver [driver_of $out_net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [add_port_buffer scan_out_buffer_$chain [port_buffer_site {*}$site]]
        set chain_net [odb::dbNet_create $block scan_out_${chain}_chain]
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
            $iterm connect $chain_net
        }
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $out_net
        lappend port_buffers $buffer
    } else {
        [$driver getInst] setLocation {*}[port_buffer_site {*}$site]
        [$driver getInst] setDoNotTouch 1
    }
    set longest [expr {max($longest, [distance $last $scan_out])}]

    set wire_um [expr {$wire / double($micron)}]
    set wire_total [expr {$wire_total + $wire_um}]
    puts [format "scan: chain %2d %-9s %5d flops %6.0f um between flops, longest hop %4.0f um" \
        $chain [lindex $chain_clocks $chain] [llength $chains($chain)] $wire_um [expr {$longest / double($micron)}]]
}
close $report
puts [format "scan: %.0f um between flops in all chains" $wire_total]

# The new port buffers join the supplies before they are kept from edits,
# since a kept cell cannot be connected (R6: 32 supply pins left open).
global_connect
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}

write_db $build/3_scan.odb
