# Worst port paths and clock insertion of keelung_bpu at one corner, from the block or from its timing model
# HANDOFF (folder), CORNER (slow, typical, fast), SIDE (block or model), RESULT (file); MODEL and EARLY override
# the late and the early model.

set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set side $::env(SIDE)
set design keelung_bpu
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Port groups, each with its clock and budgets (ps): max input or output delay, and the edge it is timed from
set groups {
    cache_in      in  clk      {ic_stall ic_rsp_*}                           445   rise
    cache_out     out clk      {ic_ptr_*}                                    445   rise
    execute_in    in  clk      {ex0_* ex1_*}                                 610   rise
    execute_out   out clk      {ex_mispredict_*}                             610   rise
    retire_in     in  clk      {rt_commit_* rt_flush_*}                      555   rise
    retire_out    out clk      {rt_ready}                                    555   rise
    decode_out    out clk      {dec_*}                                       500   rise
    ring_in       in  ring_clk {ring_in ring_shift ring_capture ring_update} 2000  rise
    ring_out      out ring_clk {ring_out}                                    2000  rise
    tap_in        in  tck      {tms tdi}                                     10000 rise
    tap_out       out tck      {tdo}                                         10000 fall
    core_reset    in  clk      {rst_n}                                       0     rise
    ring_reset    in  ring_clk {ring_rst_n}                                  0     rise
    tap_reset     in  tck      {trst_n}                                      0     rise
    scan_control  in  clk      {scan_en test_mode}                           0     rise
    scan_in       in  clk      {scan_in*}                                    0     rise
    scan_out      out clk      {scan_out*}                                   0     rise
}

# The block's ports from its netlist header
set file [open $handoff/$design.v]
set text [read $file]
close $file
set header [string range $text 0 [string first "wire " $text]]
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]

if {$side eq "block"} {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_[dict get {slow SS typical TT fast FF} $corner]_nldm_$release
        }
    }
    read_liberty build/views/fakeregfile_128x64_[dict get {slow SS typical TT fast FF} $corner].lib
    read_verilog $handoff/$design.v
    link_design $design
    read_spef $handoff/${design}_$corner.spef
} else {
    # The late model times setup and the early one hold, as the integration notes tell the parent to read them
    set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$handoff/${design}_func_$corner.lib"}]
    set early [expr {[info exists ::env(EARLY)] ? $::env(EARLY) : "$handoff/${design}_func_${corner}_early.lib"}]
    read_liberty -max $model
    read_liberty -min $early
    set wrapper [file join [file dirname $::env(RESULT)] ${design}_check_$corner.v]
    set file [open $wrapper w]
    puts $file "module ${design}_check ([join [lmap {all direction range name} $declarations { set name }] {, }]);"
    foreach {all direction range name} $declarations { puts $file "  $direction $range$name;" }
    puts $file "  $design u_block ([join [lmap {all direction range name} $declarations { string cat ".$name\($name\)" }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_check
}

# Constraints of the functional mode, with every port timed from its clock's edge at the port
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 10 [all_outputs]
foreach {name direction clock patterns budget edge} $groups {
    set ports [get_ports $patterns]
    set fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
    if {$direction eq "in"} {
        set_input_delay -clock $clock {*}$fall -max $budget $ports
        set_input_delay -clock $clock {*}$fall -min 0 $ports
    } else {
        set_output_delay -clock $clock {*}$fall -max $budget $ports
        set_output_delay -clock $clock {*}$fall -min 0 $ports
    }
}

# write_timing_model leaves out the constraints' derates, so the block side is timed without them too.

# Reset release is synchronized, and the block's constraints drop hold on the reset ports.
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

set result [open $::env(RESULT) w]
foreach {name direction clock patterns budget edge} $groups {
    set ports [get_ports $patterns]
    set line "group $name"
    foreach {check delay} {setup max hold min} {
        set end [expr {$direction eq "in" ? "-from" : "-to"}]
        set path [find_timing_paths $end $ports -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        append line " $check $slack"
    }
    puts $result $line
}

# Clock insertion at the registers, earliest and latest active edge, for the model's clock tree path arcs
proc arrivals {pins clock} {
    set early {}
    set late {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach {delay values} {min early max late} {
            set paths [$vertex path_iterator rise $delay]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[string match "* $clock ^*" [$path tag]]} { lappend $values [sta::time_sta_ui [$path arrival]] }
            }
            $paths finish
        }
    }
    return [list $early $late]
}

if {$side eq "block"} {
    foreach clock {clk ring_clk tck} {
        lassign [arrivals [all_registers -clock $clock -clock_pins] $clock] early late
        puts $result [format "clock %s min %.2f max %.2f" $clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }

    # The macros' own branch, and the mean of the flops, for the integration notes
    set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input && is_register_clock == 1"]
    lassign [arrivals $macro_pins clk] early late
    lassign [arrivals [all_registers -edge_triggered -clock clk -clock_pins] clk] flops_early flops_late
    set flops [concat $flops_early $flops_late]
    puts $result [format "note clk macros %.2f to %.2f, register mean %.2f" [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
}
close $result
puts "handoff_lib_check: $side $corner written to $::env(RESULT)"
