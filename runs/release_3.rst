Release run 3 (release 1.1)
===========================

Release 1.1 is commit bde51c9. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of it (RTL of commit 85f009b), with an empty HOME and an empty build folder. It built both levels from the RTL to GDS, ran the sign-off command on the slice and then on the top, and then the project's own checks with their bad cases. It took 2 h 30 min on 8 threads, the sign-off runs on 4. ``signoff run --release`` ran on each level in its own output folder, beside the whole run, with 3 threads. The release differs from release 1.0 (run release-2, ``runs/release_2.rst``) by the top's clock leaf sizing (``runs/top_clock_slew.rst``), the removed pending row of the clock slew, and records. The verdicts:

.. code-block:: text

   pmsc_slice: SIGNOFF PASS pmsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pmsc_top: SIGNOFF OPEN pmsc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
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

Slice
-----

The slice is signed off again, in the whole run and in its release run (``SIGNOFF PASS pmsc_slice: 29 passed``). Its layout is the same as in release-2, file for file, so its figures are unchanged: setup +47.3 ps at SS, hold +7.4 ps at FF, clock slew 52.3 ps, IR drop 0.076%, mutants 27 of 30 (control 14 of 20), and a die of 9,885 um² within the goal of 9,900 um².

Top
---

Every check of the top passes, and only the outline goal is open, which the pending list names. The clocks check that failed in release-2 passes in every mode and corner:

.. code-block:: text

   PASS  clocks       55 of 55 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  ir           2 of 2 items passed, 1506 s
   PASS  mutants      2 of 2 items passed, 4681 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 56847 (at most 55650) [open: ...]

The worst clock pin reads 45.47 ps of slew at the typical corner, against 60.374 ps in release-2, and the skew of the clk port registers is 10.7 ps at SS against 22.7 ps. The outline is unchanged, since the three kinds of attempt of ``runs/top_outline.rst`` (strip heights, M8 for the crossing wires, and a narrowed east column) all missed the goal.

``signoff run --release`` on the top gave SIGNOFF FAIL with 29 checks passed and the outline goal failed, since a release run takes nothing as open:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL pmsc_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Its DRC check took 89 min and its mutant check 105 min beside the whole run.

Own checks
----------

Flat timing passes in all five modes at both corners (setup +34.6 ps, hold +10.9 ps, core-clock skew 38.0 ps at SS and 28.3 ps at FF). The target check fails on the top's utilization (47.8% against 52 +- 2 points) and aspect ratio (1.59 against 4:3), and passes the rest: SLVT 1.9% of all cells, hold buffers 0.85% of all cell area (top 2.57%), chains of 2,640 to 2,646 flops (0.23%) and scan wiring 4.41% of the routed wire. The floorplan check passes. Scan shift passes through every chain at both levels, MBIST with the pattern load passes at both levels, the four-state reset check and the scan_en timing pass, and each bad case fails as it must.

Hand-off
--------

``make handoff THREADS=8`` ran as run handoff-3 in a clean clone of commit d03dc84, with the release build copied in. That commit changes the hand-off check's timer and the slice's clock arrivals in the hand-off SDCs, and the tools' settings among its stamps, so both layouts were built again. They came out identical to release-3's (the same checksums of the final DEF, netlist and SPEF of both levels), and the chain description matched ``doc/scan_chains.rst``. It took 12 min. Every hand-off SDC read cleanly in the router's timer, ``make handoff-check-bad`` failed as it must, and the manifest lists 32 files. The slice's files read +31.6 ps of setup and +9.3 ps of hold, where release-2's read +6.5 ps and -1.1 ps.

Figures
-------

====================================  ==================  ==================
Figure                                pmsc_slice          pmsc_top
====================================  ==================  ==================
die, um                               122.04 x 81.00      300.78 x 189.00
die area, um²                         9,885               56,847
setup / hold, ps                      +47.3 / +7.4        +51.9 / +10.7
clk port skew (SS) / clock slew (TT)  18.0 ps / 52.3 ps   10.7 ps / 45.5 ps
power at TT, peak workload (est.)     21.5 mW             109.0 mW
IR drop, worst rail (est.)            0.076%              1.51%
placed cells (without taps, fill)     23,727              21,392
synthesized cells                     21,725              14,314
mutants, all / control                27 of 30 / 14/20    27 of 30 / 14/20
====================================  ==================  ==================

The skew is that of the clk port registers at SS, and the slew is the worst clock pin's at TT, both from the clocks check. The four slices and the top hold 116,300 placed cells without taps and fill (126,393 with taps, 285,885 with taps and fill) and 19 SRAMs, counted in the final DEF files. The figures are recorded in ``runs/signoff.csv``.
