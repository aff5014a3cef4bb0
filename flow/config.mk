# Flow settings for tss, by stage. Paths are from the project's root.

# the installed flow's platform files; CI may start without the variable
FLOW_HOME             ?= /opt/orfs/flow

export DESIGN_NAME     = tss
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7

# libraries: slow corner, RVT first (it sets the units), LVT second
LIB_DIR                = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS                = RVT LVT
export LIB_FILES       = $(foreach vt,$(VT_TAGS), \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# fast corner, for hold from the clock tree on
export FAST_LIB_FILES  = $(foreach vt,$(VT_TAGS), \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
                           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
MACROS                 = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
export MACRO_LIB_FILES = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS         = $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS      = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# synthesis
# Flops without a scan twin (DFFHQx4, DFFLQx4) are barred, so every clk flop
# can be swapped to SDFH after the floorplan. Latches and inferred gates are barred too.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* \
                         ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export FLOW_SDC        = constraints/tss_func.sdc

# floorplan
# The outline frozen at the RTL freeze: 53% of the routed cells and macros,
# height 1.25 times width.
export DIE_WIDTH          = 162.00
export DIE_HEIGHT         = 202.50
export CORE_MARGIN        = 2.16
export KEEPOUT_SIZE       = 24
export MACRO_HALO         = 2
export STAGE_CHANNEL      = 20
export BITMAP_CHANNEL     = 12
export AXI_BAND           = 22
export TAP_DISTANCE       = 25
export TAP_CELL           = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# placement
export PLACE_DENSITY      = 0.62

# clock tree
# Macro clock pins hang on the register tree this far ahead of their wrapper
# registers at the fast corner, so the macros' input hold is met by skew. The
# tree aims a margin above that floor for the moves of repair and routing.
export MACRO_CLOCK_LEAD   = 45
export MACRO_CLOCK_LEAD_MARGIN = 15
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export CLOCK_MIN_LAYER    = M5
export CTS_MAX_SKEW       = 25
export CTS_BUFFERS        = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ROOT_BUFFER    = BUFx16f_ASAP7_75t_R
export HOLD_MARGIN        = 5
export SETUP_MARGIN       = 10

# routing
export ROUTING_ADJUSTMENT = 0.25

# GDS: the standard cells' layouts, one file for each threshold voltage
export GDS_VARIANTS       = R L
# Each threshold voltage needs fill of its own implant.
export FILL_CELLS         = $(foreach vt,$(GDS_VARIANTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                            DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                            DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
