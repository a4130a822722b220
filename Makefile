# Shofar-SMD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS ?= 8
DESIGN ?= design.json
FLOW_DIR ?= build/flow
PDN_TCL ?= flow/pdn.tcl

include flow/config.mk

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CONSTRAINTS := $(sort $(wildcard flow/constraints/*.sdc))
MODES := func bist shift capture

export FLOW_HOME FLOW_DIR THREADS DESIGN_TOP RTL_FILES PDN_TCL
export PLATFORM_DIR TECH_LEF SITE CELL_LEFS MACRO_LEFS SLOW_LIBS FLOW_DONT_USE
export TAP_CELL TIE_LOW_CELL FLOW_SDC CLOCK_PERIOD_PS
export CORE_WIDTH_UM CORE_HEIGHT_UM CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM MACRO_HALO_UM MACRO_STACK_GAP_UM
export HOLD_BUFFERS_PER_INPUT HOLD_CHANNEL_FILL CHANNEL_FILL STAGING_WEST_UM STAGING_DATAPATH
export SORT_DATAPATH TABLE_MARKER_UM TABLE_OUTPUT_UM SOUTH_BAND_UM
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PLACE_DENSITY CHANNEL_COLUMNS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST SCAN_EXCLUDE

# A stage reruns when the content of its inputs or its settings change, never
# on dates alone, because build/ outlives the checkout.
stamp = $(shell scripts/stamp $(FLOW_DIR)/stamps/$(1) $(2) -- $(3))

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
log = 2>&1 | tee $(FLOW_DIR)/logs/$(1).log

.PHONY: synth floorplan scan place stitch timing check-floorplan early ci clean-flow

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
place: $(FLOW_DIR)/3_place.odb
timing: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/3_place_timing_$(mode).rpt)

$(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/lib:
	mkdir -p $@

# Synthesis
# ABC reads no compressed Liberty, so the mapping libraries are unpacked first.
SYNTH_LIBS_PLAIN := $(foreach lib,$(SYNTH_LIBS),$(FLOW_DIR)/lib/$(notdir $(lib:.gz=)))
$(FLOW_DIR)/lib/%.lib: $(LIB_DIR)/%.lib.gz | $(FLOW_DIR)/lib
	zcat $< > $@
$(FLOW_DIR)/lib/%.lib: $(LIB_DIR)/%.lib | $(FLOW_DIR)/lib
	cp $< $@

SYNTH_STAMP := $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/abc.constr,\
  $(DESIGN_TOP) $(RTL_FILES) $(SYNTH_VT) $(CLOCK_PERIOD_PS) $(SYNTH_DONT_USE))

$(FLOW_DIR)/1_synth.v: $(SYNTH_STAMP) $(SYNTH_LIBS_PLAIN) | $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	SYNTH_MAPPING_LIBS="$(SYNTH_LIBS_PLAIN)" \
	SYNTH_FLOP_LIB="$(filter %_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib,$(SYNTH_LIBS_PLAIN))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" ABC_CONSTRAINTS=flow/abc.constr \
	BLACKBOX_LIBS="$(SLOW_LIBS)" TMPDIR=/tmp TERM=xterm \
	yosys -q -c flow/synth.tcl -l $(FLOW_DIR)/logs/1_synth.log

# Floorplan: outline, macros, pins, taps and power grid
FLOORPLAN_STAMP := $(call stamp,floorplan,flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(PDN_TCL),\
  $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(CORE_MARGIN_UM) $(MACRO_HALO_UM) $(MACRO_STACK_GAP_UM) $(HOLD_BUFFERS_PER_INPUT) \
  $(HOLD_CHANNEL_FILL) $(CHANNEL_FILL) $(STAGING_WEST_UM) $(STAGING_DATAPATH) $(SORT_DATAPATH) \
  $(TABLE_MARKER_UM) $(TABLE_OUTPUT_UM) $(SOUTH_BAND_UM) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) \
  $(TAP_CELL) $(FLOW_VT) $(PDN_TCL))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOORPLAN_STAMP)
	$(OPENROAD) flow/floorplan.tcl $(call log,2_floorplan)

# Scan flops in place of plain ones, chains stitched after placement
SCAN_STAMP := $(call stamp,scan,flow/setup.tcl flow/scan.tcl,$(SCAN_EXCLUDE) $(TIE_LOW_CELL))

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(SCAN_STAMP)
	$(OPENROAD) flow/scan.tcl $(call log,2_scan)

# Placement
PLACE_STAMP := $(call stamp,place,flow/setup.tcl flow/place.tcl $(CONSTRAINTS),\
  $(PLACE_DENSITY) $(CHANNEL_COLUMNS) $(FLOW_SDC) $(FLOW_DONT_USE))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_scan.odb $(PLACE_STAMP)
	$(OPENROAD) flow/place.tcl $(call log,3_place)

# Timing of the placed design at SS, one session a mode
TIMING_STAMP := $(call stamp,timing,flow/setup.tcl flow/report.tcl $(CONSTRAINTS))

$(FLOW_DIR)/reports/3_place_timing_%.rpt: $(FLOW_DIR)/3_place.odb $(TIMING_STAMP)
	MODE=$* STAGE=3_place $(OPENROAD) flow/report.tcl $(call log,3_place_timing_$*)

# Scan chains stitched by placement, four shift groups in west-to-east bands
STITCH_STAMP := $(call stamp,stitch,flow/scan_stitch.tcl,$(SCAN_EXCLUDE))

$(FLOW_DIR)/3_stitch.odb: $(FLOW_DIR)/3_place.odb $(STITCH_STAMP)
	STITCH_INPUT_DB=$< STITCH_OUTPUT_DB=$@ $(OPENROAD) flow/scan_stitch.tcl $(call log,3_stitch)

stitch: $(FLOW_DIR)/3_stitch.odb

# Clock tree, routing, ECO, finishing and hand-off views
CTS_INPUT := 3_stitch
include flow/backend.mk

# The project's own checks on the final netlist and database
include flow/checks.mk

# Checks
CHECK_DB ?= $(FLOW_DIR)/3_place.odb
check-floorplan: $(CHECK_DB)
	STAGE_DB=$< $(OPENROAD) scripts/check_floorplan.tcl $(call log,check_floorplan)

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/shofar_smd.toml --early $< --out build/signoff/early

ci:
	bash .ci/run

clean-flow:
	rm -rf $(FLOW_DIR)
