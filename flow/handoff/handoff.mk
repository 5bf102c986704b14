# Hand-off views

.PHONY: handoff handoff-arrivals handoff-check handoff-check-bad handoff-abstract handoff-abstract-bad handoff-spread

HANDOFF         := $(abspath $(BUILD)/handoff)
HANDOFF_WORK    := $(abspath $(BUILD)/handoff-work)
HANDOFF_CORNERS := slow typical fast
SLICE_MODES     := func shift capture mbist
TOP_MODES       := func shift capture mbist jtag
TOP_VIEWS_SDC   := $(SDC_DIR)/pmsc_top_views.sdc
HANDOFF_SCRIPT  := $(abspath flow/handoff/views.tcl)

# Time the spread in OpenROAD's sta. The router's timer adds early delay terms of its own and
# so matches the slice models that it wrote. The SDC check's timer comes from the tools' settings.
SPREAD_TOOL := sta -no_splash -threads $(THREADS) -exit

# One session of a level's flow at one corner: the timing model, abstract and netlists as
# the level needs them.
# $(call handoff_session,FLOW,NAME,DATABASE,SPEF,VIEWS_SDC,CORNER,MODEL)
handoff_session = HANDOFF_CORNER=$(6) HANDOFF_DB=$(3) HANDOFF_SPEF=$(4) \
  HANDOFF_VIEWS_SDC=$(abspath $(5)) HANDOFF_MODEL=$(7) HANDOFF_DIR=$(HANDOFF) \
  HANDOFF_ABSTRACT=$(HANDOFF_WORK)/$(2)_outline.lef HANDOFF_KEEPOUT=$(HANDOFF_WORK)/$(2).keepout \
  $(1) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$(6) > $(HANDOFF_WORK)/$(2)_$(6).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(2)_$(6).log; exit 1; }; grep '^handoff:' $(HANDOFF_WORK)/$(2)_$(6).log

# Extract each level's parasitics in OpenROAD as sign-off does, from the routed DEF with the
# platform's rules and via resistances. The router's own extraction read the top's worst setup
# path 13.3 ps faster than sign-off's and the slice's 11.6 ps slower, and the arrivals that the
# hand-off SDCs count from came from it. The rules have one corner, so each corner's SPEF is
# the same file.
EXTRACT_TOOL := openroad -no_splash -threads $(THREADS) -exit
HANDOFF_LEFS := $(TECH_LEF) $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS) $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# $(call handoff_extract,LEVEL,DEF,EXTRA_LEFS)
handoff_extract = PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS='$(HANDOFF_LEFS) $(3)' EXTRACT_DEF=$(2) \
  EXTRACT_SPEF=$(HANDOFF)/spef/$(1)_slow.spef $(EXTRACT_TOOL) flow/handoff/extract.tcl \
  > $(HANDOFF_WORK)/$(1)_extract.log 2>&1 && grep -q '^extract: done' $(HANDOFF_WORK)/$(1)_extract.log \
  || { tail -20 $(HANDOFF_WORK)/$(1)_extract.log; echo "handoff: no parasitics of $(1)"; exit 1; }; \
  grep '^extract:' $(HANDOFF_WORK)/$(1)_extract.log; \
  for corner in typical fast; do cp $(HANDOFF)/spef/$(1)_slow.spef $(HANDOFF)/spef/$(1)_$$corner.spef || exit 1; done

# Liberty of each corner for the timer's own sessions
HANDOFF_MACRO_LIBS := $(call macro_libs,$(SLICE_MACROS) $(TOP_MACROS))
handoff_libs = $(subst _SS_,_$(1)_,$(SLOW_STDCELL_LIBS)) $(HANDOFF_MACRO_LIBS)

# Take the clock arrivals that the hand-off SDCs count from in OpenROAD, the timer of sign-off,
# under each level's functional SDC. The router's timer under the views SDC read the top's
# clocks up to 25 ps early at the slow corner, which made its input setup optimistic. Each level
# and corner gets a session of its own, because with several corners loaded the fast corner
# takes slow delays. The layout is read from its DEF, as sign-off reads it, because the SDCs'
# at_mean_arrival leaves the macros' clock pins out of the mean only where a layout is loaded. From the
# netlist alone it counted them in, and the slice's reference register came out 0.8 ps late.
ARRIVAL_TOOL    := openroad -no_splash -threads $(THREADS) -exit
ARRIVAL_CORNERS := slow:SS fast:FF
ARRIVAL_DEFS    := pmsc_slice:$(SLICE_RESULTS)/6_final.def pmsc_top:$(TOP_RESULTS)/$(TOP_FINAL_STAGE).def

# $(call handoff_arrivals,LEVEL,CORNER,LIBERTY_CORNER)
handoff_arrivals = ARRIVAL_TOP=$(1) ARRIVAL_CORNER=$(2) \
  ARRIVAL_DEF=$(patsubst $(1):%,%,$(filter $(1):%,$(ARRIVAL_DEFS))) \
  ARRIVAL_LEFS='$(HANDOFF_LEFS) $(if $(filter pmsc_top,$(1)),$(HANDOFF)/views/pmsc_slice.lef)' \
  ARRIVAL_SPEF=$(HANDOFF)/spef/$(1)_$(2).spef ARRIVAL_SDC=$(abspath $(SDC_DIR)/$(1)_func.sdc) \
  ARRIVAL_LIBS='$(call handoff_libs,$(3)) $(if $(filter pmsc_top,$(1)),$(HANDOFF)/views/pmsc_slice_$(2).lib)' \
  ARRIVAL_OUT=$(HANDOFF_WORK)/$(1)_$(2).arrivals $(ARRIVAL_TOOL) flow/handoff/arrivals.tcl \
  > $(HANDOFF_WORK)/$(1)_$(2)_arrivals.log 2>&1 && grep -q '^arrivals: done' $(HANDOFF_WORK)/$(1)_$(2)_arrivals.log \
  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_arrivals.log; echo "handoff: no arrivals of $(1) at $(2)"; exit 1; }; \
  grep '^arrivals: .* arrives' $(HANDOFF_WORK)/$(1)_$(2)_arrivals.log

# $(call handoff_check,SDC_FILES,OUT_DIR)
handoff_check = python3 flow/handoff/check_sdc.py --tool '$(SDC_CHECK_TOOL)' \
  --script flow/handoff/check_sdc.tcl --out $(2) $(addprefix --accept ,$(SDC_CHECK_ACCEPT)) \
  --level 'pmsc_slice:$(HANDOFF)/netlist/pmsc_slice.v:$(HANDOFF)/spef/pmsc_slice_slow.spef:$(HANDOFF)/spef/pmsc_slice_fast.spef' \
  --level 'pmsc_top:$(HANDOFF)/netlist/pmsc_top.v:$(HANDOFF)/spef/pmsc_top_slow.spef:$(HANDOFF)/spef/pmsc_top_fast.spef' \
  --libs 'slow=$(call handoff_libs,SS) $(HANDOFF)/views/pmsc_slice_slow.lib' \
  --libs 'fast=$(call handoff_libs,FF) $(HANDOFF)/views/pmsc_slice_fast.lib' \
  $(1)

# $(call handoff_abstract,LEF,KEEPOUT)
handoff_abstract = python3 flow/handoff/check_abstract.py --lef $(1) --keepout $(2)

HANDOFF_SDC = $(foreach mode,$(SLICE_MODES),$(1)/pmsc_slice_$(mode).sdc) $(foreach mode,$(TOP_MODES),$(1)/pmsc_top_$(mode).sdc)

handoff: slice-views top
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/views $(HANDOFF)/test $(HANDOFF_WORK)
	@echo "handoff: layouts and the slice's views"
	cp $(TOP_RESULTS)/$(TOP_FINAL_STAGE).gds $(HANDOFF)/gds/pmsc_top.gds
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/gds/pmsc_slice.gds
	cp $(SLICE_VIEWS)/pmsc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/pmsc_slice_$(corner).lib) $(HANDOFF)/views/
	@echo "handoff: parasitics"
	@$(call handoff_extract,pmsc_slice,$(SLICE_RESULTS)/6_final.def,)
	@$(call handoff_extract,pmsc_top,$(TOP_RESULTS)/$(TOP_FINAL_STAGE).def,$(SLICE_VIEWS)/pmsc_slice.lef)
	@echo "handoff: slice sessions"
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(SLICE_FLOW),pmsc_slice,$(SLICE_RESULTS)/6_final.odb,$(HANDOFF)/spef/pmsc_slice_$(corner).spef,$(SDC_DIR)/pmsc_slice_views.sdc,$(corner),0);)
	@echo "handoff: top sessions"
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(TOP_FLOW),pmsc_top,$(TOP_RESULTS)/$(TOP_FINAL_STAGE).odb,$(HANDOFF)/spef/pmsc_top_$(corner).spef,$(TOP_VIEWS_SDC),$(corner),1);)
	python3 flow/handoff/open_keepout.py --lef $(HANDOFF_WORK)/pmsc_top_outline.lef \
	  --keepout $(HANDOFF_WORK)/pmsc_top.keepout --out $(HANDOFF)/views/pmsc_top.lef
	for file in $(foreach level,pmsc_slice pmsc_top,$(foreach corner,$(HANDOFF_CORNERS),views/$(level)_$(corner).lib \
	  spef/$(level)_$(corner).spef) views/$(level).lef netlist/$(level).v netlist/$(level)_physical.v); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@echo "handoff: abstract check"
	@$(call handoff_abstract,$(HANDOFF)/views/pmsc_top.lef,$(HANDOFF_WORK)/pmsc_top.keepout)
	@$(MAKE) --no-print-directory handoff-abstract-bad
	@$(MAKE) --no-print-directory handoff-arrivals
	@echo "handoff: constraints"
	python3 flow/handoff/write_sdc.py --slow $(HANDOFF_WORK)/pmsc_slice_slow.arrivals \
	  --fast $(HANDOFF_WORK)/pmsc_slice_fast.arrivals --out $(HANDOFF)/sdc \
	  $(foreach mode,$(SLICE_MODES),$(SDC_DIR)/pmsc_slice_$(mode).sdc)
	python3 flow/handoff/write_sdc.py --slow $(HANDOFF_WORK)/pmsc_top_slow.arrivals \
	  --fast $(HANDOFF_WORK)/pmsc_top_fast.arrivals --out $(HANDOFF)/sdc \
	  $(foreach mode,$(TOP_MODES),$(SDC_DIR)/pmsc_top_$(mode).sdc)
	$(MAKE) --no-print-directory handoff-test
	cp $(TOP_CHAINS) $(BUILD)/top/scan_chains.rst doc/mbist_sequence.rst $(HANDOFF)/test/
	@echo "handoff: constraint check"
	@$(call handoff_check,$(call HANDOFF_SDC,$(HANDOFF)/sdc),$(HANDOFF_WORK)/check)
	@echo "handoff: manifest"
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	@wc -l < $(HANDOFF)/MANIFEST.sha256 | xargs echo "handoff: files in the manifest:"

# the clock arrivals alone, from the layouts and the SPEF and slice views in the hand-off folder
handoff-arrivals:
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: clock arrivals"
	@$(foreach level,pmsc_slice pmsc_top,$(foreach corner,$(ARRIVAL_CORNERS),\
	  $(call handoff_arrivals,$(level),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))));))

# the constraint check alone, on the hand-off folder as it stands
handoff-check:
	@$(call handoff_check,$(call HANDOFF_SDC,$(HANDOFF)/sdc),$(HANDOFF_WORK)/check)

# A hand-off SDC with one port name that matches nothing must fail the check.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@sed 's/get_ports disp_credit\]/get_ports disp_credits]/' $(HANDOFF)/sdc/pmsc_slice_func.sdc > $(HANDOFF_BAD)/pmsc_slice_func.sdc
	@grep -q 'disp_credits' $(HANDOFF_BAD)/pmsc_slice_func.sdc
	@if $(call handoff_check,$(HANDOFF_BAD)/pmsc_slice_func.sdc,$(HANDOFF_BAD)/check) > $(HANDOFF_BAD)/check.log 2>&1; \
	then cat $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: the bad SDC passed"; exit 1; \
	else cat $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: failed as it must"; fi

# the abstract check alone, on the hand-off folder as it stands
handoff-abstract:
	@$(call handoff_abstract,$(HANDOFF)/views/pmsc_top.lef,$(HANDOFF_WORK)/pmsc_top.keepout)

# A cut-down abstract that blocks the keep-out, leaves M3 bare at the east edge and has a pin
# shape on M4 in the keep-out must fail the check on all three counts.
ABSTRACT_BAD := tests/cases/pmsc_top_abstract_bad
handoff-abstract-bad:
	@mkdir -p $(HANDOFF_WORK)
	@if $(call handoff_abstract,$(ABSTRACT_BAD).lef,$(ABSTRACT_BAD).keepout) > $(HANDOFF_WORK)/abstract_bad.log 2>&1; \
	then cat $(HANDOFF_WORK)/abstract_bad.log; echo "handoff-abstract-bad: the bad abstract passed"; exit 1; fi
	@grep FAIL $(HANDOFF_WORK)/abstract_bad.log
	@if grep -q 'FAIL M7 obstructions outside the keep-out' $(HANDOFF_WORK)/abstract_bad.log && \
	  grep -q 'FAIL M3 covered outside the keep-out' $(HANDOFF_WORK)/abstract_bad.log && \
	  grep -q 'FAIL M4 pins outside the keep-out' $(HANDOFF_WORK)/abstract_bad.log; \
	then echo "handoff-abstract-bad: failed as it must"; \
	else echo "handoff-abstract-bad: a fault of the bad abstract went unreported"; exit 1; fi

# the slice's timing models against the flat timing of its final layout, on the port paths
handoff-spread:
	@python3 flow/handoff/model_spread.py --tool '$(SPREAD_TOOL)' --script flow/handoff/model_spread.tcl \
	  --netlist $(HANDOFF)/netlist/pmsc_slice.v --spef $(HANDOFF)/spef/pmsc_slice_slow.spef \
	  $(foreach corner,slow typical fast,--model $(corner)=$(HANDOFF)/views/pmsc_slice_$(corner).lib) \
	  --libs 'slow=$(call handoff_libs,SS)' --libs 'typical=$(call handoff_libs,TT)' --libs 'fast=$(call handoff_libs,FF)' \
	  --out $(HANDOFF_WORK)/spread
