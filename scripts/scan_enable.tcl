source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl
suppress_message STA 1212
set_thread_count 4

set database $::env(SCAN_DB)
set spef [expr {[info exists ::env(SCAN_SPEF)] ? $::env(SCAN_SPEF) : ""}]
set budget [expr {[info exists ::env(SCAN_BUDGET)] ? $::env(SCAN_BUDGET) : ""}]

# DESIGN IN SHIFT, SS AND FF
# The SPEF is read before the SDC, so that the port budgets count from the
# extracted clock arrivals, and again after it, since the SDC's port loads
# would otherwise take precedence over the extracted wires.
read_slow_fast_libraries
read_db $database
if {$spef ne ""} {
    set ::clock_tree_built 1
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    read_constraints shift
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
} else {
    read_constraints shift
    set_wire_parasitics
    estimate_parasitics -placement
}

# VERDICT
set line [scan_enable_table $budget]
set report [open $::env(SCAN_REPORT) w]
puts $report "[file tail $database], [expr {$spef ne "" ? "SPEF [file tail $spef]" : "placement parasitics"}]$line"
close $report
puts [exec cat $::env(SCAN_REPORT)]
if {![regexp -line {^SCAN_EN PASS$} $line]} {
    exit 1
}
