export PLATFORM          = asap7
export DESIGN_NAME       = axc_tile
export DESIGN_NICKNAME   = axc_tile

AXC_ROOT                ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export AXC_ROOT

# tile sources are all of rtl/ but the array's own modules
AXC_ARRAY_ONLY           = axc_array.v axc_ring_master.v axc_sequencer.v
TILE_RTL                ?= $(filter-out $(addprefix $(AXC_ROOT)/rtl/,$(AXC_ARRAY_ONLY)),$(sort $(wildcard $(AXC_ROOT)/rtl/*.v)))
export VERILOG_FILES     = $(TILE_RTL)
export SDC_FILE          = $(AXC_ROOT)/constraints/axc_tile_flow.sdc
export AXC_FLOW_SDC      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export NUM_CORES         = 8

# synthesis
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(AXC_ROOT)/flow/axc_tile/synth_keep.tcl

# timing corners
# the hold margin covers the few ps that flat timing of the array reads worse than the tile alone
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# floorplan
# the outline is frozen in floorplan.tcl (58% starting utilization, 1.4:1, at RTL freeze)
export PRE_FLOORPLAN_TCL  = $(AXC_ROOT)/flow/axc_tile/floorplan.tcl
export FOOTPRINT_TCL      = $(AXC_ROOT)/flow/axc_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(AXC_ROOT)/flow/axc_tile/scan_swap.tcl
export PDN_TCL            = $(AXC_ROOT)/flow/axc_tile/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# placement
export PLACE_DENSITY          = 0.68
export POST_GLOBAL_PLACE_TCL  = $(AXC_ROOT)/flow/axc_tile/scan_stitch.tcl
export POST_RESIZE_TCL        = $(AXC_ROOT)/flow/axc_tile/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(AXC_ROOT)/flow/axc_tile/connect_supplies.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(AXC_ROOT)/flow/axc_tile/cts.tcl
export POST_CTS_TCL           = $(AXC_ROOT)/flow/axc_tile/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# global route
# no second repair on global-route parasitics: on the 523 endpoints that they fail it stalled at
# -25 ps after ten minutes, as the misses come from the clock tree and the control fanout
export SKIP_INCREMENTAL_REPAIR = 1

# finish: the timing ECO on the routed database replaces the copy that becomes 6_1_fill.odb
export POST_DENSITY_FILL_TCL  = $(AXC_ROOT)/flow/axc_tile/vt_eco.tcl
export POST_FINAL_REPORT_TCL  = $(AXC_ROOT)/flow/axc_tile/final_report.tcl
