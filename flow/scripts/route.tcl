source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

# LIBRARIES AT SS AND FF
define_corners SS FF
suppress_message ORD 2056
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
        dict for {family date} $dates {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# DESIGN
read_db $build/4_cts.odb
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

set report [open $build/5_route.rpt w]

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, with the platform's uniform
# adjustment. global_route fails on any overflow left after its iterations,
# and the congestion report then holds the overflowing edges.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $build/5_1_grt.guide \
    -congestion_iterations 50 \
    -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts $report [slack_table "global route, mode func, global-route parasitics"]

# INCREMENTAL REPAIR
# Global-route parasitics replace the placement estimate. Only what now
# fails is repaired, and the moved cells are routed again.
if {[worst max SS] < 0 || [worst min FF] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 10
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $build/5_1_grt_incremental_congestion.rpt -verbose
    estimate_parasitics -global_routing
    puts $report [slack_table "\nafter incremental repair, mode func, global-route parasitics"]
}
flush $report
write_db $build/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $build/5_2_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $build/5_2_route_drc.rpt]]
}
puts $report "\ndetailed route: $markers violations"

# FILL
# Filler cells alone: decap cells added after routing can break spacing to
# the wires already on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def

# EXTRACTED TIMING
# The platform has one set of extraction rules. The SPEF is read for each
# corner, since one read serves only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/final.spef
}
puts $report [slack_table "\nrouted, mode func, extracted"]

# The shift SDC restates every constraint of func with its own clocks and
# scan_en held at 1.
read_constraints shift
puts $report [slack_table "\nrouted, mode shift, extracted"]
close $report
puts [exec cat $build/5_route.rpt]
