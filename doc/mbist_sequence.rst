MBIST sequence
==============

Pandeiro-MSC tests its 19 macros with March C- at clk: the 16 ways (fakeram7_256x32, four in each slice), the mode table (fakeram7_64x256) and the two staging memories (fakeram_256x128). One engine in each slice tests its four ways in parallel, and the top has one engine for the mode table and one for both staging memories. You start a run and read its result through the TAP. The values and cycle counts below come from the MBIST simulation (``make mbist-sim``), with clk at 850 MHz, hclk at 400 MHz and tck at 50 MHz.

TAP registers
-------------

The instruction register is 4 bits long. Every register shifts least significant bit first, so the first bit you put on tdi is bit 0.

============  ====  ======  ==================================================
Instruction   Code  Length  Use
============  ====  ======  ==================================================
MBIST_CTRL    1000  2       [0] start, [1] pattern; read back as {pattern, 0}
MBIST_STATUS  1001  21      done, refused and one fail bit per macro
IDCODE        0001  32      0x1504D001, selected after trst_n
============  ====  ======  ==================================================

Sequence
--------

Every step starts and ends in Run-Test/Idle. An instruction load takes 10 tck cycles (tms 1, 1, 0, 0, then four bits with tms high on the last, then 1, 0), and a data register of n bits takes n + 5.

=====  ==================================================  ==========  ======================================
Step   Action                                              tck cycles  What you see
=====  ==================================================  ==========  ======================================
1      Release rst_n, hresetn and trst_n                               req_ready rises 261 clk cycles later,
                                                                       when the post-reset clear has ended
2      Five tck cycles with tms high, then one with tms    6           Run-Test/Idle
       low
3      Load MBIST_CTRL (tdi 0, 0, 0, 1)                    10
4      Shift 01 into the data register (tdi 1, then 0)     7           The start is requested at Update-DR
5      Load MBIST_STATUS (tdi 1, 0, 0, 1)                  10
6      Shift 21 bits out of the data register, with tdi    26 each     done (bit 0) stays 0 until the run
       low, and repeat until bit 0 is 1                                has ended
=====  ==================================================  ==========  ======================================

To load the address-derived pattern for the scan test instead, shift 11 in step 4. The pattern load was not simulated here.

Timing of a run
---------------

The request crosses from tck to clk through a synchronizer. The controller then quiesces the unit, waits for four idle cycles in a row, and starts all engines together. The slice and staging engines take 2,560 cycles (10 operations on each of 256 rows), and the mode table engine 640. The status word crosses back to tck, where each word is held for 512 clk cycles before the next one is sent.

==================================================  =======================
Event, counted from the Update-DR edge of step 4    clk cycles (850 MHz)
==================================================  =======================
req_ready low, the unit quiesced                    4
req_ready high, the run ended                       2,574
done read through the TAP (fifth poll of step 6)    3,138
==================================================  =======================

Read the status no earlier than 2,574 clk cycles plus three tck cycles after Update-DR, or poll as in step 6. Polling is harmless, because a capture of MBIST_STATUS does not disturb the run.

Expected status
---------------

A passing run reads 0x000001: done set, refused clear and no fail bit.

========  ==============================================================
Bits      Meaning when set
========  ==============================================================
[0]       done, the last run has ended
[1]       refused, the start came while a run was busy or before the
          post-reset clear had ended
[2+4k+w]  way w of slice k failed (k, w from 0 to 3)
[18]      the mode table failed
[19]      staging memory 0 failed
[20]      staging memory 1 failed
========  ==============================================================

Note that a run that was refused leaves done as it was, so you must check bit 1 before you trust bit 0.

Afterwards the ways and the mode table are zero, as after a reset. You must program the mode table again through AHB-Lite before functional traffic.

Simulations
-----------

The simulations run the synthesized top netlist with the routed slice netlist in each slice, because the top is not yet routed. Once it is, the same targets run its final netlist.

==================  ===========================================================  =================
Target              Case                                                         MBIST_STATUS
==================  ===========================================================  =================
``mbist-sim``       every macro good                                             0x000001
``mbist-sim-bad``   bit 7 of slice 2 way 1 reads as 1 (a copy of the way model)  0x000801 (bit 11)
``mbist-sim-rtl``   every macro good, on the RTL                                 0x000001
==================  ===========================================================  =================
