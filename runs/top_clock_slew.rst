Top clock slew at the typical corner
====================================

Run release-2 failed the top's clock check on one pin, in every mode:

.. code-block:: text

   FAIL  clocks       50 of 55 items passed
           fail slew/func/TT: 60.374 ps (at most 60), u_mbist_ctrl.u_mode_table.read_data[215]$_DFFE_PP_/CLK; 1 of 3514 pins over

Diagnosis
---------

The pin is on ``clknet_leaf_49_clk``, driven by a ``BUFx10`` with 20 flops of the MBIST mode table's read register and the clock pin of the mode table itself. The post-CTS hook hangs each SRAM's clock pin on the nearest leaf after the tree is built, so the tree builder sized that buffer for the flops alone. The timer reads the leaf's load as:

.. code-block:: text

   Net clknet_leaf_49_clk
    Pin capacitance: 31.42-33.96
    Wire capacitance: 8.60-8.60
    u_mode_table.u_table.u_macro/clk input (fakeram7_64x256) 25.00

The SRAM pin is 25 fF of the leaf's 42 fF. The two staging macros' leaves (``BUFx8``, 20 flops each) had the same load and reached 85 ps at the slow corner. The limit of 60 ps applies at the typical corner, where the flow does not time, so the flow's slew margin at the slow corner did not cover it.

Fix
---

Commit 991d282 sizes the buffer of every leaf that takes an SRAM clock pin to ``BUFx16f`` of the same Vt, in ``flow/top/post_cts.tcl``, before timing is repaired. The hook prints the three swaps:

.. code-block:: text

   post_cts: clkbuf_leaf_49_clk BUFx10_ASAP7_75t_R -> BUFx16f_ASAP7_75t_R on clknet_leaf_49_clk
   post_cts: clkbuf_leaf_59_clk BUFx8_ASAP7_75t_R -> BUFx16f_ASAP7_75t_R on clknet_leaf_59_clk
   post_cts: clkbuf_leaf_60_clk BUFx8_ASAP7_75t_R -> BUFx16f_ASAP7_75t_R on clknet_leaf_60_clk

Run top-11 rebuilt the top at 8 threads from commit 991d282 on the slice of run release-2, and ``signoff run --only clocks,slack,electrical`` judged it (run clk1):

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 210 s
   PASS  slack        120 of 120 items passed, 211 s
   FAIL  clocks       55 of 56 items passed, 835 s
           fail pending/slew/*/TT: nothing fails under the pending row pmsc_top:clocks:slew/*/TT: remove the row

The row was removed (commit c4b4caf).

=================================  ===============  ===============
Figure                             release-2        top-11 (clk1)
=================================  ===============  ===============
worst clock slew at TT, ps         60.374           45.47
port skew on clk at SS, ps         22.7             10.7
setup at SS, ps                    +17.2            +51.9
hold at FF, ps                     +10.2            +10.7
=================================  ===============  ===============

The other sign-off checks were not run on top-11. The release run that follows (release-3) judges the whole layout.
