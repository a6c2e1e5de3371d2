name,figure,value
greigite_bdm,bench_burst_cycles,881
greigite_bdm,cell_area_um2,13253.8
greigite_bdm,core_area_um2,63040.4
greigite_bdm,die_area_um2,64200
greigite_bdm,excepted_endpoints,312
greigite_bdm,exceptions,8
greigite_bdm,hold_slack_ns,-0.008069
greigite_bdm,max_delays_ns,1
greigite_bdm,period_ns,1.25
greigite_bdm,power_mw,93.9977
greigite_bdm,setup_slack_ns,-0.092062
greigite_bdm,synth_cells,94569
greigite_bdm,timed_endpoints,46084
greigite_bdm,wire_length_um,663966
