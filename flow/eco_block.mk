# Views, own scripts and hand-off of the ECO's block (release 1.2), which flow/eco.mk runs as
#   make -f flow/eco_block.mk TARGET...
# These are the release's rules from views.mk, handoff.mk and checks.mk on build/eco/flow, where the ECO has
# written final.odb, final.v and final.gds next to the release's bump feed points and chain description. The
# flow's stages are left out, since with FLOW_BUILD pointed at that folder their rules would build release
# 1.1 again there and collide with the ECO's own (synth.sha, eco.sha, final.odb).

FLOW_BUILD = build/eco/flow
FLOW_DB = $(FLOW_BUILD)/db
FLOW_THREADS ?= 4
VIEW_DATABASE =
CHECKS_BUILD = build/eco/checks
HANDOFF_WORK = build/eco/handoff_checks

# The stamp of a stage, as flow/flow.mk writes it
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

include flow/views.mk
include flow/handoff.mk
include scripts/checks.mk

# The chain description comes with the ECO's database, not from a stitch stage in this folder.
$(FLOW_DB)/9_stitch.odb:
