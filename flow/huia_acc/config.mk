# Strip top layout settings

export DESIGN_NAME = huia_acc
export DESIGN_NICKNAME = huia_acc
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Partitions as blocks, from their placed abstracts
PARTITION_VIEWS = $(LAYOUT_BUILD_ROOT)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/acc_slice/abstract/acc_slice.lef \
	$(PARTITION_VIEWS)/acc_drain/abstract/acc_drain.lef

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/acc_slice/abstract/acc_slice_slow.lib \
	$(PARTITION_VIEWS)/acc_drain/abstract/acc_drain_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/acc_slice/abstract/acc_slice_fast.lib \
	$(PARTITION_VIEWS)/acc_drain/abstract/acc_drain_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/acc_slice/abstract/acc_slice_typical.lib \
	$(PARTITION_VIEWS)/acc_drain/abstract/acc_drain_typical.lib
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/acc_slice/abstract/acc_slice_slow.lib \
	$(PARTITION_VIEWS)/acc_drain/abstract/acc_drain_slow.lib

# Floorplan
FLOOR_MARGIN = 1.08
TOP_WEST_WIDTH = 22
TOP_CHANNEL = 10
TOP_CHANNEL_MAX = 12
TOP_SOUTH_CHANNEL = 11.88
TOP_NORTH_STRIP = 3.24

# The tie-offs of the east slice's outer link need rows beside its east edge
TOP_EAST_STRIP = 5.4
WEST_PIN_PITCH = 4
include $(LAYOUT_FLOORPLAN_MK)
export FOOTPRINT_TCL = $(LAYOUT_SCRIPTS)/pin_place.tcl
export IO_CONSTRAINTS = $(LAYOUT_FLOORPLAN_TCL)
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# The reset synchronizers have asynchronous flops, which stay out of the chains
SCAN_PLAIN_FLOPS = 4

# Partition placement
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# Taps
export TAPCELL_TCL = $(LAYOUT_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export MIN_ROW_WIDTH = 3.0

# Power grid
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn_top.tcl
export PDN_STRAP_PITCH = 4.32
# M7 pairs every 5.4 um, and M8 and M9 straps at the largest width that the layers take, a pair every 8 um.
# With bumps 40 um apart this keeps the top's share of the drop under 2% at the slices' 78 mW.
export PDN_M7_PITCH = 5.4
export PDN_UPPER_PITCH = 8
export PDN_M8_WIDTH = 2.0
export PDN_M9_WIDTH = 2.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
# Fabric domain's registers in the west region, ahead of the first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/top_fabric_region.tcl
export FABRIC_REGION_MARGIN = $(MACRO_ROWS_HALO_X)

# Chains 20 and 21 on the core clock and 22 on the fabric clock, stitched by location
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/top_scan_stitch.tcl

# Reset tree, before the placement repair
export PRE_RESIZE_TCL = $(LAYOUT_SCRIPTS)/top_reset_tree.tcl

# Placement report
# The partitions tie their scan outputs off until the chains are stitched, so their views carry no arc to
# these top ports.
export PLACE_ALLOW_UNCONSTRAINED = $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19,scan_out[$(chain)])

# Clock tree
# The tree builder's own rule on the root nets stops repair_timing (ODB-0445), so the trunk gets its rule
# after repair.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list {$(CTS_BUF_LIST)}
# The spine runs clk_core from the west edge along the south channel to a hub in the middle of the strip,
# then along a west and an east arm with a node at each partition clock pin and in each channel. Each
# partition pin and each group of top registers hangs on a tap of its own, and each tap is padded with
# delay buffers until its registers reach the latest tap's arrival at SS.
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/top_clock_spine.tcl
export CLOCK_SPINE_CLOCK = clk_core
export CLOCK_SPINE_BUFFER = BUFx12f_ASAP7_75t_R
export CLOCK_TAP_BUFFER = BUFx8_ASAP7_75t_R
export CLOCK_TAP_SIZES = BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CLOCK_FEEDER_STEP = 70
export CLOCK_TAP_GAP = 1.5
export CLOCK_TAP_OFFSET = 2
# Pads of two kinds, each with its delay in ps at SS and FF before any is measured. The RVT pad runs
# relatively faster at FF than the spine, the SLVT pad slower.
export CLOCK_PADS = BUFx2_ASAP7_75t_R 24 13 BUFx2_ASAP7_75t_SL 16 9.6
export CLOCK_PAD_LIMIT = 24
export CLOCK_MATCH_CORNER = slow
export CLOCK_CHECK_CORNER = fast
export CLOCK_VIEW_INSERTION = $(foreach level,acc_slice acc_drain,$(foreach corner,slow fast,\
	$(PARTITION_VIEWS)/$(level)/abstract/$(level)_$(corner)_insertion.txt))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/top_cts_repair.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# Global route
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/top_channel_overflow.tcl

# ECO on the routed top. It repairs only what fails on the extracted layout, since the matched taps
# give the top and flat timing one clock reference.
export ECO_SETUP_MARGIN = 0
export ECO_PORT_HOLD_MARGIN = 0
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_PS = 11

# Final report
# The platform gives M8 and M9 no resistance, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/top_final_rc.tcl

# Partitions' layouts, merged into the top's GDS.
# The memories inside them have no layout, only their LEF, so their cells stay empty.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/acc_slice/final.gds $(PARTITION_VIEWS)/acc_drain/final.gds
export GDS_ALLOW_EMPTY = fake.*
