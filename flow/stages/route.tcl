# Global and detailed routing, then fill

source flow/stages/corners.tcl
read_db $::env(FLOW_DB)/10_repair.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/keelung_bpu_flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc report_corners {when} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "route: %-8s %-4s setup %8.1f ps  tns %10.1f ps  hold %7.1f ps" $when $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# Legalize what repair added, and route again the nets that it changed
proc reroute_changed {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Signals stay on M2 to M7: M1 carries the cell pins and rails, and M8 and M9 belong to the power mesh.
# Clock nets start on M4 for their lower resistance.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# Run 4 left M2 and M3 at 54% and 47% of their derated capacity while M5 and M7 stayed under 20%, and the
# detailed router spent half an hour a pass on M2 end-of-line and short markers. M2 and M3 therefore keep
# half and a third of their tracks for pin access, which moves the longer wires up. The macros block M1
# to M4, so over the line-predictor cluster and the counter row only M6 runs horizontally, and the corner's
# wires to the far leg have no other way across. M6 and M7 therefore get no reserve.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0

# Global route, stopping on any overflow
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global route's parasitics. Run 6 was repaired on placement estimates only and lost 120 ps
# of setup and 55 ps of hold once extracted: long nets run partly on M2 and M3, and the estimate missed it.
estimate_parasitics -global_routing
report_corners global
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 10
reroute_changed
estimate_parasitics -global_routing
set cells_design [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
reroute_changed
estimate_parasitics -global_routing
report_corners repaired
puts "route: [expr {$cells_design - $cells_before}] cells from electrical repair,\
    [expr {[llength [$block getInsts]] - $cells_design}] from timing repair on the global route"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5

# The ASAP7 technology LEF has no antenna rules, so this check has nothing to find and no diode is inserted.
check_antennas -report_file $reports/antennas.rpt
write_db $::env(FLOW_DB)/11_global_route.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 12 -verbose 1

write_db $::env(FLOW_DB)/11_detail_route.odb

# Fill cells only: decaps placed after routing can break spacing to the wires. Each Vt's rows of implant
# need fillers of that Vt.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Rows left open after fill
set dbu [$block getDefUnits]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
set fill_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[string match FILLER* [$master getName]]} { incr fill_cells }
}
puts [format "route: %d fill cells, %.3f um2 of row area left open" $fill_cells [expr {($row_area - $cell_area) / $dbu / $dbu}]]

set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "route: $violations violations left by the router"
write_db $::env(FLOW_DB)/11_route.odb
