# Setup and hold repair at the slow and fast corners together, against the built tree

source flow/stages/corners.tcl
read_db $::env(FLOW_DB)/9_stitch.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_sdc flow/sdc/keelung_bpu_flow.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_corners {when} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "repair: %-6s %-4s setup %8.1f ps  tns %10.1f ps  hold %7.1f ps" $when $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
report_corners before

# Setup first, then hold with a few ps over the SDC's uncertainty for the step to extracted parasitics
set cells_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -verbose
set cells_hold [llength [$block getInsts]]
detailed_placement
check_placement
estimate_parasitics -placement

report_corners after
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
puts "repair: [expr {$cells_setup - $cells_before}] cells from setup repair, [expr {$cells_hold - $cells_setup}] hold buffers"
write_db $::env(FLOW_DB)/10_repair.odb
