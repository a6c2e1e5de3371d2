# ROUTED-NET CHECK OF THE METAL-ONLY CHANGE
# eco_unfinished BLOCK NAMES KIND: the nets among NAMES with two or more pins
# that lack global-route guides (KIND guides) or wires (KIND wires). A name
# that is not in the block is returned too. patch.tcl calls it before the
# detailed route (guides) and after it (wires); run alone, with ECO_CHECK_DB
# and ECO_CHECK_NETS (a file of net names, one a line), it checks a written
# database and exits 1 on any such net.
proc eco_unfinished {block names kind} {
    set missing {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend missing "$name (not in the block)"
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {$kind eq "guides"} {
            set done [llength [$net getGuides]]
        } else {
            set done [expr {[$net getWire] ne "NULL"}]
        }
        if {!$done} {
            lappend missing $name
        }
    }
    return $missing
}

if {[info exists ::env(ECO_CHECK_DB)]} {
    read_db $::env(ECO_CHECK_DB)
    set names [lmap line [split [string trim [exec cat $::env(ECO_CHECK_NETS)]] \n] {string trim $line}]
    if {![llength $names]} {
        puts "ECO ROUTED CHECK FAIL: no net listed in $::env(ECO_CHECK_NETS)"
        exit 1
    }
    set missing [eco_unfinished [ord::get_db_block] $names wires]
    if {[llength $missing]} {
        puts "ECO ROUTED CHECK FAIL: [llength $missing] of [llength $names] changed nets have no wires: [lrange $missing 0 4]"
        exit 1
    }
    puts "ECO ROUTED CHECK PASS: [llength $names] changed nets routed"
    exit 0
}
