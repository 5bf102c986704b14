Release run 2 (release 1.0)
===========================

Release 1.0 is commit 9e8bec4. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of it (RTL of commit 85f009b), with an empty HOME and an empty build folder. It built both levels from the RTL to GDS, ran the sign-off command on the slice and then on the top, and then the project's own checks with their bad cases. It took 2 h 29 min on 8 threads, the sign-off runs on 4. ``signoff run --release`` then ran on each level in its own output folder, the slice's beside the top's whole run and the top's beside it as well, with 4 and 3 threads, and ``make handoff THREADS=8`` wrote the hand-off folder from the same build. The verdicts:

.. code-block:: text

   pmsc_slice: SIGNOFF PASS pmsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pmsc_top: SIGNOFF FAIL pmsc_top (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: PASS
   check-targets: FAIL
   check-floorplan: PASS
   scan-sim-slice: PASS
   scan-sim-top: PASS
   scan-sim-bad: PASS
   mbist-sim: PASS
   mbist-sim-bad: PASS
   mbist-sim-leak: PASS
   mbist-sim-slice: PASS
   mbist-sim-slice-bad: PASS
   xcheck: PASS
   xcheck-bad: PASS
   scan-enable-timing: PASS
   scan-enable-timing-bad: PASS

Three earlier starts of this run were stopped or failed, and each led to a fix before the next:

* commit de4b5d5, stopped during the build: the slice's whole run on slice-5 (commit a066c79) had failed the clock check at the typical corner (77.7 ps of slew against 60 ps on 26 pins), because two way macros hung on one leaf. Commit 22c3e3f gives each macro a leaf of its own (52.3 ps in this run).
* commit 22c3e3f, stopped during the slice's sign-off run, so that the testbench of the hit latency rule and the slice's mutant checks (27 of 30) could be in the release.
* commit 4068f8b, failed in the top's finish stage: detailed routing left 16 violations, and extraction stopped on 12 nets that touched another net's metal. Commit 9e8bec4 reroutes the marked nets after detailed routing; in this run that took 11 reported violations to none in one round.

Slice
-----

The slice is signed off, in the whole run and in its release run. It passes every check, among them slack in all four modes at three corners (setup +47.3 ps at SS, hold +7.4 ps at FF), clocks (slew 52.3 ps, skew 22.4 ps), IR drop (0.076%), DRC, LVS, equivalence, gate-level simulation, coverage (99.4% of lines, 99.1% of branches), mutants (27 of 30, control 14 of 20) and the outline goal (9,885 um² against 9,900).

Top
---

The top fails one check, clocks, and its outline goal is open. Its other 27 checks pass, among them slack in all five modes at three corners (setup +17.2 ps at SS, hold +10.2 ps at FF), electrical limits, IR drop, DRC, LVS, equivalence, rtl, crossings, gate-level simulation, coverage (99.4% of lines, 97.8% of branches), mutants (27 of 30, control 14 of 20) and levels, which now passes since the slice is signed off.

.. code-block:: text

   FAIL  clocks       50 of 55 items passed
           fail slew/func/TT: 60.374 ps (at most 60), u_mbist_ctrl.u_mode_table.read_data[215]$_DFFE_PP_/CLK; 1 of 3514 pins over
           (the same in shift, capture, mbist and jtag)
   OPEN  goals        2 of 3 items passed
           fail die_area_um2: 56847 (at most 55650)
   PASS  ir           drop VDD 1.51 %, VSS 1.42 % (at most 1.9), with the slices at 21.54 mW from their own run
   PASS  drc          3 of 3 items passed

The clock slew miss is 0.374 ps on one pin. The leaf that feeds the mode table's read register reaches about 85 ps at the slow corner, where the flow times, and 60.4 ps at the typical corner, where the limit is set. Neither the tree builder nor the ECO stage bounds clock slew at the typical corner, so the leaves beside the mode table and the staging buffers sit close to it. The fix, a bound on the tree's leaf slew with margin for the typical corner, was not made in this run, and the item stands in the pending list.

The DRC check passes, so the M4 markers of release-1 are gone in the windows that it ran. The outline goal is open, as ``runs/top_outline.rst`` explains.

Own checks
----------

Flat timing passes in all five modes at both corners (setup +17.4 ps, hold +10.1 ps, core-clock skew 39.9 ps at SS and 32.3 ps at FF). The target check fails on the top's utilization (47.7% against 52 +- 2 points) and aspect ratio (1.59 against 4:3), and passes the rest: SLVT 2.6% of all cells, hold buffers 0.72% of all cell area (top 1.80%), chains of 2,640 to 2,646 flops (0.23%) and scan wiring 4.46% of the routed wire. The floorplan check passes (channels 9.96 and 10.00 um, nothing in the keep-out). Scan shift passes through every chain at both levels, MBIST with the pattern load passes at both levels, the four-state reset check and the scan_en timing pass, and each bad case fails as it must.

``make handoff THREADS=8`` then ran on the same build after the chain description was committed from it (commit 3edd7da): it took 8 min 29 s, every hand-off SDC read cleanly in the timer, and the manifest lists 32 files. ``signoff run --release`` on the slice gave SIGNOFF PASS (29 passed). ``signoff run --release`` on the top gave SIGNOFF FAIL (28 passed; failed: clocks, goals): the same clock slew miss, and the outline goal, which a release run does not take as open. Its DRC check took 90 min beside the whole run.

Figures
-------

====================================  ==================  ==================
Figure                                pmsc_slice          pmsc_top
====================================  ==================  ==================
die, um                               122.04 x 81.00      300.78 x 189.00
die area, um²                         9,885               56,847
setup / hold, ps                      +47.3 / +7.4        +17.2 / +10.2
clock skew / worst clock slew         22.4 ps / 52.3 ps   39.3 ps / 60.4 ps
power at TT, peak workload (est.)     21.5 mW             109.1 mW
IR drop, worst rail (est.)            0.076%              1.51%
placed cells (without taps, fill)     23,727              21,183
synthesized cells                     21,725              14,314
mutants, all / control                27 of 30 / 14/20    27 of 30 / 14/20
====================================  ==================  ==================

The four slices and the top hold 116,091 placed cells without taps and fill (126,184 with taps, 285,183 with taps and fill) and 19 SRAMs. The figures are recorded in ``runs/signoff.csv``.

What was not run or not checked
-------------------------------

* Crosstalk and noise are not analysed on either level.
* The SRAMs are empty cells in the GDS, so DRC and LVS take them as their LEF pins, and every SRAM power and timing figure is an estimate.
* The DRC check samples windows of the top's die, so a clean result covers only the windows it ran.
