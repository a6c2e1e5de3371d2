# LIBRARIES AT ONE CORNER AND THE FINAL DATABASE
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
