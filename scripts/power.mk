# Power breakdown by class of cell, at the peak workload and idle

.PHONY: power-peak-slice power-peak-top power-idle-slice power-idle-top power-breakdown-bad

POWER_DIR     := $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_THREADS := 1
POWER_TT_LIBS := $(subst _SS_,_TT_,$(SLOW_STDCELL_LIBS))
POWER_WINDOW  ?= 2000

# $(call power_breakdown,LEVEL,INSTANCES,NETLIST,OUT_STEM,LABEL,EXTRA_ARGUMENTS)
power_breakdown = python3 scripts/power_breakdown.py --level $(1) --instances $(2) --netlist $(3) \
  --limits signoff/$(1).limits.toml --json $(4).json --table $(4).rst --label '$(5)' $(6)

# peak workload, from the sign-off power check's instance table
power-peak-slice:
	mkdir -p $(POWER_DIR)
	$(call power_breakdown,pmsc_slice,$(POWER_SIGNOFF)/pmsc_slice/power/instances.tsv,\
	  $(POWER_SIGNOFF)/pmsc_slice/layout/final.v,$(POWER_DIR)/slice_peak,pmsc_slice peak workload,\
	  --report $(POWER_SIGNOFF)/pmsc_slice/report.json)

power-peak-top: power-peak-slice
	$(call power_breakdown,pmsc_top,$(POWER_SIGNOFF)/pmsc_top/power/instances.tsv,\
	  $(POWER_SIGNOFF)/pmsc_top/layout/final.v,$(POWER_DIR)/top_peak,pmsc_top peak workload,\
	  --block pmsc_slice=$(POWER_DIR)/slice_peak.json --report $(POWER_SIGNOFF)/pmsc_top/report.json)

# idle: the final netlist simulated with its clocks running and no request, then the
# layout's power with that activity at TT
power-idle-slice:
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/power/run_idle.py --level slice \
	  --netlist $(POWER_SIGNOFF)/pmsc_slice/layout/final.v --window-cycles $(POWER_WINDOW) \
	  --work $(POWER_DIR)/idle_slice
	cd $(POWER_DIR)/idle_slice && POWER_LIBS='$(POWER_TT_LIBS) $(call macro_libs,$(SLICE_MACROS))' \
	  POWER_ODB=$(abspath $(POWER_SIGNOFF))/pmsc_slice/layout/final.odb \
	  POWER_SPEF=$(abspath $(POWER_SIGNOFF))/pmsc_slice/parasitics/TT.spef \
	  POWER_ACTIVITY=activity.tsv POWER_CLOCKS='clk 1.176' POWER_OUT=instances.tsv \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit $(abspath scripts/power_activity.tcl) \
	  > power.log 2>&1 || { tail -5 power.log; exit 1; }
	grep -q '^power_activity: PASS' $(POWER_DIR)/idle_slice/power.log
	$(call power_breakdown,pmsc_slice,$(POWER_DIR)/idle_slice/instances.tsv,\
	  $(POWER_SIGNOFF)/pmsc_slice/layout/final.v,$(POWER_DIR)/slice_idle,pmsc_slice idle)

# A master that no class takes must fail the breakdown.
power-breakdown-bad: power-peak-slice
	mkdir -p $(POWER_DIR)/bad
	sed '2s/\t[A-Za-z0-9]*_ASAP7_75t_[RLS]*\t/\tNEWCELLx1_ASAP7_75t_R\t/' \
	  $(POWER_SIGNOFF)/pmsc_slice/power/instances.tsv > $(POWER_DIR)/bad/instances.tsv
	! $(call power_breakdown,pmsc_slice,$(POWER_DIR)/bad/instances.tsv,\
	  $(POWER_SIGNOFF)/pmsc_slice/layout/final.v,$(POWER_DIR)/bad/slice,bad)
	@echo "power-breakdown-bad: PASS, the unknown master was refused"

# Enable-high fraction of every clock gate on the peak workload: the locked testbench's
# RTL run, with a monitor bound into each pmsc_clock_gate.
.PHONY: gate-enables gate-table gate-table-bad
GATE_WORK := $(POWER_DIR)/gates

gate-enables:
	mkdir -p $(GATE_WORK)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(["rtl/models/" + m + ".v" for m in d["macros"] if m != "pmsc_slice"] + ["rtl/models/ICGx1_ASAP7_75t_R.v"] + d["files"] + d["bench"]["files"] + ["tests/power/gate_monitor.sv"]))' \
	  > $(GATE_WORK)/files.f
	{ $(call sim_command,$(GATE_WORK)/files.f,pmsc_tb) +test=workload +period_ns=1.176; echo "simulator exit $$?"; } 2>&1 \
	  > $(GATE_WORK)/run.log
	grep -qx 'simulator exit 0' $(GATE_WORK)/run.log
	grep -qx 'BENCH PASS' $(GATE_WORK)/run.log
	@echo "gate-enables: $$(grep -c '^GATE ' $(GATE_WORK)/run.log) gates counted"

# register groups: flops behind each gate in the synthesized netlists, with the fractions
gate-table: gate-enables
	python3 scripts/gate_table.py --log $(GATE_WORK)/run.log --bench-top pmsc_tb.dut \
	  --netlist pmsc_top=$(SYNTH_DIR)/pmsc_top/netlist.v --netlist pmsc_slice=$(SYNTH_DIR)/pmsc_slice/netlist.v \
	  --block pmsc_slice=u_slice0,u_slice1,u_slice2,u_slice3 --table $(GATE_WORK)/gates.rst --json $(GATE_WORK)/gates.json

# A gate whose count is missing from the run must fail the table.
gate-table-bad: gate-enables
	mkdir -p $(GATE_WORK)/bad
	grep -v '^GATE pmsc_tb.dut.u_slice2.u_queue.u_gate_matrix' $(GATE_WORK)/run.log > $(GATE_WORK)/bad/run.log
	! python3 scripts/gate_table.py --log $(GATE_WORK)/bad/run.log --bench-top pmsc_tb.dut \
	  --netlist pmsc_top=$(SYNTH_DIR)/pmsc_top/netlist.v --netlist pmsc_slice=$(SYNTH_DIR)/pmsc_slice/netlist.v \
	  --block pmsc_slice=u_slice0,u_slice1,u_slice2,u_slice3 --table $(GATE_WORK)/bad/gates.rst --json $(GATE_WORK)/bad/gates.json
	@echo "gate-table-bad: PASS, the missing count was refused"
