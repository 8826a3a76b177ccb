# ============================================================================
# config.mk  Flow settings of the csu block
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = csu
export DESIGN_TOP         = csu
export PLATFORM           = asap7
export NUM_LANES         ?= 1
export DESIGN_PARAMETERS  = NUM_LANES=$(NUM_LANES)
export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SDC_FILE           = constraints/csu_func.sdc
export SHIFT_SDC_FILE     = constraints/csu_shift.sdc
export THREADS           ?= 6

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

export FLOW_HOME         ?= /opt/orfs/flow
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT       = RVT LVT
export VT_TAGS            = R L

LIBERTY_DIR               = $(PLATFORM_DIR)/lib/NLDM
liberty_set               = $(foreach vt,$(ASAP7_USE_VT), \
                              $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                              $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIBERTY       = $(strip $(call liberty_set,SS))
export FAST_LIBERTY       = $(strip $(call liberty_set,FF))
export MACRO_LIBERTY      = $(LIBERTY_DIR)/fakeram7_64x256.lib $(LIBERTY_DIR)/fakeregfile_64x64.lib
export TECH_LEF           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEF           = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEF          = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export CELL_GDS           = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export KLAYOUT_TECH       = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY    = fake.*
export RC_SCRIPT          = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules
export TRACKS_SCRIPT      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Weak cells, flops without a scan twin, latches and scan flops stay out of
# synthesis and repair. Scan flops come in by the swap after the floorplan.
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* \
                            DHLx* DLLx* SDF*
export SYNTH_DONT_USE     = $(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilisation counts the macros; height over width is 1:2.
export CORE_UTILIZATION   = 63
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 1.08
export MACRO_HALO         = 1.08
export FACE_CHANNEL       = 16.416
export BUFFER_CHANNEL     = 16.416
export BUFFER_OFFSET_X    = 21.6
export BUFFER_OFFSET_Y    = 10.8
export MIN_ROW_WIDTH      = 14
export TAP_CELL           = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25
export SOUTH_PIN_LAYER    = M5
export WEST_PIN_LAYER     = M4
export PIN_GROUP_GAP      = 2.16

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export GRID_M5_PITCH      = 5.4
export GRID_M6_PITCH      = 5.4
export GRID_M7_PITCH      = 10.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS        = 16
export SCAN_BUFFER        = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.70
export PLACE_SEED         = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUFFERS        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER    = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW       = 25
export CTS_WIRE_LAYER     = M5

# Early arrival at the fast corner by which each SRAM's clock leads the
# register tree, so that its 50 ps input hold needs no buffers
export SRAM_CLOCK_ADVANCE = 60
export SRAM_CLOCK_TAP     = BUFx4_ASAP7_75t_L
# Sizes that a tap short of the lead steps through, smallest first
export SRAM_CLOCK_TAP_SIZES = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SRAM_CLOCK_TAP_DELAY = 25
# A tap net longer than this (um, Manhattan from tap to gate) gets evenly
# spaced repeaters, so that no piece of it is longer
export SRAM_CLOCK_TAP_REACH = 150
export SRAM_CLOCK_REPEATER  = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The tree and global routing aim at the ECO stage's setup margin, so that
# fewer near misses reach the routed block. Placement aims at 0: at 5 ps the
# tree builder made 2,656 clock buffers in place of 1,694, for 2.2 mW more
# clock power at full load.
export SETUP_SLACK_MARGIN = 5
export PLACE_SETUP_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5
export ROUTE_HOLD_MARGIN  = 0
# Global routing mends no hold (0): the ECO stage repairs it on extracted wires
export ROUTE_HOLD_REPAIR  = 0
# The kit's delay cells, barred from synthesis with the other weak cells,
# serve hold repair: one HB4 gives twice a BUFx2's delay for 1.4 times its area.
export HOLD_CELLS         = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Port budgets are met this much (ps) early in the ECO stage. Sign-off read
# its reference register on the rec_ready paths 11.8 ps later than the flow
# did, and missed setup there by 5.4 ps where the flow had 5.5 ps in hand.
export ECO_PORT_MARGIN       = 10

# Passes that take out the delay cells whose hold slack on the extracted
# wires, less their own delay, is above the ECO margin and the guard (ps)
# for the rerouted wire
export HOLD_RECOVERY_PASSES  = 2
export HOLD_RECOVERY_GUARD   = 3

# LVT cells whose setup slack on the extracted wires is above the threshold
# (ps) are tried as RVT, in batches from the most slack down, and a batch
# stays only where no slack or total negative slack gets worse with the ECO
# margins laid on top of the uncertainties.
# The setup margin of the swaps is wider than the ECO stage's, because
# sign-off read long, widely loaded nets (rec_ready into the emitter, the
# lane's out_valid into the landing registers) up to 11 ps slower than the
# flow's extraction once the swaps had taken them down to 5 ps.
export VT_RECOVERY_THRESHOLD = 20
export VT_RECOVERY_BATCH     = 2000
export VT_RECOVERY_SETUP_MARGIN = 15

# Functional ECO. The patch tells changed end points and reusable start nets
# apart by the values of 65,536 random patterns. A net that is 1 (or 0) in
# fewer than 512 of them, such as a wide address decode, is never taken from
# the start, because a rare value says too little about its function. The
# scan outputs are rewired after synthesis and are not compared.
export PATCH_PATTERNS     = 65536
export PATCH_RARE         = 512
export PATCH_INSERTED     = scan_out*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLOCK_LAYER    = M4
export ROUTE_ADJUSTMENT   = 0.25
export FILL_CELLS         = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
                              DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
                              DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
