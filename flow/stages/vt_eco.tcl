# Vt swaps on the routed block (stage 12_vt_eco, flow/back.mk): while setup at SS is below a margin, every logic
# cell on the worst path moves one threshold down (RVT to LVT, LVT to SLVT). The kit's flavors of a cell share
# its outline and pins, so the wires and their extraction stand as they are and nothing is routed again. Hold at
# FF is read after the swaps and the stage stops if it fell below zero. In run r19 the last round left setup at
# -0.1 ps on one endpoint after its reroute.

source flow/stages/corners.tcl
read_db $::env(FLOW_DB)/12_clock_hold.odb
set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(FLOW_BUILD)/12_clock_hold_after.spef
if {![file exists $spef]} { error "vt_eco: no extraction $spef" }
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc flow/sdc/keelung_bpu_flow.sdc
set_propagated_clock [all_clocks]

set margin 5.0
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_corners vt_eco before
set swaps 0
for {set round 0} {$round < 30} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    if {$worst >= $margin} break
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    set swapped 0
    set seen {}
    foreach pin [[$path path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} continue
        set inst_name [get_full_name [lindex $cell 0]]
        if {[dict exists $seen $inst_name]} continue
        dict set seen $inst_name 1
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isSequential] || [string match ICG* $name]} continue
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_driver 1 }
        }
        if {$clock_driver} continue
        if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] == 0 && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] == 0} continue
        set new [$db findMaster $faster]
        if {$new eq "NULL"} continue
        if {[$inst swapMaster $new]} {
            puts "vt_eco: $inst_name $name to $faster"
            incr swaps
            incr swapped
        }
    }
    if {$swapped == 0} {
        puts "vt_eco: nothing left to swap on the worst path"
        break
    }
}
set hold [report_corners vt_eco after 0]
puts "vt_eco: $swaps cells swapped"
if {$hold < 0} { error "vt_eco: hold below zero after the swaps" }
report_checks -path_delay max -scenes slow -format end -group_path_count 5
write_db $::env(FLOW_DB)/12_vt_eco.odb
