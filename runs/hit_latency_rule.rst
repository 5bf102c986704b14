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
                                       of the slice, fetch returns (twice) and short-credit cycles of
                                       the slice's other port
sweep items of a mode change           a mode change in progress
=====================================  ==============================================================

The model also checks the port sharing rule on every swap: the slow SEG_RD of a phase must leave at most 8 cycles after its fast SEG_RD while the slow port has credits.

Counts before and after
-----------------------

The before column is the old bench at commit c99bc84 (``signoff run signoff/pmsc_top.toml --only bench``, output folder ``top-bench-before`` of the build folder), which printed the total and the hits excused only behind older waiting requests. The after column is the new bench in Verilator, run by hand with seed 1 (output folder ``dev/new2``).

=================  ============================  ======================================================
Run                Before: excused (behind       After
                   waiting)
=================  ============================  ======================================================
workload           52 (5)                        pass; 18 group, 29 META_WR, 5 lookup slots
stream             0                             pass; none
errors             latency not judged            pass; latency not judged
mode_saturated     9 (0)                         pass; 9 META_WR
moves              5,149 (4,437)                 fails; 27 credit, 807 group, 12 META_WR, 4,303 lookup
                                                 slots before the new directed checks were added
reset_core         178 (8)                       fails, 1 hit
reset_fabric       227 (23)                      fails, 2 hits
reset_tap          234 (23)                      fails, 8 or more hits
sweep              245 (33)                      fails, 1 hit
reorder            1,189 (12)                    fails, 5 hits
mbist              556 (96)                      fails, 8 or more hits
random, seed 1     328 (52)                      fails, 8 or more hits
=================  ============================  ======================================================

The moves counts are from the first build of the new rule, before its directed checks were added, when that run passed.

What failed
-----------

With the lookup count in force, 8 of the 12 runs fail on the frozen RTL. The RTL was not changed and the rule was not loosened. Every failing hit is a slow or fast hit of a slice that is fetching many fresh groups, for example:

.. code-block:: text

   test=reset_core: BENCH FAIL [cycle 1202] hit tag 000007a line 04048d60 on slow port 3 left in cycle 12 after ingress in cycle 1189 (limit 10), 0 lookup slots of its slice accounted for, last META_RD of its line in cycle 1054, 1 groups in its set
   test=reset_fabric: BENCH FAIL [cycle 20609] hit tag 0000ec2 line 00002f42 on slow port 2 left in cycle 11 after ingress in cycle 20597 (limit 10), 0 lookup slots of its slice accounted for, last META_RD of its line in cycle 5025, last META_WR in cycle 5014, 2 groups in its set
   test=mbist: BENCH FAIL [cycle 1794] hit tag 000011d line 10060a60 on slow port 3 left in cycle 22 after ingress in cycle 1771 (limit 10), 7 lookup slots of its slice accounted for, last META_RD of its line in cycle 1663, 1 groups in its set

From the RTL, the slice takes lookup slots that no port shows. A miss that finds all four fetches busy goes back with ``resource_wait_q`` set, and every install (``resource_free``, which is ``install_go`` in ``pmsc_slice``) wakes every such request, so each takes another lookup ahead of younger hits without a command. Lookup issue is also held while an install waits for write buffer room and while the buffer is full, which no port shows either. These lookups are inside the specification's cause "lookup slots of its slice", but the count that the table gives as its evidence is too small for them, so the rule as written does not yet let a checker judge such a hit alone.

Open points
-----------

* The lookup-slot evidence must count the lookups of requests woken by an install, which means the model has to follow the slice's fetch slots from the META_RD tags and the returned beats. Until then the bench fails the 8 runs above, and CI with it.
* The failing hits were not traced cycle by cycle, so the reading above is from the RTL alone.
* The bench was run in Verilator only, by hand, and not through the sign-off command's bench check, nor in the simulator.
