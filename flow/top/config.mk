# Top level

export PLATFORM         = asap7
export DESIGN_NAME      = pmsc_top
export DESIGN_NICKNAME  = pmsc_top
export TOP_DIR         := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR     := $(abspath $(TOP_DIR)/../..)

# Synthesis is run outside the flow, so the netlist and SDC come in from the caller.
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_2_yosys.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/flow/sdc/pmsc_top_flow.sdc

# slice views from its own flow
export SLICE_VIEWS    ?= $(PROJECT_DIR)/build/slice/views
export SLICE_LEF      ?= $(SLICE_VIEWS)/pmsc_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/pmsc_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/pmsc_slice_fast.lib
export SLICE_LIB_TYPICAL ?= $(SLICE_VIEWS)/pmsc_slice_typical.lib
export SLICE_GDS      ?= $(PROJECT_DIR)/build/slice/results/asap7/pmsc_slice/base/6_final.gds

# libraries
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_LIB_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_LIB_TYPICAL)

# routing: M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(TOP_DIR)/fastroute.tcl

# floorplan
export TOP_UTILIZATION    = 0.52
export TOP_GROWTH         = 1.20
export TOP_CHANNEL        = 7
export TOP_KEEPOUT        = 40
export TOP_COLUMN_GAP     = 10.56
export TOP_SPILL_BAND     = 40
export TOP_NORTH_STRIP    = 8.1
export TOP_SOUTH_STRIP    = 7.56
export PRE_FLOORPLAN_TCL  = $(TOP_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# power grid
export PDN_TCL      = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/common/pdn_vias.tcl
export TOP_M5_PITCH = 2.16
export TOP_M6_PITCH = 4.32

# pins
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5 M7

# placement and scan stitch
export PLACE_DENSITY          = 0.56
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/post_global_place.tcl
export TOP_LOCKUP_LATCH       = DLLx1_ASAP7_75t_R
export TOP_SCAN_BUFFER        = BUFx2_ASAP7_75t_R
export TOP_LINK_BUFFER        = BUFx4f_ASAP7_75t_R

# spares, with hclk flops beside the register file
export SPARE_PITCH        = 16
export SPARE_CLOCK        = clk
export SPARE_EXTRA_CLOCK  = hclk
export SPARE_EXTRA_NEAR   = u_ahb_regs
export SPARE_EXTRA_GROUPS = 3
export SPARE_EXTRA_FLOPS  = 2

# clock tree and repair
export TOP_SDC_FILE          := $(SDC_FILE)
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# routing
export POST_DETAIL_ROUTE_TCL  = $(TOP_DIR)/post_route.tcl

# finish, with the slice's GDS in the merge and none for the fakerams
export ADDITIONAL_GDS       = $(SLICE_GDS)
export GDS_ALLOW_EMPTY      = fakeram.*
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl

# reports
export SKIP_REPORT_METRICS = 1
