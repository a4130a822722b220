# The project's own checks, for the targets that signoff does not measure

# The final netlist and database unless others are given, so that a check
# can run on whatever stage exists
CHECK_DIR ?= build/dft
CHECK_NETLIST ?= $(FLOW_DIR)/6_final.v
CHECK_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.json
CHECK_THREADS ?= 3

CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
check_log = 2>&1 | tee $(CHECK_DIR)/logs/$(1).log

.PHONY: checks check-scan check-capture-x check-bist check-reset-x check-slvt check-merge check-clocks check-clocks-corners check-interface

checks: check-interface check-reset-x check-slvt check-merge check-clocks check-clocks-corners check-bist check-scan check-capture-x

$(CHECK_DIR)/logs:
	mkdir -p $@

# Scan shift through all 16 chains, from an unknown state
check-scan: | $(CHECK_DIR)/logs
	scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) --work $(CHECK_DIR)/scan $(call check_log,scan)

# Scan load, one capture and an unload, with no captured bit unknown
check-capture-x: | $(CHECK_DIR)/logs
	scripts/capture_x_check.py $(CHECK_NETLIST) $(CHECK_CHAINS) --work $(CHECK_DIR)/capture_x $(call check_log,capture_x)

# Memory BIST through the ring, clean and with one stuck SRAM bit
check-bist: | $(CHECK_DIR)/logs
	scripts/bist_sim.py $(CHECK_NETLIST) --work $(CHECK_DIR)/bist $(call check_log,bist)

# No unknown control output after reset, on the RTL and the netlist
check-reset-x: | $(CHECK_DIR)/logs
	scripts/reset_x_check.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/reset_x $(call check_log,reset_x)

# SLVT share of cells
check-slvt: | $(CHECK_DIR)/logs
	scripts/slvt_share.py $(CHECK_NETLIST) $(call check_log,slvt)

# Merge node compare and select in one cycle
check-merge: | $(CHECK_DIR)/logs
	THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) -db $(CHECK_DB) scripts/merge_timing.tcl $(call check_log,merge)

# Utilization, and skew and insertion delay per clock
check-clocks: | $(CHECK_DIR)/logs
	scripts/clock_figures.py $(CHECK_DB) --threads $(CHECK_THREADS) $(call check_log,clocks)

# The same figures at TT and FF, each corner's libraries loaded alone, for
# the insertion delays that the integration notes give a parent to balance
# against, and the 5% balance at every corner
check-clocks-corners: | $(CHECK_DIR)/logs
	SLOW_LIBS="$(TYPICAL_LIBS)" scripts/clock_figures.py $(CHECK_DB) --threads $(CHECK_THREADS) $(call check_log,clocks_typical)
	SLOW_LIBS="$(FAST_LIBS)" scripts/clock_figures.py $(CHECK_DB) --threads $(CHECK_THREADS) $(call check_log,clocks_fast)

# Ports of the final netlist against the interface document
check-interface: | $(CHECK_DIR)/logs
	scripts/check_interface.py $(CHECK_NETLIST) $(call check_log,interface)
