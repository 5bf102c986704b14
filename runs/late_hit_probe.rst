Late hit probe
==============

An earlier probe with saturated member 0 hits in slice 3, while another group of the slice swapped, saw hits leave 13 cycles after ingress with no excuse that the testbench recognised (tag 0000269). Its code was not kept. The run ``+test=probe_slice3`` of the top's testbench now makes the same traffic. It warms 64 groups of slice 3 and then sends reads and writes of member 0 in every cycle, which live in fast memory because the groups are flat and unswapped. Every 660 cycles two writes to another group of slice 3 cross THRESHOLD 2 and start a swap, or a swap back and swap. You can run it in the simulator with ``make bench-run PLUSARGS=+test=probe_slice3``, or with the Verilator binary that the sign-off's bench check builds. It fails on the frozen RTL:

.. code-block:: text

   BENCH FAIL [cycle 1079] hit tag 0000133 line 00029e61 on fast port 3 left in cycle 13 after ingress in cycle 1065 (limit 10), last META_RD of its line in cycle 712, 1 groups in its set
   SUMMARY probe_slice3: hits checked 243, max hit latency 8, late hits excused 5104 (4637 of them only behind older waiting requests)

Cause
-----

The hit is held by the fast command port of slice 3 (``pmsc_cmd_port``). A move or fetch command that loses the port to the pipeline in three cycles asserts ``side_starved``, which holds lookup issue so that an empty slot reaches cycle 8 four cycles later. The hold lasts until the command is granted, so it covers five cycles, and the four extra empty slots go unused. The cycles below are the bench's, at the first swap. Tag 0000133 reaches the slice input register in the first held cycle, with no request of the slice waiting in the queue.

=====  ===================  ==============  ===========  =================  ================  ==============================
Cycle  Fast move command    Cycles lost     Issue held   Pipeline command   Move granted      Entries waiting for a lookup
=====  ===================  ==============  ===========  =================  ================  ==============================
1066   SEG_RD valid         0               no           yes                no                0
1069   SEG_RD valid         3               yes          yes                no                0
1070   SEG_RD valid         3               yes          yes                no                1
1073   SEG_RD valid         3               yes          no                 yes               4
1074   none                 0               no           no                 no                5
1079   none                 0               no           yes                no                5
=====  ===================  ==============  ===========  =================  ================  ==============================

The SEG_RD leaves on ``cmd_fast_data[3]`` in cycle 1074, the port is idle in cycles 1075 to 1078, and tag 0000133 leaves in cycle 1079, five cycles after its nominal cycle 8. Its group had no move or fetch pending, and its port held 5 to 8 credits throughout.

The Pandeiro-MSC interface document, section Ordering, bounds a hit at cycle 10 when its group has no move or fetch pending, its port has a credit, and no older request of its slice is still waiting in the queue for its lookup. Tag 0000133 meets all three conditions, so the RTL breaks the bound. One held cycle would give the move command its slot and leave the hit in cycle 9.

Fix
---

The port now holds issue for one cycle and asks again only after the freed slot has passed cycle 8 without a grant, which takes a three-bit age counter beside ``side_wait`` (commit 85f009b, three flops to each command port). With it, the first hit behind the probe's first hold leaves in cycle 9, and the twelve listed runs give the same counts as before, both in the simulator and in Verilator. The slice's synthesis, layout and scan chains are rerun with it.

The probe's traffic also runs at the end of ``+test=moves``, after that run's own sequence and a new power-on, because the sign-off allows twelve runs and the list holds twelve. On the RTL before the fix that run fails in the simulator:

.. code-block:: text

   BENCH FAIL [cycle 29290] hit tag 00002c1 line 00028ee3 on fast port 3 left in cycle 13 after ingress in cycle 29276 (limit 10), last META_RD of its line in cycle 28939, 1 groups in its set

With the fix it passes (593 hits checked, the longest 10 cycles, 5,143 late hits excused, 4,442 of them only behind older waiting requests).

Testbench queue rule
--------------------

The testbench excused a late hit behind older requests of its slice only when one of them was itself past cycle 10. With the proposed fix, every fast move command adds one entry to a backlog in the queue that saturated ingress never drains, and the next hit behind that backlog leaves in cycle 11 while the older ones left in cycles 9 and 10. The section Ordering excuses such a hit, because the older requests were still waiting for their lookups when it reached the queue. The reference model now also counts an older request of the slice whose command left in or after this hit's nominal cycle, because such a request was looked up in or after the hit's cycle 4. The first late hit of the frozen RTL has no such request ahead of it and still fails. The twelve listed runs give the same counts with the new rule as without it in both simulators, and the sign-off's bench check passes with it, at the top (17 of 17 items) and at the slice (15 of 15).

==============  ===================  ===============================================  ====================
RTL             Reference model      probe_slice3                                     Twelve listed runs
==============  ===================  ===============================================  ====================
frozen          before               fails, tag 0000133 in cycle 13                   pass
frozen          with the queue rule  fails, tag 0000133 in cycle 13                   pass, same counts
proposed fix    before               fails, tag 000024e in cycle 11 behind a backlog  pass, same counts
proposed fix    with the queue rule  passes, 526 hits checked, 4,928 excused         pass, same counts
==============  ===================  ===============================================  ====================

The table comes from the simulator. Verilator gave the same verdicts, tags and cycles in the second and fourth rows, and the third row was not run in it.

Open points
-----------

* The fix has run on the RTL in the simulator and in Verilator. The layout and sign-off runs that follow it are recorded in the runs table.
* The mutant check has not been rerun with the new queue rule. The rule excuses more hits than before, so a mutant that only delays hits by a cycle or two may now survive.
* Under saturated ingress into one slice the backlog grows by one entry for each fast move or fetch command, and with the fix hits reached cycle 21 in this run, each one excused behind older waiting requests. The specification says that hits to other groups keep their rate of one per cycle while moves wait, but a slice has one fast port for hits and move commands alike, and the specification does not say how they share it.
