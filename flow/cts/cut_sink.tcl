source $::env(FLOW_ROOT)/flow/cts/session.tcl
set database $::env(CTS_DB)

# One lane 0 register is taken off its leaf, so that the clock report has a
# sink that no clock reaches.
read_db $database
set leaf [lindex [leaf_nets lane0_clk] 0 0]
foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        puts "cut: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off [$leaf getName]"
        $iterm disconnect
        break
    }
}
write_db [file rootname $database]_cut.odb
