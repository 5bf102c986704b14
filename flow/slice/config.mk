# Slice partition

export PLATFORM         = asap7
export DESIGN_NAME      = pmsc_slice
export DESIGN_NICKNAME  = pmsc_slice
export SLICE_DIR       := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Synthesis is run outside the flow, so the netlist and SDC come in from the caller.
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_2_yosys.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)

# libraries
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# floorplan
export SLICE_UTILIZATION = 0.54
export SLICE_GROWTH      = 1.20
export SLICE_NOTCH       = 16.6
export PRE_FLOORPLAN_TCL  = $(SLICE_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl

# macros
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export SLICE_WAY_CHANNEL   = 12

# power grid
export PDN_TCL      = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(abspath $(SLICE_DIR)/../common/pdn_vias.tcl)

# placement
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_DIR)/post_global_place.tcl
export SLICE_SCAN_BUFFER      = BUFx2_ASAP7_75t_R

# spares
export SPARE_PITCH = 16
export SPARE_CLOCK = clk

# clock tree and repair
export SLICE_SDC_FILE        := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(SLICE_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# reports
export SKIP_REPORT_METRICS = 1
