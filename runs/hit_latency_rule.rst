Hit latency rule
================

The requirements bound a hit at cycle 10 after the ingress register. The testbench used to excuse a late hit behind any older request of its slice that was itself late, or that had waited more than 10 cycles, so behind one late hit a whole backlog went unjudged. The Pandeiro-MSC specification now gives the causes in one place (section Hit latency), with how the command ports are shared (section Sharing the command ports) and the victim order (section Victim order). The reference model judges every late hit against these causes from its own window alone, and each run prints one line per cause.

Rule
----

A late hit is excused by the first of these causes that its window shows:

=====================================  ==============================================================
Cause                                  Evidence in the hit's window
=====================================  ==============================================================
no credit on its port                  its port down to one free credit or none
older request of its group             an older request of its group leaves in or after its cycle 8
META_WR of its group                   a META_WR of its group
move of its group                      a segment command of its group, from 16 cycles before
fetch of its metadata line             a META_RD of its line, from 16 cycles before
lookup slots of its slice              delay beyond cycle 8 at most 2 plus the count of older
                                       commands of the slice in or after its cycle 8, other commands
                                       of the slice, fetch returns (twice), move META_WRs (twice more),
                                       short-credit cycles of the slice's other port, and the older
                                       requests open at each fetch return or move META_WR from 16
                                       cycles before
sweep items of a mode change           a mode change in progress
=====================================  ==============================================================

The model also checks the port sharing rule on every swap: the slow SEG_RD of a phase must leave at most 8 cycles after its fast SEG_RD while the slow port has credits.

Counts before and after
-----------------------

The before column is the old bench at commit c99bc84 (``signoff run signoff/pmsc_top.toml --only bench``, output folder ``top-bench-before`` of the build folder), which printed the total and the hits excused only behind older waiting requests. The after column is the sign-off command's bench check at commit 0c5e563 (output folder ``h5-top-bench-2``, 17 of 17 items passed). The slice's ``--only lock,design,bench`` at the same commit passed all three checks (output folder ``h5-slice-function``, bench 15 of 15 items). Each after cell lists the excused hits by cause, and the max hit latency of the hits within the bound was 10 in every run but stream (8) and errors (not judged).

=================  ============================  ======================================================
Run                Before: excused (behind       After: excused by cause
                   waiting)
=================  ============================  ======================================================
workload           52 (5)                        pass, 52: 18 group, 29 META_WR, 5 lookup slots
stream             0                             pass, none
errors             latency not judged            pass, latency not judged
mode_saturated     9 (0)                         pass, 9: 9 META_WR
moves              5,149 (4,437)                 pass, 6,514: 1,392 credit, 823 group, 14 META_WR,
                                                 4,285 lookup slots
reset_core         178 (8)                       pass, 178: 75 credit, 70 group, 11 META_WR, 14 fetch,
                                                 5 lookup slots, 3 sweep
reset_fabric       227 (23)                      pass, 227: 159 group, 45 META_WR, 23 lookup slots
reset_tap          234 (23)                      pass, 234: 36 group, 9 META_WR, 166 fetch, 23 lookup
                                                 slots
sweep              245 (33)                      pass, 245: 141 group, 61 META_WR, 10 fetch, 33 lookup
                                                 slots
reorder            1,189 (12)                    pass, 1,189: 1,143 credit, 21 group, 7 META_WR,
                                                 6 fetch, 12 lookup slots
mbist              556 (96)                      pass, 556: 1 credit, 140 group, 24 META_WR, 295 fetch,
                                                 96 lookup slots
random, seed 1     328 (52)                      pass, 328: 189 credit, 58 group, 24 META_WR, 5 fetch,
                                                 52 lookup slots
=================  ============================  ======================================================

The moves run has more late hits than before because its directed checks were added since.

Lookup evidence
---------------

The first form of the rule counted a fetch return twice and nothing else for an install, and 8 of the 12 runs failed on the frozen RTL. In the RTL (``pmsc_req_queue`` and ``pmsc_slice``), a miss that finds all four fetches busy or no way of its set free goes back with ``resource_wait_q`` set and takes no lookup until ``resource_free``, which is ``install_go``. Every fetch or move install wakes every such request at once, and each takes one lookup ahead of younger hits without a command. A move's install also ends ``move_wait_q`` of the requests of its group.

The bench now keeps the open requests of each slice. For every fetch return, and for every META_WR of a group with a segment command in the 16 cycles before it, it counts the older requests still open then, and adds these counts from 16 cycles before a hit's window. The specification's section Hit latency states the same count. The rule still judges each hit alone, and no excuse is carried from one request to the next.

With fetch returns alone (commit f53a3dc, output folder ``h5-top-bench-1``) the check failed one item:

.. code-block:: text

   fail run/test=reset_fabric: BENCH FAIL [cycle 20609] hit tag 0000ec2 line 00002f42 on slow port 2 left in cycle 11 after ingress in cycle 20597 (limit 10), 0 lookup slots of its slice accounted for, last META_RD of its line in cycle 5025, last META_WR in cycle 5014, 2

The port trace of that run (``+trace_from=20560``) shows the cause:

.. code-block:: text

   TRACE 20596 fast2 op 3 data 60014b86000000
   TRACE 20597 fast2 op 5 data b0014ba4006200
   TRACE 20597 accept tag 0000ec2 line 00002f42 write 0 slice 2
   TRACE 20603 slow2 op 1 data 30014b80000c71
   TRACE 20604 slow2 op 1 data 28014b84000c95
   TRACE 20609 slow2 op 6 data c0005e84000ec2

A move of slice 2 sent its last SEG_WR and META_WR as the hit arrived. Two older writes of the moved group, accepted long before, left 6 and 7 cycles after the META_WR, so they were looked up just as the hit reached the queue. They left before the hit's cycle 8, so the first count did not see them. Counting the move's META_WR like a fetch return (commit 0c5e563) excuses the hit and fails no other.

Open points
-----------

* The count is an upper bound. The bench can't see which open requests rest, so every older open request at an install counts, including requests that were not resting. A hit delayed by a fault in the wake-up logic can therefore be excused, as with top mutant 3.
* The reset_fabric hit was read from the port trace and the RTL. No internal signal was traced, because a probe build of the bench did not finish compiling in the time given.
* The runs used Verilator through the sign-off command only. The ``bench-run`` make target that runs one test in the simulator does not exist in the Makefile, so no run was made in the simulator.
* Before the move META_WR was counted, the check failed on the reset_fabric hit above. With the final count it was seen to fail on slice mutant 21 (record Tests for the surviving mutants, section Slice score after the hit latency rule), but that mutant also stalls a sweep, so no input was found that fails the rule alone.
