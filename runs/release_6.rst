Release run 6 (release 1.3)
===========================

Release 1.3 is commit 3d37a5a. The release run built commit fc3d985, whose files differ from 3d37a5a only in the chain description (``doc/scan_chains.rst``), which 3d37a5a wrote again from this run's top layout. Release 1.3 gates the core clock of the register groups that load under one enable, and the clock pin of every SRAM on its chip enable, to recover power (specification, section Clock gating). Against release-5 (commit 66eda1e, ``runs/release_5.rst``) it changes three things:

* Each gated array entry's registers are declared inside the entry's generate block and drive the array element (commit d031aed): the request queue's payloads, the write buffer's slots and the miss table's fetches. Release-5's sign-off RTL check read each such array as one memory with write ports on different clocks, which its memory mapping refuses, and ended with an error. No flop is added; in this run the locked bench passes at both levels, and the frozen-RTL chain proves each level's final netlist equal to the RTL of 85f009b under the chain's conditions (section Equivalence against the frozen RTL).
* The frozen-RTL chain's gate-cell copy takes the array element's name for each such register (commit 50890b9, ``tools/README.rst``, section Equivalence with the frozen RTL), since without it the rtl job found no partner for those registers and had no answer (run eq-frozen-3).
* The pending rows of the slice's RTL check, both mutant checks and the top's levels check are removed (commit fc3d985). The new RTL changed the mutant draw, and both levels' mutant checks pass on it.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of fc3d985, with an empty HOME and an empty build folder. It built both levels from the RTL to GDS, ran the sign-off command on the slice and then on the top, and then the project's own checks with their bad cases. It took 3 h 3 min on 8 threads, the sign-off runs on 4. ``signoff run --release`` ran on each level in its own output folder beside the whole run, with 3 threads. ``make handoff THREADS=8`` ran in the same clone: its first start failed its chain test, since the committed chain description still named the registers of release-5; after 3d37a5a was checked out in the clone it passed (run handoff-8). Near the end of the own checks the clone was moved on to f6c0a2f, which changes only the floorplan check's chain trace (section Own checks), so the three frozen-RTL jobs and ``equiv-slice-bad`` and ``equiv-top`` ran at that commit; neither move changed a file that a layout stage, the sign-off command or an equivalence job reads.

One earlier start, at commit d031aed, was stopped in the slice's sign-off. Its RTL check and both levels' mutant checks (run with ``--only mutants`` beside it) passed, so the pending rows of those checks would have failed the run, as the sign-off command fails a row under which nothing fails.

The verdicts:

.. code-block:: text

   pmsc_slice: SIGNOFF PASS pmsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pmsc_top: SIGNOFF PASS pmsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: PASS
   check-targets: FAIL
   check-floorplan: PASS
   check-floorplan-final: FAIL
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

``check-floorplan-final`` failed in the run on its chain trace alone and passed after the fix (section Own checks); ``check-targets`` fails on the pending aspect row alone. ``make signoff`` therefore ended with an error (make: Error 1 on its last step).

``signoff run --release`` on the slice ended PASS after 86 min beside the whole run, with its record check passing, so the figures lie within 2% of those that the whole run wrote to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pmsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the top ended PASS after 117 min beside the whole run, with its record check passing as well:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 7001 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pmsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice
-----

The slice's whole run passes every check, among them the RTL check, equivalence, mutants, gate-level simulation, crossings, DRC, LVS, slack, clocks and IR:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 4008 s
   SIGNOFF PASS pmsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die is unchanged at 122.04 x 81.00 um (9,885 um²). Setup is +36.8 ps at SS and hold +9.2 ps at FF, the skew between the slice's registers 30.0 ps and the clock slew 28.3 ps. The drop is 0.11% against the slice's share of 0.5%. The power at the peak workload is 11.31 mW, within the target of 16.1 mW. Line coverage is 99.4% and branch coverage 96.3%.

Top
---

The top's whole run passes every check, its levels check on the slice's whole run of the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4924 s
   PASS  mutants      2 of 2 items passed, 5486 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pmsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The die is unchanged at 297.756 x 186.84 um (55,633 um²). Setup is +51.1 ps and hold +12.5 ps over every mode and corner, the skew between the top's registers 30.7 ps and the clock slew 28.4 ps. The drop is 0.91% against the top's share of 1.9%. The unit draws 64.37 mW at the peak workload, within the target of 81.8 mW, with each slice counted at its own run's 11.31 mW. Line coverage is 99.4% and branch coverage 94.8%. The top's flow reports of this build show no negative slack (final +60.1 / +8.9 ps, ECO +60.1 / +12.9 ps), where release-5's ECO report showed -11.7 ps from test_mode to the slices' rst_n.

Own checks
----------

Flat timing passes in all five modes at both corners: setup +25.0 ps, hold +9.3 ps and core-clock skew 49.9 ps at SS and 38.3 ps at FF. The target check fails on the top's aspect ratio alone, which the pending list holds, and passes the rest: utilization 54.9% and 50.7%, SLVT 2.4% of all cells, hold buffers 2.19% of all cell area (3.25% at the top), chains of 2,546 to 2,552 flops (0.24%) and scan wiring 4.24% at the top and 4.12% in the slice. Scan shift, MBIST, the four-state reset checks with the gate checks, the scan_en timing and the via scan pass, and each bad case fails as it must. The floorplan check passes on the placed top.

The floorplan check on the final top (``check-floorplan-final``) failed in the run on its two chain items, and passed every other item. Timing repair had put a clock inverter of the kit (``CKINVDCx20``, instance rebuffer7060) on the path from scan_in[6], and the check's trace followed only BUF, INV and HB cells, so it stopped there (chain 6 after no flop, chain 0 after 165 flops and three slices). The target check, which traces the chains in its own way, found all eight complete. Commit f6c0a2f lets the trace pass CKINVDC cells. ``make check-floorplan-final THREADS=8`` then ran again in the release clone, at that commit and on the same layout: it passes all 20 items, with chains of 330 to 332 top flops through four slices each (run floorplan-final-2). No bad case with a broken chain was run for the trace.

Equivalence against the frozen RTL
----------------------------------

Each level's final netlist is shown equal to the RTL of commit 85f009b by a chain of three proofs (specification, section Clock gating; ``tools/README.rst``): the final netlist against the gated RTL with the synthesis hints, the gated RTL against a copy of itself in plain gate cells whose block registers take their array elements' names, and that copy against the frozen RTL from a reset, with scan_en and test_mode at 0 and each gate read as an enable.

In this run ``equiv-frozen-slice`` passed in about a minute (16, 10 and 25 s for its three proofs) and ``equiv-frozen-top`` in about two and a half (6, 22 and 116 s). ``equiv-frozen-slice-bad`` found the command port gate that lost its reset term both in its netlist (49 s) and in its RTL (115 s), at the command ports' data, as it must. ``equiv-slice``, ``equiv-slice-bad`` and ``equiv-top``, the proofs of each netlist against its own RTL, pass as well, and so does the sign-off command's own RTL check at both levels.

Hand-off
--------

``make handoff THREADS=8`` first ran beside the sign-off runs, and failed its chain test: the committed chain description still named the queue's payload registers as release-5 did (``payload_q[i]``, now ``g_entry[i].payload_r``). Commit 3d37a5a wrote the description from this run's layout (``make scan-chains-doc``, the top's ``scan_chains.rst`` of this build), the clone was moved to it, and ``make handoff THREADS=8`` ran again on the same layouts in 3 min 30 s (run handoff-8). The abstract check passes all 23 rules and ``handoff-abstract-bad`` failed as it must. The chain description matches. Every hand-off SDC read cleanly, and the manifest lists 32 files. Against sign-off the slice's files read setup +25.0 ps (sign-off +36.8 ps) and hold +10.5 ps (+9.2 ps), and the top's +60.1 ps (+51.1 ps) and +12.9 ps (+12.5 ps). The top's files thus read setup 9.0 ps and hold 0.4 ps above sign-off, and the slice's hold 1.3 ps above it; why the top's setup gap grew from 0.5 ps in handoff-7 was not traced. The top's shift file reads its worst setup on a tck path, +1,650.2 ps against sign-off's +212.1 ps in shift, not traced either (integration notes, Constraints).

Mutant survivors
----------------

The new RTL changed the mutant check's draw again. The slice catches 28 of its 30 mutants (93.3%, against 85%) and 15 of its 20 control mutants (75%, against 70%); the top catches 26 of its 30 mutants (86.7%) and 15 of its 20 control mutants (75%). Both checks pass, and the locked testbench stays as it is. The sign-off command's reader no longer leaves a memory cell in the slice, so its prover now tries survivors for equivalence: in the slice 2 of the first draw and 1 of the control draw proved equivalent, at the top 1 and 2. It also set aside by its rule, without proof, mutants that change only a RAM's idle pins, unused reads or order of words, or scan mode, and drew others in their place (slice 20 and 108, top 96 and 104).

Every slice survivor is a mutation that survived in release-5 under another number, with the same text (the lines of ``pmsc_remap_cache.sv`` below its write buffer slots moved down by nine). Their classes and the checks that would catch them are those given in ``runs/release_5.rst``, section Mutant survivors, and were not read again:

=====  ================================  ===========  =============================================
No.    Line                              release-5    Mutation
=====  ================================  ===========  =============================================
1      pmsc_req_queue.sv:109             1            issue_onehot[22] stuck at 1 in issue_older
15     pmsc_req_queue.sv:107             14           bit 2 of same_q[i] inverted in event_same
91     pmsc_remap_cache.sv:277           90           way compare stuck at 0 in bypass_data
92     pmsc_slice.sv:467                 91           'hit & ~illegal' stuck at 1 in dirty_set
94     pmsc_slice.sv:514                 93           victim way compare inverted in c7_victim_locked
100    pmsc_req_queue.sv:255             99           issue condition stuck at 0 in fast_wait_q
110    pmsc_remap_cache.sv:140           108          way compare stuck at 1 in drain_index
=====  ================================  ===========  =============================================

At the top, eight of the nine survivors survived in release-5 with the same text (run record of release-5, section Mutant survivors): 5 (release-5's 4), 15, 22, 90, 93, 94, 102 and 107 (line 262 there, 271 now). Their classes and checks stand there and were not read again. Survivor 2 is new: bit 1 of fetch 1's victim way in slice 2's miss table (``u_slice2.u_miss.g_fetch[1].way_r[1]``) stuck at 1, which would install a fill of that fetch into way 2 or 3 in place of way 0 or 1. It was not classified in this run; a scoreboard of each way's last install, or a read-back of every group that a fill installed, would be the check to try.

Before and after
----------------

=====================================  ======================  ======================
Figure, slice / top                    Release 1.2, release-4  Release 1.3, release-6
=====================================  ======================  ======================
power at TT, peak workload (e), mW     21.53 / 109.08          11.31 / 64.37
cell area, um²                         3,584 / 3,062           3,600 / 2,918
die, um                                122.04 x 81.00 /        unchanged
                                       297.756 x 186.84
utilization (target check)             54.7% / 51.7%           54.9% / 50.7%
setup / hold, slice, ps                +41.9 / +11.1           +36.8 / +9.2
setup / hold, top, ps                  +73.4 / +14.7           +51.1 / +12.5
flat setup / hold, ps                  +44.9 / +12.2           +25.0 / +9.3
core-clock skew, flat at SS, ps        34.3                    49.9
IR drop (e), slice / top VDD           0.14% / 1.47%           0.11% / 0.91%
hold buffers, all / top                1.57% / 5.50%           2.19% / 3.25%
mutants caught, slice                  27 of 30 (14 of 20)     28 of 30 (15 of 20)
mutants caught, top                    27 of 30 (14 of 20)     26 of 30 (15 of 20)
=====================================  ======================  ======================

Each release's mutant figures come from its own draw, since the draw follows the RTL. The slice's power is the same as in release-5 (11.31 mW), so the breakdown after gating in ``runs/power_gating.rst`` (runs power-2, idle-2 and gates-2, on release-5's layouts) was not measured again. Flat setup fell from +35.1 ps in release-5 to +25.0 ps; the slice's own setup rose from +22.3 to +36.8 ps and the top's fell from +59.6 to +51.1 ps. The paths behind those moves were not traced. Neither outline changed, since both utilizations stay in their bands, so no level was sized again.

Not checked, and weaknesses
---------------------------

* Crosstalk is not checked, and no pattern generator has been run, as in release 1.2.
* Every power and IR figure counts the SRAMs at their stated figures, which sign-off adds whatever a macro's activity. With the macros clocked only on an access, the stated figure is an upper bound.
* The equivalence against the frozen RTL is a chain of three proofs. It covers function and MBIST after a reset with scan_en and test_mode at 0, not shift or capture. The top's proof against the frozen RTL compares nothing during the reset rounds, and only the slice has a bad case in the make target.
* The memory test engines, the staging read buffers and writer queues, the ingress and the slice's pipeline payload registers stay ungated (specification, section Clock gating).
* A gate held open, or a load condition that its gate's enable repeats, is invisible to the locked testbench (``runs/release_5.rst``, section Mutant survivors). The survivors of this draw were not classified again.
* The slice's rst_n enters gate enables, whose clock pins the tree reaches early. Sign-off times it within its input budget. The top's flow report, which leaves the test_mode input free, shows a negative slack from test_mode to the slices' rst_n, a path that every sign-off mode holds constant.
* The top's shift hand-off SDC reads setup far above sign-off on a tck path (integration notes, Constraints), not traced.
* Each of the four tests extended to the gates was to fail once on a gate whose test enable is tied low. Scan shift and the scan_en timing check have that bad case. The four-state reset check runs with scan_en at 0, where a tied test enable changes nothing, so its bad case holds one gate's enable off through the reset instead. MBIST on the final netlists runs through the SRAMs' clock gates, but no bad case of it acts on a gate: its bad cases are a stuck macro bit and a macro written in test mode.
* The weaknesses of release 1.2 that this release did not touch stand (``runs/release_4.rst``, Release notes).

RTL freeze
----------

The RTL freeze of commit 85f009b ended with the clock gating, which the power targets asked for. Release 1.3 is signed off at both levels in this run, so the RTL is frozen again at commit d031aed, the last commit that changed ``rtl/``; release 1.3 (3d37a5a) holds the same RTL. The testbench stays locked to its copy at commit 34b523f, and the lock check passes at both levels.
