# ==============================================================================
# eco.mk : release 1.1, a functional ECO on the layout of release 1.0
# ==============================================================================

# The ECO has its own results, work folder and stamps, so that the build of
# release 1.0 in $(FLOW_RESULTS) and this one never redo each other.
ECO_RESULTS  := $(BUILD)/rda_ctb_eco
ECO_WORK     := $(BUILD)/eco
ECO_FLOW     := $(ECO_WORK)/flow
ECO_STAMPS   := $(ECO_WORK)/stamps
ECO_SOURCE   := $(ECO_WORK)/src
ECO_LOGS     := $(ECO_RESULTS)/logs
ECO_BASE     := $(FLOW_RESULTS)/6_final.odb
ECO_CONFIG   := signoff/rda_ctb_eco.toml
ECO_PATCHES  := eco/tests.patch eco/fix.patch
ECO_LIBERTY  := $(PLATFORM_LEF)/../lib/sg13g2_stdcell_slow_1p08V_125C.lib,$(KIT_DIR)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
ECO_COMPARE  := --hold scan_en=0 --hold scan_mode=0 --ignore 'O:scan_out*' --ignore '*:scan_lockup*'
ECO_ENV      := RESULTS_DIR=$(ECO_RESULTS) WORK_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_SOURCE)/design.json \
                DONT_USE_FILE=$(DONT_USE_FILE)

include eco/bench.mk

.PHONY: eco-source eco-synth eco-patch eco-route eco-final eco-check eco-views eco-picture eco-fingerprints \
        eco-signoff eco-report

eco-source:  $(ECO_SOURCE)/design.json
eco-synth:   $(ECO_RESULTS)/1_synth.v
eco-patch:   $(ECO_FLOW)/patch.json
eco-route:   $(ECO_RESULTS)/5_2_eco.odb
eco-final:   $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/reports/eco_check.txt \
             $(ECO_RESULTS)/reports/6_final.png
eco-picture: $(ECO_RESULTS)/reports/6_final.png

define eco_run
	@mkdir -p $(ECO_LOGS) $(ECO_RESULTS)/reports $(ECO_FLOW)
	@echo "eco: $(2)"
	@start=$$(date +%s); \
	    $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_LOGS)/$(2).log; exit 1; }; \
	    echo "$(2) $$(date -u +%H:%M:%S) $$(( $$(date +%s) - $$start )) s" >> $(ECO_LOGS)/stage_times.txt
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

ECO_SOURCE_INPUTS := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh) $(ECO_PATCHES) eco/source.sh

$(ECO_STAMPS)/source.sha: $(ECO_SOURCE_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ECO_SOURCE_INPUTS))

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.sha
	eco/source.sh $(ECO_SOURCE) $(ECO_PATCHES)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same script and settings as release 1.0, on the patched copy.
ECO_SYNTH_INPUTS := $(ECO_STAMPS)/source.sha $(CELL_LIST) $(DONT_USE_FILE) flow/setup.tcl flow/synth.tcl flow/abc.script

$(ECO_STAMPS)/synth.sha: $(ECO_SYNTH_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ECO_SYNTH_INPUTS))

$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/synth.sha $(ECO_SOURCE)/design.json
	$(call eco_run,env $(ECO_ENV) yosys -q -l $(ECO_LOGS)/1_synth.yosys.log -c flow/synth.tcl,1_synth)

# ------------------------------------------------------------------------------
# Register-by-register compare and logic patch
# ------------------------------------------------------------------------------

ECO_NETLIST_INPUTS := $(ECO_BASE)

$(ECO_STAMPS)/base.sha: $(ECO_NETLIST_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ECO_NETLIST_INPUTS))

$(ECO_FLOW)/base_final.v: $(ECO_STAMPS)/base.sha eco/write_netlist.tcl
	$(call eco_run,env ODB=$(ECO_BASE) OUTPUT=$@ openroad -no_init -no_splash -exit eco/write_netlist.tcl,base_netlist)

ECO_PATCH_INPUTS := $(ECO_FLOW)/base_final.v $(ECO_RESULTS)/1_synth.v eco/logic_eco.py

$(ECO_STAMPS)/patch.sha: $(ECO_PATCH_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ECO_PATCH_INPUTS))

$(ECO_FLOW)/patch.json: $(ECO_STAMPS)/patch.sha
	$(call eco_run,python3 eco/logic_eco.py patch $(ECO_FLOW)/base_final.v $(ECO_RESULTS)/1_synth.v \
	    $(ECO_LIBERTY) $(ECO_FLOW) $(ECO_COMPARE),patch)
	@cp $(ECO_LOGS)/patch.log $(ECO_RESULTS)/reports/eco_patch.txt

# ------------------------------------------------------------------------------
# Placement and routing of the patch
# ------------------------------------------------------------------------------

ECO_ROUTE_INPUTS := $(ECO_BASE) $(ECO_FLOW)/patch.json $(filter-out flow/clock_balance.tcl,$(STAGE_SCRIPTS)) \
                    eco/functional_eco.tcl

$(ECO_STAMPS)/route.sha: $(ECO_ROUTE_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ECO_ROUTE_INPUTS))

$(ECO_RESULTS)/5_2_eco.odb: $(ECO_STAMPS)/route.sha
	$(call eco_run,env $(ECO_ENV) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_FLOW)/patch.json \
	    openroad -no_splash -exit eco/functional_eco.tcl,5_2_eco)

# ------------------------------------------------------------------------------
# Final database, DEF, extraction and GDS
# ------------------------------------------------------------------------------

# The flow's own final step, on the ECO's folders.
ECO_FINAL_INPUTS := $(ECO_RESULTS)/5_2_eco.odb $(STAGE_SCRIPTS) flow/final.tcl

$(ECO_STAMPS)/final.sha: $(ECO_FINAL_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ECO_FINAL_INPUTS))

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/final.sha
	$(call eco_run,env $(ECO_ENV) openroad -no_splash -exit flow/final.tcl,6_final)

$(ECO_FLOW)/6_final.def: $(ECO_RESULTS)/6_final.odb ;

# The technology file lies beside the DEF, whose folder its LEF paths count from.
ECO_STREAM_TECH := $(ECO_FLOW)/sg13g2_stream.lyt

$(ECO_STREAM_TECH): $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt eco/eco.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --lef-files $(STREAM_LEFS) \
	    --reference-dir $(ECO_FLOW) --map-files $(STREAM_MAP)

$(ECO_RESULTS)/6_final.gds: $(ECO_FLOW)/6_final.def $(ECO_STREAM_TECH)
	$(call eco_run,klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(ECO_FLOW)/6_final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(ECO_STREAM_TECH) -rd layer_map=$(STREAM_MAP) \
	    -r $(FLOW_HOME)/util/def2stream.py,6_final_gds)
	@if grep -q 'Invalid via name' $(ECO_LOGS)/6_final_gds.log; then \
	    rm -f $@; echo "eco: 6_final.gds lost vias, see $(ECO_LOGS)/6_final_gds.log"; exit 1; fi

$(ECO_RESULTS)/reports/6_final.png: $(ECO_FLOW)/6_final.def scripts/layout_picture.py
	$(call eco_run,klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO_FLOW)/6_final.def \
	    -rd lefs=$(PICTURE_LEFS) -rd png=$@,6_final_picture)

# ------------------------------------------------------------------------------
# Proof of the patched netlist
# ------------------------------------------------------------------------------

# Every end point of the final netlist against the patched RTL's netlist, in
# functional mode, proved by ABC. Sign-off's equiv proves the same again.
$(ECO_FLOW)/eco_final.v: $(ECO_RESULTS)/6_final.odb eco/write_netlist.tcl
	$(call eco_run,env ODB=$< OUTPUT=$@ openroad -no_init -no_splash -exit eco/write_netlist.tcl,eco_netlist)

$(ECO_RESULTS)/reports/eco_check.txt: $(ECO_FLOW)/eco_final.v $(ECO_RESULTS)/1_synth.v eco/logic_eco.py
	$(call eco_run,python3 eco/logic_eco.py check $(ECO_FLOW)/eco_final.v $(ECO_RESULTS)/1_synth.v \
	    $(ECO_LIBERTY) $(ECO_FLOW)/check $(ECO_COMPARE),eco_check)
	cp $(ECO_LOGS)/eco_check.log $@

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The flow's view rules, on the ECO's folders. They take the final database
# as it stands and never start the flow.
eco-views: eco-final
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(ECO_RESULTS) FLOW_WORK=$(ECO_FLOW) \
	    DESIGN_JSON=$(ECO_SOURCE)/design.json

ECO_VIEWS_COMMITTED := views/eco
ECO_VIEWS_TO_COMMIT := rda_ctb.lef rda_ctb_slow_1p08V_125C.lib rda_ctb_typ_1p20V_25C.lib \
                       rda_ctb_fast_1p32V_m40C.lib rda_ctb_pins.rst

eco-views-copy: eco-views
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	$(foreach file,$(ECO_VIEWS_TO_COMMIT),cp $(ECO_RESULTS)/views/$(file) $(ECO_VIEWS_COMMITTED)/$(file);)

# The LEF and the pin table of the ECO equal release 1.0's exactly.
eco-compare-views: eco-views
	python3 scripts/compare_views.py $(FLOW_RESULTS)/views $(ECO_RESULTS)/views

# ------------------------------------------------------------------------------
# Fingerprints
# ------------------------------------------------------------------------------

ECO_FINGERPRINTS := $(ECO_FLOW)/fingerprints

eco-fingerprints: $(ECO_FINGERPRINTS)/1_synth.sha $(ECO_FINGERPRINTS)/patch.sha \
                  $(ECO_FINGERPRINTS)/5_2_eco/summary.txt $(ECO_FINGERPRINTS)/6_final/summary.txt

$(ECO_FINGERPRINTS)/1_synth.sha: $(ECO_RESULTS)/1_synth.v
	@mkdir -p $(@D)
	sha256sum < $< | cut -d' ' -f1 > $@

$(ECO_FINGERPRINTS)/patch.sha: $(ECO_FLOW)/patch.json
	@mkdir -p $(@D)
	sha256sum < $< | cut -d' ' -f1 > $@

$(ECO_FINGERPRINTS)/%/summary.txt: $(ECO_RESULTS)/%.odb scripts/fingerprint.py
	@rm -rf $(@D)
	@mkdir -p $(ECO_FINGERPRINTS)
	openroad -python -exit scripts/fingerprint.py -- dump $< $(@D) > $(ECO_FINGERPRINTS)/$*.log 2>&1 \
	    || { tail -20 $(ECO_FINGERPRINTS)/$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off and project checks of the ECO
# ------------------------------------------------------------------------------

# The ECO keeps release 1.0's floorplan, so the floorplan check reads the
# base's floorplan database beside the ECO's final one.

ECO_FINAL := $(ECO_RESULTS)/6_final.odb

eco-signoff: eco-final eco-views
	signoff run $(ECO_CONFIG) -j 12 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rda_ctb_eco
	tclsh scripts/check_cells.tcl $(ECO_FINAL)
	tclsh scripts/hold_share.tcl $(ECO_FINAL)
	for corner in slow fast; do \
	    RESULTS_DIR=$(ECO_RESULTS) CORNER=$$corner tclsh scripts/clock_report.tcl $(ECO_FINAL) \
	        $(ECO_RESULTS)/views/rda_ctb_$$corner.spef; done
	ODB=$(ECO_FINAL) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	tests/scan/run.sh $(ECO_FINAL)
	WORK=$(ECO_WORK)/xcheck DESIGN_JSON=$(ECO_SOURCE)/design.json tests/xcheck/run.sh

# ------------------------------------------------------------------------------
# Liberty arcs that moved, and checks on bad inputs
# ------------------------------------------------------------------------------

ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

eco-arcs: eco-views
	for corner in $(ECO_CORNERS); do \
	    python3 scripts/liberty_arcs.py views/rda_ctb_$$corner.lib $(ECO_RESULTS)/views/rda_ctb_$$corner.lib; \
	done | tee $(ECO_RESULTS)/reports/liberty_arcs.txt

# The proof must fail on the unpatched base netlist, and the arc compare on
# a model that lost one arc.
eco-faults: $(ECO_FLOW)/base_final.v $(ECO_RESULTS)/1_synth.v
	if python3 eco/logic_eco.py check $(ECO_FLOW)/base_final.v $(ECO_RESULTS)/1_synth.v \
	    $(ECO_LIBERTY) $(ECO_FLOW)/check_faults $(ECO_COMPARE); then \
	    echo "eco-faults: the unpatched netlist passed the proof"; exit 1; fi
	python3 tests/cases/liberty_arc_removed.py views/rda_ctb_slow_1p08V_125C.lib $(ECO_FLOW)/arc_removed.lib
	if python3 scripts/liberty_arcs.py views/rda_ctb_slow_1p08V_125C.lib $(ECO_FLOW)/arc_removed.lib; then \
	    echo "eco-faults: the arc compare missed a removed arc"; exit 1; fi
	@echo "eco-faults: both bad inputs fail"
