# Keelung-BPU build: model cases, bench and sign-off checks, flow through placement

SIGNOFF_CONFIG = signoff/keelung_bpu.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: all views cases function early ci signoff clean
all: flow-place

include flow/flow.mk
include flow/views.mk
include flow/handoff.mk
include scripts/checks.mk

# Run-time views of the register-file macro at SS, TT and FF, scaled from the kit's typical view as the kit's
# own cells scale (scripts/macro_views.py; factors in build/views/macro_scale.txt)
views: $(MACRO_VIEWS)
$(MACRO_VIEWS) &: scripts/macro_views.py
	python3 scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM build/views

# Generated bench inputs (committed; this target remakes them)
cases:
	python3 model/gen_cases.py

# Bench, design rules, coverage and mutants on the RTL
function: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# One-line faults of the RTL that the bench must catch (tests/fault_probes.toml), and the script on an edit
# that changes no output, which it must report as a survivor
.PHONY: fault-probes fault-probes-bad
fault-probes:
	python3 scripts/fault_probes.py --work build/fault_probes

fault-probes-bad:
	mkdir -p build
	python3 scripts/fault_probes.py --probes tests/cases/fault_probes_bad.toml --work build/fault_probes_bad \
		> build/fault_probes_bad.log; cat build/fault_probes_bad.log; \
		grep -q "^fault_probes: comment_only survived" build/fault_probes_bad.log \
		&& grep -q "^fault_probes: FAIL$$" build/fault_probes_bad.log

# Constraints and taps on the placed database
early: views $(FLOW_DB)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DB)/7_place.odb --out $(SIGNOFF_OUT)/early

# What CI runs on every landing
ci: function fault-probes fault-probes-bad flow-place early flow-check

# Every result from a clean checkout to GDS, then the views, the sign-off command and the own checks. It takes
# hours, so CI leaves it out. Every step after the final database runs even if one before it failed (in run r19
# the views stopped on the early model's check), and the target fails if any of them failed.
signoff: views flow-final
	status=0; \
	$(MAKE) flow-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) -k flow-check flow-scan-check checks checks-bad fault-probes fault-probes-bad handoff handoff-place handoff-place-bad \
		handoff-test handoff-test-bad handoff-lib-check handoff-lib-check-bad || status=1; \
	exit $$status

# Reports on a finished run: hold buffers by class and repair round, the workload's macro accesses, and
# power and static drop at the workload's activity and at full macro activity
REPORTS = build/reports
.PHONY: hold-classes macro-activity macro-ir clock-slew
hold-classes:
	@mkdir -p $(REPORTS)
	openroad -no_init -python -exit scripts/hold_classes.py --logs $(FLOW_LOGS) --buffers $(REPORTS)/hold_buffers.tsv \
		$(FLOW_DB)/final.odb $(foreach stage,9_stitch 10_repair 11_route 12_eco_shift 12_eco 12_clock 12_clock_hold,$(FLOW_DB)/$(stage).odb)

macro-activity: views
	python3 scripts/macro_activity.py --work $(REPORTS)/macro_activity --activity $(SIGNOFF_OUT)/full/activity/activity.tcl

macro-ir:
	for case in workload inputs cone; do \
		IR_CASE=$$case IR_WORK=$(REPORTS)/macro_ir/$$case IR_ODB=$(FLOW_DB)/final.odb \
		IR_SPEF=$(SIGNOFF_OUT)/full/parasitics/TT.spef IR_ACTIVITY=$(SIGNOFF_OUT)/full/activity/activity.tcl \
		openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit scripts/macro_ir.tcl || exit 1; \
	done

# Worst clock slew in every mode at every corner, on the sign-off's parasitics (sign-off judges TT)
clock-slew:
	@mkdir -p $(REPORTS)
	for corner in SS TT FF; do for mode in func shift bist; do \
		SLEW_ODB=$(FLOW_DB)/final.odb SLEW_SPEF=$(SIGNOFF_OUT)/full/parasitics/$$corner.spef SLEW_CORNER=$$corner \
		SLEW_MODE=$$mode openroad -no_init -threads $(FLOW_THREADS) -exit scripts/clock_slew.tcl \
		> $(REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || { tail -5 $(REPORTS)/clock_slew_$${mode}_$$corner.log; exit 1; }; \
		grep "^clock_slew:" $(REPORTS)/clock_slew_$${mode}_$$corner.log; \
	done; done

clean: flow-clean
	rm -rf $(SIGNOFF_OUT) $(VIEWS) $(HANDOFF) $(HANDOFF_WORK) $(REPORTS)
