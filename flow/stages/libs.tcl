# Slow corner views: LVT, RVT and SLVT cells, then the macro's SS view (make views)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
}
read_liberty build/views/fakeregfile_128x64_SS.lib
