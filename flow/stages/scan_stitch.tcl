# Scan chains stitched by placement and clock-tree leaf, with lockup latches where a chain changes clock

package require json::write

read_db $::env(FLOW_DB)/8_cts.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Instance name as the netlist spells it, without the database's escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output net of a chain element, made when the pin is open
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Q] }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Scan flops and the flops left out
set flops {clk {} ring_clk {}}
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(DFF|SDF|DLL|DHL)} $master_name]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {[$inst findITerm SI] ne "NULL" && $root in {clk ring_clk}} {
        dict lappend flops $root $inst
        continue
    }
    if {$root eq "tck" || [string match u_tap.* [$inst getName]]} {
        set reason "TAP logic on tck"
    } elseif {[$inst findITerm SETN] ne "NULL"} {
        set reason "asynchronous reset (reset synchronizer)"
    } else {
        set reason "no scan twin"
    }
    lappend unscanned [list [$inst getName] $master_name $root $reason]
}
set core_flops [dict get $flops clk]
set ring_flops [dict get $flops ring_clk]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
if {$total < $chain_count} { error "scan: only $total scan flops" }

# Chain lengths within one flop of each other
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra)}]
}

# Vertical strips by flop count, ordered like the scan_in pins along the bottom edge.
# The ring_clk flops sit in the upright by the short edge, so they end the chain whose strip holds their centroid.
set sorted {}
foreach inst $core_flops { lappend sorted [list {*}[center $inst] $inst] }
set sorted [lsort -integer -index 0 $sorted]
set ring_x 0
foreach inst $ring_flops { set ring_x [expr {$ring_x + [lindex [center $inst] 0]}] }
set ring_chain -1
if {[llength $ring_flops]} {
    set ring_x [expr {$ring_x / [llength $ring_flops]}]
    set first 0
    foreach length $lengths {
        incr ring_chain
        set last [expr {min($first + $length, [llength $sorted]) - 1}]
        if {[lindex $sorted $last 0] >= $ring_x} break
        set first [expr {$last + 1}]
    }
}

set strips {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $ring_chain} { set count [expr {$count - [llength $ring_flops]}] }
    lappend strips [lrange $sorted $first [expr {$first + $count - 1}]]
    incr first $count
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Serpentine through a set of flops, row by row upward, alternating direction
proc serpentine {entries row_height upward} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y inst
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}[expr {$upward ? {} : {-decreasing}}] $keyed]
    return [group_by_leaf [lmap entry $keyed { lindex $entry 2 }]]
}

# Flops on one leaf of the tree stay together, in the order in which the serpentine first meets the leaf.
# A shift path between two flops of one leaf sees almost no skew, so it needs no hold buffer.
proc group_by_leaf {order} {
    set leaves {}
    foreach inst $order {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return [concat {*}[dict values $leaves]]
}

# Order of each chain: up the left half of its strip and down the right half, so that it ends beside its scan_in.
# The ring chain takes the ring flops at the top of its strip, between the two halves, so that it crosses to
# ring_clk and back and still ends on a clk flop, which is what the scan_out port is timed against.
proc nearest_walk {here insts} {
    set order {}
    while {[llength $insts]} {
        set best -1
        set best_distance 0
        set index 0
        foreach inst $insts {
            lassign [center $inst] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend order $inst
        set here [center $inst]
        set insts [lreplace $insts $best $best]
    }
    return $order
}

proc is_first_stage {inst} {
    return [regexp {sync[^.]*\.stage1} [$inst getName]]
}

set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lindex $strips $chain]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
    set up {}
    set down {}
    foreach entry $strip {
        if {[lindex $entry 0] < $middle} { lappend up $entry } else { lappend down $entry }
    }
    set order [serpentine $up $row_height 1]
    if {$chain == $ring_chain} {
        set order [concat $order [nearest_walk [center [lindex $order end]] $ring_flops]]
    }
    set order [concat $order [serpentine $down $row_height 0]]

    # A synchronizer's first stage may go metastable in capture, so it never ends a chain, and it never drives
    # a lockup latch, since its output must reach only its second stage outside shift.
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        set inst [lindex $order $index]
        set next [lindex $order $index+1]
        set on_ring [expr {[lsearch -exact $ring_flops $inst] >= 0}]
        if {$on_ring == ([lsearch -exact $ring_flops $next] >= 0) || ![is_first_stage $inst]} continue
        for {set earlier [expr {$index - 1}]} {$earlier > 0} {incr earlier -1} {
            if {![is_first_stage [lindex $order $earlier]]} break
        }
        set partner [lindex $order $earlier]
        if {$on_ring != ([lsearch -exact $ring_flops $partner] >= 0)} { error "scan: no flop to swap with [$inst getName]" }
        set order [lreplace $order $earlier $earlier $inst]
        set order [lreplace $order $index $index $partner]
    }
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index]]} break
    }
    if {$index != [llength $order] - 1} {
        set order [concat [lrange $order 0 $index-1] [lrange $order $index+1 end] [list [lindex $order $index]]]
    }
    lappend orders $order
}

# Strip k from the left goes to the k-th scan_in pin from the left
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} { error "scan: no port scan_in\[$chain\]" }
    lappend ports [list [[$scan_in getBBox] xMin] $chain]
}
set port_order [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]

# Stitching
set lockups 0
set descriptions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders [lsearch -exact $port_order $chain]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no port pair for chain $chain" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    # The chain starts behind a port buffer, as every switching port does.
    if {[llength [$net getITerms]]} { error "scan: scan_in\[$chain\] already has loads" }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    set box [$scan_in getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $net

    set elements {}
    set previous ""
    set previous_clock ""
    set bit 0
    foreach inst $order {
        set clock [expr {[lsearch -exact $ring_flops $inst] >= 0 ? "ring_clk" : "clk"}]

        # Lockup latch at a change of clock: it is open while the launching clock is low, so the capturing
        # flop sees the old bit until half a period after the launch, whatever the skew between the trees.
        if {$previous ne "" && $clock ne $previous_clock} {
            set name "scan_lockup_${chain}_$bit"
            set latch [odb::dbInst_create $block $lockup_master $name]
            lassign [center $previous] x1 y1
            lassign [center $inst] x2 y2
            $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            lappend elements [json::write object \
                name [json::write string $name] type [json::write string lockup] \
                clock [json::write string $previous_clock] cell [json::write string [$lockup_master getName]]]
            incr lockups
        }

        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        lappend elements [json::write object \
            name [json::write string [plain [$inst getName]]] type [json::write string flop] \
            clock [json::write string $clock] cell [json::write string [[$inst getMaster] getName]] \
            bit $bit inverted [expr {$bit % 2 ? "true" : "false"}]]
        set net [output_net $inst]
        set previous $inst
        set previous_clock $clock
        incr bit
    }

    # The RTL ties scan_out low through a port buffer: feed that buffer from the chain instead.
    set port_net [$scan_out getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
        set box [$scan_out getBBox]
        $buffer setLocation [$box xMin] [$box yMax]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }

    lappend descriptions [json::write object \
        chain $chain scan_in [json::write string "scan_in\[$chain\]"] scan_out [json::write string "scan_out\[$chain\]"] \
        flops [llength $order] output_inverted [expr {[llength $order] % 2 ? "true" : "false"}] \
        elements [json::write array {*}$elements]]
    puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loaded 1 }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Chain description for the shift simulation and the test description
set unscanned_json {}
foreach entry $unscanned {
    lassign $entry name master root reason
    lappend unscanned_json [json::write object name [json::write string [plain $name]] cell [json::write string $master] \
        clock [json::write string $root] reason [json::write string $reason]]
}
set note "Every flop shifts SI into its state and drives QN, so each flop inverts the bit it passes on.\
 A flop with inverted true holds the complement of the bit that entered at scan_in. Lockup latches (DLLx1,\
 open while their clock is low) do not invert. scan_out shows the complement of the last flop's state."
set description [json::write object \
    design [json::write string [$block getName]] scan_enable [json::write string scan_en] \
    test_mode [json::write string test_mode] note [json::write string $note] \
    chains [json::write array {*}$descriptions] unscanned [json::write array {*}$unscanned_json]]
set file [open $::env(FLOW_BUILD)/scan_chains.json w]
puts $file $description
close $file

puts "scan: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}], $lockups lockup latches, [llength $unscanned] flops unscanned"

# Leaf changes along the chains
set changes 0
foreach order $orders {
    set previous_leaf ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr changes }
        set previous_leaf $leaf
    }
}
puts "scan: $changes changes of clock-tree leaf along the chains"

# Lockup latches and port buffers onto rows
global_connect
detailed_placement
check_placement
write_db $::env(FLOW_DB)/9_stitch.odb
