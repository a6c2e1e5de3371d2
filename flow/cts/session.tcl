set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_32x46 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}

# LIBRARIES
# The tree uses SLVT cells, so every threshold is read at the one corner.
proc read_corner_libraries {corner} {
    global platform macros
    suppress_message ORD 2056
    suppress_message STA 1212
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach vt {LVT RVT SLVT} {
        dict for {family date} $dates {
            set file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
            read_liberty $file
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# WIRES
# Signal nets use the platform's fit. Clock nets are estimated on the layers
# that they are routed on, horizontal and vertical apart.
proc set_clock_wires {layers} {
    global platform
    source $platform/setRC.tcl
    if {[llength $layers] > 1} {
        set_wire_rc -clock -layers $layers
    } else {
        set_wire_rc -clock -layer $layers
    }
}

# CONSTRAINTS
# The SDC sets propagated clocks and moves port budgets to the registers'
# mean arrival once the tree is built.
proc read_mode {mode} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_ROOT)/flow/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# DESIGN
# The SLVT masters come in with their LEF, which a database placed without
# them lacks.
proc load_design {database corner mode layer {spef ""}} {
    global platform
    read_corner_libraries $corner
    read_db $database
    if {[[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] eq "NULL"} {
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
    read_mode $mode
    set_clock_wires $layer
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# ARRIVALS
# {clock {min seconds max seconds}} for a rise or fall at the pin, counted
# from the clock edge that launched it. Inverted clock arrivals are skipped
# unless asked for.
proc pin_arrivals {pin transition {inverted 0}} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ ([v^])(?:min|max) (\S+) ([v^])} [$path tag] -> mark clock edge_mark]} {
                continue
            }
            if {!$inverted && $mark ne $edge_mark} {
                continue
            }
            set edge [expr {$edge_mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which reaches them well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and joined to the register tree's nearest leaf afterwards.
proc detach_macro_clocks {{nets {}}} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength $nets] && [$net getName] ni $nets)} {
                continue
            }
            set port [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
            if {[llength $port] && [get_property $port is_clock]} {
                lappend detached [list $iterm [$net getName]]
                $iterm disconnect
            }
        }
    }
    return $detached
}

# Nets below the root through buffers alone that clock registers, with
# their driver's location. Nets behind a clock gate are left out.
proc leaf_nets {root} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
                set clocks_registers 1
            }
        }
        if {$clocks_registers} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [list $net {*}[$iterm getAvgXY]]
                }
            }
        }
    }
    return $leaves
}

# {net distance} of the leaf whose driver is nearest to the pin.
proc nearest_leaf {leaves iterm} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc attach_macro_clocks {detached} {
    foreach entry $detached {
        lassign $entry iterm root
        lassign [nearest_leaf [leaf_nets $root] $iterm] best best_distance
        $iterm connect $best
        puts [format "macro clock %s/%s on %s, %.1f um from its driver" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
}

# TREE BUILDING
# Sinks and buffers are lists of {x y object} in DBU.
# A group is halved until it holds at most limit items and, where a span
# is given (um), its bounding box's half-perimeter is within the span.
proc split_by_position {items limit {span 0}} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set reach [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {[llength $items] <= $limit && ($span == 0 || $width + $height <= $reach)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_position [lrange $sorted $half end] $limit $span]]
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc add_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Moves every item (an ITerm) to the net.
proc move_sinks {items net} {
    foreach item $items {
        set iterm [lindex $item 2]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc iterm_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y $iterm]
}

# SINKS
# {name pin} for every register clock pin and every macro clock pin. A clock
# gate drives the tree, so it is no sink.
proc drives_clock {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![drives_clock [$pin instance]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property [$pin liberty_port] is_clock]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return $sinks
}

# Earliest and latest arrival in seconds of one clock over the sinks.
proc insertion_range {clock sinks} {
    sta::worst_slack_cmd max
    set early ""
    set late ""
    dict for {name pin} $sinks {
        set arrivals [pin_arrivals $pin rise]
        if {![dict exists $arrivals $clock]} {
            continue
        }
        set min [dict get $arrivals $clock min]
        set max [dict get $arrivals $clock max]
        if {$early eq "" || $min < $early} {
            set early $min
        }
        if {$late eq "" || $max > $late} {
            set late $max
        }
    }
    return [list $early $late]
}

# BRANCH BALANCING
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Latest SS arrival of the sinks under each branch-level item, by item name.
proc item_latest {sinks} {
    sta::worst_slack_cmd max
    set latest {}
    dict for {name pin} $sinks {
        set arrivals [pin_arrivals $pin rise]
        if {![dict exists $arrivals core_clk]} {
            continue
        }
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set leaf [driver_inst [$iterm getNet]]
        if {$leaf eq "NULL"} {
            continue
        }
        set input [[$leaf findITerm A] getNet]
        set item [driver_inst $input]
        if {$item eq "NULL"} {
            continue
        }
        set name [$item getName]
        set time [dict get $arrivals core_clk max]
        if {![dict exists $latest $name] || $time > [dict get $latest $name]} {
            dict set latest $name $time
        }
    }
    return $latest
}
