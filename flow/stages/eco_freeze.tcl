# Functional ECO on release 1.1's final database: the logic difference that scripts/eco_diff.py found between
# the frozen and the patched synthesis is applied by name, only the new cells are placed, the changed nets are
# routed among the others, and hold is repaired on the block as it stands.
# ECO_START names the start database, ECO_PATCH the edits; the result goes to FLOW_DB/eco.odb.

source flow/stages/corners.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/stages/route_layers.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Timing of the start block on its own extracted wires; the ECO's new nets get estimates from their guides.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(FLOW_BUILD)/eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc flow/sdc/keelung_bpu_flow.sdc
set_propagated_clock [all_clocks]
report_corners eco_freeze "before"

set start_insts {}
set start_masters {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set start_insts [$inst getName] [$inst getLocation]
    dict set start_masters [$inst getName] [$inst getMaster]
}

# A net of the frozen synthesis, found in the layout by its name, else by its driver's output pin, and where
# the layout lost a synthesized buffer, by the buffer's input in turn
set frozen_chains {}
proc eco_frozen {name chain} { dict set ::frozen_chains $name $chain }

# The layout keeps the brackets of a synthesized name escaped, a bus bit's not.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc frozen_net {name} {
    if {![dict exists $::frozen_chains $name]} { error "eco_freeze: the patch gives no driver for $name" }
    foreach link [dict get $::frozen_chains $name] {
        lassign $link net_name inst_name pin
        set net [find_net $net_name]
        if {$net ne "NULL"} { return $net }
        if {$inst_name eq ""} continue
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { return $net }
    }
    error "eco_freeze: net $name of the frozen synthesis is not in the layout"
}

set changed_nets {}
set edited_insts {}
set new_insts {}

proc eco_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::changed_nets $name $net
}

proc eco_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco_freeze: no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin kind net_name} $connections {
        set net [expr {$kind eq "new" ? [$::block findNet $net_name] : [frozen_net $net_name]}]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_freeze: $master_name has no pin $pin" }
        $iterm connect $net
        dict set ::changed_nets [$net getName] $net
    }
    lappend ::new_insts $inst
}

set reconnected {}
proc eco_reconnect {inst_name pin frozen_name kind net_name} {
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { error "eco_freeze: instance $inst_name is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_freeze: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "eco_freeze: $inst_name/$pin is unconnected" }
    set net [expr {$kind eq "new" ? [$::block findNet $net_name] : [frozen_net $net_name]}]
    $iterm disconnect
    $iterm connect $net
    dict set ::edited_insts $inst_name $inst
    dict set ::changed_nets [$old getName] $old
    dict set ::changed_nets [$net getName] $net
    lappend ::reconnected [$old getName]
}

source $::env(ECO_PATCH)
puts "eco_freeze: [llength $new_insts] cells and [llength $reconnected] pins from the patch"

# Logic that drove only the reconnected pins, back to the registers
set removed {}
set queue $reconnected
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend queue [$input getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "eco_freeze: [llength $removed] cells removed that drove nothing any more"

# The removed cells, for the ECO's sign-off configuration, which keeps a committed copy
set file [open $::env(FLOW_BUILD)/keelung_bpu_freeze_removed.toml w]
puts $file "# Written by flow/stages/eco_freeze.tcl: the release's cells that the ECO removes"
puts $file {[frozen]}
puts $file "except = \[[join [lmap name [lsort $removed] { string cat \" [string map {\\ \\\\} $name] \" }] {, }]\]"
puts $file "reason = \"they drove only logic that the patch replaces\""
close $file

# New cells start at the middle of the cells that they join, and only they move while they are legalized.
# Cells placed later join nets of cells placed earlier, so a second pass moves them toward settled places.
proc middle_of_neighbours {inst placed_only} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ($placed_only && [$other_inst getPlacementStatus] eq "NONE")} continue
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

remove_fillers
foreach inst $new_insts {
    set place [middle_of_neighbours $inst 1]
    if {$place eq ""} { set place [[$block getCoreArea] ll] }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    set place [middle_of_neighbours $inst 0]
    if {$place ne ""} { $inst setLocation {*}$place }
}

# ECO_ROUTE: all (default), changed, or none to stop before routing
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
global_route -start_incremental
set kept {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }

# Repair on the changed nets only: the cells on them may be sized and the nets buffered, and every other cell
# and net is dont_touch. Scan flops and clock gates cannot be sized (dont_use), so a flop on a changed net only
# takes a buffer before its pin. The start's nets keep their extracted parasitics, read again over the
# placement estimates, so that only the new nets are estimated: estimates for every net showed paths of the
# start 48 ps late that met on their extracted wires (fifth trial), and no parasitics for the new nets let
# the routed block miss setup by 342 ps (the first make run). The synthesized logic that the patch copies has
# no buffering of its own, so with no repair the row buffer's bits came out 317 ps late (second trial).
set eco_names {}
dict for {name net} $changed_nets {
    if {[catch {$net getITerms} iterms]} continue
    foreach iterm $iterms { dict set eco_names [[$iterm getInst] getName] 1 }
}
foreach inst [$block getInsts] {
    if {![dict exists $eco_names [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners eco_freeze "edited"
repair_design -slew_margin 10 -match_cell_footprint
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -match_cell_footprint
repair_timing -hold -hold_margin 5 -match_cell_footprint
report_corners eco_freeze "repaired"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# A start cell that the repair made wider goes back to its own master, since it cannot move: the footprint
# rule still let four cells grow, and one of them then overlapped its neighbour (seventh trial).
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} continue
    set master [dict get $start_masters $name]
    if {[$inst getMaster] ne $master && [[$inst getMaster] getWidth] != [$master getWidth]} {
        $inst swapMaster $master
        incr restored
    }
}
puts "eco_freeze: $restored start cells back to their own size"
report_corners eco_freeze "restored"

# The repair's own buffers and resized cells are legalized in turn.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
    }
}
global_route -end_incremental
if {$route eq "none"} {
    puts "eco_freeze: stopped before routing (ECO_ROUTE=none)"
    exit
}

# The changed nets lose their wires, and so do the nets of every cell within 2 um of a cell whose pins changed:
# with the changed nets alone, the router found no access to a reconnected register pin among its neighbours'
# wires (DRT-1231) on the first trial of this patch. Port nets keep theirs: routed again from the incremental
# guides, three ic_ptr_addr nets lost their port pins (DRT-0206) on the second trial.
set touched {}
foreach net [dict values $changed_nets] {
    if {[catch {$net getITerms} iterms]} continue
    foreach iterm $iterms { dict set touched [[$iterm getInst] getName] [$iterm getInst] }
}
set bin 5000
set bins {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} { dict lappend bins "$x $y" $inst }
    }
}
set margin 2000
set neighbours {}
dict for {name inst} $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
            if {![dict exists $bins "$x $y"]} continue
            foreach other [dict get $bins "$x $y"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
                    dict set neighbours [$net getName] 1
                }
            }
        }
    }
}

# With ECO_ROUTE=all every signal net is routed again from its guide instead, as the flow's own rounds on the
# routed block do. On a trial patch of 689 cells the changed nets alone broke two untouched port nets
# (DRT-0206).
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {$route eq "changed" && ![dict exists $changed_nets [$net getName]] && ![dict exists $neighbours [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco_freeze: $rerouted nets to route"
detailed_route -output_drc $reports/eco_freeze_drc.rpt -droute_end_iter 20 -verbose 1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
write_db $::env(FLOW_DB)/eco_unchecked.odb
check_placement -verbose
file delete $::env(FLOW_DB)/eco_unchecked.odb

set violations 0
if {[file exists $reports/eco_freeze_drc.rpt]} {
    set file [open $reports/eco_freeze_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [dict get $start_insts $name] ne [$inst getLocation]} { incr moved }
}
puts "eco_freeze: $violations violations left by the router, $moved start cells moved"
write_db $::env(FLOW_DB)/eco.odb

# Timing under the flow's constraints on the extracted block, for the log
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(FLOW_BUILD)/eco_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners eco_freeze "after"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
