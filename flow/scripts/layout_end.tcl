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
    read_constraints shift
    puts $report [slack_table "\n$title, mode shift, extracted"]
}
