# Hand-off views of the final block, one kind (FLOW_VIEW) in each session

set design keelung_bpu
set views $::env(FLOW_BUILD)/views
file mkdir $views
set view $::env(FLOW_VIEW)

# Libraries of one corner
# A session loads one corner only, because with both loaded write_timing_model gives the fast model the
# slow clock-to-output delays. The macro has a typical view only, which both corners use.
proc read_corner {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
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

        # Every M9 shape of the block is a VDD or VSS strap and a pin, and signals stop at M7. The abstract's M9
        # obstruction would only cover those pins, where the integrator's bump vias land, so it is left out.
        set supply_pins {}
        foreach net_name {VDD VSS} {
            foreach bpin [[$block findBTerm $net_name] getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M9"} continue
                    lappend supply_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
                    if {[list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] ni $supply_pins} {
                        error "M9 $net_name strap at ([$wire xMin], [$wire yMin]) is not a supply pin"
                    }
                }
            }
        }
        set file [open $lef]
        set text [read $file]
        close $file
        regsub {\n    LAYER M9 ;\n(?:     RECT [^\n]*\n)+} $text "\n" text
        set file [open $lef w]
        puts -nonewline $file $text
        close $file

        set dbu [$block getDefUnits]
        set die [$block getDieArea]
        puts [format "views: abstract %.3f x %.3f um, %d pins, %d M9 supply pin rectangles" \
            [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [regexp -all -line {^  PIN } $text] \
            [llength $supply_pins]]
    }

    constraints {
        set mode $::env(FLOW_MODE)
        set ::clock_tree_built 1
        read_sdc flow/sdc/${design}_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $views/${design}_$mode.sdc
        puts "views: $mode constraints with [llength [all_clocks]] clocks"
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

        # write_timing_model adds the delay of a driving cell on the clock port to every arc. The model is
        # therefore made under a copy of the mode's written constraints without set_driving_cell, so that the
        # integrator's own drivers take their place.
        set file [open $views/${design}_$mode.sdc]
        set text [read $file]
        close $file
        set model_sdc $::env(FLOW_BUILD)/views_${mode}_${corner}_model.sdc
        set file [open $model_sdc w]
        puts -nonewline $file [regsub -all -line {^set_driving_cell .*\n} $text {}]
        close $file
        read_sdc $model_sdc

        set library ${design}_${mode}_$corner
        set model $views/$library.lib
        write_timing_model -library_name $library -cell_name $design $model

        puts "views: $corner $mode model [file tail $model], parasitics [file tail $spef]"
    }

    check {
        # The block as the integrator sees it: the abstract with both models, in one instance
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
        read_lef $views/$design.lef
        define_corners slow fast
        foreach corner {slow fast} {
            read_liberty -corner $corner $views/${design}_func_$corner.lib
        }

        # Pins
        set master [[ord::get_db] findMaster $design]
        foreach corner {slow fast} {
            set ports [lmap port [get_lib_pins ${design}_func_$corner/$design/*] {get_property $port name}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getName] ni $ports} { error "the $corner model lacks the abstract's pin [$mterm getName]" }
            }
        }
        foreach net_name {VDD VSS} {
            set mterm [$master findMTerm $net_name]
            if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} { error "the abstract has no $net_name supply pin" }
            set straps 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "M9"} { incr straps }
                }
            }
            if {!$straps} { error "the abstract has no M9 shape on $net_name" }
            dict set supply $net_name $straps
        }
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq "M9"} { error "the abstract obstructs M9" }
        }

        # Clock to output at both corners
        set top $::env(FLOW_BUILD)/views_check.v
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
        foreach corner {slow fast} {
            dict set delay $corner [expr {$period - [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]}]
        }
        puts [format "views: %d pins in the abstract and both models, %d VDD and %d VSS straps on M9" \
            [llength [$master getMTerms]] [dict get $supply VDD] [dict get $supply VSS]]
        puts [format "views: clock to ic_ptr_valid at 10 fF %.1f ps slow, %.1f ps fast" [dict get $delay slow] [dict get $delay fast]]
        if {[dict get $delay fast] >= [dict get $delay slow]} {
            error "the fast model is no faster than the slow one"
        }
    }

    default {
        error "FLOW_VIEW must be abstract, constraints, timing or check"
    }
}
