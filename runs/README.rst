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
