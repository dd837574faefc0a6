export PLATFORM          = asap7
export DESIGN_NAME       = axc_array
export DESIGN_NICKNAME   = axc_array

AXC_ROOT                ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export AXC_ROOT
ARRAY_FLOW_DIR           = $(AXC_ROOT)/flow/axc_array

# tile abstract
ifeq ($(strip $(TILE_LEF)),)
  $(error TILE_LEF is not set: the array needs the tile's abstract)
endif
export TILE_LEF
export TILE_LIB_SLOW
export TILE_LIB_TYPICAL
export TILE_LIB_FAST
export ADDITIONAL_LEFS   = $(TILE_LEF)
export ADDITIONAL_LIBS   = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS    = $(TILE_GDS)

# synthesis of the top alone; the tile stays a black box from its Liberty
export VERILOG_FILES     = $(addprefix $(AXC_ROOT)/rtl/,axc_array.v axc_ring_master.v axc_sequencer.v axc_reset_sync.v)
export SDC_FILE          = $(AXC_ROOT)/constraints/axc_array_flow.sdc
export AXC_FLOW_SDC      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER            = WC
export ASAP7_USE_VT      = LVT RVT SLVT
# the stock adder map gives the sequencer timers a ripple of half adders
export ADDER_MAP_FILE    =
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
# the Liberty view of axc_tile has no parameters, so slang is told to accept the
# PRED_LAGS override on the tile instances
export SYNTH_SLANG_ARGS  = -Wno-undefined-param-override

# timing corners
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)
export SETUP_SLACK_MARGIN = 0
# one flow hold margin alike on every endpoint: routing took up to 28 ps of hold at FF from the
# post-tree estimate on the samples (run a03), and the ECO on flat timing closes what is left
export HOLD_SLACK_MARGIN = 10
# extracted slews after routing exceeded the 320 ps limit by up to 11% on seven top pins (run a03)
export SLEW_MARGIN       = 20
export LAYER_PARASITICS_FILE = $(ARRAY_FLOW_DIR)/layer_rc.tcl

# floorplan
export AXC_WEST_REGION   = 35
export AXC_SOUTH_STRIP   = 12
export AXC_CHANNEL       = 8
export AXC_NORTH_STRIP   = 4
export AXC_EAST_STRIP    = 6.5
export PRE_FLOORPLAN_TCL = $(ARRAY_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL     = $(ARRAY_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ARRAY_FLOW_DIR)/macros.tcl
export PDN_TCL           = $(ARRAY_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(ARRAY_FLOW_DIR)/scan_swap.tcl
# a halo of more than half the channel leaves no rows between tiles
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
# the macro placer still runs over the placed tiles, and the stock halo would not fit
export MACRO_PLACE_HALO  = 4.32 1.08

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY     = 0.60
export PRE_GLOBAL_PLACE_TCL = $(ARRAY_FLOW_DIR)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(ARRAY_FLOW_DIR)/scan_stitch.tcl
# the placement optimizer after legalization moves cells out of their fences (DPL-0008)
export ENABLE_DPO        = 0

# clock tree: own trunks in the south strip, the tree builder only for the top's flops
export PRE_CTS_TCL       = $(ARRAY_FLOW_DIR)/clock_trunks.tcl
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(ARRAY_FLOW_DIR)/post_cts.tcl

# finish: the threshold ECO on flat timing, with the routed tile's database beside its GDS
export AXC_TILE_DB       = $(dir $(TILE_GDS))6_final.odb
export POST_DENSITY_FILL_TCL = $(ARRAY_FLOW_DIR)/eco.tcl
export POST_FINAL_REPORT_TCL = $(ARRAY_FLOW_DIR)/final_report.tcl
