# Accumulation slice layout settings

export DESIGN_NAME = acc_slice
export DESIGN_NICKNAME = acc_slice
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Floorplan
FLOOR_UTILIZATION = 52
# Growth from taps, the tree and repair, taken from run acc_slice_route_4 (47.8% at the floorplan, 53.7% routed)
FLOOR_GROWTH_POINTS = 5.8
FLOOR_HEIGHT = 94.77
FLOOR_MARGIN = 1.08
BANK_CHANNEL = 14
SOUTH_BAND = 5.4
CORE_PIN_PITCH = 14
LINK_PIN_PITCH = 1
SOUTH_PIN_PITCH = 8
RESPONSE_PIN_PITCH = 16
include $(LAYOUT_FLOORPLAN_MK)
export FOOTPRINT_TCL = $(LAYOUT_SCRIPTS)/pin_place.tcl
export IO_CONSTRAINTS = $(LAYOUT_FLOORPLAN_TCL)
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# Macro placement
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export SOUTH_BAND_KEEPOUT = 1

# Taps
export TAPCELL_TCL = $(LAYOUT_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export MIN_ROW_WIDTH = 3.0

# Power grid
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn_partition.tcl
export PDN_M5_PITCH = 4.32
export PDN_M6_PITCH = 4.32

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_LIMITS) \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_finish.tcl
export SETUP_SLACK_MARGIN = 0
# Flat timing reads hold inside a partition some 5 ps worse than its own run, so the margin covers that
export HOLD_SLACK_MARGIN = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/route_layers.tcl
export UPPER_LAYER_ADJUSTMENT = 0.10

# Finishing
export GDS_ALLOW_EMPTY = fake.*
