Release run 8 (release 1.4.1)
=============================

Release 1.4.1 is commit 9f9d3c8. It mends the top's TAP and MBIST controller and lays the top out again. The slice does not change, and its layout equals release 1.4's on every layer. The testbench is the locked copy of commit 34b523f. Against release-7 (commit d05195b, ``runs/release_7.rst``) it changes:

* The TAP updates its instruction and MBIST_CTRL's outputs at the falling tck edge in Update-IR and Update-DR, as IEEE 1149.1 gives (commit cfe4aec). A start therefore takes effect with tck stopped at 0 after that edge. Before, the request toggled at the rising edge that leaves Update-DR, so no run started until tck rose again.
* The TAP returns the level of the status toggle it has taken as an acknowledge, and the controller replaces a status word only when that acknowledge has come back, in place of holding each word for 512 clk cycles. The TAP's status synchronizer resets with the TAP. Before, a run changes the word at its start and at its end, so with no tck edge between the two sends the toggle returned to the level that the TAP had last seen and the end word was never taken: a failing run read 0x000001 after a passing one, and after trst_n during a run with tck stopped done never rose.
* CORE_READY no longer falls during an MBIST run, so core-side writes during a run get OKAY. A MODE_CMD write waits in the sweep engine until the run has ended, as the interface document says. Before, such writes got ERROR.
* The proofs against the frozen RTL take the RTL of commit 85f009b with these changes applied (``designs/frozen_rtl.patch``) as their reference, and the top's crossing entries name the acknowledge.
* New checks: ``tap-sim`` and ``tap-sim-rtl`` run eight TAP cases on the final netlists and on the RTL, and ``tap-sim-bad`` must see the RTL of release 1.4 fail seven of them. ``make signoff`` runs all three.
* The MBIST bench counts its figures from the falling tck edge in Update-DR.

The mend needs tck flops on the falling edge and a synchronizer on tck, and the spare groups hold only clk and hclk flops, so it could not be made as a metal-only ECO. The top was placed and routed again from its new synthesis, and no ECO script was written for it. The metal-only ECO planned for release 1.5 now starts from this release's fingerprint (``runs/fingerprints/release_8``).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of 9f9d3c8, with an empty HOME and an empty build folder. It built both levels from the RTL to GDS in 8 min, ran the sign-off command on the slice (48 min to its verdict) and then on the top, and then the project's own checks with their bad cases, 1 h 59 min in all. ``signoff run --release`` ran on each level in its own output folder beside the whole run, the slice with 3 threads and the top with 4. ``make handoff THREADS=8`` ran in the same clone once the layouts were built (run handoff-14). The clone stayed at 9f9d3c8 throughout.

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
   mbist-sim-gate-bad: PASS
   mbist-sim-slice: PASS
   mbist-sim-slice-bad: PASS
   mbist-sim-slice-gate-bad: PASS
   tap-sim: PASS
   tap-sim-rtl: PASS
   tap-sim-bad: PASS
   check-chains-bad: PASS
   xcheck: PASS
   xcheck-bad: PASS
   xcheck-gates: PASS
   xcheck-gates-bad: PASS
   scan-enable-timing: PASS
   scan-enable-timing-bad: PASS
   scan-macro-m4: PASS
   scan-macro-m4-bad: PASS
   fingerprint: PASS
   fingerprint-bad: PASS
   spare-coverage-slice: PASS
   spare-coverage-top: PASS
   spares-bad: PASS
   equiv-slice: PASS
   equiv-slice-bad: PASS
   equiv-top: PASS
   equiv-frozen-slice: PASS
   equiv-frozen-slice-bad: PASS
   equiv-frozen-top: PASS

``check-targets`` fails on the pending aspect row alone, as in release-7. ``check-floorplan-final`` fails on its utilization item (section Utilization of the top), so ``make signoff`` ended with an error.

``signoff run --release`` on the slice ended PASS after 78 min, with its record check passing:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pmsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the top ended PASS after 80 min, with its record check passing as well:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4787 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pmsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice
-----

The slice's layout equals release-7's on all 21 layers (section Fingerprints), and its sign-off figures are release-7's: setup +48.1 ps at SS and hold +9.3 ps at FF in every mode, skew 40.9 ps, drop 0.09%, power 11.60 mW at the peak workload.

Top
---

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 459 s
   PASS  slack        120 of 120 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 2825 s
   PASS  mutants      2 of 2 items passed, 3305 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pmsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The die is unchanged at 297.756 x 186.84 um. Setup is +89.4 ps and hold +13.3 ps over every mode and corner, the skew between the top's registers 56.4 ps and the clock slew 32.6 ps. The drop is 0.91% against the top's share of 1.9%. The unit draws 65.89 mW at the peak workload (target 81.8 mW), with each slice counted at its own run's 11.60 mW. The crossing check passes with the acknowledge listed among the synchronized toggles (``u_tap.tap_status_ack``) and the status word as a held word qualified by its synchronized toggle.

Synthesis gives the top 14,459 cells, 155 more than release 1.4's 14,304, although the mend removes 8 flops (3,463 registers). The extra cells come from a different mapping of the whole netlist, not from the TAP or the controller, whose cells stay within 8 of release 1.4's: 124 fewer OA331 and 47 fewer AO32, for example, and more of smaller cells. The sign-off cell area rose from 3,095 to 3,134 um², and the hold buffers of the top from 3.90% to 5.10% of its cell area (1,960 buffers, 159.7 um²). Which paths took the new hold buffers was not traced.

Utilization of the top
----------------------

The final layout's floorplan check fails one of its 20 items:

.. code-block:: text

   check_floorplan: FAIL utilization: 52.1% of 14539 um2 (cells 3217 um2, SRAMs 4365 um2), at most 52%

The target check reads the same 52.1% (7,582 of 14,539 um²) and passes it, because it holds the utilization to the specification's band of 52 +- 2 points, while the floorplan check reuses the flow's sizing target of 52% as a ceiling. Release 1.4's top read 51.9% under both. The placed layout reads 48.9% and passes. The two checks disagree on the rule, and the floorplan check was left as it is, so this is a listed miss of this release. No layout change was tried to bring the top under 52%, since the cells that moved it are the synthesis mapping and the hold buffers above, and no cause within the design was found that would justify one.

TAP and MBIST checks
--------------------

``tap-sim`` ran its eight cases on the final netlists in this run and passed, and ``tap-sim-rtl`` passed on the RTL. ``tap-sim-bad`` ran the same bench on the RTL of commit d031aed (release 1.4) and saw every case fail but the control case, as it must:

.. code-block:: text

   tap-sim: FAIL, 7 of 8 cases: update-fall, mode-cmd-in-run, fail-status-tck-stopped, trst-300-3ns, trst-900-13ns, trst-1500-23ns, status-tck-200khz
   tap-sim-bad: PASS, the RTL of d031aed fails the seven cases

On release 1.4's RTL the cases saw what the faults predict: no start with tck stopped after the falling edge in Update-DR, ERROR on the MODE_CMD and THRESHOLD writes during a run with STATUS 0x0, 0x000001 after the run with test_mode high, 0x000000 in 100 of 100 reads after each trst_n pulse, and the stale 0x1FFFFD after a good run with tck at 200 kHz. On the mended netlist:

===========================  ==============================================================
Case                         Result on the final netlist
===========================  ==============================================================
update-fall                  req_ready low 5 clk cycles after the falling edge, high after
                             2,574, with tck stopped; MBIST_STATUS 0x000001 afterwards
mode-cmd-no-run              control: the sweep of region 0x2C5 without a run
mode-cmd-in-run              OKAY, STATUS 0x1 during the run and 0x3 after the write, the
                             sweep after the run, all 512 groups in cache mode
fail-status-tck-stopped      0x1FFFFD after the run with test_mode high and tck stopped
trst-300-3ns, 900-13ns,      0x000001 in 100 of 100 reads after the pulse
1500-23ns
status-tck-200khz            0x000001 after a good run with tck at 200 kHz, following a
                             failing run
===========================  ==============================================================

The MBIST simulation on the final netlists gives, from the falling tck edge in Update-DR, req_ready low after 5 clk cycles and high after 2,574, done read after 3,146, and a pattern load of 267 (MBIST sequence). Release 1.4's figures (4, 2,574, 3,138 and 269) were counted from the rising edge that leaves Update-DR, half a tck period later, with the start also taken at that edge.

Equivalence
-----------

``equiv-frozen-top`` proves the top's final netlist equal to the patched reference, its last job in 101 s, and ``equiv-frozen-slice`` the slice's, whose files the patch does not touch. The patch applies to commit 85f009b's RTL, and its result differs from the mended gated RTL only in the clock gates (compared file by file before it was committed). ``equiv-top`` and the sign-off command's own RTL check compare the netlist with the mended RTL.

Mutants
-------

The top catches 26 of 30 and 14 of 20 control mutants, both at the bar (the slice's draw and score are release-7's, 28 of 30 and 15 of 20). Every survivor's place and mutation stand among the survivors classified in ``runs/release_5.rst`` and ``runs/release_7.rst`` (the line numbers of the remap cache moved with commit d031aed), but survivor 15 (``pmsc_mbist_ctrl.sv:273``, status_fresh inverted) now sits in the acknowledged sender. Inverted, the flag makes the sender send the same word again after every acknowledge, and drop the one send after a reset when the status is zero, where the TAP also reads zero. The TAP then takes identical words, so nothing changes at the ports; it costs only clock and toggle power. The control score fell from 15 to 14 of 20. Release-7's control draw and its survivors were not kept, so which control mutant is new was not established. One control mutant was set aside by the sign-off command's rule and redrawn (96).

Fingerprints
------------

``make fingerprint`` recorded both levels' final layouts (``runs/fingerprints/release_8``, generated files). Against release-7's record the slice is the same on all 21 layers, and the top differs in the base layers (59,165 instances against 58,590) and in M1 to M7 with their vias, while V7, M8, V8 and M9 are the same. A development build of commit 7f3553f at THREADS=8 in another worktree (run dev-8), whose layout stage inputs equal the release commit's, equals the release run's fingerprint on every layer of both levels. No second clone of 9f9d3c8 was built.

Flat timing
-----------

Flat timing passes in all five modes at both corners: setup +43.5 ps, hold +9.7 ps at FF and +30.8 ps at SS, and core-clock skew 45.1 ps at SS and 43.0 ps at FF. The worst setup paths are release-7's, the request queue's issue index into its flight record in all four slices (+43.5 ps). The flat check still times both levels on the router's parasitics.

Hand-off
--------

``make handoff THREADS=8`` ran in the release clone once the layouts were built (run handoff-14). The abstract check passes its 23 rules and ``handoff-abstract-bad`` failed as it must. The chain description matches the committed one. Every hand-off SDC read cleanly, and the manifest lists 32 files. Against the sign-off of this run:

===================================  ==================  ==================
Files                                Sign-off, ps        Run handoff-14, ps
===================================  ==================  ==================
pmsc_slice func, capture, mbist      +48.1 / +9.3        +47.6 / +9.3
pmsc_slice shift                     +5,760.8 / +9.3     +5,761.0 / +9.3
pmsc_top func, capture, mbist, jtag  +89.4 / +13.3       +89.5 / +13.3
pmsc_top shift                       +163.7 / +13.3      +163.6 / +13.3
===================================  ==================  ==================

The top's functional files read setup 0.1 ps and the slice's shift file 0.2 ps above sign-off.

Development runs
----------------

* so-top-mut: ``signoff run --only design,bench,coverage,mutants`` on the mended RTL before any layout, which gave the same survivors as the release run.
* so-top-dev: a whole top sign-off on the first development layout. Its DRC check ended with an error, because a second make in the same build folder rebuilt the top underneath it and removed the GDS for a while; its other checks passed, with levels and record failing as they must without a slice run. Its result is not used.
* dev-8: the development build of both levels at THREADS=8 from which the chain description of commit 9f9d3c8 was written, and whose fingerprints equal the release run's.

Before and after
----------------

=====================================  ======================  ========================
Figure, slice / top                    Release 1.4, release-7  Release 1.4.1, release-8
=====================================  ======================  ========================
cells, four slices and top             119,996                 120,512
cells, top synthesis                   14,304                  14,459
cell area (sign-off), um²              3,687 / 3,095           3,687 / 3,134
utilization (target check)             55.8% / 51.9%           55.8% / 52.1%
power at TT, peak workload (e), mW     11.60 / 65.88           11.60 / 65.89
setup / hold, slice, ps                +48.1 / +9.3            +48.1 / +9.3
setup / hold, top, ps                  +63.8 / +15.6           +89.4 / +13.3
flat setup / hold, ps                  +43.4 / +9.6            +43.5 / +9.7
core-clock skew, flat, SS / FF, ps     56.5 / 43.8             45.1 / 43.0
IR drop (e), slice / top VDD           0.09% / 0.91%           0.09% / 0.91%
hold buffers, all / top                1.94% / 3.90%           2.16% / 5.10%
SLVT, all cells                        2.0%                    1.6%
chains / scan wiring, top              0.24% / 4.10%           0.20% / 4.07%
mutants caught, top                    26 of 30 (15 of 20)     26 of 30 (14 of 20)
=====================================  ======================  ========================

Not checked, and weaknesses
---------------------------

* The final layout's floorplan check fails its utilization item at 52.1% (section Utilization of the top).
* The top's control mutant score is at its bar, and which control mutant is new against release-7 is not known (section Mutants).
* After tck restarts from a stop, MBIST_STATUS can show the word from before the stop for up to six rising tck edges. An instruction load takes ten, so a read by the MBIST sequence never sees it, but a capture sooner would.
* The MBIST engine counts a failure only when a read differs from the expected value, so unknown read data sets no fail bit in the RTL simulation. A run with test_mode high straight after reset reads 0x07FFFD there, because both staging memories were never written; the TAP bench therefore runs its test_mode cases after a good run. The netlist simulations start from unknown state as well, and their cases follow the same order.
* The instruction register's update at the falling edge in Update-IR cannot be seen at the ports, and no case checks it.
* The extra hold buffers of the new top were not traced to their paths.
* The weaknesses of release 1.4 that this release did not touch stand (``runs/release_7.rst``, Not checked, and weaknesses).
