sawyer_flow_dir := $(realpath $(dir $(DESIGN_CONFIG)))
sawyer_root     := $(realpath $(sawyer_flow_dir)/../..)

# design
export DESIGN_NAME         = sawyer_ransac
export DESIGN_NICKNAME     = sawyer_ransac
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(sawyer_root)/build/flow/sawyer_ransac/synth/synth.v
export SDC_FILE            = $(sawyer_root)/constraints/sawyer_ransac_flow.sdc
export SAWYER_SDC          = $(SDC_FILE)

# libraries and corners, the partition by its abstract
export SAWYER_ABSTRACT_DIR ?= $(sawyer_root)/build/flow/abstract
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SAWYER_ABSTRACT_DIR)/sawyer_score_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SAWYER_ABSTRACT_DIR)/sawyer_score_FF.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SAWYER_ABSTRACT_DIR)/sawyer_score_SS.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SAWYER_ABSTRACT_DIR)/sawyer_score.lef

# floorplan
export SAWYER_PARTITION      = sawyer_score
export SAWYER_SAMPLE_MEMORY  = u_sampler
export SAWYER_REFIT_MEMORY   = u_refit
# spine width frozen with the outline at the RTL freeze (55% then); the floorplan stops above the limit
export SAWYER_SPINE_WIDTH    = 93.888
export SAWYER_UTILIZATION_LIMIT = 65
export SAWYER_CHANNEL        = 7.0
export SAWYER_EDGE           = 3.0
export SAWYER_MARGIN_Y       = 4.0
export SAWYER_PORT_STRIP     = 14.0
export PRE_FLOORPLAN_TCL     = $(sawyer_flow_dir)/die.tcl
export FOOTPRINT_TCL         = $(sawyer_flow_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(sawyer_flow_dir)/scan_swap.tcl
export MACRO_PLACE_HALO      = 4 4
export MACRO_ROWS_HALO_X     = 4
export MACRO_ROWS_HALO_Y     = 4
export PDN_TCL               = $(sawyer_flow_dir)/pdn.tcl

# placement; every port keeps its buffer, which a rebuilt cone of logic had taken over at one input of the top
export PRE_RESIZE_TCL                = $(sawyer_root)/tools/hooks/port_buffers.tcl
export PLACE_DENSITY                 = 0.62
export SAWYER_SCAN_CHAINS            = clk {16 17 18 19 20 21 22 23 24 25 26 27} aclk {28}
export SAWYER_SCAN_MAX_LENGTH        = 945
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(sawyer_root)/flow/common/scan_stitch.tcl

# spare groups, inserted after global placement and fixed once legal (Floorplan, Spare cells)
export SAWYER_SPARES         = $(sawyer_root)/flow/common/spares.txt
export POST_GLOBAL_PLACE_TCL = $(sawyer_root)/flow/common/spares.tcl
export POST_DETAIL_PLACE_TCL = $(sawyer_root)/flow/common/spares_fix.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export PRE_CTS_TCL            = $(sawyer_flow_dir)/cts_pre.tcl
export POST_CTS_TCL           = $(sawyer_flow_dir)/cts_post.tcl
export SAWYER_SRAM_GATE_CELL  = ICGx8DC_ASAP7_75t_R
export SAWYER_COMMON_POST_CTS_TCL = $(sawyer_root)/flow/common/cts_post.tcl
export SAWYER_MAX_WIRE_LENGTH = 100
# the copies' registers to the spine's mean arrival, by buffers before each copy's clock pin (Top-level floorplan,
# Clock tree); the mean latency behind the pin comes with the slow view
export SAWYER_PARTITION_LATENCY = $(SAWYER_ABSTRACT_DIR)/sawyer_score_SS.latency
export SAWYER_PARTITION_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
export HOLD_SLACK_MARGIN      = 10

# routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# the divider's 38-bit step lost 31 ps from global to detailed routing, so the routed layout is repaired on
# extracted wires, aiming 10 ps above the flow's timing, which read 9 ps worse than the sign-off's on the last run
export POST_DETAIL_ROUTE_TCL       = $(sawyer_root)/tools/hooks/post_route.tcl
export SAWYER_ROUTED_SETUP_MARGIN  = 10
