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

Release notes
-------------

These notes list what release 1.2 closed, what it leaves unchecked or estimated, and the weaknesses known at the release.

Closed in this release:

* The top's outline: the keep-out is four notches and the channel cross, so the notch side and the channel width were chosen together, a 16.6 um notch with 7 um channels (6.984 um measured, 40.184 um of span). The die is 297.756 x 186.84 um (55,633 um²) within the goal of 55,650 um², at 51.7% utilization against 52 +- 2 points. Soft blockages keep the column's logic out of a band west of it, and the ingress pins stand further east, so the strips overflow global routing by 592 tracks against 2,689 in release 1.1, and the top routes with no violation (``runs/top_outline.rst``).
* The floorplan check tests that twice the notch plus each measured channel spans the keep-out, which release 1.1's layout failed at 39.96 um, and the slice's own GDS is checked for cells, wires and vias under the square. The check now also runs on the final top, whose wires it reads through the routed database.
* The top's abstract leaves the keep-out open on M1 to M7 for the SoC's sensor and monitor, and ``make handoff`` checks it (integration notes, Keep-out).
* The top's SRAM supply vias: the top's grid draws them with one minimum width of M4, not the slice's full-height via metal, so no DRC fault hides in the macros (run top-via). The slice's via hook now runs at the top as well, and a scan of both final layouts finds no full-height via on any macro bar.
* The hand-off files' lower setup on the slice is traced: their output budgets count from the early clock arrival where sign-off counts from the late one, and the delivered SPEF loads register paths about 2% more. Both are stated with their figures in the integration notes, section Constraints.
* The slice: SIGNOFF PASS with setup +41.9 ps and hold +11.1 ps, 27 of 30 mutants caught (control 14 of 20), on its unchanged die of 9,885 um².
* The top: SIGNOFF PASS with setup +73.4 ps and hold +14.7 ps, clock slew 34.6 ps, IR drop 1.47% on VDD and 1.42% on VSS against its share of 1.9% (a margin of 0.43 points), DRC clean, 27 of 30 mutants caught (control 14 of 20).
* Both levels built from one command to GDS, with scan chains, lockup latches, clock trees, the M8/M9 mesh, a reroute of any net that detailed routing leaves with a violation, and the top's ECO stage. The hand-off writes every view of both levels, reads each hand-off SDC back in the router's timer, checks the abstract and writes a manifest.
* The hit latency rule, the test hand-off and the mutant scores stand as in release 1.1 (``runs/hit_latency_rule.rst``, ``runs/test_handoff.rst``, ``runs/mutant_tests.rst``).
* CI runs both levels' bench, coverage and mutant checks beside the layout and early checks, in 29 minutes (clean clone of commit 4db6fe6, empty HOME, beside the release run) and in 21 minutes alone at commit be0a791.

Not checked, and estimates:

* Crosstalk is not checked. The top's router does not buffer the long nets over the slices against crosstalk, and no check of the project or of sign-off judges coupling or noise.
* Every power and IR figure counts the SRAMs at the requirements' power figures, and every timing figure of a path through a way, the mode table or a staging macro rests on the SRAMs' typical-only timing views with an extra derate. Those figures are estimates, and are marked so in the targets table.
* The SRAMs are empty cells in both GDS files, so DRC and LVS take them as their LEF pins.
* No pattern generator has been run, so the at-speed test's coverage and X masking are not measured.

Weaknesses found and not yet closed:

* The hit latency rule's count of lookup slots is an upper bound, because the testbench cannot see at the ports which requests rest on a busy fetch. A fault in that wake-up logic could be excused, as one top mutant (3) is.
* Synthesis builds each reset bypass mux with a consensus term, so the crossing check takes rst_n's paths past the synchronizers, hresetn's synchronous fan-out and the TAP's asynchronous resets on their stated reasons, and prints them as not verified.
* The IR check gives a hardened block 0 W, without a note, when the build folder holds no matching whole run of that block. ``make signoff`` runs the slice first, so its runs are not affected.
* The top's abstract opens the keep-out on M1 to M7 only. Its VDD and VSS pins lie at the outline's edges, so the M8 straps over the square are obstruction to an SoC router, and the implant layers stay obstructed over the square. Every layer around the square is the unit's, so no signal can be routed into it (integration notes, Keep-out).
* The floorplan check takes the notch's side from the slice's configuration, not from the built slice, whose abstract blocks its whole outline. The check of the slice's GDS covers what stands under the square.
* The larger notch takes the south end of one M5 strap pair over the slice's way 3 (review row R27), and the slice's drop rose from 0.076% to 0.14%, within its share of 0.5%.
* The hand-off SDCs are exact only for setup at the slow corner and hold at the fast corner, since a plain number holds one corner's clock arrival. The files of run handoff-4 counted the output budgets from the early clock arrival at setup and the late one at hold, so output setup read 35.0 ps and output hold 18.9 ps below the unit's own SDC on the slice. Run handoff-5 corrected the rule after the release, and then showed that the top's arrivals, which the router's timer measures, lie about 18 ps below sta's, so the top's corrected files read input setup 20.0 ps above sign-off (integration notes, Constraints, and ``runs/handoff_5.rst``).
* The hand-off SDC check runs in the router's timer. On the top's shift SDC that timer warns that the tied scan_en and test_mode reach the slice models, whose inside it cannot see, and the check lets this one warning pass as a listed note. The models' spread still runs in OpenROAD's sta. The router's timer adds early delay terms that the Liberty tables lack, so its flat slice matches the models it wrote within 0.2 ps on every input, while sta reads up to 23.7 ps of hold between them (Tools, Log excerpts). The router's timer prints no file or line number with an SDC message, so a failure of the check under it does not point to the line.

RTL freeze: The RTL is frozen at commit 85f009b, the last change to ``rtl/``, which a failing test asked for (``runs/late_hit_probe.rst``). No change to ``rtl/`` followed it. The testbench is locked to its copy at commit 34b523f, and the sign-off command's lock check compares it.
