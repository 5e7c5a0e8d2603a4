# -----------------------------------------------------------------------------
# config.mk  ORFS settings of the lane partition
# -----------------------------------------------------------------------------

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR      := $(abspath $(LANE_FLOW_DIR)/../..)
KIT_DIR        = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = mvs_lane
export DESIGN_NICKNAME = mvs_lane
export PLATFORM        = asap7
export NUM_CORES       = 8

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_64x256.lib

# The RVT buffer library is read only for the boundary driver of the SDC.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# DFFHQx4 has no scan twin, and SLVT is kept out of every sequential cell.
# The platform assigns this list after the design, so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* \
                          *_ASAP7_75t_R \
                          DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# =============================================================================
# Synthesis
# =============================================================================

export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO_DIR)/rtl/lane/*.sv))
export SDC_FILE      = $(REPO_DIR)/constraints/mvs_lane.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# Synthesis maps to LVT alone, and only timing repair may pick SLVT. The list is
# set on the synthesis target, which make also reaches from any later goal.
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_SL

# =============================================================================
# Floorplan
# =============================================================================

export DIE_AREA  = 0 0 146.88 127.17
export CORE_AREA = 0.216 0.27 146.664 126.90

export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL  = $(REPO_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macro_placement.tcl
export PDN_TCL             = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LANE_FLOW_DIR)/pin_placement.tcl

export MAX_ROUTING_LAYER = M6

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY         = 0.62

# Repair aims 30 ps past zero at SS, the share of the kit update's extra
# capacitance (lane run 7: 24.4 ps), and keeps slew and load a fifth under
# their limits, since global routing lengthens the wires that placement
# repair buffered.
export SETUP_SLACK_MARGIN = 30
# A cloned clock gate joins the feed of its original wherever it is placed,
# which left a 91 x 116 um clock net behind a small buffer (top run 14).
export SKIP_GATE_CLONING  = 1
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/common/scan_stitch.tcl
# The tree stage repairs hold on placement parasitics, and the routed lane
# read up to 82 ps worse at FF on scan hops (lane run 10: -71.8 ps after this
# margin). A margin of 50 ps found 8,614 endpoints and stopped on the
# resizer's buffer limit (RSZ-0060, lane run 11).
export HOLD_SLACK_MARGIN     = 10
export POST_DETAIL_PLACE_TCL = $(REPO_DIR)/flow/common/supply_connect.tcl

# =============================================================================
# Clock tree
# =============================================================================

# The lane's clock gates each start a tree of their own, and without level
# balancing their registers spread over 180 ps at FF.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
                  -buf_list BUFx12_ASAP7_75t_L -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(REPO_DIR)/flow/common/pre_cts.tcl
# An SRAM that leads by more than its read paths allow needs hold buffers on
# every read bit: at 80 ps, 1,283 endpoints and 4,069 buffers, at 40 ps 1,178
# and 2,761 (lane run 7's placement).
export SRAM_CLOCK_LEAD_PS     = 40
export POST_CTS_TCL           = $(REPO_DIR)/flow/common/post_cts.tcl
export PORT_SUBTREE_CLOCKS    = clk
# Hold repair at the tree stage may use the LVT delay cells. With BUFx2 alone
# it put 1,575 of 2,311 hold buffers in the link strip, where global routing
# overflowed 26 edges (lane run 12). With HB4xp67 it put 1,110 of 1,732
# there, and 10 edges overflowed (lane run 13).
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                                HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# =============================================================================
# Global route
# =============================================================================

export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 \
                               -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(REPO_DIR)/flow/common/route_congestion.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# ASAP7 has no antenna rules and no diode cell. The antenna repair at this
# stage found nothing, and left no global routes behind it (EST-0005).
export SKIP_ANTENNA_REPAIR   = 1
# Hold repair on global-route parasitics stalled at -46.9 ps on one register
# after 1,000 passes and 25 minutes (lane run 10), one incremental route per
# buffer, so this stage repairs setup alone. The tree stage repairs hold.
export GRT_REPAIR_TIMING_ARGS = -setup
export POST_GLOBAL_ROUTE_TCL  = $(REPO_DIR)/flow/common/grt_repair.tcl

# =============================================================================
# Detailed route
# =============================================================================

# The pass limit only guards the run time. Lane run 6 fell to 61 violations
# by the 16th pass (54 minutes), all but four in the pin corner that the pin
# column now leaves free.
export DETAILED_ROUTE_END_ITERATION = 40
