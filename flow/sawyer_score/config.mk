sawyer_flow_dir := $(realpath $(dir $(DESIGN_CONFIG)))
sawyer_root     := $(realpath $(sawyer_flow_dir)/../..)

# design
export DESIGN_NAME         = sawyer_score
export DESIGN_NICKNAME     = sawyer_score
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(sawyer_root)/build/flow/sawyer_score/synth/synth.v
export SDC_FILE            = $(sawyer_root)/constraints/sawyer_score_flow.sdc
export SAWYER_SDC          = $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SRAM_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# floorplan
export SAWYER_UTILIZATION  = 52
# core width frozen with the top's outline (371.904 um) at 1,089 sites, 52% at the freeze; the floorplan stops above
# the limit
export SAWYER_CORE_SITES   = 1089
export SAWYER_UTILIZATION_LIMIT = 56
export SAWYER_CORE_HEIGHT  = 221.7
export SAWYER_CORE_MARGIN  = 1.08
export SAWYER_M6_BAND      = 32
export SAWYER_M6_PERIOD    = 96
export PRE_FLOORPLAN_TCL   = $(sawyer_flow_dir)/core_size.tcl
export FOOTPRINT_TCL       = $(sawyer_flow_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(sawyer_root)/flow/common/scan_swap.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(sawyer_flow_dir)/pdn.tcl

# placement; every port keeps its buffer, which a rebuilt cone of logic had taken over at one input of the top
export PRE_RESIZE_TCL                = $(sawyer_root)/tools/hooks/port_buffers.tcl
export PLACE_DENSITY                 = 0.60
export SAWYER_SCAN_CHAINS            = clk {0 1 2 3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(sawyer_root)/flow/common/scan_stitch.tcl

# spare groups, inserted after global placement and fixed once legal (Floorplan, Spare cells)
export SAWYER_SPARES         = $(sawyer_root)/flow/common/spares.txt
export POST_GLOBAL_PLACE_TCL = $(sawyer_root)/flow/common/spares.tcl
export POST_DETAIL_PLACE_TCL = $(sawyer_root)/flow/common/spares_fix.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export PRE_CTS_TCL            = $(sawyer_root)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(sawyer_root)/flow/common/cts_post.tcl
export SAWYER_SRAM_GATE_CELL  = ICGx8DC_ASAP7_75t_R
export HOLD_SLACK_MARGIN      = 10

# routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export POST_DETAIL_ROUTE_TCL = $(sawyer_root)/tools/hooks/post_route.tcl
