Release run 4 (release 1.2)
===========================

Release 1.2 is commit 47983fe. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of it (RTL of commit 85f009b), with an empty HOME and an empty build folder. It built both levels from the RTL to GDS, ran the sign-off command on the slice and then on the top, and then the project's own checks with their bad cases. It took 2 h 31 min on 8 threads, the sign-off runs on 4. ``signoff run --release`` ran on each level in its own output folder, beside the whole run, with 3 threads, and ``make handoff THREADS=8`` ran in the same clone after the layouts were built (run handoff-4). The release differs from release 1.1 (run release-3, ``runs/release_3.rst``) by the floorplan of attempt G (``runs/top_outline.rst``): a slice notch of 16.6 um, 7 um channels, a south strip of 7.56 um, soft blockages west of the column and the ingress pins further east. It also runs the macro via hook at the top, and adds the keep-out checks, the open abstract and the via scan. The verdicts:

.. code-block:: text

   pmsc_slice: SIGNOFF PASS pmsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pmsc_top: SIGNOFF PASS pmsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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
   scan-enable-timing: PASS
   scan-enable-timing-bad: PASS
   scan-macro-m4: PASS
   scan-macro-m4-bad: PASS

Slice
-----

The slice is signed off in the whole run and in its release run (``SIGNOFF PASS pmsc_slice: 29 passed``). Its die is unchanged at 122.04 x 81.00 um (9,885 um²). The larger notch moves the way macros 1.6 um west and takes the south end of one M5 strap pair over way 3 (review row R27), and the drop rises from 0.076% to 0.14% on VDD and 0.13% on VSS, within the slice's share of 0.5%. Setup is +41.9 ps at SS and hold +11.1 ps at FF, the clock slew 52.3 ps, and 27 of 30 mutants are caught (control 14 of 20).

Top
---

Every check of the top passes, the outline goal among them, and the pending list holds no row for it:

.. code-block:: text

   PASS  slack        120 of 120 items passed, 1390 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  clocks       55 of 55 items passed, 2519 s
   PASS  drc          3 of 3 items passed, 3778 s
   PASS  mutants      2 of 2 items passed, 4293 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pmsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The die is 297.756 x 186.84 um (55,633 um²) against the goal of 55,650 um². Setup is +73.4 ps and hold +14.7 ps over every mode and corner, the worst clock pin reads 34.6 ps of slew, and the clk port registers' skew is 19.7 ps. The bumps stand on the same 50 um grid as in release-3, and ``make top-bumps`` gives the same 144 feed points for the new outline, so the sign-off configuration's sources are unchanged. The drop is 1.47% on VDD and 1.42% on VSS against the top's share of 1.9%. Mutants: 27 of 30 (control 14 of 20). The DRC check ended 63 min and the mutant check 72 min after the top's run began.

``signoff run --release`` on the top gave SIGNOFF PASS as well, with the record check among its 30:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pmsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its DRC check ended 79 min and its mutant check 92 min after its start, beside the whole run.

Own checks
----------

Flat timing passes in all five modes at both corners (setup +44.9 ps, hold +12.2 ps, core-clock skew 34.3 ps at SS and 33.9 ps at FF). The target check fails on the top's aspect ratio alone (1.59 against 4:3), which the pending list holds with its derivation, and passes the rest, the top's utilization among them (51.7% against 52 +- 2 points). The floorplan check passes on the placed and on the final top, with the span of the keep-out at 40.184 and 40.200 um, and the slice's GDS holds no cell, wire or via in its part of the square. The via scan finds no full-height via metal on any macro's M4 bars at either level. Scan shift, MBIST with the pattern load, the four-state reset check and the scan_en timing pass, and each bad case fails as it must.

Hand-off
--------

``make handoff THREADS=8`` ran as run handoff-4 in the release clone on its layouts, after the build and beside the sign-off runs. The slow session found the keep-out at (106.636, 73.140) to (146.636, 113.140) um, the abstract opened on M1 to M7 passes all 23 rules of its check, and ``handoff-abstract-bad`` failed as it must. The chain description matched ``doc/scan_chains.rst``. Every hand-off SDC read cleanly in the router's timer (slice +39.1 ps of setup and +11.6 ps of hold, top +51.8 ps and +5.6 ps), and the manifest lists 32 files. ``make handoff-spread`` then compared the slice's models with the flat timing of its layout in OpenROAD's sta: with the 5% cell derate the models are nowhere more than 0.6 ps optimistic (integration notes, Timing models).

Figures
-------

====================================  ==================  ==================
Figure                                pmsc_slice          pmsc_top
====================================  ==================  ==================
die, um                               122.04 x 81.00      297.756 x 186.84
die area, um²                         9,885               55,633
utilization (target check)            54.7%               51.7%
setup / hold, ps                      +41.9 / +11.1       +73.4 / +14.7
clk port skew (SS) / clock slew (TT)  16.2 ps / 52.3 ps   19.7 ps / 34.6 ps
power at TT, peak workload (est.)     21.5 mW             109.1 mW
IR drop, VDD / VSS (est.)             0.14% / 0.13%       1.47% / 1.42%
placed cells (without taps, fill)     23,702              22,706
synthesized cells                     21,725              14,314
mutants caught (control)              27 of 30 (14/20)    27 of 30 (14/20)
====================================  ==================  ==================

Not run here: crosstalk, which no check judges, and a pattern generator for the at-speed test.
