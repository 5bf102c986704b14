Pandeiro-MSC integration notes
==============================

You integrate Pandeiro-MSC as one hard macro, ``pmsc_top``, with its four slices already placed inside it. It connects to the SoC fabric through the ingress port and AHB-Lite on the north edge, to the fast and slow memory controllers through the command and swap data ports on the south edge, and to the test infrastructure through JTAG and scan on the west edge. The ports and registers are defined in the Pandeiro-MSC interface document, and the floorplan, clocking and budgets in the Pandeiro-MSC specification.

Clocks at the boundary
----------------------

Every port is timed to one of three clocks, which are asynchronous to each other in function. No clock is divided inside the unit, so no port needs a derived clock or phase.

=====  ==================  ==================================================  ==========================
Clock  Function            Ports timed to it                                   Scan shift
=====  ==================  ==================================================  ==========================
clk    850 MHz             req_*, cmd_*, swap_*, scan_in, scan_out             100 MHz, same edge as hclk
hclk   400 MHz             ahb_*                                               100 MHz, same edge as clk
tck    50 MHz              tms, tdi, tdo                                       50 MHz
=====  ==================  ==================================================  ==========================

The input and output delays that the unit was closed against are the specification's port budgets (see its section Targets). test_mode and scan_en are static within a mode, and scan_en is not timed at speed.

Resets at the boundary
----------------------

========  =====  =======================================================================================
Reset     Clock  What you must provide
========  =====  =======================================================================================
rst_n     clk    Low for at least four clk cycles with clk running, because it is synchronized by two flops and the core flops reset synchronously. Assertion may be asynchronous.
hresetn   hclk   Released synchronously to hclk, as AMBA requires. The AHB port then takes a transfer in its first hclk cycle.
trst_n    tck    Asynchronous, as IEEE 1149.1 allows. You can also reset the TAP with five tck cycles of tms high.
========  =====  =======================================================================================

What each reset alone does is given in the interface document, section Resets. req_ready stays low from rst_n until the post-reset clear ends (about 260 cycles), so you need no other handshake before the first request. In test_mode, rst_n reaches the core flops directly from its port, so you must hold it high during shift and capture.

Memory controllers
------------------

The unit relies on the memory controllers for data order, and they must be built to the interface document, section Controller integration rules. In short, each controller serves one port's commands in issue order, returns the beats of one tag in order, returns a credit only after a command has left its input queue, and resets its port logic with rst_n. The fast controller clears the whole metadata area after every rst_n before it serves the next command, and this clear is what makes every group read as identity, flat and clean after a core reset.

Hand-off views
--------------

Each level is delivered with these views, built from the signed-off database.

=======================  ==============================================================
View                     Content
=======================  ==============================================================
GDS                      layout of pmsc_top with the slices and macros merged
LEF                      abstract of pmsc_top with pins, keep-out and routing blockages
Liberty                  timing model of pmsc_top at SS and FF
netlist                  gate-level Verilog of pmsc_top and pmsc_slice, scan inserted
SPEF                     extracted parasitics of each level
SDC                      one file per mode: func, shift, capture, mbist and jtag
=======================  ==============================================================

Note that the LEF keeps M1 to M7 blocked over the 40 x 40 um keep-out, where the SoC places its thermal sensor and process monitor. Bumps continue over it on the 50 um grid.

Scan chains
-----------

The eight block chains run from scan_in[i] to scan_out[i], through chain i of slices 0, 1, 3 and 2 in that order, with lockup latches wherever a chain changes clock branch. The chain description, with the order of every flop and lockup latch and each chain's length, is written by the scan stitching after placement and delivered with the final netlist. Shift at 100 MHz with test_mode and scan_en high, then capture with scan_en low and two clk pulses at 850 MHz.

Before the scan test, load the address-derived pattern into the macros with MBIST (see below, pattern bit set), because the way and mode table reads are part of the captured paths. After the scan test, assert rst_n before functional traffic.

MBIST sequence
--------------

MBIST is run through the TAP. The codes and status bits are in the interface document, section JTAG TAP.

#. Release rst_n and wait until the post-reset clear has ended. A start during the clear is refused.
#. Reset the TAP with trst_n or five tck cycles of tms high.
#. Load the instruction MBIST_CTRL (1000) and shift 2'b01 through the data register. Update-DR requests the run. Shift 2'b11 instead to load the scan pattern.
#. Load MBIST_STATUS (1001) and read its 21 bits until done (bit 0) is set. A March C- run takes at least 2,560 clk cycles after the unit has quiesced.
#. Check that refused (bit 1) is clear and that the 19 fail bits [20:2] are zero.
#. Program the mode table again through AHB-Lite, because the run leaves the unit in its post-reset state.

The run quiesces traffic itself, so you can start it during traffic. The data in memory is kept, because moves and fetches complete before the engines run and the remap table holds every entry that changed.
