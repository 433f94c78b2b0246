# Table-freeze ECO of release 1.1 (release 1.2): the frozen RTL, bench and model with the patches under eco/,
# as a copy under build/, and the bench, coverage and mutants of that copy through its own configuration.
# It edits release 1.1's routed database, which the current layout replaces, so the Makefile no longer
# includes it: it runs at commit b1dea31 (README, Releases).

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/keelung_bpu_freeze.toml

.PHONY: eco-src eco-function
eco-src: $(ECO_BUILD)/design.json

$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv model/*.py models/* tests/cases/*)) design.json $(ECO_PATCHES) \
		scripts/eco_design.py)

# The copy is made afresh from the frozen files, and the patched model writes the bench's cases into it.
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model models tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_BUILD)/design.json.new
	mv $(ECO_BUILD)/design.json.new $(ECO_BUILD)/design.json

# Bench, design rules, coverage and mutants on the patched RTL
eco-function: views $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/freeze_function

# Synthesis of the patched copy with the frozen flow's settings
ECO_FLOW = $(ECO_BUILD)/flow
ECO_DB = $(ECO_FLOW)/db
ECO_LOGS = $(ECO_FLOW)/logs
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_ORFS = $(abspath $(ECO_FLOW)/orfs)
ECO_SYNTH = $(ECO_ORFS)/results/asap7/keelung_bpu/base/1_2_yosys.v
ECO_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
	OA_$(vt)VT_TT_nldm_211120.lib.gz SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FREEZE_RUN = FLOW_DB=$(abspath $(ECO_DB)) FLOW_BUILD=$(abspath $(ECO_FLOW)) openroad -no_init -exit

.PHONY: eco-flow
eco-flow: $(ECO_DB)/final.odb

$(ECO_STAMPS)/synth.sha: $(ECO_BUILD)/design.json FORCE
	$(call stamp,$(ECO_SRC)/rtl/*.sv flow/config.mk flow/flow.mk)

$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LOGS)
	TMPDIR=/tmp make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS) \
		FLOW_RTL="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | tr '\n' ' ')" NUM_CORES=$(FLOW_THREADS) \
		DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" clean_synth synth > $(ECO_LOGS)/1_synth.log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/1_synth.log; exit 1)
	grep -E "Chip area|cells$$" $(ECO_ORFS)/reports/asap7/keelung_bpu/base/synth_stat.txt | head -4

# The logic difference against release 1.1's synthesis, as edits of its routed database. It reads the two
# netlists only (release 1.1's comes with its synthesis stage), so a new routed database of the release does
# not make it again; the stages that read the database hash it (eco.sha).
$(ECO_FLOW)/eco_patch.tcl: $(ECO_SYNTH) $(FLOW_DB)/1_synth.odb scripts/eco_diff.py
	python3 scripts/eco_diff.py $(ORFS_RESULTS)/1_2_yosys.v $(ECO_SYNTH) $@.new $(ECO_FLOW)/eco_diff.json $(ECO_LIBERTY) \
		| tee $(ECO_LOGS)/eco_diff.log
	mv $@.new $@

# The script's own check of its edits, seen to fail: the first register pin's reconnection left out must stop it
.PHONY: eco-diff-bad
eco-diff-bad: $(ECO_SYNTH) $(FLOW_DB)/1_synth.odb
	@mkdir -p $(ECO_FLOW)/bad
	if ECO_DIFF_SPOIL=1 python3 scripts/eco_diff.py $(ORFS_RESULTS)/1_2_yosys.v $(ECO_SYNTH) $(ECO_FLOW)/bad/eco_patch.tcl \
		$(ECO_FLOW)/bad/eco_diff.json $(ECO_LIBERTY) > $(ECO_LOGS)/eco_diff_bad.log 2>&1; then \
		echo "eco-diff-bad: the spoiled edits passed the check"; exit 1; fi
	grep -E "SPOIL|differs from the patched one|not proved equal" $(ECO_LOGS)/eco_diff_bad.log

# eco_spef.py's own check, seen to fail: a net name without an extraction must stop it
.PHONY: eco-spef-bad
eco-spef-bad: $(ECO_FLOW)/eco_before.spef
	@mkdir -p $(ECO_FLOW)/bad
	printf '%s\n' eco_spef_no_such_net > $(ECO_FLOW)/bad/eco_spef_names.txt
	if python3 flow/stages/eco_spef.py $< $(ECO_FLOW)/bad/eco_spef_names.txt $(ECO_FLOW)/bad/eco_view.spef \
		> $(ECO_LOGS)/eco_spef_bad.log 2>&1; then echo "eco-spef-bad: a missing net passed"; exit 1; fi
	cat $(ECO_LOGS)/eco_spef_bad.log

# The ECO on release 1.1's final database in phases, each database extracted in a session of its own
# (flow/stages/eco_extract.tcl): the edits with their repair and route, then two repair rounds, each on the
# extraction of the route before it. The bump feed points and the chain description do not change, so they come with it.
$(ECO_STAMPS)/eco.sha: $(ECO_FLOW)/eco_patch.tcl FORCE
	$(call stamp,$(FLOW_DB)/final.odb $(ECO_FLOW)/eco_patch.tcl flow/stages/eco_freeze.tcl flow/stages/eco_spef.py flow/stages/eco_extract.tcl \
		$(BACK_STAGES))

ECO_EXTRACT = $(FREEZE_RUN) -threads $(FLOW_THREADS) flow/stages/eco_extract.tcl

$(ECO_FLOW)/eco_before.spef: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_DB) $(ECO_LOGS)
	ECO_EXTRACT_DB=$(abspath $(FLOW_DB))/final.odb ECO_EXTRACT_SPEF=$(abspath $@) ECO_EXTRACT_TAG=before $(ECO_EXTRACT) \
		> $(ECO_LOGS)/eco_before.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_before.log; rm -f $@; exit 1)
	grep "^eco_freeze:" $(ECO_LOGS)/eco_before.log

$(ECO_DB)/eco_routed.odb: $(ECO_FLOW)/eco_before.spef
	ECO_PHASE=edit ECO_START=$(abspath $(FLOW_DB))/final.odb ECO_PATCH=$(abspath $(ECO_FLOW))/eco_patch.tcl ECO_LOG=$(abspath $(ECO_LOGS))/eco_edit.log \
		$(FREEZE_RUN) -threads $(FLOW_ROUTE_THREADS) flow/stages/eco_freeze.tcl > $(ECO_LOGS)/eco_edit.log 2>&1 \
		|| (grep -E "rror|eco_freeze:" $(ECO_LOGS)/eco_edit.log | tail -20; rm -f $@; exit 1)
	grep "^eco_freeze:" $(ECO_LOGS)/eco_edit.log

$(ECO_FLOW)/eco_routed.spef: $(ECO_DB)/eco_routed.odb
	ECO_EXTRACT_DB=$(abspath $<) ECO_EXTRACT_SPEF=$(abspath $@) ECO_EXTRACT_TAG=routed $(ECO_EXTRACT) \
		> $(ECO_LOGS)/eco_routed.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_routed.log; rm -f $@; exit 1)
	grep "^eco_freeze:" $(ECO_LOGS)/eco_routed.log

# Two repair rounds, each on the extraction of the route before it
$(ECO_DB)/eco_post1.odb: $(ECO_FLOW)/eco_routed.spef
	ECO_PHASE=post ECO_POST_IN=routed ECO_POST_OUT=post1 ECO_LOG=$(abspath $(ECO_LOGS))/eco_post1.log $(FREEZE_RUN) -threads $(FLOW_ROUTE_THREADS) flow/stages/eco_freeze.tcl \
		> $(ECO_LOGS)/eco_post1.log 2>&1 || (grep -E "rror|eco_freeze:" $(ECO_LOGS)/eco_post1.log | tail -20; rm -f $@; exit 1)
	grep "^eco_freeze:" $(ECO_LOGS)/eco_post1.log

$(ECO_FLOW)/eco_post1.spef: $(ECO_DB)/eco_post1.odb
	ECO_EXTRACT_DB=$(abspath $<) ECO_EXTRACT_SPEF=$(abspath $@) ECO_EXTRACT_TAG=post1 $(ECO_EXTRACT) \
		> $(ECO_LOGS)/eco_post1_extract.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_post1_extract.log; rm -f $@; exit 1)
	grep "^eco_freeze:" $(ECO_LOGS)/eco_post1_extract.log

$(ECO_DB)/eco.odb: $(ECO_FLOW)/eco_post1.spef
	ECO_PHASE=post ECO_POST_IN=post1 ECO_POST_OUT=eco ECO_LOG=$(abspath $(ECO_LOGS))/eco_post.log $(FREEZE_RUN) -threads $(FLOW_ROUTE_THREADS) flow/stages/eco_freeze.tcl \
		> $(ECO_LOGS)/eco_post.log 2>&1 || (grep -E "rror|eco_freeze:" $(ECO_LOGS)/eco_post.log | tail -20; rm -f $@; exit 1)
	grep "^eco_freeze:" $(ECO_LOGS)/eco_post.log
	ECO_EXTRACT_DB=$(abspath $@) ECO_EXTRACT_SPEF=$(abspath $(ECO_FLOW))/eco_after.spef ECO_EXTRACT_TAG=after $(ECO_EXTRACT) \
		> $(ECO_LOGS)/eco_after.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_after.log; rm -f $@; exit 1)
	grep "^eco_freeze:" $(ECO_LOGS)/eco_after.log
	cp $(FLOW_BUILD)/keelung_bpu_bumps.toml $(FLOW_BUILD)/scan_chains.json $(ECO_FLOW)/

$(ECO_DB)/final.odb: $(ECO_DB)/eco.odb flow/stages/eco_finish.tcl
	$(FREEZE_RUN) -threads $(FLOW_THREADS) flow/stages/eco_finish.tcl > $(ECO_LOGS)/13_finish.log 2>&1 \
		|| (grep -E "rror|finish:" $(ECO_LOGS)/13_finish.log | tail -20; rm -f $@; exit 1)
	grep -E "^finish:|ERROR" $(ECO_LOGS)/13_finish.log
	klayout -zz -r flow/stages/eco_image.py -rd def_file=$(ECO_DB)/final.def -rd cells_file=$(ECO_FLOW)/eco_cells.txt \
		-rd png_file=$(ECO_FLOW)/keelung_bpu_eco.png > $(ECO_LOGS)/13_image.log 2>&1 || (grep -v "^Warning" $(ECO_LOGS)/13_image.log | tail -5; exit 1)
	grep "^eco_image:" $(ECO_LOGS)/13_image.log

# Views, sign-off, own scripts and hand-off of the ECO's block, each in the ECO's own folders
ECO_MAKE = $(MAKE) -f flow/eco_block.mk FLOW_THREADS=$(FLOW_THREADS)

.PHONY: eco-signoff
eco-signoff: views $(ECO_DB)/final.odb $(ECO_BUILD)/design.json
	status=0; \
	$(ECO_MAKE) flow-views || status=1; \
	signoff run $(ECO_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/freeze || status=1; \
	openroad -no_init -python -exit scripts/check_floorplan.py $(ECO_DB)/final.odb || status=1; \
	$(ECO_MAKE) -k scan-shift four-state-netlist vt-mix bist-tap handoff handoff-place handoff-test handoff-lib-check || status=1; \
	$(MAKE) eco-diff-bad eco-spef-bad || status=1; \
	exit $$status
