# ==============================================================================
# flow.mk : rda_ctb implementation stages
# ==============================================================================

FLOW_DESIGN  ?= rda_ctb
FLOW_RESULTS ?= build/rda_ctb
FLOW_WORK    ?= build/flow
FLOW_STAMPS  := $(FLOW_WORK)/stamps
SYNTH_DESIGN := $(FLOW_STAMPS)/synth_design.json
FLOW_LOGS    := $(FLOW_RESULTS)/logs
CELL_LIST    ?= build/cells/approved.txt

export RESULTS_DIR   := $(FLOW_RESULTS)
export WORK_DIR      := $(FLOW_WORK)
export DESIGN_JSON   ?= design.json
export SDC_FILE      ?= constraints/func.sdc
export DONT_USE_FILE ?= $(dir $(CELL_LIST))dont_use.txt
export TMPDIR        ?= /tmp

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(DESIGN_JSON) 2>/dev/null)
SDC_FILES := $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.tcl))

.PHONY: synth floorplan place cts groute route final gds picture FLOW_FORCE

synth:     $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place:     $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/reports/3_place.png
cts:       $(FLOW_RESULTS)/4_cts.odb
groute:    $(FLOW_RESULTS)/5_1_grt.odb
route:     $(FLOW_RESULTS)/5_route.odb
final:     $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/reports/6_final.png
gds:       $(FLOW_RESULTS)/6_final.gds
picture:   $(FLOW_RESULTS)/reports/3_place.png

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

SYNTH_INPUTS     := $(SYNTH_DESIGN) $(RTL_FILES) $(CELL_LIST) $(DONT_USE_FILE) \
                    flow/setup.tcl flow/synth.tcl flow/abc.script
FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_synth.v $(SDC_FILES) $(DONT_USE_FILE) \
                    flow/setup.tcl flow/floorplan.tcl flow/io_place.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS     := $(FLOW_RESULTS)/2_floorplan.odb $(SDC_FILES) $(DONT_USE_FILE) \
                    flow/setup.tcl flow/place.tcl flow/scan.tcl flow/report.tcl flow/mirror.tcl flow/macro_diodes.tcl
STAGE_SCRIPTS    := $(SDC_FILES) $(DONT_USE_FILE) flow/setup.tcl flow/report.tcl flow/clock_report.tcl \
                    flow/clock_balance.tcl
CTS_INPUTS       := $(FLOW_RESULTS)/3_place.odb $(STAGE_SCRIPTS) flow/cts.tcl flow/clock_tree.tcl flow/mirror.tcl
GROUTE_INPUTS    := $(FLOW_RESULTS)/4_cts.odb $(STAGE_SCRIPTS) flow/global_route.tcl flow/trunk_layers.tcl flow/macro_diodes.tcl
ROUTE_INPUTS     := $(FLOW_RESULTS)/5_1_grt.odb $(STAGE_SCRIPTS) flow/route.tcl
FINAL_INPUTS     := $(FLOW_RESULTS)/5_3_trim.odb $(STAGE_SCRIPTS) flow/final.tcl

# Synthesis reads only the top, files, include folders and defines of the
# design file, so a change to the bench part of it does not start the flow.
$(SYNTH_DESIGN): FLOW_FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines")}, indent=1))' \
	    $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The cell list script writes the dont-use list beside the approved list.
$(DONT_USE_FILE): $(CELL_LIST) ;

# A stage reruns when the content of an input changes, not its date. Each stamp
# holds the hashes of its stage's inputs and is rewritten only when they differ.
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one tool with its log, and shows the end of the log when it fails.
# The wall time of each run goes to stage_times.txt beside the logs.
define flow_run
	@mkdir -p $(FLOW_LOGS) $(FLOW_RESULTS)/reports
	@echo "flow: $(2)"
	@start=$$(date +%s); \
	    $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(2).log; exit 1; }; \
	    echo "$(2) $$(date -u +%H:%M:%S) $$(( $$(date +%s) - $$start )) s" >> $(FLOW_LOGS)/stage_times.txt
endef

$(FLOW_STAMPS)/synth.sha: $(SYNTH_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sha: $(PLACE_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(PLACE_INPUTS))

$(FLOW_STAMPS)/cts.sha: $(CTS_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(CTS_INPUTS))

$(FLOW_STAMPS)/groute.sha: $(GROUTE_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(GROUTE_INPUTS))

$(FLOW_STAMPS)/route.sha: $(ROUTE_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(ROUTE_INPUTS))

$(FLOW_STAMPS)/final.sha: $(FINAL_INPUTS) FLOW_FORCE
	$(call flow_stamp,$(FINAL_INPUTS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	$(call flow_run,yosys -q -l $(FLOW_LOGS)/1_synth.yosys.log -c flow/synth.tcl,1_synth)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call flow_run,openroad -no_splash -exit flow/floorplan.tcl,2_floorplan)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(call flow_run,openroad -no_splash -exit flow/place.tcl,3_place)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call flow_run,openroad -no_splash -exit flow/cts.tcl,4_cts)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/groute.sha
	$(call flow_run,openroad -no_splash -exit flow/global_route.tcl,5_1_grt)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha
	$(call flow_run,openroad -no_splash -exit flow/route.tcl,5_route)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha
	$(call flow_run,openroad -no_splash -exit flow/final.tcl,6_final)

$(FLOW_WORK)/6_final.def: $(FLOW_RESULTS)/6_final.odb ;

include flow/eco.mk

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout finds the LEFs named in the technology file relative to the DEF's
# folder, and a GDS streamed with wrong paths loses its vias with only a
# warning. The technology file is therefore written beside the DEF.
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
STREAM_TECH  := $(FLOW_WORK)/sg13g2_stream.lyt
STREAM_LEFS  := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                $(PLATFORM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
STREAM_GDS   := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
STREAM_MAP   := $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map

# The SRAM's LEF names bit-cell views that its GDS leaves empty.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(STREAM_TECH): $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt flow/flow.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --lef-files $(STREAM_LEFS) \
	    --reference-dir $(FLOW_WORK) --map-files $(STREAM_MAP)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_WORK)/6_final.def $(STREAM_TECH)
	$(call flow_run,klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(FLOW_WORK)/6_final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(STREAM_TECH) -rd layer_map=$(STREAM_MAP) \
	    -r $(FLOW_HOME)/util/def2stream.py,6_final_gds)
	@if grep -q 'Invalid via name' $(FLOW_LOGS)/6_final_gds.log; then \
	    rm -f $@; echo "flow: 6_final.gds lost vias, see $(FLOW_LOGS)/6_final_gds.log"; exit 1; fi

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef,$(PLATFORM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

$(FLOW_RESULTS)/reports/3_place.png: $(FLOW_RESULTS)/3_place.odb scripts/layout_picture.py
	$(call flow_run,klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_WORK)/3_place.def \
	    -rd lefs=$(PICTURE_LEFS) -rd png=$@,3_place_picture)

$(FLOW_RESULTS)/reports/6_final.png: $(FLOW_WORK)/6_final.def scripts/layout_picture.py
	$(call flow_run,klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_WORK)/6_final.def \
	    -rd lefs=$(PICTURE_LEFS) -rd png=$@,6_final_picture)

# ------------------------------------------------------------------------------
# Fingerprints
# ------------------------------------------------------------------------------

# A content fingerprint of each stage's database (scripts/fingerprint.py), for
# comparing two builds: make fingerprints in each, then
# make fingerprint-compare OTHER=<other build>/flow/fingerprints.
FINGERPRINT_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 5_2_coarse 5_2_eco 5_3_trim 6_final
FINGERPRINTS       := $(FLOW_WORK)/fingerprints
OTHER              ?=

.PHONY: fingerprints fingerprint-compare

fingerprints: $(FINGERPRINTS)/1_synth.sha $(foreach stage,$(FINGERPRINT_STAGES),$(FINGERPRINTS)/$(stage)/summary.txt)

$(FINGERPRINTS)/1_synth.sha: $(FLOW_RESULTS)/1_synth.v
	@mkdir -p $(@D)
	sha256sum < $< | cut -d' ' -f1 > $@

$(FINGERPRINTS)/%/summary.txt: $(FLOW_RESULTS)/%.odb scripts/fingerprint.py
	@rm -rf $(@D)
	openroad -python -exit scripts/fingerprint.py -- dump $< $(@D) > $(FINGERPRINTS)/$*.log 2>&1 \
	    || { tail -20 $(FINGERPRINTS)/$*.log; exit 1; }

fingerprint-compare: fingerprints
	@test -n "$(OTHER)" || { echo "fingerprint-compare: give OTHER=<other build>/flow/fingerprints"; exit 1; }
	python3 scripts/fingerprint.py table $(FINGERPRINTS) $(OTHER) $(FINGERPRINT_STAGES)
