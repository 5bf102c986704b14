Top DRC: M4 of the way macros' supply vias
==========================================

The sign-off DRC of the top failed in run release-1 on two M4 rules. The markers come from the
vias that the slice's power grid drops from its M5 straps onto the M4 supply bars of the four
way macros (``fakeram7_256x32``). They are in every copy of the slice, not only along the edges
of slices 2 and 3, where the first three markers of the report lie. The slice's grid now
redraws these vias (``flow/slice/pdn_vias.tcl``), and a rebuilt slice has none of the shapes.

Report
------

From the sign-off log of run release-1 (124 of the die's 620 windows)::

   FAIL  drc          3 of 5 items passed, 4759 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (99.82, 91.18) in pmsc_top, (99.80, 91.18) in pmsc_top; stock blocks have none
           fail rule/M4.W.3: 1113 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (203.95, 89.65) in pmsc_top, (203.95, 90.42) in pmsc_top, (203.95, 91.19) in pmsc_top and 1110 more; stock blocks have none

The full marker list spreads much wider than the first three. The M4.W.3 markers lie between
y = 49.7 and 91.2 in the south row of slices and between 103.4 and 138.1 in the north row, in
groups at x = 52 to 57, 78 to 87, 100 to 107, 149 to 154, 169 to 185 and 204. Each marker is a
vertical edge 0.096 um long. These are the way macros of all four slices, as far as the sampled
windows reach.

Diagnosis
---------

At (203.95, 89.6 to 91.2), slice 3 (``u_slice3``, R180 at 133.104, 9.180) holds only these
shapes on M4, all from the slice's GDS:

==============================  ============================  ====================================
Shape                           Top coordinates, um           Source
==============================  ============================  ====================================
M4 216 x 96 nm (six of them)    x 203.448 to 203.664 and      via ``via4_5_216_96_2_1_250_58`` of
                                203.736 to 203.952, rows      the slice's VDD and VSS straps
                                0.384 apart from 89.22
V4 216 x 24 nm, two rows        inside each                   same via
M5 straps 216 nm wide           x 203.448 and 203.736 up      slice grid, M5 every 2.16 um
                                to 91.236
==============================  ============================  ====================================

In slice coordinates the vias stand at y = 1.104 + 0.384 k, on the supply bars of
``u_cache.g_way[0]``. The macro's LEF draws its VDD and VSS as M4 bars 8.264 um long and
96 nm high, alternating every 0.384 um. The grid's ``ways`` connect (``flow/slice/pdn.tcl``)
asks pdngen for vias from M4 to M5, and pdngen fills the whole crossing of strap and bar, so each
via has M4 exactly as high as the bar. The macros have no layout in the GDS, so that M4 stands
alone: 96 nm is four minimum widths, and the deck flags both vertical edges of every via.
Neither ``-max_rows`` nor ``-min_width_layers`` changes the via's M4 in pdngen.

The two M4.S.2 markers at (99.80 to 99.82, 91.18) are in slice 2 (MX) at ``g_way[3]``. There the
M5 strap overlaps only the last 212 nm of a VSS bar, and pdngen drew ``VIA45_1_3_58_58``, whose M4
starts where the bar starts. The router's wire to ``rd_out[0]`` ends on that pin, at the
macro's edge, 24 nm from the via's M4 (the LEF puts the pins 24 nm from the bar ends).

Nothing of the top's own grid, routing or ECO takes part. Run top-6, with another M8 and M9
mesh, gave the same M4 markers, and the scan below finds the same count in each copy. The
slice's own sign-off DRC passed because it fills the black-box macro with its LEF pins, which
cover the vias' M4. At the top, ``fakeram7_256x32`` is not placed and is not filled.

Fix
---

``flow/slice/pdn_vias.tcl`` runs after pdngen (``POST_PDN_TCL``). For every via from M4 to M5
on an M4 supply bar of a macro it does the following:

* It drops the via when its M4 comes within 40 nm (the M4.S.2 spacing) of either end of the
  bar.
* Otherwise it replaces the via with ``bar_via45_216x72_cut216``: M4 and M5 216 x 72 nm centred
  in the bar, with one 216 x 24 nm cut. 72 nm is three minimum widths, and the M4 lies inside the
  bar, so it is legal both alone and merged with a real macro's bar.
* It stops the build if a bar keeps no via.

The rule uses only the bars and vias that pdngen has drawn, so it holds for any outline, strap
offset or macro position. The guard was seen to fail on the floorplan of run release-1 with the
end spacing set to 5 um, where every via is dropped and the stage stops with "440 supply bars
of macros keep no via".

=================================  ===================  ===================
Slice grid, way macros             Run release-1        Run drc-1
=================================  ===================  ===================
supply bars                        440                  440
vias on bars                       1,705                1,595
vias dropped near bar ends                              110
cuts per via                       2 rows (1 at ends)   1 row
M4 of a via                        216 x 96 nm          216 x 72 nm
=================================  ===================  ===================

Run drc-1
---------

Run drc-1 rebuilt the slice from the floorplan with the fix (``make slice slice-views
THREADS=2``, with the synthesized netlists of run release-1 kept by ``-o``). It took 4 minutes.
The scripts it ran differ from the committed ones only in comments and one error message.
The router reported no violation, and the flow's timing report reads setup +28.9 ps and hold
+9.5 ps at 53.0% utilization (release-1: +26.2 ps, +13.0 ps, 52.7%). The abstract LEF for the
top is unchanged. The top was not rebuilt. Instead the slice cell of run release-1's final top
GDS (``7_eco``) was replaced by the new slice GDS, which is what the top's merge would do with
an unchanged top layout.

Two checks ran on that GDS and on run release-1's, both written for this:

* ``scripts/scan_slice_m4.py GDS`` flattens the M4 of each slice copy together with the top's
  M4 up to 1 um around it. It counts vertical edges of M4 narrower than 481 nm whose length is
  an even multiple of 24 nm (M4.W.3), and horizontal gaps under 40 nm (M4.S.2). Each hit is
  placed within 5 um of one of the copy's edges or inside it. The scan covers the whole die, not
  windows.
* ``scripts/drc_windows.py --fail-on M4.W.3,M4.S.2 GDS pmsc_top DIR NAME=X0,Y0,X1,Y1 ...``
  clips windows flat and runs the platform's KLayout DRC deck on them on two threads. Markers
  within 0.1 um of a window's edge are counted apart, because the clip can make them.

Both fail on run release-1's GDS and pass on run drc-1's.

=========================  ==============  ==============  ==============  ==============
Scan, hits per copy        M4.W.3 inside   M4.W.3 band     M4.S.2          total
=========================  ==============  ==============  ==============  ==============
release-1, each copy       3,068           342             9               3,419
drc-1, each copy           0               0               0               0
=========================  ==============  ==============  ==============  ==============

The four copies (R0 and MY in the north row, MX and R180 in the south row) give the same counts,
so in the whole top, release-1 has 13,676 such shapes where the sampled check saw 1,115. The band
hits are the bars nearest the slice edge that faces the strips (north for slices 2 and 3, south
for 0 and 1). ``M4.W.3`` is 3,410 edges, exactly two for each of the 1,705 vias.

The deck on windows around the markers and over the macros of three slices:

=============  =========================  =====================  =====================
Window         Corners, um                Release-1, inside      Drc-1, inside
=============  =========================  =====================  =====================
slice3_edge    202.0 88.0 206.0 92.84     M4.W.3 16              none
slice2_pin     98.5 90.0 101.5 92.84      M4.W.3 6, M4.S.2 2,    none
                                          M4.S.3 2, V4.M5.AUX.2
                                          6
slice3_ways    148.0 49.0 156.0 60.0      M4.W.3 168             none
slice1_ways    168.0 103.0 174.0 109.0    M4.W.3 84              none
slice2_ways    52.0 69.0 58.0 79.0        M4.W.3 150             none
=============  =========================  =====================  =====================

No other rule gained a marker inside a window. The V5.M6.AUX.2 count moved by up to 9 in
slice3_ways, and window-edge markers of M4.W.5, M4.S.5, M6.W.1 and V3.M4.EN.2 appeared in
slice1_ways. These come from the rebuilt slice's own signal routing. The M4-M5 vias take no part
in them, and V5.M6.AUX.2 is among the rules that stock blocks break too.

Not checked
-----------

* The sign-off DRC (``signoff run signoff/pmsc_top.toml --only drc``) has not run on a layout
  with the fix. It needs a rebuilt top (``make top``), and its 124 windows took about 72
  minutes on eight threads in run release-1. Its own windows are not the ones above.
* The top was not rebuilt with the new slice views. The abstract LEF is unchanged, but the
  timing views differ slightly.
* The slice's sign-off (timing, IR drop, LVS) has not run on run drc-1's layout. Each bar has
  fewer cuts than before (one row, and no via at the ends), so the way macros' IR drop is
  expected to rise a little. It was 0.091% for the whole slice in run release-1.
* The top's own SRAMs (``fakeram7_64x256`` and ``fakeram_256x128``) were taken to get the same
  96 nm via footprint from ``flow/top/pdn.tcl``. Run top-via below shows that they do not.
* Only M4.W.3 and M4.S.2 were scanned across the whole die. The other rules were seen only in
  the five windows.

Top SRAMs, run top-via
----------------------

The top's grid reaches the M4 bars of its three SRAMs from M5 straps 0.12 um wide. Under these
straps pdngen draws ``VIA45_1_2_58_58``, with two 24 nm cuts and M4 104 x 24 nm (one minimum
width) in the middle of the bar, and does not fill the crossing as it does under the slice's
0.216 um straps. Run release-3's top therefore has no via metal of a bar's height. At the east
end of the eastern staging macro's bars, where a strap overlaps the bar by 53 nm, it also draws
109 single-cut ``VIA45`` (M4 46 x 24 nm) 7 nm from the bar end, on the side without pins. The
M4 over the SRAMs in run release-3's GDS (``7_eco``) holds these 5,286 and 109 shapes, and
squares of 24 x 24 nm (521 over the mode table and 267 over each staging macro) that were not
traced. The platform's deck, run with ``scripts/drc_windows.py`` on seven windows of 4 x 4 um
over the SRAMs (both bar ends and the middle of each macro), found no M4.W.3 or M4.S.2 marker.
It found 20 to 48 V4.M5.AUX.2 markers inside each window, because the cuts are narrower than the
strap. That rule is among those that stock blocks break too.

The via hook now lives in ``flow/common/pdn_vias.tcl`` and runs after both grids
(``POST_PDN_TCL``). Unchanged, it would have replaced every two-cut via of the top with a
one-cut via of taller M4. It now keeps a via whose M4 is an odd number of minimum widths high
and lies inside its bar, redraws the others with their lowest row of cuts, and still drops any
via within 40 nm of a bar end. It prints a line for each macro and for each block without M4
supply bars. On the slice's current floorplan it writes a DEF identical to that of the old hook
(440 bars, 1,650 redrawn, 89 dropped).

Run top-via is the top's floorplan stage with the hook, on three threads, from run release-3's
netlist and slice views (16 s). Its DEF differs from release-3's floorplan only by the 109
dropped vias. The hook reports::

   pdn_vias: u_slice0 (pmsc_slice) has no M4 supply bar, skipped
   (the same for u_slice1, u_slice2 and u_slice3)
   pdn_vias: u_mode_table.u_table.u_macro (fakeram7_64x256): 122 bars, 1891 kept, 0 redrawn, 0 dropped
   pdn_vias: u_staging.g_macro\[0\].u_stage.u_macro (fakeram_256x128): 219 bars, 1752 kept, 0 redrawn, 0 dropped
   pdn_vias: u_staging.g_macro\[1\].u_stage.u_macro (fakeram_256x128): 219 bars, 1643 kept, 0 redrawn, 109 dropped
   pdn_vias: 560 bars, 5286 vias kept, 0 redrawn, 109 dropped near bar ends

Run top-via-wide rebuilt the grid from run top-via's database before the grid, with the M5
straps at 0.216 um, once without the hook and once with it. Without it, every via on an SRAM bar
is ``via4_5_216_96_2_1_250_58``, with M4 216 x 96 nm. The hook redraws 5,225 of them and drops
61. The hook is therefore what keeps the top clean if its straps are widened.

``scripts/scan_macro_m4.py`` (``make scan-macro-m4``) reads the vias of the special nets in a
DEF and the macros' bars from their LEFs. It counts, for each macro, the vias whose M4 meets a
bar, and fails on M4 that is an even number of minimum widths high.

=====================================  ============  ============  ===========  =======
DEF scanned                            Vias on bars  Even widths   Bar height   Verdict
=====================================  ============  ============  ===========  =======
release-3 top, floorplan               5,395         0             0            PASS
release-3 top, final (``7_eco``)       5,395         0             0            PASS
top-via, floorplan                     5,286         0             0            PASS
top-via-wide, without the hook         5,286         5,286         5,286        FAIL
top-via-wide, with the hook            5,225         0             0            PASS
release-1 slice, floorplan             1,705         1,705         1,705        FAIL
release-3 slice, final                 1,650         0             0            PASS
bad case (one staging macro)           5             1             1            FAIL
=====================================  ============  ============  ===========  =======

The scan is in ``make signoff``'s list of checks with its bad case, on the final DEF of each
level.

Not checked in run top-via:

* The scan could not fail on run release-3's top, which has no such via. It was seen to fail on
  the release-1 slice, on run top-via-wide and on the bad case.
* The top was not built past the floorplan, and neither the sign-off DRC nor the IR drop check
  ran with the hook. The 109 dropped vias sit at bar ends without pins, where the windows found
  no M4.S.2 marker. The hook drops them anyway, because it does not know which end carries the
  pins. Each of those bars keeps its other vias.
* The scan reads the special nets' vias in the DEF, not the GDS. M4 of other origin over a
  macro is not scanned, and only the orientations N, S, FN and FS are read.
* V4.M5.AUX.2 remains on the vias over the SRAMs, in every window.
