# Worst clock slew of a routed block in one mode at one corner, on the sign-off's extracted parasitics
#
#   SLEW_ODB=final.odb SLEW_SPEF=TT.spef SLEW_CORNER=SS|TT|FF SLEW_MODE=func|shift|bist \
#       openroad -no_init -exit scripts/clock_slew.tcl

foreach name {SLEW_ODB SLEW_SPEF SLEW_CORNER SLEW_MODE} {
    if {![info exists ::env($name)]} { error "clock_slew: $name is not set" }
}
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
if {$corner ni {SS TT FF}} { error "clock_slew: corner $corner is not SS, TT or FF" }

# Cells and the macro's view of the corner, as sign-off reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
}
read_liberty build/views/fakeregfile_128x64_${corner}.lib
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc flow/sdc/keelung_bpu_$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Clock pins of registers, latches and clock gates, and every other input pin of the clock network
set block [ord::get_db_block]
set worst {sequential 0.0 network 0.0 sequential_pin "" network_pin ""}
set over {sequential 0 network 0}
set counted {sequential 0 network 0}
set unclocked 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [lindex [get_pins $name] 0]
        if {$pin eq "" || ![sta::is_clock $pin]} {
            incr unclocked
            continue
        }
        set kind [expr {[[[$iterm getInst] getMaster] isSequential] ? "sequential" : "network"}]
        set slew [get_property $pin slew_max]
        dict incr counted $kind
        if {$slew > 60.0} { dict incr over $kind }
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set worst ${kind}_pin $name
        }
    }
}
foreach kind {sequential network} {
    if {[dict get $counted $kind] == 0} { error "clock_slew: no clocked $kind pin in $mode at $corner" }
    puts [format "clock_slew: %-5s %s %-8s worst %5.1f ps over %d pins, %d over 60 ps, at %s" $mode $corner $kind \
        [dict get $worst $kind] [dict get $counted $kind] [dict get $over $kind] [dict get $worst ${kind}_pin]]
}
puts "clock_slew: $mode $corner $unclocked clock-net pins carry no clock in this mode"

# Macro clock pins against the flops' mean arrival
set mean [mean_clock_arrival clk]
set offsets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {rclk wclk} {
        set pin [lindex [get_pins "[$inst getName]/$pin_name"] 0]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk]} { error "clock_slew: no clk arrival at [$inst getName]/$pin_name" }
        set arrival [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
        lappend offsets [list [expr {$arrival - $mean}] "[$inst getName]/$pin_name"]
    }
}
set offsets [lsort -real -index 0 $offsets]
puts [format "clock_slew: %-5s %s macros %+.1f to %+.1f ps against the flops' mean arrival of %.1f ps (%s to %s)" $mode $corner \
    [lindex $offsets 0 0] [lindex $offsets end 0] $mean [lindex $offsets 0 1] [lindex $offsets end 1]]
