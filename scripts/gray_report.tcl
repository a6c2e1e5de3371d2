source $::env(FLOW_ROOT)/flow/cts/session.tcl
set database $::env(GRAY_DB)
set corner $::env(GRAY_CORNER)
set mode [expr {[info exists ::env(GRAY_MODE)] ? $::env(GRAY_MODE) : "func"}]
set layer [expr {[info exists ::env(GRAY_LAYER)] ? $::env(GRAY_LAYER) : {M6 M7}}]
set spef [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]

# LIMITS
# Arrival spread at the first synchronizer stage and the latest arrival
# there after the launch clock edge, in ps, and the number of buses.
set spread_limit 300
set delay_limit 1000
set bus_count 8
set bus_width 6
if {[info exists ::env(GRAY_LIMITS)] && $::env(GRAY_LIMITS) ne ""} {
    source $::env(GRAY_LIMITS)
}

# DESIGN
# The SDC's derates stay on: the bound is a path delay like the SDC's own.
load_design $database $corner $mode $layer $spef
sta::worst_slack_cmd max
set block [ord::get_db_block]

# ELASTIC BUFFERS
# Each holds the one register file with two clock pins. Its enclosing
# instance is the nearest level above the macro that contains synchronizer
# first stages.
set first_stages {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)/stage1[^/]*$} [$inst getName] -> sync]} {
        dict lappend first_stages $sync $inst
    }
}

set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clocks 0
    foreach mterm [[$inst getMaster] getMTerms] {
        set port [get_lib_pins -quiet [[$inst getMaster] getName]/[$mterm getName]]
        if {[llength $port] && [get_property $port is_clock]} {
            incr clocks
        }
    }
    if {$clocks < 2} {
        continue
    }
    set parts [split [$inst getName] /]
    for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
        set prefix [join [lrange $parts 0 [expr {$depth - 1}]] /]
        set syncs {}
        foreach sync [dict keys $first_stages] {
            if {[string first $prefix/ $sync] == 0} {
                lappend syncs $sync
            }
        }
        if {[llength $syncs]} {
            dict set buffers $prefix $syncs
            break
        }
    }
}

# BUSES
# A pointer bus is a synchronizer inside an elastic buffer with six first
# stages, each launched by exactly one register.
set buses {}
dict for {buffer syncs} $buffers {
    foreach sync $syncs {
        set stages [dict get $first_stages $sync]
        if {[llength $stages] != $bus_width} {
            continue
        }
        set bits {}
        foreach stage $stages {
            set data [get_pins -quiet [$stage getName]/D]
            set launch [get_fanin -to $data -startpoints_only -flat]
            lappend bits [list $data $launch]
        }
        dict set buses $sync $bits
    }
}

set out [expr {[info exists ::env(GRAY_REPORT)] ? [open $::env(GRAY_REPORT) w] : "stdout"}]
puts $out "Gray pointer buses: [file tail $database], corner $corner, mode $mode, [expr {$spef ne "" ? "SPEF [file tail $spef]" : "placement parasitics, clock wires on $layer"}], SDC derates"
puts $out [format "%-44s %-10s %-10s %4s %8s %8s %9s %8s %9s  %s" \
    bus launch capture bits min_ps max_ps spread_ps limit delay_max result]

set failed 0
set lines {}
dict for {sync bits} $buses {
    set verdict PASS
    set early {}
    set late {}
    set launch_clocks {}
    foreach bit $bits {
        lassign $bit data launch
        if {[llength $launch] != 1} {
            # A bit that no single register launches can't be measured.
            set verdict FAIL
            continue
        }
        set clock_arrivals [pin_arrivals [lindex $launch 0] rise]
        if {[dict size $clock_arrivals] != 1} {
            set verdict FAIL
            continue
        }
        set clock [lindex [dict keys $clock_arrivals] 0]
        lappend launch_clocks $clock
        foreach transition {rise fall} {
            set arrivals [pin_arrivals $data $transition 1]
            if {[dict exists $arrivals $clock]} {
                lappend early [dict get $arrivals $clock min]
                lappend late [dict get $arrivals $clock max]
            }
        }
    }
    set capture [lindex [dict keys [pin_arrivals [get_pins -quiet [[lindex [dict get $first_stages $sync] 0] getName]/CLK] rise]] 0]
    set launch_clocks [lsort -unique $launch_clocks]
    if {[llength $launch_clocks] != 1 || ![llength $late]} {
        set verdict FAIL
        puts $out [format "%-44s %-10s %-10s %4d %8s %8s %9s %8s %9s  %s" \
            [string map {\\ {}} $sync] [join $launch_clocks ,] $capture [llength $bits] - - - $spread_limit $delay_limit FAIL]
    } else {
        set minimum [ps [tcl::mathfunc::min {*}$early]]
        set maximum [ps [tcl::mathfunc::max {*}$late]]
        set spread [format %.1f [expr {$maximum - $minimum}]]
        if {$spread > $spread_limit || $maximum > $delay_limit} {
            set verdict FAIL
        }
        puts $out [format "%-44s %-10s %-10s %4d %8s %8s %9s %8s %9s  %s" \
            [string map {\\ {}} $sync] $launch_clocks $capture [llength $bits] $minimum $maximum $spread $spread_limit $delay_limit $verdict]
    }
    if {$verdict eq "FAIL"} {
        incr failed
    }
    lappend lines "GRAY [string map {\\ {}} $sync] $corner $verdict"
}

# A bus that can't be found can't be checked.
set found [dict size $buses]
if {$found != $bus_count} {
    incr failed
    lappend lines "GRAY buses $corner FAIL: $found of $bus_count found in [dict size $buffers] elastic buffers"
} else {
    lappend lines "GRAY buses $corner PASS: $found of $bus_count found"
}
puts $out ""
puts $out [join $lines \n]
if {$out ne "stdout"} {
    close $out
    puts [exec cat $::env(GRAY_REPORT)]
}
if {$failed} {
    puts "gray_report: $failed failure(s) at $corner"
    exit 1
}
