set route_input $::env(FLOW_BUILD)/5_3_route.odb
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl

# The decisions read the routed layout's extraction. Nets whose pins change
# lose their parasitics, which makes their hold slack pessimistic.
set report [open $build/6_eco.rpt w]
set block [ord::get_db_block]
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_3_route.spef
}
puts $report [slack_table "routed, before the ECO, mode func, extracted"]

# HOLD BUFFERS ON SETUP PATHS
# Hold repair buffers a driver's output for all its loads. Where such a
# buffer sits on a failing setup path, every load goes back to the driver,
# and only the loads that then miss hold at FF by the margin return behind
# the buffer. In the routed R5 database these were tap registers of the
# equalizer, whose loads are both the feedforward products (setup-critical)
# and the tap store's write data (hold-critical).
set hold_margin 15.0
set hold_cells {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst ne "NULL" && [string match HB* [get_property $inst ref_name]]} {
            dict set hold_cells [get_full_name $inst] 1
        }
    }
}

set changed_nets {}
set unshared {}
dict for {name found} $hold_cells {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    dict set unshared $name [list $input $output $loads]
    lappend changed_nets $input $output
}

set kept 0
set returned 0
dict for {name entry} $unshared {
    lassign $entry input output loads
    foreach iterm $loads {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slack_min] < $hold_margin} {
            $iterm disconnect
            $iterm connect $output
            incr returned
        } else {
            incr kept
        }
    }
    set inst [$block findInst $name]
    if {[llength [$output getITerms]] == 1} {
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set changed_nets [lsearch -all -inline -not -exact $changed_nets $output]
    }
}
puts $report "\nhold buffers on failing setup paths: [dict size $unshared], loads moved to the driver: $kept, loads left behind the buffer: $returned"
puts $report [slack_table "\nafter the netlist edits, mode func, extracted, edited nets without parasitics"]
flush $report

# ROUTING OF THE CHANGED NETS
# The touched nets lose their wires and are routed again from new guides.
# Fill goes back into any site that a removed buffer left empty.
global_route -start_incremental
foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter 40 -verbose 1
set markers 0
if {[file exists $build/6_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $build/6_eco_drc.rpt]]
}
puts $report "\ndetailed route after the ECO: $markers violations"
place_fill
write_db $build/6_eco.odb
write_def $build/6_eco.def
extract_and_report 6_eco $report "after the ECO"
close $report
puts [exec cat $build/6_eco.rpt]
