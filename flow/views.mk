# Hand-off views of the final block, each written in an OpenROAD session of its own
# Stamps work as in flow.mk.

VIEWS = $(FLOW_BUILD)/views
VIEW_MODES = func shift bist
VIEW_CORNERS = slow fast
VIEW_FILES = $(VIEWS)/keelung_bpu.lef $(VIEWS)/keelung_bpu.v $(VIEWS)/keelung_bpu.gds \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/keelung_bpu_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/keelung_bpu_func_$(corner).lib $(VIEWS)/keelung_bpu_$(corner).spef)

.PHONY: flow-views
flow-views: $(FLOW_DB)/final.odb $(FLOW_LOGS)/13_views_check.log

$(FLOW_STAMPS)/views.sha: $(FLOW_DB)/final.odb FORCE
	$(call stamp,$(FLOW_DB)/final.odb flow/stages/views.tcl $(wildcard flow/sdc/*.sdc))

# Abstract
$(VIEWS)/keelung_bpu.lef: $(FLOW_STAMPS)/views.sha
	@mkdir -p $(FLOW_LOGS)
	FLOW_VIEW=abstract $(OPENROAD_RUN) flow/stages/views.tcl > $(FLOW_LOGS)/13_views_abstract.log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/13_views_abstract.log; rm -f $@; exit 1)
	grep "^views:" $(FLOW_LOGS)/13_views_abstract.log

# Constraints by mode, with the clocks propagated
$(VIEWS)/keelung_bpu_%.sdc: $(FLOW_STAMPS)/views.sha
	@mkdir -p $(FLOW_LOGS)
	FLOW_VIEW=constraints FLOW_MODE=$* $(OPENROAD_RUN) flow/stages/views.tcl > $(FLOW_LOGS)/13_views_sdc_$*.log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/13_views_sdc_$*.log; rm -f $@; exit 1)
	grep "^views:" $(FLOW_LOGS)/13_views_sdc_$*.log

# Parasitics and the functional timing model of one corner
$(VIEWS)/keelung_bpu_func_%.lib $(VIEWS)/keelung_bpu_%.spef: $(FLOW_STAMPS)/views.sha $(VIEWS)/keelung_bpu_func.sdc
	FLOW_VIEW=timing FLOW_MODE=func FLOW_CORNER=$* $(OPENROAD_RUN) flow/stages/views.tcl > $(FLOW_LOGS)/13_views_timing_$*.log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/13_views_timing_$*.log; rm -f $(VIEWS)/keelung_bpu_func_$*.lib $(VIEWS)/keelung_bpu_$*.spef; exit 1)
	grep "^views:" $(FLOW_LOGS)/13_views_timing_$*.log

# The final stage writes the netlist and the GDS next to the database.
$(VIEWS)/keelung_bpu.v: $(FLOW_DB)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DB)/final.v $@

$(VIEWS)/keelung_bpu.gds: $(FLOW_DB)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DB)/final.gds $@

# Abstract and models read together, as the integrator reads them
$(FLOW_LOGS)/13_views_check.log: $(VIEW_FILES)
	FLOW_VIEW=check $(OPENROAD_RUN) flow/stages/views.tcl > $@ 2>&1 || (grep -E "views:|rror" $@; rm -f $@; exit 1)
	grep "^views:" $@
