Hand-off constraints (run handoff-5)
====================================

The hand-off SDCs of run handoff-4 took the early clock arrival off each output budget at setup and the late one at hold, while the unit's own SDCs, which count every budget from a reference register, take the late arrival at setup and the early one at hold. Output setup therefore read 35.0 ps low on the slice, and output hold 18.9 ps low. The writer now uses the late arrival for every -max delay and the early one for every -min delay, and the SDC check also reports the worst slack from inputs and to outputs.

Run handoff-5 ran the writer and the check of this change by hand on commit 383a840 with ``THREADS=2``, on copies of the inputs of run handoff-4 (the arrivals, netlists, SPEF and slice models that ``make handoff`` wrote in the release-4 clone). No level was rebuilt and ``make handoff`` was not run, so the views, abstract and manifest are those of run handoff-4. The check ran once on the new files and once on the files of run handoff-4, 45 s each, and ``make handoff-check-bad`` on the new files failed as it must (``port 'disp_credits' not found``).

Which arrival the unit's SDC uses was read in OpenROAD's sta on the slice's netlist and SPEF, with the functional SDC and the clock tree marked as built. At stage_req_two the capture edge takes the reference register at its late arrival at the slow corner and at its early arrival at the fast one:

.. code-block:: text

   setup at slow:  1400.6 ^ u_queue.payload_q[21][6]$_DFFE_PP_/CLK    (arrivals 188.7 to 223.7 in the files)
                   -700.0   output external delay           80.5 slack (MET)
   hold at fast:    104.2 ^ u_queue.payload_q[21][6]$_DFFE_PP_/CLK    (arrivals 104.1 to 123.0 in the files)
                      0.0   output external delay           94.6 slack (MET)

The check's verdict on the new files:

.. code-block:: text

   check_sdc: pmsc_slice_func.sdc PASS (setup at slow +39.1 ps on clk; hold at fast +11.6 ps on clk;
     setup at slow from inputs +39.1 ps on clk; hold at fast from inputs +11.6 ps on clk;
     setup at slow to outputs +79.6 ps on clk; hold at fast to outputs +57.2 ps on clk)
   check_sdc: pmsc_top_func.sdc PASS (setup at slow +93.4 ps on clk; hold at fast +5.6 ps on hclk;
     setup at slow from inputs +93.4 ps on clk; hold at fast from inputs +5.6 ps on hclk;
     setup at slow to outputs +107.4 ps on clk; hold at fast to outputs +71.3 ps on hclk)
   check_sdc: PASS

==============================  =====================  =====================  ======================
Worst slack, setup / hold, ps   Run handoff-4 files    Run handoff-5 files    Sign-off, run release-4
==============================  =====================  =====================  ======================
pmsc_slice, every path          +39.1 / +11.6          +39.1 / +11.6          +41.9 / +11.1
pmsc_slice, to outputs          +44.6 / +38.3          +79.6 / +57.2
pmsc_top, every path            +51.8 / +5.6           +93.4 / +5.6           +73.4 / +14.7
pmsc_top, to outputs            +51.8 / +61.4          +107.4 / +71.3
==============================  =====================  =====================  ======================

The slice's files now read within 2.8 ps of sign-off at setup and 0.5 ps at hold, and its worst output within 1.0 ps of the unit's own SDC in sta (+79.5 against +80.5 ps at stage_req_two).

The top's files read input setup 20.0 ps above sign-off, which is optimistic. The correct output rule uncovered this, because the output paths had bounded the top's files at +51.8 ps. The arrivals of the top come from the router's timer under the views SDC, and at the reference register u_staging.slot_beat[2] they are 359.6 to 415.2 ps at the slow corner, where sta reads 372.6 to 433.2 ps under the functional SDC on the same netlist and SPEF. At the fast corner the top's files read hold 9.1 ps below sign-off on hclk. The slice's arrivals agree with sta within about 1 ps. Taking the top's arrivals in sta, as the sign-off command times, is left open, and the integration notes ask for 20 ps of margin on the top's input setup meanwhile.

Not checked: the typical corner, which the files do not bind, the remaining 2.8 ps of the slice's input setup, and the top's shift mode against sign-off, whose worst path (+139.6 ps, from rst_n under a maximum delay) lies in a group the check does not report. 