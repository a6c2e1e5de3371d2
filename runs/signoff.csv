name,figure,value
greigite_bdm,bench_burst_cycles,881
greigite_bdm,cell_area_um2,13870.6
greigite_bdm,core_area_um2,61153
greigite_bdm,die_area_um2,62261.8
greigite_bdm,excepted_endpoints,328
greigite_bdm,exceptions,8
greigite_bdm,hold_slack_ns,0.011845
greigite_bdm,max_delays_ns,1
greigite_bdm,period_ns,1.25
greigite_bdm,power_mw,95.6186
greigite_bdm,setup_slack_ns,0.040769
greigite_bdm,synth_cells,101900
greigite_bdm,timed_endpoints,46077
greigite_bdm,wire_length_um,776282
greigite_bdm_rev1,bench_burst_cycles,881
greigite_bdm_rev1,cell_area_um2,12897.9
greigite_bdm_rev1,core_area_um2,61153
greigite_bdm_rev1,die_area_um2,62261.8
greigite_bdm_rev1,excepted_endpoints,312
greigite_bdm_rev1,exceptions,8
greigite_bdm_rev1,hold_slack_ns,0.012909
greigite_bdm_rev1,max_delays_ns,1
greigite_bdm_rev1,period_ns,1.25
greigite_bdm_rev1,power_mw,95.8432
greigite_bdm_rev1,setup_slack_ns,0.044019
greigite_bdm_rev1,synth_cells,94052
greigite_bdm_rev1,timed_endpoints,45738
greigite_bdm_rev1,wire_length_um,641663
