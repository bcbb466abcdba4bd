# ==============================================================================
# views.mk : hand-off views of the routed block
# ==============================================================================

VIEWS_DIR       := $(FLOW_RESULTS)/views
VIEWS_WORK      := $(FLOW_WORK)/views
VIEWS_COMMITTED := views
VIEWS_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_RC        := slow typ fast
VIEWS_MODES     := func shift capture
VIEWS_SDC_DIR   := $(dir $(SDC_FILE))
CELL_REPORT     := $(dir $(CELL_LIST))cell_list_report.txt

VIEWS_FINAL     := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
VIEWS_STAMP     := $(VIEWS_WORK)/final.sha
VIEWS_SCRIPTS   := flow/setup.tcl flow/views.tcl $(DONT_USE_FILE)
VIEWS_LAYOUT    := $(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).v \
                   $(VIEWS_DIR)/$(FLOW_DESIGN)_physical.v \
                   $(foreach rc,$(VIEWS_RC),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(rc).spef)
VIEWS_LIBS      := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib)
VIEWS_SDCS      := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(mode).sdc)
VIEWS_REPORTS   := $(VIEWS_DIR)/$(FLOW_DESIGN)_pins.rst $(VIEWS_DIR)/$(FLOW_DESIGN)_pins.csv \
                   $(VIEWS_DIR)/cell_list_report.txt
VIEWS_GDS       := $(VIEWS_DIR)/$(FLOW_DESIGN).gds
VIEWS_TO_COMMIT := $(notdir $(VIEWS_LIBS))

ABSTRACT_FAULTS := $(VIEWS_WORK)/abstract_faults.lef
SDC_FAULTS      := $(VIEWS_WORK)/sdc_faults

.PHONY: views views-copy abstract-faults sdc-faults handoff-compare

views: $(VIEWS_LAYOUT) $(VIEWS_LIBS) $(VIEWS_SDCS) $(VIEWS_REPORTS) $(VIEWS_GDS)
	tclsh scripts/check_abstract.tcl $(VIEWS_DIR)/$(FLOW_DESIGN).lef
	for mode in $(VIEWS_MODES); do \
	    SDC=$(VIEWS_DIR)/$(FLOW_DESIGN)_$$mode.sdc $(VIEWS_SDC_CHECK) 2>&1 | tee $(VIEWS_WORK)/sdc_check_$$mode.log; done

# The final database is taken as it stands, so that views of a copied results
# folder never start the flow. Sign-off builds final ahead of views, and the
# two must not run side by side.
.NOTPARALLEL: signoff

$(VIEWS_STAMP): FLOW_FORCE
	@for file in $(VIEWS_FINAL); do \
	    test -f $$file || { echo "views: $$file is missing, make final first"; exit 1; }; done
	$(call flow_stamp,$(VIEWS_FINAL))

# ------------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ------------------------------------------------------------------------------

$(VIEWS_LAYOUT) &: $(VIEWS_STAMP) $(VIEWS_SCRIPTS)
	$(call flow_run,env VIEW=layout openroad -no_splash -exit flow/views.tcl,views_layout)

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# One openroad session a corner. CORNER is the first word of the corner name
# in the library (slow, typ or fast).
$(VIEWS_DIR)/$(FLOW_DESIGN)_%.lib: $(VIEWS_STAMP) $(VIEWS_LAYOUT) $(SDC_FILES) $(VIEWS_SCRIPTS)
	$(call flow_run,env VIEW=model CORNER=$(firstword $(subst _, ,$*)) openroad -no_splash -exit flow/views.tcl,views_$*)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port delays against plain clocks, from the mean clock arrival at the slow
# corner of each mode.
$(VIEWS_DIR)/$(FLOW_DESIGN)_%.sdc: $(VIEWS_STAMP) $(VIEWS_DIR)/$(FLOW_DESIGN)_slow.spef $(VIEWS_SDC_DIR)%.sdc \
                                   $(SDC_FILES) flow/setup.tcl scripts/handoff_sdc.tcl
	$(call flow_run,env MODE=$* OUTPUT=$@ openroad -no_splash -exit scripts/handoff_sdc.tcl,views_sdc_$*)

# A plain sta session reads the kit's Liberty, the block's model, the netlist
# and one hand-off SDC. Any warning fails the check.
VIEWS_SDC_CHECK = NETLIST=$(VIEWS_DIR)/$(FLOW_DESIGN).v MODEL=$(VIEWS_DIR)/$(FLOW_DESIGN)_slow_1p08V_125C.lib \
                  sta -no_init -no_splash -exit scripts/check_sdc.tcl

# ------------------------------------------------------------------------------
# Pin table and cell-list report
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/$(FLOW_DESIGN)_pins.rst $(VIEWS_DIR)/$(FLOW_DESIGN)_pins.csv &: $(VIEWS_STAMP) scripts/pin_table.tcl
	$(call flow_run,env ODB=$(FLOW_RESULTS)/6_final.odb OUTPUT=$(VIEWS_DIR)/$(FLOW_DESIGN)_pins \
	    openroad -no_init -no_splash -exit scripts/pin_table.tcl,views_pins)

$(CELL_REPORT): $(CELL_LIST) ;

$(VIEWS_DIR)/cell_list_report.txt: $(VIEWS_STAMP) $(CELL_REPORT) $(CELL_LIST) scripts/cell_counts.tcl
	$(call flow_run,env ODB=$(FLOW_RESULTS)/6_final.odb APPROVED_CELLS=$(CELL_LIST) OUTPUT=$(VIEWS_WORK)/cell_counts.txt \
	    openroad -no_init -no_splash -exit scripts/cell_counts.tcl,views_cells)
	cat $(CELL_REPORT) $(VIEWS_WORK)/cell_counts.txt > $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

$(VIEWS_GDS): $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------------------

# The abstract, the pin tables and the hand-off SDC files under views/ are
# those of release 1.0, which the top holds, and only the timing models are
# copied again. Sign-off compares every committed view with the one that
# make views builds.
views-copy: views
	@mkdir -p $(VIEWS_COMMITTED)
	$(foreach file,$(VIEWS_TO_COMMIT),cp $(VIEWS_DIR)/$(file) $(VIEWS_COMMITTED)/$(file);)

# ------------------------------------------------------------------------------
# Checks on faulty views
# ------------------------------------------------------------------------------

# The abstract check must fail, and with a breach in every group.
abstract-faults: $(VIEWS_DIR)/$(FLOW_DESIGN).lef
	@mkdir -p $(VIEWS_WORK)
	GOOD_LEF=$< BAD_LEF=$(ABSTRACT_FAULTS) tclsh tests/cases/abstract_faults.tcl
	if tclsh scripts/check_abstract.tcl $(ABSTRACT_FAULTS) > $(ABSTRACT_FAULTS:.lef=.log) 2>&1; then \
	    echo "check_abstract passed $(ABSTRACT_FAULTS)"; exit 1; fi
	cat $(ABSTRACT_FAULTS:.lef=.log)
	for group in outline notch layers pins supplies; do \
	    grep -q "^check_abstract: $$group:" $(ABSTRACT_FAULTS:.lef=.log) || { echo "no $$group breach"; exit 1; }; \
	done
	grep -q "obstructions on Metal3 cover" $(ABSTRACT_FAULTS:.lef=.log) || { echo "no Metal3 breach"; exit 1; }
	grep -q "clock and reset pins reach west" $(ABSTRACT_FAULTS:.lef=.log) || { echo "no clock order breach"; exit 1; }

# The SDC check must fail on a misspelt port, and name it.
sdc-faults: $(VIEWS_DIR)/$(FLOW_DESIGN)_func.sdc $(VIEWS_DIR)/$(FLOW_DESIGN).v \
            $(VIEWS_DIR)/$(FLOW_DESIGN)_slow_1p08V_125C.lib
	@mkdir -p $(SDC_FAULTS)
	sed -f tests/cases/sdc_misspelt_port.sed $< > $(SDC_FAULTS)/misspelt_port.sdc
	if cmp -s $< $(SDC_FAULTS)/misspelt_port.sdc; then echo "the fault changed nothing in $<"; exit 1; fi
	if SDC=$(SDC_FAULTS)/misspelt_port.sdc $(VIEWS_SDC_CHECK) > $(SDC_FAULTS)/misspelt_port.log 2>&1; then \
	    echo "check_sdc passed $(SDC_FAULTS)/misspelt_port.sdc"; exit 1; fi
	cat $(SDC_FAULTS)/misspelt_port.log
	grep -q "out_redy" $(SDC_FAULTS)/misspelt_port.log || { echo "the log does not name out_redy"; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off SDC against the flow's SDC
# ------------------------------------------------------------------------------

# Worst port slacks of each group under both functional SDCs at the slow
# corner. The flow's SDC derates the arrival at its reference register, and
# the hand-off SDC does not.
handoff-compare: $(VIEWS_DIR)/$(FLOW_DESIGN)_func.sdc $(VIEWS_DIR)/$(FLOW_DESIGN)_slow.spef
	@mkdir -p $(VIEWS_WORK)
	ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) \
	    tclsh scripts/compare_handoff_sdc.tcl | tee $(VIEWS_WORK)/handoff_compare.txt
