Top mesh, scan links and ECO stage
==================================

Run top-3 failed sign-off on IR drop (4.47% against 1.9%), slew (0.603 ns against 0.32 ns at the lockup latches of the slice-to-slice chain links) and setup (-23.5 ps on ``cmd_slow_data[111]``). Run top-4 is the layout of commit 3cb1666, with the RTL of commit 355597f, built with 8 threads. It was judged by sign-off runs of single checks, not by a whole run.

Mesh
----

In top-3 the M8 and M9 pairs stood only at the bump pitch, so an M7 strap over a slice met an M8 strap of its net every 50 um, and each slice's 21.5 mW came up M7 over 25 um on average. Top-4 repeats the M8 and M9 pairs every 12.5 um, four times in a bump pitch, with each bump still on a strap of its own net:

.. code-block:: text

   PASS  drop/VDD   1.5186 % (at most 1.9), 10.6 mV at u_staging.g_macro[1].u_stage.u_macro (291.34, 51.12)
   PASS  drop/VSS   1.732 % (at most 1.9), 12.1 mV at u_mode_table.u_table.u_macro (283.075, 173.136)

These figures leave the slices out. The IR check takes each slice's current from the slice's own whole sign-off run in the same build folder, and the build of top-4 had none, so it gave each slice 0 W without a note (its feed file lists ``"u_slice0" "0.0"``). The release run of ``make signoff``, which ran the slice first, gave 2.66% on VDD and 2.95% on VSS with this mesh, worst in slice 3, so the mesh alone does not close the drop.

Scan links
----------

A first try placed each lockup latch at the output of the element before it, so that the long link would hang on the latch's Q. That put the link on the half cycle after the latch opens, and global routing started its repair at -200.7 ps on ``u_slice3/scan_in[3]``. The repair then spread over the staging path and ended at -93.2 ps. The latches went back to the element after them, and a BUFx4f now buffers each slice's scan output at its pin.

ECO stage
---------

The routed top still had slew misses that the placement's repair had not seen, because its estimate took the links straight across the slices. The new ECO stage (``7_eco``) repairs on the extracted wires:

.. code-block:: text

   eco: before repair
   worst slack max 19.7
   worst slack min 9.5
   scan_lockup_5_32/D                    320.00  448.88 -128.88 (VIOLATED)
   eco: after repair
   worst slack min 15.3

It took three rounds, with 16 pins at or over a limit at the start, then 15, 2 and none. In the first round the route left 10 violations round 38 changed cells, which the repair put back with their wires. The setup figure of 0.0 after it is a lockup latch's D pin, which borrows time. The repair's log lines are kept among the tools' log excerpts.

Constraints
-----------

Without the shift-mode hold exception from hclk registers to the D pins of clk registers, hold in shift failed on 63 endpoints (worst -179.9 ps at SS, ``u_config.held[1]`` to ``u_config.dst_data[1]/D``), so the exception stays. With it, the exception check passed (3 of 3) on this layout, unlike run top-3. The reset crossings were split by path, and the slices' rewired scan inputs are held at 0 in the equivalence checks.

=====================================  ====================  ====================
Figure                                 top-3                 top-4
=====================================  ====================  ====================
IR drop, VDD / VSS                     4.47% / 4.49%         1.52% / 1.73% (slices at 0 W)
worst slew, SS                         0.603 ns (26 over)    0.287 ns (0 over)
setup, SS, every mode                  -23.5 ps              met
hold, SS, shift                        passed                passed (exception)
crossings                              192 without entry     passed
equivalence, rtl                       32 pins differ        passed
=====================================  ====================  ====================

Not run on top-4: DRC, LVS, gate-level simulation, mutants, power and the other checks of a whole run. The whole runs follow with the RTL of commit 85f009b.
