Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Figures are at the slow corner with 5% derates and the clock uncertainty, unless the row says otherwise. WNS and TNS are setup slack, hold the worst hold slack, overflow the global router's, and area the standard cell area. A record of each decision is linked from its row. The mutant check's first baseline, which ran on the RTL alone, is recorded in `mutant baseline <mutant_baseline.rst>`_. The checks written for the survivors of both levels, with the scores before and after them, are recorded in `mutant tests <mutant_tests.rst>`_. The late hits of the testbench run ``+test=probe_slice3`` are recorded in `late hit probe <late_hit_probe.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - synth-1
     - RTL of 05:40 (before 84a3f5a)
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 14,394 (depth 16), top 14,511
     - `queue depth <queue_depth.rst>`_
   * - slice-1
     - before 6275bbe
     - slice
     - placement
     - -333.9
     - -661.7
     - 
     - 
     - 
     - 
     - `slice reset gating <slice_reset_gating.rst>`_
   * - slice-2
     - 667cf01
     - slice
     - routed, GDS
     - +33.7
     - 0
     - +10.0
     - 0
     - 0
     - 26,079 cells
     - `slice reset gating <slice_reset_gating.rst>`_
   * - top-strips
     - 8bfb35d
     - top
     - global route
     - 
     - 
     - 
     - 52 to 23,544
     - 
     - 
     - `top strips <top_strips.rst>`_
   * - top-1
     - 8bfb35d
     - top
     - routed, GDS
     - -4.4
     - -8.6
     - +9.5
     - 891 tracks on 761 edges
     - 0
     - 
     - `top strips <top_strips.rst>`_
   * - slice-3
     - 355597f
     - slice
     - routed, GDS, whole sign-off run
     - +47.0
     - 0
     - +10.6
     - 0
     - 0
     - 23,696 cells, 3,587 um2
     - `first whole runs <first_whole_runs.rst>`_
   * - top-2
     - 355597f
     - top
     - routed, GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - `reset input delay <reset_input_delay.rst>`_
   * - top-3
     - 355597f
     - top
     - routed, GDS, whole sign-off run
     - -52.1
     - -66.2
     - +9.5
     - 
     - 0
     - 21,507 cells
     - `first whole runs <first_whole_runs.rst>`_
   * - top-4
     - 355597f (layout 3cb1666)
     - top
     - routed, ECO, GDS, sign-off checks of IR drop, electrical, slack, exceptions, crossings, equivalence, rtl and structure
     - 0 (latch D), +19.7 on registers
     - 0
     - +15.3
     - 856 tracks, all with free tracks
     - 0 before the ECO
     - 
     - `top mesh, scan links and ECO stage <top_mesh_eco.rst>`_
   * - release-1 (slice-5, top-5)
     - 85f009b (commit 0bc2090)
     - both
     - ``make signoff`` from a clean clone: RTL to GDS, whole sign-off runs of both levels, own checks
     - slice +33.5, top +38.0
     - 0
     - slice +12.5, top +9.8
     - 
     - slice 0, top 1,115 markers (M4)
     - slice 21,725, top 14,314 synthesized cells
     - `release run 1 <release_1.rst>`_
   * - fn-1
     - 85f009b (commit b8b9498)
     - both
     - bench, coverage, mutants and gate-level runs on the layouts of release-1, with the newer testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - `release run 1 <release_1.rst>`_, `mutant tests <mutant_tests.rst>`_
   * - top-6
     - 85f009b
     - top
     - routed, ECO, GDS; IR and DRC checks, with M8 and M9 at 2.0 um
     - 0 (flow, ECO)
     - 0
     - +10.0
     - 
     - 1,271 markers (M4), none on M8 or M9
     - 
     - `release run 1 <release_1.rst>`_
   * - top-7
     - 85f009b
     - top
     - routed, ECO, GDS; IR check, with M8 and M9 at 2.0 um every 10 um (the committed mesh)
     - 0 (flow, ECO)
     - 0
     - +10.5
     - 
     - not run
     - 
     - `release run 1 <release_1.rst>`_
   * - drc-1
     - 85f009b
     - slice
     - slice rebuilt from the floorplan with the way macros' vias redrawn, put into the top GDS of release-1
     - +28.9 (flow)
     - 0
     - +9.5
     - 
     - M4.W.3 and M4.S.2: none in the scan of all four copies (release-1: 3,419 per copy)
     - 
     - `top DRC on M4 <top_drc_m4.rst>`_
   * - slice-4
     - 85f009b (commit 14faeaa)
     - slice
     - routed, GDS, at the nearest row count: die 122.04 x 81.00 um
     - +18.7 (flow)
     - 0
     - +11.1
     - 0
     - 0 (router)
     - 54.2% utilization
     - `outlines <top_outline.rst>`_
   * - top-att-A
     - 85f009b (commit 14faeaa)
     - top
     - global route, strips 5.94 / 4.59 um on M2 to M7, 4 threads
     - +40.8 at the tree
     - 
     - +10.0
     - 12,064 tracks, failed
     - 
     - 51.8% at the tree
     - `outlines <top_outline.rst>`_
   * - top-att-B
     - 85f009b (commit 14faeaa)
     - top
     - global route, strips 5.94 / 4.59 um with M8 open to signals, 4 threads
     - +40.3
     - 0
     - +10.0
     - 153 tracks, all with free tracks
     - 
     - 51.9%
     - `outlines <top_outline.rst>`_
   * - top-att-C
     - 85f009b (commit 14faeaa)
     - top
     - global route, strips 3.24 / 3.24 um with M8 open, 4 threads
     - +54.1 at the tree
     - 
     - +10.1
     - 4,100 tracks, failed
     - 
     - 56.3% at the tree
     - `outlines <top_outline.rst>`_
   * - top-8
     - 85f009b (commit f1bf747)
     - top
     - routed, ECO, GDS with B's settings at 8 threads; not used, since M8 is kept for power
     - +52.0 (flow, ECO)
     - 0
     - +12.9
     - 235 tracks, all with free tracks
     - 26 router markers on M8, none after the ECO's reroute
     - 51.9%
     - `outlines <top_outline.rst>`_
   * - top-att-D
     - 85f009b (commit 90f83f9)
     - top
     - global route, strips 9.45 / 7.02 um on M2 to M7, 4 threads
     - -207.1
     - 
     - +11.2
     - 1,536 tracks, all with free tracks
     - 
     - 46.5%
     - `outlines <top_outline.rst>`_
   * - top-att-E
     - 85f009b (commit 90f83f9)
     - top
     - routed, ECO, strips 8.1 / 6.48 um on M2 to M7, 4 threads
     - 0.0 (flow, ECO; a lockup latch borrows)
     - 0
     - +11.6
     - 1,940 tracks, all with free tracks
     - 0 (router)
     - 48.0%
     - `outlines <top_outline.rst>`_
   * - slice-5
     - 85f009b (commit a066c79)
     - slice
     - routed, GDS, with the way macros' vias redrawn; whole sign-off run
     - +34.2 (flow)
     - 0
     - +9.9
     - 0
     - 0 (router)
     - 54.4% utilization
     - `outlines <top_outline.rst>`_
   * - top-9
     - 85f009b (commit 90f83f9)
     - top
     - routed, ECO, GDS, strips 11.07 / 8.10 um on slice-5, 8 threads
     - +54.9 (flow, ECO)
     - 0
     - +10.5
     - 1,021 tracks, all with free tracks
     - 0 (router)
     - 44.2%
     - `outlines <top_outline.rst>`_
   * - top-10
     - 85f009b (commit 7e079f2)
     - top
     - routed, ECO, GDS, strips 8.1 / 6.48 um on slice-5, 8 threads
     - +9.9 (flow, ECO)
     - 0
     - +10.9
     - 2,752 tracks, all with free tracks
     - 0 (router)
     - 48.6% utilization, 56,847 um2 die
     - `outlines <top_outline.rst>`_
   * - top-F
     - 85f009b (commit 0252c9f and the post-CTS leaf sizing)
     - top
     - global route, east column gap 4.0 um, strips 8.1 / 6.48 um on slice-5, 4 threads
     - 
     - 
     - 
     - 14,148 tracks (failed)
     - 
     - 49.4% utilization placed, 55,602 um2 die
     - `outlines <top_outline.rst>`_
   * - top-11
     - 85f009b (commit 991d282)
     - top
     - routed, ECO, GDS, SRAM clock leaves at x16, 8 threads; sign-off clocks, slack and electrical (run clk1)
     - +51.9 (sign-off)
     - 0
     - +10.7
     - 
     - 
     - worst clock slew 45.47 ps at TT
     - `top clock slew <top_clock_slew.rst>`_
   * - hit-rule-1
     - 85f009b
     - top
     - testbench in Verilator, twelve runs, with the hit latency rule judged hit by hit
     - 
     - 
     - 
     - 
     - 
     - 
     - `hit latency rule <hit_latency_rule.rst>`_
   * - hit-rule-2
     - 85f009b
     - top
     - sign-off bench check, 17 of 17 items passed, with installs' woken requests in the lookup evidence
     - 
     - 
     - 
     - 
     - 
     - 
     - `hit latency rule <hit_latency_rule.rst>`_
   * - test-1
     - 85f009b (checks at 73c1034)
     - both
     - scan shift, MBIST with the pattern load, the reset check and scan_en timing on a built 7_eco layout, each with its bad case
     - 
     - 
     - 
     - 
     - 
     - 
     - `test hand-off <test_handoff.rst>`_
   * - release-2
     - 85f009b (commit 9e8bec4)
     - both
     - ``make signoff`` from a clean clone, then ``signoff run --release`` on each level and ``make handoff``
     - slice +47.3, top +17.2
     - 0
     - slice +7.4, top +10.2
     - 
     - 0 (both)
     - 116,091 placed cells, 19 SRAMs
     - `release run 2 <release_2.rst>`_
   * - release-3
     - 85f009b (commit bde51c9)
     - both
     - ``make signoff`` from a clean clone, then ``signoff run --release`` on each level
     - slice +47.3, top +51.9
     - 0
     - slice +7.4, top +10.7
     - 
     - 0 (both)
     - 116,300 placed cells, 19 SRAMs
     - `release run 3 <release_3.rst>`_
   * - handoff-3
     - 85f009b (commit d03dc84)
     - both
     - ``make handoff`` on layouts identical to release-3's, hand-off SDCs read in the router's timer
     - slice +31.6, top +48.3 (hand-off SDCs)
     - 
     - slice +9.3, top +5.6 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest
     - `release run 3 <release_3.rst>`_
   * - slice-6
     - 85f009b (notch of 16.74 um on the command line)
     - slice
     - routed, 8 threads; the final report stopped on a VSS rail cut off above the notch (PSM-0069)
     - 
     - 
     - 
     - 
     - 0 (router)
     - die 122.04 x 81.00 um
     - `outlines <top_outline.rst>`_
   * - slice-7
     - 85f009b (commit f36d339)
     - slice
     - routed, GDS and views, notch of 16.6 um, 8 threads
     - +38.8 (flow)
     - 0
     - +11.7
     - 
     - 0 (router)
     - 54.7% utilization
     - `outlines <top_outline.rst>`_
   * - top-G0
     - 85f009b (commit ee628fc and c = 7 um on the command line)
     - top
     - global route, 7 um channels, strips 8.1 / 6.48 um, 4 threads
     - 
     - 
     - 
     - 4,598 tracks (failed)
     - 
     - 49.4% utilization placed, 55,311 um2 die
     - `outlines <top_outline.rst>`_
   * - top-G1
     - 85f009b (commit de07f0c)
     - top
     - global route, strips 8.1 / 7.56 um, 40 um soft band west of the column, 4 threads
     - +51.0
     - 0
     - +10.9
     - 2,696 tracks
     - 
     - 51.0% utilization, 55,633 um2 die
     - `outlines <top_outline.rst>`_
   * - top-G1r
     - 85f009b (commit de07f0c)
     - top
     - top-G1 at 8 threads, stopped in detailed routing at 2,680 violations after its second round
     - 
     - 
     - 
     - 2,328 tracks
     - 2,680 (router)
     - 
     - `outlines <top_outline.rst>`_
   * - top-G2
     - 85f009b (commit de07f0c and the AHB pins at the north-east)
     - top
     - global route, 4 threads
     - 
     - 
     - 
     - 7,573 tracks (failed)
     - 
     - 
     - `outlines <top_outline.rst>`_
   * - top-H1
     - 85f009b (commit de07f0c, strips 9.18 / 6.48 um)
     - top
     - global route, 4 threads
     - -125.7
     - 
     - 
     - 2,084 tracks
     - 
     - 50.8% utilization
     - `outlines <top_outline.rst>`_
   * - top-H2
     - 85f009b (commit de07f0c, c = 5.1 um, strips 10.26 / 8.37 um)
     - top
     - global route, 4 threads
     - +47.4
     - 
     - 
     - 2,094 tracks
     - 
     - 51.0% utilization, 55,598 um2 die
     - `outlines <top_outline.rst>`_
   * - top-H3
     - 85f009b (commit de07f0c and the ingress pins of commit 603e687)
     - top
     - global route, 4 threads
     - +67.7
     - 
     - 
     - 317 tracks
     - 
     - 51.2% utilization
     - `outlines <top_outline.rst>`_
   * - top-H4
     - 85f009b (top-H2 with the ingress pins of top-H3)
     - top
     - global route, 4 threads
     - -50.8
     - 
     - 
     - 1,392 tracks
     - 
     - 50.9% utilization
     - `outlines <top_outline.rst>`_
   * - top-G
     - 85f009b (commit 603e687)
     - top
     - routed, ECO, GDS, 8 threads, on slice-7; floorplan, keep-out and target checks
     - +76.9 (flow, ECO)
     - 0
     - +14.0
     - 629 tracks
     - 0 (router)
     - 51.7% utilization, 55,633 um2 die
     - `outlines <top_outline.rst>`_
   * - top-via
     - 85f009b (commit e228440)
     - top
     - floorplan and grid with the macro via hook, 3 threads
     - 
     - 
     - 
     - 
     - 
     - 5,286 SRAM vias kept, 109 dropped
     - `top DRC M4 <top_drc_m4.rst>`_
   * - handoff-trace
     - 85f009b (commit 34b523f)
     - slice
     - sign-off's slack check alone on release-3's slice, and the hand-off files timed by term
     - +47.3 (sign-off), +31.6 (hand-off files)
     - 
     - 
     - 
     - 
     - 
     - integration notes, section Constraints
   * - release-4
     - 85f009b (commit 47983fe)
     - both
     - make signoff from a clean clone, 8 threads; SIGNOFF PASS on both levels, and on each level's release run
     - slice +41.9, top +73.4 (sign-off); flat +44.9
     - 0
     - slice +11.1, top +14.7; flat +12.2
     - 
     - 0 (sign-off)
     - 117,514 cells; top 55,633 um2 die, 51.7%
     - `release run 4 <release_4.rst>`_
   * - handoff-4
     - 85f009b (commit 47983fe)
     - both
     - make handoff in the release-4 clone, hand-off SDCs read in the router's timer, open abstract checked, spread on sta
     - slice +39.1, top +51.8 (hand-off SDCs)
     - 
     - slice +11.6, top +5.6 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest
     - `release run 4 <release_4.rst>`_
   * - handoff-5
     - 85f009b (inputs of handoff-4)
     - both
     - hand-off SDCs written again with the late arrival at setup and the early one at hold, and read in the router's timer, 2 threads
     - slice +39.1, top +93.4 (hand-off SDCs); outputs slice +79.6, top +107.4
     - 
     - slice +11.6, top +5.6 (hand-off SDCs)
     - 
     - 
     - 
     - `hand-off constraints <handoff_5.rst>`_
   * - handoff-6
     - 85f009b (inputs of handoff-4)
     - both
     - hand-off SDCs written with clock arrivals taken in sta under the functional SDC, one corner to a session, and read in the router's timer, 2 threads
     - slice +38.2, top +77.3 (hand-off SDCs); top shift maximum delay +201.3
     - 
     - slice +12.0, top +14.0 (hand-off SDCs)
     - 
     - 
     - 
     - `hand-off arrivals in sta <handoff_6.rst>`_
   * - power-1, idle-1, gates-1
     - 85f009b (layouts of release-4); gated RTL of 8ae8490 for gates-1
     - both
     - power by class at the peak workload and idle, register groups of the gated RTL
     - 
     - 
     - 
     - 
     - 
     - slice 21.529 mW peak, 20.758 mW idle; unit 109.076 mW
     - `power before and after clock gating <power_gating.rst>`_
   * - lift-1
     - gated RTL (commit 93d98e4)
     - both
     - routed with the SRAM clock gates hung on their nearest leaf, 8 threads; sign-off slack, clocks, electrical, constrained and power, flat timing
     - slice +36.5, top +65.2 (sign-off)
     - 
     - slice +9.9, top +14.4 (sign-off); flat -7.5
     - 
     - 
     - flat skew 125.5 ps; slice 11.296 mW
     - `flow notes, Clock tree <../flow/README.rst>`_
   * - lift-2
     - gated RTL (commit a83715e)
     - both
     - routed with the SRAM clock gates lifted up their leaves' branches, 8 threads; the same checks
     - slice +22.3, top +59.6 (sign-off); flat +35.1
     - 
     - slice +8.8, top +11.9 (sign-off); flat +9.2
     - 
     - 
     - flat skew 45.7 ps; slice 11.31 mW
     - `flow notes, Clock tree <../flow/README.rst>`_
   * - release-5
     - 66eda1e (gated RTL)
     - both
     - make signoff THREADS=8 SIGNOFF_FLAGS=--record in a clean clone, signoff --release on each level
     - slice +22.3, top +59.6 (sign-off); flat +35.1
     - 0
     - slice +8.8, top +11.9; flat +9.2
     - 
     - 0 (sign-off)
     - 117,092 cells; slice 11.31 mW, unit 64.43 mW
     - `release run 5 <release_5.rst>`_
   * - handoff-7
     - 66eda1e
     - both
     - make handoff THREADS=8 in the release-5 clone
     - slice +19.5, top +60.1 (hand-off SDCs)
     - 
     - slice +9.2, top +12.2 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest
     - `release run 5 <release_5.rst>`_
   * - power-2, idle-2, gates-2
     - 66eda1e (layouts of release-5)
     - both
     - power by class at the peak workload and idle, register groups of the release's RTL
     - 
     - 
     - 
     - 
     - 
     - slice 11.310 mW peak, 6.965 mW idle; unit 64.433 mW
     - `power before and after clock gating <power_gating.rst>`_
   * - rtl-retry-1
     - 721f93b
     - slice
     - signoff run --only rtl, to try the tool row again
     - 
     - 
     - 
     - 
     - 
     - error as in release-5 (memory cell left by the check's reader), 91 s
     - `release run 6 <release_6.rst>`_
   * - eq-frozen-3, eq-frozen-4
     - d031aed
     - slice
     - copy and rtl jobs of the frozen-RTL chain, without and with the array-name swap
     - 
     - 
     - 
     - 
     - 
     - eq-frozen-3: no answer after 600 s (2,672 registers without partner); eq-frozen-4: PASS in 12 s and 27 s
     - ``tools/README.rst``, Equivalence with the frozen RTL
   * - mut-1
     - d031aed
     - both
     - signoff run --only mutants on each level
     - 
     - 
     - 
     - 
     - 
     - slice 28 of 30 (15 of 20), top 26 of 30 (15 of 20): both pass, so their pending rows went
     - `release run 6 <release_6.rst>`_
   * - release-6
     - fc3d985
     - both
     - make signoff THREADS=8 SIGNOFF_FLAGS=--record in a clean clone, signoff --release on each level
     - slice +36.8, top +51.1 (sign-off); flat +25.0
     - 0
     - slice +9.2, top +12.5; flat +9.3
     - 
     - 0 (sign-off)
     - 117,093 cells; slice 11.31 mW, unit 64.37 mW; SIGNOFF PASS at both levels
     - `release run 6 <release_6.rst>`_
   * - handoff-8
     - 3d37a5a (layouts of release-6)
     - both
     - make handoff THREADS=8 in the release-6 clone
     - slice +25.0, top +60.1 (hand-off SDCs)
     - 
     - slice +10.5, top +12.9 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest
     - `release run 6 <release_6.rst>`_
   * - handoff-9
     - 1ebaa49 (layouts of release-6)
     - both
     - make handoff THREADS=8 in a copy of the release-6 build, SPEF extracted as sign-off does
     - slice +36.6, top +46.8, top shift +354.8 (hand-off SDCs)
     - 
     - slice +8.7, top +12.5 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest
     - `hand-off against sign-off <handoff_11.rst>`_
   * - handoff-10
     - 064ad80 (layouts of release-6)
     - both
     - make handoff THREADS=8, maximum delays bounded at the outputs
     - slice +36.6, top +46.8, top shift +212.0 (hand-off SDCs)
     - 
     - slice +8.7, top +12.5 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest
     - `hand-off against sign-off <handoff_11.rst>`_
   * - handoff-11
     - bcf523e (layouts of release-6)
     - both
     - make handoff THREADS=8, arrivals in OpenROAD on the layout
     - slice +36.6, top +46.8, top shift +212.0 (hand-off SDCs)
     - 
     - slice +9.1, top +12.5 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest
     - `hand-off against sign-off <handoff_11.rst>`_
   * - floorplan-final-2
     - f6c0a2f (layouts of release-6)
     - top
     - make check-floorplan-final THREADS=8 in the release-6 clone, after the chain trace fix
     - 
     - 
     - 
     - 
     - 
     - 20 of 20 items, chains of 330 to 332 top flops through four slices
     - `release run 6 <release_6.rst>`_
   * - spares-1
     - 4266560
     - slice
     - route, spare coverage
     - 
     - 
     - 
     - 
     - 
     - 35 spare groups; 4,095 cells farther than 20 um from a spare (worst 53.1 um): the row sampling skipped row segments that share a y with another
     - `release run 7 <release_7.rst>`_
   * - spares-2
     - 9dd0b5b with the sampling fixed
     - slice
     - route, spare coverage
     - +17.2 (flow)
     - 
     - +10.5 (flow)
     - 
     - 
     - 45 groups (20 on the lattice), worst distance 16.6 um, utilization 55.8%
     - `release run 7 <release_7.rst>`_
   * - spares-3
     - 9dd0b5b, added groups a pitch above
     - slice
     - route, spare coverage
     - +43.4 (flow)
     - 
     - +9.5 (flow)
     - 
     - 
     - 37 groups (20 on the lattice), worst distance 17.7 um, utilization 55.8%
     - `release run 7 <release_7.rst>`_
   * - so-spares-slice
     - layouts of spares-3
     - slice
     - sign-off with --only, 14 checks
     - +48.1
     - 
     - +9.3
     - 
     - 
     - 14 of 14 passed (equiv, rtl, slack, constrained, clocks among them), power 11.60 mW
     - `release run 7 <release_7.rst>`_
   * - top-spares-1
     - 91af19a
     - top
     - ECO stage, flat timing
     - +71.4 (flow)
     - 
     - +10.1 (flow), -7.7 flat
     - 
     - 
     - 78 groups, 1,098 spare instances; flat hold -7.7 ps from swap_slow_rd_data into the staging read buffers; coverage worst 17.9 um
     - `release run 7 <release_7.rst>`_
   * - top-spares-2
     - e0f86e6
     - top
     - ECO stage, flat timing
     - +55.2 (flow), +43.4 flat
     - 
     - +15.7 (flow), +9.6 flat
     - 
     - 
     - core inputs repaired for hold against a reference 20 ps earlier; flat skew 56.5 ps SS, 43.8 ps FF
     - `release run 7 <release_7.rst>`_
   * - handoff-12
     - a246a42 and d05195b (layouts of top-spares-2)
     - both
     - make handoff THREADS=8
     - slice +47.6, top +63.8, top shift +175.4 (hand-off SDCs)
     - 
     - slice +9.3, top +15.6 (hand-off SDCs)
     - 
     - 
     - first start failed its chain test (chain description of release-6), second passed with 32 files
     - `release run 7 <release_7.rst>`_
   * - release-7
     - d05195b
     - both
     - make signoff THREADS=8 SIGNOFF_FLAGS=--record, clean clone, empty HOME and build
     - slice +48.1, top +63.8, flat +43.4
     - 
     - slice +9.3, top +15.6, flat +9.6
     - 
     - 
     - SIGNOFF PASS at both levels (--release PASS); 119,996 cells with 3,170 spares and ties; power 11.60 / 65.88 mW
     - `release run 7 <release_7.rst>`_
   * - handoff-13
     - d05195b (layouts of release-7)
     - both
     - make handoff THREADS=8 in the release clone
     - slice +47.6, top +63.8, top shift +175.4 (hand-off SDCs)
     - 
     - slice +9.3, top +15.6 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest, chain description matches
     - `release run 7 <release_7.rst>`_
   * - rebuild-7
     - d05195b, fresh clone
     - both
     - make slice slice-views top fingerprint THREADS=8
     - 
     - 
     - 
     - 
     - 
     - every layer of both levels equals the fingerprint of release-7 (21 layers each)
     - `release run 7 <release_7.rst>`_
   * - cleanup-7
     - 87870a6
     - both
     - placement rerun, fingerprint-compare
     - 
     - 
     - 
     - 
     - 
     - same placed databases, every layer of both levels equal to release-7's fingerprint
     - `release run 7 <release_7.rst>`_
   * - so-top-mut
     - cfe4aec
     - top
     - signoff run --only design,bench,coverage,mutants, before any layout
     - 
     - 
     - 
     - 
     - 
     - mutants 26 of 30 (14 of 20 control), the survivors of the release run
     - `release run 8 <release_8.rst>`_
   * - so-top-dev
     - 34068e6
     - top
     - whole sign-off of the first development layout; DRC ended with an error, as another make rebuilt the top under it
     - +89.4
     - 
     - +13.3
     - 
     - error
     - not used
     - `release run 8 <release_8.rst>`_
   * - dev-8
     - 7f3553f
     - both
     - make slice slice-views top THREADS=8 in a separate worktree, scan-chains-doc, mbist-sim, tap-sim
     - 
     - 
     - 
     - 
     - 
     - every layer of both levels equals release-8's fingerprint; slice equal to release-7's
     - `release run 8 <release_8.rst>`_
   * - release-8
     - 9f9d3c8
     - both
     - make signoff THREADS=8 SIGNOFF_FLAGS=--record, clean clone, empty HOME and build
     - slice +48.1, top +89.4, flat +43.5
     - 
     - slice +9.3, top +13.3, flat +9.7
     - 
     - 
     - SIGNOFF PASS at both levels; check-floorplan-final fails on utilization 52.1% (at most 52%); 120,512 cells; power 11.60 / 65.89 mW
     - `release run 8 <release_8.rst>`_
   * - handoff-14
     - 9f9d3c8 (layouts of release-8)
     - both
     - make handoff THREADS=8 in the release clone
     - slice +47.6, top +89.5, top shift +163.6 (hand-off SDCs)
     - 
     - slice +9.3, top +13.3 (hand-off SDCs)
     - 
     - 
     - 32 files in the manifest, chain description matches
     - `release run 8 <release_8.rst>`_
