# Shared flow settings

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
BUILD        ?= build
THREADS      ?= 4

# slow-corner cells in three thresholds
VT_TAGS        := LVT RVT SLVT
STDCELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                  SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_STDCELL_LIBS := $(foreach vt,$(VT_TAGS),\
                       $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(STDCELL_GROUPS))))

# macros of each level
SLICE_MACROS := fakeram7_256x32
TOP_MACROS   := fakeram7_64x256 fakeram_256x128
macro_libs    = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# Synthesis leaves out the platform's small drives and scan flops, and DFFHQx4, which has no
# scan twin. Layout frees the scan flops, which the swap puts in, so that repair can size them.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE    := $(PLATFORM_DONT_USE) SDF* DFFHQx4*
LAYOUT_DONT_USE   := $(PLATFORM_DONT_USE) DFFHQx4*

# RTL and constraints
RTL_DIR      := rtl
RTL_PACKAGE  := $(RTL_DIR)/pmsc_pkg.sv
RTL_FILES    := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_DIR      := flow/sdc
SLICE_SOURCES ?= $(RTL_PACKAGE) $(RTL_DIR)/pmsc_slice.sv
TOP_SOURCES   ?= $(RTL_PACKAGE) $(RTL_DIR)/pmsc_top.sv
SLICE_SDC     ?= $(SDC_DIR)/pmsc_slice_func.sdc
SLICE_FLOW_SDC ?= $(SDC_DIR)/pmsc_slice_flow.sdc
SLICE_VIEWS_SDC ?= $(SDC_DIR)/pmsc_slice_views.sdc
TOP_SDC       ?= $(SDC_DIR)/pmsc_top_func.sdc

# A stamp holds the hash of its inputs' content and is rewritten only when that changes, so
# that a stage reruns on a changed input and never on a new date alone.
# $(call write_stamp,FILES,TEXT)
write_stamp = @flow/common/stamp.sh $@ '$(strip $(2))' $(1)
