# CUT CHAIN 5
# The middle flop of chain 5 takes SI from its own D net again, as before
# stitching. Shift data past it is then functional logic, never the pattern.
set block [ord::get_db_block]
set names {}
set report [open $chain_report]
while {[gets $report line] >= 0} {
    lassign [split $line \t] chain index name
    if {$chain == 5} {
        lappend names $name
    }
}
close $report

set inst [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm D] getNet]
puts "cut: SI of [$inst getName] on its D net"
