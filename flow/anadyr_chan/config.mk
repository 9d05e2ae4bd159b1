# anadyr_chan flow settings

REVISION ?= a
include $(PROJECT_ROOT)/flow/revision_$(REVISION).mk

# Design
export DESIGN_NAME         = anadyr_chan
export DESIGN_NICKNAME     = anadyr_chan
export PLATFORM            = asap7
export FLOW_DIR            = $(PROJECT_ROOT)/flow

# Libraries: LVT first, so flops and clock buffers come from LVT
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export MACRO_NAMES    = fakeram_256x128 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA    = $(CHAN_DIE_AREA)
export CORE_AREA   = $(CHAN_CORE_AREA)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl

# Pins, placed once the macros stand
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/anadyr_chan/pins.tcl
export PIN_LAYER_VERTICAL   = M5
export PIN_LAYER_HORIZONTAL = M4
export IO_PLACER_V          = $(PIN_LAYER_VERTICAL)
export IO_PLACER_H          = $(PIN_LAYER_HORIZONTAL)
export PIN_MIN_DISTANCE     = 0.24
export STREAM_PIN_SPAN      = 1.0 38.0
export PIN_SIDES            = smp_*:north *:south

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/anadyr_chan/macros.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_GAP           = 2.16
export HOLD_STRIPS         = fakeram_256x128:1.5 fakeregfile_64x64:2.0 fakeram7_64x256:4.0
export MACRO_ORIENTATIONS  = fakeram_256x128:MY fakeregfile_64x64:R0 fakeram7_64x256:R0

# Taps and power grid
export TAPCELL_TCL    = $(FLOW_DIR)/common/tapcell.tcl
export TAP_DISTANCE   = 25
export PDN_TCL        = $(FLOW_DIR)/anadyr_chan/pdn.tcl
export PDN_M5_PITCH   = 2.7
export PDN_M6_PITCH   = 5.4
export PDN_PIN_LAYER  = M6
export POST_PDN_TCL   = $(FLOW_DIR)/common/post_pdn.tcl

# Scan: one entry per chain, naming the clock port of its domain
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk clk
export SCAN_SYNC_FIRST   =
export SCAN_PORT_BUFFER  = BUFx4_ASAP7_75t_L A Y

# Placement; the revision's utilization target holds for the final layout
export UTILIZATION_TARGET    = $(CHAN_UTILIZATION_TARGET)
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/post_detail_place.tcl

# Views for the top, timed in the functional mode
export VIEW_SDC = $(PROJECT_ROOT)/constraints/anadyr_chan/func.sdc

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Parasitic estimates of every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/set_rc.tcl

# Clock tree: the memories' clock pins join the register tree after it is
# built, and timing is repaired after the constraints are read again
export PRE_CTS_TCL            = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_PINS       = clk rclk wclk
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Repair margins: on the routed partition the flow's global-route estimate
# read hold up to 8.6 ps better than sign-off's extraction at the scan and
# data inputs within 30 ps of their limit (two control-port inputs up to
# 10.4 ps, with 15 ps left at sign-off), so repair keeps 9 ps in hand. See
# the runs record "Hold buffers on the scan shift paths".
export HOLD_SLACK_MARGIN  = 9

# Finish: the register-file macro has no layout of its own in the kit
export GDS_ALLOW_EMPTY     = fake.*
export SKIP_REPORT_METRICS = 1

# A revision that starts from another revision's final netlist keeps its
# logic: repair swaps no pins and so rebuilds no cones of logic, which the
# frozen logic of its sign-off would count as changes
export SKIP_PIN_SWAP = $(if $(START_REVISION),1,0)

# Stage hooks after placement
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/post_route.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/post_final.tcl
