source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
suppress_message STA 1212
set corner $::env(PORT_CORNER)
set mode func
set views $build/views
set model [expr {[info exists ::env(PORT_MODEL)] ? $::env(PORT_MODEL) : "$views/greigite_bdm_${mode}_$corner.lib"}]
set output_file $::env(PORT_REPORT)

# LIBRARIES, LAYOUT AND CONSTRAINTS AT ONE CORNER
# The flat timing reads the same standalone SDC as the model, with the
# driving cells left out in the same way.
suppress_message ORD 2056
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
    dict for {family date} $dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/final.odb
read_spef $views/greigite_bdm_$corner.spef
sta::set_preset_clr_arcs_enabled 1
sta::set_recovery_removal_checks_enabled 1
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $views/greigite_bdm_${mode}_$corner.sdc

# MODEL ARCS
# The model's pins are read from its text: scalar setup and hold, and
# clock-to-output tables over the output load, taken at the SDC's 5 fF.
set text [exec cat $model]
proc model_pin {name} {
    global text
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        error "model: no pin $name in [file tail $::model]"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    return [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
}

proc model_constraint {name type} {
    set block [model_pin $name]
    set number {"([-0-9.]+)"}
    set pattern "timing_type : $type;"
    append pattern {\s*rise_constraint\(scalar\) \{\s*values\(} $number {\);}
    append pattern {\s*\}\s*fall_constraint\(scalar\) \{\s*values\(} $number
    if {![regexp $pattern $block -> rise fall]} {
        error "model: no scalar $type on $name"
    }
    return [expr {max($rise, $fall)}]
}

proc interpolate {indices values load} {
    set indices [split [string map {" " ""} $indices] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set i 0} {$i < [llength $indices] - 2 && [lindex $indices [expr {$i + 1}]] < $load} {incr i} {}
    lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc model_clock_to_output {name load} {
    set block [model_pin $name]
    set worst ""
    foreach table {cell_rise cell_fall} {
        set pattern $table
        append pattern {\(\S+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}
        if {![regexp $pattern $block -> indices values]} {
            error "model: no $table table on $name"
        }
        set delay [interpolate $indices $values $load]
        set worst [expr {$worst eq "" ? $delay : max($worst, $delay)}]
    }
    return $worst
}

# FLAT TIMING
# Each port is timed with a zero budget against its clock port and no clock
# uncertainty, so that the slack gives the port's own setup, hold or
# clock-to-output, as the model states them.
proc period {clock} {
    return [sta::time_sta_ui [[sta::find_clock $clock] period]]
}

proc flat_slack {port side} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "flat: no $side path from $port"
    }
    return [get_property [lindex $paths 0] slack]
}

proc flat_arrival {port side} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "flat: no $side path to $port"
    }
    return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

set inputs {lane0_data[0] lane0_clk lane3_data[31] lane3_clk plan_tdata[0] core_clk plan_tdata[63] core_clk}
set outputs {rpt_tdata[0] core_clk rpt_tdata[31] core_clk soft_tdata[0] core_clk soft_tdata[63] core_clk}
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

# The model is written without the SDC's derates, so the flat figures are
# given with them, as sign-off times the tile, and without them.
proc port_figures {} {
    global inputs outputs
    set figures {}
    foreach {port clock} $inputs {
        lappend figures [expr {[period $clock] - [flat_slack $port max]}] [expr {-[flat_slack $port min]}]
    }
    foreach {port clock} $outputs {
        lappend figures [flat_arrival $port max]
    }
    return $figures
}
set derated [port_figures]
unset_timing_derate
set underated [port_figures]

set rows {}
foreach {port clock} $inputs {
    lappend rows [list $port $clock setup [model_constraint $port setup_rising]]
    lappend rows [list $port $clock hold [model_constraint $port hold_rising]]
}
foreach {port clock} $outputs {
    lappend rows [list $port $clock clock-to-output [model_clock_to_output $port 5.0]]
}

set report [open $output_file w]
puts $report "# Generated by scripts/port_timing.tcl: mode func, corner $corner, [file tail $model] against final.odb with [file tail $views/greigite_bdm_$corner.spef]"
puts $report [format "%-16s %-10s %-16s %10s %14s %16s" port clock arc model_ps flat_derated_ps flat_underated_ps]
set misses {}
foreach row $rows flat $derated plain $underated {
    lassign $row port clock arc model
    puts $report [format "%-16s %-10s %-16s %10.1f %14.1f %16.1f" $port $clock $arc $model $flat $plain]
    if {abs($model - $plain) > 2.0} {
        lappend misses "$port $arc"
    }
}

# VERDICT
# Without derates the model and the flat layout must agree within 2 ps.
if {[llength $misses]} {
    puts $report "PORT TIMING FAIL at $corner: model and flat timing differ by more than 2 ps on [join $misses {, }]"
} else {
    puts $report "PORT TIMING PASS at $corner: model within 2 ps of the flat timing without derates on [llength $rows] arcs"
}
close $report
puts [exec cat $output_file]
if {[llength $misses]} {
    exit 1
}
