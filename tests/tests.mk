# Test-structure simulations

include tools/sim.mk

.PHONY: scan-chains-slice scan-chains-top scan-chains-doc scan-sim-slice scan-sim-top scan-sim-bad \
  mbist-sim mbist-sim-bad mbist-sim-leak mbist-sim-gate-bad mbist-sim-rtl mbist-sim-slice mbist-sim-slice-bad \
  mbist-sim-slice-gate-bad tap-sim tap-sim-rtl tap-sim-bad xcheck xcheck-bad \
  xcheck-gates xcheck-gates-bad sweep-moves sweep-moves-bad bench-run

DFT_WORK := $(BUILD)/dft

# The runners fill in {files} and {top}.
SIM_RTL_RUN     := $(call sim_command,{files},{top})
SIM_NETLIST_RUN := $(call sim_command,{files},{top}) $(SIM_NETLIST_OPTIONS)

SLICE_FINAL     := $(BUILD)/slice/results/asap7/pmsc_slice/base/6_final.v
SLICE_FINAL_DEF := $(BUILD)/slice/results/asap7/pmsc_slice/base/6_final.def
TOP_FINAL       := $(BUILD)/top/results/asap7/pmsc_top/base/$(TOP_FINAL_STAGE).v
TOP_FINAL_DEF   := $(BUILD)/top/results/asap7/pmsc_top/base/$(TOP_FINAL_STAGE).def

# chain descriptions
SLICE_CHAINS := $(BUILD)/slice/scan_chains.json
TOP_CHAINS   := $(BUILD)/top/scan_chains.json

$(SLICE_CHAINS): $(SLICE_FINAL) scripts/scan_chains.py
	python3 scripts/scan_chains.py --top pmsc_slice --netlist $(SLICE_FINAL) \
	  --def $(SLICE_FINAL_DEF) --json $@ --table $(@:.json=.rst)

$(TOP_CHAINS): $(TOP_FINAL) $(SLICE_FINAL) scripts/scan_chains.py
	python3 scripts/scan_chains.py --top pmsc_top --netlist $(TOP_FINAL) --netlist $(SLICE_FINAL) \
	  --def $(TOP_FINAL_DEF) --json $@ --table $(@:.json=.rst)

scan-chains-slice: $(SLICE_CHAINS)
scan-chains-top: $(TOP_CHAINS)

# The committed chain description is the top's table, written again from the final layout.
scan-chains-doc: $(TOP_CHAINS)
	cp $(TOP_CHAINS:.json=.rst) doc/scan_chains.rst
	@echo "scan-chains-doc: doc/scan_chains.rst written from the final layout, commit it with the layout"

# scan shift
scan-sim-slice: $(SLICE_CHAINS)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/scan/run_scan.py --chains $(SLICE_CHAINS) \
	  --netlist $(SLICE_FINAL) --work $(DFT_WORK)/scan/slice

scan-sim-top: $(TOP_CHAINS)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/scan/run_scan.py --chains $(TOP_CHAINS) \
	  --netlist $(TOP_FINAL) --netlist $(SLICE_FINAL) --work $(DFT_WORK)/scan/top

# A copy of the slice netlist with one flop dropped from chain 2 must fail, and so must a copy
# in which the clock gate with the most chain flops behind it has its SE tied low.
scan-sim-bad: $(SLICE_CHAINS)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/scan/run_scan.py --chains $(SLICE_CHAINS) \
	  --netlist $(SLICE_FINAL) --work $(DFT_WORK)/scan/broken --broken
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/scan/run_scan.py --chains $(SLICE_CHAINS) \
	  --netlist $(SLICE_FINAL) --work $(DFT_WORK)/scan/tied --tie-test-enable

# Memory test through the TAP, on the routed top once it exists and on the synthesized top
# until then, with the routed slice in both cases. Each run is March C-, then the pattern load,
# then shift and capture in test mode, after which every macro must still hold the pattern.
MBIST_TOP := $(if $(wildcard $(TOP_FINAL)),$(TOP_FINAL),$(BUILD)/synth/pmsc_top/netlist.v)

mbist-sim: $(MBIST_TOP) $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_mbist.py --level top --netlist $(MBIST_TOP) \
	  --netlist $(SLICE_FINAL) --work $(DFT_WORK)/mbist/netlist

# Bit 7 of slice 2 way 1 stuck at 1 must set MBIST_STATUS bit 11 and no other fail bit.
mbist-sim-bad: $(MBIST_TOP) $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_mbist.py --level top --netlist $(MBIST_TOP) \
	  --netlist $(SLICE_FINAL) --stuck 2,1 --work $(DFT_WORK)/mbist/stuck

# The mode table written in test mode must fail the pattern check.
mbist-sim-leak: $(MBIST_TOP) $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_mbist.py --level top --netlist $(MBIST_TOP) \
	  --netlist $(SLICE_FINAL) --leak 'mode table' --work $(DFT_WORK)/mbist/leak

# The clock gate of staging macro 0 with its ENA tied low in a copy of the top's netlist must fail
# March C- on that macro alone, with MBIST_STATUS bit 19 set or unknown.
mbist-sim-gate-bad: $(MBIST_TOP) $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_mbist.py --level top --netlist $(MBIST_TOP) \
	  --netlist $(SLICE_FINAL) --gate-off 'staging 0' --work $(DFT_WORK)/mbist/gate_off

mbist-sim-rtl:
	SIM_COMMAND='$(SIM_RTL_RUN)' python3 tests/mbist/run_mbist.py --level top --rtl --work $(DFT_WORK)/mbist/rtl

# The TAP's update at the falling tck edge, the MBIST status read after runs with tck stopped,
# slow or reset, and a MODE_CMD write during a run, each case in its own run. RTL_DIR=DIR runs
# another copy of the RTL. Netlist cases get an hour each, because the trst_n cases simulate 64 us.
tap-sim-rtl:
	SIM_COMMAND='$(SIM_RTL_RUN)' python3 tests/mbist/run_tap_status.py --rtl $(RTL_DIR) --work $(DFT_WORK)/tap/rtl

# The RTL of release 1.4 (commit d031aed) must fail every case but the sweep without a run.
TAP_BAD_COMMIT := d031aed
TAP_BAD_WORK   := $(DFT_WORK)/tap/bad
TAP_BAD_CASES  := update-fall, mode-cmd-in-run, fail-status-tck-stopped, trst-300-3ns, trst-900-13ns, trst-1500-23ns, status-tck-200khz

tap-sim-bad:
	rm -rf $(TAP_BAD_WORK) && mkdir -p $(TAP_BAD_WORK)
	git archive $(TAP_BAD_COMMIT) rtl | tar -x -C $(TAP_BAD_WORK)
	-SIM_COMMAND='$(SIM_RTL_RUN)' python3 tests/mbist/run_tap_status.py --rtl $(TAP_BAD_WORK)/rtl \
	  --work $(TAP_BAD_WORK)/run > $(TAP_BAD_WORK)/run.log 2>&1
	@grep 'tap-sim: case\|tap-sim: FAIL\|tap-sim: PASS' $(TAP_BAD_WORK)/run.log
	@if grep -qx 'tap-sim: FAIL, 7 of 8 cases: $(TAP_BAD_CASES)' $(TAP_BAD_WORK)/run.log; \
	then echo "tap-sim-bad: PASS, the RTL of $(TAP_BAD_COMMIT) fails the seven cases"; \
	else echo "tap-sim-bad: FAIL, the RTL of $(TAP_BAD_COMMIT) did not fail exactly the seven cases"; exit 1; fi

tap-sim: $(MBIST_TOP) $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_tap_status.py --netlist $(MBIST_TOP) \
	  --netlist $(SLICE_FINAL) --timeout 3600 --work $(DFT_WORK)/tap/netlist

# The slice alone, with its memory test ports driven as the top's controller drives them.
mbist-sim-slice: $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_mbist.py --level slice --netlist $(SLICE_FINAL) \
	  --work $(DFT_WORK)/mbist/slice

# Bit 7 of way 1 stuck at 1 must set mbist_fail bit 1 and no other.
mbist-sim-slice-bad: $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_mbist.py --level slice --netlist $(SLICE_FINAL) \
	  --stuck 1 --work $(DFT_WORK)/mbist/slice_stuck

# The same on the slice: way 1's gate held off must fail mbist_fail bit 1 and no other.
mbist-sim-slice-gate-bad: $(SLICE_FINAL)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/mbist/run_mbist.py --level slice --netlist $(SLICE_FINAL) \
	  --gate-off 'way 1' --work $(DFT_WORK)/mbist/slice_gate_off

# four-state check of the control outputs
xcheck:
	SIM_COMMAND='$(SIM_RTL_RUN)' python3 tests/xcheck/run_xcheck.py --work $(DFT_WORK)/xcheck/rtl

# The credit counters left without reset must fail.
xcheck-bad:
	SIM_COMMAND='$(SIM_RTL_RUN)' python3 tests/xcheck/run_xcheck.py --work $(DFT_WORK)/xcheck/bad \
	  --patch tests/cases/xcheck_credit_no_reset.patch

# The same check on the netlists, with every clock gate's GCLK and the registers behind it
# compared against a run with the gates forced open.
XCHECK_NETLISTS := $(MBIST_TOP) $(SLICE_FINAL)

xcheck-gates: $(XCHECK_NETLISTS)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/xcheck/run_xcheck.py --work $(DFT_WORK)/xcheck/gates \
	  $(foreach netlist,$(XCHECK_NETLISTS),--netlist $(netlist))

# A gate whose enable stays off during reset must leave registers behind it unknown.
xcheck-gates-bad: $(XCHECK_NETLISTS)
	SIM_COMMAND='$(SIM_NETLIST_RUN)' python3 tests/xcheck/run_xcheck.py --work $(DFT_WORK)/xcheck/gates_bad \
	  $(foreach netlist,$(XCHECK_NETLISTS),--netlist $(netlist)) --without-reset

# No threshold move may start in a slice while a sweep holds it, judged at the ports in the
# locked bench's workload, sweep and random runs, side by side.
SWEEP_WORK := $(BUILD)/sweep

sweep-moves:
	SIM_COMMAND='$(SIM_RTL_RUN)' python3 tests/sweep/run_sweep_moves.py --work $(SWEEP_WORK)/rtl

# A slice that holds new moves only while it has sweep items, and not between them, must fail
# the check in every run, while the locked bench still passes.
sweep-moves-bad:
	SIM_COMMAND='$(SIM_RTL_RUN)' python3 tests/sweep/run_sweep_moves.py --work $(SWEEP_WORK)/bad \
	  --patch tests/cases/sweep_last_inverted.patch

# One run of the top's bench on the RTL, with the plusargs in PLUSARGS, for example
# make bench-run PLUSARGS='+test=probe_slice3 +trace_from=1060 +trace_to=1085'
BENCH_WORK := $(BUILD)/bench
PLUSARGS   ?= +test=workload

bench-run:
	mkdir -p $(BENCH_WORK)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(["rtl/models/" + m + ".v" for m in d["macros"] if m != "pmsc_slice"] + ["rtl/models/ICGx1_ASAP7_75t_R.v"] + d["files"] + d["bench"]["files"]))' \
	  > $(BENCH_WORK)/files.f
	{ $(call sim_command,$(BENCH_WORK)/files.f,pmsc_tb) $(PLUSARGS) +period_ns=1.176; echo "simulator exit $$?"; } 2>&1 \
	  | tee $(BENCH_WORK)/run.log
	grep -qx 'simulator exit 0' $(BENCH_WORK)/run.log
	grep -qx 'BENCH PASS' $(BENCH_WORK)/run.log
