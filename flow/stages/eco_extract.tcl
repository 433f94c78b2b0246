# Extraction of one database of the ECO in a session of its own, and its timing under the flow's constraints:
# ECO_EXTRACT_DB is read, ECO_EXTRACT_SPEF written, and the worst slacks are logged under ECO_EXTRACT_TAG.
# Extraction rewrites the wires in memory and drops the router's patches (the release's eco.tcl writes its
# database before extracting for that reason). On release 1.1's final database with two nets' wires removed,
# the detailed router's first pass met 4 markers, and 828,467 by a third of it after an extraction in the same
# session; a trial of the ECO that extracted in the session of its edits left 8,231 untouched nets broken.

source flow/stages/corners.tcl
read_db $::env(ECO_EXTRACT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
read_spef -corner slow $::env(ECO_EXTRACT_SPEF)
read_spef -corner fast $::env(ECO_EXTRACT_SPEF)
set ::clock_tree_built 1
read_sdc flow/sdc/keelung_bpu_flow.sdc
set_propagated_clock [all_clocks]
report_corners eco_freeze $::env(ECO_EXTRACT_TAG)
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
