source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads

# LIBRARIES AT SS AND FF
read_slow_fast_libraries

# DESIGN
read_db $route_input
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

