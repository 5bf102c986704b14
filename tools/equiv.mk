# Equivalence checks

.PHONY: equiv-slice equiv-slice-bad equiv-top

EQUIV_WORK := $(BUILD)/equiv
EQUIV_RUN  := tools/equiv/run_job.sh

# The reference reads the sequential cells, because the RTL instantiates the clock gate cell.
EQUIV_CELL_LIBS := $(filter $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(SLOW_STDCELL_LIBS))

# reference, netlist copy and synthesis stages of one job, the stages of build/synth by default
# $(call equiv_inputs,FOLDER,TOP,REFERENCE_OPTIONS,SOURCES,NETLIST,COPY_OPTIONS[,STAGES])
equiv_inputs = rm -rf $(1)/in && mkdir -p $(1)/in && \
  echo "equiv: reference of $(2)" && \
  { $(SYNTH_EXE) ref --top $(2) $(3) --threads $(THREADS) --findings $(1)/in/findings.txt \
      -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }; } && \
  python3 tools/equiv/strip_ports.py $(5) $(1)/in/net.v $(6) && \
  cp -r $(or $(7),$(SYNTH_DIR)/$(2)/stages) $(1)/in/stages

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
# Each level's gated final netlist is proved equal to the RTL of the freeze by a chain of three
# jobs, and the target passes only when all three do:
#   netlist  the final netlist against the gated RTL, with the synthesis stages as hints and the
#            SRAM macros as boxes, scan_en and test_mode held at 0
#   copy     the gated RTL against a copy of it in gate cells, register by register
#   rtl      the copy against the frozen RTL, both with the SRAM models, from a reset, scan_en and
#            test_mode held at 0 and the clock gates read as enables
# Equivalence is transitive, so the chain proves the final netlist equal to the frozen RTL after
# a reset, with scan_en and test_mode at 0 and each macro acting as its model. No single job
# proves that, and none covers shift or test mode.
.PHONY: equiv-frozen-slice equiv-frozen-slice-bad equiv-frozen-top

EQUIV_FROZEN_COMMIT := 85f009b
EQUIV_FROZEN_PATCH  := designs/frozen_rtl.patch
EQUIV_FROZEN_RTL    := tools/equiv/frozen_rtl.sh
EQUIV_GATE_CELLS    := tools/equiv/gate_cells.sh
EQUIV_ARRAY_NAMES   := tools/equiv/array_names.py

# The checker refuses word cells in the second design, so the rtl job takes a copy of the gated
# reference in gate cells, written by Yosys. The copy job proves it equal to the reference.
# Before the copy is written, each register that the gated RTL declares in a gated entry's block
# takes the name of the array element it drives, as in the frozen RTL, so that the rtl job pairs
# it by name (without that, the slice's rtl job ended with no answer after 600 s).
# $(call frozen_rtl_jobs,FOLDER,TOP,SOURCES,MODEL_DIR,MACROS,BOX_OPTIONS,EXPECT)
frozen_rtl_jobs = $(EQUIV_FROZEN_RTL) $(EQUIV_FROZEN_COMMIT) $(1)/frozen $(EQUIV_FROZEN_PATCH) && \
  rm -rf $(1)/copy/in $(1)/copy/names $(1)/rtl/in && mkdir -p $(1)/copy/in $(1)/copy/names $(1)/rtl/in && \
  echo "equiv: reference of $(2), gated RTL" && \
  { $(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(EQUIV_CELL_LIBS)) $(6) --threads $(THREADS) \
      --findings $(1)/copy/in/findings.txt -o $(1)/copy/in/ref.v $(3) \
      $(foreach macro,$(5),$(4)/$(macro).v) > $(1)/copy/ref.log 2>&1 \
      || { tail -20 $(1)/copy/ref.log; exit 1; }; } && \
  echo "equiv: reference of $(2), RTL of $(EQUIV_FROZEN_COMMIT)" && \
  { $(SYNTH_EXE) ref --top $(2) $(6) --threads $(THREADS) --findings $(1)/rtl/in/findings.txt \
      -o $(1)/rtl/in/frozen.v -F $(1)/frozen/$(2).f \
      $(foreach macro,$(5),$(1)/frozen/rtl/models/$(macro).v) > $(1)/rtl/ref.log 2>&1 \
      || { tail -20 $(1)/rtl/ref.log; exit 1; }; } && \
  python3 $(EQUIV_ARRAY_NAMES) $(1)/copy/in/ref.v $(1)/copy/names/ref.v && \
  cp $(1)/copy/in/ref.v.boxes $(1)/copy/names/ && \
  $(EQUIV_GATE_CELLS) $(2) $(1)/copy/names/ref.v $(1)/copy/in/gates.v $(EQUIV_CELL_LIBS) && \
  cp $(1)/copy/in/gates.v $(1)/copy/in/ref.v.boxes $(1)/rtl/in/ && \
  EQUIV_THREADS=$(THREADS) $(EQUIV_RUN) $(1)/copy tools/equiv/$(2)_copy.yaml 0 $(EQUIV_CELL_LIBS) && \
  EQUIV_THREADS=$(THREADS) $(EQUIV_RUN) $(1)/rtl tools/equiv/$(2)_frozen.yaml $(7) $(EQUIV_CELL_LIBS)

# Run both steps in subshells, so that the second runs and reports even when the first fails.
# $(call frozen_chain,NAME,NETLIST_STEP,RTL_STEP)
frozen_chain = status=0; \
  ( $(2) ) || status=1; \
  ( $(3) ) || status=1; \
  if [ $$status -eq 0 ]; then echo "equiv: $(1) PASS, every job of the chain ended as expected"; \
  else echo "equiv: $(1) FAIL, a job of the chain did not end as expected"; fi; \
  exit $$status

# slice
EQUIV_FROZEN_SLICE_NETLIST ?= $(SLICE_FINAL)
EQUIV_FROZEN_SLICE_WORK    := $(EQUIV_WORK)/frozen-slice
EQUIV_FROZEN_SLICE_MODELS  := $(RTL_DIR)/models

# The layout is built only when the job takes its own final netlist.
equiv-frozen-slice: $(if $(filter $(SLICE_FINAL),$(EQUIV_FROZEN_SLICE_NETLIST)),$(SLICE_ROUTED),$(EQUIV_FROZEN_SLICE_NETLIST)) \
  $(SYNTH_DIR)/pmsc_slice/netlist.v
	@echo "equiv: pmsc_slice, $(EQUIV_FROZEN_SLICE_NETLIST) against the RTL of $(EQUIV_FROZEN_COMMIT)"
	@$(call frozen_chain,frozen-slice,\
	  $(call equiv_inputs,$(EQUIV_FROZEN_SLICE_WORK)/netlist,pmsc_slice,$(EQUIV_SLICE_REFERENCE),$(EQUIV_SLICE_SOURCES),$(EQUIV_FROZEN_SLICE_NETLIST),$(EQUIV_SLICE_COPY)) && \
	  $(EQUIV_RUN) $(EQUIV_FROZEN_SLICE_WORK)/netlist tools/equiv/pmsc_slice.yaml 0 $(EQUIV_SLICE_LIBS),\
	  $(call frozen_rtl_jobs,$(EQUIV_FROZEN_SLICE_WORK),pmsc_slice,$(EQUIV_SLICE_SOURCES),$(EQUIV_FROZEN_SLICE_MODELS),$(SLICE_MACROS),,0))

# The chain must fail on a slice whose command port drops the reset from its data gate's enable,
# so that cmd_data keeps its value through a reset. Two faults are tried. A netlist synthesized
# from the changed RTL must differ from the gated RTL in the netlist job, and the changed RTL
# must differ from the frozen RTL in the rtl job, both at a command port's data.
EQUIV_FROZEN_BAD_WORK := $(EQUIV_WORK)/frozen-slice-bad
EQUIV_FROZEN_BAD_GATE := --file pmsc_cmd_port.sv --gate u_gate_data --term '~rst_n'
EQUIV_FROZEN_BAD_AT   := cmd_(fast|slow)_data

equiv-frozen-slice-bad: RTL_DIR = $(EQUIV_FROZEN_BAD_WORK)/rtl
equiv-frozen-slice-bad:
	@echo "equiv: pmsc_slice with one enable term dropped, against the gated RTL and the RTL of $(EQUIV_FROZEN_COMMIT)"
	@python3 tests/cases/drop_enable_term.py --rtl rtl --out $(RTL_DIR) $(EQUIV_FROZEN_BAD_GATE)
	@rm -rf $(EQUIV_FROZEN_BAD_WORK)/synth && mkdir -p $(EQUIV_FROZEN_BAD_WORK)/synth
	@echo "equiv: synthesis of the changed slice"
	@$(call synthesize,pmsc_slice,$(RTL_DIR)/pmsc_pkg.sv $(RTL_DIR)/pmsc_slice.sv,$(SLICE_SDC),$(SLICE_SYNTH_LIBS),,$(EQUIV_FROZEN_BAD_WORK)/synth)
	@export EQUIV_DIFFERS_AT='$(EQUIV_FROZEN_BAD_AT)'; \
	$(call frozen_chain,frozen-slice-bad,\
	  $(call equiv_inputs,$(EQUIV_FROZEN_BAD_WORK)/netlist,pmsc_slice,$(EQUIV_SLICE_REFERENCE),$(EQUIV_SLICE_SOURCES),$(EQUIV_FROZEN_BAD_WORK)/synth/netlist.v,$(EQUIV_SLICE_COPY),$(EQUIV_FROZEN_BAD_WORK)/synth/stages) && \
	  $(EQUIV_RUN) $(EQUIV_FROZEN_BAD_WORK)/netlist tools/equiv/pmsc_slice.yaml 1 $(EQUIV_SLICE_LIBS),\
	  $(call frozen_rtl_jobs,$(EQUIV_FROZEN_BAD_WORK),pmsc_slice,$(patsubst rtl/%,$(RTL_DIR)/%,$(EQUIV_SLICE_SOURCES)),$(RTL_DIR)/models,$(SLICE_MACROS),,1))

# top, with the slices as boxes
EQUIV_FROZEN_TOP_NETLIST ?= $(TOP_FINAL)
EQUIV_FROZEN_TOP_WORK    := $(EQUIV_WORK)/frozen-top
EQUIV_FROZEN_TOP_MODELS  := $(RTL_DIR)/models

# The stitch runs the chains through the slices, so the slices' scan_in pins differ from the
# RTL's. The pins are cut from both sides and from the synthesis stages, since a slice reads
# scan_in only in shift, as equiv-slice shows with scan_en held at 0.
EQUIV_TOP_FINAL_REFERENCE := $(EQUIV_TOP_REFERENCE) --remove-port scan_out
EQUIV_TOP_CUT := python3 tools/equiv/cut_pins.py --cell pmsc_slice --pin scan_in

equiv-frozen-top: $(if $(filter $(TOP_FINAL),$(EQUIV_FROZEN_TOP_NETLIST)),$(TOP_ECO_GDS),$(EQUIV_FROZEN_TOP_NETLIST)) \
  $(SYNTH_DIR)/pmsc_top/netlist.v
	@echo "equiv: pmsc_top, $(EQUIV_FROZEN_TOP_NETLIST) against the RTL of $(EQUIV_FROZEN_COMMIT)"
	@$(call frozen_chain,frozen-top,\
	  $(call equiv_inputs,$(EQUIV_FROZEN_TOP_WORK)/netlist,pmsc_top,$(EQUIV_TOP_FINAL_REFERENCE),$(EQUIV_TOP_SOURCES),$(EQUIV_FROZEN_TOP_NETLIST),--remove-port scan_out) && \
	  $(EQUIV_TOP_CUT) $(addprefix $(EQUIV_FROZEN_TOP_WORK)/netlist/in/,ref.v ref.v.boxes net.v stages/*.v) > /dev/null && \
	  $(EQUIV_RUN) $(EQUIV_FROZEN_TOP_WORK)/netlist tools/equiv/pmsc_top_final.yaml 0 $(EQUIV_TOP_LIBS),\
	  $(call frozen_rtl_jobs,$(EQUIV_FROZEN_TOP_WORK),pmsc_top,$(EQUIV_TOP_SOURCES),$(EQUIV_FROZEN_TOP_MODELS),$(TOP_MACROS),--blackbox pmsc_slice,0))
