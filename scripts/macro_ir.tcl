# Power and static IR drop of the routed block at the workload's activity and at full macro activity
#
#   cd REPOSITORY && IR_CASE=workload|inputs|cone [IR_ODB=FINAL.odb IR_SPEF=TT.spef IR_ACTIVITY=activity.tcl]
#       openroad -no_splash -threads 3 -exit scripts/macro_ir.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set case [setting IR_CASE workload]
set work [file normalize [setting IR_WORK build/macro_ir/$case]]
set odb [setting IR_ODB build/flow/db/final.odb]
set spef [setting IR_SPEF build/signoff/keelung_bpu/parasitics/TT.spef]
set activity [setting IR_ACTIVITY build/signoff/keelung_bpu/activity/activity.tcl]
set bumps [setting IR_BUMPS signoff/keelung_bpu_bumps.toml]
set rails [setting IR_RAILS "VDD VSS"]
set macro_mw 1.5
set supply_volts 0.7
set period_ns 1.112
if {$case ni {workload inputs cone}} { error "IR_CASE is $case, not workload, inputs or cone" }
foreach path [list $odb $spef $activity $bumps] {
    if {![file readable $path]} { error "$path is missing" }
}
file mkdir $work

# Bump feed points from the power grid stage, as 2 um squares on the M9 straps
set sources {}
set file [open $bumps]
while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+) = } $line -> rail]} {
        dict set sources $rail [regexp -all -inline {\"M9\", [0-9.]+, [0-9.]+} $line]
    }
}
close $file
foreach rail $rails {
    if {![dict exists $sources $rail] || ![llength [dict get $sources $rail]]} { error "$bumps has no M9 sources for $rail" }
}

# Typical views
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] 0]
    }
}
read_liberty build/views/fakeregfile_128x64_TT.lib
read_db $odb
read_spef $spef

# Clocks, drivers and loads
create_clock -name clk -period [expr {$period_ns * 1000}] [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Workload activity, which the sign-off's file keeps in its own namespace
namespace eval ::so {}
source $activity

set macros [get_cells -filter "ref_name == fakeregfile_128x64"]
if {[llength $macros] != 11} { error "[llength $macros] register-file macros, not 11" }
set enables {}
set buses {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in {ren_in wen_in}} { lappend enables $pin } elseif {$name ni {rclk wclk}} { lappend buses $pin }
}

# Full macro activity: half the bits of a net toggle in every cycle, as random data would. Densities are per
# second, as in the sign-off's activity file. A raised net gets the new rate on its driver and on every load,
# so that each cell's internal power sees it too.
set full_density [expr {0.5 / ($period_ns * 1e-9)}]
proc net_pins {pin} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin]]
}
# Asking the tool for a pin's activity would propagate the whole design's anew after each change.
proc workload_density {pin} {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} { return [lindex $::so::activity($name) 0] }
    return 0
}
proc raise_net {pin density duty} {
    foreach other [net_pins $pin] {
        if {[workload_density $other] < $density} { sta::set_power_pin_activity $other $density $duty }
    }
}

# Input cones back to their launching registers
set cone_cells 0
if {$case eq "cone"} {
    foreach cell [get_fanin -to [concat $enables $buses] -flat -only_cells] {
        if {[get_property $cell ref_name] eq "fakeregfile_128x64"} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] { raise_net $pin $full_density 0.5 }
        incr cone_cells
    }
}
puts "macro_ir: $cone_cells cells of the macro input cones, launching registers included, set to full activity"

# Macro address, data and mask nets
if {$case in {inputs cone}} {
    foreach pin $buses { raise_net $pin $full_density 0.5 }

    # An enable that is high in every cycle no longer toggles.
    foreach pin $enables {
        foreach other [net_pins $pin] { sta::set_power_pin_activity $other 0 1 }
    }
    puts "macro_ir: [llength $buses] macro address, data and mask nets and [llength $enables] enables set to full activity"
}

# Power by group
set cell_w {0 0 0 0}
set macro_pins_w 0
set table [open $work/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set powers [sta::instance_power $inst [sta::cmd_scene]]
    set cell [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $cell {*}$powers] \t]
    if {$cell eq "fakeregfile_128x64"} {
        set macro_pins_w [expr {$macro_pins_w + [lindex $powers 3]}]
        continue
    }
    set cell_w [lmap sum $cell_w value $powers { expr {$sum + $value} }]
}
close $table
set macro_w [expr {[llength $macros] * $macro_mw * 1e-3 + $macro_pins_w}]
lassign $cell_w internal_w switching_w leakage_w total_cell_w
puts [format "macro_ir: %s power %.3f mW: cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), macros %.3f mW" \
    $case [expr {($total_cell_w + $macro_w) * 1e3}] [expr {$total_cell_w * 1e3}] [expr {$internal_w * 1e3}] \
    [expr {$switching_w * 1e3}] [expr {$leakage_w * 1e3}] [expr {$macro_w * 1e3}]]

# Each macro draws its counted power beside what its pins switch.
foreach macro $macros {
    set pin_w [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$macro_mw * 1e-3 + $pin_w}]
}

# The kit gives M8 and M9 no sheet resistance, so they take M7's, and the V8 cut's for V9.
set tech [ord::get_db_tech]
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
    if {[[$tech findLayer $layer] getResistance] == 0} {
        [$tech findLayer $layer] setResistance [[$tech findLayer $like] getResistance]
    }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail $rails {
    set net [$block findNet $rail]

    # The grid's own pins would feed it over every M9 strap, so they become plain wires.
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    set m9 [$tech findLayer M9]
    foreach point [dict get $sources $rail] {
        lassign [regexp -all -inline {[0-9.]+} [string range $point 5 end]] x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        odb::dbBox_create $pin $m9 [expr {$x - $units}] [expr {$y - $units}] [expr {$x + $units}] [expr {$y + $units}]
    }
    $pin setPlacementStatus FIRM
    puts "macro_ir: $rail fed at [llength [dict get $sources $rail]] points"

    analyze_power_grid -net $rail -voltage_file $work/$rail.voltage.csv

    # Worst drop over the instance pins
    set worst 0
    set place ""
    set file [open $work/$rail.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$rail eq "VSS" ? $volts : $supply_volts - $volts}]
        if {$drop > $worst} { set worst $drop; set place "$inst ($x, $y)" }
    }
    close $file
    puts [format "macro_ir: %s %s drop %.2f mV, %.3f %% of %.2f V, at %s; at 1.25 times the power %.3f %%" \
        $case $rail [expr {$worst * 1e3}] [expr {100 * $worst / $supply_volts}] $supply_volts $place \
        [expr {125 * $worst / $supply_volts}]]
}
