Release run 5 (release 1.3)
===========================

Release 1.3 is commit 66eda1e. It gates the core clock of the register groups that load under one enable, and the clock pin of every SRAM on its chip enable, to recover power (specification, section Clock gating), and it lifts each SRAM's clock gate in the clock tree so that the macros keep their registers' arrival (``flow/README.rst``, section Clock tree). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of it, with an empty HOME and an empty build folder. It built both levels from the RTL to GDS, ran the sign-off command on the slice and then on the top, and then the project's own checks with their bad cases, among them the new equivalence jobs against the RTL of commit 85f009b. It took 2 h 18 min on 8 threads, the sign-off runs on 4. ``signoff run --release`` ran on each level in its own output folder beside the whole run, with 3 threads, and ``make handoff THREADS=8`` ran in the same clone once the layouts were built (run handoff-7).

Two earlier starts were stopped and their results are not used. The first, at commit db0831b, was stopped in the slice's sign-off once ``make ci`` had shown that the mutant check falls short at both levels, so that the pending list could hold the two rows before the release run. The second, at commit 98e966c, was spoiled by ``make handoff THREADS=4`` in the release clone. The thread count is part of every stage's inputs, so that command rebuilt both layouts with 4 threads under the running sign-off. It was stopped, and the hand-off now runs with the release's own thread count.

The verdicts:

.. code-block:: text

   pmsc_slice: SIGNOFF FAIL pmsc_slice (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pmsc_top: SIGNOFF FAIL pmsc_top (not signed off): 27 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: PASS
   check-targets: FAIL
   check-floorplan: PASS
   check-floorplan-final: PASS
   scan-sim-slice: PASS
   scan-sim-top: PASS
   scan-sim-bad: PASS
   check-keepout-bad: PASS
   mbist-sim: PASS
   mbist-sim-bad: PASS
   mbist-sim-leak: PASS
   mbist-sim-slice: PASS
   mbist-sim-slice-bad: PASS
   xcheck: PASS
   xcheck-bad: PASS
   xcheck-gates: PASS
   xcheck-gates-bad: PASS
   scan-enable-timing: PASS
   scan-enable-timing-bad: PASS
   scan-macro-m4: PASS
   scan-macro-m4-bad: PASS
   equiv-slice: PASS
   equiv-slice-bad: PASS
   equiv-top: PASS
   equiv-frozen-slice: PASS
   equiv-frozen-slice-bad: PASS
   equiv-frozen-top: PASS

``signoff run --release`` on the slice ended FAIL on the same two checks, since the release bars count an open item as failed. Its record check passes, so the figures lie within 2% of those that the whole run wrote to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL pmsc_slice (not signed off): 27 passed; failed: mutants, rtl; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the top ended FAIL on its mutant and levels checks, for the same reasons, after 84 min beside the whole run. Its record check passes as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4930 s
   FAIL  mutants      1 of 2 items passed, 5055 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pmsc_top (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

Slice
-----

The slice's whole run ends FAIL on one check, ``rtl``, and OPEN on the mutant check. Every other check passes, among them equivalence, gate-level simulation, crossings, DRC, LVS, slack, clocks and IR:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 695 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: ...
   SIGNOFF FAIL pmsc_slice (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL check reads the RTL with its own script, which collects each array into a memory cell and then maps memories to flops. The clock gating writes several arrays of the slice under one gated clock per entry (the request queue's payload, the write buffer's set, way and data, and the miss table's group, way and word), and that mapping takes no memory whose write ports have different clocks. A test of the same two steps on a two-entry array with a gate per entry prints "Not mapping memory \a in module \m (write clock 1 is incompatible with other clocks)". The memory cell then stays, and the check ends with an error before any proof. The row ``pmsc_slice:rtl`` in ``signoff/pending`` holds it as a tool item, added after the run. In its place, ``equiv-slice`` proves the placed netlist and the first step of ``equiv-frozen-slice`` the final netlist equal to the RTL, and both pass in this run. The RTL could instead declare each entry's registers inside its generate block, which that mapping does not see as a memory. That was not done, because it would need another release run.

The die is unchanged at 122.04 x 81.00 um (9,885 um²). Setup is +22.3 ps at SS and hold +8.8 ps at FF, the skew between the slice's registers 21.1 ps and the clock slew 31.3 ps. The drop is 0.12% against the slice's share of 0.5%. The power at the peak workload is 11.31 mW, within the target of 16.1 mW.

Top
---

The top's whole run passes every check but two. Its mutant check is open (12 of 20 control mutants), and its levels check fails, because the slice's whole run of the same build ended FAIL on its RTL check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3668 s
   OPEN  mutants      1 of 2 items passed, 3732 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pmsc_slice: build/signoff/pmsc_slice/report.json says FAIL
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL pmsc_top (not signed off): 27 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's RTL check passes. Why its reader maps every array of the top was not traced. The row ``pmsc_top:levels`` in ``signoff/pending``, added after the run, ties the failure to the slice's tool item. The die is unchanged at 297.756 x 186.84 um (55,633 um²). Setup is +59.6 ps and hold +11.9 ps over every mode and corner, the skew between the top's registers 41.2 ps and the clock slew 31.5 ps. The drop is 0.91% against the top's share of 1.9%, down from 1.47% in release-4. The unit draws 64.43 mW at the peak workload, within the target of 81.8 mW, with each slice counted at its own run's 11.31 mW.

Own checks
----------

Flat timing passes in all five modes at both corners: setup +35.1 ps, hold +9.2 ps and core-clock skew 45.7 ps at SS and 32.6 ps at FF. The SRAM clock pins arrive at 338.1 to 359.2 ps at SS, among the registers (313.5 to 355.4 ps). The target check fails on the top's aspect ratio alone, which the pending list holds, and passes the rest: utilization 55.0% and 51.0%, SLVT 2.5% of all cells, hold buffers 2.26% of all cell area (4.72% at the top), chains of 2,546 to 2,552 flops (0.24%) and scan wiring 4.09%. The floorplan check passes on the placed and on the final top, with channels of 6.984 and 7.000 um. Scan shift, MBIST, the four-state reset checks, the scan_en timing and the via scan pass, and each bad case fails as it must. The gate checks of release 1.3 run among them: scan shift with 3,533 flops behind the slice's 49 gates and the gates' test enable pins in the scan_en timing, each with a bad case whose gate has its test enable tied low, and the four-state check of every gated clock and register after each reset (``xcheck-gates``), whose bad case holds one gate's enable off through the reset instead (corrected after the run: this record first said that all three tie a test enable low).

Equivalence against the frozen RTL
----------------------------------

Each level's final netlist is shown equal to the RTL of commit 85f009b by a chain of three proofs (specification, section Clock gating; ``tools/README.rst``): the final netlist against the gated RTL with the synthesis hints, the gated RTL against a copy of itself in plain gate cells, and that copy against the frozen RTL from a reset, with scan_en and test_mode at 0 and each gate read as an enable. In this run ``equiv-frozen-slice`` passed in about a minute (14, 11 and 29 s for its three proofs) and ``equiv-frozen-top`` in about two and a half (5, 22 and 122 s). ``equiv-frozen-slice-bad`` found the command port gate that lost its reset term both in its netlist (51 s) and in its RTL (110 s), at ``cmd_fast_data``, as it must. ``equiv-slice``, ``equiv-slice-bad`` and ``equiv-top``, the proofs of each netlist against its own RTL, pass as well.

Hand-off
--------

``make handoff THREADS=8`` ran as run handoff-7 on the release clone's layouts, beside the sign-off runs, in 4 min 24 s. The abstract check passes all 23 rules and ``handoff-abstract-bad`` failed as it must. The chain description matched ``doc/scan_chains.rst``, which commit db0831b wrote from a layout of the same inputs. Every hand-off SDC read cleanly, and the manifest lists 32 files. Against sign-off the slice's files read setup +19.5 ps (sign-off +22.3 ps) and hold +9.2 ps (+8.8 ps), and the top's +60.1 ps (+59.6 ps) and +12.2 ps (+11.9 ps). The top's files thus read setup 0.5 ps and hold 0.3 ps above sign-off, and the slice's hold 0.4 ps above it. The top's shift file reads its worst setup on a tck path, +1,649.5 ps against sign-off's +150.7 ps in shift. That gap was not traced (integration notes, Constraints).

Mutant survivors
----------------

The clock gating changed the RTL, and with it the mutant check's draw. The slice catches 25 of its 30 mutants (83.3%, against 85%) and the top 12 of its 20 control mutants (60%, against 70%), the same in the whole run and in ``make ci``. The locked testbench stays as it is in release 1.3, so no check was added, and both shortfalls stand in ``signoff/pending``. Each survivor was read against the RTL, the specification and the interface document. A short simulation of the unmutated RTL with a monitor counted the cycles in which each mutated term would differ, which shows whether a run reaches it, not whether the difference reaches a port.

Slice, u_slice0 (draw all, then control):

=====  ================================  ====================  ==========================================================================
No.    Line                              Class                 Check that would catch it
=====  ================================  ====================  ==========================================================================
1      pmsc_req_queue.sv:109             not reached           a scrub with the queue 24 deep in one group (test=errors), and an assertion that a kill by issue_behind names an older entry of the group
8      pmsc_mbist_engine.sv:52           equivalent            none: finish is read only while issuing, where advance is always 1
10     pmsc_clock_gate.sv:10             power only            none at the ports: the fast port's data gate is held open, and cmd_data keeps its own load condition
14     pmsc_req_queue.sv:107             not reached           a threshold move started by queue entry 23, and an assertion that mark_group sets move_wait_q for exactly the group's entries
20     pmsc_remap_cache.sv:232           equivalent            none: way 2's write data changes only in a lookup, with the write enable low
90     pmsc_remap_cache.sv:268           not reached           hits to a set just after installs with the write buffer full (test=reorder), and a scoreboard of each way's last write
91     pmsc_slice.sv:467                 not reached           a write with reserved bits to the filled member of a clean copy (test=errors), with one ERR and no metadata write expected
93     pmsc_slice.sv:514                 reached, not checked  three fetches into one set in consecutive cycles (test=moves), whose one-read-per-group count catches it
99     pmsc_req_queue.sv:255             not reached           19 or more queued requests with no fast credit (test=moves), and an assertion that an entry in flight waits on no credit
107    pmsc_move_ctrl.sv:234             equivalent            none: both slots then load the same grant, and both done flags set together
108    pmsc_remap_cache.sv:140           reached, not checked  an assertion that a drain writes each way only from a slot of that way, or a read-back of the drained groups in test=errors
=====  ================================  ====================  ==========================================================================

Top (draw all, then control):

=====  ================================  ====================  ==========================================================================
No.    Line                              Class                 Check that would catch it
=====  ================================  ====================  ==========================================================================
4      pmsc_req_queue.sv:250, slice 1    reached, excused      an assertion in the miss table that no two busy fetches hold the same group
15     pmsc_mbist_ctrl.sv:273            timing only           none at the ports: the same status word is sent again every 512 cycles
22     pmsc_ingress.sv:132               not reached           a stalled sweep item with a policy-off region in the traffic (test=mode_saturated), and an assertion that a stalled item keeps its region
90     pmsc_mbist_engine.sv:50, slice 1  not checked           a stuck bit in a middle row of a slice 1 way in test=mbist, whose fail bit must set
93     pmsc_slice.sv:585, slice 3        not reached           hits to the predicted victim right behind the miss that evicts it (test=moves)
94     pmsc_slice.sv:647, slice 3        not reached           first writes to clean copies while another group's fill installs, in slice 3 (test=moves)
96     pmsc_move_ctrl.sv:284, slice 2    equivalent            none: way is clocked by u_gate_capture, whose enable is the mutated condition
97     pmsc_remap_cache.sv:262, slice 2  equivalent            none: bypass_valid is clocked by u_gate_lookup, whose enable is lookup_valid
102    pmsc_cmd_port.sv:68, slice 2      reached, excused      slow credits returned in bursts under saturated slow hits (test=moves), with the slow command due within 8 cycles of two free credits
104    pmsc_sram_256x32.sv:26, slice 2   power only            none: it adds MBIST reads in the engine's tail, with the write enable low
107    pmsc_remap_cache.sv:262, slice 0  not reached           back-to-back hits to four groups of one slice 0 set (test=stream), with a scoreboard of each way's last write
=====  ================================  ====================  ==========================================================================

Three survivors come from the gating itself. Slice mutant 10 holds a gate open, which changes power only, and top mutants 96 and 97 change a load condition that their gate's enable repeats, so the register ignores it. Leaving out the survivors that are equivalent or change only power or timing, the slice would catch 25 of 27 mutants (92.6%) and the top 12 of 17 control mutants (70.6%). The check that would catch a gate held open is a gate activity monitor, such as ``tests/power/gate_monitor.sv``, with an assertion that each gate's enable is low in a cycle where none of its registers loads. The counts of not reached and reached are upper bounds where the monitor sampled a state before reset.

Before and after
----------------

=====================================  ======================  ======================
Figure, slice / top                    Release 1.2, release-4  Release 1.3, release-5
=====================================  ======================  ======================
power at TT, peak workload (e), mW     21.53 / 109.08          11.31 / 64.43
cell area, um²                         3,584 / 3,062           3,610 / 2,974
die, um                                122.04 x 81.00 /        unchanged
                                       297.756 x 186.84
utilization (target check)             54.7% / 51.7%           55.0% / 51.0%
setup / hold, slice, ps                +41.9 / +11.1           +22.3 / +8.8
setup / hold, top, ps                  +73.4 / +14.7           +59.6 / +11.9
flat setup / hold, ps                  +44.9 / +12.2           +35.1 / +9.2
core-clock skew, flat at SS, ps        34.3                    45.7
IR drop (e), slice / top VDD           0.14% / 1.47%           0.12% / 0.91%
hold buffers, all / top                1.57% / 5.50%           2.26% / 4.72%
mutants caught, slice                  27 of 30 (14 of 20)     25 of 30 (14 of 20)
mutants caught, top                    27 of 30 (14 of 20)     27 of 30 (12 of 20)
=====================================  ======================  ======================

The slice's setup fell from +41.9 to +22.3 ps. Its five worst paths at SS all start at input ports, whose budgets count from the mean clock arrival: mbist_start to the memory test engine's address (+22.3 ps), cfg_threshold to c7_move (+36.9 ps), stage_gnt to the move sequencer (+40.0 ps) and the two credit inputs. How the gated subtrees moved those flops against the mean arrival was not traced. The top's registers arrive about 45 ps earlier at the slow corner than in the first layout with gates, once the lifted macro gates no longer pulled the slices' views late. Neither outline changed, since both utilizations stay in their bands (55.0% against 54 +- 2 points, 51.0% against 52 +- 2 points), so no level was sized again.

Not checked, and weaknesses
---------------------------

* Crosstalk is not checked, and no pattern generator has been run, as in release 1.2.
* Every power and IR figure counts the SRAMs at their stated figures, which sign-off adds whatever a macro's activity. With the macros now clocked only on an access, the stated figure is 42% of the slice's power and an upper bound.
* The equivalence against the frozen RTL is a chain of three proofs. It covers function and MBIST after a reset with scan_en and test_mode at 0, not shift or capture. The top's proof against the frozen RTL compares nothing during the reset rounds, and only the slice has a bad case in the make target (a trial on the top found a dropped reset term, ``tools/README.rst``).
* The memory test engines, the staging read buffers and writer queues, the ingress and the slice's pipeline payload registers stay ungated (specification, section Clock gating).
* A gate held open, or a load condition that its gate's enable repeats, is invisible to the locked testbench (section Mutant survivors).
* The slice's rst_n now enters gate enables, whose clock pins the tree reaches early. Sign-off times it within its input budget of 600 ps. The top's flow report, which leaves the test_mode input free, shows test_mode to the slices' rst_n at -11.7 ps, a path that every sign-off mode holds constant.
* The weaknesses of release 1.2 that this release did not touch stand (``runs/release_4.rst``, Release notes).

RTL freeze
----------

The RTL freeze of commit 85f009b ended with the clock gating, which the power targets asked for. The RTL is not frozen again, because this run did not sign the release off, and the cure of the slice's RTL check may be to declare each gated entry's registers inside its generate block. The testbench stays locked to its copy at commit 34b523f, and the lock check passes at both levels.
