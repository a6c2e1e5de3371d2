include = ["signoff/greigite_bdm.limits.toml", "signoff/greigite_bdm_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# HAND-OFF VIEWS
# make views writes them from the final database; the committed copies are
# the release's.
[[rebuilt]]
committed = "views/greigite_bdm.lef"
built = "build/flow/views/greigite_bdm.lef"

[[rebuilt]]
committed = "views/greigite_bdm_*.lib"
built = "build/flow/views/greigite_bdm_*.lib"
