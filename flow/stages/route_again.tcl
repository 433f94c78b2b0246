# Detailed route of every signal net from its guide, for the rounds on extracted parasitics (eco.tcl and
# clock_eco.tcl): every signal wire is destroyed first, and the router works from the guides of the round's
# incremental global route.
#
# A router error stops the stage. In run r19 the router stopped in pass 1 of a second repair round under the
# flow's constraints with DRT-0206 (checkConnectivity) on the port net ic_ptr_addr[5], whose M4 pin ends on
# the notch edge by the inner corner; the round had not touched that net or its buffer. A retry in the same
# session, with every wire destroyed and a new global route from the start, routed to 4,393 markers in 5
# passes where the rounds before had reached 77 to 141, so the retry was taken out again.
proc route_every_net {report passes} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
}
