# Release 1.2: register-map revision 1 as a metal-only change on release
# 1.1's final database (eco/rev1). It runs at commit 1cd15b5, where
# eco/rev1/eco.mk builds what it reads; later commits change the common file
# with the head's RTL.
include = ["signoff/greigite_bdm.limits.toml", "signoff/greigite_bdm_common.toml"]
design = "build/rev1/design.json"
patience = 4

[files]
synth = "build/rev1/flow/1_synth.v"
odb = "build/rev1/flow/final.odb"
gds = "build/rev1/flow/final.gds"

# METAL-ONLY CHANGE
# Every cell, its place and the fill stay as release 1.1 left them; only
# wires and vias change.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "register-map revision 1 is wired from release 1.1's spare cells in metal only"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/rev1/greigite_bdm.lef"
built = "build/rev1/flow/views/greigite_bdm.lef"

[[rebuilt]]
committed = "views/rev1/greigite_bdm_*.lib"
built = "build/rev1/flow/views/greigite_bdm_*.lib"
