# NET NAMES
# The clock-tree stage names each buffer's output net after the buffer, and
# the global-route stage names each macro input's delay cell and its net
# alike. A net and an instance of one name make illegal Verilog, and a SPEF
# reader takes such a net's internal nodes for pins of the instance, so the
# net's parasitics are lost (R7's ECO read every clock net of the routed
# SPEF that way, with 13 ps of slew at each clock pin). Those nets get a
# suffix. Returns the count.
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}
