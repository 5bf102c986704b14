Release run 1
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once in a clean clone of commit 0bc2090 (RTL of commit 85f009b), with an empty HOME and an empty build folder. It built both levels from the RTL to GDS, ran the sign-off command on the slice and then on the top, and then the project's own checks. It took 2 h 39 min on 8 threads, the sign-off runs on 4. The verdicts:

.. code-block:: text

   pmsc_slice: SIGNOFF OPEN pmsc_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   pmsc_top: SIGNOFF FAIL pmsc_top (not signed off): 25 passed; failed: ir, drc; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: PASS
   check-targets: FAIL
   check-floorplan: PASS
   scan-sim-slice: PASS
   scan-sim-top: PASS
   mbist-sim: PASS
   xcheck: PASS

The slice's final DEF is byte for byte that of a build of commit 85f009b made before it in another folder, and the top's flow reported the same slack, hold and chain lengths at every stage as that build, so the flow repeats at a pinned thread count. The GDS files differ in their time stamps.

What failed
-----------

.. code-block:: text

   FAIL  ir           drop/VDD: 2.6626 % (at most 1.9), 18.6 mV at u_slice3 (195.258, 50.916)
                      drop/VSS: 2.952 % (at most 1.9), 20.7 mV at u_slice3 (195.412, 50.22)
   FAIL  drc          rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (99.82, 91.18) in pmsc_top
                      rule/M4.W.3: 1113 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                      at (203.95, 89.65) in pmsc_top, (203.95, 90.42) in pmsc_top, (203.95, 91.19) in pmsc_top and 1110 more
   OPEN  mutants      top 24 of 30 (control 13 of 20), slice 20 of 30, with the testbench of commit 0bc2090
   OPEN  levels       build/signoff/pmsc_slice/report.json says OPEN

The IR drop is the first one taken with the slices' current on the finer mesh (run top-4 had the slices at 0 W). Two mesh experiments followed on the same RTL, each judged by the IR check alone (runs top-6 and top-7 below). The DRC markers lie along the top edge of slice 3 and at one point over slice 2's top edge, and their cause is not yet found. The target check failed on the top's utilization and aspect ratio, which are open, and on the top's hold buffers, which it could not count because the ECO stage's log was not among those it read. Commit ffd8b63 adds it, and the check then reads 3.76% of the top's cell area.

The testbench's checks for the surviving mutants came after this run. At commit b8b9498 (run fn-1, bench, coverage, mutants and gate-level simulation on the same layouts) the top caught 27 of 30 mutants and 14 of 20 control mutants, which passes, and the slice caught 22 of 30 and 14 of 20.

Figures
-------

==============================  ==================  ==================
Figure                          pmsc_slice          pmsc_top
==============================  ==================  ==================
setup slack, SS                 +33.5 ps            +38.0 ps
hold slack                      +12.5 ps            +9.8 ps
output setup, SS                +64.9 ps            +98.9 ps
worst slew, SS                                      0.305 ns (0.32)
power, TT, workload             21.6 mW             109.1 mW
IR drop, VDD / VSS              0.073% / 0.091%     2.66% / 2.95%
synthesized cells               21,725              14,314
cell area                       3,555.9 um2         2,981.1 um2
routed wire                     179,719 um          377,948 um
==============================  ==================  ==================

Flat timing of the top with every slice copy's parasitics passed in all five modes: setup +26.2 ps at the slow corner, hold +10.2 ps at the fast one, and a core-clock skew of 39.5 ps. The chains are 2,640 to 2,646 flops long (0.23%), and scan wiring is 4.23% of the routed wire.

Mesh experiments
----------------

=======  ==============================================  ================  =========================
Run      M8 and M9                                       IR, VDD / VSS     Other checks
=======  ==============================================  ================  =========================
top-5    1.6 um pairs every 12.5 um (release-1)          2.66% / 2.95%     whole run
top-6    2.0 um pairs every 12.5 um                      2.18% / 2.36%     IR, DRC
top-7    2.0 um pairs every 10 um, VSS 2 um east          1.82% / 1.69%     IR only
=======  ==============================================  ================  =========================

pdngen refuses M8 straps over 2.0 um wide (PDN-0107), and a second pair of straps on the same layer and grid was dropped without a message, so the mesh could gain only by a finer pitch. At 10 um the VDD and VSS straps of a pair stand 5 um apart, and each VSS bump lands on the strap 2 um east of its centre. Top-7 passes the IR check, worst inside slice 3 on VDD and slice 1 on VSS, and its flow ended the ECO stage at +20.0 ps setup and +10.5 ps hold. Its mesh is the one now committed. The DRC run of top-6 found only the two M4 rules of release-1 (1,269 and 2 markers) and nothing on M8 or M9 at 2.0 um. Sign-off has judged only its IR drop: DRC, LVS, slack and the other checks of a whole run have not been run on it.

The IR figures of runs top-6 and top-7 need each slice's own whole run in the build folder on the same GDS. The first IR run of top-7, with the slice's GDS rebuilt in its folder, gave each slice 0 W without a note and read 0.99% and 1.20%. That figure is not used.
