source $::env(FLOW_ROOT)/flow/cts/session.tcl
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set layer [expr {[info exists ::env(CLOCK_LAYER)] ? $::env(CLOCK_LAYER) : {M6 M7}}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# LIMITS
# Insertion window and skew in ps for each domain.
set limits {
    core_clk  {280 350 80}
    lane0_clk {0 250 80}
    lane1_clk {0 250 80}
    lane2_clk {0 250 80}
    lane3_clk {0 250 80}
}
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
    source $::env(CLOCK_LIMITS)
}

# DESIGN
load_design $database $corner $mode $layer $spef

# The window is a property of the tree, so the SDC's derates come off here.
# Timing checks keep them.
unset_timing_derate
sta::worst_slack_cmd max

set sinks [clock_sinks]

# INSERTION PER DOMAIN
set table {}
dict for {name pin} $sinks {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind [expr {[$master isBlock] ? "macros" : "flops"}]
    set arrivals [pin_arrivals $pin rise]
    if {![dict size $arrivals]} {
        dict lappend table (none) [list $name $kind 0 0]
        continue
    }
    dict for {clock times} $arrivals {
        dict lappend table $clock [list $name $kind [dict get $times min] [dict get $times max]]
    }
}

# Each sink's arrivals, for the loss from SS to FF per path.
if {[info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne ""} {
    set sink_file [open $::env(CLOCK_SINKS) w]
    dict for {clock rows} $table {
        foreach row $rows {
            lassign $row name kind early late
            puts $sink_file [join [list $clock $name [ps $early] [ps $late]] \t]
        }
    }
    close $sink_file
}

set out [expr {[info exists ::env(CLOCK_REPORT)] ? [open $::env(CLOCK_REPORT) w] : "stdout"}]
puts $out "clock insertion: [file tail $database], corner $corner, mode $mode, [expr {$spef ne "" ? "SPEF [file tail $spef]" : "placement parasitics, clock wires on $layer"}], no derates"
puts $out [format "%-10s %-6s %6s %6s %6s %8s %8s %8s %12s %8s  %s" \
    domain corner sinks flops macros min_ps max_ps skew_ps window_ps skew_max result]

set failed 0
set verdicts {}
foreach clock [lsort [dict keys [dict merge $limits $table]]] {
    set rows [expr {[dict exists $table $clock] ? [dict get $table $clock] : {}}]
    set flops 0
    set macro_count 0
    set earliest ""
    set latest ""
    foreach row $rows {
        lassign $row name kind early late
        if {$kind eq "macros"} {
            incr macro_count
        } else {
            incr flops
        }
        if {$earliest eq "" || $early < [lindex $earliest 1]} {
            set earliest [list $name $early]
        }
        if {$latest eq "" || $late > [lindex $latest 1]} {
            set latest [list $name $late]
        }
    }
    if {![dict exists $limits $clock]} {
        # Sinks without a clock, or a clock that has no limit.
        set verdict FAIL
        set window -
        set skew_limit -
    } else {
        lassign [dict get $limits $clock] low high skew_limit
        set window "$low-$high"
        set verdict PASS
    }
    if {![llength $rows] || $clock eq "(none)"} {
        set verdict FAIL
        puts $out [format "%-10s %-6s %6d %6d %6d %8s %8s %8s %12s %8s  %s" $clock $corner [llength $rows] $flops $macro_count - - - $window $skew_limit FAIL]
    } else {
        set minimum [ps [lindex $earliest 1]]
        set maximum [ps [lindex $latest 1]]
        set skew [format %.1f [expr {$maximum - $minimum}]]
        if {$verdict eq "PASS" && ($minimum < $low || $maximum > $high || $skew > $skew_limit)} {
            set verdict FAIL
        }
        puts $out [format "%-10s %-6s %6d %6d %6d %8s %8s %8s %12s %8s  %s" \
            $clock $corner [llength $rows] $flops $macro_count $minimum $maximum $skew $window $skew_limit $verdict]
        dict set verdicts $clock [list $earliest $latest]
    }
    if {$verdict eq "FAIL"} {
        incr failed
    }
    lappend lines "CLOCK $clock $corner $verdict"
}

puts $out ""
puts $out [format "%-10s %-7s %6s %8s %8s" domain kind sinks min_ps max_ps]
dict for {clock rows} $table {
    foreach kind {flops macros} {
        set early {}
        set late {}
        foreach row $rows {
            if {[lindex $row 1] eq $kind} {
                lappend early [lindex $row 2]
                lappend late [lindex $row 3]
            }
        }
        if {[llength $early]} {
            puts $out [format "%-10s %-7s %6d %8s %8s" $clock $kind [llength $early] \
                [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$late]]]
        }
    }
}

puts $out ""
dict for {clock ends} $verdicts {
    lassign $ends earliest latest
    puts $out [format "%-10s earliest %8s ps  %s" $clock [ps [lindex $earliest 1]] [lindex $earliest 0]]
    puts $out [format "%-10s latest   %8s ps  %s" $clock [ps [lindex $latest 1]] [lindex $latest 0]]
}
if {[dict exists $table (none)]} {
    foreach row [lrange [dict get $table (none)] 0 19] {
        puts $out "no clock reaches [lindex $row 0]"
    }
}
puts $out ""
puts $out [join $lines \n]
if {$out ne "stdout"} {
    close $out
    puts [exec cat $::env(CLOCK_REPORT)]
}
if {$failed} {
    puts "clock_report: $failed domain(s) failed at $corner"
    exit 1
}
