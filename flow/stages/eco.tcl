# Timing repair on the routed block with extracted parasitics, then routing and fill again.
# FLOW_ECO_IN and FLOW_ECO_OUT name the databases, FLOW_ECO_MODE the SDC (flow or shift), FLOW_ECO_SETUP
# says whether setup is repaired as well as hold, and FLOW_ECO_HOLD_MARGIN gives the hold margin in ps.
# Setup is repaired with a margin of 20 ps: routing every net again moved the worst setup slack of run 8
# from +0.2 ps (repaired) to -7.2 ps.

source flow/stages/corners.tcl
read_db $::env(FLOW_DB)/$::env(FLOW_ECO_IN).odb
set block [ord::get_db_block]
set mode $::env(FLOW_ECO_MODE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/stages/route_layers.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc extract {name} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef $::env(FLOW_BUILD)/$name.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# The SDC comes after the parasitics: its port budgets count from the register nearest the mean clock
# arrival, and read before them it picks that register on ideal wires. Run 8 then showed -7.2 ps where
# sign-off, which reads its SDC on extracted wires, showed -15.0 ps (an ic_stall path).
define_process_corner -ext_model_index 0 X
extract $::env(FLOW_ECO_OUT)_before
set ::clock_tree_built 1
read_sdc flow/sdc/keelung_bpu_$mode.sdc
set_propagated_clock [all_clocks]
set worst [report_corners eco "before $mode" $::env(FLOW_ECO_SETUP)]
# FLOW_ECO_ALWAYS_ROUTE = 1 (the last round) routes every net again even with nothing to repair, since the
# rounds before it route with 5 passes only.
if {$worst >= 0 && !([info exists ::env(FLOW_ECO_ALWAYS_ROUTE)] && $::env(FLOW_ECO_ALWAYS_ROUTE))} {
    puts "eco: nothing to repair"
    write_db $::env(FLOW_DB)/$::env(FLOW_ECO_OUT).odb
    exit
}

# Where every cell stands before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Setup is repaired by sizing and Vt swaps alone. A net whose pins the repair changes loses its extracted
# parasitics, and with no estimate behind them (EST-0027) it counts as a bare pin load: in run 10's last round
# three pin swaps left two nets of the worst path without wires, the repair saw +33 ps on it and the routed
# block -1.5 ps. Placement estimates as the fallback replaced the extracted parasitics of every resized
# cell's nets as well (up to 30% less capacitance), and global-route estimates on the routed block stopped
# repair_design (RSZ-0074). Sizing keeps every net and its extraction: on run 10's input to that round it
# took the worst slack from -43.5 to +19.7 ps in a view that routing can only move by the reroute.
# Electrical repair runs before and after it, since a larger cell loads its driver. (Run 10's one slew
# violation, 321 ps against 320 at a far load of a flop's 107 um net over two macros, read 302 ps before the
# round's reroute.)
global_route -start_incremental
if {$::env(FLOW_ECO_SETUP)} {
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
        -skip_buffering
    repair_design -slew_margin 10
}
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -skip_buffer_removal

# Only new and resized cells move while they are legalized.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }

# What the repair changed, for the log
set changed {}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
        incr resized
    } else {
        incr new_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
puts "eco: $new_cells new cells, $resized resized or moved, [dict size $changed] nets changed"
global_route -end_incremental

# Every signal net is routed again from its guide. A detailed route of the changed nets alone, among the
# wires of the others, had 1.7 million markers four fifths into its first pass on run 6's block. Each round of
# run 10 stopped at its twelfth pass with 4 to 6 markers; passes past the last marker cost nothing.
# FLOW_ECO_ROUTE_PASSES caps the detailed router's passes (20 unless set). Every round before the last one
# (12_clock_hold) takes 5, since the last one routes every net again with 20, so their leftover markers never
# reach the final database. In run r19 the first 5 passes of 11_route took 12 min (17,499 markers to 111) and
# the other 15 took 45 min (to 14).
set route_passes 20
if {[info exists ::env(FLOW_ECO_ROUTE_PASSES)]} { set route_passes $::env(FLOW_ECO_ROUTE_PASSES) }
source flow/stages/route_again.tcl
route_every_net $reports/eco_${mode}_drc.rpt $route_passes

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set violations 0
if {[file exists $reports/eco_${mode}_drc.rpt]} {
    set file [open $reports/eco_${mode}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "eco: $violations violations left by the router"

# The database is written before extraction, which drops the router's patches (run 8's GDS then lacked
# three wire pieces that sign-off's trace expected).
write_db $::env(FLOW_DB)/$::env(FLOW_ECO_OUT).odb
extract $::env(FLOW_ECO_OUT)_after
report_corners eco "after $mode" $::env(FLOW_ECO_SETUP)
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
