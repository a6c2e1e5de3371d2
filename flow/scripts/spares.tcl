# SPARE CELLS
# Sourced by global_place.tcl after global placement. A cluster of spare
# gates stands at each point of a regular grid over the standard-cell area,
# so that a metal-only change finds every gate kind within half a pitch of
# any point of the logic. Every input is tied low, through tie cells of at
# most ten loads each (the routed-database stage splits tie nets above
# twelve). The gates, their ties and the tie nets are kept from repair and
# buffer removal. The flip-flops stay free of dont_touch, as the tree
# builder stops on a kept flop (ODB-0370); their clock pins join core_clk,
# since a register whose clock pin is tied is unclocked for check_setup, and
# the core tree then clocks them like any register. They are DFFHQN, not
# scan flops, so the scan stage leaves them out of the chains.
#
# The kit has no two-input multiplexer; AO22x1 with an inverter of the
# cluster stands in.

set spare_pitch 27.0               ;# um between cluster centres, both axes
set spare_clearance 3.0            ;# um from a macro's edge to a cluster
set spare_row_width 6.0            ;# um of cells in a row of a cluster
set spare_tie_loads 10
set spare_kinds {
    INVx1_ASAP7_75t_L 2
    INVx2_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 3
    NOR2x1_ASAP7_75t_L 4
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    XNOR2x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 1
    BUFx4f_ASAP7_75t_L 1
    DFFHQNx1_ASAP7_75t_L 2
}

proc spare_cells {} {
    global spare_pitch spare_clearance spare_row_width spare_tie_loads spare_kinds
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set clock_net [[$block findBTerm core_clk] getNet]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set margin [expr {round($spare_clearance * $micron)}]
            lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set pitch [expr {round($spare_pitch * $micron)}]
    set width [expr {round($spare_row_width * $micron)}]
    set height [expr {4 * $row_height}]
    set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch)}]
    set rows [expr {int(([$core yMax] - [$core yMin]) / $pitch)}]
    set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
    set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $pitch) / 2}]

    set clusters 0
    set all_kept {}
    set cells 0
    set area 0.0
    set skipped 0
    set counts {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_start + $column * $pitch - $width / 2}]
            set y [expr {$y_start + $row * $pitch - $height / 2}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            set free 1
            foreach box $keepouts {
                lassign $box bx0 by0 bx1 by1
                if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                incr skipped
                continue
            }
            set prefix spare_$clusters
            set inputs {}
            set cursor_x $x
            set cursor_y $y
            set kept {}
            foreach {kind count} $spare_kinds {
                set master [$db findMaster $kind]
                for {set index 0} {$index < $count} {incr index} {
                    set name ${prefix}_[string tolower [lindex [split $kind _] 0]]_$index
                    set inst [odb::dbInst_create $block $master $name]
                    if {$cursor_x + [$master getWidth] > $x + $width} {
                        set cursor_x $x
                        incr cursor_y $row_height
                    }
                    $inst setLocation $cursor_x $cursor_y
                    $inst setPlacementStatus PLACED
                    incr cursor_x [$master getWidth]
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        if {[[$iterm getMTerm] getName] eq "CLK"} {
                            $iterm connect $clock_net
                        } else {
                            lappend inputs $iterm
                        }
                    }
                    if {![string match DFF* $kind]} {
                        lappend kept $inst
                    }
                    dict incr counts $kind
                    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
                    incr cells
                }
            }
            for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
                set tie_index [expr {$first / $spare_tie_loads}]
                set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
                set net [odb::dbNet_create $block ${prefix}_lo_$tie_index]
                [$tie findITerm L] connect $net
                foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
                    $iterm connect $net
                }
                if {$cursor_x + [$tie_master getWidth] > $x + $width} {
                    set cursor_x $x
                    incr cursor_y $row_height
                }
                $tie setLocation $cursor_x $cursor_y
                $tie setPlacementStatus PLACED
                incr cursor_x [$tie_master getWidth]
                lappend kept $tie
                $net setDoNotTouch 1
                dict incr counts TIELOx1_ASAP7_75t_L
                set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight] / double($micron * $micron)}]
                incr cells
            }
            lappend all_kept {*}$kept
            incr clusters
        }
    }
    # Kept only once connected, supplies too: the pins of a kept cell can't
    # be connected, and global_connect skips it.
    global_connect
    foreach inst $all_kept {
        $inst setDoNotTouch 1
    }
    puts [format "spare cells: %d clusters on a %.0f um grid (%d grid points on macros left out), %d cells, %.2f um2" \
        $clusters $spare_pitch $skipped $cells $area]
    dict for {kind count} $counts {
        puts "spare cells: $count $kind"
    }
    return [list $clusters $cells $area]
}
