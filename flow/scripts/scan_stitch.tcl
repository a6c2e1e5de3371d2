source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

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

# The core domain is cut into twelve runs of the serpentine whose lengths
# differ by one at most.
set members {}
foreach inst $flops {
    dict lappend members $domain($inst) $inst
}
set core_order [serpentine_order [dict get $members core_clk]]
set core_total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$core_total / $core_chains + ($chain < $core_total % $core_chains)}]
    set chains($chain) [lrange $core_order $start [expr {$start + $length - 1}]]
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
        $sink disconnect
        $sink connect $net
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

set report [open $build/3_scan_chains.rpt w]
set wire_total 0
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set previous [$scan_in getNet]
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
    set longest [expr {max($longest, [distance $last $scan_out])}]

    set wire_um [expr {$wire / double($micron)}]
    set wire_total [expr {$wire_total + $wire_um}]
    puts [format "scan: chain %2d %-9s %5d flops %6.0f um between flops, longest hop %4.0f um" \
        $chain [lindex $chain_clocks $chain] [llength $chains($chain)] $wire_um [expr {$longest / double($micron)}]]
}
close $report
puts [format "scan: %.0f um between flops in all chains" $wire_total]

write_db $build/3_scan.odb
