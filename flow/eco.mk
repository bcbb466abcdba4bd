# ==============================================================================
# eco.mk : repair and reroute stage after detailed routing
# ==============================================================================

# Clock arrival trim, coarse step: buffer masters of the routed tree bring
# the mean clock arrivals near the hand-off's figures ahead of the repair
# stage (design specification, section 2.6).
TRIM_SCRIPTS := $(filter-out flow/clock_balance.tcl,$(STAGE_SCRIPTS)) \
                flow/clock_trim.tcl flow/clock_mix.tcl flow/reroute.tcl scripts/spef_opens.py \
                $(FLOW_STAMPS)/trim_trials.txt
COARSE_INPUTS := $(FLOW_RESULTS)/5_route.odb $(TRIM_SCRIPTS)

# TRIM_TRIALS=0 builds the layout without the trim: both steps measure and
# write their database unchanged. The setting is kept in a file, so that a
# change of it reruns both steps.
TRIM_TRIALS ?= default

$(FLOW_STAMPS)/trim_trials.txt: FLOW_FORCE
	@mkdir -p $(@D)
	@echo "$(TRIM_TRIALS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: coarse

coarse: $(FLOW_RESULTS)/5_2_coarse.odb

$(FLOW_STAMPS)/coarse.sha: $(COARSE_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(COARSE_INPUTS))

$(FLOW_RESULTS)/5_2_coarse.odb: $(FLOW_STAMPS)/coarse.sha
	$(call flow_run,env TRIM_STEP=coarse TRIM_TRIALS=$(TRIM_TRIALS) openroad -no_splash -exit flow/clock_trim.tcl,5_2_coarse)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The stage leaves the clock tree alone and reads no clock tree script.
ECO_INPUTS := $(FLOW_RESULTS)/5_2_coarse.odb $(filter-out flow/clock_balance.tcl,$(STAGE_SCRIPTS)) flow/eco.tcl flow/reroute.tcl flow/trunk_layers.tcl flow/macro_diodes.tcl scripts/spef_opens.py

.PHONY: eco

eco: $(FLOW_RESULTS)/5_2_eco.odb

$(FLOW_STAMPS)/eco.sha: $(ECO_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ECO_INPUTS))

$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call flow_run,openroad -no_splash -exit flow/eco.tcl,5_2_eco)

# ------------------------------------------------------------------------------
# Clock arrival trim, fine step
# ------------------------------------------------------------------------------

# Branch and leaf buffer masters put the mean clock arrivals on the
# hand-off's figures after the repair. The final stage reads its database.

TRIM_INPUTS := $(FLOW_RESULTS)/5_2_eco.odb $(TRIM_SCRIPTS)

.PHONY: trim

trim: $(FLOW_RESULTS)/5_3_trim.odb

$(FLOW_STAMPS)/trim.sha: $(TRIM_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(TRIM_INPUTS))

$(FLOW_RESULTS)/5_3_trim.odb: $(FLOW_STAMPS)/trim.sha
	$(call flow_run,env TRIM_STEP=fine TRIM_TRIALS=$(TRIM_TRIALS) openroad -no_splash -exit flow/clock_trim.tcl,5_3_trim)
