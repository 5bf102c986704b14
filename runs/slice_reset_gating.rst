Slice reset gating
==================

The first placement of the slice (run slice-1) missed setup by 333.9 ps, with a TNS of -661.7 ps. Only two endpoints failed, and both were the command valid outputs:

.. code-block:: text

   startpoint rst_n (input, 600 ps budget)   endpoint cmd_fast_valid (output, 770 ps budget)
   startpoint rst_n (input, 600 ps budget)   endpoint cmd_slow_valid (output, 770 ps budget)

The command port ANDed its valid register with the slice's synchronized reset, so one path carried both port budgets, 1,370 ps against a 1,176 ps period. The gate was not needed, because the top already gates every command valid with the raw rst_n port so that valid falls at once with the reset. Commit 6275bbe drives the slice's valids straight from their registers.

=======  =========  ==========  ===========
Run      Stage      WNS, ps     Hold, ps
=======  =========  ==========  ===========
slice-1  placement  -333.9
slice-2  placement  +91.8
slice-2  routed     +33.7       +10.0
=======  =========  ==========  ===========

In run slice-2 (commit 667cf01) the next endpoint is ``u_fast_port.credits[3]``. The slice's die is 122.04 x 83.16 um with a 53.3% utilization after routing.
