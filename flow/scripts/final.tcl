set route_input $::env(FINAL_INPUT)
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl
source $::env(FLOW_ROOT)/flow/scripts/layout_end.tcl

# NET NAMES
# The clock-tree stage names each buffer's output net after the buffer. A
# net and an instance of one name make illegal Verilog, and a SPEF reader
# takes the net's internal nodes for pins of the instance, so those nets get
# a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed"
write_db $build/final.odb
write_def $build/final.def

set report [open $build/final.rpt w]
puts $report "[file tail $route_input], $renamed nets renamed"
extract_and_report final $report final
close $report
puts [exec cat $build/final.rpt]
