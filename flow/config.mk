# Flow settings for shofar_smd, by stage

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE := asap7sc7p5t
MACROS := fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Liberty of one Vt (LVT, RVT, SLVT) at one corner (SS, TT, FF)
kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
kit_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef

# Synthesis
# LVT comes first, so it gives the flops. SLVT is left to timing repair.
SYNTH_VT := LVT RVT
CLOCK_PERIOD_PS := 1000
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(call kit_libs,$(vt),SS))

# Place and route, every Vt loaded
FLOW_VT := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(FLOW_VT),$(call kit_libs,$(vt),SS)) $(MACRO_LIBS)
CELL_LEFS := $(foreach vt,$(FLOW_VT),$(call kit_lef,$(vt)))
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*
TAP_CELL := TAPCELL_ASAP7_75t_L
TIE_LOW_CELL := TIELOx1_ASAP7_75t_R
FLOW_SDC := flow/constraints/func.sdc

# Floorplan
# The outline was fixed at RTL freeze from the specification's Floorplan
# section, so that a change of synthesis can't move it. 52% and 2:1 are the
# figures it was sized for, which the floorplan check holds it to.
CORE_WIDTH_UM := 315.36
CORE_HEIGHT_UM := 157.68
CORE_MARGIN_UM := 2.16
CORE_UTILIZATION := 52
CORE_ASPECT := 2
MACRO_HALO_UM := 2
MACRO_STACK_GAP_UM := 2
HOLD_BUFFERS_PER_INPUT := 5
HOLD_CHANNEL_FILL := 0.5
CHANNEL_FILL := 0.75
STAGING_WEST_UM := 16
STAGING_DATAPATH := u_binner.u_bucket_stage.u_datapath
SORT_DATAPATH := u_sort_engine.g_buffer
TABLE_MARKER_UM := 14
TABLE_OUTPUT_UM := 10
SOUTH_BAND_UM := 44
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5

# Placement
PLACE_DENSITY := 0.62
CHANNEL_COLUMNS := 0.333 0.667

# Routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
# Global-route capacity kept free, by layer. The fourth pass kept 0.4 on M2
# and 0.25 above: global route read M2 39.5%, M3 37.2%, M4 39.3%, M5 18.4%,
# M6 28.7% and M7 5.0% full, and its detailed route needed eleven passes and
# 3 h 56 min for 83 markers, most of them spacing, shorts and end-of-line
# rules on M2 to M4 (runs, closure pass 87c4299). Fuller M2 and M3 slow the
# router's pin access, so more of the demand is pushed up to M4 to M7, which
# had room.
GRT_ADJUST := M2 0.6 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.15

# Scan
# Flops that stay plain, by instance name: the reset synchronizers and the
# shift-phase counter, which must keep counting while the chains shift.
SCAN_EXCLUDE := *reset_sync* *u_shift_phase*
