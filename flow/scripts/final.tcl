set route_input $::env(FINAL_INPUT)
source $::env(FLOW_ROOT)/flow/scripts/route_session.tcl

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

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/final.spef
}
set report [open $build/final.rpt w]
puts $report "[file tail $route_input], $renamed nets renamed"
puts $report [slack_table "\nfinal, mode func, extracted"]
read_constraints shift
puts $report [slack_table "\nfinal, mode shift, extracted"]
close $report
puts [exec cat $build/final.rpt]
