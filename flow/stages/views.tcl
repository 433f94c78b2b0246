# Hand-off views of the final block, one kind (FLOW_VIEW) in each session

set design keelung_bpu
set views $::env(FLOW_BUILD)/views
file mkdir $views
set view $::env(FLOW_VIEW)

# Libraries of one corner
# A session loads one corner only, because with both loaded write_timing_model gives the fast model the
# slow clock-to-output delays. The macro's view of the corner comes from make views.
proc read_corner {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
    read_liberty build/views/fakeregfile_128x64_$tag.lib
}

# Rectangles (x0 y0 x1 y1, um) that cover the boxes less the holes, found column by column between the
# x coordinates of every edge and merged across columns where they line up
proc subtract_boxes {boxes holes} {
    set xs {}
    foreach box [concat $boxes $holes] { lappend xs [lindex $box 0] [lindex $box 2] }
    set xs [lsort -real -unique $xs]
    set open {}
    set result {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set middle [expr {($left + $right) / 2}]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 < $middle && $middle < $x1} { lappend spans [list $y0 $y1] }
        }
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {!($x0 < $middle && $middle < $x1)} continue
            set cut {}
            foreach span $spans {
                lassign $span low high
                if {$y1 <= $low || $y0 >= $high} { lappend cut $span; continue }
                if {$y0 > $low} { lappend cut [list $low $y0] }
                if {$y1 < $high} { lappend cut [list $y1 $high] }
            }
            set spans $cut
        }
        set still {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set still $span [dict get $open $span]
            } else {
                dict set still $span $left
            }
        }
        dict for {span start} $open {
            if {![dict exists $still $span]} { lappend result [list $start [lindex $span 0] $left [lindex $span 1]] }
        }
        set open $still
    }
    dict for {span start} $open { lappend result [list $start [lindex $span 0] [lindex $xs end] [lindex $span 1]] }
    return $result
}

# The constraints are written with the slow libraries alone. With both corners loaded, the macro derate would
# also name the run-time copy of the macro's fast view.
if {$view eq "timing"} {
    read_corner $::env(FLOW_CORNER)
} elseif {$view eq "constraints"} {
    read_corner slow
}
if {$view ne "check"} {
    read_db $::env(FLOW_DB)/final.odb
    set block [ord::get_db_block]
}

switch $view {
    abstract {
        # The notch keep-outs only steer the block's own tools. In the abstract they would cover the tag array
        # and the cache pins on the notch edges, so they are removed from this session's copy of the block.
        foreach obstruction [$block getObstructions] {
            $obstruction setIsSystemReserved 0
            odb::dbObstruction_destroy $obstruction
        }

        set lef $views/$design.lef
        write_abstract_lef $lef

        # The L in microns: the full-width lower leg and the upper leg left of the notch
        set dbu [$block getDefUnits]
        set die [$block getDieArea]
        set width [expr {[$die xMax] / double($dbu)}]
        set height [expr {[$die yMax] / double($dbu)}]
        set notch_x [expr {$width / 2}]
        set notch_y [expr {$height / 2}]
        set legs [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

        # Supply straps
        # Every M8 and M9 shape of the block is a VDD or VSS strap, and signals stop at M7, so both layers
        # become pins where the integrator's bump vias land, and neither is obstructed.
        set supply {VDD {} VSS {}}
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia]} continue
                    set layer [[$wire getTechLayer] getName]
                    if {$layer ni {M8 M9}} continue
                    set box [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { expr {$value / double($dbu)} }]
                    if {[lindex $box 2] > $notch_x && [lindex $box 3] > $notch_y} {
                        error "$layer $net_name strap at ([lindex $box 0], [lindex $box 1]) reaches into the notch"
                    }
                    dict lappend supply $net_name [list $layer $box]
                }
            }
        }

        # Signal pins and their keep-outs, 0.1 um around each pin and inside the L
        set file [open $lef]
        set text [read $file]
        close $file
        set keep_outs {}
        foreach {all layer x0 y0 x1 y1} [regexp -all -inline {LAYER (M[1-7]) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} \
            [regsub -all {\n  OBS\n.*?\n  END\n} $text "\n"]] {
            dict lappend keep_outs $layer [list [expr {$x0 - 0.1}] [expr {$y0 - 0.1}] [expr {$x1 + 0.1}] [expr {$y1 + 0.1}]]
        }

        # Obstructions
        # Each routing layer is blocked over the L alone, less the pin keep-outs. The OVERLAP polygon declares the
        # block's true shape for tools that read it; it comes last because a reader whose technology has no
        # OVERLAP layer drops the rest of the section after it.
        set obstructions "  OBS\n"
        set rectangles 0
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            append obstructions "    LAYER $layer ;\n"
            set holes [expr {[dict exists $keep_outs $layer] ? [dict get $keep_outs $layer] : {}}]
            foreach box [subtract_boxes $legs $holes] {
                append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$box]
                incr rectangles
            }
        }
        append obstructions "    LAYER OVERLAP ;\n"
        append obstructions [format "      POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;\n" \
            $width $width $notch_y $notch_x $notch_y $notch_x $height $height]
        append obstructions "  END\n"

        set supply_pins ""
        foreach {net_name use} {VDD POWER VSS GROUND} {
            append supply_pins "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
            foreach layer {M9 M8} {
                append supply_pins "      LAYER $layer ;\n"
                foreach strap [dict get $supply $net_name] {
                    lassign $strap strap_layer box
                    if {$strap_layer eq $layer} { append supply_pins [format "        RECT %.3f %.3f %.3f %.3f ;\n" {*}$box] }
                }
            }
            append supply_pins "    END\n  END $net_name\n"
        }

        foreach net_name {VDD VSS} {
            regsub "\n  PIN $net_name\n.*?\n  END $net_name\n" $text "\n" text
        }
        if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$supply_pins$obstructions" text]} { error "the written abstract has no OBS section" }
        set file [open $lef w]
        puts -nonewline $file $text
        close $file

        set straps [lmap {net_name list} $supply { llength $list }]
        puts [format "views: abstract %.3f x %.3f um with a %.3f x %.3f um notch, %d pins, %d VDD and %d VSS straps on M8 and M9, %d obstruction rectangles" \
            $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] [regexp -all -line {^  PIN } $text] \
            {*}$straps $rectangles]
    }

    constraints {
        set mode $::env(FLOW_MODE)
        set ::clock_tree_built 1
        read_sdc flow/sdc/${design}_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $views/${design}_$mode.sdc

        # write_timing_model adds the delay of a driving cell on the clock port to every arc, so the models are
        # made under a copy without set_driving_cell, and the integrator's own drivers take its place. The copy
        # also leaves scan_en, test_mode and scan_in free, so that they get arcs too. In functional mode the
        # integrator ties them low by case analysis.
        set file [open $views/${design}_$mode.sdc]
        set text [read $file]
        close $file
        regsub -all -line {^set_driving_cell .*\n} $text {} text
        regsub -all -line {^set_case_analysis \S+ \[get_ports \{(scan_en|test_mode|scan_in\[\d+\])\}\]\n} $text {} text
        file mkdir $views/model
        set file [open $views/model/${design}_$mode.sdc w]
        puts -nonewline $file $text
        close $file
        puts "views: $mode constraints with [llength [all_clocks]] clocks, [regexp -all -line {^set_case_analysis} $text] case settings left for the models"
    }

    timing {
        set corner $::env(FLOW_CORNER)
        set mode $::env(FLOW_MODE)
        set spef $views/${design}_$corner.spef

        # Routed wires are extracted, placed ones estimated
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        if {$routed} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
            write_spef $spef
            read_spef $spef
        } else {
            puts "views: the block has no routed wires, so the $corner parasitics are placement estimates"
            source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
            set_wire_rc -clock -layer M5
            estimate_parasitics -placement -spef_file $spef
        }

        read_sdc $views/model/${design}_$mode.sdc

        set library ${design}_${mode}_$corner
        set model $views/model/$library.lib
        write_timing_model -library_name $library -cell_name $design $model

        # Earliest and latest clock to output
        # write_timing_model keeps only the latest path to each output, which reads hold at the parent too
        # high, and its arcs leave the output wire's resistance out. Both ends are timed here at every load of
        # the model's tables, without derates as the model has none, and scripts/output_arcs.py writes the late
        # and early models from them.
        set file [open $model]
        set text [read $file]
        close $file
        if {![regexp {cell_rise\(template_1\) \{\s*index_1\("([^"]+)"\)} $text -> loads]} {
            error "the $corner model has no clock-to-output table"
        }
        unset_timing_derate
        set edges {}
        foreach clock [all_clocks] {
            dict set edges [get_property $clock name] ^ [sta::time_sta_ui [$clock time rise]]
            dict set edges [get_property $clock name] v [sta::time_sta_ui [$clock time fall]]
        }
        set outputs [all_outputs]
        set file [open $views/${library}_arrivals.tsv w]
        puts $file "port\tclock\tedge\ttransition\tpath\tload\tdelay\tslew"
        foreach load [lmap value [split $loads ,] { string trim $value }] {
            # OpenSTA keeps some nets' reduced parasitics from the last load when only set_load changes (run
            # r19: ic_ptr_addr[11] timed the same at 1.44 and 2.88 fF), so the parasitics are read again.
            set_load $load $outputs
            read_spef $spef
            find_timing_paths -path_delay min_max -group_path_count 1
            foreach port $outputs {
                set name [get_full_name $port]
                set pin [sta::find_pin $name]
                set vertex [lindex [$pin vertices] 0]
                set ends {}
                foreach transition {rise fall} {
                    foreach delay {min max} {
                        set paths [$vertex path_iterator $transition $delay]
                        while {[$paths has_next]} {
                            set path [$paths next]
                            lassign [$path tag] index scene end clock edge
                            if {![dict exists $edges $clock $edge]} continue
                            set key [list $clock $edge $transition $delay]
                            set arrival [expr {[sta::time_sta_ui [$path arrival]] - [dict get $edges $clock $edge]}]
                            if {![dict exists $ends $key] || ($delay eq "min") == ($arrival < [dict get $ends $key])} {
                                dict set ends $key $arrival
                            }
                        }
                        $paths finish
                    }
                }
                dict for {key arrival} $ends {
                    set slew [get_property $pin slew_[lindex $key 3]_[lindex $key 2]]
                    puts $file [join [list $name {*}$key $load $arrival $slew] "\t"]
                }
            }
        }
        close $file

        puts "views: $corner $mode model [file tail $model], parasitics [file tail $spef]"
    }

    check {
        # The block as the integrator sees it: the abstract with the three models, in one instance
        set corners {slow typical fast}
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
        read_lef $views/$design.lef
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner -max $views/${design}_func_$corner.lib
            read_liberty -corner $corner -min $views/${design}_func_${corner}_early.lib
        }

        # Pins
        set master [[ord::get_db] findMaster $design]
        foreach corner $corners {
            set ports [lmap port [get_lib_pins ${design}_func_$corner/$design/*] {get_property $port name}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getName] ni $ports} { error "the $corner model lacks the abstract's pin [$mterm getName]" }
            }
        }
        foreach net_name {VDD VSS} {
            set mterm [$master findMTerm $net_name]
            if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} { error "the abstract has no $net_name supply pin" }
            dict set supply $net_name {M8 0 M9 0}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in {M8 M9}} { dict set supply $net_name $layer [expr {[dict get $supply $net_name $layer] + 1}] }
                }
            }
            foreach layer {M8 M9} {
                if {![dict get $supply $net_name $layer]} { error "the abstract has no $layer shape on $net_name" }
            }
        }

        # Pin sides
        # The cache pins face the notch, execute, retire and scan the far long edge, and the control pins the
        # short edge. Every signal pin lies on M4 or M5 at the edge of the L.
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [$master getWidth]
        set height [$master getHeight]
        set notch_x [expr {$width / 2}]
        set notch_y [expr {$height / 2}]
        set sides {
            notch_side {ic_ptr_*}
            notch_top {clk rst_n ic_stall ic_rsp_*}
            bottom {ex0_* ex1_* ex_mispredict_* rt_* scan_* test_mode}
            left {dec_* ring_* tck trst_n tms tdi tdo}
        }
        set counts {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {$name in {VDD VSS}} continue
            set wanted ""
            dict for {side patterns} $sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} { set wanted $side; break }
                }
                if {$wanted ne ""} break
            }
            if {$wanted eq ""} { error "pin $name belongs to no side" }
            set box [$mterm getBBox]
            switch $wanted {
                notch_side { set on [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}] }
                notch_top { set on [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x}] }
                bottom { set on [expr {[$box yMin] == 0}] }
                left { set on [expr {[$box xMin] == 0}] }
            }
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
            }
            set layers [lsort -unique $layers]
            if {!$on} { error "pin $name is not on the $wanted edge" }
            if {[llength $layers] != 1 || $layers ni {M4 M5}} { error "pin $name is on $layers, not M4 or M5" }
            dict incr counts $wanted
        }

        # Obstructions lie inside the L, and none on M8 or M9, where the bump vias land
        set obstructed {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} { error "the abstract obstructs $layer" }
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                error "a $layer obstruction at ([$box xMin], [$box yMin]) reaches into the notch"
            }
            dict set obstructed $layer 1
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {![dict exists $obstructed $layer]} { error "the abstract does not obstruct $layer" }
        }
        set file [open $views/$design.lef]
        set text [read $file]
        close $file
        set shape [format "POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
            {*}[lmap value [list $width $width $notch_y $notch_x $notch_y $notch_x $height $height] { expr {$value / double($dbu)} }]]
        if {![regexp "LAYER OVERLAP ;\\s+[string map {. \\.} $shape]\\s+END\\s+END $design" $text]} {
            error "the abstract does not end its obstructions with the L as an OVERLAP polygon"
        }

        # Clock to output at every corner
        set top $views/views_check.v
        set file [open $top w]
        puts $file "module ${design}_check (clk, ic_ptr_valid);"
        puts $file "  input clk;"
        puts $file "  output ic_ptr_valid;"
        puts $file "  $design u_block (.clk(clk), .ic_ptr_valid(ic_ptr_valid));"
        puts $file "endmodule"
        close $file
        read_verilog $top
        link_design ${design}_check
        set period 1111
        create_clock -name clk -period $period [get_ports clk]

        # With an ideal clock OpenSTA takes the model's clock tree latency off its clock-to-output arcs, and
        # at the fast corner it takes off the slow latency. A propagated clock keeps the arcs whole.
        set_propagated_clock [get_clocks clk]
        set_output_delay 0 -clock clk [get_ports ic_ptr_valid]
        set_load 10 [get_ports ic_ptr_valid]
        foreach corner $corners {
            dict set delay $corner [expr {$period - [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]}]
            dict set early $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
            if {[dict get $early $corner] >= [dict get $delay $corner]} {
                error "the $corner early model is not earlier than the late one on ic_ptr_valid"
            }
        }
        puts [format "views: %d pins in the abstract and all three models, on M8 and M9 %d and %d VDD, %d and %d VSS shapes" \
            [llength [$master getMTerms]] [dict get $supply VDD M8] [dict get $supply VDD M9] [dict get $supply VSS M8] [dict get $supply VSS M9]]
        puts "views: pins by side [join [lmap {side count} $counts { string cat "$side $count" }] {, }]"
        puts [format "views: clock to ic_ptr_valid at 10 fF %.1f ps slow, %.1f ps typical, %.1f ps fast" \
            [dict get $delay slow] [dict get $delay typical] [dict get $delay fast]]
        puts [format "views: earliest clock to ic_ptr_valid at 10 fF %.1f ps slow, %.1f ps typical, %.1f ps fast" \
            [dict get $early slow] [dict get $early typical] [dict get $early fast]]
        if {!([dict get $delay fast] < [dict get $delay typical] && [dict get $delay typical] < [dict get $delay slow])} {
            error "the models are not ordered fast, typical, slow"
        }
    }

    default {
        error "FLOW_VIEW must be abstract, constraints, timing or check"
    }
}
