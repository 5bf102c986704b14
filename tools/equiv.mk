# Equivalence checks

.PHONY: equiv-slice equiv-slice-bad equiv-top

EQUIV_WORK := $(BUILD)/equiv
EQUIV_RUN  := tools/equiv/run_job.sh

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
EQUIV_SLICE_REFERENCE := $(addprefix --lib ,$(call macro_libs,$(SLICE_MACROS))) --remove-port scan_out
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
EQUIV_TOP_REFERENCE := $(addprefix --lib ,$(call macro_libs,$(TOP_MACROS))) --blackbox pmsc_slice

equiv-top: $(SYNTH_DIR)/pmsc_top/netlist.v
	@echo "equiv: pmsc_top, $(SYNTH_DIR)/pmsc_top/netlist.v"
	@$(call equiv_inputs,$(EQUIV_WORK)/top,pmsc_top,$(EQUIV_TOP_REFERENCE),$(EQUIV_TOP_SOURCES),$(SYNTH_DIR)/pmsc_top/netlist.v,)
	@$(EQUIV_RUN) $(EQUIV_WORK)/top tools/equiv/pmsc_top.yaml 0 $(EQUIV_TOP_LIBS)
