source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set views $build/views
file mkdir $views

# LIBRARIES AT ONE CORNER
# A session holds one corner only. With several loaded, every timing model
# takes the slow corner's clock-to-output.
suppress_message ORD 2056
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
    dict for {family date} $dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/final.odb
set spef $views/greigite_bdm_$corner.spef

# PARASITICS, NETLIST, ABSTRACT AND SDC
# The platform has one set of extraction rules, so the corners' SPEF files
# differ only in name. The SDC copies are written with every port budget
# resolved against this layout's clock arrival.
if {$mode eq ""} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    if {![info exists ::env(VIEW_SHARED)] || !$::env(VIEW_SHARED)} {
        exit
    }
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/greigite_bdm.v
    write_abstract_lef -bloat_occupied_layers $views/greigite_bdm.lef
    set ::clock_tree_built 1
    foreach sdc_mode {func shift} {
        read_constraints $sdc_mode
        write_sdc -no_timestamp $views/greigite_bdm_$sdc_mode.sdc
    }
    exit
}

# TIMING MODEL OF ONE MODE
# The port's driving cell would be counted into every arc of the model (25 ps
# on the clock port), so the SDC is read with set_driving_cell turned into a
# no-op. The chip's own drivers take its place.
read_spef $spef
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $mode
write_timing_model -library_name greigite_bdm_${mode}_$corner -cell_name greigite_bdm \
    $views/greigite_bdm_${mode}_$corner.lib
