# Core clock arrival and slew at the input of every tree cell and sink, at one corner.
source $::env(FLOW_ROOT)/flow/cts/session.tcl
set database $::env(TREE_DB)
set corner $::env(TREE_CORNER)
set parasitics $::env(TREE_PARASITICS)

# DESIGN AND PARASITICS
# TREE_PARASITICS is a SPEF file, placement, or global_route (a route of the
# whole block with the tree stage's trial settings).
if {[file exists $parasitics]} {
    # The routed database before the repair stage still has nets named
    # after instances, and its extraction was made after the renaming.
    source $::env(FLOW_ROOT)/flow/scripts/net_names.tcl
    load_design $database $corner func {M6 M7}
    rename_instance_nets
    read_spef $parasitics
} elseif {$parasitics in {placement global_route}} {
    load_design $database $corner func {M6 M7}
} else {
    puts "tree_stages: no SPEF file $parasitics"
    exit 1
}
if {$parasitics eq "global_route"} {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -congestion_iterations 30 -allow_congestion -resistance_aware
    estimate_parasitics -global_routing
}
unset_timing_derate
sta::worst_slack_cmd max

proc stage_of {name master} {
    if {[regexp {^core_clk_(root|feed|branch|pad|mid|leaf)} $name -> stage]} {
        return $stage
    }
    if {[regexp {^core_clk_h(\d)_} $name -> level]} {
        return h$level
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match fake* $master]} {
        return macro
    }
    if {[string match *DFF* $master] || [string match SDF* $master]} {
        return sink
    }
    return other
}

proc arrival_pair {pin} {
    set times [pin_arrivals $pin rise]
    if {![dict exists $times core_clk]} {
        return {nan nan}
    }
    return [list [ps [dict get $times core_clk min]] [ps [dict get $times core_clk max]]]
}

# WALK FROM THE ROOT
set root [get_pins -quiet core_clk_root/A]
if {$root eq ""} {
    puts "tree_stages: [file tail $database] has no core_clk_root"
    exit 1
}
set out [open $::env(TREE_OUT) w]
puts $out [join {stage name master x_um y_um parent arrival_min_ps arrival_max_ps slew_ps fanout} \t]
set pending [list [list [get_nets -of_objects $root] core_clk]]
set written 0
while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set stage [stage_of $name $master]
        if {$stage eq "gate" && [get_property $pin lib_pin_name] ne "CLK"} {
            continue
        }
        if {$stage eq "macro" && ![get_property [$pin liberty_port] is_clock]} {
            continue
        }
        lassign [[sta::sta_to_db_inst $inst] getLocation] x y
        lassign [arrival_pair $pin] early late
        set fanout 0
        if {$stage ni {sink macro}} {
            set next [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
            if {$next ne ""} {
                set fanout [llength [get_pins -of_objects $next -filter "direction == input"]]
                lappend pending [list $next $name]
            }
        }
        puts $out [join [list $stage $name $master [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] \
            $parent $early $late [format %.1f [get_property $pin slew_max]] $fanout] \t]
        incr written
    }
}
close $out
puts "tree_stages: $written pins at $corner"
