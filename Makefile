# Pandeiro-MSC build

include flow/common/common.mk
include tools/tools.mk
-include flow/top/top.mk
include tests/tests.mk
include scripts/checks.mk
include scripts/power.mk

.PHONY: all synth slice-floorplan slice-place slice slice-views slice-views-placed slice-picture slice-routed-picture ci-slice clean-slice FORCE
.DELETE_ON_ERROR:

all: synth slice slice-views slice-picture

# synthesis

SYNTH_DIR        := $(BUILD)/synth
SLICE_SYNTH_LIBS := $(SLOW_STDCELL_LIBS) $(call macro_libs,$(SLICE_MACROS))
TOP_SYNTH_LIBS   := $(SLOW_STDCELL_LIBS) $(call macro_libs,$(TOP_MACROS))
SYNTH_SETTINGS   := $(SYNTH_VERSION) $(SYNTH_DONT_USE) $(THREADS)

synth: $(SYNTH_DIR)/pmsc_slice/netlist.v $(SYNTH_DIR)/pmsc_top/netlist.v

$(SYNTH_DIR)/pmsc_slice/inputs.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_SETTINGS) $(SLICE_SYNTH_LIBS))

$(SYNTH_DIR)/pmsc_slice/netlist.v: $(SYNTH_DIR)/pmsc_slice/inputs.sha
	@echo "synth: pmsc_slice"
	@$(call synthesize,pmsc_slice,$(SLICE_SOURCES),$(SLICE_SDC),$(SLICE_SYNTH_LIBS),,$(@D))
	python3 flow/common/count_cells.py $@ | tee $(@D)/counts.txt

# The top is synthesized with the slice as a black box, since the slice is hardened apart.
$(SYNTH_DIR)/pmsc_top/inputs.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl,$(SYNTH_SETTINGS) $(TOP_SYNTH_LIBS))

$(SYNTH_DIR)/pmsc_top/netlist.v: $(SYNTH_DIR)/pmsc_top/inputs.sha
	@echo "synth: pmsc_top"
	@$(call synthesize,pmsc_top,$(TOP_SOURCES),$(TOP_SDC),$(TOP_SYNTH_LIBS),pmsc_slice,$(@D))
	python3 flow/common/count_cells.py $@ | tee $(@D)/counts.txt

# slice layout

SLICE_WORK    := $(abspath $(BUILD)/slice)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/pmsc_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/pmsc_slice/base
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/pmsc_slice/base
SLICE_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(SLICE_WORK) \
  $(LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SDC_FILE=$(abspath $(SLICE_FLOW_SDC)) SYNTH_NETLIST_FILES=$(SLICE_RESULTS)/1_2_yosys.v \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
slice_def = ODB_FILE=$(SLICE_RESULTS)/$(1).odb DEF_FILE=$(SLICE_RESULTS)/$(1).def \
  $(SLICE_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def > /dev/null

slice_report = SLICE_REPORT_STAGE=$(1) $(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/slice/report_timing.tcl) \
  RUN_LOG_NAME_STEM=$(1)_report > /dev/null && cp $(SLICE_REPORTS)/$(1)_timing.rpt $(BUILD)/slice/ && \
  grep -E '^(wns|tns|worst|utilization|core)' $(BUILD)/slice/$(1)_timing.rpt

# Each stage's target is its own result, and its stamp holds the hash of its inputs, the result
# of the stage before among them. A stage that reruns with the same result leaves the later ones.
SLICE_FLOORPLAN := $(SLICE_RESULTS)/2_floorplan.def
SLICE_PLACED    := $(SLICE_RESULTS)/3_place.def
SLICE_ROUTED    := $(SLICE_RESULTS)/6_final.gds
SLICE_VIEWS     := $(abspath $(BUILD)/slice/views)
SLICE_ABSTRACT  := $(SLICE_VIEWS)/pmsc_slice.lef
LAYOUT_SETTINGS := $(PNR_VERSION) $(THREADS) $(LAYOUT_DONT_USE)

# floorplan, macros, taps, grid and scan swap
SLICE_FLOORPLAN_FILES := $(SYNTH_DIR)/pmsc_slice/netlist.v $(SLICE_FLOW_SDC) \
  flow/common/common.mk tools/tools.mk flow/slice/config.mk flow/slice/core_size.tcl \
  flow/slice/floorplan.tcl flow/slice/scan_swap.tcl flow/slice/macro_place.tcl flow/slice/pdn.tcl \
  flow/common/pdn_vias.tcl

$(BUILD)/slice/floorplan.sha: $(SYNTH_DIR)/pmsc_slice/netlist.v FORCE
	$(call write_stamp,$(SLICE_FLOORPLAN_FILES),$(LAYOUT_SETTINGS))

$(SLICE_FLOORPLAN): $(BUILD)/slice/floorplan.sha
	@echo "slice: floorplan"
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/[12]_* $(SLICE_LOGS)/[12]_* $(SLICE_REPORTS)/[12]_*
	cp $(SYNTH_DIR)/pmsc_slice/netlist.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan
	$(call slice_def,2_floorplan)

# global placement, scan stitch, repair and detailed placement
SLICE_PLACE_FILES := $(SLICE_FLOORPLAN) flow/slice/config.mk flow/slice/scan_stitch.tcl \
  flow/slice/post_global_place.tcl flow/common/spares.tcl \
  flow/slice/report_timing.tcl

$(BUILD)/slice/place.sha: $(SLICE_FLOORPLAN) FORCE
	$(call write_stamp,$(SLICE_PLACE_FILES),$(LAYOUT_SETTINGS))

$(SLICE_PLACED): $(BUILD)/slice/place.sha
	@echo "slice: placement"
	rm -f $(SLICE_RESULTS)/3_* $(SLICE_LOGS)/3_* $(SLICE_REPORTS)/3_*
	$(SLICE_FLOW) do-place
	@$(call spare_count,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE_SPARES),3_3_place_gp 3_4_place_resized 3_5_place_dp)
	$(call slice_def,3_3_place_gp)
	$(call slice_def,3_place)
	$(call slice_report,3_place)

# clock tree, routing and GDS
SLICE_ROUTE_FILES := $(SLICE_PLACED) flow/slice/config.mk flow/slice/pre_cts.tcl flow/common/clock_tree.tcl \
  flow/slice/post_cts.tcl flow/slice/report_timing.tcl

$(BUILD)/slice/route.sha: $(SLICE_PLACED) FORCE
	$(call write_stamp,$(SLICE_ROUTE_FILES),$(LAYOUT_SETTINGS))

$(SLICE_ROUTED): $(BUILD)/slice/route.sha
	@echo "slice: clock tree, routing and GDS"
	rm -f $(SLICE_RESULTS)/[456]_* $(SLICE_LOGS)/[456]_* $(SLICE_REPORTS)/[456]_*
	$(SLICE_FLOW) do-cts do-route do-finish do-gds
	@$(call spare_count,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE_SPARES),4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final)
	$(call slice_report,6_final)

# abstract and timing views for the top, one session a corner
slice_view = SLICE_VIEW_CORNER=$(1) VIEW_DIR=$(2) SLICE_VIEWS_SDC=$(abspath $(SLICE_VIEWS_SDC)) \
  SLICE_VIEW_DB=$(SLICE_RESULTS)/$(3).odb SLICE_VIEW_SPEF=$(4) \
  $(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/slice/write_views.tcl) RUN_LOG_NAME_STEM=views_$(1) > /dev/null

$(BUILD)/slice/views.sha: $(SLICE_ROUTED) FORCE
	$(call write_stamp,$(SLICE_ROUTED) $(SLICE_VIEWS_SDC) flow/slice/write_views.tcl,$(LAYOUT_SETTINGS))

$(SLICE_ABSTRACT): $(BUILD)/slice/views.sha
	@echo "slice: views"
	rm -rf $(SLICE_VIEWS)
	$(call slice_view,fast,$(SLICE_VIEWS),6_final,$(SLICE_RESULTS)/6_final.spef)
	$(call slice_view,typical,$(SLICE_VIEWS),6_final,$(SLICE_RESULTS)/6_final.spef)
	$(call slice_view,slow,$(SLICE_VIEWS),6_final,$(SLICE_RESULTS)/6_final.spef)
	test -s $(SLICE_VIEWS)/pmsc_slice_slow.lib -a -s $(SLICE_VIEWS)/pmsc_slice_typical.lib -a -s $(SLICE_VIEWS)/pmsc_slice_fast.lib -a -s $@

# netlist of the placed slice, for the equivalence check
SLICE_PLACED_NETLIST := $(SLICE_RESULTS)/3_place.v

$(SLICE_PLACED_NETLIST): $(SLICE_PLACED)
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb VERILOG_FILE=$@ $(SLICE_FLOW) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_place_verilog > /dev/null

slice-floorplan: $(SLICE_FLOORPLAN)
slice-place: $(SLICE_PLACED) slice-picture
slice: $(SLICE_ROUTED)
slice-views: $(SLICE_ABSTRACT)

# views of the placed slice, so that the top's constraints can be judged before the slice is routed
SLICE_PLACED_VIEWS := $(abspath $(BUILD)/slice/views-placed)
slice-views-placed: $(SLICE_PLACED)
	rm -rf $(SLICE_PLACED_VIEWS)
	$(call slice_view,fast,$(SLICE_PLACED_VIEWS),3_place,)
	$(call slice_view,typical,$(SLICE_PLACED_VIEWS),3_place,)
	$(call slice_view,slow,$(SLICE_PLACED_VIEWS),3_place,)
	test -s $(SLICE_PLACED_VIEWS)/pmsc_slice_typical.lib

# picture of the placed slice, drawn by OpenROAD itself
SLICE_LEFS := $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

slice-picture: $(BUILD)/slice_placed.png
$(BUILD)/slice_placed.png: $(SLICE_PLACED)
	PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(SLICE_RESULTS)/3_place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/slice/picture.log 2>&1
	@test -s $@ && echo "picture: $@"

# picture of the routed slice
slice-routed-picture: $(BUILD)/slice/slice_routed.png
$(BUILD)/slice/slice_routed.png: $(SLICE_ROUTED)
	PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/slice/picture_routed.log 2>&1
	@test -s $@ && echo "picture: $@"

# The CI check fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
ci-slice: $(SLICE_PLACED)
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/slice/check_place.tcl) \
	  RUN_LOG_NAME_STEM=3_check > $(BUILD)/slice/check.log 2>&1
	@if grep -E 'not found|does nothing|unconstrained endpoint|^check: FAIL' $(BUILD)/slice/check.log; \
	then echo "ci-slice: FAIL"; exit 1; else echo "ci-slice: PASS"; fi

include tools/equiv.mk

clean-slice:
	rm -rf $(BUILD)/slice/results $(BUILD)/slice/logs $(BUILD)/slice/reports \
	  $(BUILD)/slice/objects $(BUILD)/slice/views $(BUILD)/slice/*.sha

FORCE:

# protocol models, outside CI
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# continuous integration
CI_OUT := $(BUILD)/ci
.PHONY: ci ci-slice-function ci-top-function ci-layout-early ci-layout ci-early

# The two levels' function checks and the layout checks run side by side, THREADS each, as
# three make calls of their own: under one make -j the flow's own stages would run out of order.
CI_JOBS := slice-function top-function layout-early
ci:
	@mkdir -p $(CI_OUT)
	@for job in $(CI_JOBS); do \
	  echo "ci: $$job started, log $(CI_OUT)/$$job.log"; \
	  $(MAKE) --no-print-directory -j1 ci-$$job > $(CI_OUT)/$$job.log 2>&1 & \
	  echo $$! > $(CI_OUT)/$$job.pid; \
	done; \
	status=0; \
	for job in $(CI_JOBS); do \
	  if wait $$(cat $(CI_OUT)/$$job.pid); then echo "ci: $$job PASS"; \
	  else echo "ci: $$job FAIL"; tail -40 $(CI_OUT)/$$job.log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; fi; \
	exit $$status

ci-slice-function:
	signoff run signoff/pmsc_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice-function -j $(THREADS)

ci-top-function:
	signoff run signoff/pmsc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function -j $(THREADS)
	$(MAKE) --no-print-directory xcheck xcheck-bad sweep-moves sweep-moves-bad

ci-layout-early:
	$(MAKE) --no-print-directory ci-layout
	$(MAKE) --no-print-directory ci-early

ci-layout: ci-slice equiv-slice equiv-slice-bad equiv-top check-floorplan-bad handoff-abstract-bad

ci-early: slice-views-placed
	signoff run signoff/pmsc_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(CI_OUT)/slice-early -j $(THREADS)
	signoff run signoff/pmsc_top.toml --early $(SYNTH_DIR)/pmsc_top/netlist.v -D views=$(SLICE_PLACED_VIEWS) --out $(CI_OUT)/top-early -j $(THREADS)

# sign-off of every level, then the project's own checks and the bad cases that each must fail;
# every step runs, and the verdicts are summed up at the end
# The frozen-RTL equivalence checks prove each level's final netlist equal to the gated RTL, and
# the gated RTL equal to the RTL of commit 85f009b after a reset, with scan_en and test_mode at 0,
# the clock gates read as enables and each SRAM macro acting as its model. By transitivity the
# final netlist equals the frozen RTL under those conditions. Shift and test mode are not covered.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LOG := $(SIGNOFF_OUT)/verdicts.txt
SIGNOFF_THREADS ?= 6
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which is then committed
SIGNOFF_FLAGS   ?=
.PHONY: signoff

signoff: slice slice-views top
	mkdir -p $(SIGNOFF_OUT)
	: > $(SIGNOFF_LOG)
	-signoff run signoff/pmsc_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/pmsc_slice.log 2>&1; \
	  echo "pmsc_slice: $$(tail -1 $(SIGNOFF_OUT)/pmsc_slice.log)" >> $(SIGNOFF_LOG)
	-signoff run signoff/pmsc_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/pmsc_top.log 2>&1; \
	  echo "pmsc_top: $$(tail -1 $(SIGNOFF_OUT)/pmsc_top.log)" >> $(SIGNOFF_LOG)
	-for check in flat-timing check-targets check-floorplan check-floorplan-final scan-sim-slice scan-sim-top scan-sim-bad \
	  check-keepout-bad mbist-sim mbist-sim-bad mbist-sim-leak mbist-sim-gate-bad mbist-sim-slice mbist-sim-slice-bad mbist-sim-slice-gate-bad tap-sim tap-sim-rtl tap-sim-bad check-chains-bad xcheck xcheck-bad xcheck-gates xcheck-gates-bad sweep-moves sweep-moves-bad \
	  scan-enable-timing scan-enable-timing-bad scan-macro-m4 scan-macro-m4-bad fingerprint fingerprint-bad spare-coverage-slice spare-coverage-top spares-bad \
	  equiv-slice equiv-slice-bad equiv-top equiv-frozen-slice equiv-frozen-slice-bad equiv-frozen-top; do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; \
	  then echo "$$check: PASS" >> $(SIGNOFF_LOG); else echo "$$check: FAIL" >> $(SIGNOFF_LOG); fi; \
	done
	@cat $(SIGNOFF_LOG)
	@! grep -q -v 'SIGNOFF PASS\|: PASS' $(SIGNOFF_LOG)

# hand-off views of both levels
include flow/handoff/handoff.mk

# Test files of the hand-off. The chain description must match the committed one, or the
# hand-off would carry a description of another layout than the one the repository records.
.PHONY: handoff-test
handoff-test: $(TOP_CHAINS)
	@if cmp -s $(TOP_CHAINS:.json=.rst) doc/scan_chains.rst; \
	then echo "handoff-test: the chain description matches doc/scan_chains.rst"; \
	else diff doc/scan_chains.rst $(TOP_CHAINS:.json=.rst) | head -20; \
	  echo "handoff-test: FAIL doc/scan_chains.rst describes another layout; run make scan-chains-doc and commit it"; \
	  exit 1; fi
