First whole sign-off runs
=========================

The sign-off command ran whole on the slice (run slice-3, RTL of commit 355597f) and then on the top (run top-3, the same RTL, commit 56cdc4f for the layout).

The slice passed 26 checks, among them slack in all four modes at the three corners (setup +47.0 ps, hold +10.6 ps), IR drop (0.085% against 0.5%), DRC, LVS, equivalence, crossings and the gate-level runs of the testbench. It failed two:

.. code-block:: text

   FAIL  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught
   ERROR record       runs/signoff.csv has no row for pmsc_slice: run once with --record, and commit it

The top passed lock, design, placement, size, LVS, grid, power, bench, routing, parasitics, corners, coverage and macros. It failed these, and its remaining checks had not ended when this record was written:

.. code-block:: text

   FAIL  structure    2 unread inputs not listed: swap_slow_rd_tag[2], swap_slow_rd_tag[3]
   FAIL  crossings    192 crossings with no [[crossing]] entry
   FAIL  equiv        32 of 1595 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   FAIL  rtl          32 of 1595 macro inputs differ from the RTL: u_slice3/scan_in[0], ...
   FAIL  ir           drop/VDD: 4.4707 % (at most 1.9), 31.3 mV at u_slice3
   FAIL  electrical   slew: 26 pins over; worst scan_lockup_5_32/D 0.6031 ns (at most 0.32)
   FAIL  slack        output_setup/func/SS: -0.023546 ns, u_slice1/cmd_slow_data[55] to cmd_slow_data[111]

The first four are gaps in the top's configuration, not in the design. The slow read tag's slice field is never used, because metadata beats come only on the fast path. The crossings are the register file's synchronized levels, toggles and held words. The slices' scan inputs are rewired by the scan stitch. The configuration now lists each of them with its reason, but the top has not been run again since.

The other three are open design work. The IR drop lies inside slice 3, because every slice draws its own run's power (21.5 mW at the peak workload) through the top's M7 straps. The straps over the slices need more width or a finer pitch. The slew misses are on the lockup latches of the chain links between slices, which the stitch adds after placement without buffers. The setup miss is the one output that crosses the die from slice 1 to the south edge.

===============  ============  ===========
Figure           Slice-3       Top-3
===============  ============  ===========
setup, SS        +47.0 ps      -23.5 ps
hold             +10.6 ps      passed
IR drop          0.085%        4.47%
power            21.5 mW
utilisation      51.95%
===============  ============  ===========

The utilisation figures are the sign-off command's, which count taps and macros over the whole core. The project's target check counts them over the core less the slices and the keep-out, and gives 53.0% for the slice.
