# FLOORPLAN
set die_width 294.8                ;# um, frozen at RTL freeze
set die_height 211.2
set core_margin 1.08               ;# four rows, twenty sites
set macro_halo 1.0                 ;# rows cut around every macro
set pin_channel 20.0               ;# between facing macro pin edges
set row_min_width 14.0             ;# narrower row segments get no tap and are blocked
set tap_distance 25.0

# PLACEMENT
set place_density 0.55
set threads 8

# CLOCK TREE
set clock_leaf_limit 20             ;# register clock pins a leaf buffer
set clock_leaf_span 25.0            ;# um, half-perimeter of a leaf's registers

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7
