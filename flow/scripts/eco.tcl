set route_input $::env(FLOW_BUILD)/5_3_route.odb
set hold_margin 5.0
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl

# The decisions read the routed layout's extraction. Nets whose pins change
# lose their parasitics and are estimated from placement until extraction.
set report [open $build/6_eco.rpt w]
set block [ord::get_db_block]
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_3_route.spef
}
puts $report [slack_table "routed, before the ECO, mode func, extracted"]
flush $report

# CONNECTIONS BEFORE THE EDITS
# Each net is keyed by its pins and their cells' places, so that every net
# that an edit or the legalizer touched loses its wires afterwards.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set signature([$net getName]) [net_signature $net]
}

# EDITS
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# HOLD CELLS ON SETUP PATHS
# Hold repair delays a driver's output for all its loads. Where such a cell
# sits on a failing setup path, every load goes back to the driver, and the
# driver's net is kept from further hold repair. In R5 and R6 these were
# equalizer tap registers, whose loads are the feedforward products
# (setup-critical) and, through shared buffers, the tap stores' write data.
set hold_cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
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
    if {[$input isDoNotTouch] || [$output isDoNotTouch] || [lsearch [lmap iterm $loads {[$iterm getInst] isDoNotTouch}] 1] >= 0} {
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
puts $report "\nhold cells on failing setup paths removed: $unshared of [dict size $hold_cells]"

# HOLD AT THE MACRO INPUTS
# A macro input that misses hold gets its delay cell right in front of its
# pin, on a net of its own, so that no other load is slowed. The pins' setup
# slack is several hundred ps.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set macro_holds 0
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                continue
            }
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold >= $hold_margin || [get_property $pin slack_max] < 250} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set cell [odb::dbInst_create $block $delay_master macro_hold_$macro_holds]
            set isolated [odb::dbNet_create $block macro_hold_$macro_holds]
            $iterm disconnect
            $iterm connect $isolated
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $isolated
            lassign [$iterm getAvgXY] found x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr macro_holds
            incr added
        }
    }
    if {!$added} {
        break
    }
}
puts $report "delay cells at macro inputs: $macro_holds"

# Slew and load first, then setup, then hold with scan_en free so that shift
# paths are repaired too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3
set_case_analysis 0 [get_ports scan_en]

# Hold cells may cost setup where a load shares their net, and removing them
# again would undo the hold repair.
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists signature($name)] || $signature($name) ne [net_signature $net]} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
puts $report "\nECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $touched] nets rerouted"
puts $report [slack_table "\nafter the edits, mode func, extracted, edited nets estimated"]
flush $report

# DETAILED ROUTE
# On a routed block the router can stop on a pin left without an access
# point (DRT-1231), on a net that no edit touched. That net loses its wires
# too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter 40 -verbose 1} message]} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $build/6_eco.log]]
    if {$attempt >= 6 || [llength $pins] < 2 * $attempt} {
        error "ECO route, attempt $attempt: $message"
    }
    set pin [lindex $pins end]
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    puts "ECO route, attempt $attempt: $pin without access point, net [$net getName] rerouted"
    puts $report "ECO route, attempt $attempt: $pin without access point, net [$net getName] rerouted"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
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
