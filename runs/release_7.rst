Release run 7 (release 1.4)
===========================

Release 1.4 is commit d05195b. It puts spare cell groups into the base layers of both levels, so that a later change of function can be made in the metal layers alone, and records each level's final layout layer by layer (specification, sections Spare cells and Layout fingerprints). The RTL is that of commit d031aed and the testbench the locked copy of commit 34b523f, as in release 1.3. Against release-6 (commit 3d37a5a, ``runs/release_6.rst``) it changes:

* The spare stage runs in the placement hook of both levels after the scan stitch, and every later stage's spares are counted against its list (commits 4266560 to 12bfd2c).
* The top's flow repairs hold on the core inputs against a reference 20 ps earlier (commit e0f86e6, section Flat timing below).
* The hand-off extracts its own parasitics as sign-off does, bounds the maximum delays to the outputs, and takes the clock arrivals on the layout (commits 1ebaa49 to a246a42, section Hand-off).
* New checks and bad cases: the spare count and coverage with spares-bad, the fingerprint with fingerprint-bad, MBIST with a clock gate held off at both levels, and a broken chain that all three chain walks must stop at. The flat check writes each mode's five worst setup paths, and the scan_en check counts spare flops apart.
* The chain description was written again from the layout with spares (commit d05195b), and the sign-off command runs on 6 threads in ``make signoff``.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of d05195b, with an empty HOME and an empty build folder, in 2 h 5 min. It built both levels from the RTL to GDS in 10 min, ran the sign-off command on the slice and then on the top, and then the project's own checks with their bad cases. ``signoff run --release`` ran on each level in its own output folder beside the whole run, the slice with 3 threads and the top with 4. ``make handoff THREADS=8`` ran in the same clone once the layouts were built (run handoff-13). The clone stayed at d05195b throughout.

An earlier start at commit a05abfd was stopped 10 minutes in, before any sign-off result, to take the hand-off fixes into the release commit. None of its results is used.

The verdicts:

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
   mbist-sim-gate-bad: PASS
   mbist-sim-slice: PASS
   mbist-sim-slice-bad: PASS
   mbist-sim-slice-gate-bad: PASS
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

``check-targets`` fails on the pending aspect row alone, so ``make signoff`` ended with an error (make: Error 1 on its last step), as in release-6.

``signoff run --release`` on the slice ended PASS after 75 min, with its record check passing, so its figures lie within 2% of those that the whole run wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pmsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the top ended PASS after 80 min, with its record check passing as well:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4808 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pmsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice
-----

The slice's whole run passes every check:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1185 s
   PASS  slack        72 of 72 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 2456 s
   SIGNOFF PASS pmsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die is unchanged at 122.04 x 81.00 um. Setup is +48.1 ps at SS and hold +9.3 ps at FF in every mode, the skew between the slice's registers 40.9 ps and the clock slew 34.3 ps. The drop is 0.09% against the slice's share of 0.5%. The power at the peak workload is 11.60 mW (target 16.1 mW), of which the spare cells draw 0.08 mW in the instance table of run so-spares-slice, whose layout equals this one. The RTL check notes that 2 of its 13,603 compare points (c7_scrub_data[0] and [1]) rest on 20,000 random cycles rather than a proof; the check passes, and the note is the sign-off command's own.

Top
---

.. code-block:: text

   PASS  slack        120 of 120 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 3014 s
   PASS  mutants      2 of 2 items passed, 3361 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pmsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The die is unchanged at 297.756 x 186.84 um. Setup is +63.8 ps and hold +15.6 ps over every mode and corner, the skew between the top's registers 42.8 ps and the clock slew 35.1 ps. The drop is 0.91% against the top's share of 1.9%. The unit draws 65.88 mW at the peak workload (target 81.8 mW), with each slice counted at its own run's 11.60 mW.

Spares
------

The slice holds 37 groups (20 of them on the lattice), 481 spare cells and 37 tie cells, and the top 78 groups (64 on the lattice), 1,020 spare cells and 78 ties. The three groups nearest the register file (u_ahb_regs, centre at 80.3, 182.2 um) hold two hclk flops each. The count passed after every stage of both levels, for example:

.. code-block:: text

   spares: 1098 spare cells in the list, 78 aoi22, 156 buf, 156 dff clk, 6 dff hclk, 156 inv, 156 nand2, 156 nor2, 78 oai22, 78 tie, 78 xor2
   spares: PASS 3_5_place_dp: 78 aoi22, 156 buf, 162 dff, 156 inv, 156 nand2, 156 nor2, 78 oai22, 78 tie, 78 xor2, 1098 in place
   spares: PASS 7_eco: 78 aoi22, 156 buf, 162 dff, 156 inv, 156 nand2, 156 nor2, 78 oai22, 78 tie, 78 xor2, 1098 in place

From the clock tree on, every spare flop hangs on a leaf of its own clock's tree, reached from its port through buffers and inverters alone. The coverage of the final layouts, centre to centre:

=====  ======================  ============================  ===========================
Type   Spares, slice / top     Worst distance, slice, um     Worst distance, top, um
=====  ======================  ============================  ===========================
inv    74 / 156                17.74                         17.85
nand2  74 / 156                17.33                         17.82
nor2   74 / 156                16.47                         16.42
aoi22  37 / 78                 17.01                         16.58
oai22  37 / 78                 17.39                         16.36
xor2   37 / 78                 17.52                         16.44
buf    74 / 156                17.52                         17.68
dff    74 / 162                16.66                         16.44
=====  ======================  ============================  ===========================

Most of the worst cells are row-end taps beside a macro or the column. The spare flops nearest the register file, by clock:

=====  ============================  ================================================
Clock  Spares within 5 um            Next, um
=====  ============================  ================================================
clk    spare_g057_dff_clk_0 and _1   spare_g072 (16.8, 18.1), spare_g073 (18.6, 20.5)
hclk   spare_g057_dff_hclk_0 and _1  spare_g072 (18.3, 21.0), spare_g073 (18.5, 19.8)
=====  ============================  ================================================

The patch of release 1.5 needs two clk and three hclk flops, so with two of each to spare it takes clk flops from groups 57 and 72 and hclk flops from groups 57, 72 and 73, within 21 um of the register file's centre. The gates of group 57 lie 2 to 6 um from it.

``spares-bad`` failed as it must on each of its three slice copies:

.. code-block:: text

   spares: FAIL removed: spare_g017_nand2_0 is missing
   spares: FAIL connected: spare_g017_nand2_1/A is on _00991_, not spare_g017_lo
   spares: FAIL 2137 cells farther than 20 um from a aoi22 spare, first _21971_ (OR2x2_ASAP7_75t_R) at (31.16, 38.48)

The third case removes spare_g009, a lattice group in the middle of the core. Removing spare_g017, a group added beside the lattice, left every cell covered in the development run spares-3, so that group could not serve the coverage case.

Fingerprints
------------

``make fingerprint`` recorded both levels' final layouts (``runs/fingerprints/release_7``, generated files):

=====  ================  ==================  =================================
Level  Layout            Base layers         Metal and cut layers with shapes
=====  ================  ==================  =================================
slice  ``6_final.odb``   56,241 instances    M1 to M6, V1 to V5
top    ``7_eco.odb``     58,590 instances    M1 to M9, V1 to V8
=====  ================  ==================  =================================

Once the hand-off had ended, d05195b was cloned again into a fresh folder with its own empty HOME and build folder, and ``make slice slice-views top fingerprint THREADS=8`` built both layouts again in 10 min (run rebuild-7). Every layer of both levels equals the release run's:

.. code-block:: text

   fingerprint:   base   same     56241 instances
   fingerprint: PASS, 21 layers same
   fingerprint:   base   same     58590 instances
   fingerprint: PASS, 21 layers same

The development build of the same layouts (runs spares-3 and top-spares-2) also equals the record on every layer (``make fingerprint-compare FINGERPRINT_REF=runs/fingerprints/release_7``), so no stage's output differs between the three builds. ``fingerprint-bad`` found the slice copy with one cell moved by a site (``_21180_``) different in the base layers alone, and the copy with one M4 segment of net ``_00001_`` moved by a track different in M4 alone.

After the release, commit 87870a6 corrected two comments of the spare stage and removed an unused variable and two unused arguments. The placement of both levels ran again on it in the development build, gave the same databases, and left the later stages as they were; ``make fingerprint-compare FINGERPRINT_REF=runs/fingerprints/release_7`` then found every layer of both levels equal (run cleanup-7).

Flat timing
-----------

Flat timing passes in all five modes at both corners: setup +43.4 ps, hold +9.6 ps at FF and +30.8 ps at SS, and core-clock skew 56.5 ps at SS and 43.8 ps at FF.

The first top with spares (run top-spares-1) read -7.7 ps of flat hold at FF from swap_slow_rd_data[113] into the staging read buffer entry[0][113] of g_read[1], with other bits of that buffer's two entries close behind. The port delays of each SDC are set against the register nearest the mean clk arrival. In the flat check that register is a slice flop (u_slice2's u_cache.bypass_data[0][10], arriving at 189.6 ps at FF), because the slices' flops outnumber the top's five to one, while the top's repair measures against a register near its own registers' mean. The staging flop's clock arrives at 235.2 ps. The top's repair had left the path at +10 ps or more (its hold margin), so its reference lies about 18 ps after the flat one; that figure is taken from the two slacks, not measured at the two registers. The top's flow SDC now repairs the core inputs for hold against a reference 20 ps earlier, and flat hold reads +9.6 ps. The spares cost no flat setup: flat setup rose from +25.0 to +43.4 ps.

The five worst setup paths at SS, from ``build/checks/flat/setup_paths.txt``. Capture, mbist and jtag give the same paths and slacks as func, in both releases.

=====  ====  ================================================  ===================================  =========  ===============
Mode   Rank  Start                                             End                                  release-6  release-7
=====  ====  ================================================  ===================================  =========  ===============
func   1-4   u_sliceN/u_queue.issue_index[2] (N = 3, 2, 0, 1)  u_sliceN/u_queue.flight_q[10]                   +43.4 to +43.5
func   5     u_slice2/u_cache.way_data[85]                     u_slice2/c7_scrub_data[21]                      +51.2
func   -     u_sliceN/u_miss.state[3][2] (N = 1, 3, 0, 2)      u_sliceN/u_cache.bypass_data[0][31]  +25.0      +66.9 (slice 1)
shift  1     rst_n                                             swap_fast_rd_ready                   +205.4     +172.2
shift  2     rst_n                                             swap_fast_wr_valid                   +216.0     +190.4
shift  3     rst_n                                             cmd_slow_valid[3]                    +215.2     +220.2
shift  4     rst_n                                             swap_slow_wr_valid                   +200.7     +224.7
shift  5     rst_n                                             cmd_fast_valid[3]                    +213.5     +225.5
=====  ====  ================================================  ===================================  =========  ===============

In release-6 the worst func paths ran from the miss table's fetch state into the write buffer's bypass data, whose lookup gate (u_cache.u_gate_lookup) hung directly on a leaf buffer, so the capturing registers saw their clock early. In release-7 the slice was placed again with its spares, and the gate hangs behind a leaf buffer with a buffer after it: on slice 1 the capture clock arrives at 305.9 ps against the launch's 363.3 ps, and the path reads +66.9 ps. The worst paths are now the request queue's issue index into its flight record, in all four slices alike within 0.1 ps (data 1,032.5 ps, launch 379.5 ps, capture 322.4 ps, 26.2 ps of reconvergence credit on slice 3); this family read +29.4 ps on flight_q[14] in release-6. The shift paths are rst_n to the outputs under a maximum delay of 1,176 ps, so only their data moved. On swap_fast_rd_ready the path is 33 ps longer. Its reset buffers load_slew1558 and load_slew1549 and its AND gate _15148_ are LVT, where the rst_n buffers on release-6's traced shift paths (load_slew1546 to load_slew1558) were SLVT; release-6's path to swap_fast_rd_ready itself was not traced cell by cell. Which of the moves came from the spares and which from the new placement in general was not separated.

In release-6 the slice's hand-off file read +25.0 ps where its sign-off read +36.8 ps. The worst flat path was the slice's own, and the gap was the parasitics: the slice alone read +25.0 ps on the router's SPEF, which the flat check and the hand-off then used, and +36.6 ps on sign-off's own extraction, so the SPEF accounts for 11.6 of the 11.8 ps. The hand-off now delivers an extraction made as sign-off makes it (section Hand-off). The flat check still reads the router's SPEF.

Hand-off
--------

``make handoff THREADS=8`` ran in the release clone once the layouts were built, in 5 min 54 s (run handoff-13). The abstract check passes its 23 rules and ``handoff-abstract-bad`` failed as it must. The chain description matches the committed one. Every hand-off SDC read cleanly, and the manifest lists 32 files. Against the sign-off of this run:

===================================  ==================  ==================
Files                                Sign-off, ps        Run handoff-13, ps
===================================  ==================  ==================
pmsc_slice func, capture, mbist      +48.1 / +9.3        +47.6 / +9.3
pmsc_slice shift                     +5,760.8 / +9.3     +5,761.0 / +9.3
pmsc_top func, capture, mbist, jtag  +63.8 / +15.6       +63.8 / +15.6
pmsc_top shift                       +175.6 / +15.6      +175.4 / +15.6
===================================  ==================  ==================

No file reads setup or hold better than sign-off by more than 1 ps; the slice's shift file reads 0.2 ps above it. The causes of release 1.3's gaps (the router's own parasitics, maximum delays to the outputs relaxed by the clock's arrival, and arrivals taken on the netlist alone) are traced in ``runs/handoff_11.rst`` and the integration notes, section Constraints. The slice's timing models are still written from the router's parasitics, and ``make handoff-spread`` read them up to 4.0 ps optimistic for input setup against sign-off's extraction in run handoff-11; they were not written again.

Bad cases added in this release
-------------------------------

* ``mbist-sim-gate-bad`` ties the enable of staging 0's clock gate low in a copy of the top's final netlist: March C- fails staging 0 alone (bit 19 unknown, MBIST_STATUS 0X0001 with 3 unknown bits). ``mbist-sim-slice-gate-bad`` does the same to way 1's gate in the slice: mbist_fail reads 00x0. A macro whose clock never runs returns unknown data, so its fail bit is unknown rather than set, and both the bench and the case count that as a failure.
* ``check-chains-bad`` leaves SI of the middle top flop of chain 3 open (u_staging.g_write[1].u_writer.u_out.entry[2][49]) in copies of the top's final DEF and netlist. The floorplan check's trace, the chain description (``scripts/scan_chains.py``) and the target check all stop there: after 2,387 cells, 2,382 flops, 166 of them the top's, and four slices. The three walks remain separate scripts; this case shows that they fail together, not that they are one.

Mutant survivor 2
-----------------

The draw is that of release-6, since the RTL did not change, and both levels catch the same mutants: the slice 28 of 30 (15 of 20 control), the top 26 of 30 (15 of 20). Top survivor 2 (``pmsc_miss_table.sv:216``, slice 2's ``g_fetch[1].way_r[1]`` stuck at 1) was classified in this release. It is not equivalent: it is reached and not checked. When fetch 1 holds a fill for way 0 or 1, the mutant installs the entry into way 2 or 3, leaves the victim way invalid and overwrites the entry in way 2 or 3 without its victim handling. The fill-held ways that victim selection sees are mutated alike, so no fill is lost, but the victim order (specification, section Victim order) changes, and with it which groups miss later. With the mutant forced into the RTL all twelve locked tests still print BENCH PASS, although slice 2's fetch 1 takes way 0 or 1 between 30 and 404 times in each. The effect reaches the ports (test=moves makes 1,141 metadata reads where the clean RTL makes 1,558), but every token and command location stays right, and a hit whose entry was overwritten is excused by its own refetch. The testbench checks the victim order only in set 77 of slice 1 with one fetch outstanding, and its phase with three fetches outstanding uses an empty set, where the displaced entry still hits.

The test that would catch it issues two misses to one empty set of a quiet slice 2 back to back with slow metadata returns (200 to 250 cycles), so that fetch 0 fills way 0 and fetch 1 way 1, then fetches three more groups of the set one at a time, reads four of them back, and compares the number of metadata reads with the victim order model (``pmsc_victim_model``). In a scratch copy of the testbench that phase made 5 reads on the clean RTL, as the model predicts, and 6 on the mutant, which failed it. An assertion that each install writes the way allocated to its fetch would catch it as well. The locked testbench is not changed, so the survivor stays.

Before and after
----------------

=====================================  ======================  ======================
Figure, slice / top                    Release 1.3, release-6  Release 1.4, release-7
=====================================  ======================  ======================
cells, four slices and top             117,093                 119,996
spares (ties left out), slice / top    none                    481 / 1,020
spare area, slice / top, um²           none                    66.9 / 143.2
cell area (sign-off), um²              3,600 / 2,918           3,687 / 3,095
utilization (target check)             54.9% / 50.7%           55.8% / 51.9%
power at TT, peak workload (e), mW     11.31 / 64.37           11.60 / 65.88
setup / hold, slice, ps                +36.8 / +9.2            +48.1 / +9.3
setup / hold, top, ps                  +51.1 / +12.5           +63.8 / +15.6
flat setup / hold, ps                  +25.0 / +9.3            +43.4 / +9.6
core-clock skew, flat, SS / FF, ps     49.9 / 38.3             56.5 / 43.8
IR drop (e), slice / top VDD           0.11% / 0.91%           0.09% / 0.91%
hold buffers, all / top                2.19% / 3.25%           1.94% / 3.90%
SLVT, all cells                        2.4%                    2.0%
chains / scan wiring, top              0.24% / 4.24%           0.24% / 4.10%
mutants caught, slice                  28 of 30 (15 of 20)     28 of 30 (15 of 20)
mutants caught, top                    26 of 30 (15 of 20)     26 of 30 (15 of 20)
=====================================  ======================  ======================

Both utilizations stay in their bands, and neither outline changed. The top's hold buffers rose with the input hold margin.

Not checked, and weaknesses
---------------------------

* Crosstalk is not checked, and no pattern generator has been run.
* The spares are counted and covered, but no patch has used them yet. The ECO stage, the patch's test, the chain of the new flops and the changed-mask list against this record are release 1.5's (design review, rows R35, R37 and R38).
* The count check fails on any spare whose tie was taken off, so an ECO stage must list the spares it used.
* The slice's timing models are written from the router's parasitics (section Hand-off).
* The flat check times both levels on the router's own parasitics, which read the top's worst sign-off path 13.3 ps faster than sign-off's extraction and the slice's 11.6 ps slower in release 1.3 (``runs/handoff_11.rst``). Its setup and hold may therefore be off by that much in either direction; it was not run on the hand-off's extraction.
* The three chain walks are separate scripts (section Bad cases added in this release). The floorplan check's balance item counts the top's flops alone, which is stricter than counting the slices' equal chains too, but its text says "slices counted at 0 each".
* The equivalence against the frozen RTL covers function and MBIST after a reset, not shift or capture, and the survivors of the mutant draw other than survivor 2 keep the classes given in ``runs/release_5.rst`` and ``runs/release_6.rst``.
* The weaknesses of release 1.3 that this release did not touch stand (``runs/release_6.rst``, Not checked, and weaknesses).
