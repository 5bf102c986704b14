# Equivalence checks

.PHONY: equiv-slice equiv-slice-bad equiv-top

EQUIV_WORK := $(BUILD)/equiv
EQUIV_RUN  := tools/equiv/run_job.sh

# The reference reads the sequential cells, because the RTL instantiates the clock gate cell.
EQUIV_CELL_LIBS := $(filter $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(SLOW_STDCELL_LIBS))

# reference, netlist copy and synthesis stages of one job
# $(call equiv_inputs,FOLDER,TOP,REFERENCE_OPTIONS,SOURCES,NETLIST,COPY_OPTIONS)
equiv_inputs = rm -rf $(1)/in && mkdir -p $(1)/in && \
  echo "equiv: reference of $(2)" && \
  { $(SYNTH_EXE) ref --top $(2) $(3) --threads $(THREADS) --findings $(1)/in/findings.txt \
      -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }; } && \
  python3 tools/equiv/strip_ports.py $(5) $(1)/in/net.v $(6) && \
  cp -r $(SYNTH_DIR)/$(2)/stages $(1)/in/stages

# slice
EQUIV_SLICE_SOURCES := $(shell python3 -c 'import json; print(*json.load(open("designs/pmsc_slice.json"))["files"])')
EQUIV_SLICE_LIBS    := $(SLOW_STDCELL_LIBS) $(call macro_libs,$(SLICE_MACROS))

# The scan outputs come off both sides, because the RTL ties them low and the chains drive them.
EQUIV_SLICE_REFERENCE := $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(call macro_libs,$(SLICE_MACROS))) --remove-port scan_out
EQUIV_SLICE_COPY      := --remove-port scan_out

equiv-slice: $(SLICE_PLACED_NETLIST) $(SYNTH_DIR)/pmsc_slice/netlist.v
	@echo "equiv: pmsc_slice, $(SLICE_PLACED_NETLIST)"
	@$(call equiv_inputs,$(EQUIV_WORK)/slice,pmsc_slice,$(EQUIV_SLICE_REFERENCE),$(EQUIV_SLICE_SOURCES),$(SLICE_PLACED_NETLIST),$(EQUIV_SLICE_COPY))
	@$(EQUIV_RUN) $(EQUIV_WORK)/slice tools/equiv/pmsc_slice.yaml 0 $(EQUIV_SLICE_LIBS)

# The same job on a copy with one gate changed must find a difference (exit 1).
EQUIV_SLICE_BAD := $(EQUIV_WORK)/slice-bad/3_place_bad.v

equiv-slice-bad: equiv-slice
	@echo "equiv: pmsc_slice with one gate changed"
	@mkdir -p $(dir $(EQUIV_SLICE_BAD))
	@python3 tests/cases/slice_inverted_output.py $(SLICE_PLACED_NETLIST) $(EQUIV_SLICE_BAD)
	@$(call equiv_inputs,$(EQUIV_WORK)/slice-bad,pmsc_slice,$(EQUIV_SLICE_REFERENCE),$(EQUIV_SLICE_SOURCES),$(EQUIV_SLICE_BAD),$(EQUIV_SLICE_COPY))
	@$(EQUIV_RUN) $(EQUIV_WORK)/slice-bad tools/equiv/pmsc_slice.yaml 1 $(EQUIV_SLICE_LIBS)

# top, with the slices as boxes
EQUIV_TOP_SOURCES   := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_FILES))
EQUIV_TOP_LIBS      := $(SLOW_STDCELL_LIBS) $(call macro_libs,$(TOP_MACROS))
EQUIV_TOP_REFERENCE := $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))) --blackbox pmsc_slice

equiv-top: $(SYNTH_DIR)/pmsc_top/netlist.v
	@echo "equiv: pmsc_top, $(SYNTH_DIR)/pmsc_top/netlist.v"
	@$(call equiv_inputs,$(EQUIV_WORK)/top,pmsc_top,$(EQUIV_TOP_REFERENCE),$(EQUIV_TOP_SOURCES),$(SYNTH_DIR)/pmsc_top/netlist.v,)
	@$(EQUIV_RUN) $(EQUIV_WORK)/top tools/equiv/pmsc_top.yaml 0 $(EQUIV_TOP_LIBS)

# Gated netlists against the frozen RTL
#
# The gated final netlist of each level is proved equal to the ungated RTL of the freeze, with
# shift and test mode held off and the clock gates read as enables.
.PHONY: equiv-frozen-slice equiv-frozen-slice-bad equiv-frozen-top

EQUIV_FROZEN_COMMIT := 85f009b
EQUIV_FROZEN_RTL    := tools/equiv/frozen_rtl.sh

# The SRAM macros cannot stay boxes. In the netlist their clock pins come from the gates and in
# the frozen RTL from the plain clock, and the checker cannot know that a macro ignores an edge
# without chip enable, so it reports the pins as different (also with box_controls). Each macro
# is read from its model on both sides instead, as RTL in the reference and synthesized to cells
# beside the netlist, and the memories' registers are compared.
# $(call frozen_models,FOLDER,MACROS)
frozen_models = mkdir -p $(1)/models && : > $(1)/in/models.v && \
  for macro in $(2); do \
    echo "equiv: model of $$macro as cells"; \
    $(SYNTH_EXE) --top $$macro $(addprefix --lib ,$(SLOW_STDCELL_LIBS)) \
      $(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') --same-polarity \
      --mem-max-bits 65536 --threads $(THREADS) -o $(1)/models/$$macro.v \
      $(1)/frozen/rtl/models/$$macro.v > $(1)/models/$$macro.log 2>&1 \
      || { tail -20 $(1)/models/$$macro.log; exit 1; }; \
    cat $(1)/models/$$macro.v >> $(1)/in/models.v; \
  done

# frozen RTL, reference, netlist copy and models, then the job
# $(call frozen_job,FOLDER,TOP,NETLIST,MACROS,REFERENCE_OPTIONS,TEMPLATE,EXPECT)
frozen_job = $(EQUIV_FROZEN_RTL) $(EQUIV_FROZEN_COMMIT) $(1)/frozen && \
  rm -rf $(1)/in && mkdir -p $(1)/in && \
  echo "equiv: reference of $(2) from the RTL of $(EQUIV_FROZEN_COMMIT)" && \
  { $(SYNTH_EXE) ref --top $(2) $(5) --remove-port scan_out --threads $(THREADS) \
      --findings $(1)/in/findings.txt -o $(1)/in/ref.v -F $(1)/frozen/$(2).f \
      $(foreach macro,$(4),$(1)/frozen/rtl/models/$(macro).v) > $(1)/ref.log 2>&1 \
      || { tail -20 $(1)/ref.log; exit 1; }; } && \
  python3 tools/equiv/strip_ports.py $(3) $(1)/in/net.v --remove-port scan_out && \
  $(call frozen_models,$(1),$(4)) && \
  EQUIV_THREADS=$(THREADS) $(EQUIV_RUN) $(1) $(6) $(7) $(SLOW_STDCELL_LIBS)

# slice
EQUIV_FROZEN_SLICE_NETLIST ?= $(SLICE_FINAL)

equiv-frozen-slice: $(SLICE_ROUTED)
	@echo "equiv: pmsc_slice, $(EQUIV_FROZEN_SLICE_NETLIST) against the RTL of $(EQUIV_FROZEN_COMMIT)"
	@$(call frozen_job,$(EQUIV_WORK)/frozen-slice,pmsc_slice,$(EQUIV_FROZEN_SLICE_NETLIST),$(SLICE_MACROS),,tools/equiv/pmsc_slice_frozen.yaml,0)

# The same job must find a difference (exit 1) in a slice whose command port drops the reset
# from its data gate's enable, so that cmd_data keeps its value through a reset. The changed
# copy of the RTL is synthesized apart, and nothing else is built for it.
EQUIV_FROZEN_BAD_WORK := $(EQUIV_WORK)/frozen-slice-bad
EQUIV_FROZEN_BAD_GATE := --file pmsc_cmd_port.sv --gate u_gate_data --term '~rst_n'

equiv-frozen-slice-bad: RTL_DIR = $(EQUIV_FROZEN_BAD_WORK)/rtl
equiv-frozen-slice-bad:
	@echo "equiv: pmsc_slice with one enable term dropped, against the RTL of $(EQUIV_FROZEN_COMMIT)"
	@python3 tests/cases/drop_enable_term.py --rtl rtl --out $(EQUIV_FROZEN_BAD_WORK)/rtl $(EQUIV_FROZEN_BAD_GATE)
	@rm -rf $(EQUIV_FROZEN_BAD_WORK)/synth && mkdir -p $(EQUIV_FROZEN_BAD_WORK)/synth
	@$(call synthesize,pmsc_slice,$(RTL_DIR)/pmsc_pkg.sv $(RTL_DIR)/pmsc_slice.sv,$(SLICE_SDC),$(SLICE_SYNTH_LIBS),,$(EQUIV_FROZEN_BAD_WORK)/synth)
	@$(call frozen_job,$(EQUIV_FROZEN_BAD_WORK),pmsc_slice,$(EQUIV_FROZEN_BAD_WORK)/synth/netlist.v,$(SLICE_MACROS),,tools/equiv/pmsc_slice_frozen.yaml,1)

# top, with the slices as boxes
EQUIV_FROZEN_TOP_NETLIST ?= $(TOP_FINAL)

equiv-frozen-top: $(EQUIV_FROZEN_TOP_NETLIST)
	@echo "equiv: pmsc_top, $(EQUIV_FROZEN_TOP_NETLIST) against the RTL of $(EQUIV_FROZEN_COMMIT)"
	@$(call frozen_job,$(EQUIV_WORK)/frozen-top,pmsc_top,$(EQUIV_FROZEN_TOP_NETLIST),$(TOP_MACROS),--blackbox pmsc_slice,tools/equiv/pmsc_top_frozen.yaml,0)
