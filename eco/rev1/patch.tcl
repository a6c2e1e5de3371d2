# REGISTER MAP REVISION 1 ON RELEASE 1.1'S SPARE CELLS
# Reads release 1.1's final database (ECO_START) and writes the patched one
# under FLOW_BUILD. Every new gate is a spare cell of release 1.1, taken
# from its tie cells and wired in metal; no cell is added, removed, resized
# or moved. ECO_ROUTE=0 stops after the edits, for a look at an unrouted
# database.
set route_input $::env(ECO_START)
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl
source $::env(FLOW_ROOT)/eco/rev1/routed_check.tcl
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $build
set report [open $build/eco_rev1.rpt w]
puts $report "start: [file normalize $route_input]"
puts $report [slack_table "\nrelease 1.1, mode func, placement estimates"]

# REGISTERS BY RTL NAME
# Instance names carry the synthesis suffix and escaped brackets.
proc register {name} {
    foreach inst [$::block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[regsub {\$_[A-Z0-9_]+$} $plain "" bare] && $bare eq $name} {
            return $inst
        }
    }
    error "register $name not found"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc centre {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [location $inst] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# SPARE POOL
# A spare is free while its output drives nothing.
set pool {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [regexp {^(DFF|TIE)} $master]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] eq "NULL"} {
        dict lappend pool $master $inst
    }
}
set pool_size [tcl::mathop::+ {*}[lmap {master insts} $pool {llength $insts}]]
puts $report "\nfree spare gates: $pool_size"

proc nearest {master point} {
    lassign $point px py
    set best ""
    set best_distance 0
    foreach inst [expr {[dict exists $::pool $master] ? [dict get $::pool $master] : {}}] {
        lassign [location $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# The global router follows the edits from here on, so that each net that
# they create or change gets new guides at -end_incremental; a net made
# before this call would get none and the detailed router would leave it
# without wires (the first routed try, which signoff's routing, lvs and
# parasitics groups failed on 73 open nets).
global_route -start_incremental

# EDITS
# Each gate takes the nearest free spare among the forms that give its
# function. A form lists the master and its input pins' nets. Every net
# whose pins change is recorded, and only those lose their wires.
set changed {}
set used {}
set gate_index 0

proc mark {net} {
    dict set ::changed [$net getName] $net
}

# Spares, their ties and the tie nets are dont_touch, which also bars a
# connection change: it is lifted for the edit and set again.
proc hook {inst pin net} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    mark $net
    $inst setDoNotTouch $kept
}

proc gate {label point forms} {
    global pool block report used gate_index micron
    set best ""
    foreach form $forms {
        lassign $form master pins
        lassign [nearest $master $point] inst distance
        if {$inst ne "" && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $inst $distance $master $pins]
        }
    }
    if {$best eq ""} {
        error "no free spare for $label"
    }
    lassign $best inst distance master pins
    dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $inst]
    set net [odb::dbNet_create $block eco_rev1_[incr gate_index]_$label]
    foreach {pin input} $pins {
        hook $inst $pin $input
    }
    hook $inst Y $net
    lappend used [list $label [$inst getName] $master [format %.1f [expr {double($distance) / $micron}]]]
    return $net
}

# READ STROBES
# The writer takes a read's value in the cycle after the read beat
# (plan_reading), from the register that plan_report_address names. The
# clear of LANE_ERRORS (0x06) and the ID revision bit (bit 8 at 0x00) are
# decoded from those registers' QN outputs.
set reading [register writer/plan_reading]
set reading_n [pin_net $reading QN]
set address_flops {}
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [register "writer/plan_report_address\[$bit\]"]
    lappend address_flops $flop
    set address_n($bit) [pin_net $flop QN]
}
set here [centre [concat $reading $address_flops]]

set address_0 [gate address_0 $here [list [list INVx1_ASAP7_75t_L [list A $address_n(0)]] \
    [list INVx2_ASAP7_75t_L [list A $address_n(0)]]]]
set address_3 [gate address_3 $here [list [list INVx1_ASAP7_75t_L [list A $address_n(3)]] \
    [list INVx2_ASAP7_75t_L [list A $address_n(3)]]]]
set reading_even [gate reading_even $here [list [list NOR2x1_ASAP7_75t_L [list A $reading_n B $address_0]] \
    [list AOI21x1_ASAP7_75t_L [list A1 $reading_n A2 $reading_n B $address_0]]]]
set high_set [gate high_set $here [list [list NAND2x1_ASAP7_75t_L [list A $address_n(5) B $address_n(4)]]]]
set high_clear [gate high_clear $here [list [list NOR2x1_ASAP7_75t_L [list A $high_set B $address_3]] \
    [list AOI21x1_ASAP7_75t_L [list A1 $high_set A2 $high_set B $address_3]]]]
set base_n [gate base_n $here [list [list NAND2x1_ASAP7_75t_L [list A $reading_even B $high_clear]]]]
set base [gate base $here [list [list INVx1_ASAP7_75t_L [list A $base_n]] [list INVx2_ASAP7_75t_L [list A $base_n]]]]
set middle_set [gate middle_set $here [list [list NOR2x1_ASAP7_75t_L [list A $address_n(2) B $address_n(1)]] \
    [list AOI21x1_ASAP7_75t_L [list A1 $address_n(2) A2 $address_n(2) B $address_n(1)]]]]
set clear_n [gate clear_n $here [list [list NAND2x1_ASAP7_75t_L [list A $base B $middle_set]]]]
set clear [gate clear $here [list [list INVx2_ASAP7_75t_L [list A $clear_n]] [list INVx1_ASAP7_75t_L [list A $clear_n]]]]
set middle_any [gate middle_any $here [list [list NAND2x1_ASAP7_75t_L [list A $address_n(2) B $address_n(1)]]]]
set read_id [gate read_id $here [list [list NOR2x1_ASAP7_75t_L [list A $middle_any B $base_n]] \
    [list AOI21x1_ASAP7_75t_L [list A1 $middle_any A2 $middle_any B $base_n]]]]

# ID REVISION BIT
# plan_value[8] takes 1 in the capture cycle of an ID read.
set value_8 [register "writer/plan_value\[8\]"]
set value_8_d [pin_net $value_8 D]
set value_8_new [gate id_bit [centre $value_8] [list \
    [list AO22x1_ASAP7_75t_L [list A1 $value_8_d A2 $value_8_d B1 $read_id B2 $read_id]]]]
hook $value_8 D $value_8_new
puts $report "plan_value\[8\] D: [$value_8_d getName] or the ID read"

# LANE_ERRORS CLEAR
# The counters' next-state logic reads the count through a mask: QN | clear
# where it reads QN, count & ~clear where it reads the count through an
# inverter. The read path to the writer and the scan chain keep the
# flop's own output, so a read still returns the count before its clear.
proc count_flop {inst} {
    regexp {^deskew/errors\[\d\]\.count\[\d\]\$} [string map {\\ ""} [$inst getName]]
}

# Count registers' D pins in the fan-out of an input pin.
proc reaches_count {iterm} {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
        return [expr {[count_flop $inst] && $pin_name eq "D" ? "count" : "keep"}]
    }
    set counts 0
    set others 0
    foreach end [get_fanout -from [get_pins [$inst getName]/$pin_name] -endpoints_only] {
        set end_iterm [sta::sta_to_db_pin $end]
        if {$end_iterm ne "NULL" && [count_flop [$end_iterm getInst]] && [[$end_iterm getMTerm] getName] eq "D"} {
            incr counts
        } else {
            incr others
        }
    }
    if {$counts && $others} {
        return both
    }
    return [expr {$counts ? "count" : "keep"}]
}

set masked 0
foreach inst [$block getInsts] {
    if {![count_flop $inst]} {
        continue
    }
    set qn [pin_net $inst QN]
    set inverted_loads {}
    set true_loads {}
    set count_insts {}
    foreach iterm [$qn getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        switch [reaches_count $iterm] {
            count {
                lappend inverted_loads $iterm
                lappend count_insts [$iterm getInst]
            }
            both {
                set load [$iterm getInst]
                set load_master [[$load getMaster] getName]
                if {[string match INV* $load_master]} {
                    set polarity true
                } elseif {[string match BUF* $load_master]} {
                    set polarity inverted
                } else {
                    error "[$load getName] ($load_master) feeds the count and other logic"
                }
                foreach next [[pin_net $load Y] getITerms] {
                    if {[$next isOutputSignal]} {
                        continue
                    }
                    switch [reaches_count $next] {
                        count {
                            lappend ${polarity}_loads $next
                            lappend count_insts [$next getInst]
                        }
                        both {
                            error "[[$next getInst] getName] feeds the count and other logic"
                        }
                    }
                }
            }
        }
    }
    regexp {errors\[(\d)\]\.count\[(\d)\]} [string map {\\ ""} [$inst getName]] -> lane bit
    set name lane_${lane}_bit_$bit
    set point [centre [concat $inst $count_insts]]
    set true_masked ""
    if {[llength $true_loads]} {
        set true_masked [gate ${name}_true $point [list \
            [list NOR2x1_ASAP7_75t_L [list A $qn B $clear]] \
            [list AOI21x1_ASAP7_75t_L [list A1 $qn A2 $qn B $clear]]]]
        foreach iterm $true_loads {
            hook [$iterm getInst] [[$iterm getMTerm] getName] $true_masked
        }
    }
    if {[llength $inverted_loads]} {
        # QN | clear is one AO22 or, where the nearest AO22 is further than
        # a NOR2 and an inverter, the inverse of the masked count.
        set and_or [list AO22x1_ASAP7_75t_L [list A1 $qn A2 $qn B1 $clear B2 $clear]]
        if {$true_masked eq ""} {
            set single [lindex [nearest AO22x1_ASAP7_75t_L $point] 1]
            set pair [expr {max([lindex [nearest NOR2x1_ASAP7_75t_L $point] 1], [lindex [nearest INVx1_ASAP7_75t_L $point] 1])}]
            if {[lindex [nearest AO22x1_ASAP7_75t_L $point] 0] eq "" || $pair + 5 * $micron < $single} {
                set true_masked [gate ${name}_true $point [list \
                    [list NOR2x1_ASAP7_75t_L [list A $qn B $clear]] \
                    [list AOI21x1_ASAP7_75t_L [list A1 $qn A2 $qn B $clear]]]]
            }
        }
        set forms [list $and_or]
        if {$true_masked ne ""} {
            lappend forms [list INVx1_ASAP7_75t_L [list A $true_masked]] [list INVx2_ASAP7_75t_L [list A $true_masked]]
        }
        set inverted_masked [gate ${name}_inverted $point $forms]
        foreach iterm $inverted_loads {
            hook [$iterm getInst] [[$iterm getMTerm] getName] $inverted_masked
        }
    }
    incr masked
}
if {$masked != 32} {
    error "found $masked count registers, expected 32"
}

# CLEAR DISTRIBUTION
# The clear reaches about fifty gate inputs in six clusters. Each cluster
# with three or more of them gets a spare buffer of its own, in the cluster.
set clear_loads {}
foreach iterm [$clear getITerms] {
    if {[$iterm isInputSignal]} {
        regexp {^spare_(\d+)_} [[$iterm getInst] getName] -> cluster
        dict lappend clear_loads $cluster $iterm
    }
}
set local_nets {}
dict for {cluster iterms} $clear_loads {
    if {[llength $iterms] < 3} {
        continue
    }
    set point [centre [lmap iterm $iterms {$iterm getInst}]]
    set local [gate clear_$cluster $point [list [list BUFx4f_ASAP7_75t_L [list A $clear]] \
        [list BUFx2_ASAP7_75t_L [list A $clear]]]]
    foreach iterm $iterms {
        hook [$iterm getInst] [[$iterm getMTerm] getName] $local
    }
    dict set local_nets $cluster $local
}

# CLEAR ROOT
# One spare inverter cannot drive the clear's trunk to the cluster buffers
# and the loads left on it: R14 read 480.8 ps of slew on every pin of that
# net at SS, against 320. The inverter's own cluster has a clear buffer
# beside it; the inverter now drives that buffer alone, and the buffer
# drives its cluster's loads and the trunk. Where the inverter's cluster has
# no clear buffer, the nearest free BUFx4f takes that place.
set clear_driver [lindex [lmap iterm [$clear getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
regexp {^spare_(\d+)_} [$clear_driver getName] -> driver_cluster
if {[dict exists $local_nets $driver_cluster]} {
    set clear_root [dict get $local_nets $driver_cluster]
} else {
    set clear_root [gate clear_root [location $clear_driver] [list [list BUFx4f_ASAP7_75t_L [list A $clear]]]]
}
set root_driver [lindex [lmap iterm [$clear_root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
foreach iterm [$clear getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root_driver} {
        hook [$iterm getInst] [[$iterm getMTerm] getName] $clear_root
    }
}
puts $report "clear trunk driven by [$root_driver getName], the clear inverter [$clear_driver getName] drives it alone"

# A tie net whose loads have all been taken keeps its tie cell as its only
# pin and loses its wires: a tie with no net at all counts as a removed cell
# in signoff's frozen figures (R14 counted four), though it stands in the
# layout.
set emptied 0
dict for {name net} $changed {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins [$net getITerms]
    if {[llength $loads] || ![llength $pins]} {
        continue
    }
    set driver [[lindex $pins 0] getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbWire_destroy [$net getWire]
        $net setDoNotTouch $kept
    }
    dict unset changed $name
    incr emptied
}
puts $report "tie nets left without a load, kept on their tie cell alone without wires: $emptied"

puts $report "\nspare gates used: [llength $used]"
set kinds {}
foreach row $used {
    dict incr kinds [lindex $row 2]
}
dict for {master count} $kinds {
    puts $report [format "  %-22s %3d" $master $count]
}
puts $report "\n[format "%-26s %-28s %-20s %s" gate spare master um]"
foreach row $used {
    puts $report [format "%-26s %-28s %-20s %s" {*}$row]
}
puts $report "\nnets whose pins changed: [dict size $changed]"
flush $report

if {!$route} {
    estimate_parasitics -placement
    puts $report [slack_table "\nafter the edits, mode func, placement estimates"]
    close $report
    write_db $build/eco_rev1_edits.odb
    puts [exec cat $build/eco_rev1.rpt]
    exit
}

# INCREMENTAL ROUTE
# Only the changed nets lose their wires. DRT-1231 (a pin without an
# access point) can stop the router on nets that weren't touched, as the
# sign-off command's notes on closing report for ASAP7; those nets lose
# their wires as well and the route runs again in a new session. The nets
# that it named on the recorded runs are listed in eco/rev1/drt1231_nets.txt
# and lose their wires from the start; one named in this build is appended
# to eco_rev1_drt1231.txt in the build folder, and the stage exits with
# status 3, on which the make recipe runs it again.
set unreachable {}
foreach list [list $::env(FLOW_ROOT)/eco/rev1/drt1231_nets.txt $build/eco_rev1_drt1231.txt] {
    if {![file exists $list]} {
        continue
    }
    foreach name [split [string trim [exec cat $list]] \n] {
        if {[string match #* $name] || $name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO route: net $name of $list not found"
        }
        lappend unreachable $name
        mark $net
    }
}
puts $report "nets named by DRT-1231 on earlier tries, rerouted as well: [llength $unreachable]"
foreach name $unreachable {
    puts $report "  $name"
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/eco_rev1_congestion.rpt
set unguided [eco_unfinished $block [dict keys $changed] guides]
if {[llength $unguided]} {
    close $report
    error "ECO route: [llength $unguided] changed nets have no global-route guides: [lrange $unguided 0 4]"
}
set route_start [clock seconds]
file delete -force $build/eco_rev1_drc.rpt
if {[catch {detailed_route -output_drc $build/eco_rev1_drc.rpt -droute_end_iter 40 -verbose 1} message]} {
    if {!([regexp {No access point for (\S+)/([^/\s]+) } $message -> inst_name pin_name]
            || [regexp {Pin (\S+)/([^/\s]+) does not have access point} $message -> inst_name pin_name])} {
        error "ECO route: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO route: DRT-1231 names $inst_name, which is not in the block"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts $report "DRT-1231 at $inst_name/$pin_name after [expr {[clock seconds] - $route_start}] s: [$net getName] loses its wires on the next try"
    close $report
    set listing [open $build/eco_rev1_drt1231.txt a]
    puts $listing [$net getName]
    close $listing
    puts stderr "ECO route: DRT-1231 on [$net getName]; run the stage again"
    exit 3
}
set markers 0
if {[file exists $build/eco_rev1_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $build/eco_rev1_drc.rpt]]
}
puts $report "\ndetailed route of the changed nets: [expr {[clock seconds] - $route_start}] s, $markers violations"
if {$markers > 0} {
    close $report
    error "ECO route: $markers violations left (eco_rev1_drc.rpt)"
}
set unrouted [eco_unfinished $block [dict keys $changed] wires]
if {[llength $unrouted]} {
    close $report
    error "ECO route: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 4]"
}
puts $report "changed nets with guides and wires: [dict size $changed]"
set listing [open $build/eco_rev1_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
write_db $build/final.odb
write_def $build/final.def
extract_and_report final $report "after the ECO"
close $report
puts [exec cat $build/eco_rev1.rpt]
