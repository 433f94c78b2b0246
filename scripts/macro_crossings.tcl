# Connections that cross a macro: for each macro, the pins of other cells on its nets that lie beyond the
# macro's far edge from its pin edge, by pin bus. A report for reading placements, not a check.
# Usage: FLOW_DB_FILE=path.odb openroad -no_init -exit scripts/macro_crossings.tcl

read_db $::env(FLOW_DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set total 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set signal_pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend signal_pins $iterm }
    }
    set pin_x 0.0
    foreach iterm $signal_pins {
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    }
    set pin_x [expr {$pin_x / [llength $signal_pins]}]
    set facing_left [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0}]
    array unset crossings
    set count 0
    set connections 0
    foreach iterm $signal_pins {
        regsub {\[.*} [[$iterm getMTerm] getName] {} bus
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $inst} continue
            incr connections
            set other_box [[$other getInst] getBBox]
            set x [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}]
            if {($facing_left && $x > [$box xMax]) || (!$facing_left && $x < [$box xMin])} {
                incr crossings($bus)
                incr count
            }
        }
    }
    set total [expr {$total + $count}]
    set detail [join [lmap bus [lsort [array names crossings]] {format "%s %d" $bus $crossings($bus)}] ", "]
    puts [format "crossings: %-16s %-2s pins %-5s %4d of %4d connections  %s" [$inst getName] [$inst getOrient] \
        [expr {$facing_left ? "left" : "right"}] $count $connections $detail]
}
puts "crossings: $total in all"
