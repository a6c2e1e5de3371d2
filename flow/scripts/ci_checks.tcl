source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

read_physical
read_libraries SS
read_db $build/3_global_place.odb
set block [ord::get_db_block]

# CONSTRAINTS MATCH THE DESIGN
# Every object query in the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [format {
        set found [::sdc_%1$s {*}$args]
        if {![llength $found]} {
            fail "SDC: '%1$s $args' matches nothing"
        }
        return $found
    } $command]
}
set mode $::env(FLOW_MODE)
read_sdc $root/flow/constraints/$mode.sdc

# ENDPOINTS CONSTRAINED
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    fail "timing: check_setup is not clean"
    puts $text
}

# MACROS LEGAL
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        fail "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is [$inst getOrient], only R0 and MY keep its pins on M4"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES CONNECTED
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open
            if {$open <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$open} {
    fail "grid: $open supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid: $net fails check_power_grid ($message)"
    }
}

# VERDICT
if {[llength $failures]} {
    puts "ci-place: $mode, [llength $failures] failures"
    exit 1
}
puts "ci-place: $mode constraints, macros and supplies clean"
