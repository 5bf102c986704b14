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

At-speed test
-------------

The at-speed test is launch-on-capture from the functional clock clk. The reference "At-Speed Test Considering Deep Submicron Effects" runs its robust delay tests this way (sections Dynamic Compaction Experiments and Robust Test (launch-on-capture)), as a scan load followed by clock pulses (section Apply KLPG to Industrial Designs). You load the chains at 100 MHz with scan_en high, drop scan_en, and give two clk pulses 1,176 ps apart. The first pulse launches the transitions from the loaded state and the second captures them. You then raise scan_en and unload the chains while you load the next pattern. The reference gives no tester timing, so the timing below comes from the capture constraints and from the final layout.

Before the first scan load, run MBIST with the pattern bit set (step 3 of the MBIST sequence below, with 2'b11), then raise test_mode. The engines write an address-derived word into every row of all 19 macros: bit i of the word at address a is bit (i mod n) of a, inverted for even i, where n is the macro's address width (8 for the ways and the staging memories, 6 for the mode table). The wrappers block every macro write while test_mode is high, so the reads in capture return this pattern (review row R18). Do not pulse rst_n between the pattern load and the end of the scan test, because the post-reset clear would write zeros over the ways and the mode table.

Pins during shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =============================  ========================================================
Pin        Shift                          Capture
=========  =============================  ========================================================
test_mode  1                              1
scan_en    1                              0 from at least 10 ns before the launch pulse until at
                                          least 10 ns after the capture pulse
clk        100 MHz                        two rising edges 1,176 ps apart, low otherwise
hclk       100 MHz, same edge as clk      held low
tck        held low                       held low
trst_n     0                              0
rst_n      1                              1
hresetn    1                              1
other      held                           held at their shift values; outputs are not strobed
inputs                                    between the two pulses
=========  =============================  ========================================================

Only clk pulses in capture. hclk is asynchronous to clk in function and the capture constraints give the crossings between them a maximum delay but no phase, so the hclk registers hold their loaded values through capture and act only as steady sources for the clk paths. The AHB-Lite logic therefore gets no at-speed transition from this procedure. trst_n low keeps the TAP in Test-Logic-Reset with tck stopped. In test_mode the reset synchronizers are bypassed, so rst_n, hresetn and trst_n reach their registers directly. With trst_n low the MBIST controller's TAP-side registers (request and status) capture their reset values.

scan_en timing
~~~~~~~~~~~~~~

The capture constraints hold scan_en at 0 and do not time it at speed. ``make scan-enable-timing`` releases it and times it from the clk edge at its pin into all 21,106 scan enable pins of the final layout, flat across the top and its four slices, with the derates and uncertainty of the capture constraints. In run test-1 the scan_en tree of the final layout gave these figures.

=======================================================  =========  =========
Figure                                                   SS         FF
=======================================================  =========  =========
latest arrival at a scan enable pin                      935.0 ps   508.3 ps
earliest arrival at a scan enable pin                    160.5 ps   90.7 ps
settling time before the launch edge at the clk pin      740.9 ps   384.6 ps
time scan_en must stay after a clk edge at the clk pin   207.1 ps   142.4 ps
=======================================================  =========  =========

Change scan_en at least 741 ps before the launch edge and no earlier than 207 ps after the last shift edge or the capture edge, both measured at the pins. The procedure leaves one shift cycle (10 ns) on each side, which ``make scan-enable-timing`` checks, and which also covers the tester's own skew. The worst settling path ends in slice 3 after 14 buffers and inverters, most of them added by repair. scan_en is therefore not suited to launch-on-shift at 850 MHz without a pipelined scan enable.

Unknown values in capture
~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state MBIST simulation runs 2,000 cycles of shift and capture in test mode after the pattern load and finds every word of the 19 macros unchanged (``make mbist-sim`` and ``make mbist-sim-slice``, run test-1). What remains unknown to the pattern generator, and what masks it, is listed here.

=============================================  ===============================================================
Source                                         Mask
=============================================  ===============================================================
The output register of each SRAM macro, which  Model each macro as a read-only memory that holds the pattern.
holds the last read of the shift at the        Its output is known after a capture pulse with the macro
launch pulse                                   enabled, and unknown before. Mask the cells that capture it
                                               while it is unknown.
69 TAP registers with asynchronous reset,      trst_n low holds them at their reset values, and tck does not
clocked by tck and not on a chain              pulse.
Two tck flops of the TAP's status              They feed only TAP registers that trst_n holds in reset.
synchronizer, without reset
Two tck flops of the TAP's reset synchronizer  test_mode selects the bypass of the synchronizer.
Functional inputs                              The tester holds each at a known value through capture.
=============================================  ===============================================================

Note that the 43 lockup latches are transparent while their clock is low, but they drive only scan inputs, which scan_en low deselects in capture.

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
