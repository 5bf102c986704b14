# Project checks

include tools/checks.mk

.PHONY: flat-timing flat-timing-bad check-targets check-targets-bad

CHECKS_DIR       := $(BUILD)/checks
CHECK_THREADS    ?= 2
CHECK_SLICE_BASE := $(BUILD)/slice/results/asap7/pmsc_slice/base
CHECK_SLICE_LOGS := $(BUILD)/slice/logs/asap7/pmsc_slice/base
CHECK_TOP_BASE   := $(BUILD)/top/results/asap7/pmsc_top/base
CHECK_TOP_LOGS   := $(BUILD)/top/logs/asap7/pmsc_top/base

# flat timing, one session for each mode and corner
FLAT_MODES         := func shift capture mbist jtag
FLAT_SLICES        := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_MACRO_LIBS    := $(call macro_libs,$(SLICE_MACROS) $(TOP_MACROS))
FLAT_SLOW_LIBS     := $(SLOW_STDCELL_LIBS) $(FLAT_MACRO_LIBS)
FLAT_FAST_LIBS     := $(subst _SS_,_FF_,$(SLOW_STDCELL_LIBS)) $(FLAT_MACRO_LIBS)
FLAT_TOP_NETLIST   ?= $(CHECK_TOP_BASE)/$(TOP_FINAL_STAGE).v
FLAT_TOP_SPEF      ?= $(CHECK_TOP_BASE)/$(TOP_FINAL_STAGE).spef
FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_BASE)/6_final.v
FLAT_SLICE_SPEF    ?= $(CHECK_SLICE_BASE)/6_final.spef
FLAT_SKEW_LIMIT    := 100

# $(call flat_timing,OUT_DIR,MODES,CORNERS,EXTRA_ARGUMENTS)
flat_timing = python3 scripts/flat_timing.py --tool '$(TIMING_TOOL)' --script scripts/flat_timing.tcl \
  --modes $(2) --corners $(3) --sdc '$(SDC_DIR)/pmsc_top_{mode}.sdc' \
  --libs 'slow=$(FLAT_SLOW_LIBS)' --libs 'fast=$(FLAT_FAST_LIBS)' \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
  --slices $(FLAT_SLICES) --slice-macros $(SLICE_MACROS) --skew-limit $(FLAT_SKEW_LIMIT) \
  --jobs 2 --out $(1) $(4)

flat-timing:
	@$(call flat_timing,$(CHECKS_DIR)/flat,$(FLAT_MODES),slow fast)

# Slice 2 slowed by 60% must fail the skew limit.
flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call flat_timing,$(CHECKS_DIR)/flat_bad,func,slow,--extra tests/cases/flat_timing_slow_slice.sdc) \
	  > $(CHECKS_DIR)/flat_timing_bad.log 2>&1; \
	if grep -q '^func_slow *skew .*FAIL$$' $(CHECKS_DIR)/flat_timing_bad.log; \
	then grep -E 'FAIL|error' $(CHECKS_DIR)/flat_timing_bad.log; echo "flat-timing-bad: failed as it must"; \
	else tail -5 $(CHECKS_DIR)/flat_timing_bad.log; echo "flat-timing-bad: the slowed slice kept the skew limit"; exit 1; fi

# layout targets on the routed levels
TARGET_LEFS := $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS) $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_SLICE_ABSTRACT ?= $(BUILD)/slice/views/pmsc_slice.lef
CHECK_SLICE_DEF      ?= $(CHECK_SLICE_BASE)/6_final.def
CHECK_TOP_DEF        ?= $(CHECK_TOP_BASE)/$(TOP_FINAL_STAGE).def
CHECK_REPAIR_STAGES  := 4_1_cts 5_1_grt
# the top's ECO stage adds hold buffers of its own
CHECK_TOP_REPAIR_STAGES := $(CHECK_REPAIR_STAGES) 7_eco

# $(call check_targets,TOP_DEF,OUT_DIR)
check_targets = python3 scripts/check_targets.py --lef $(TARGET_LEFS) $(CHECK_SLICE_ABSTRACT) \
  --slice-def $(CHECK_SLICE_DEF) --top-def $(1) \
  --slice-repair-logs $(foreach stage,$(CHECK_REPAIR_STAGES),$(CHECK_SLICE_LOGS)/$(stage).log) \
  --top-repair-logs $(foreach stage,$(CHECK_TOP_REPAIR_STAGES),$(CHECK_TOP_LOGS)/$(stage).log) \
  --repair-pattern '$(HOLD_REPAIR_MESSAGE)' --out $(2)

check-targets:
	@mkdir -p $(CHECKS_DIR)
	@$(call check_targets,$(CHECK_TOP_DEF),$(CHECKS_DIR))

# A small slice that misses every target must fail each check.
check-targets-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 scripts/check_targets.py --levels slice --lef $(TARGET_LEFS) \
	  --slice-def tests/cases/targets_bad.def --top-def none --out $(CHECKS_DIR)/bad \
	  > $(CHECKS_DIR)/check_targets_bad.log 2>&1; \
	if grep -q 'FAIL, 6 of 6 checks failed' $(CHECKS_DIR)/check_targets_bad.log; \
	then grep 'FAIL' $(CHECKS_DIR)/check_targets_bad.log; echo "check-targets-bad: failed as it must"; \
	else tail -10 $(CHECKS_DIR)/check_targets_bad.log; echo "check-targets-bad: the bad slice passed a check"; exit 1; fi

# A copy of the top's final layout and netlist with SI of the middle top flop of chain 3 left open
# must stop the chain description, the target check and the floorplan check at that flop.
.PHONY: check-chains-bad

check-chains-bad: $(TOP_CHAINS)
	@mkdir -p $(CHECKS_DIR)
	@FLOORPLAN_COMMAND="$(call check_floorplan,{def},$(SLICE_VIEWS)/pmsc_slice.lef,)" \
	  TARGETS_COMMAND="$(call check_targets,{def},{out})" \
	  python3 tests/scan/run_broken_chain.py --chains $(TOP_CHAINS) --chain 3 --def $(CHECK_TOP_DEF) \
	  --netlist $(TOP_FINAL) --slice-netlist $(SLICE_FINAL) --work $(CHECKS_DIR)/broken_chain

# scan_en settling before the launch pulse, flat across the hierarchy in capture mode
SCAN_ENABLE_DIR := $(CHECKS_DIR)/scan_enable
# one shift cycle at 100 MHz, which the procedure leaves before the launch and after the capture pulse
SCAN_ENABLE_WINDOW_PS := 10000
# $(call scan_enable_timing,NAME,LIBS,CHAINS,SLICE_NETLIST)
gate_count = $$(grep -cE '^\s*ICGx\w+_ASAP7_75t_\w+ ' $(1))
scan_enable_timing = SCAN_ENABLE_CORNER=$(1) SCAN_ENABLE_LIBS='$(2)' SCAN_ENABLE_SDC=$(SDC_DIR)/pmsc_top_capture.sdc \
  SCAN_ENABLE_SLICES='$(FLAT_SLICES)' SCAN_ENABLE_TOP_NETLIST=$(FLAT_TOP_NETLIST) SCAN_ENABLE_TOP_SPEF=$(FLAT_TOP_SPEF) \
  SCAN_ENABLE_SLICE_NETLIST=$(4) SCAN_ENABLE_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  SCAN_ENABLE_FLOPS=$$(python3 -c 'import json, sys; print(sum(c["length"] for c in json.load(open(sys.argv[1]))["chains"]))' $(3)) \
  SCAN_ENABLE_GATES=$$(( $(call gate_count,$(FLAT_TOP_NETLIST)) + $(words $(FLAT_SLICES)) * $(call gate_count,$(4)) )) \
  SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$(1).rpt SCAN_ENABLE_WINDOW_PS=$(SCAN_ENABLE_WINDOW_PS) $(TIMING_TOOL) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^scan_enable: (RESULT|ERROR)' $(SCAN_ENABLE_DIR)/$(1).log | sed 's/^/$(1): /'; \
  grep -q '^scan_enable: RESULT settle_ps' $(SCAN_ENABLE_DIR)/$(1).log && test $$status -eq 0

.PHONY: scan-enable-timing scan-enable-timing-bad

scan-enable-timing: $(TOP_CHAINS)
	@mkdir -p $(SCAN_ENABLE_DIR)
	@rm -f $(SCAN_ENABLE_DIR)/slow.* $(SCAN_ENABLE_DIR)/fast.*
	@$(call scan_enable_timing,slow,$(FLAT_SLOW_LIBS),$(TOP_CHAINS),$(FLAT_SLICE_NETLIST))
	@$(call scan_enable_timing,fast,$(FLAT_FAST_LIBS),$(TOP_CHAINS),$(FLAT_SLICE_NETLIST))
	@echo "scan-enable-timing: PASS, reports in $(SCAN_ENABLE_DIR)"

# The slice's chain count in place of the top's must fail the check of the scan enable pins,
# and a slice netlist whose first clock gate has its SE tied low must fail for want of an arrival there.
SCAN_ENABLE_TIED := $(SCAN_ENABLE_DIR)/tied_pmsc_slice.v

scan-enable-timing-bad: $(SLICE_CHAINS) $(TOP_CHAINS)
	@mkdir -p $(SCAN_ENABLE_DIR)
	@rm -f $(SCAN_ENABLE_DIR)/bad.* $(SCAN_ENABLE_DIR)/tied.*
	@if $(call scan_enable_timing,bad,$(FLAT_SLOW_LIBS),$(SLICE_CHAINS),$(FLAT_SLICE_NETLIST)); \
	then echo "scan-enable-timing-bad: the wrong flop count passed"; exit 1; \
	else echo "scan-enable-timing-bad: the wrong flop count failed as it must"; fi
	@python3 tests/common/clock_gates.py --netlist $(FLAT_SLICE_NETLIST) --top pmsc_slice --tie $(SCAN_ENABLE_TIED) | tail -2
	@if $(call scan_enable_timing,tied,$(FLAT_SLOW_LIBS),$(TOP_CHAINS),$(SCAN_ENABLE_TIED)); \
	then echo "scan-enable-timing-bad: the tied clock gate passed"; exit 1; \
	elif grep -q '^scan_enable: ERROR no arrival from scan_en at clock gate pin' $(SCAN_ENABLE_DIR)/tied.log; \
	then echo "scan-enable-timing-bad: the tied clock gate failed as it must"; \
	else echo "scan-enable-timing-bad: the tied clock gate failed, but not for its SE"; exit 1; fi

# M4 of the supply vias on the macros' bars, in the final layout of each level
.PHONY: scan-macro-m4 scan-macro-m4-bad

SCAN_M4_TOP_DEF   ?= $(CHECK_TOP_DEF)
SCAN_M4_SLICE_DEF ?= $(CHECK_SLICE_DEF)
scan_macro_m4 = python3 scripts/scan_macro_m4.py $(1) --macros $(2) \
  --lef $(TECH_LEF) $(foreach macro,$(2),$(PLATFORM_DIR)/lef/$(macro).lef)

scan-macro-m4:
	@$(call scan_macro_m4,$(SCAN_M4_TOP_DEF),$(TOP_MACROS))
	@$(call scan_macro_m4,$(SCAN_M4_SLICE_DEF),$(SLICE_MACROS))

# A staging macro with one via of its bar's full height must fail the scan.
scan-macro-m4-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call scan_macro_m4,tests/cases/macro_vias_bad.def,$(TOP_MACROS)) > $(CHECKS_DIR)/scan_macro_m4_bad.log 2>&1; \
	if grep -q '^scan_macro_m4: FAIL, 1 macros, 1 hits$$' $(CHECKS_DIR)/scan_macro_m4_bad.log; \
	then grep -E '^  at|FAIL' $(CHECKS_DIR)/scan_macro_m4_bad.log; echo "scan-macro-m4-bad: failed as it must"; \
	else tail -5 $(CHECKS_DIR)/scan_macro_m4_bad.log; echo "scan-macro-m4-bad: the full-height via passed"; exit 1; fi

# spares

# The spare stage lists its cells; every stage's database is then read and compared with the
# list and with the legalized placement, and the flow stops at the first stage that fails.
SPARE_LIMIT_UM := 20
SLICE_SPARES   := $(BUILD)/slice/spares
TOP_SPARES     := $(BUILD)/top/spares
spare_dump = rm -f $(3) && SPARE_DB=$(2) SPARE_DUMP=$(abspath $(3)) SPARE_DUMP_CELLS=$(or $(4),0) \
  $(1) run RUN_SCRIPT=$(abspath scripts/spares_dump.tcl) RUN_LOG_NAME_STEM=spares_dump > /dev/null 2>&1
# $(call spare_count,FLOW,RESULTS,OUT_DIR,STAGES)
spare_count = mkdir -p $(3) && \
  $(foreach stage,3_place $(4),$(call spare_dump,$(1),$(2)/$(stage).odb,$(3)/$(stage).spares) &&) \
  python3 scripts/spares.py count --manifest $(2)/3_3_spares.txt --reference $(3)/3_place.spares --held 3_5 \
    $(foreach stage,$(4),$(3)/$(stage).spares) | tee $(3)/count_$(firstword $(4)).txt
# $(call spare_coverage,FLOW,RESULTS,OUT_DIR,STAGE,NEAR)
spare_coverage = mkdir -p $(3) && $(call spare_dump,$(1),$(2)/$(4).odb,$(3)/$(4)_cells.spares,1) && \
  python3 scripts/spares.py coverage --manifest $(2)/3_3_spares.txt --dump $(3)/$(4)_cells.spares \
    --limit $(SPARE_LIMIT_UM) $(if $(5),--near $(5) --list 6) > $(3)/coverage.txt; status=$$?; cat $(3)/coverage.txt; exit $$status

.PHONY: spare-coverage-slice spare-coverage-top spares-bad
spare-coverage-slice: $(SLICE_ROUTED)
	@$(call spare_coverage,$(SLICE_FLOW),$(SLICE_RESULTS),$(SLICE_SPARES),6_final)

spare-coverage-top: $(TOP_ECO_GDS)
	@$(call spare_coverage,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SPARES),$(TOP_FINAL_STAGE),u_ahb_regs)

# Bad cases on the slice's final layout: one spare removed, one spare input on a signal net and
# one group removed must each fail, the first two the count and the third the coverage.
SPARES_BAD_DIR   := $(CHECKS_DIR)/spares_bad
SPARES_BAD_GROUP := spare_g017
# a lattice group in the middle of the core, which no other group covers for
SPARES_BAD_REMOVED_GROUP := spare_g009
spare_bad = SPARE_DB=$(SLICE_RESULTS)/6_final.odb SPARE_BAD=$(1) SPARE_BAD_GROUP=$(or $(2),$(SPARES_BAD_GROUP)) \
  SPARE_BAD_DB=$(abspath $(SPARES_BAD_DIR))/$(1).odb \
  $(SLICE_FLOW) run RUN_SCRIPT=$(abspath scripts/spares_bad.tcl) RUN_LOG_NAME_STEM=spares_bad_$(1) > /dev/null
spares-bad: $(SLICE_ROUTED)
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	@$(call spare_dump,$(SLICE_FLOW),$(SLICE_RESULTS)/3_place.odb,$(SPARES_BAD_DIR)/3_place.spares)
	@for case in removed connected; do \
	  $(call spare_bad,$$case) && \
	  $(call spare_dump,$(SLICE_FLOW),$(SPARES_BAD_DIR)/$$case.odb,$(SPARES_BAD_DIR)/$$case.spares) || exit 1; \
	  if python3 scripts/spares.py count --manifest $(SLICE_RESULTS)/3_3_spares.txt \
	    --reference $(SPARES_BAD_DIR)/3_place.spares --held 3_5 $(SPARES_BAD_DIR)/$$case.spares \
	    > $(SPARES_BAD_DIR)/$$case.txt 2>&1; then \
	    cat $(SPARES_BAD_DIR)/$$case.txt; echo "spares-bad: the count passed with one spare $$case"; exit 1; fi; \
	  grep 'FAIL' $(SPARES_BAD_DIR)/$$case.txt | head -3; \
	done
	@grep -q "$(SPARES_BAD_GROUP)_nand2_0 is missing" $(SPARES_BAD_DIR)/removed.txt
	@grep -q "$(SPARES_BAD_GROUP)_nand2_1/A is on " $(SPARES_BAD_DIR)/connected.txt
	@$(call spare_bad,group,$(SPARES_BAD_REMOVED_GROUP)) && \
	  $(call spare_dump,$(SLICE_FLOW),$(SPARES_BAD_DIR)/group.odb,$(SPARES_BAD_DIR)/group.spares,1)
	@if python3 scripts/spares.py coverage --manifest $(SLICE_RESULTS)/3_3_spares.txt \
	  --dump $(SPARES_BAD_DIR)/group.spares --limit $(SPARE_LIMIT_UM) > $(SPARES_BAD_DIR)/group.txt 2>&1; then \
	  cat $(SPARES_BAD_DIR)/group.txt; echo "spares-bad: the coverage passed with $(SPARES_BAD_REMOVED_GROUP) removed"; exit 1; fi
	@grep 'FAIL' $(SPARES_BAD_DIR)/group.txt
	@echo "spares-bad: all three cases failed as they must"

# layout fingerprints of the final layouts, layer by layer
.PHONY: fingerprint fingerprint-compare fingerprint-bad

FINGERPRINT_DIR        := $(BUILD)/fingerprint
FINGERPRINT_READER     := openroad -python -no_splash -threads $(CHECK_THREADS)
FINGERPRINT_CELL_LEFS  := $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FINGERPRINT_SLICE_LEFS := $(FINGERPRINT_CELL_LEFS) $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FINGERPRINT_TOP_LEFS   := $(FINGERPRINT_CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(CHECK_SLICE_ABSTRACT)
FINGERPRINT_SLICE_ODB  ?= $(CHECK_SLICE_BASE)/6_final.odb
FINGERPRINT_TOP_ODB    ?= $(CHECK_TOP_BASE)/$(TOP_FINAL_STAGE).odb

# $(call fingerprint_write,ODB,LEFS,OUT_STEM)
fingerprint_write = $(FINGERPRINT_READER) scripts/fingerprint.py write --odb $(1) --db-tool '$(LAYOUT_DB_TOOL)' \
  --lef $(2) --out $(3).txt > $(3).log 2>&1; \
  status=$$?; grep '^fingerprint:' $(3).log; test $$status -eq 0 || { tail -5 $(3).log; exit 1; }

fingerprint:
	@mkdir -p $(FINGERPRINT_DIR)
	@$(call fingerprint_write,$(FINGERPRINT_SLICE_ODB),$(FINGERPRINT_SLICE_LEFS),$(FINGERPRINT_DIR)/pmsc_slice)
	@$(call fingerprint_write,$(FINGERPRINT_TOP_ODB),$(FINGERPRINT_TOP_LEFS),$(FINGERPRINT_DIR)/pmsc_top)

# The layouts are fingerprinted again first, so that a stale record is never compared.
fingerprint-compare:
	@test -n "$(FINGERPRINT_REF)" || { echo "fingerprint-compare: give FINGERPRINT_REF=DIR"; exit 1; }
	@test -f $(FINGERPRINT_REF)/pmsc_slice.txt -a -f $(FINGERPRINT_REF)/pmsc_top.txt \
	  || { echo "fingerprint-compare: no pmsc_slice.txt and pmsc_top.txt in $(FINGERPRINT_REF)"; exit 1; }
	@$(MAKE) --no-print-directory fingerprint
	@status=0; for level in pmsc_slice pmsc_top; do \
	  python3 scripts/fingerprint.py compare $(FINGERPRINT_REF)/$$level.txt $(FINGERPRINT_DIR)/$$level.txt || status=1; \
	done; exit $$status

# A slice copy with one logic cell moved by one site must differ in the base layer alone, and
# one with a signal wire moved by one track in that wire's metal layer alone. The wire is moved
# in DEF, so its copy goes back into a database through DEF, and all its other layers must
# come through unchanged.
FINGERPRINT_BAD_DIR   := $(FINGERPRINT_DIR)/bad
FINGERPRINT_BAD_LAYER := M4
# $(call fingerprint_expect,COPY,LAYERS)
fingerprint_expect = python3 scripts/fingerprint.py compare $(FINGERPRINT_BAD_DIR)/final.txt $(FINGERPRINT_BAD_DIR)/$(1).txt \
  > $(FINGERPRINT_BAD_DIR)/compare_$(1).log 2>&1; status=$$?; \
  grep -E 'differ|  A:|  B:|FAIL|ERROR' $(FINGERPRINT_BAD_DIR)/compare_$(1).log; \
  test $$status -eq 1 && grep -q '^fingerprint: FAIL, layers differ: $(2)$$' $(FINGERPRINT_BAD_DIR)/compare_$(1).log

fingerprint-bad:
	@rm -rf $(FINGERPRINT_BAD_DIR) && mkdir -p $(FINGERPRINT_BAD_DIR)
	@echo "fingerprint-bad: copying the slice with one cell moved"
	@FINGERPRINT_ODB=$(FINGERPRINT_SLICE_ODB) FINGERPRINT_OUT=$(FINGERPRINT_BAD_DIR)/cell_moved.odb \
	  $(LAYOUT_DB_TOOL) tests/cases/fingerprint_move_cell.tcl > $(FINGERPRINT_BAD_DIR)/move_cell.log 2>&1; \
	  status=$$?; grep '^fingerprint_move_cell:' $(FINGERPRINT_BAD_DIR)/move_cell.log; \
	  test $$status -eq 0 -a -f $(FINGERPRINT_BAD_DIR)/cell_moved.odb
	@echo "fingerprint-bad: copying the slice with one $(FINGERPRINT_BAD_LAYER) wire moved"
	@FINGERPRINT_ODB=$(FINGERPRINT_SLICE_ODB) FINGERPRINT_DEF=$(FINGERPRINT_BAD_DIR)/final.def \
	  $(LAYOUT_DB_TOOL) scripts/fingerprint_def.tcl > $(FINGERPRINT_BAD_DIR)/final_def.log 2>&1 \
	  || { tail -5 $(FINGERPRINT_BAD_DIR)/final_def.log; exit 1; }
	@python3 tests/cases/fingerprint_move_wire.py --def $(FINGERPRINT_BAD_DIR)/final.def \
	  --layer $(FINGERPRINT_BAD_LAYER) --out $(FINGERPRINT_BAD_DIR)/wire_moved.def
	@FINGERPRINT_LEFS='$(FINGERPRINT_SLICE_LEFS)' FINGERPRINT_DEF=$(FINGERPRINT_BAD_DIR)/wire_moved.def \
	  FINGERPRINT_OUT=$(FINGERPRINT_BAD_DIR)/wire_moved.odb \
	  $(LAYOUT_DB_TOOL) tests/cases/fingerprint_from_def.tcl > $(FINGERPRINT_BAD_DIR)/from_def.log 2>&1 \
	  || { tail -5 $(FINGERPRINT_BAD_DIR)/from_def.log; exit 1; }
	@$(call fingerprint_write,$(FINGERPRINT_SLICE_ODB),$(FINGERPRINT_SLICE_LEFS),$(FINGERPRINT_BAD_DIR)/final)
	@$(call fingerprint_write,$(FINGERPRINT_BAD_DIR)/cell_moved.odb,$(FINGERPRINT_SLICE_LEFS),$(FINGERPRINT_BAD_DIR)/cell_moved)
	@$(call fingerprint_write,$(FINGERPRINT_BAD_DIR)/wire_moved.odb,$(FINGERPRINT_SLICE_LEFS),$(FINGERPRINT_BAD_DIR)/wire_moved)
	@moved=$$(sed -n 's/^fingerprint_move_cell: moved \([^ ]*\) .*/\1/p' $(FINGERPRINT_BAD_DIR)/move_cell.log); \
	if $(call fingerprint_expect,cell_moved,base) && grep -qF "  A: $$moved " $(FINGERPRINT_BAD_DIR)/compare_cell_moved.log; \
	then echo "fingerprint-bad: the moved cell failed as it must, in the base layer alone"; \
	else echo "fingerprint-bad: the moved cell $$moved was not told apart by the base layer alone"; exit 1; fi
	@if $(call fingerprint_expect,wire_moved,$(FINGERPRINT_BAD_LAYER)); \
	then echo "fingerprint-bad: the moved wire failed as it must, in $(FINGERPRINT_BAD_LAYER) alone"; \
	else echo "fingerprint-bad: the moved wire was not told apart by $(FINGERPRINT_BAD_LAYER) alone"; exit 1; fi
