set route_input $::env(FLOW_BUILD)/5_3_route.odb
# Hold margin of the routed-database repair, general and at macro inputs.
# Sign-off hold is to stay at least 10 ps above zero at every corner, since
# hold inside a block read 4 to 6 ps worse in a chip's flat timing than in
# the block alone (the sign-off command's notes on closing, ASAP7). R12
# repaired macro inputs to 5 ps here and general paths to 10 ps, and
# sign-off read 5.6 ps at FF on a burst buffer's write data.
set hold_margin 15.0
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl
source $::env(FLOW_ROOT)/flow/scripts/net_names.tcl
source $::env(FLOW_ROOT)/flow/cts/session.tcl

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
# The port budgets count from the register nearest the clock's mean
# arrival, chosen when the constraints are read, and are read again here
# so that the register is chosen on the routed arrivals, as at sign-off.
# Chosen on placement estimates, R8's first pass read hold at
# plan_tdata[35] at 10 ps or more in func, where its shift table and
# sign-off read -1.0 ps.
read_constraints func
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

# CORE TREE TRIM
# The tree stage balances its items within half a padding buffer of the
# target on a trial route, but on the routed layout some items sit further
# off, and the latest SS sink and the earliest FF sink lie in different
# items (R19's tree stage on a global route: latest SS sinks in items whose
# earliest FF sink is 243 to 249 ps, earliest FF sink in core_clk_mid_41,
# whose latest SS sink is 24 ps under the others). Read on the routed
# extraction, an item whose latest sink is past 366 ps at SS loses the
# padding buffer at its input, if its earliest sink stays at 216 ps or
# later at FF without it, and an item whose earliest sink is before 216 ps
# at FF gets one more, if its latest sink stays at 366 ps or earlier at SS.
# A padding buffer is 14 to 17 ps at SS and 9 to 11 ps at FF. The bounds
# leave about 2 ps inside the figures that the window's miss is listed with
# (368.8 ps at most at SS, 214.4 ps at least at FF).
set trim_late 366.0e-12
set trim_early 216.0e-12
set pad_most_ss 17e-12
set pad_most_ff 11e-12

# The window belongs to the tree, so the derates stay off while it is read,
# as in the tree stage; the constraints are read again after the trim.
unset_timing_derate
sta::worst_slack_cmd max
set window {}
dict for {name pin} [clock_sinks] {
    set arrivals [pin_arrivals $pin rise]
    if {![dict exists $arrivals core_clk max]} {
        continue
    }
    set leaf [driver_inst [[lindex [sta::sta_to_db_pin $pin] 0] getNet]]
    if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
        continue
    }
    set item [driver_inst [[$leaf findITerm A] getNet]]
    if {$item eq "NULL"} {
        continue
    }
    set latest [dict get $arrivals core_clk max]
    set earliest [dict get $arrivals core_clk min]
    if {[dict exists $window [$item getName]]} {
        lassign [dict get $window [$item getName]] item_latest item_earliest
        set latest [expr {max($latest, $item_latest)}]
        set earliest [expr {min($earliest, $item_earliest)}]
    }
    dict set window [$item getName] [list $latest $earliest]
}
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set pads_out 0
set pads_in 0
dict for {name times} $window {
    lassign $times latest earliest
    set item [$block findInst $name]
    set input [expr {[$item findITerm A] ne "NULL" ? [$item findITerm A] : [$item findITerm CLK]}]
    set net [$input getNet]
    set pad [driver_inst $net]
    if {$latest > $trim_late && $earliest - $pad_most_ff >= $trim_early
            && $pad ne "NULL" && [string match core_clk_pad_* [$pad getName]]} {
        set upstream [[$pad findITerm A] getNet]
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        incr pads_out
    } elseif {$earliest < $trim_early && $latest + $pad_most_ss <= $trim_late} {
        set cell [odb::dbInst_create $block $pad_master core_clk_eco_pad_$pads_in]
        lassign [$item getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block core_clk_eco_pad_$pads_in]
        $output setSigType CLOCK
        $input disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $input connect $output
        incr pads_in
    } else {
        continue
    }
    puts $report [format "core tree trim: %s, latest %.1f ps at SS, earliest %.1f ps at FF" $name \
        [expr {$latest * 1e12}] [expr {$earliest * 1e12}]]
}
set latest_all [tcl::mathfunc::max {*}[lmap times [dict values $window] {lindex $times 0}]]
set earliest_all [tcl::mathfunc::min {*}[lmap times [dict values $window] {lindex $times 1}]]
puts $report [format "core tree trim: %d items, sinks %.1f ps at FF to %.1f ps at SS before it, %d padding buffers taken out, %d added" \
    [dict size $window] [expr {$earliest_all * 1e12}] [expr {$latest_all * 1e12}] $pads_out $pads_in]
flush $report
read_constraints func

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
# took only 0.3 ps off. A sink over 58 ps at SS is therefore given a buffer
# of its own. In R8a that buffer hung on the net that feeds the old leaf and
# stood beside the sink: without the far wire the sink arrived 16.2 ps
# before every other core sink at SS and the skew went from 73.4 to 89.6 ps.
# In R10 the buffer hung on the old leaf's own net two fifths of the way
# from the sink to the leaf: that branch (46 um for core_clk_leaf_9) loaded
# the leaf's net, and six of its other sinks went over 60 ps at TT (62.8 ps
# at worst). The buffer is now a sibling of the leaf: it hangs on the net
# that feeds the old leaf and stands beside the leaf, so that the net above
# gains one input pin and a short stub, the leaf's net loses its far wire,
# and the far sink keeps its wire and one buffer's delay in place of the
# leaf's. It is a BUFx12f, since it drives alone the far wire that the
# leaf's BUFx16f drove with the rest of its net; a placement estimate could
# not rank the sizes (under 9 ps at the far sink for every size, against
# 58 to 66 ps routed). Sinks of one leaf share a buffer. Gated leaves are
# handled alike.
set clock_slew_limit 58.0
# The latest clock arrival at a clock pin, at the session's slow corner.
proc clock_arrival {pin} {
    set path [lindex [find_timing_paths -from $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format %.1f [get_property [lindex [get_property $path points] 0] arrival]]
}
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
    dict lappend far_sinks [$leaf getName] [list $iterm $pin [clock_arrival $pin]]
    puts $report "clock pin [get_full_name $pin]: [format %.1f [get_property $pin slew_max]] ps at SS from [$leaf getName]"
}
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set new_leaves 0
set moved_sinks {}
dict for {leaf_name sinks} $far_sinks {
    set leaf [$block findInst $leaf_name]
    set name core_clk_eco_leaf_$new_leaves
    set cell [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach sink $sinks {
        lassign $sink iterm pin arrival
        lappend moved_sinks [list $pin $arrival]
        $iterm disconnect
        $iterm connect $net
    }
    set feed_net [[$leaf findITerm A] getNet]
    [$cell findITerm A] connect $feed_net
    [$cell findITerm Y] connect $net
    lassign [$leaf getLocation] leaf_x leaf_y
    $cell setLocation [expr {$leaf_x + round(2 * [$block getDbUnitsPerMicron])}] $leaf_y
    $cell setPlacementStatus PLACED
    puts $report "new leaf $name on [$feed_net getName] (the net that feeds $leaf_name), beside it, for [llength $sinks] sink(s)"
    incr new_leaves
}
puts $report "clock leaves added for clock-pin slew: $new_leaves"

# Slew and load first, then setup, then hold with scan_en free so that shift
# paths are repaired too. Hold keeps the margin above, for the difference
# between this extraction and sign-off's and for the chip's flat timing. R7's ECO left six pins over the
# slew limit at SS: eq/tap_store/wire10026, which slew repair put in front
# of a 70 um wire, is an HB1xp67 delay cell in the final layout (324 ps at
# the far end), and scan_en's branch to four clock gates' SE reads 322 ps.
# Slew is therefore repaired again after hold, and then setup once more
# without undoing hold cells.
#
# Slew repair takes no delay cell as a buffer (R7's wire10026 is an
# HB1xp67), and keeps 30% of margin. A net that the repair builds is read
# with no wire until the last extraction (EST-0027; placement estimates
# beside the SPEF stop the repair with EST-0104), and in R8's first pass a
# BUFx8 that it added for 71 of scan_en's SE pins, at 20% of margin,
# reached 323 ps once routed.
#
# Each net that an edit made or changed is therefore given, before each
# repair, a wire capacitance for the wire that routing will add: its pins'
# Steiner length, taken as the larger of the bounding box's half-perimeter
# and 0.75 * sqrt(pins * box area), times the platform's signal wire
# capacitance of 0.173 fF/um. Clock nets whose pins change (a far sink's
# old leaf and its new buffer) are given the same, so that the clock
# arrivals at their sinks keep a wire's load. OpenSTA gives a net's set_load
# precedence over its SPEF, so the routed result is extracted and reported
# in a session of its own (eco_report.tcl).
proc estimate_edited_wires {} {
    global signature report
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net isSpecial]} {
            continue
        }
        set name [$db_net getName]
        if {[info exists signature($name)] && $signature($name) eq [net_signature $db_net]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$db_net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $micron}]
        set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
        set length [expr {max($width + $height, 0.75 * sqrt([llength $xs] * $width * $height))}]
        set_load [expr {0.173 * $length}] $net
        incr count
    }
    puts $report "edited nets given a wire capacitance: $count"
    flush $report
}
proc repair_slew {} {
    estimate_edited_wires
    set_dont_use [get_lib_cells HB*]
    unset_case_analysis [get_ports scan_en]
    repair_design_beside_ports -slew_margin 30 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
}
repair_slew
estimate_edited_wires
repair_timing -setup -setup_margin 5
estimate_edited_wires
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_slew
estimate_edited_wires
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# Hold repair can leave a few endpoints in each round (RSZ-0064). Each
# endpoint still under 12 ps of hold slack, func or shift, whose setup slack
# exceeds 40 ps, gets an HB1xp67 delay cell in front of it.
estimate_edited_wires
unset_case_analysis [get_ports scan_en]
set late_holds 0
# The paths are read out before any edit or new search, which would free
# them.
set late_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 12.0 -group_path_count 100 -endpoint_path_count 1] {
    lappend late_endpoints [list [get_property $path endpoint] [format %.1f [get_property $path slack]]]
}
foreach late $late_endpoints {
    lassign $late endpoint slack
    set setup [get_property $endpoint slack_max]
    if {$setup eq "INF" || $setup > 40.0} {
        set name eco_late_hold_$late_holds
        if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $endpoint \
                -buffer_name $name -net_name ${name}_net} message]} {
            puts $report "hold $slack ps at [get_full_name $endpoint] left: $message"
            continue
        }
        puts $report "hold $slack ps at [get_full_name $endpoint] (setup $setup ps): $name"
        incr late_holds
    } else {
        puts $report "hold $slack ps at [get_full_name $endpoint] left: setup $setup ps"
    }
}
set_case_analysis 0 [get_ports scan_en]
puts $report "delay cells for hold left by repair: $late_holds"
foreach sink $moved_sinks {
    lassign $sink pin arrival
    puts $report "clock arrival at SS, [get_full_name $pin]: $arrival ps before, [clock_arrival $pin] ps on its new leaf (estimated)"
}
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

# EVERY NET ROUTED AGAIN ON ITS GUIDES
# On a routed block the detailed router can stop with DRT-1231, a pin
# without access point, on a net that no edit touched, when a later pass
# rips up that net's old wire near a violation: R5 (a scan input beside a
# moved cell), R7 (a scan-enable pin beside 1,200 new tie cells), R8b (a
# scan input, third pass, after 38 minutes of detailed routing) and R9a (a
# scan input, third pass, after 48 minutes), although R9a had taken the
# wires off 8,044 nets, the edited ones and every signal net with a pin
# within 1 um of an edited cell, and those routed. Routing again in the
# same session, with the stopped net's wires taken off too, ended with 669
# violations that the last 36 passes left as they were, many on nets that
# no edit touched (lane clocks against VSS at the west edge), so a stopped
# route is not tried again in its session. Every net loses its wires and
# keeps its global-route guides, and the whole block is routed as in the
# route stage, where no pin lacked an access point.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts $report "nets that lose their wires and keep their guides: $unwired"
puts $report "\nECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $touched] nets changed"
puts $report [slack_table "\nafter the edits, mode func, extracted, edited nets estimated"]
flush $report

# DETAILED ROUTE
file delete -force $build/6_eco_drc.rpt
detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter 40 -verbose 1
set markers 0
if {[file exists $build/6_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $build/6_eco_drc.rpt]]
}
puts $report "\ndetailed route after the ECO: $markers violations"
if {$markers > 0} {
    close $report
    error "ECO route: $markers violations left (6_eco_drc.rpt)"
}
place_fill
puts $report "nets named after instances renamed: [rename_instance_nets]"
write_db $build/6_eco.odb
write_def $build/6_eco.def
close $report
puts [exec cat $build/6_eco.rpt]
