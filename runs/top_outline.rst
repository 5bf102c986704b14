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

At the top the region that counts for utilization is the core less the four slices and the keep-out's cross. The channels are fixed by the keep-out and the east column by its macros, so only the strips are free. The strip heights of ``runs/top_strips.rst`` were the first attempt, and thinner strips overflowed there.

The cause shows in the layout of release-1 and in the nets of the top. The slices block M1 to M6 and M7 runs vertical, and the keep-out closes M1 to M7 across the middle channel, so every wire between the west half of the top (slices 0 and 2, the AHB port and the logic beside them) and the east half (slices 1 and 3, the column and the ingress) crosses in one of the two strips. The built top has about 815 such nets: 514 join top cells on both sides, 141 are the metadata buses that reach a west and an east slice, and the rest join a west slice to top logic in the east. A strip pair of 10.5 um leaves about 520 tracks across the die's middle.

Three further attempts were taken to global route with slice-4's views, the same netlist and 4 threads, with settings given on the command line (commit 14faeaa):

* A thins the strips to 5.94 um north and 4.59 um south, the most that fits the die goal, on the specification's layers.
* B is A with M8 opened to signals between the mesh straps, so that the crossing wires can run over the slices.
* C is B with strips of 3.24 um.

B routed, but the specification keeps M8 and M9 for power, and the floorplan check failed it (``routing_settings: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M8``), so M8 was closed again (commit 90f83f9). Two strip pairs between A and release-1 followed on the specification's layers, D and E:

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

The die goal of 55,650 um² is missed by 2.2% and the utilization target by about 4 points, and both stay in the pending list with these attempts as their cause: the strip heights (the first sweep, A, D and E), M8 for the crossing wires (B and C, which the specification does not allow), and the east column (F). The aspect ratio is 1.59 against about 4:3, and the floorplan favours utilization over it, as the specification explains in section Floorplan.

Router violations after detailed routing are now rerouted in the ECO stage (f1bf747). In B's full build at 8 threads the router left 26 min-step markers on M8, each a wrong-way jog ending on a via, and the ECO stage took them from 22 to 6, 2 and then none, rerouting the marked nets and, from its third round, the nets near a marker. That build is not used.

Not checked here: crosstalk on the long strip wires, which no step judges.
