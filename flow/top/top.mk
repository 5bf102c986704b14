# Top level layout

.PHONY: top top-eco top-floorplan top-place top-cts top-grt top-route top-picture top-routed-picture \
  top-bumps top-crossings check-floorplan check-floorplan-bad check-keepout-bad clean-top

TOP_WORK     := $(abspath $(BUILD)/top)
TOP_RESULTS  := $(TOP_WORK)/results/asap7/pmsc_top/base
TOP_LOGS     := $(TOP_WORK)/logs/asap7/pmsc_top/base
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/pmsc_top/base
TOP_FLOW_SDC ?= $(SDC_DIR)/pmsc_top_flow.sdc
TOP_NETLIST  ?= $(BUILD)/synth/pmsc_top/netlist.v

# The slice comes in as its abstract and timing views from its own flow, and as its GDS.
SLICE_VIEWS ?= $(abspath $(BUILD)/slice/views)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/pmsc_slice.lef $(SLICE_VIEWS)/pmsc_slice_slow.lib $(SLICE_VIEWS)/pmsc_slice_typical.lib \
  $(SLICE_VIEWS)/pmsc_slice_fast.lib
TOP_SLICE_RESULTS := $(abspath $(BUILD)/slice/results/asap7/pmsc_slice/base)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) \
  $(TOP_LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SDC_FILE=$(abspath $(TOP_FLOW_SDC)) SYNTH_NETLIST_FILES=$(TOP_RESULTS)/1_2_yosys.v \
  SLICE_VIEWS=$(SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_RESULTS)/6_final.gds \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
top_def = ODB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$(TOP_RESULTS)/$(1).def \
  $(TOP_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def > /dev/null

top_report = TOP_REPORT_STAGE=$(1) $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/report_timing.tcl) \
  RUN_LOG_NAME_STEM=$(1)_report > /dev/null && cp $(TOP_REPORTS)/$(1)_timing.rpt $(BUILD)/top/ && \
  grep -E '^(wns|tns|worst|utilization|core)' $(BUILD)/top/$(1)_timing.rpt

# Each stage's target is its own DEF or GDS, and its stamp holds the hash of its inputs, the
# result of the stage before among them. A stage that reruns with the same result leaves the
# later ones.
TOP_FLOORPLAN := $(TOP_RESULTS)/2_floorplan.def
TOP_PLACED    := $(TOP_RESULTS)/3_place.def
TOP_CTS       := $(TOP_RESULTS)/4_cts.def
TOP_GROUTED   := $(TOP_RESULTS)/5_1_grt.def
TOP_ROUTED    := $(TOP_RESULTS)/5_route.def
TOP_GDS       := $(TOP_RESULTS)/6_final.gds
TOP_FINAL_STAGE := 7_eco

# floorplan, macros, taps, grid and scan swap
TOP_FLOORPLAN_FILES := $(TOP_NETLIST) $(TOP_FLOW_SDC) $(SLICE_VIEW_FILES) \
  flow/common/common.mk tools/tools.mk flow/top/config.mk flow/top/die_size.tcl \
  flow/top/fastroute.tcl flow/top/scan_swap.tcl flow/top/macro_place.tcl flow/top/pdn.tcl \
  flow/common/pdn_vias.tcl

$(BUILD)/top/floorplan.sha: $(TOP_NETLIST) FORCE
	$(call write_stamp,$(TOP_FLOORPLAN_FILES),$(LAYOUT_SETTINGS))

$(TOP_FLOORPLAN): $(BUILD)/top/floorplan.sha
	@echo "top: floorplan"
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[12]_* $(TOP_LOGS)/[12]_* $(TOP_REPORTS)/[12]_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	$(call top_def,2_floorplan)

# pins, global placement, scan stitch, repair and detailed placement
TOP_PLACE_FILES := $(TOP_FLOORPLAN) $(TOP_FLOW_SDC) $(SLICE_VIEW_FILES) flow/top/config.mk flow/top/pins.tcl flow/top/scan_stitch.tcl \
  flow/top/post_global_place.tcl flow/common/spares.tcl \
  flow/top/report_timing.tcl

$(BUILD)/top/place.sha: $(TOP_FLOORPLAN) FORCE
	$(call write_stamp,$(TOP_PLACE_FILES),$(LAYOUT_SETTINGS))

$(TOP_PLACED): $(BUILD)/top/place.sha
	@echo "top: placement"
	rm -f $(TOP_RESULTS)/3_* $(TOP_LOGS)/3_* $(TOP_REPORTS)/3_*
	$(TOP_FLOW) do-place
	@$(call spare_count,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SPARES),3_3_place_gp 3_4_place_resized 3_5_place_dp)
	$(call top_def,3_1_place_gp_skip_io)
	$(call top_def,3_3_place_gp)
	$(call top_def,3_place)
	$(call top_report,3_place)

# clock tree against the slices' latencies, repair
TOP_CTS_FILES := $(TOP_PLACED) $(TOP_FLOW_SDC) $(SLICE_VIEW_FILES) flow/top/config.mk flow/top/pre_cts.tcl flow/common/clock_tree.tcl flow/top/post_cts.tcl \
  flow/top/report_timing.tcl

$(BUILD)/top/cts.sha: $(TOP_PLACED) FORCE
	$(call write_stamp,$(TOP_CTS_FILES),$(LAYOUT_SETTINGS))

$(TOP_CTS): $(BUILD)/top/cts.sha
	@echo "top: clock tree"
	rm -f $(TOP_RESULTS)/4_* $(TOP_LOGS)/4_* $(TOP_REPORTS)/4_*
	$(TOP_FLOW) do-cts
	@$(call spare_count,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SPARES),4_1_cts)
	$(call top_def,4_cts)
	$(call top_report,4_cts)

# global route and repair; judge the overflow here before detailed routing
TOP_GRT_FILES := $(TOP_CTS) $(TOP_FLOW_SDC) $(SLICE_VIEW_FILES) flow/top/config.mk tools/quiet_repair.tcl flow/top/report_timing.tcl

$(BUILD)/top/grt.sha: $(TOP_CTS) FORCE
	$(call write_stamp,$(TOP_GRT_FILES),$(LAYOUT_SETTINGS))

$(TOP_GROUTED): $(BUILD)/top/grt.sha
	@echo "top: global route"
	rm -f $(TOP_RESULTS)/5_* $(TOP_LOGS)/5_* $(TOP_REPORTS)/5_* $(TOP_RESULTS)/route.guide
	$(TOP_FLOW) do-5_1_grt
	@$(call spare_count,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SPARES),5_1_grt)
	$(call top_def,5_1_grt)
	@grep -A12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log | tail -3
	$(call top_report,5_1_grt)

# detailed route and fill cells
$(BUILD)/top/route.sha: $(TOP_GROUTED) FORCE
	$(call write_stamp,$(TOP_GROUTED) flow/top/config.mk flow/top/post_route.tcl flow/top/reroute_marked.tcl,$(LAYOUT_SETTINGS))

$(TOP_ROUTED): $(BUILD)/top/route.sha
	@echo "top: detailed route"
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_LOGS)/5_2_* $(TOP_LOGS)/5_3_*
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(call spare_count,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SPARES),5_2_route 5_3_fillcell)
	$(call top_def,5_route)
	@grep -E 'Total number of violations|DRT-0199' $(TOP_LOGS)/5_2_route.log | tail -1

# final report, merged GDS, timing, chains and picture
TOP_GDS_FILES := $(TOP_ROUTED) $(TOP_SLICE_RESULTS)/6_final.gds flow/top/config.mk \
  flow/top/final_rc.tcl flow/top/report_timing.tcl

$(BUILD)/top/final.sha: $(TOP_ROUTED) FORCE
	$(call write_stamp,$(TOP_GDS_FILES),$(LAYOUT_SETTINGS))

$(TOP_GDS): $(BUILD)/top/final.sha
	@echo "top: finish and GDS"
	rm -f $(TOP_RESULTS)/6_* $(TOP_LOGS)/6_* $(TOP_REPORTS)/6_*
	$(TOP_FLOW) do-finish do-gds
	@$(call spare_count,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SPARES),6_1_fill 6_final)
	$(call top_report,6_final)

# ECO on the routed layout for the last timing and slew misses, then its GDS, merged as the
# flow merges its own, with the fakerams left empty
TOP_ECO     := $(TOP_RESULTS)/7_eco.def
TOP_ECO_GDS := $(TOP_RESULTS)/7_eco.gds
TOP_ECO_FILES := $(TOP_GDS) $(TOP_FLOW_SDC) $(SLICE_VIEW_FILES) flow/top/config.mk flow/top/eco.tcl \
  flow/top/final_rc.tcl flow/top/report_timing.tcl flow/top/reroute_marked.tcl tools/tools.mk $(TOP_ECO_HOOK)
TOP_GDS_INPUTS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(TOP_SLICE_RESULTS)/6_final.gds

$(BUILD)/top/eco.sha: $(TOP_GDS) FORCE
	$(call write_stamp,$(TOP_ECO_FILES),$(LAYOUT_SETTINGS))

$(TOP_ECO_GDS): $(BUILD)/top/eco.sha
	@echo "top: ECO"
	rm -f $(TOP_RESULTS)/7_* $(TOP_LOGS)/7_* $(TOP_REPORTS)/7_*
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=7_eco $(TOP_ECO_TOOL) \
	  TOP_SDC_FILE=$(abspath $(TOP_FLOW_SDC)) > /dev/null
	@grep -E '^eco|^worst|^tns' $(TOP_LOGS)/7_eco.log
	@$(call spare_count,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SPARES),7_eco)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pmsc_top -rd in_def=$(TOP_ECO) -rd in_files="$(TOP_GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_WORK)/objects/asap7/pmsc_top/base/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/7_eco_merge.log 2>&1
	$(call top_report,7_eco)

top-eco: $(TOP_ECO_GDS)

top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACED) check-floorplan top-picture
top-cts: $(TOP_CTS)
top-grt: $(TOP_GROUTED)
top-route: $(TOP_ROUTED)
top: $(TOP_GDS) $(TOP_ECO_GDS) top-picture top-routed-picture scan-chains-top

# floorplan check on the placed top
TOP_LEFS = $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_NOTCH := $(shell sed -n 's/^export SLICE_NOTCH *= *//p' flow/slice/config.mk)
KEEPOUT_SQUARES := $(TOP_WORK)/keepout_squares.txt
check_floorplan = $(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
  RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(1) CHECK_LEFS='$(TOP_LEFS) $(2)' \
  SLICE_NOTCH=$(or $(4),$(SLICE_NOTCH)) CHECK_SQUARES=$(3)

# The top's layout is checked at placement, and the slice's own layout under the keep-out.
check-floorplan: $(TOP_PLACED)
	@mkdir -p $(TOP_LOGS)
	rm -f $(KEEPOUT_SQUARES)
	$(call check_floorplan,$(TOP_RESULTS)/3_place.def,$(SLICE_VIEWS)/pmsc_slice.lef,$(KEEPOUT_SQUARES))
	python3 scripts/check_keepout.py --gds $(TOP_SLICE_RESULTS)/6_final.gds --squares $(KEEPOUT_SQUARES)

# the same rules on the final layout, whose signal wires the placed one does not have yet
check-floorplan-final: $(TOP_ECO_GDS)
	@mkdir -p $(TOP_LOGS)
	rm -f $(KEEPOUT_SQUARES)
	$(call check_floorplan,$(TOP_ECO),$(SLICE_VIEWS)/pmsc_slice.lef,$(KEEPOUT_SQUARES))
	python3 scripts/check_keepout.py --gds $(TOP_SLICE_RESULTS)/6_final.gds --squares $(KEEPOUT_SQUARES)

# A square that reaches past the notch into the slice's cells must fail the slice's check.
check-keepout-bad:
	@if python3 scripts/check_keepout.py --gds $(TOP_SLICE_RESULTS)/6_final.gds \
	  --squares tests/cases/keepout_bad.txt > $(TOP_WORK)/check_keepout_bad.log 2>&1; \
	then cat $(TOP_WORK)/check_keepout_bad.log; echo "check-keepout-bad: the bad square passed"; exit 1; \
	else grep 'FAIL' $(TOP_WORK)/check_keepout_bad.log; echo "check-keepout-bad: failed as it must"; fi

# The bad floorplan must fail the check: a wide channel whose 12 um notches leave the keep-out
# short, a slice unmirrored, a cell and no blockage in the keep-out, a staging macro facing a
# slice and pins on the wrong edges.
check-floorplan-bad:
	@mkdir -p $(TOP_LOGS)
	@if $(call check_floorplan,$(abspath tests/cases/floorplan_bad.def),$(abspath tests/cases/pmsc_slice_abstract.lef),,12) \
	  > $(TOP_WORK)/check_floorplan_bad.log 2>&1; \
	then echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	elif ! grep -q 'FAIL keepout_span' $(TOP_WORK)/check_floorplan_bad.log; \
	then echo "check-floorplan-bad: 12 um notches beside the wide channel did not fail the span"; exit 1; \
	else grep 'FAIL' $(TOP_WORK)/check_floorplan_bad.log; echo "check-floorplan-bad: failed as it must"; fi

# pictures of the placed and the routed top
top_picture = PICTURE_LEFS='$(TOP_LEFS) $(SLICE_VIEWS)/pmsc_slice.lef' PICTURE_DEF=$(1) \
  PICTURE_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/top/picture.log 2>&1 && \
  test -s $(2) && echo "picture: $(2)"

top-picture: $(BUILD)/top_placed.png
$(BUILD)/top_placed.png: $(TOP_PLACED)
	@$(call top_picture,$(TOP_RESULTS)/3_place.def,$@)

top-routed-picture: $(BUILD)/top/top_routed.png
$(BUILD)/top/top_routed.png: $(TOP_ECO_GDS)
	@$(call top_picture,$(TOP_ECO),$@)

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects \
	  $(BUILD)/top/*.sha

# sign-off feed points at the bumps of the placed outline, for [power] in signoff/pmsc_top.toml
top-bumps: $(TOP_PLACED)
	@$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/bump_sources.tcl) RUN_LOG_NAME_STEM=bumps \
	  CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_LEFS='$(TOP_LEFS) $(SLICE_VIEWS)/pmsc_slice.lef' > /dev/null
	@sed -n '/^# [0-9]* VDD/,$$p' $(TOP_LOGS)/bumps.log

# nets that cross between the west and east halves, and what the channel arms hold
TOP_CROSSINGS_STAGE ?= $(TOP_FINAL_STAGE)
top-crossings:
	@mkdir -p $(TOP_LOGS)
	@CROSSINGS_DB=$(TOP_RESULTS)/$(TOP_CROSSINGS_STAGE).odb CROSSINGS_RST=$(abspath $(BUILD)/top/crossings.rst) \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/crossings.tcl) RUN_LOG_NAME_STEM=crossings
