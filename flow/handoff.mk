# Hand-off folder for the chip integrator, and the integrator's own checks on it
# Everything comes from FLOW_BUILD, so that a copy of a routed run can stand in for the flow's build folder.

HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= build/handoff_checks
HANDOFF_CORNERS = $(VIEW_CORNERS)
HANDOFF_INPUTS = $(VIEW_FILES) $(VIEW_LOGS)/views_check.log $(VIEWS)/model/keelung_bpu_func.sdc $(VIEWS)/handoff.sha \
	signoff/keelung_bpu_bumps.toml \
	models/fakeregfile_128x64.sv doc/integration.rst doc/test.rst \
	scripts/handoff_test_description.py scripts/handoff_power_map.py scripts/handoff_manifest.py scripts/cell_models.py \
	rtl/bpu_pkg.sv rtl/bpu_tap.sv rtl/bpu_bist.sv

.PHONY: handoff handoff-place handoff-place-bad handoff-test handoff-test-bad handoff-lib-check handoff-lib-check-bad

handoff: $(HANDOFF)/keelung_bpu_manifest.tsv

$(VIEWS)/model/keelung_bpu_func.sdc: $(VIEWS)/keelung_bpu_func.sdc

# The chain description and the bump feed points come with the run. They are stamped by content, since a rule
# on them would ask make to rebuild the stages that wrote them.
$(VIEWS)/handoff.sha: FORCE
	$(call stamp,$(FLOW_BUILD)/scan_chains.json $(FLOW_BUILD)/keelung_bpu_bumps.toml)

# The folder is written afresh each time, so that it holds nothing but what the manifest lists.
$(HANDOFF)/keelung_bpu_manifest.tsv: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/model $(HANDOFF)/power $(HANDOFF)/test $(HANDOFF)/sim $(HANDOFF)/doc
	cp $(VIEW_FILES) $(HANDOFF)/
	cp $(VIEWS)/model/keelung_bpu_func.sdc $(HANDOFF)/model/
	cp $(FLOW_BUILD)/keelung_bpu_bumps.toml $(HANDOFF)/power/
	python3 scripts/handoff_power_map.py $(FLOW_BUILD)/keelung_bpu_bumps.toml signoff/keelung_bpu_bumps.toml \
		$(VIEWS)/keelung_bpu.lef $(HANDOFF)/power/keelung_bpu_power.json
	python3 scripts/handoff_test_description.py $(VIEWS)/keelung_bpu.v $(FLOW_BUILD)/scan_chains.json $(HANDOFF)/test
	python3 scripts/cell_models.py $(VIEWS)/keelung_bpu.v $(HANDOFF)/sim/keelung_bpu_cells.v
	cp models/fakeregfile_128x64.sv $(HANDOFF)/sim/
	cp doc/integration.rst doc/test.rst $(HANDOFF)/doc/
	python3 scripts/handoff_manifest.py $(HANDOFF)

# Parent placement around a stand-in of the tag array, and the same with the stand-in moved onto the L
handoff-place: $(HANDOFF)/keelung_bpu_manifest.tsv
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK)/place openroad -no_init -threads $(FLOW_THREADS) -exit tests/handoff_place.tcl \
		> $(HANDOFF_WORK)/place.log 2>&1; status=$$?; grep "^handoff_place:" $(HANDOFF_WORK)/place.log; exit $$status

handoff-place-bad: $(HANDOFF)/keelung_bpu_manifest.tsv
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK)/place_bad TAG_SHIFT="-20 0" openroad -no_init -threads $(FLOW_THREADS) -exit \
		tests/handoff_place.tcl > $(HANDOFF_WORK)/place_bad.log 2>&1; \
		grep "^handoff_place:" $(HANDOFF_WORK)/place_bad.log; \
		grep -q "^handoff_place: FAIL u_tag overlaps the L of u_bpu" $(HANDOFF_WORK)/place_bad.log \
		&& grep -q "^handoff_place: FAIL$$" $(HANDOFF_WORK)/place_bad.log
	@echo "handoff-place-bad: the stand-in on the L failed as planted"

# Integrator's test run: scan shift through every chain, BIST through the TAP, and a planted stuck bit
handoff-test: $(HANDOFF)/keelung_bpu_manifest.tsv
	python3 scripts/handoff_test.py $(HANDOFF) --work $(HANDOFF_WORK)/test

# The same run on a chain description that lost a flop, and on a TAP description with another IDCODE
handoff-test-bad: $(HANDOFF)/keelung_bpu_manifest.tsv
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_test.py $(HANDOFF) --work $(HANDOFF_WORK)/test_dropped_flop \
		--scan-edit tests/cases/handoff_scan_dropped_flop.json > $(HANDOFF_WORK)/test_dropped_flop.log; \
		cat $(HANDOFF_WORK)/test_dropped_flop.log; \
		grep -q "^handoff_test: scan_shift: chain 9 .* wrong bits" $(HANDOFF_WORK)/test_dropped_flop.log \
		&& grep -q "^handoff_test: FAIL$$" $(HANDOFF_WORK)/test_dropped_flop.log
	python3 scripts/handoff_test.py $(HANDOFF) --work $(HANDOFF_WORK)/test_idcode \
		--tap-edit tests/cases/handoff_tap_bad_idcode.json > $(HANDOFF_WORK)/test_idcode.log; \
		cat $(HANDOFF_WORK)/test_idcode.log; \
		grep -q "^handoff_test: bist_tap: IDCODE reads 14b42001, expected 14b42003" $(HANDOFF_WORK)/test_idcode.log \
		&& grep -q "^handoff_test: FAIL$$" $(HANDOFF_WORK)/test_idcode.log
	@echo "handoff-test-bad: every bad description failed for its planted reason"

# Timing models against the block, each corner and each side in a session of its own
HANDOFF_LIB_RUN = sta -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff_lib_check.tcl

# One side at one corner (corner, side, result path without suffix, model overrides), and the comparison of
# both sides (corner, block result, model result, late model, log)
handoff_lib_side = HANDOFF=$(HANDOFF) CORNER=$(1) SIDE=$(2) RESULT=$(3).txt $(4) $(HANDOFF_LIB_RUN) > $(3).log 2>&1
handoff_lib_compare = python3 scripts/handoff_lib_compare.py $(1) $(2).txt $(3).txt $(4) > $(5); cat $(5)

handoff-lib-check: $(HANDOFF)/keelung_bpu_manifest.tsv
	@mkdir -p $(HANDOFF_WORK)/lib_check
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		for side in block model; do \
			$(call handoff_lib_side,$$corner,$$side,$(HANDOFF_WORK)/lib_check/$${corner}_$$side) || status=1; \
		done; \
		python3 scripts/handoff_lib_compare.py $$corner $(HANDOFF_WORK)/lib_check/$${corner}_block.txt \
			$(HANDOFF_WORK)/lib_check/$${corner}_model.txt $(HANDOFF)/keelung_bpu_func_$$corner.lib || status=1; \
	done; \
	exit $$status

# The slow model read against the block at the fast corner, the late model standing in for the early one, and
# late models written from latest delays moved before and after the tool's arcs
HANDOFF_LIB_BAD = $(HANDOFF_WORK)/lib_check_bad

handoff-lib-check-bad: $(HANDOFF)/keelung_bpu_manifest.tsv
	@mkdir -p $(HANDOFF_LIB_BAD)
	$(call handoff_lib_side,fast,block,$(HANDOFF_LIB_BAD)/fast_block)
	$(call handoff_lib_side,fast,model,$(HANDOFF_LIB_BAD)/fast_model,MODEL=$(HANDOFF)/keelung_bpu_func_slow.lib)
	$(call handoff_lib_compare,fast,$(HANDOFF_LIB_BAD)/fast_block,$(HANDOFF_LIB_BAD)/fast_model,$(HANDOFF)/keelung_bpu_func_slow.lib,$(HANDOFF_LIB_BAD)/compare.log); \
		grep -q "cache_in .*setup.*FAIL$$" $(HANDOFF_LIB_BAD)/compare.log && grep -q "^handoff_lib_compare: fast: FAIL$$" $(HANDOFF_LIB_BAD)/compare.log
	@echo "handoff-lib-check-bad: the slow model failed against the fast block as planted"
	$(call handoff_lib_side,slow,block,$(HANDOFF_LIB_BAD)/slow_block)
	$(call handoff_lib_side,slow,model,$(HANDOFF_LIB_BAD)/slow_late_model,EARLY=$(HANDOFF)/keelung_bpu_func_slow.lib)
	$(call handoff_lib_compare,slow,$(HANDOFF_LIB_BAD)/slow_block,$(HANDOFF_LIB_BAD)/slow_late_model,$(HANDOFF)/keelung_bpu_func_slow.lib,$(HANDOFF_LIB_BAD)/compare_late_as_early.log); \
		grep -q "decode_out .*hold.*FAIL$$" $(HANDOFF_LIB_BAD)/compare_late_as_early.log \
		&& grep -q "^handoff_lib_compare: slow: FAIL$$" $(HANDOFF_LIB_BAD)/compare_late_as_early.log
	@echo "handoff-lib-check-bad: the late arcs read as early ones failed on output hold as planted"
	for shift in -10 60; do \
		awk -F '\t' -v shift=$$shift 'BEGIN { OFS = "\t" } NR > 1 && $$5 == "max" { $$7 += shift } { print }' \
			$(VIEWS)/keelung_bpu_func_slow_arrivals.tsv > $(HANDOFF_LIB_BAD)/slow_arrivals_$${shift}ps.tsv; \
		python3 scripts/output_arcs.py late $(VIEWS)/model/keelung_bpu_func_slow.lib $(HANDOFF_LIB_BAD)/slow_arrivals_$${shift}ps.tsv \
			$(HANDOFF_LIB_BAD)/slow_late_$${shift}ps.lib > $(HANDOFF_LIB_BAD)/output_arcs_$${shift}ps.log 2>&1; status=$$?; \
		cat $(HANDOFF_LIB_BAD)/output_arcs_$${shift}ps.log; \
		test $$status -ne 0 && grep -q "^output_arcs: .* latest path .* tool's model" $(HANDOFF_LIB_BAD)/output_arcs_$${shift}ps.log || exit 1; \
	done
	@echo "handoff-lib-check-bad: latest delays moved 10 ps before and 60 ps after the tool's arcs stopped the late model as planted"
