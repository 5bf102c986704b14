# Top level layout

.PHONY: top-floorplan top-place top-picture top-bumps check-floorplan check-floorplan-bad clean-top

TOP_WORK     := $(abspath $(BUILD)/top)
TOP_RESULTS  := $(TOP_WORK)/results/asap7/pmsc_top/base
TOP_LOGS     := $(TOP_WORK)/logs/asap7/pmsc_top/base
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/pmsc_top/base
TOP_FLOW_SDC ?= $(SDC_DIR)/pmsc_top_flow.sdc
TOP_NETLIST  ?= $(BUILD)/synth/pmsc_top/netlist.v

# The slice comes in as its abstract and timing views from its own flow.
SLICE_VIEWS ?= $(abspath $(BUILD)/slice/views)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/pmsc_slice.lef $(SLICE_VIEWS)/pmsc_slice_slow.lib \
  $(SLICE_VIEWS)/pmsc_slice_fast.lib

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) \
  $(LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SDC_FILE=$(abspath $(TOP_FLOW_SDC)) SYNTH_NETLIST_FILES=$(TOP_RESULTS)/1_2_yosys.v \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
top_def = ODB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$(TOP_RESULTS)/$(1).def \
  $(TOP_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def > /dev/null

TOP_FLOORPLAN_FILES := $(TOP_NETLIST) $(TOP_FLOW_SDC) $(SLICE_VIEW_FILES) \
  flow/common/common.mk tools/tools.mk flow/top/config.mk flow/top/die_size.tcl \
  flow/top/macro_place.tcl flow/top/pdn.tcl
TOP_PLACE_FILES := $(TOP_RESULTS)/2_floorplan.def flow/top/config.mk flow/top/pins.tcl

# floorplan, macros, taps and grid
$(BUILD)/top/floorplan.sha: $(TOP_NETLIST) FORCE
	$(call write_stamp,$(TOP_FLOORPLAN_FILES),$(LAYOUT_SETTINGS))

$(BUILD)/top/floorplan.done: $(BUILD)/top/floorplan.sha
	@echo "top: floorplan"
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	rm -f $(BUILD)/top/place.sha $(BUILD)/top/place.done
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	$(call top_def,2_floorplan)
	touch $@

# pins, global and detailed placement
$(BUILD)/top/place.sha: $(BUILD)/top/floorplan.done FORCE
	$(call write_stamp,$(TOP_PLACE_FILES),$(LAYOUT_SETTINGS))

$(BUILD)/top/place.done: $(BUILD)/top/place.sha
	@echo "top: placement"
	rm -f $(TOP_RESULTS)/3_* $(TOP_LOGS)/3_* $(TOP_REPORTS)/3_*
	$(TOP_FLOW) do-place
	$(call top_def,3_1_place_gp_skip_io)
	$(call top_def,3_3_place_gp)
	$(call top_def,3_place)
	touch $@

top-floorplan: $(BUILD)/top/floorplan.done
top-place: $(BUILD)/top/place.done check-floorplan top-picture

# floorplan check on the placed top
TOP_LEFS = $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
check_floorplan = $(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
  RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(1) CHECK_LEFS='$(TOP_LEFS) $(2)'

check-floorplan: $(BUILD)/top/place.done
	@mkdir -p $(TOP_LOGS)
	$(call check_floorplan,$(TOP_RESULTS)/3_place.def,$(SLICE_VIEWS)/pmsc_slice.lef)

# The bad floorplan must fail the check: a wide channel, a slice unmirrored, a cell and no
# blockage in the keep-out, a staging macro facing a slice and pins on the wrong edges.
check-floorplan-bad:
	@mkdir -p $(TOP_LOGS)
	@if $(call check_floorplan,$(abspath tests/cases/floorplan_bad.def),$(abspath tests/cases/pmsc_slice_abstract.lef)) \
	  > $(TOP_WORK)/check_floorplan_bad.log 2>&1; \
	then echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else grep 'FAIL' $(TOP_WORK)/check_floorplan_bad.log; echo "check-floorplan-bad: failed as it must"; fi

# picture of the placed top
top-picture: $(BUILD)/top_placed.png
$(BUILD)/top_placed.png: $(BUILD)/top/place.done
	PICTURE_LEFS='$(TOP_LEFS) $(SLICE_VIEWS)/pmsc_slice.lef' PICTURE_DEF=$(TOP_RESULTS)/3_place.def \
	  PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/top/picture.log 2>&1
	@test -s $@ && echo "picture: $@"

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects \
	  $(BUILD)/top/*.done $(BUILD)/top/*.sha

# sign-off feed points at the bumps of the placed outline, for [power] in signoff/pmsc_top.toml
top-bumps: $(BUILD)/top/place.done
	@$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/bump_sources.tcl) RUN_LOG_NAME_STEM=bumps \
	  CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_LEFS='$(TOP_LEFS) $(SLICE_VIEWS)/pmsc_slice.lef' > /dev/null
	@sed -n '/^# [0-9]* VDD/,$$p' $(TOP_LOGS)/bumps.log
