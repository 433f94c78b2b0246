# Hand-off views of the final block, each written in an OpenROAD session of its own
# The views are stamped on the content of the final database and their scripts.

VIEWS = $(FLOW_BUILD)/views
VIEW_LOGS = $(VIEWS)/logs
VIEW_MODES = func shift bist
VIEW_CORNERS = slow typical fast
VIEW_FILES = $(VIEWS)/keelung_bpu.lef $(VIEWS)/keelung_bpu.v $(VIEWS)/keelung_bpu.gds \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/keelung_bpu_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/keelung_bpu_func_$(corner).lib $(VIEWS)/keelung_bpu_func_$(corner)_early.lib \
		$(VIEWS)/keelung_bpu_$(corner).spef)
VIEW_RUN = FLOW_DB=$(abspath $(FLOW_DB)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	/usr/bin/time -a -o $(VIEW_LOGS)/times.txt -f "$(notdir $@) %e s" openroad -no_init -threads $(FLOW_THREADS) -exit

.PHONY: flow-views
flow-views: $(FLOW_DB)/final.odb $(VIEW_LOGS)/views_check.log

# The views wait for the final database. For a copy of a finished run, which has no stamps to rebuild its
# stages from, name VIEW_DATABASE empty: the database is then only read, and a missing one stops the stamp.
VIEW_DATABASE ?= $(FLOW_DB)/final.odb

$(VIEWS)/views.sha: FORCE | $(VIEW_DATABASE)
	$(call stamp,$(FLOW_DB)/final.odb $(FLOW_DB)/final.v $(FLOW_DB)/final.gds flow/stages/views.tcl $(wildcard flow/sdc/*.sdc))
	@mkdir -p $(VIEW_LOGS)

# Abstract
$(VIEWS)/keelung_bpu.lef: $(VIEWS)/views.sha
	FLOW_VIEW=abstract $(VIEW_RUN) flow/stages/views.tcl > $(VIEW_LOGS)/abstract.log 2>&1 \
		|| (tail -20 $(VIEW_LOGS)/abstract.log; rm -f $@; exit 1)
	grep "^views:" $(VIEW_LOGS)/abstract.log

# Constraints by mode, with the clocks propagated, and the copy that the models are written under
$(VIEWS)/keelung_bpu_%.sdc: $(VIEWS)/views.sha
	FLOW_VIEW=constraints FLOW_MODE=$* $(VIEW_RUN) flow/stages/views.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEW_LOGS)/sdc_$*.log; rm -f $@; exit 1)
	grep "^views:" $(VIEW_LOGS)/sdc_$*.log

# Parasitics, write_timing_model's functional model and the clock-to-output delays of both ends at one corner
$(VIEWS)/model/keelung_bpu_func_%.lib $(VIEWS)/keelung_bpu_%.spef $(VIEWS)/keelung_bpu_func_%_arrivals.tsv: \
		$(VIEWS)/views.sha $(VIEWS)/keelung_bpu_func.sdc
	FLOW_VIEW=timing FLOW_MODE=func FLOW_CORNER=$* $(VIEW_RUN) flow/stages/views.tcl > $(VIEW_LOGS)/timing_$*.log 2>&1 \
		|| (tail -20 $(VIEW_LOGS)/timing_$*.log; rm -f $(VIEWS)/model/keelung_bpu_func_$*.lib $(VIEWS)/keelung_bpu_$*.spef; exit 1)
	grep "^views:" $(VIEW_LOGS)/timing_$*.log

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/model/keelung_bpu_func_$(corner).lib $(VIEWS)/keelung_bpu_func_$(corner)_arrivals.tsv)

# The late model for setup and the early one for hold at the parent. Make picks the early rule for its own
# files by the shorter stem.
$(VIEWS)/keelung_bpu_func_%.lib: $(VIEWS)/model/keelung_bpu_func_%.lib $(VIEWS)/keelung_bpu_func_%_arrivals.tsv scripts/output_arcs.py
	python3 scripts/output_arcs.py late $(VIEWS)/model/keelung_bpu_func_$*.lib $(VIEWS)/keelung_bpu_func_$*_arrivals.tsv $@.new \
		> $(VIEW_LOGS)/late_$*.log || (cat $(VIEW_LOGS)/late_$*.log; rm -f $@.new; exit 1)
	cat $(VIEW_LOGS)/late_$*.log
	mv $@.new $@

$(VIEWS)/keelung_bpu_func_%_early.lib: $(VIEWS)/model/keelung_bpu_func_%.lib $(VIEWS)/keelung_bpu_func_%_arrivals.tsv scripts/output_arcs.py
	python3 scripts/output_arcs.py early $(VIEWS)/model/keelung_bpu_func_$*.lib $(VIEWS)/keelung_bpu_func_$*_arrivals.tsv $@.new \
		> $(VIEW_LOGS)/early_$*.log || (cat $(VIEW_LOGS)/early_$*.log; rm -f $@.new; exit 1)
	cat $(VIEW_LOGS)/early_$*.log
	mv $@.new $@

# The final stage writes the netlist and the GDS next to the database.
$(VIEWS)/keelung_bpu.v: $(VIEWS)/views.sha
	cp $(FLOW_DB)/final.v $@

$(VIEWS)/keelung_bpu.gds: $(VIEWS)/views.sha
	cp $(FLOW_DB)/final.gds $@

# Abstract and models read together, as the integrator reads them
$(VIEW_LOGS)/views_check.log: $(VIEW_FILES)
	FLOW_VIEW=check $(VIEW_RUN) flow/stages/views.tcl > $@.new 2>&1 || (grep -E "views:|rror" $@.new; exit 1)
	mv $@.new $@
	grep "^views:" $@
