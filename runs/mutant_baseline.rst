Mutant check baseline
=====================

The sign-off command's mutant check first runs every testbench run on the RTL as Yosys reads it, with no mutant on. At commit 17775f1 the check stopped there, although all twelve runs passed on the RTL itself:

.. code-block:: text

   error run: with no mutant on, run test=stream of pmsc_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL [cycle 5957] hit tag 0000246 line 10004403 on slow port 0 left in cycle 12 after ingress in cycle 5944 (limit 10)

The failure was the same for every seed and for random and all-ones start values, so it came from a construct read differently, not from a missing reset. Comparing the two simulations cycle by cycle showed the first difference in the region bits leaving dispatch. The mode table's row update wrote its 4-bit field at a variable offset (``merged_row[{region[5:0], 2'b00} +: 4]``). In the Verilog written from Yosys's reading this becomes a part-select with a negative base, which the simulator reads as zero, so every region but the first of a row lost its field. A region set to policy off read back as threshold and started moves.

Commit a886064 writes each of the 64 fields at a fixed offset. Commit 355597f replaces the request queue's reads by a 5-bit index over 24 entries with compare-decoded selects, so that no index can read past the arrays. The equivalence check of the slice then proves with an unknown of the RTL held to its exact value (commit e54e476), where it had needed unknowns as don't-cares before.

After the fixes the check scores the mutants. It caught 22 of 30 in the draw over all modules (19 failed runs and 3 hangs), against the 26 that the bar needs, and 14 of 20 control mutants, against 14. The survivors are listed in the pending file with the tests that they call for.
