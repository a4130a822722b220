# Back end: clock tree, routing, ECO, finishing, hand-off views and sign-off
# Included by the Makefile, after flow/config.mk.

# The database that the clock tree starts from, once the chains are stitched
CTS_INPUT ?= 3_place

FAST_LIBS := $(foreach vt,$(FLOW_VT),$(call kit_libs,$(vt),FF)) $(MACRO_LIBS)
TYPICAL_LIBS := $(foreach vt,$(FLOW_VT),$(call kit_libs,$(vt),TT)) $(MACRO_LIBS)
# Fill of every Vt, since the filler step matches each gap's implant
FILL_CELLS := $(foreach vt,$(patsubst %VT,%,$(FLOW_VT)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_FILES := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
VIEW_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast

export CTS_INPUT FILL_CELLS GDS_FILES VIEW_DIR

# setup.tcl reads one corner. The clock, routing and ECO stages load the slow
# and the fast corner by name, so its own list is emptied for them.
TWO_CORNERS = SLOW_LIBS= SLOW_CORNER_LIBS="$(SLOW_LIBS)" FAST_CORNER_LIBS="$(FAST_LIBS)"

.PHONY: cts grt route eco finish gds views signoff

cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(VIEW_DIR)/shofar_smd.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/shofar_smd_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEW_DIR)/shofar_smd_$(mode).sdc)

# Clock tree
CTS_STAMP := $(call stamp,cts,flow/setup.tcl flow/clock.tcl $(CONSTRAINTS),\
  $(CTS_INPUT) $(FLOW_SDC) $(FLOW_DONT_USE) $(FAST_LIBS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/$(CTS_INPUT).odb $(CTS_STAMP)
	$(TWO_CORNERS) $(OPENROAD) flow/clock.tcl $(call log,4_cts)

# Routing
ROUTE_STAMP := $(call stamp,route,flow/setup.tcl flow/route.tcl $(CONSTRAINTS),\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FLOW_SDC) $(FLOW_DONT_USE))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(ROUTE_STAMP)
	ROUTE_STEP=global $(TWO_CORNERS) $(OPENROAD) flow/route.tcl $(call log,5_1_grt)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb
	ROUTE_STEP=detailed $(TWO_CORNERS) $(OPENROAD) flow/route.tcl $(call log,5_route)

# ECO on the routed database
ECO_STAMP := $(call stamp,eco,flow/setup.tcl flow/eco.tcl $(CONSTRAINTS),$(FILL_CELLS))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_route.odb $(ECO_STAMP)
	$(TWO_CORNERS) $(OPENROAD) flow/eco.tcl $(call log,5_eco)

# Fill, final database, netlist and GDS
# FINISH_INPUT = 5_route finishes the routed database as it stands, for a
# sign-off pass when the ECO is not run.
FINISH_INPUT ?= 5_eco
export FINISH_INPUT
FINISH_STAMP := $(call stamp,finish,flow/setup.tcl flow/finish.tcl,\
  $(FILL_CELLS) $(GDS_FILES) $(FINISH_INPUT))

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(FLOW_DIR)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds &: \
  $(FLOW_DIR)/$(FINISH_INPUT).odb $(FLOW_DIR)/klayout.lyt $(FINISH_STAMP)
	$(OPENROAD) flow/finish.tcl $(call log,6_final)

# Hand-off views, one session each, from the final database
VIEW_STAMP := $(call stamp,views,flow/setup.tcl flow/views.tcl $(CONSTRAINTS))

$(VIEW_DIR):
	mkdir -p $@

$(VIEW_DIR)/shofar_smd.lef $(VIEW_DIR)/shofar_smd.v &: $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(VIEW_DIR)
	VIEW=abstract $(OPENROAD) flow/views.tcl $(call log,views_abstract)

$(VIEW_DIR)/shofar_smd_slow.lib $(VIEW_DIR)/shofar_smd_slow.spef &: $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(VIEW_DIR)
	VIEW=slow $(OPENROAD) flow/views.tcl $(call log,views_slow)

$(VIEW_DIR)/shofar_smd_typical.lib $(VIEW_DIR)/shofar_smd_typical.spef &: $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(VIEW_DIR)
	VIEW=typical SLOW_LIBS="$(TYPICAL_LIBS)" $(OPENROAD) flow/views.tcl $(call log,views_typical)

$(VIEW_DIR)/shofar_smd_fast.lib $(VIEW_DIR)/shofar_smd_fast.spef &: $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(VIEW_DIR)
	VIEW=fast SLOW_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/views.tcl $(call log,views_fast)

$(VIEW_DIR)/shofar_smd_%.sdc: $(VIEW_DIR)/shofar_smd_slow.spef $(VIEW_STAMP)
	VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl $(call log,views_sdc_$*)

# Sign-off of both power loads, then the project's own checks. Every step
# runs, and the target fails if any of them failed.
signoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/1_synth.v views
	status=0; \
	for load in func shift; do \
	  signoff run signoff/shofar_smd.toml -D load=$$load --record --out build/signoff/shofar_smd-$$load -j $(THREADS) || status=1; \
	done; \
	$(MAKE) -k checks || status=1; \
	exit $$status
