Reset input delay
=================

Flat timing of run top-2 missed setup by 86.9 ps at the slow corner in every mode but shift. The path ran from the rst_n pin through the reset synchronizer's test bypass into the slices' command registers:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_slice2/u_fast_port.cmd_data[28]$_SDFFE_PP0P_
                           0.0  419.1 ^ input external delay
   ...                               1233.0   data arrival time
                        1176.0 1176.0   max_delay
                         -86.9   slack (VIOLATED)

rst_n is asynchronous and is bounded only by its 1,176 ps maximum delay from the pin, which ignores clock latency at the end. Its input delay was still taken at the mean register arrival (419 ps), so the bound lost that much. The constraints now give rst_n and trst_n their input delay at the clock source (commit c83dba8), and the layout stages rerun when the constraints change (commit 56cdc4f).

=====  ==============================  ============================
Run    Flat setup, slow corner, ps     Worst path
=====  ==============================  ============================
top-2  -86.9                           rst_n into u_slice2's command register
top-3  -43.0                           cmd_slow_data[111] output of u_slice1
=====  ==============================  ============================

Run top-3 then missed on a different path. Slice 1's command outputs cross the die to the south edge, and their 470 ps output budget counts from the mean clock arrival over all registers, which the slices' later registers push out in a flat analysis. The flow's own report of run top-3, which times the slices by their views, gives -52.1 ps on the same output. This is open, and a placement of the top's output buffers closer to slice 1 or an ECO on the routed top is the next step.

Before timing repair, the placed top of run top-3 shows -956.6 ps. The worst paths run from rst_n through the test bypass to every core register, a net that is buffered only by the repair after the clock tree, which brings the design to 0 ps at the tree.
