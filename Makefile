# ==============================================================================
# Makefile : rda_ctb build, checks and sign-off
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
TOP         := rda_ctb
CONFIG      := signoff/$(TOP).toml
BUILD       := build
export TMPDIR := /tmp

.PHONY: all ci bench early check model xcheck signoff views clean runs-picture runs-congestion

all: place

# ------------------------------------------------------------------------------
# Approved cell list
# ------------------------------------------------------------------------------

CELL_LIST := $(BUILD)/cells/approved.txt

$(CELL_LIST): scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl $(BUILD)/cells

cells: $(CELL_LIST)

# ------------------------------------------------------------------------------
# Implementation flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/views.mk

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

PLACED := $(BUILD)/$(TOP)/3_place.odb
FINAL  := $(BUILD)/$(TOP)/6_final.odb

.PHONY: cells bench early check scan model model-faults probes probe-faults docs fingerprint-faults spef-opens-faults hold-share-faults \
        macro-diodes antenna-deck antenna-strict antenna-faults

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACED) -j 4 --out $(BUILD)/signoff/early

check: place
	tclsh scripts/check_cells.tcl $(BUILD)/$(TOP)/1_synth.v
	tclsh scripts/check_cells.tcl $(PLACED)
	ODB=$(PLACED) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

scan: place
	tests/scan/run.sh $(PLACED)

xcheck:
	tests/xcheck/run.sh

docs:
	for file in doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning $$file /dev/null; done

model:
	model/run.sh

# Read path assertions bound into sram_bank and bank_reader, outside the
# sign-off bench, which may not reach inside the design
probes:
	tests/probes/run.sh

probe-faults:
	tests/probes/run.sh faults

model-faults:
	tests/cases/model_faults.sh

# The fingerprint comparison on a copy of the final database with one cell
# moved by a site and one with a net's wire removed
fingerprint-faults:
	tests/cases/fingerprint_faults.sh $(FINAL)

# The hold share check on copies of the final database with hold buffers
# over the limit, once under repair_timing's names and once under the repair
# stage's endpoint chain names
hold-share-faults:
	tests/cases/hold_share_faults.sh $(FINAL)

# The open check (scripts/spef_opens.py) on the slow view's SPEF, and on
# copies with a resistor of core_clk_root_net dropped and with a line that it
# cannot read
spef-opens-faults:
	tests/cases/spef_opens_faults.sh $(BUILD)/$(TOP)/views/$(TOP)_slow.spef

# A diode beside each SRAM input and each gate that an SRAM output drives, on
# the final database (scripts/check_macro_diodes.tcl)
macro-diodes:
	ODB=$(FINAL) openroad -no_init -no_splash -exit scripts/check_macro_diodes.tcl

# Antenna ratios of the final GDS, the SRAMs' own metal and gates included,
# with drivers and diodes counted only from the metal that joins them
# (scripts/antenna_strict.sh). The deck ran 587 s on 6 threads on D14's GDS.
# The same deck also runs in the sign-off command's drc check ([decks] in
# signoff/rda_ctb.toml), which reads it from the build folder: make
# antenna-deck writes it there.
ANTENNA_THREADS ?= 8

antenna-deck:
	scripts/antenna_strict.sh --deck $(BUILD)/antenna

antenna-strict: $(BUILD)/$(TOP)/6_final.gds
	scripts/antenna_strict.sh $< $(BUILD)/antenna $(ANTENNA_THREADS)

# Both checks on bad layouts: a plate on an inverter's input, and a copy of
# the final database with one diode at an SRAM pin removed
antenna-faults:
	tests/cases/antenna_faults.sh $(FINAL)

ci: docs bench probes place early check scan xcheck

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff: final views antenna-deck
	signoff run $(CONFIG) -j 12 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
	tclsh scripts/check_cells.tcl $(FINAL)
	tclsh scripts/hold_share.tcl $(FINAL)
	for corner in slow fast; do \
	    CORNER=$$corner tclsh scripts/clock_report.tcl $(FINAL) $(BUILD)/$(TOP)/views/$(TOP)_$$corner.spef; done
	ODB=$(FINAL) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	ODB=$(FINAL) openroad -no_init -no_splash -exit scripts/check_macro_diodes.tcl
	scripts/antenna_strict.sh $(BUILD)/$(TOP)/6_final.gds $(BUILD)/antenna $(ANTENNA_THREADS)
	tests/scan/run.sh $(FINAL)
	tests/xcheck/run.sh

# ------------------------------------------------------------------------------
# Timing model arcs against release 1.1
# ------------------------------------------------------------------------------

# Release 1.1's models are read from its commit, so the checkout needs its
# history. arcs-faults shows the compare failing on a model that lost an arc.
ARCS_BASE    := 007b0b1
ARCS_DIR     := $(BUILD)/arcs
ARCS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: arcs arcs-faults

$(ARCS_DIR)/base_%.lib:
	@mkdir -p $(@D)
	git show $(ARCS_BASE):views/eco/$(TOP)_$*.lib > $@.new
	mv $@.new $@

arcs: views $(foreach corner,$(ARCS_CORNERS),$(ARCS_DIR)/base_$(corner).lib)
	for corner in $(ARCS_CORNERS); do \
	    echo "$$corner"; \
	    python3 scripts/liberty_arcs.py $(ARCS_DIR)/base_$$corner.lib $(BUILD)/$(TOP)/views/$(TOP)_$$corner.lib || exit 1; \
	done | tee $(ARCS_DIR)/liberty_arcs.txt

arcs-faults: $(ARCS_DIR)/base_slow_1p08V_125C.lib
	python3 tests/cases/liberty_arc_removed.py $< $(ARCS_DIR)/arc_removed.lib
	if python3 scripts/liberty_arcs.py $< $(ARCS_DIR)/arc_removed.lib; then \
	    echo "arcs-faults: the arc compare missed a removed arc"; exit 1; fi
	@echo "arcs-faults: the removed arc fails the compare"

# ------------------------------------------------------------------------------
# Power estimate before routing
# ------------------------------------------------------------------------------

# The workload's power at the typical corner on a stage's database, with the
# placement estimate of the wires: make power-estimate STAGE=4_cts
STAGE ?= 4_cts

.PHONY: power-estimate

power-estimate: $(BUILD)/$(TOP)/$(STAGE).odb
	scripts/power_estimate.sh --out $(BUILD)/power/$(STAGE) $<

# The routed layout
runs-picture: $(BUILD)/$(TOP)/reports/6_final.png
	convert $< -resize 800x -colors 32 PNG8:runs/rda_ctb_layout.png

# Global-route load at the channel mouths, from the global-route database
CONGESTION := $(BUILD)/$(TOP)/congestion

runs-congestion: $(BUILD)/$(TOP)/5_1_grt.odb scripts/congestion_picture.tcl scripts/congestion_picture.py
	mkdir -p $(CONGESTION)
	ODB=$< OUT=$(CONGESTION) openroad -no_init -no_splash -exit scripts/congestion_picture.tcl > $(CONGESTION)/log.txt 2>&1
	python3 scripts/congestion_picture.py $(CONGESTION)/outline.txt $(CONGESTION)/guides.txt $(CONGESTION)/map.ppm
	convert $(CONGESTION)/map.ppm -colors 64 PNG8:runs/rda_ctb_congestion.png

clean:
	rm -rf $(BUILD)/*
