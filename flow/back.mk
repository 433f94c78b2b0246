# Back half of the flow: scan stitching, clock trees, timing repair, routing and the final views.
# Stamps work as in flow.mk: a stage reruns only when the content of its inputs changes.

BACK_STAGES = flow/stages/corners.tcl flow/stages/mode_timing.tcl flow/stages/route_layers.tcl

# Detailed routing scales further than the other stages.
FLOW_ROUTE_THREADS ?= $(FLOW_THREADS)
ROUTE_RUN = FLOW_DB=$(abspath $(FLOW_DB)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(TIMED) openroad -no_init -threads $(FLOW_ROUTE_THREADS) -exit

# Slack of every mode at both corners on one stage's database
define mode_timing
	for mode in func shift bist; do \
		FLOW_MODE=$$mode FLOW_STAGE=$(1) FLOW_DB=$(abspath $(FLOW_DB)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
			openroad -no_init -threads $(FLOW_THREADS) -exit flow/stages/mode_timing.tcl \
			> $(FLOW_LOGS)/$(1)_timing_$$mode.log 2>&1 || exit 1; \
		grep "^timing:" $(FLOW_LOGS)/$(1)_timing_$$mode.log; \
	done
endef

.PHONY: flow-cts flow-stitch flow-repair flow-route flow-eco flow-clock flow-final flow-scan-check

flow-cts: $(FLOW_DB)/8_cts.odb
flow-stitch: $(FLOW_DB)/9_stitch.odb
flow-repair: $(FLOW_DB)/10_repair.odb
flow-route: $(FLOW_DB)/11_route.odb
flow-eco: $(FLOW_DB)/12_eco.odb
flow-clock: $(FLOW_DB)/12_vt_eco.odb
flow-final: $(FLOW_DB)/final.odb

$(FLOW_STAMPS)/cts.sha: $(FLOW_DB)/7_place.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/place.sha flow/stages/cts.tcl $(BACK_STAGES) $(wildcard flow/sdc/*.sdc))
$(FLOW_STAMPS)/stitch.sha: $(FLOW_DB)/8_cts.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/cts.sha flow/stages/scan_stitch.tcl)
$(FLOW_STAMPS)/repair.sha: $(FLOW_DB)/9_stitch.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/stitch.sha flow/stages/repair.tcl)
$(FLOW_STAMPS)/route.sha: $(FLOW_DB)/10_repair.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/repair.sha flow/stages/route.tcl)
$(FLOW_STAMPS)/eco.sha: $(FLOW_DB)/11_route.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/route.sha flow/stages/eco.tcl flow/stages/route_again.tcl)
$(FLOW_STAMPS)/clock.sha: $(FLOW_DB)/12_eco.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/eco.sha flow/stages/clock_eco.tcl flow/stages/route_again.tcl)
$(FLOW_STAMPS)/clock_hold.sha: $(FLOW_DB)/12_clock.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/clock.sha flow/stages/eco.tcl scripts/clock_slew.tcl flow/stages/route_again.tcl)
$(FLOW_STAMPS)/vt_eco.sha: $(FLOW_DB)/12_clock_hold.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/clock_hold.sha flow/stages/vt_eco.tcl)
$(FLOW_STAMPS)/finish.sha: $(FLOW_DB)/12_vt_eco.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/vt_eco.sha flow/stages/finish.tcl flow/stages/image.py)

# Clock trees
$(FLOW_DB)/8_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(OPENROAD_RUN) flow/stages/cts.tcl > $(FLOW_LOGS)/8_cts.log 2>&1 || (tail -20 $(FLOW_LOGS)/8_cts.log; exit 1)
	grep "^cts:" $(FLOW_LOGS)/8_cts.log

# Scan chains by clock-tree leaf, checked on the stitched database against their description
$(FLOW_DB)/9_stitch.odb: $(FLOW_STAMPS)/stitch.sha
	$(OPENROAD_RUN) flow/stages/scan_stitch.tcl > $(FLOW_LOGS)/9_stitch.log 2>&1 || (tail -20 $(FLOW_LOGS)/9_stitch.log; exit 1)
	grep "^scan: [0-9]" $(FLOW_LOGS)/9_stitch.log
	openroad -no_init -python -exit scripts/check_scan.py $@ $(FLOW_BUILD)/scan_chains.json > $(FLOW_LOGS)/9_scan_check.log 2>&1 \
		|| (grep -E "^(FAIL|scan:)" $(FLOW_LOGS)/9_scan_check.log; rm -f $@; exit 1)

# Setup repair at both corners. Hold is repaired on the global route and on extracted parasitics.
$(FLOW_DB)/10_repair.odb: $(FLOW_STAMPS)/repair.sha
	$(OPENROAD_RUN) flow/stages/repair.tcl > $(FLOW_LOGS)/10_repair.log 2>&1 || (tail -20 $(FLOW_LOGS)/10_repair.log; exit 1)
	grep "^repair:" $(FLOW_LOGS)/10_repair.log
	$(call mode_timing,10_repair)

# Routing and fill
$(FLOW_DB)/11_route.odb: $(FLOW_STAMPS)/route.sha
	$(ROUTE_RUN) flow/stages/route.tcl > $(FLOW_LOGS)/11_route.log 2>&1 || (grep -E "rror|route:" $(FLOW_LOGS)/11_route.log | tail -20; exit 1)
	grep -E "^route:|^Total |GRT-0018" $(FLOW_LOGS)/11_route.log
	$(call mode_timing,11_route)

# Repair on extracted parasitics, each round routed again and filled: hold under the shift constraints,
# the only ones that time clk and ring_clk together, then setup and hold under the flow's. Each round
# routes every net again, which moves slack by some ps, so the flow's round comes last and both keep a margin.
# Every round up to the clock leaf split routes with 5 passes of the detailed router, and the last round
# (12_clock_hold) always routes every net again with 20 (eco.tcl).
ECO_RUN = $(ROUTE_RUN) flow/stages/eco.tcl
$(FLOW_DB)/12_eco.odb: $(FLOW_STAMPS)/eco.sha
	FLOW_ECO_IN=11_route FLOW_ECO_OUT=12_eco_shift FLOW_ECO_ROUTE_PASSES=5 FLOW_ECO_MODE=shift FLOW_ECO_SETUP=0 FLOW_ECO_HOLD_MARGIN=10 $(ECO_RUN) \
		> $(FLOW_LOGS)/12_eco_shift.log 2>&1 || (grep -E "rror|eco:" $(FLOW_LOGS)/12_eco_shift.log | tail -20; exit 1)
	grep "^eco:" $(FLOW_LOGS)/12_eco_shift.log
	FLOW_ECO_IN=12_eco_shift FLOW_ECO_OUT=12_eco FLOW_ECO_ROUTE_PASSES=5 FLOW_ECO_MODE=flow FLOW_ECO_SETUP=1 FLOW_ECO_HOLD_MARGIN=5 $(ECO_RUN) \
		> $(FLOW_LOGS)/12_eco_flow.log 2>&1 || (grep -E "rror|eco:" $(FLOW_LOGS)/12_eco_flow.log | tail -20; rm -f $@; exit 1)
	grep "^eco:" $(FLOW_LOGS)/12_eco_flow.log
	$(call mode_timing,12_eco)

# Clock leaves over 55 ps at TT on the routed block get a second driver, and every net is routed again
# (clock_eco.tcl). A last round of eco.tcl under the flow's constraints then repairs setup and hold on that
# extraction and routes with 20 passes, and the worst register clock slew at TT is read on its extraction
# (scripts/clock_slew.tcl, as make clock-slew reads sign-off's parasitics). This last round takes the place
# of a second setup round before the split: in run r19 that round's router stopped with DRT-0206
# (flow/stages/route_again.tcl), and each round of 5 passes costs about 15 minutes.
$(FLOW_DB)/12_clock.odb: $(FLOW_STAMPS)/clock.sha
	FLOW_ECO_ROUTE_PASSES=5 $(ROUTE_RUN) flow/stages/clock_eco.tcl > $(FLOW_LOGS)/12_clock.log 2>&1 \
		|| (grep -E "rror|clock_eco:" $(FLOW_LOGS)/12_clock.log | tail -20; rm -f $@; exit 1)
	grep "^clock_eco:" $(FLOW_LOGS)/12_clock.log
	$(call mode_timing,12_clock)

# The last round always routes every net again with 20 passes, so it always writes an extraction of its own.
$(FLOW_DB)/12_clock_hold.odb: $(FLOW_STAMPS)/clock_hold.sha | $(MACRO_VIEWS)
	rm -f $(FLOW_BUILD)/12_clock_hold_after.spef
	FLOW_ECO_IN=12_clock FLOW_ECO_OUT=12_clock_hold FLOW_ECO_ALWAYS_ROUTE=1 FLOW_ECO_MODE=flow FLOW_ECO_SETUP=1 FLOW_ECO_HOLD_MARGIN=5 $(ECO_RUN) \
		> $(FLOW_LOGS)/12_clock_hold.log 2>&1 || (grep -E "rror|eco:" $(FLOW_LOGS)/12_clock_hold.log | tail -20; rm -f $@; exit 1)
	grep "^eco:" $(FLOW_LOGS)/12_clock_hold.log
	$(call mode_timing,12_clock_hold)
	spef=$(FLOW_BUILD)/12_clock_hold_after.spef; test -f $$spef || spef=$(FLOW_BUILD)/12_clock_hold_before.spef; \
	SLEW_ODB=$@ SLEW_SPEF=$$spef SLEW_CORNER=TT SLEW_MODE=func \
		openroad -no_init -threads $(FLOW_THREADS) -exit scripts/clock_slew.tcl > $(FLOW_LOGS)/12_clock_hold_slew.log 2>&1 \
		|| (tail -5 $(FLOW_LOGS)/12_clock_hold_slew.log; rm -f $@; exit 1)
	grep "^clock_slew:" $(FLOW_LOGS)/12_clock_hold_slew.log

# Vt swaps on the worst setup paths of the routed block, with no reroute (vt_eco.tcl)
$(FLOW_DB)/12_vt_eco.odb: $(FLOW_STAMPS)/vt_eco.sha | $(MACRO_VIEWS)
	$(OPENROAD_RUN) flow/stages/vt_eco.tcl > $(FLOW_LOGS)/12_vt_eco.log 2>&1 \
		|| (grep -E "rror|vt_eco:" $(FLOW_LOGS)/12_vt_eco.log | tail -20; rm -f $@; exit 1)
	grep "^vt_eco:" $(FLOW_LOGS)/12_vt_eco.log
	$(call mode_timing,12_vt_eco)

# Final database, DEF, netlist, GDS and picture
$(FLOW_DB)/final.odb: $(FLOW_STAMPS)/finish.sha
	$(OPENROAD_RUN) flow/stages/finish.tcl > $(FLOW_LOGS)/13_finish.log 2>&1 \
		|| (grep -E "rror|finish:" $(FLOW_LOGS)/13_finish.log | tail -20; rm -f $@; exit 1)
	grep -E "^finish:|ERROR" $(FLOW_LOGS)/13_finish.log
	$(TIMED) klayout -zz -r flow/stages/image.py -rd def_file=$(FLOW_DB)/final.def -rd png_file=$(FLOW_BUILD)/keelung_bpu_routed.png \
		-rd wires=1 > $(FLOW_LOGS)/13_image.log 2>&1 || (tail -5 $(FLOW_LOGS)/13_image.log; exit 1)
	openroad -no_init -python -exit scripts/check_scan.py $@ $(FLOW_BUILD)/scan_chains.json > $(FLOW_LOGS)/13_scan_check.log 2>&1 \
		|| (grep -E "^(FAIL|scan:)" $(FLOW_LOGS)/13_scan_check.log; exit 1)
	grep "^scan:" $(FLOW_LOGS)/13_scan_check.log

flow-scan-check: $(FLOW_DB)/final.odb
	openroad -no_init -python -exit scripts/check_scan.py $< $(FLOW_BUILD)/scan_chains.json
