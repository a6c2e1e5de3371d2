set route_input $::env(FLOW_BUILD)/5_3_route.odb
set hold_margin 5.0
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl
source $::env(FLOW_ROOT)/flow/scripts/net_names.tcl

# The decisions read the routed layout's extraction (eco_extract.tcl, in a
# session of its own), made after the nets named after instances are
# renamed; they are renamed here in the same way. R7's ECO read the route
# stage's SPEF, where those names hid every clock net's parasitics: a clock
# pin at 65.7 ps of slew at sign-off read 13 ps there, and its clock
# arrivals had no wire in them. Nets whose pins change lose their
# parasitics and are estimated from placement until the last extraction.
set report [open $build/6_eco.rpt w]
set block [ord::get_db_block]
puts $report "nets named after instances renamed: [rename_instance_nets]"
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_eco_input.spef
}
puts $report [slack_table "\nrouted, before the ECO, mode func, extracted"]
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

# Cells that stand now keep their places: only new and resized cells move in
# legalization, so that fewer unrouted neighbours are left next to routed
# pins (the detailed router stopped on DRT-1231 in R5's ECO).
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# HOLD CELLS ON SETUP PATHS AND MACRO INPUTS
# The procedures are those of the global-route stage (route_session.tcl).
set unshared [unshare_hold_cells 0]
set macro_holds [delay_macro_inputs $hold_margin eco_macro_hold]
puts $report "\nhold cells on failing setup paths given back: $unshared"
puts $report "delay cells at macro inputs: $macro_holds"

# TIE CELLS
# Synthesis left tie cells that drive up to 177 pins, and repair_design
# leaves constant nets alone: R7's sign-off found 0.66 ns of slew there, on
# a tap store's unused data bits. Such a net is split into groups of at most
# twelve loads in order of place, each with a tie cell of its own at the
# group's centre. A tie for every load added 1,200 cells beside routed pins,
# and that pass stopped on DRT-1231.
set tie_limit 12
set tie_index 0
set ties [lmap inst [$block getInsts] {expr {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach tie $ties {
    set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $tie_limit} {
        continue
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    for {set first $tie_limit} {$first < [llength $loads]} {incr first $tie_limit} {
        set group [lrange $loads $first [expr {$first + $tie_limit - 1}]]
        set name eco_tie_$tie_index
        set cell [odb::dbInst_create $block [$tie getMaster] $name]
        set group_net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm [[$output getMTerm] getName]] connect $group_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $group_net
            incr sum_x $x
            incr sum_y $y
        }
        $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $cell setPlacementStatus PLACED
        incr tie_index
    }
}
puts $report "tie cells added to split constant nets: $tie_index"

# CLOCK PINS
# The clock-pin slew limit of 60 ps holds at TT, about 0.93 of the slew at
# SS. R7's one miss (60.9 ps at TT, 65.7 ps at SS) was a flop 48 um from
# the leaf that drove it and its sixteen other sinks, under 55 ps each;
# the far wire sets that slew, and a BUFx24 in place of the leaf's BUFx16f
# took only 0.3 ps off. A sink over 58 ps at SS is therefore moved to a new
# leaf buffer beside it, on the net that feeds its old leaf, so that it
# keeps that leaf's depth in the tree. Sinks of one leaf share a new
# buffer. Gated leaves are handled alike, as the new buffer hangs on the
# gate's own output net.
set clock_slew_limit 58.0
set far_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [lindex [lmap term [[$iterm getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        puts $report "clock pin [get_full_name $pin]: [format %.1f [get_property $pin slew_max]] ps at SS, driven by [$leaf getName], not a buffer: left"
        continue
    }
    dict lappend far_sinks [$leaf getName] $iterm
    puts $report "clock pin [get_full_name $pin]: [format %.1f [get_property $pin slew_max]] ps at SS from [$leaf getName]"
}
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set new_leaves 0
dict for {leaf_name sinks} $far_sinks {
    set leaf [$block findInst $leaf_name]
    set parent [[$leaf findITerm A] getNet]
    set name core_clk_eco_leaf_$new_leaves
    set cell [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $parent
    [$cell findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $cell setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $cell setPlacementStatus PLACED
    puts $report "new leaf $name on [$parent getName] for [llength $sinks] sink(s) of $leaf_name"
    incr new_leaves
}
puts $report "clock leaves added for clock-pin slew: $new_leaves"

# Slew and load first, then setup, then hold with scan_en free so that shift
# paths are repaired too. Hold keeps 10 ps of margin for the difference
# between this extraction and sign-off's. R7's ECO left six pins over the
# slew limit at SS: eq/tap_store/wire10026, which slew repair put in front
# of a 70 um wire, is an HB1xp67 delay cell in the final layout (324 ps at
# the far end), and scan_en's branch to four clock gates' SE reads 322 ps.
# Slew is therefore repaired again after hold, and then setup once more
# without undoing hold cells.
proc repair_slew {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
}
repair_slew
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_slew
repair_timing -setup -setup_margin 0 -skip_buffer_removal
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts $report "legalization: [llength $locked] cells held in place"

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
# point (DRT-1231), on a net that no edit touched. Every net so reported
# loses its wires too, and the route runs again, up to six times. The
# router's messages are read from a copy of the session's output, since the
# log file is written in blocks.
set reported {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter 40 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        if {[lsearch -exact $reported $pin] < 0} {
            lappend pins $pin
        }
    }
    if {$attempt >= 6 || ![llength $pins]} {
        error "ECO route, attempt $attempt: $message"
    }
    foreach pin $pins {
        lappend reported $pin
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "ECO route, attempt $attempt: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        puts "ECO route, attempt $attempt: $pin without access point, net [$net getName] rerouted"
        puts $report "ECO route, attempt $attempt: $pin without access point, net [$net getName] rerouted"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    flush $report
}
set markers 0
if {[file exists $build/6_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $build/6_eco_drc.rpt]]
}
puts $report "\ndetailed route after the ECO: $markers violations"
place_fill
puts $report "nets named after instances renamed: [rename_instance_nets]"
write_db $build/6_eco.odb
write_def $build/6_eco.def
extract_and_report 6_eco $report "after the ECO"
set over [lmap pin [get_pins -hierarchical */CLK] {
    expr {[get_property $pin slew_max] > $clock_slew_limit ? [get_full_name $pin] : [continue]}
}]
puts $report "clock pins over $clock_slew_limit ps at SS after the ECO: [llength $over] [join $over {, }]"
close $report
puts [exec cat $build/6_eco.rpt]
