# Extraction of one database of the ECO in a session of its own, and its timing under the flow's constraints:
# ECO_EXTRACT_DB is read, ECO_EXTRACT_SPEF written, and the worst slacks are logged under ECO_EXTRACT_TAG.
# Extraction rewrites the wires in memory and drops the router's patches (the release's eco.tcl writes its
# database before extracting for that reason). In the session of the ECO's edits it left 8,231 untouched
# nets broken for the detailed router (two million markers in its first pass), so the ECO extracts apart.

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
