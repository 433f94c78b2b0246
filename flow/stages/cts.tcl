# Legalized placement and clock trees for clk, ring_clk and tck, with the macros clocked early

source flow/stages/corners.tcl
read_db $::env(FLOW_DB)/7_place.odb
set block [ord::get_db_block]
read_sdc flow/sdc/keelung_bpu_flow.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells the flow never adds: sub-x1 drives, the flop without a scan twin, scan flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and up, where M5 has 19.
set_wire_rc -clock -layer M5

# A buffer at every switching port (electrical check; run 6 had 54 ports straight into logic). Clock ports
# already end on the trees' root buffers.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The tree builder would put the macros on a tree of their own, balanced against the flops.
# Take their clock pins off the net now and give them a branch of their own once the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] ne "clk"} { error "cts: [$inst getName]/$pin is on [$net getName], not clk" }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}

# Trees
# Placement puts each queue clock gate at the centroid of its 64 registers, and those centroids coincide, so
# 56 gated trees start within a few um. With the builder's double spacing on their root nets, the router's
# last markers in run 5 all sat where those roots leave, so no tree net gets a non-default rule.
# Leaf clusters at most 30 um across: in run 6 a gated queue leaf reached flops 63 um apart, partly on M2
# and M3, and their clock pins saw 81 ps of slew at the typical corner (limit 60).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 16 \
    -repair_clock_nets -apply_ndr none \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival at a clock-network pin at the slow corner, in ps
proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::get_port_pin_error pin $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} { return "" }
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# The macros hang on a branch of their own: a root buffer on the clock port's net, beside the port, and a
# buffer at each macro. Run 6 tapped tree nets for them after the builder had balanced the tree, and the
# extra load on one half of the register tree put its flops up to 100 ps apart once routed.
set flop_mean [mean_clock_arrival clk slow]
set macro_lead 30.0
set target [expr {$flop_mean - $macro_lead}]
set clk_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_root]
set macro_root_net [odb::dbNet_create $block clkbuf_macro_root_clk]
$macro_root_net setSigType CLOCK
$macro_root setLocation [$port_box xMin] [$port_box yMin]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect $clk_net
[$macro_root findITerm Y] connect $macro_root_net

# Each macro gets its own buffer, since its two clock pins load 50 fF.
set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_buffers {}
foreach inst [lsort -unique [lmap iterm $macro_clock_pins { $iterm getInst }]] {
    set name "clkbuf_macro_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    set pins [lmap iterm $macro_clock_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    [$buffer findITerm A] connect $macro_root_net
    lappend macro_buffers [list $buffer [lindex $pins 0]]
}

# Delay buffers in front of a clock pin until the arrival at a load is within half a buffer of the target
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc delay_to_target {input load_name target master} {
    set block [ord::get_db_block]
    lassign [$input getAvgXY] found x y
    set step 12.0
    set count 0
    estimate_parasitics -placement
    set late [expr {$target - [slow_arrival $load_name]}]
    while {$late > $step / 2 && $count < 12} {
        set name "[[$input getInst] getName]_delay_$count"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        set source_net [$input getNet]
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $net
        set input [$buffer findITerm A]
        incr count
        estimate_parasitics -placement
        set before $late
        set late [expr {$target - [slow_arrival $load_name]}]
        set step [expr {$before - $late}]
    }
    return $count
}
foreach entry $macro_buffers {
    lassign $entry buffer pin
    set load_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set count [delay_to_target [$buffer findITerm A] $load_name $target $delay_master]
    puts "cts: $count delay buffers ahead of [$buffer getName]"
}

# In shift the tester pulses clk and ring_clk from one source, and the SDC keeps their hold checks there.
# The ring tree is much shallower than the core's, so we delay its root by buffers until the means agree.
set ring_net [$block findNet ring_clk]
set ring_loads [lmap iterm [$ring_net getITerms] { set iterm }]
lassign [[lindex $ring_loads 0] getAvgXY] found ring_x ring_y
set ring_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ring_buffers 0
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
set step 0.0
while {$lag > $step / 2 && $ring_buffers < 20} {
    set name "clkbuf_ring_delay_$ring_buffers"
    set buffer [odb::dbInst_create $block $ring_delay_master $name]
    $buffer setLocation $ring_x $ring_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach iterm $ring_loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $ring_net
    [$buffer findITerm Y] connect $net
    set ring_loads [list [$buffer findITerm A]]
    incr ring_buffers
    estimate_parasitics -placement
    set before $lag
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
    set step [expr {$before - $lag}]
}
puts [format "cts: ring_clk delayed by %d buffers, clk mean less ring_clk mean %.1f ps at the slow corner" $ring_buffers $lag]

# Macro arrivals against the flops
estimate_parasitics -placement
set flop_mean [mean_clock_arrival clk slow]
puts [format "cts: clk flops' mean arrival %.1f ps at the slow corner" $flop_mean]
foreach iterm $macro_clock_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [slow_arrival $name]
    puts [format "cts: %-24s on %-28s %.1f ps, %+.1f ps against the flops" $name [[$iterm getNet] getName] $arrival [expr {$arrival - $flop_mean}]]
}
foreach clock {clk ring_clk tck} {
    puts [format "cts: %s mean arrival slow %.1f ps, fast %.1f ps" $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
report_clock_skew -setup
report_clock_skew -hold

# Legalize the macro and ring delay buffers
detailed_placement
check_placement
write_db $::env(FLOW_DB)/8_cts.odb
