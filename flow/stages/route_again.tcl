# Detailed route of every signal net from its guide, for the rounds on extracted parasitics (eco.tcl and
# clock_eco.tcl). If the router stops with an error, every wire is destroyed, the block is routed globally
# from the start and the detailed route runs once more; a second error stops the stage. In run r19 the router
# stopped in pass 1 of 12_eco_last with DRT-0206 (checkConnectivity): the port net ic_ptr_addr[5], whose M4
# pin ends on the notch edge by the inner corner, came out of the pass with its pin not reached, on the guides
# of the round's incremental global route; the round's repair had not touched that net or its buffer.
proc destroy_signal_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc route_every_net {report passes} {
    destroy_signal_wires
    if {[catch {detailed_route -output_drc $report -droute_end_iter $passes -verbose 1} message]} {
        puts "route_again: the detailed route stopped ($message); a new global route from the start"
        destroy_signal_wires
        global_route -verbose
        detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
        puts "route_again: routed again after a new global route"
    }
}
