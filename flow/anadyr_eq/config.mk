# anadyr_eq flow settings

REVISION ?= a
include $(PROJECT_ROOT)/flow/revision_$(REVISION).mk

# Design
export DESIGN_NAME     = anadyr_eq
export DESIGN_NICKNAME = anadyr_eq
export PLATFORM        = asap7
export FLOW_DIR        = $(PROJECT_ROOT)/flow

# Libraries, with the placed partition's abstract and timing views
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(CHAN_VIEWS)/anadyr_chan.lef
export ADDITIONAL_LIBS = $(CHAN_VIEWS)/anadyr_chan_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(CHAN_VIEWS)/anadyr_chan_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(CHAN_VIEWS)/anadyr_chan_fast.lib

# Floorplan
export DIE_AREA           = $(EQ_DIE_AREA)
export CORE_AREA          = $(EQ_CORE_AREA)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl

# Partitions
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/anadyr_eq/macros.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_ORIENTATIONS  = anadyr_chan:R0

# Pins, placed once the partitions stand
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/anadyr_eq/pins.tcl
export PIN_LAYER_VERTICAL   = M5
export PIN_LAYER_HORIZONTAL = M4
export IO_PLACER_V          = $(PIN_LAYER_VERTICAL)
export IO_PLACER_H          = $(PIN_LAYER_HORIZONTAL)
export PIN_MIN_DISTANCE     = 0.192
export PIN_SIDES            = smp*:north csr_*:west done_irq:west reg_*:west *:south

# Taps and power grid; M9 carries the supply pins at the bump sites
export TAPCELL_TCL   = $(FLOW_DIR)/common/tapcell.tcl
export TAP_DISTANCE  = 25
export PDN_TCL       = $(FLOW_DIR)/anadyr_eq/pdn.tcl
export PDN_PIN_LAYER = M9
export POST_PDN_TCL  = $(FLOW_DIR)/common/post_pdn.tcl

# Scan: chains 0 to 7 on the core clock through the partitions, chain 8 on
# the register clock
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk clk reg_clk
export SCAN_SYNC_FIRST   = *sync.first_stage*
export SCAN_PORT_BUFFER  = BUFx4_ASAP7_75t_L A Y

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/post_detail_place.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Parasitic estimates of every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/set_rc.tcl

# Clock tree: the partitions stay on the tree, which balances them by the
# insertion delay that their timing views give; timing is repaired after the
# constraints are read again
export PRE_CTS_TCL            = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_PINS       =
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Finish: the partitions' layout is merged; the memories inside them have
# no layout of their own in the kit
export ADDITIONAL_GDS      = $(CHAN_VIEWS)/anadyr_chan.gds
export GDS_ALLOW_EMPTY     = fake.*
export SKIP_REPORT_METRICS = 1

# A revision that starts from another revision's final netlist keeps its
# logic: repair swaps no pins and so rebuilds no cones of logic, which the
# frozen logic of its sign-off would count as changes
export SKIP_PIN_SWAP = $(if $(START_REVISION),1,0)

# Stage hooks after placement
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/post_route.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/post_final.tcl
