# Tool commands

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr

# Tool versions go into the stamps, so a new release reruns the stages it runs.
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell $(PNR_EXE) -version 2>/dev/null | head -1)

# synthesis of one level
# $(call synthesize,TOP,SOURCES,SDC,LIBS,BLACKBOXES,OUT_DIR)
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
  SYNTH_BLACKBOX='$(5)' SYNTH_OUT_DIR='$(6)' SYNTH_THREADS='$(THREADS)' \
  SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_RTL_DIR='$(RTL_DIR)' SYNTH_SDC_DIR='/opt/signoff' \
  $(SYNTH_EXE) tools/synth.tcl > $(6)/synth.log 2>&1 \
  || { tail -20 $(6)/synth.log; exit 1; }

# The layout flow runs the placer and router in OpenROAD's place.
LAYOUT_TOOL = OPENROAD_EXE=$(PNR_EXE)

# The top's global route runs repair without the router's crosstalk cures (quiet_repair.tcl).
TOP_LAYOUT_TOOL = $(LAYOUT_TOOL) PRE_GLOBAL_ROUTE_TCL=$(abspath tools/quiet_repair.tcl)

# The top's ECO stage repairs the routed layout with laypnr's own routed repair.
TOP_ECO_HOOK := tools/routed_repair.tcl
TOP_ECO_TOOL  = ECO_REPAIR_TCL=$(abspath $(TOP_ECO_HOOK))

# hand-off SDC check
SDC_CHECK_TOOL := $(PNR_EXE) -no_splash -threads $(THREADS) -exit

# The top's shift SDC ties scan_en and test_mode to 1 at the slice models, and the timer
# warns that it cannot see their effect inside a model (STA-3793). That names no fault of
# the SDC, so the check lists it under the verdict and passes.
SDC_CHECK_ACCEPT := STA-3793
