# Eleven register-file macros, placed by instance name around the notch's inner corner

read_db $::env(FLOW_DB)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

# Site grid in x and row grid in y, both from the die origin.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc put {pattern x y orientation} {
    set inst [find_macro $pattern]
    set x [snap_down $x 0.054]
    set y [snap_down $y 0.27]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro %-28s %-3s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Outline from the floorplan
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set margin 1.08
set corner_x [expr {$width / 2 - $margin}]
set corner_y [expr {$height / 2 - $margin}]

set macro_width 8.36
set macro_height 33.6
set lp_channel 12.0
set pin_channel 10.0
set back_gap 1.08

# The macro's pins are all on its left edge, so R0 faces left and MY faces right.
# Line predictor: 2 x 2 by the vertical notch edge, straddling the corner row, pins into a central channel.
# The right column's back stands 5.4 um from the notch edge. With 1.09 um there (run r19) the strip had no rows,
# so the pointer outputs' buffers sat in the corner channel, and their wires met the cache returns' wires
# in the strip's mouth, where the last route left 12 of its 19 markers.
set notch_strip 5.4
set right_x [expr {$width / 2 - $notch_strip - $macro_width}]
set left_x [expr {$right_x - $lp_channel - $macro_width}]
# The cluster stands 10 um above its symmetric place across the corner row, so the lower pair leaves
# 28 um of rows beneath it for the wires from the upright to the far leg. Over a macro only M6 runs horizontally.
set lp_raise 10.0
set upper_y [expr {$corner_y + $lp_raise}]
set lower_y [expr {$upper_y - $macro_height}]
put *u_lp_bank0* $left_x $upper_y MY
put *u_lp_bank1* $right_x $upper_y R0
put *u_lp_bank2* $left_x $lower_y MY
put *u_lp_bank3* $right_x $lower_y R0

# Local history: in the upright left of the cluster, pins toward the pointer register
set lht1_x [expr {$left_x - $pin_channel - $macro_width}]
set lht0_x [expr {$lht1_x - $pin_channel - $macro_width}]
put *u_lht1* $lht1_x $corner_y MY
put *u_lht0* $lht0_x $corner_y MY

# Counters: one row under the horizontal notch edge, global and chooser nearest the corner. Each pair stands
# face to face around a shared pin channel, since the write buffer drives the same write data and mask nets
# to both macros of a pair and the read logic takes both macros' data. In run r18 the pairs stood back to
# back with their pins on the far sides, and 150 to 200 of each macro's connections crossed the pair on M6.
# The local counters face right, toward the open end of the leg.
set corner_channel 12.0
set pair_channel 11.0
set row_y [expr {$corner_y - $macro_height}]
set x [expr {$corner_x + $corner_channel}]
put *u_gct0* $x $row_y MY
set x [expr {$x + $macro_width + $pair_channel}]
put *u_gct1* $x $row_y R0
set x [expr {$x + $macro_width + $back_gap}]
put *u_cht0* $x $row_y MY
set x [expr {$x + $macro_width + $pair_channel}]
put *u_cht1* $x $row_y R0
set x [expr {$x + $macro_width + $back_gap}]
put *u_lct* $x $row_y MY
if {$x + $macro_width + $pin_channel > $width - $margin} { error "counter row leaves no pin channel at the right edge" }

# Rows and taps
# Rows are cut 2 um around each macro, which is also the macros' placement halo.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

write_db $::env(FLOW_DB)/3_macros.odb
