# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set root $::env(FLOW_ROOT)
set macros {fakeregfile_32x46 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}

proc read_libraries {corner} {
    global platform macros
    # The multi-bit flops have Liberty but no LEF.
    suppress_message ORD 2056
    # SLVT is offered to timing repair alone; synthesis maps in LVT.
    foreach vt {LVT RVT SLVT} {
        foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
            read_liberty $file
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Both timing corners in one session, every threshold, for tree building,
# repair and routing.
proc read_slow_fast_libraries {} {
    global platform macros
    define_corners SS FF
    suppress_message ORD 2056
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach corner {SS FF} {
        foreach vt {LVT RVT SLVT} {
            dict for {family date} $dates {
                read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

proc read_physical {} {
    global platform macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# Wire parasitics for placement-stage timing come from the platform's fit.
proc set_wire_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

# The reset ports reach the stream outputs through the synchronizers' clear
# arcs, which OpenSTA leaves out unless asked.
proc read_constraints {mode} {
    global root
    read_sdc $root/flow/constraints/$mode.sdc
    sta::set_preset_clr_arcs_enabled 1
    sta::set_recovery_removal_checks_enabled 1
}

# ELECTRICAL REPAIR BESIDE THE PORT BUFFERS
# Port buffers are kept from edits from global placement on. repair_design
# buffers a long net in front of its loads, and a kept load stops it
# (RSZ-3006 in R12's tree stage: an INVx1 106 um from the buffer of
# rpt_tdata[17]). The output port buffers are released while it runs. Their
# port nets stay kept, so the buffers themselves are neither resized nor
# removed.
proc repair_design_beside_ports {args} {
    set released {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend released $inst
            }
        }
    }
    repair_design {*}$args
    foreach inst $released {
        $inst setDoNotTouch 1
    }
    puts "repair_design: [llength $released] output port buffers released while it ran"
}
