source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

# LIBRARIES AT SS AND FF
read_slow_fast_libraries

# DESIGN
read_db $route_input
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

# SLACK PER CLOCK
# Setup at SS and hold at FF for every clock and the bounded paths.
proc slack_table {title} {
    set lines [list $title [format "%-12s %10s %12s %10s %12s" group setup_wns setup_tns hold_wns hold_tns]]
    set groups [lmap clock [all_clocks] {get_name $clock}]
    lappend groups {path delay}
    foreach group $groups {
        set row [list [string map {" " _} $group]]
        foreach {side corner} {max SS min FF} {
            set wns 0.0
            set tns 0.0
            foreach path [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner \
                    -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                set wns [expr {min($wns, $slack)}]
                set tns [expr {$tns + $slack}]
            }
            lappend row $wns $tns
        }
        lappend lines [format "%-12s %10.1f %12.1f %10.1f %12.1f" {*}$row]
    }
    return [join $lines \n]
}

proc worst {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
}


# HOLD CELLS ON SETUP PATHS
# Hold repair delays a driver's output for every load behind its cell. Where
# such a cell sits on a path whose setup slack is under the threshold and
# feeds a macro input through buffers, its loads go back to its input net,
# and that net is kept from further hold repair; the macro input then gets
# a delay cell of its own (delay_macro_inputs). In R5 and R6 these were
# equalizer tap registers: a repair buffer fed both the feedforward products
# (setup-critical) and a tap store's write data, and hold repair for the
# store delayed both. Hold cells that feed no macro stay. Returns the count.
proc feeds_macro {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return 1
        }
        if {$depth > 0 && [regexp {^(BUF|HB|INV)} [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [feeds_macro $output [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc unshare_hold_cells {threshold} {
    set hold_cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $threshold] {
        foreach point [get_property $path points] {
            set inst [[get_property $point pin] instance]
            if {$inst ne "NULL" && [string match HB* [get_property $inst ref_name]]} {
                dict set hold_cells [get_full_name $inst] [sta::sta_to_db_inst $inst]
            }
        }
    }
    set unshared 0
    dict for {name inst} $hold_cells {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[$input isDoNotTouch] || [$output isDoNotTouch] || ![feeds_macro $output 4]
                || [lsearch [lmap iterm $loads {[$iterm getInst] isDoNotTouch}] 1] >= 0} {
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $input setDoNotTouch 1
        incr unshared
    }
    puts "hold cells on paths under $threshold ps of setup slack removed: $unshared of [dict size $hold_cells]"
    return $unshared
}

# HOLD AT THE MACRO INPUTS
# A macro input whose hold slack is under the margin gets a delay cell right
# in front of its pin, on a net of its own, so that no other load is slowed.
# Pins with under 250 ps of setup slack are left to hold repair. Returns the
# count of cells added; their names carry the prefix given.
proc delay_macro_inputs {margin prefix} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    set count 0
    for {set round 0} {$round < 3} {incr round} {
        set added 0
        foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
            foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
                if {[sta::is_clock $pin]} {
                    continue
                }
                set hold [get_property $pin slack_min]
                if {$hold eq "" || $hold >= $margin || [get_property $pin slack_max] < 250} {
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                set net [$iterm getNet]
                set name ${prefix}_$count
                while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
                    set name ${prefix}_${count}_[incr suffix]
                }
                set cell [odb::dbInst_create $block $delay_master $name]
                set isolated [odb::dbNet_create $block $name]
                $iterm disconnect
                $iterm connect $isolated
                [$cell findITerm A] connect $net
                [$cell findITerm Y] connect $isolated
                lassign [$iterm getAvgXY] found x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                incr count
                incr added
            }
        }
        puts "macro input delay cells, round $round: $added"
        if {!$added} {
            break
        }
    }
    return $count
}
