MBIST sequence
==============

Pandeiro-MSC tests its 19 macros with March C- at clk: the 16 ways (fakeram7_256x32, four in each slice), the mode table (fakeram7_64x256) and the two staging memories (fakeram_256x128). One engine in each slice tests its four ways in parallel, and the top has one engine for the mode table and one for both staging memories. You start a run and read its result through the TAP. The values and cycle counts below come from the MBIST simulations on the final netlists (``make mbist-sim`` and ``make mbist-sim-slice``) of the runs named with them, with clk at 850 MHz (1,176 ps), hclk at 400 MHz and tck at 50 MHz.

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
4      Shift 01 into the data register (tdi 1, then 0)     7           The start is requested at the falling
                                                                       tck edge in Update-DR
5      Load MBIST_STATUS (tdi 1, 0, 0, 1)                  10
6      Shift 21 bits out of the data register, with tdi    26 each     done (bit 0) stays 0 until the run
       low, and repeat until bit 0 is 1                                has ended
=====  ==================================================  ==========  ======================================

To load the address-derived pattern for the scan test instead, shift 11 in step 4. The pattern load writes every row once and reads nothing, so it reports done with no fail bit (0x000001). Because done is already set from an earlier run, read the status no earlier than the section below gives.

==========  ===================  =========================================
MBIST_CTRL  Data register value  Run
==========  ===================  =========================================
start       01                   March C- on all 19 macros
start       11                   pattern load for the scan test (see the
                                 integration notes, section At-speed test)
none        00 or 10             no run, and the stored pattern bit is kept
==========  ===================  =========================================

Timing of a run
---------------

The request crosses from tck to clk through a synchronizer. The controller then quiesces the unit, waits for four idle cycles in a row, and starts all engines together. The slice and staging engines take 2,560 cycles (10 operations on each of 256 rows), and the mode table engine 640. The status word crosses back to tck as a held word with a toggle. The controller sends a new word only after the TAP has returned the toggle of the last one, so no word is lost at any tck rate or while tck is stopped.

================================================  ==========  ==========
Event, from the falling tck edge in Update-DR     clk cycles  at 850 MHz
================================================  ==========  ==========
req_ready low, the unit quiesced                  5           5.9 ns
req_ready high, the run ended                     2,574       3.03 us
done read through the TAP (fifth poll of step 6)  3,146       3.70 us
================================================  ==========  ==========

A pattern load takes 267 clk cycles (0.31 us) from the falling tck edge in Update-DR to req_ready high, because it runs only the first March element. Steps 2 to 6 took 203 tck cycles in the simulation, which waits eight idle cycles before each of its five polls. These figures are from run release-8.

At the slice level, with the slice's memory test ports driven as the top's controller drives them, a run takes 2,568 clk cycles (3.02 us) from mbist_quiesce high to mbist_done, and a pattern load 262 (0.31 us).

MBIST_STATUS takes a new word at the third rising tck edge after the controller sends it. The controller sends the word of a run's start (done low) a few clk cycles after the falling edge in Update-DR, and the word of its end when the run ends, or about 3 clk cycles after the TAP has taken the start word if that is later. Read the status no earlier than 2,574 clk cycles plus three rising tck edges after the falling edge in Update-DR, and no earlier than the sixth rising tck edge after it, or poll as in step 6. Polling is harmless, because a capture of MBIST_STATUS does not disturb the run. If you stop tck during a run, the words wait in the controller, and MBIST_STATUS is current six rising tck edges after tck runs again, which is less than an instruction load takes.

Expected status
---------------

A passing run reads 0x000001: done set, refused clear and no fail bit. Each macro has its own fail bit, which is set when the macro failed.

===  ===========================================  ===============  ===========
Bit  Meaning when set, or the macro that failed   Macro            Status mask
===  ===========================================  ===============  ===========
0    done, the last run has ended                                  0x000001
1    refused, the start came while a run was                       0x000002
     busy or before the post-reset clear ended
2    ``u_slice0/u_cache.g_way[0].u_way.u_macro``  fakeram7_256x32  0x000004
3    ``u_slice0/u_cache.g_way[1].u_way.u_macro``  fakeram7_256x32  0x000008
4    ``u_slice0/u_cache.g_way[2].u_way.u_macro``  fakeram7_256x32  0x000010
5    ``u_slice0/u_cache.g_way[3].u_way.u_macro``  fakeram7_256x32  0x000020
6    ``u_slice1/u_cache.g_way[0].u_way.u_macro``  fakeram7_256x32  0x000040
7    ``u_slice1/u_cache.g_way[1].u_way.u_macro``  fakeram7_256x32  0x000080
8    ``u_slice1/u_cache.g_way[2].u_way.u_macro``  fakeram7_256x32  0x000100
9    ``u_slice1/u_cache.g_way[3].u_way.u_macro``  fakeram7_256x32  0x000200
10   ``u_slice2/u_cache.g_way[0].u_way.u_macro``  fakeram7_256x32  0x000400
11   ``u_slice2/u_cache.g_way[1].u_way.u_macro``  fakeram7_256x32  0x000800
12   ``u_slice2/u_cache.g_way[2].u_way.u_macro``  fakeram7_256x32  0x001000
13   ``u_slice2/u_cache.g_way[3].u_way.u_macro``  fakeram7_256x32  0x002000
14   ``u_slice3/u_cache.g_way[0].u_way.u_macro``  fakeram7_256x32  0x004000
15   ``u_slice3/u_cache.g_way[1].u_way.u_macro``  fakeram7_256x32  0x008000
16   ``u_slice3/u_cache.g_way[2].u_way.u_macro``  fakeram7_256x32  0x010000
17   ``u_slice3/u_cache.g_way[3].u_way.u_macro``  fakeram7_256x32  0x020000
18   ``u_mode_table.u_table.u_macro``             fakeram7_64x256  0x040000
19   ``u_staging.g_macro[0].u_stage.u_macro``     fakeram_256x128  0x080000
20   ``u_staging.g_macro[1].u_stage.u_macro``     fakeram_256x128  0x100000
===  ===========================================  ===============  ===========

Inside a slice, way w reports on mbist_fail[w] and reaches MBIST_STATUS bit 2 + 4k + w for slice k.

Note that a run that was refused leaves done as it was, so you must check bit 1 before you trust bit 0.

Afterwards the ways and the mode table are zero, as after a reset. You must program the mode table again through AHB-Lite before functional traffic.

Simulations
-----------

Each simulation runs March C-, then the pattern load, then 2,000 cycles of shift and capture with test_mode high, after which it compares every word of every macro with the pattern. The netlist runs of test-1 used the top's final netlist (``7_eco``) with the slice's final netlist (``6_final``) in each slice, or the slice's final netlist alone.

============================  ========================================  =====================  ======================
Target                        Case                                      Status after March C-  Result in run test-1
============================  ========================================  =====================  ======================
``mbist-sim``                 top, every macro good                     0x000001               pass, 4,672 words kept
                                                                                               the pattern
``mbist-sim-bad``             top, bit 7 of slice 2 way 1 reads as 1    0x000801 (bit 11)      bit 11 alone, as
                              (a copy of the way model)                                        expected
``mbist-sim-leak``            top, the mode table written in test mode  0x000001               43 words lost, fails
                                                                                               as it must
``mbist-sim-slice``           slice, every way good                     mbist_fail 0000        pass, 1,024 words kept
                                                                                               the pattern
``mbist-sim-slice-bad``       slice, bit 7 of way 1 reads as 1          mbist_fail 0010        bit 1 alone, as
                                                                                               expected
``mbist-sim-gate-bad``        top, ENA of staging 0's clock gate tied   bit 19 unknown         bit 19 alone, fails
                              low (a copy of the netlist)                                      as it must
``mbist-sim-slice-gate-bad``  slice, ENA of way 1's clock gate tied     mbist_fail 00x0        bit 1 alone, fails
                              low (a copy of the netlist)                                      as it must
``mbist-sim-rtl``             top RTL, every macro good                 0x000001               pass, 4,672 words kept
                                                                                               the pattern
============================  ========================================  =====================  ======================

The two gate cases came after run test-1, and their results are from the final netlists of runs release-6, release-7 and release-8, which agree. A macro whose clock never runs returns unknown read data, so its fail bit is unknown rather than set. The bench counts that as a failure, and so does the check of a gate case, which passes only when March C- fails the gated macro and no other or ends without done.

``make tap-sim`` runs a bench of the TAP and its status crossing on the same netlists (``tap-sim-rtl`` on the RTL). Its cases stop tck after the falling edge in Update-DR and expect the run to start, write MODE_CMD and THRESHOLD during a run and expect OKAY and the sweep after the run, read a failing run's status after tck was stopped through it, pulse trst_n for 3 to 23 ns during a run with tck stopped and expect done afterwards, and run tck at 200 kHz through a run. ``tap-sim-bad`` runs the bench on the RTL of release 1.4, which must fail all of these but the control case of a MODE_CMD write without a run.

The macro models are the project's own, so a fault of a real macro that the models do not reproduce is not covered.
