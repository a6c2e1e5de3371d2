# ROUTING
set signal_layers M2-M8
set clock_layers M4-M7
set max_signal_layer M8
