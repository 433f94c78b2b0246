# Flow targets: ORFS synthesis, then the project's own stages up to global placement.
# Each stage reruns only when the content of its inputs changes: a stamp holds the sha256 of the inputs
# and is rewritten only when that sum changes.

FLOW_BUILD ?= build/flow
FLOW_DB = $(FLOW_BUILD)/db
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS ?= 4
MACRO_VIEWS = $(foreach corner,SS TT FF,build/views/fakeregfile_128x64_$(corner).lib)

ORFS_WORK = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/keelung_bpu/base
ORFS_MAKE = make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	FLOW_RTL="$(abspath $(FLOW_RTL))" NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# Each stage adds its run time to logs/times.txt.
TIMED = /usr/bin/time -a -o $(FLOW_LOGS)/times.txt -f "$(notdir $@) %e s"
OPENROAD_RUN = FLOW_DB=$(abspath $(FLOW_DB)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(TIMED) openroad -no_init -threads $(FLOW_THREADS) -exit

# The stamp of a stage: its own inputs and the stamp of the stage before
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-clean FORCE
FORCE:

flow-synth: $(FLOW_DB)/1_synth.odb
flow-floorplan: $(FLOW_DB)/5_pdn.odb
flow-place: $(FLOW_DB)/7_place.odb

# Synthesis
$(FLOW_STAMPS)/synth.sha: FORCE
	$(call stamp,$(FLOW_RTL) flow/config.mk flow/flow.mk)

$(FLOW_DB)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_DB) $(FLOW_LOGS)
	TMPDIR=/tmp $(TIMED) $(ORFS_MAKE) clean_synth synth > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_synth.odb $@
	grep -E "Chip area|cells$$" $(ORFS_WORK)/reports/asap7/keelung_bpu/base/synth_stat.txt | head -4

# Own stages, each on the database of the one before
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_DB)/1_synth.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/1_2_yosys.v flow/stages/floorplan.tcl)
$(FLOW_STAMPS)/macros.sha: $(FLOW_DB)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/floorplan.sha flow/stages/macros.tcl)
$(FLOW_STAMPS)/pins.sha: $(FLOW_DB)/3_macros.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/macros.sha flow/stages/pins.tcl)
$(FLOW_STAMPS)/pdn.sha: $(FLOW_DB)/4_pins.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/pins.sha flow/stages/pdn.tcl)
$(FLOW_STAMPS)/scan.sha: $(FLOW_DB)/5_pdn.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/pdn.sha flow/stages/scan_swap.tcl)
$(FLOW_STAMPS)/place.sha: $(FLOW_DB)/6_scan.odb $(MACRO_VIEWS) FORCE
	$(call stamp,$(FLOW_STAMPS)/scan.sha $(MACRO_VIEWS) flow/stages/place.tcl flow/stages/libs.tcl flow/stages/timing.tcl flow/stages/image.py $(wildcard flow/sdc/*.sdc))

$(FLOW_DB)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(OPENROAD_RUN) flow/stages/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1)
	grep "^floorplan:" $(FLOW_LOGS)/2_floorplan.log

$(FLOW_DB)/3_macros.odb: $(FLOW_STAMPS)/macros.sha
	$(OPENROAD_RUN) flow/stages/macros.tcl > $(FLOW_LOGS)/3_macros.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_macros.log; exit 1)

$(FLOW_DB)/4_pins.odb: $(FLOW_STAMPS)/pins.sha
	$(OPENROAD_RUN) flow/stages/pins.tcl > $(FLOW_LOGS)/4_pins.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_pins.log; exit 1)

$(FLOW_DB)/5_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(OPENROAD_RUN) flow/stages/pdn.tcl > $(FLOW_LOGS)/5_pdn.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_pdn.log; exit 1)
	grep "^pdn:" $(FLOW_LOGS)/5_pdn.log

$(FLOW_DB)/6_scan.odb: $(FLOW_STAMPS)/scan.sha
	$(OPENROAD_RUN) flow/stages/scan_swap.tcl > $(FLOW_LOGS)/6_scan.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_scan.log; exit 1)
	grep "^scan:" $(FLOW_LOGS)/6_scan.log

# The stage saves its database ahead of its checks, so a failed check removes it again.
$(FLOW_DB)/7_place.odb: $(FLOW_STAMPS)/place.sha
	$(OPENROAD_RUN) flow/stages/place.tcl > $(FLOW_LOGS)/7_place.log 2>&1 || (grep -E "place:|Error" $(FLOW_LOGS)/7_place.log | tail -40; rm -f $@; exit 1)
	grep "^place:" $(FLOW_LOGS)/7_place.log
	FLOW_MODE=func $(OPENROAD_RUN) flow/stages/timing.tcl > $(FLOW_LOGS)/7_timing_func.log 2>&1
	FLOW_MODE=bist $(OPENROAD_RUN) flow/stages/timing.tcl > $(FLOW_LOGS)/7_timing_bist.log 2>&1
	grep -hE "^timing:|^(worst slack|tns)" $(FLOW_LOGS)/7_timing_func.log $(FLOW_LOGS)/7_timing_bist.log
	$(TIMED) klayout -zz -r flow/stages/image.py -rd def_file=$(FLOW_DB)/7_place.def -rd png_file=$(FLOW_BUILD)/keelung_bpu_placed.png > $(FLOW_LOGS)/7_image.log 2>&1 \
		|| (tail -5 $(FLOW_LOGS)/7_image.log; exit 1)

# Floorplan and scan targets on the placed block
flow-check: $(FLOW_DB)/7_place.odb
	openroad -no_init -python -exit scripts/check_floorplan.py $(FLOW_DB)/7_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/db $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/orfs

include flow/back.mk
