# FILL
# Filler cells alone: decap cells added after routing can break spacing to
# the wires already on M1. Each threshold has its own filler, since hold
# buffers are RVT and the tree is SLVT.
proc place_fill {} {
    set fillers {}
    foreach vt {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# EXTRACTED TIMING
# The platform has one set of extraction rules. The SPEF is read for each
# corner, since one read serves only the first corner. The shift SDC
# restates every constraint of func with its own clocks and scan_en held
# at 1.
proc extract_and_report {name report title} {
    global build platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build/$name.spef
    }
    puts $report [slack_table "\n$title, mode func, extracted"]
    puts $report [hold_cell_count]
    flush $report
    # The session keeps the func mode's case analysis, which would hold the
    # scan_en port at 0 under the shift SDC.
    unset_case_analysis [get_ports scan_en]
    read_constraints shift
    puts $report [slack_table "\n$title, mode shift, extracted"]
    flush $report
    puts $report [scan_enable_table]
}

# SCAN ENABLE IN SHIFT
# The shift mode holds the scan flops' SE pins at 1, so the delay of scan_en
# to them is timed with that hold lifted: from the port, with the shift
# mode's input budget, to every scan flop and clock gate, against the 10 ns
# shift clock. The line ends in a verdict, which fails on negative slack, on
# an SE pin without a timed path, or on no path at all. A budget in ps, if
# given, replaces the port's input delay.
proc scan_enable_table {{budget ""}} {
    set flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
        -filter "lib_pin_name == SE"]
    unset_case_analysis $flop_enables
    if {$budget ne ""} {
        set_input_delay {*}[at_mean_arrival core_clk] -max $budget [get_ports scan_en]
    }
    set enables [get_pins -hierarchical */SE]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -sort_by_slack \
        -group_path_count [expr {2 * [llength $enables] + 100}] -endpoint_path_count 1]

    # Paths are read before the hold is restored, which invalidates them.
    set worst ""
    set latest 0.0
    set timed {}
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        set latest [expr {max($latest, [get_property [lindex [get_property $path points] end] arrival])}]
        dict set timed [get_full_name [get_property $path endpoint]] 1
    }
    set untimed [lmap pin $enables {
        expr {[dict exists $timed [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
    }]
    set_case_analysis 1 $flop_enables

    set faults {}
    if {![llength $paths]} {
        lappend faults "no timed path from the port"
    } elseif {$worst < 0.0} {
        lappend faults [format "setup slack %.1f ps" $worst]
    }
    if {[llength $untimed]} {
        lappend faults "[llength $untimed] SE pins untimed, first [lrange $untimed 0 2]"
    }
    set line [format "\nscan_en in shift, flops' hold lifted, worst corner: setup WNS %s, latest arrival %.1f ps, %d of %d SE pins timed%s" \
        [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}] $latest \
        [expr {[llength $enables] - [llength $untimed]}] [llength $enables] \
        [expr {$budget eq "" ? "" : ", input budget $budget ps"}]]
    if {[llength $faults]} {
        append line "\nSCAN_EN FAIL: [join $faults {; }]"
    } else {
        append line "\nSCAN_EN PASS"
    }
    return $line
}

# HOLD CELLS
# Cells that hold repair inserted: every delay cell, and any buffer that the
# repair named after itself.
proc hold_cell_count {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match HB* [$master getName]] || [regexp {(^|/)hold\d+$} [$inst getName]]} {
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "\nhold cells: %d, %.1f um2" $count [expr {$area / $micron / $micron}]]
}
