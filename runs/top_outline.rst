Outlines at the specification's utilization
===========================================

The specification asks for 54% utilization in the slice and 52% at the top, and the sign-off limits carry the matching outlines as goals: a slice die of at most 9,900 um² and a top die of at most 55,650 um². Run release-1 had a slice of 122.04 x 83.16 um (10,149 um²) and a top of 300.78 x 197.91 um (59,527 um², 43.3%).

Slice
-----

The slice's core is sized from its synthesized cells with 20% growth, its way macros and its notch, and then snapped to 16 sites and 8 rows so that mirrored copies keep their pins on track. The row count was rounded up, and eight rows are 2.16 um, so the die came out 2.6% over the area asked for. Commit 14faeaa takes the nearest row count instead: 292 rows, a die of 122.04 x 81.00 um (9,885 um², aspect 1.51) and a core of 119.88 x 78.84 um. The four way macros stay on the south edge against their compare logic, and the pins stay on the north edge. Run slice-5 adds the via fix of ``runs/top_drc_m4.rst``.

=====================  ===============  ===============  ===============
Slice (flow report)    release-1        slice-4          slice-5
=====================  ===============  ===============  ===============
die, um                122.04 x 83.16   122.04 x 81.00   122.04 x 81.00
utilization, routed    53.0%            54.2%            54.4%
setup, ps              +43.1            +18.7            +34.2
hold, ps               +11.0            +11.1            +9.9
routing violations     0                0                0
=====================  ===============  ===============  ===============

Top
---

At the top the region that counts for utilization is the core less the four slices and the keep-out's cross. Until attempt G the channels were taken as fixed at 10 um by the keep-out, and the east column is fixed by its macros, so only the strips were varied. The strip heights of ``runs/top_strips.rst`` were the first attempt, and thinner strips overflowed there.

The cause shows in the layout of release-1 and in the nets of the top. The slices block M1 to M6 and M7 runs vertical, and the keep-out closes M1 to M7 across the middle channel, so every wire between the west half of the top (slices 0 and 2, the AHB port and the logic beside them) and the east half (slices 1 and 3, the column and the ingress) crosses in one of the two strips. The built top has about 815 such nets: 514 join top cells on both sides, 141 are the metadata buses that reach a west and an east slice, and the rest join a west slice to top logic in the east. A strip pair of 10.5 um leaves about 520 tracks across the die's middle.

One further attempt and two diagnostic runs were taken to global route with slice-4's views, the same netlist and 4 threads, with settings given on the command line (commit 14faeaa):

* A thins the strips to 5.94 um north and 4.59 um south, the most that fits the die goal, on the specification's layers.
* B, a diagnosis and not an attempt, is A with M8 opened to signals between the mesh straps, so that the crossing wires can run over the slices.
* C, a diagnosis as well, is B with strips of 3.24 um.

B routed, which shows that the strips' crossing capacity is the limit, but the specification keeps M8 and M9 for power, and the floorplan check failed it (``routing_settings: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M8``), so M8 was closed again (commit 90f83f9). B and C are therefore not counted among the attempts. Two strip pairs between A and release-1 followed on the specification's layers, D and E:

=================  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Layout             release-1        A                B (M8)           C (M8)           D                E                top-9            F
=================  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
strips, um         11.07 / 8.10     5.94 / 4.59      5.94 / 4.59      3.24 / 3.24      9.45 / 7.02      8.10 / 6.48      11.07 / 8.10     8.10 / 6.48
die, um            300.78 x 197.91  300.78 x 184.95  300.78 x 184.95  300.78 x 180.90  300.78 x 190.89  300.78 x 189.00  300.78 x 193.59  294.19 x 189.00
die area, um²      59,527           55,629           55,629           54,411           57,416           56,847           58,228           55,602
overflow, tracks   721              12,064 (failed)  153              4,100 (failed)   1,536            1,940            1,021            14,148 (failed)
setup at GRT, ps   -22.6            --               +40.3            --               -207.1           -124.0           +25.1            --
utilization, GRT   43.3%            51.8% (tree)     51.9%            56.3% (tree)     46.5%            48.0%            44.2%            49.4% (placed)
=================  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============

Overflow counts tracks over the derated capacity; in B, D, E and top-9 all of it is on gcell edges with free tracks left. A reported 706 nets that must cross the west slices' region on 517 tracks, and C 778 on 734. Top-9 is the 8-thread build of release-1's strips on slice-5.

E was taken through detailed routing and the ECO stage at 4 threads: no routing violation, setup met in the flow's own timing with a lockup latch borrowing (worst 0.0 ps, TNS 0), hold +11.6 ps, 48.0% utilization. Top-9 routed with +54.9 ps and +10.5 ps at 44.2%. E comes nearer both the die goal and the utilization target and still closes, so its strips are committed. Built with them at 8 threads (run top-10), the top routed globally with 2,752 tracks over, all on edges with free tracks, and -144.6 ps, then routed with no violation and ended the ECO stage at +9.9 ps setup and +10.9 ps hold in the flow's own timing, at 48.6% utilization by the target check.

Attempt F narrows the east column instead of the strips (run top-F, 4 threads, with E's strips and the gap set on the command line). The column is 44.5 um for 33.4 um of staging macros, because the two macros face each other across a 10.56 um logic gap. Their pins are on M4 and the macros block only M1 to M4, so the pin wires can leave on M5 over the macros' own edges, and the gap looked wider than pin access needs. A gap of 4.0 um (``TOP_COLUMN_GAP=4.0`` on the command line) gives a column of 37.94 um and a die of 294.19 x 189.00 um, 55,602 um², within the goal, at 49.4% utilization after placement. Global routing failed:

.. code-block:: text

   Total          2700238        792150           29.34%            13 /  7 / 14148
   [WARNING GRT-1285] 1859 nets must cross the edge of the area from (133.4, 0.0) to (254.2, 189.0) um,
     but at these settings the router counts 1726 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The cause is the logic, not the pins. In release-2 the 10.56 um gap holds 3,361 cells (474 um², 53% of the gap), mostly the staging read buffers (575 flops and 784 AO32 muxes) that sit against the macros' pins. In F they had no room there, and the placer moved them into the south strip and the horizontal channel east of the keep-out. Overflow by region of the die, summed from the global router's congestion report by ``flow/common/congestion_regions.py`` (column from x = 255.2 um, strips below y = 7.56 and above 179.8 um, channels at x = 123.1 to 133.2 and y = 88.5 to 98.7 um):

=================  ===============  ===============
Region             release-2        F
=================  ===============  ===============
south strip        1,038            8,918
north strip        1,741            951
middle channels    37               2,950
over the slices    21               1,033
east column        9                296
=================  ===============  ===============

The gap is therefore set by the staging read logic beside the macros, not by pin access, and F is not carried further. A column between the two would not reach the die goal, since the goal needs the gap at 4.2 um or less with E's strips.

With 10 um channels the die goal of 55,650 um² was missed by 2.2% and the utilization target by about 4 points, after two well-founded attempts: the strip heights (the first sweep, A, D and E) and the east column (F). The aspect ratio is 1.59 against about 4:3, and the floorplan favours utilization over it, as the specification explains in section Floorplan.

Router violations after detailed routing are now rerouted in the ECO stage (f1bf747). In B's full build at 8 threads the router left 26 min-step markers on M8, each a wrong-way jog ending on a via, and the ECO stage took them from 22 to 6, 2 and then none, rerouting the marked nets and, from its third round, the nets near a marker. That build is not used.

Attempt G: the channel width, with the crossing demand
------------------------------------------------------

The keep-out is four notches of side n and the channel cross of width c, so only 2n + c = 40 um is fixed, and the requirements bound c from above only. With 10 um channels the slices were stepped onto the M5 pitch to 9.96 um, so 2 x 15 + 9.96 = 39.96 um left 20 nm of each slice inside the square, which the floorplan check did not test. Attempt G asks for c = 7 um, which measures 6.984 um after the stepping, and takes n = 16.6 um (commit f36d339). At n = 16.74 um the notch's edge fell on a row boundary and the slice's final report stopped on a VSS rail cut off above the notch (``PSM-0069``), so the notch stands off the row grid. The slice keeps its die of 122.04 x 81.00 um. The floorplan check now tests the span (commit ee628fc), and on release-3's placed layout it fails:

.. code-block:: text

   check_floorplan: FAIL keepout_span: notch 15.000 um, twice the notch plus the channel 39.960 39.960 40.000 40.000 um, at least 40

What each channel arm held in release-3 and holds in G, from ``make top-crossings`` on the ECO layouts (cell area without fill, decap and taps):

=============  ======================  ======================
Arm            release-3               top-G
=============  ======================  ======================
north          1,016 cells, 152.6 um²  642 cells, 91.5 um²
south          194 cells, 24.5 um²     284 cells, 37.7 um²
west           867 cells, 134.6 um²    862 cells, 129.8 um²
east           2,335 cells, 339.4 um²  1,214 cells, 172.2 um²
=============  ======================  ======================

The nets that cross between the west and east halves, counted by function on the same layouts. A net counts once through its buffers, and the split is the keep-out's centre:

==================================  =========  =====
Class                               release-3  top-G
==================================  =========  =====
ingress and dispatch                85         109
AHB port and synchronizers          30         0
register file                       23         1
TAP and MBIST                       6          9
sweep                               42         60
staging and metadata return         30         35
mode table, status and counters     8          2
west slices to east logic           15         17
east slices to west logic           17         20
broadcasts to west and east slices  184        184
scan chain links                    50         46
scan enable, test mode, resets      4          4
clocks                              2          1
total                               496        488
crossing in the north strip         275        267
crossing in the south strip         207        227
==================================  =========  =====

The 184 broadcasts (128 bits of metadata, the injection mask, the threshold and the MBIST controls) cross wherever the top logic stands. The count's own model of moves gave the AHB port alone +114 nets, because the register file that serves it stays in the west, and the port with the whole register file -43. The runs below were taken to global route at 4 threads with settings on the command line, then the chosen one at 8 threads through the ECO stage. Overflow is counted by region with ``flow/common/congestion_regions.py``; release-3 is the same script on that run's report.

==============  ==========================================================  =================  ==========  =====  =====  ========  ==============  ===========
Run             Change                                                      die, um            overflow    south  north  channels  setup at GRT    utilization
==============  ==========================================================  =================  ==========  =====  =====  ========  ==============  ===========
release-3       10 um channels, strips 8.1 / 6.48 um (8 threads)            300.78 x 189.00    2,754       1,066  1,623  15        -230.8          47.8%
top-G0          c = 7 um only                                               297.756 x 185.76   4,598 (f)   2,732  576    1,033     --              49.4% placed
top-G1          G0, south strip 7.56 um, 40 um soft band west of column     297.756 x 186.84   2,696       462    2,137  0         +51.0           51.0%
top-G1 (8 thr)  the same at 8 threads, taken to detailed routing            297.756 x 186.84   2,328       358    1,908  0         --              --
top-G2          G1 with the AHB port at the north-east                      297.756 x 186.84   7,573 (f)   770    6,475  29        --              --
top-H1          G1 with strips 9.18 / 6.48 um                               297.756 x 186.84   2,084       1,893  135    0         -125.7          50.8%
top-H2          c = 5.1 um (n = 17.5 um), strips 10.26 / 8.37 um            295.866 x 187.92   2,094       2,055  0         8         +47.4           51.0%
top-H3          G1 with the ingress pins from 70 um east of the middle      297.756 x 186.84   317         20     271    0         +67.7           51.2%
top-H4          H2 with the ingress pins of H3                              295.866 x 187.92   1,392       1,360  0         1         -50.8           50.9%
top-G           H3 at 8 threads, through detailed routing and ECO           297.756 x 186.84   629         69     523    0         +36.6           51.5%
==============  ==========================================================  =================  ==========  =====  =====  ========  ==============  ===========

(f) marks a global route that failed. The four regions do not add up to the total, which also counts the slices' tops and the column.

G0 shows where the displaced logic went. Without a rule the column's staging logic spread west into the south strip and the mouth of the horizontal channel, and overflowed both at the column's edge (x = 220 to 260 um). The soft blockages of G1 keep it in the column, and the south strip's four extra rows come from the area that the channels gave up. The 8-thread build of G1 then stopped in detailed routing with 1,906, 2,680 and 2,939 violations in its rounds, 93% of them in the north strip at x = 140 to 160 um, where the north channel ends. Of the 1,000 nets that overflowed that spot at global route, 712 had every pin in the east half, most of them between the ingress registers and their logic, packed there at 64% density. Moving the ingress pins east (H3) spread that logic along the north strip toward the mode table and cut the overflow to 317 tracks. Moving the AHB port east instead (G2) made the north strip worse, as the count predicted. Narrower channels (H2, H4) buy taller strips within the goal, but overflowed the south strip's column edge again, lost setup and need a larger notch, so c stays at 7 um.

Top-G is the committed floorplan (commit 603e687). It routed with no violation in the first round and closed the ECO stage at +76.9 ps of setup and +14.0 ps of hold in the flow's own timing. The floorplan check passes on its placed and its ECO layouts (20 rules each), the slice's GDS holds no cell, wire or via in its part of the square, and the target check passes every row except the aspect ratio (1.59). Its strip overflow at global route, 592 tracks, is a fifth of release-3's 2,689, so the 7 um channels are accepted. The release run of this floorplan is ``runs/release_4.rst``.

Not checked here: crosstalk on the long strip wires, which no step judges.
