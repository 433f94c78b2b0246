# Slow and fast corner views: LVT, RVT and SLVT cells, and the macro's SS and FF views (make views)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
}

# Each view has a library name of its own, since OpenSTA reads a library name once.
read_liberty -corner slow build/views/fakeregfile_128x64_SS.lib
read_liberty -corner fast build/views/fakeregfile_128x64_FF.lib

# Worst setup, total negative and worst hold slack at both corners, one line each; returns the worst of
# hold and, unless told otherwise, setup
proc report_corners {stage when {count_setup 1}} {
    set worst 0.0
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%s: %-12s %-4s setup %8.1f ps  tns %10.1f ps  hold %7.1f ps" $stage $when $corner $setup \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] $hold]
        if {$count_setup} { set worst [expr {min($worst, $setup)}] }
        set worst [expr {min($worst, $hold)}]
    }
    return $worst
}
