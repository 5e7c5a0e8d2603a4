# -----------------------------------------------------------------------------
# config.mk  ORFS settings for the mvs_top level
# -----------------------------------------------------------------------------

MVS_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MVS_ROOT     := $(abspath $(MVS_TOP_FLOW)/../..)

export PLATFORM    = asap7
export DESIGN_NAME = mvs_top

# Macro views
# LANE_VIEWS holds mvs_lane.lef, mvs_lane_slow.lib, mvs_lane_fast.lib and,
# once the lane is routed, mvs_lane.gds.
export LANE_VIEWS ?= $(MVS_ROOT)/build/mvs_top/lane
SRAMS              = fakeram7_256x256 fakeram_256x128 fakeram7_256x34
SRAM_LIBS          = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(LANE_VIEWS)/mvs_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/mvs_lane_slow.lib
export ADDITIONAL_GDS  = $(LANE_VIEWS)/mvs_lane.gds

# Corners
# The RVT buffers are read only for the SDC's boundary driver.
export CORNER         = WC
export CORNERS        = slow fast
export ASAP7_USE_VT   = LVT
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/mvs_lane_slow.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/mvs_lane_fast.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# DFFHQx4 has no scan twin. The platform assigns this list after the design
# configuration, so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Synthesis
export VERILOG_FILES           = $(sort $(wildcard $(MVS_ROOT)/rtl/common/*.sv)) \
                                 $(sort $(wildcard $(MVS_ROOT)/rtl/top/*.sv))
export SDC_FILE               ?= $(MVS_ROOT)/constraints/mvs_top.sdc
export CONSTRAINTS_SDC         = $(SDC_FILE)
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_CANONICALIZE_TCL  = $(MVS_TOP_FLOW)/synth_memories.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# Floorplan
export PRE_FLOORPLAN_TCL   = $(MVS_TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(MVS_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MVS_TOP_FLOW)/macro_place.tcl
export IO_CONSTRAINTS      = $(MVS_TOP_FLOW)/pins.tcl
export TAPCELL_TCL         = $(MVS_TOP_FLOW)/tapcell.tcl
export PDN_TCL             = $(MVS_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(MVS_TOP_FLOW)/pdn_west.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Placement
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks -corner_avoidance 0
export PLACE_DENSITY   = 0.55
export HOLD_SLACK_MARGIN     = 10

# Repair aims 40 ps past zero at SS, the share of the kit update's extra
# capacitance (top run 14: 37.9 ps), and keeps slew and load a fifth under
# their limits, since global routing lengthens the wires that placement
# repair buffered.
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
# A cloned clock gate joins the feed of its original wherever it is placed,
# which left a 91 x 116 um clock net behind a small buffer (top run 14).
export SKIP_GATE_CLONING  = 1
# 1 places each document window's skid registers in a compact block beside
# its pins (skid_place.tcl): each window's clock then lay within 1.1 ps at the
# tree stage, but global routing overflowed in the 13 and 14 rows of the west
# corners and stopped after its repair (GRT-0232, top run 23g), so it is off.
export SKID_BLOCKS ?= 0
export PRE_GLOBAL_PLACE_TCL  = $(MVS_TOP_FLOW)/skid_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MVS_TOP_FLOW)/global_place.tcl
# 1 places the document port's bits at the spine (doc_port_spine.tcl): it
# meets setup at placement but overflows global routing at placement (top
# runs 20 and 21), so it is off.
export DOC_PORT_AT_SPINE ?= 0
export POST_DETAIL_PLACE_TCL = $(MVS_ROOT)/flow/common/supply_connect.tcl
export PRE_RESIZE_TCL  = $(MVS_TOP_FLOW)/channel_cells.tcl
export POST_RESIZE_TCL = $(MVS_TOP_FLOW)/place_repair.tcl

# Repair buffers can land over the 60 um wide macro columns beside the via
# channels, so the legalizer may move a cell that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# Clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
                  -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MVS_TOP_FLOW)/pre_cts.tcl
export TRUNK_CLOCKS           = clk
# The SRAMs lead the registers by 40 ps, as in the lane. Their inputs need
# 50 ps of hold, which the lead gives out of the write paths' setup, and a
# larger lead puts hold buffers on the read bits (lane run 7's placement:
# 2,761 buffers at 40 ps, 4,069 at 80 ps).
export SRAM_CLOCK_LEAD_PS     = 40
export POST_CTS_TCL           = $(MVS_TOP_FLOW)/post_cts.tcl
export PORT_SUBTREE_CLOCKS    = clk
# Input paths to the skid enables and the ready register miss by up to 90 ps
# before repair, and these registers' own paths have 130 to 580 ps to spare.
# hold_q ends the same input paths (-55.7 ps in top run 23h before repair),
# and its only load is the ready logic, which these registers also end.
export CLOCK_LATE_REGISTERS   = u_doc_in/skid_enable_* u_doc_in/ready_q* u_doc_in/hold_q*
export CLOCK_LATE_PS          = 35

# Routing
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 \
                               -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(MVS_TOP_FLOW)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR   = 1
# Hold repair on global-route parasitics took over 30 minutes at the top (top
# runs 10 and 11), one incremental route per buffer, so this stage repairs
# setup alone. The tree stage and the routed ECO repair hold.
export GRT_REPAIR_TIMING_ARGS = -setup
export POST_GLOBAL_ROUTE_TCL  = $(MVS_ROOT)/flow/common/grt_repair.tcl
# The pass limit only guards the run time. Top run 12 fell to 14 violations by
# the 12th pass (80 minutes), all at the corner pins and SRAM read pins.
export DETAILED_ROUTE_END_ITERATION = 30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(MVS_TOP_FLOW)/final_rc.tcl
