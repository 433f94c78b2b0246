# Clock leaves split on the routed block where a register clock pin exceeds the clock slew limit
# Stage 12_clock (flow/back.mk), after the rounds on extracted parasitics; a last round of eco.tcl
# (12_clock_hold, setup and hold) follows, since this stage's reroute moves slack by some ps. On run 11's
# last repaired database, run by hand outside a make build at 14 threads, it split one leaf and reached 52.0 ps with no router marker,
# and hold at FF fell from +3.3 to -1.4 ps under the flow's constraints; the hold round then gave +3.6 ps.
#
# Sign-off allows 60 ps at TT on the clock pins of registers. Each round on extracted parasitics routes every
# net again, clock leaves included, and run 11's last round left two pins of one queue leaf at 70.6 ps: its
# BUFx12 drives six flops 35 um apart over 110 um of wire, 36 um of it on M3 (89 um in run 10, which read 54.6
# ps). A leaf over 55 ps here gets a twin of its driver on the same parent net, at the middle of the half of
# its sinks that lie farther from the driver, as the tree stage splits long leaves.

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set limit 55.0

# Typical cells and the macro's TT view, one corner as sign-off reads it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$release
    }
}
read_liberty build/views/fakeregfile_128x64_TT.lib
read_db $::env(FLOW_DB)/12_eco.odb
set block [ord::get_db_block]
source flow/stages/route_layers.tcl

proc extract_and_time {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef $::env(FLOW_BUILD)/$name.spef
    write_spef $spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc flow/sdc/keelung_bpu_flow.sdc
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
}

# Register clock pins over the limit, by the net that drives them
proc slow_leaves {limit} {
    set leaves {}
    set worst 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            set pin [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
            if {$pin eq "" || ![sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} { dict set leaves [$net getName] $net }
        }
    }
    puts [format "clock_eco: worst register clock slew %.1f ps at TT, %d leaves over %.0f ps" $worst [dict size $leaves] $limit]
    return [dict values $leaves]
}

extract_and_time 12_clock_before
set leaves [slow_leaves $limit]
if {[llength $leaves] == 0} {
    puts "clock_eco: nothing to split"
    write_db $::env(FLOW_DB)/12_clock.odb
    exit
}

remove_fillers
global_route -start_incremental
set changed {}
set added {}
foreach net $leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [llength $sinks] < 2} {
        error "clock_eco: leaf [$net getName] is driven by [[$buffer getMaster] getName] with [llength $sinks] sinks"
    }
    set parent [[$buffer findITerm A] getNet]
    lassign [$driver getAvgXY] found dx dy
    set ranked {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set name "[$buffer getName]_far"
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_clk]
    $twin_net setSigType CLOCK
    $twin setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $parent
    [$twin findITerm Y] connect $twin_net
    foreach entry $far {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    lappend added $twin
    foreach changed_net [list $net $twin_net $parent] { dict set changed [$changed_net getName] $changed_net }
    puts [format "clock_eco: %s split, %d of %d sinks to %s" [$net getName] [llength $far] [llength $sinks] $name]
}

# Only the twins move while they are legalized.
set kept {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Every signal net is routed again from its guide, as in the rounds on extracted parasitics: a detailed
# route of the three changed nets alone, among the wires of the others, broke the connectivity of hundreds of
# untouched nets and stood at two million markers after its first pass (run 11).
# FLOW_ECO_ROUTE_PASSES caps the router's passes, as in eco.tcl (5 in flow/back.mk: the hold round after this
# stage routes every net again with 20).
set route_passes 20
if {[info exists ::env(FLOW_ECO_ROUTE_PASSES)]} { set route_passes $::env(FLOW_ECO_ROUTE_PASSES) }
source flow/stages/route_again.tcl
route_every_net $reports/clock_eco_drc.rpt $route_passes

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set violations 0
if {[file exists $reports/clock_eco_drc.rpt]} {
    set file [open $reports/clock_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "clock_eco: $violations violations left by the router"
write_db $::env(FLOW_DB)/12_clock.odb
extract_and_time 12_clock_after
slow_leaves $limit
