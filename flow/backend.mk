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
VIEW_MODES := func shift capture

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
views: $(VIEW_DIR)/shofar_smd.lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/shofar_smd_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),$(VIEW_DIR)/shofar_smd_$(mode).sdc)

# Clock tree
CTS_STAMP := $(call stamp,cts,flow/setup.tcl flow/clock.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/scan_enable_tree.tcl flow/mode_repair.tcl flow/clock_padding.tcl $(CONSTRAINTS),\
  $(CTS_INPUT) $(FLOW_SDC) $(FLOW_DONT_USE) $(FAST_LIBS))

# The tree and the func repair, then a repair pass for each test mode at
# each corner, and func once more at both for what those did to it
MODE_PASSES := shift:fast shift:slow capture:fast capture:slow func:slow+fast

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/$(CTS_INPUT).odb $(CTS_STAMP)
	$(TWO_CORNERS) $(OPENROAD) flow/clock.tcl $(call log,4_cts)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_cts.odb
	rm -f $(FLOW_DIR)/reports/4_cts_modes.txt
	cp $< $@
	for pass in $(MODE_PASSES); do \
	  IFS=: read -r mode corners <<< "$$pass"; \
	  STAGE=4_cts MODE=$$mode CORNERS="$${corners/+/ }" $(TWO_CORNERS) $(OPENROAD) flow/mode_repair.tcl \
	    $(call log,4_cts_$${mode}_$${corners/+/_}) || exit 1; \
	done

# Routing
ROUTE_STAMP := $(call stamp,route,flow/setup.tcl flow/route.tcl flow/slew_sizing.tcl flow/mode_repair.tcl flow/clock_padding.tcl $(CONSTRAINTS),\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST) $(FLOW_SDC) $(FLOW_DONT_USE))

$(FLOW_DIR)/5_1_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(ROUTE_STAMP)
	ROUTE_STEP=global $(TWO_CORNERS) $(OPENROAD) flow/route.tcl $(call log,5_1_grt)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_1_grt.odb
	rm -f $(FLOW_DIR)/reports/5_1_grt_modes.txt
	cp $< $@
	for pass in shift:fast shift:slow capture:fast capture:slow; do \
	  IFS=: read -r mode corner <<< "$$pass"; \
	  READ_ONLY=1 STAGE=5_1_grt MODE=$$mode CORNERS=$$corner $(TWO_CORNERS) $(OPENROAD) flow/mode_repair.tcl \
	    $(call log,5_1_grt_$${mode}_$$corner) || exit 1; \
	done

# The detailed route runs alone on the machine, so it takes 14 of its 15
# cores; its first whole run took 2 h 51 min at eight (runs, detailed route
# of 2fef320).
ROUTE_THREADS ?= 14

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb
	ROUTE_STEP=detailed THREADS=$(ROUTE_THREADS) $(TWO_CORNERS) openroad -exit -no_init -no_splash \
	  -threads $(ROUTE_THREADS) flow/route.tcl $(call log,5_route)

# Clock-leaf ECO on the routed database. The global router routes a leaf of
# the tree, a net that drives registers, as a signal from M2 up; the clock
# layer range M4 to M7 holds only for nets that drive other clock cells. A
# clock net whose register, gate or macro clock pins read over the clock
# slew limit at TT (CLOCK_SLEW_LIMIT_PS) is routed again on M4 to M7 in a
# window cut from the block, where every other net is held as special
# wiring, and its new wires replace the old (flow/eco_clock.tcl). With no
# such net the database is copied as it is. The swap ECO then repairs on
# the new wires.
# The sign-off's clock slew limit at TT, in ps
CLOCK_SLEW_LIMIT_PS ?= 60
# Margin of the window around the cells of the nets routed again, in um
ECO_CLOCK_MARGIN_UM ?= 10
export CLOCK_SLEW_LIMIT_PS ECO_CLOCK_MARGIN_UM
ECO_CLOCK_STAMP := $(call stamp,eco_clock,flow/setup.tcl flow/eco_clock.tcl scripts/eco_hold_nets.py $(CONSTRAINTS),\
  $(CLOCK_SLEW_LIMIT_PS) $(ECO_CLOCK_MARGIN_UM) $(TYPICAL_LIBS))

$(FLOW_DIR)/5_eco_clock.odb: $(FLOW_DIR)/5_route.odb $(ECO_CLOCK_STAMP)
	rm -f $(FLOW_DIR)/reports/5_eco_clock.txt $(FLOW_DIR)/reports/5_eco_clock_nets.txt \
	  $(FLOW_DIR)/reports/5_eco_clock_window.txt $(FLOW_DIR)/5_eco_clock_cut.def $(FLOW_DIR)/5_eco_clock_window.def $(FLOW_DIR)/5_eco_clock_routed.odb
	ECO_CLOCK_STEP=select SLOW_LIBS="$(TYPICAL_LIBS)" $(OPENROAD) flow/eco_clock.tcl $(call log,5_eco_clock_select)
	if [ -s $(FLOW_DIR)/reports/5_eco_clock_nets.txt ]; then \
	  ECO_CLOCK_STEP=cut $(OPENROAD) flow/eco_clock.tcl $(call log,5_eco_clock_cut) && \
	  scripts/eco_hold_nets.py window $(FLOW_DIR)/5_eco_clock_cut.def $(FLOW_DIR)/reports/5_eco_clock_nets.txt \
	    $(TECH_LEF) $(FLOW_DIR)/5_eco_clock_window.def $(call log,5_eco_clock_window) && \
	  ECO_CLOCK_STEP=route $(OPENROAD) flow/eco_clock.tcl $(call log,5_eco_clock_route) && \
	  ECO_CLOCK_STEP=splice SLOW_LIBS="$(TYPICAL_LIBS)" $(OPENROAD) flow/eco_clock.tcl $(call log,5_eco_clock_splice); \
	else \
	  cp $< $@; \
	fi

# ECO on the routed database, in two steps.
# The swap ECO repairs in place by threshold-voltage swaps, which change no
# wire, in one session a mode (flow/eco_swap.tcl), and writes 5_eco_swap.odb.
# ECO_KIND = swap (the default) stops there. ECO_KIND = route then sizes the
# drivers of the remaining slew misses and the cells of the remaining setup
# misses on the extracted wires, and reroutes only the nets that changed, in
# a watched session of the router (flow/eco.tcl); each mode is then read on
# a new extraction, one corner a session. On this router its route has not
# yet finished: it stops on pins of unchanged nets that its pin access leaves
# without an access point (runs/eco_stage.rst).
ECO_KIND ?= swap
ECO_SWAP_STAMP := $(call stamp,eco_swap,flow/setup.tcl flow/eco_swap.tcl $(CONSTRAINTS),$(FILL_CELLS))
ECO_STAMP := $(call stamp,eco,flow/setup.tcl flow/eco.tcl flow/slew_sizing.tcl flow/eco_swap.tcl $(CONSTRAINTS),$(FILL_CELLS) $(ECO_KIND))
ECO_PASSES := extract func shift:fast shift:slow capture:fast capture:slow read:func
ECO_READS := func:slow func:fast shift:slow shift:fast capture:slow capture:fast

$(FLOW_DIR)/5_eco_swap.odb: $(FLOW_DIR)/5_eco_clock.odb $(ECO_SWAP_STAMP)
	rm -f $(FLOW_DIR)/reports/5_eco.txt $(FLOW_DIR)/reports/5_eco_swaps.txt
	cp $< $@
	for pass in $(ECO_PASSES); do \
	  IFS=: read -r step corner <<< "$$pass"; \
	  if [ $$step = read ]; then mode=$$corner; corner=; else mode=; fi; \
	  ECO_PASS=$$step ECO_MODE=$$mode ECO_CORNER=$$corner $(TWO_CORNERS) $(OPENROAD) flow/eco_swap.tcl \
	    $(call log,5_eco_$${step}_$${mode}$${corner}) || exit 1; \
	done

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco_swap.odb $(ECO_STAMP)
ifeq ($(ECO_KIND),route)
	rm -f $(FLOW_DIR)/reports/5_eco_route.txt
	$(TWO_CORNERS) THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl $(call log,5_eco_route)
	for pass in $(ECO_READS); do \
	  IFS=: read -r mode corner <<< "$$pass"; \
	  ECO_STAGE=5_eco ECO_SPEF=$(FLOW_DIR)/5_eco_route.spef ECO_PASS=read ECO_MODE=$$mode ECO_CORNER=$$corner \
	    $(TWO_CORNERS) $(OPENROAD) flow/eco_swap.tcl $(call log,5_eco_read_$${mode}_$$corner) || exit 1; \
	done
else
	cp $< $@
endif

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
VIEW_LIST := shofar_smd.gds:GDS:- shofar_smd.lef:LEF:- shofar_smd.v:netlist:- \
  $(foreach corner,$(VIEW_CORNERS),shofar_smd_$(corner).spef:SPEF:$(corner)) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),shofar_smd_$(mode)_$(corner).lib:Liberty:$(mode)/$(corner))) \
  $(foreach mode,$(MODES),shofar_smd_$(mode).sdc:SDC:$(mode))
VIEW_FILES := $(foreach entry,$(VIEW_LIST),$(VIEW_DIR)/$(firstword $(subst :, ,$(entry))))

# The run that made the database, as the manifest names it
VIEW_RUN ?= $(FLOW_DIR)

views: $(VIEW_FILES) $(VIEW_DIR)/manifest.txt

$(VIEW_DIR):
	mkdir -p $@

$(VIEW_DIR)/shofar_smd.gds: $(FLOW_DIR)/6_final.gds | $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/shofar_smd.lef $(VIEW_DIR)/shofar_smd.v &: $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(VIEW_DIR) $(FLOW_DIR)/logs
	VIEW=abstract $(OPENROAD) flow/views.tcl $(call log,views_abstract)

# Parasitics, one extraction a corner
$(VIEW_DIR)/shofar_smd_%.spef: $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(VIEW_DIR) $(FLOW_DIR)/logs
	VIEW=spef CORNER=$* $(OPENROAD) flow/views.tcl $(call log,views_spef_$*)

# Timing models, one session for each mode and corner, on that corner's SPEF.
# Only the corner's own libraries are loaded, because with several corners
# write_timing_model gives the fast model the slow clock-to-output.
$(VIEW_DIR)/shofar_smd_%_slow.lib: $(VIEW_DIR)/shofar_smd_slow.spef $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(FLOW_DIR)/logs
	VIEW=liberty MODE=$* CORNER=slow $(OPENROAD) flow/views.tcl $(call log,views_$*_slow)

$(VIEW_DIR)/shofar_smd_%_typical.lib: $(VIEW_DIR)/shofar_smd_typical.spef $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(FLOW_DIR)/logs
	VIEW=liberty MODE=$* CORNER=typical SLOW_LIBS="$(TYPICAL_LIBS)" $(OPENROAD) flow/views.tcl $(call log,views_$*_typical)

$(VIEW_DIR)/shofar_smd_%_fast.lib: $(VIEW_DIR)/shofar_smd_fast.spef $(FLOW_DIR)/6_final.odb $(VIEW_STAMP) | $(FLOW_DIR)/logs
	VIEW=liberty MODE=$* CORNER=fast SLOW_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/views.tcl $(call log,views_$*_fast)

$(VIEW_DIR)/shofar_smd_%.sdc: $(VIEW_DIR)/shofar_smd_slow.spef $(VIEW_STAMP)
	VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl $(call log,views_sdc_$*)

# Manifest
$(VIEW_DIR)/manifest.txt: $(VIEW_FILES)
	{ \
	  echo "shofar_smd hand-off views"; \
	  echo "written by  make views at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
	  echo "run         $(VIEW_RUN)"; \
	  echo "database    $(abspath $(FLOW_DIR))/6_final.odb, sha256 $$(sha256sum < $(FLOW_DIR)/6_final.odb | cut -c1-16)"; \
	  echo; \
	  printf '%-32s  %-8s  %-16s  %s\n' file view "mode or corner" "sha256, first 16"; \
	  for entry in $(VIEW_LIST); do \
	    IFS=: read -r file view use <<< "$$entry"; \
	    printf '%-32s  %-8s  %-16s  %s\n' $$file $$view $$use "$$(sha256sum < $(VIEW_DIR)/$$file | cut -c1-16)"; \
	  done; \
	  echo; \
	  echo "The corners slow, typical and fast are the kit's SS, TT and FF libraries."; \
	  echo "shofar_smd_MODE_CORNER.lib is the timing model of one mode ($(VIEW_MODES))"; \
	  echo "at one corner, written in a session with that corner loaded alone, from"; \
	  echo "the mode's SDC with set_driving_cell left out. bist reads the func"; \
	  echo "constraints unchanged, so the func models serve it."; \
	  echo "shift and capture are read as the flow reads them, with scan_enable and"; \
	  echo "test_mode free, so their models are the same. Their ring arcs count from"; \
	  echo "test_clk, since a Liberty arc can't refer to the ring root's generated clock."; \
	  echo "The kit has one set of extraction rules, so the three SPEF files are the same"; \
	  echo "extraction, written once for each corner, and differ only in their date line."; \
	  echo "The SDC files are the modes as read on the routed block, in ps and fF."; \
	  echo "The SRAMs are the kit's fakeram abstracts, with a typical view and no layout."; \
	  echo "SRAM timing in these views is therefore an estimate, and the GDS refers to"; \
	  echo "the twelve macros without defining them."; \
	} > $@.tmp
	mv $@.tmp $@

# View check, run by hand and kept out of 'checks'
.PHONY: check-views
check-views: | $(FLOW_DIR)/logs
	scripts/check_views.py $(VIEW_DIR) --def $(FLOW_DIR)/6_final.def --corners $(VIEW_CORNERS) \
	  --modes $(MODES) --timing-modes $(VIEW_MODES) $(call log,check_views)

# Sign-off of both power loads and the project's own checks, side by side:
# each load on six jobs and the checks on three threads. Every step runs,
# and the target fails if any of them failed. The checks are started as
# 'make' rather than $(MAKE), because make runs a line that names $(MAKE)
# even under -n, and this line must not run then.
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_JOBS ?= 6

signoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/1_synth.v views
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	for load in func shift; do \
	  { status=0; \
	    signoff run signoff/shofar_smd.toml -D load=$$load --record --out build/signoff/shofar_smd-$$load \
	      -j $(SIGNOFF_JOBS) > $(SIGNOFF_STATUS)/$$load.out 2>&1 || status=$$?; \
	    echo $$status > $(SIGNOFF_STATUS)/$$load; } & \
	done; \
	{ status=0; make -j1 -k checks FLOW_DIR=$(FLOW_DIR) > $(SIGNOFF_STATUS)/checks.out 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/checks; } & \
	wait
	cat $(SIGNOFF_STATUS)/func.out $(SIGNOFF_STATUS)/shift.out $(SIGNOFF_STATUS)/checks.out
	for step in func shift checks; do test "$$(cat $(SIGNOFF_STATUS)/$$step)" = 0 || exit 1; done
