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
hclk   400 MHz             ahb_*, hresetn                                      100 MHz, same edge as clk
tck    50 MHz              tms, tdi, tdo                                       50 MHz
=====  ==================  ==================================================  ==========================

test_mode and scan_en are static within a mode, and scan_en is not timed at speed. scan_en is also the test enable of every clock gate inside the unit and opens all of them, so you must hold it low in functional mode and during MBIST. You must treat the three clocks as asynchronous in the SoC's constraints, because the unit synchronizes every signal that passes between them.

Port budgets
~~~~~~~~~~~~

The unit was closed against these budgets, which are the delays outside the unit. Each counts from the mean arrival of the port's clock at the unit's own registers, so you meet them by clocking your flops at the port's boundary with the same insertion delay as the unit's registers.

============================================  =====  ========  =========  =========
Ports                                         Clock  Input     Output     Hold
============================================  =====  ========  =========  =========
req_valid, req_header                         clk    530 ps                0 ps
req_ready                                     clk              530 ps     0 ps
cmd_*_valid, cmd_*_data                       clk              470 ps     0 ps
cmd_*_credit                                  clk    470 ps               0 ps
swap_* in and out                             clk    590 ps    590 ps     0 ps
ahb_*, hresetn                                hclk   1,250 ps  1,250 ps   0 ps
tms, tdi, tdo                                 tck    8 ns      8 ns       0 ps
scan_in, scan_out                             clk    40%       40%        0 ps
============================================  =====  ========  =========  =========

The hold column is the least delay outside the unit, with the same reference. The scan ports take 40% of the clock period, 470 ps at speed and 4 ns in shift. rst_n and trst_n are asynchronous and have no hold check: each must reach every register within 1,176 ps of its pin.

Resets
------

Each clock domain takes its reset through a two-flop reset synchronizer (``pmsc_reset_sync``), except where the table says otherwise. Every reset can be asserted alone.

==========  ========  ========================================================================================
Domain      Reset     What resets it and what you must provide
==========  ========  ========================================================================================
clk, top    rst_n     rst_n through its synchronizer. Hold rst_n low for at least four clk cycles with clk running. Assertion may be asynchronous. Core flops reset synchronously.
clk, slice  rst_n     The same synchronized core reset, which the top sends to each slice's rst_n port. The slice port has 600 ps of the cycle outside it, and inside the slice it also enters the enables of the clock gates.
clk, AHB    hresetn   The core ends of the AHB crossings take rst_n and hresetn together through a synchronizer of their own. Hold hresetn low for at least two clk cycles with clk running.
clk, TAP    trst_n    The core ends of the TAP crossings take rst_n and trst_n together through a synchronizer of their own. Hold trst_n low for at least two clk cycles with clk running.
hclk        hresetn   hresetn reaches the register file directly, so you must release it on an hclk edge, as AMBA requires. rst_n also resets the register file through a synchronizer on hclk.
tck         trst_n    The TAP resets asynchronously on trst_n or on rst_n, as IEEE 1149.1 allows. Its release from rst_n waits for a synchronizer on tck. You can also reset the TAP with five tck cycles of tms high.
==========  ========  ========================================================================================

What each reset alone does is given in the interface document, section Resets. req_ready stays low from rst_n until the post-reset clear ends (about 260 cycles), so you need no other handshake before the first request. In test_mode every synchronizer is bypassed and each reset reaches its flops directly from its port, so you must hold rst_n and hresetn high and trst_n low during shift and capture.

Clock crossings
---------------

Every crossing is inside the unit, and none needs a constraint from you. The hand-off constraints bound each crossing path to one core cycle (1,176 ps, ignoring clock latency) and drop its hold check.

===============  ============================================================  ==========================================
Direction        Signals                                                       Scheme
===============  ============================================================  ==========================================
clk to hclk      CORE_READY, the sweep busy level, the MBIST-ran level          two-flop synchronizer (``pmsc_sync``)
clk to hclk      sweep done                                                    toggle into a two-flop synchronizer
hclk to clk      mode commands (15 bits), configuration (45 bits)              held word with a request and acknowledge
                                                                               toggle (``pmsc_hold_cross``)
clk to hclk      event counters (97 bits)                                      held word with a request and acknowledge
                                                                               toggle, copied again and again
tck to clk       MBIST request and its pattern bit                             toggle into a synchronizer, the pattern
                                                                               bit held with it
clk to tck       MBIST status (21 bits)                                        held word, captured on its synchronized
                                                                               toggle and held until its acknowledge
                                                                               toggle returns
===============  ============================================================  ==========================================

Memory controllers
------------------

The unit relies on the memory controllers for data order, and they must be built to the interface document, section Controller integration rules. In short, each controller serves one port's commands in issue order, returns the beats of one tag in order, returns a credit only after a command has left its input queue, and resets its port logic with rst_n. The fast controller clears the whole metadata area after every rst_n before it serves the next command, and this clear is what makes every group read as identity, flat and clean after a core reset.

Power, IR drop and bumps
------------------------

The IR limit of 3% per rail at 1.25 times the peak workload is 2.4% at the peak workload. It is shared between the levels: the top may drop 1.9% from the bumps to each slice's supply pins, and the slice 0.5% from its pins to its cells, because the drops add. The top's IR analysis takes each slice's power from that slice's own sign-off run.

The power figures below are release 1.2's, before the clock gates of release 1.3, whose limits are 16.1 mW for a slice and 81.8 mW for the top (specification, section Targets). Every power figure below includes the SRAMs at the requirements' figures (1.2 mW for each way macro, 3.5 mW for the mode table and 2.8 mW for each staging macro, each active in every cycle), so all of them, and the IR drops that rest on them, are estimates.

The figures that depend on the final layout are gathered here, each with the run that gave it. Update this table when the floorplan changes. Run release-4 is ``make signoff`` in a clean clone of commit 47983fe (RTL of commit 85f009b).

================================================  ======================  ================================
Figure                                            Value                   Source
================================================  ======================  ================================
die of pmsc_slice                                 122.040 x 81.000 um     run release-4
die of pmsc_top                                   297.756 x 186.840 um    run release-4
keep-out, lower left to upper right               (106.636, 73.140) to    run release-4
                                                  (146.636, 113.140) um
power of one slice, TT, peak workload (estimate)  21.5 mW                 run release-4
power of pmsc_top with its slices, TT (estimate)  109.1 mW                run release-4
IR drop of the slice, worst rail (estimate)       0.14%                   run release-4
IR drop of the top, VDD / VSS (estimate)          1.47% / 1.42%           run release-4
================================================  ======================  ================================

The top's drop is judged against its 1.9% share, so the margin left for a later change of the layout is 0.43 points on VDD, about a fifth of the share. The outline of release 1.2 is 3 um narrower and 2 um lower than release 1.1's, but the bumps stand on the same grid from the same corner, so the sign-off analysis feeds the same 144 points, and the drop moved from 1.51% to 1.47% on VDD. Keep that margin: a new outline moves the bumps against the straps, and the drop of run release-1 on a coarser mesh (2.95%) shows how fast it is lost.

The bumps stand on a 50 um grid whose first bump is at (25, 25) um from the lower left corner of the outline, over the whole die, the keep-out included. A bump is VDD where its row and column numbers add up to an even number, and VSS elsewhere. The outline above holds 24 bumps, 12 on each rail:

========  =====  =====  =====  =====  =====  =====
Row (y)   x=25   x=75   x=125  x=175  x=225  x=275
========  =====  =====  =====  =====  =====  =====
y=175     VSS    VDD    VSS    VDD    VSS    VDD
y=125     VDD    VSS    VDD    VSS    VDD    VSS
y=75      VSS    VDD    VSS    VDD    VSS    VDD
y=25      VDD    VSS    VDD    VSS    VDD    VSS
========  =====  =====  =====  =====  =====  =====

The M8 and M9 mesh repeats a VDD and VSS pair every 10 um, at 2.0 um wide, with the VDD strap 3 um below or west of a bump line and the VSS strap 2 um above or east of it. The sign-off analysis takes a 16 um pad for each bump and feeds every M9 strap of the bump's net whose centre lies under the pad, two straps a bump, at three points along each. ``make top-bumps`` prints these points for the current outline, and the top's sign-off configuration holds them.

Keep-out
--------

The keep-out is the 40 x 40 um square between the four slices, made of their notches and the channel cross. It is reserved for the SoC's thermal sensor and process monitor. The unit places no cell there, no tap, fill or decap, and draws no shape on M1 to M7. Only the M8 and M9 mesh crosses it, and the bump grid continues over it. The floorplan check of run release-4 finds no cell, no row and no wire or via on M1 to M7 in it on the placed and on the final top, and the check of the slice's GDS finds no cell, wire or via in each slice's part of it.

In the layout of run release-4 the hand-off session finds the keep-out at these corners, measured from the lower left corner of the outline, which is the abstract's origin:

===========  ==========  ==========
Corner       x, um       y, um
===========  ==========  ==========
lower left   106.636     73.140
upper right  146.636     113.140
===========  ==========  ==========

The square follows the slices, so it moves with the next floorplan. The abstract delivered with the layout is the reference: the keep-out is the hole in its obstructions on M1 to M7.

Using the square
~~~~~~~~~~~~~~~~

You can place cells in the square and route them on M1 to M7 inside it. The abstract obstructs M1 to M7 over the rest of the outline, and no pin of the unit lies in the square. M8 and M9 stay the unit's: they carry its power mesh, and the abstract obstructs them over the whole outline, the square included.

A LEF macro is a rectangle, and the ASAP7 technology LEF defines no OVERLAP layer, so the abstract cannot draw the outline around the square. Its SIZE is the whole rectangle, and the square shows only as the hole in the obstructions. A placer that treats the macro's rectangle as occupied will not put cells in the square by itself, so you place the sensor and the monitor as fixed instances. Note that the abstract still obstructs the implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) over the whole outline, the square included, although the unit has no cell there. A check of your cells against the abstract must leave these layers out in the square.

Every layer from M1 to M9 is the unit's around the square, so the abstract leaves no route between the square and the rest of the SoC. A signal of the sensor or the monitor has no path out yet.

Power in the square
~~~~~~~~~~~~~~~~~~~

Your cells in the square take their supply from the unit's M8 straps above it. Drop a via stack from an M8 strap through M7 to your own rails. The top blocks M7 over the square, so the unit's M7 straps end just outside its north and south edges. The M8 straps run east to west across the whole outline, 2.0 um wide, and these cross the square in the layout of run release-4:

=====  ==================================================
Net    M8 straps over the square, lower to upper edge, um
=====  ==================================================
VDD    y = 81 to 83, 91 to 93, 101 to 103, 111 to 113
VSS    y = 76 to 78, 86 to 88, 96 to 98, 106 to 108
=====  ==================================================

The M9 straps run north to south above them on the same 10 um pitch. The abstract gives VDD and VSS as pins only where the straps meet the outline (M8 at the east and west edges, M9 at the north and south edges), not over the square, and it obstructs M8 there. A router that reads only the abstract therefore cannot make these vias itself. Place them in your power grid script at the straps above, and check the connection on the merged GDS, where the straps are drawn.

``make handoff`` checks the abstract it writes: on each of M1 to M7 no obstruction or pin shape may lie in the square, and obstructions or pins must cover the rest of the outline, while M8 and M9 must cover the whole outline. The abstract of run handoff-4 passes all 23 checks, and the abstract of run handoff-3, which blocks the square, fails the seven on M1 to M7. ``make handoff-abstract-bad`` shows the check failing on a small abstract with the square blocked, a bare strip of M3 and a pin shape in the square.

Crosstalk
---------

Crosstalk is not checked. The top's router no longer buffers the long nets over the slices against crosstalk, and no check of the project or of sign-off judges coupling. The hand-off SPEF files hold the extracted coupling capacitance, but every timing of the project reads it as capacitance to ground, and no noise or crosstalk delay analysis has been run on either level.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, from the final layouts (``6_final`` of the slice and ``7_eco`` of the top), and ends with a manifest that holds a SHA-256 checksum for every file. You can verify a copy with ``sha256sum -c MANIFEST.sha256`` in the folder.

========================================  ==================================================================
File                                      Content
========================================  ==================================================================
``gds/pmsc_top.gds``                      layout of the top, with the slices and the cells merged in
``gds/pmsc_slice.gds``                    layout of the slice, with the cells merged in
``views/pmsc_top.lef``                    abstract of the top, with the keep-out open on M1 to M7
``views/pmsc_slice.lef``                  abstract of the slice
``views/LEVEL_slow.lib``                  timing model at SS, 0.63 V, 100 C
``views/LEVEL_typical.lib``               timing model at TT
``views/LEVEL_fast.lib``                  timing model at FF
``netlist/LEVEL.v``                       final netlist without physical-only cells, for timing and simulation
``netlist/LEVEL_physical.v``              final netlist with taps, fill and decap, for LVS
``spef/LEVEL_CORNER.spef``                parasitics of the final routing, one file for each corner
``sdc/pmsc_top_MODE.sdc``                 constraints of the top in func, shift, capture, mbist and jtag
``sdc/pmsc_slice_MODE.sdc``               constraints of the slice in func, shift, capture and mbist
``test/scan_chains.json``, ``.rst``       order of every flop and lockup latch of the eight block chains
``test/mbist_sequence.rst``               the MBIST sequence through the TAP
``MANIFEST.sha256``                       checksum of every file above
========================================  ==================================================================

LEVEL is ``pmsc_top`` or ``pmsc_slice``. The top's GDS holds the slices' own layout, and its netlist instantiates ``pmsc_slice``, so you read the slice's netlist or timing model beside it. The SRAM macros are empty cells in both GDS files, because the kit has no layout of them, so you must merge the SRAMs' own layout before DRC and LVS.

The SPEF files are extracted in OpenROAD from the final layout with the kit's rules and the platform's via resistances, as sign-off extracts them, and they match sign-off's parasitics exactly. The kit has one set of extraction rules, so the three SPEF files of a level hold the same parasitics under each corner's name.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own, with only its corner's libraries loaded, from the level's views SDC. That SDC has no driving cells, because the model would add the driver's delay to every arc from a clock pin, and it leaves test_mode and scan_en free, so that the model has their arcs. Load the model of each corner in that corner only.

The setup and hold arcs of a model hold the unit's on-chip variation (5% on cells and wires, 10% on the SRAMs). Its clock-to-output arcs do not, so you must give the instance a cell derate of 0.95 early and 1.05 late, as the unit's own SDCs do for the slices.

``make handoff-spread`` compares the slice's models with the flat timing of its final layout on every port path, with no driving cells, 10 fF on each output and the views' derates on the flat netlist. For the slice of run release-4, the hand-off of run handoff-4 gave these spreads of the model less the flat timing (262 inputs, 136 outputs). A positive setup or hold figure means that the model asks more of the port than the layout does.

===========================  ==================  ==================  ==================
Port path                    Slow, ps            Typical, ps         Fast, ps
===========================  ==================  ==================  ==================
input setup                  0.0 to +5.1         0.0 to +3.5         0.0 to +2.5
input hold                   -0.2 to +22.1       -0.2 to +14.9       -0.2 to +10.6
clock-to-output, latest      -27.3 to -18.4      -18.2 to -12.3      -13.5 to -9.3
clock-to-output, earliest    +16.5 to +23.2      +11.6 to +16.3      +8.7 to +12.0
with the 5% cell derate:
clock-to-output, latest      -0.4 to +0.2        -0.1 to +0.4        -0.3 to +0.1
clock-to-output, earliest    -0.6 to -0.3        -0.3 to 0.0         -0.2 to 0.0
===========================  ==================  ==================  ==================

The widest setup figure is at meta_fetch and the widest hold figure at meta_beat, both on the safe side. Once the cell derate is given, the model is nowhere more than 0.6 ps optimistic.

That comparison read the router's extraction, from which the models are written. ``make handoff-spread`` on the files of run handoff-11 compares them with sign-off's extraction, which the hand-off now delivers. There the models are up to 4.0 ps optimistic on input setup (disp_tag[12]) and 3.5 ps on input hold at the slow corner (1.6 ps at the fast one), and with the cell derate their earliest clock-to-output is up to 8.1 ps late at the slow corner and 3.5 ps at the fast one (cmd_fast_data[27]). Sign-off's timing of the top reads the same models.

Constraints
~~~~~~~~~~~

Each hand-off SDC reads on its own. It sources no file, and its port delays are plain numbers against the clock edge at the port. The unit's own SDCs express each budget against the clock arrival at the register nearest the mean arrival of the clock tree, at each corner. The timer takes that register's late arrival for a -max delay and its early arrival for a -min delay, on inputs and outputs alike. A plain number can hold one corner's arrival only, so each delay is the budget moved by the arrival at the corner that binds it:

========================  ====================================================
Delay                     Value
========================  ====================================================
input, -max               budget + late arrival at the slow corner
input, -min               budget + early arrival at the fast corner
output, -max              budget - late arrival at the slow corner
output, -min              budget - early arrival at the fast corner
maximum delay to outputs  bound - late arrival at the slow corner
========================  ====================================================

The arrivals are taken in OpenROAD, the timer of sign-off, under each level's functional SDC, one level and corner to a session, on the final layout with the delivered SPEF and slice models. They therefore include the BUFx2 that every hand-off SDC drives each input with, clk included, and the reference register is the one that the SDC's procedure at_mean_arrival picks at that corner, which is sign-off's own. The register and its arrivals are written at the head of every file. Setup at the slow corner and hold at the fast corner are therefore timed as the unit was closed. The file is pessimistic for input setup and hold at the other corners, and optimistic for output setup at the fast corner and output hold at the slow one, by the difference of the clock's arrival between the corners (165 to 190 ps on clk at the top, run handoff-6). The asynchronous resets keep their own bounds. A maximum delay that ignores clock latency (from rst_n, trst_n and hresetn, and between the clocks) drops the reference register's arrival from an output delay in the unit's SDC, together with the clock latency. The plain output delay of the file has that arrival taken off already, so the file adds to each such maximum delay a bound to the outputs of each clock, smaller by the clock's late arrival at the slow corner. The two then cancel at every corner.

Every hand-off SDC is read in a fresh session of the router's timer on its level's final netlist and SPEF, with the slow and fast libraries, and that check fails on any object that matches nothing or any other message of the SDC reader. One warning passes as a listed note: on the top's shift SDC the timer warns that the tied scan_en and test_mode reach the slice models, whose inside it cannot see. ``make handoff-check-bad`` shows the check failing on a port name that matches nothing. The check also reports the worst slack over every path group, maximum delays and recovery checks included as in sign-off's figures, and the worst slack of the paths from inputs and of the paths to outputs.

Run handoff-14 wrote the files of release 1.4.1 from the layouts of run release-8 and read them back with the check. Every file read cleanly. Against the sign-off of run release-8, setup at the slow corner and hold at the fast one:

===================================  ==================  ==================
Files                                Sign-off, ps        Run handoff-14, ps
===================================  ==================  ==================
pmsc_slice func, capture, mbist      +48.1 / +9.3        +47.6 / +9.3
pmsc_slice shift                     +5,760.8 / +9.3     +5,761.0 / +9.3
pmsc_top func, capture, mbist, jtag  +89.4 / +13.3       +89.5 / +13.3
pmsc_top shift                       +163.7 / +13.3      +163.6 / +13.3
===================================  ==================  ==================

The top's functional files read setup 0.1 ps and the slice's shift file 0.2 ps above sign-off, and no other file reads setup or hold above it. The rest of this section traces the gaps of release 1.3's files, which the writer now avoids.

Run handoff-11 wrote the files of release 1.3 from the layouts of run release-6 and read them back with the check. Every file read cleanly. The table gives the worst slack of each level and mode, setup at the slow corner and hold at the fast one, against the sign-off of run release-6. Run handoff-8 is the release's own hand-off, before the fixes below. Its check left the maximum delays out of its figure, which is given in parentheses where it differs.

==================  =================  ===================  ==================
Files               Sign-off, ps       Run handoff-8, ps    Run handoff-11, ps
==================  =================  ===================  ==================
pmsc_slice func     +36.8 / +9.2       +25.0 / +10.5        +36.6 / +9.1
pmsc_slice shift    +5,745.5 / +9.2    +5,742.9 / +10.5     +5,745.4 / +9.1
pmsc_slice capture  +36.8 / +9.2       +25.0 / +10.5        +36.6 / +9.1
pmsc_slice mbist    +36.8 / +9.2       +25.0 / +10.5        +36.6 / +9.1
pmsc_top func       +51.1 / +12.5      +60.1 / +12.9        +46.8 / +12.5
pmsc_top shift      +212.1 / +12.5     +342.5 / +12.9       +212.0 / +12.5
                                       (+1,650.2)
pmsc_top capture    +51.1 / +12.5      +60.1 / +12.9        +46.8 / +12.5
pmsc_top mbist      +51.1 / +12.5      +60.1 / +12.9        +46.8 / +12.5
pmsc_top jtag       +51.1 / +12.5      +60.1 / +12.9        +46.8 / +12.5
==================  =================  ===================  ==================

No file of run handoff-11 reads setup or hold better than sign-off. The top's setup reads 4.3 ps below sign-off outside shift because the check's timer, with both corners loaded, gives the worst path (slice 1 to the lockup latch scan_lockup_4_25) 8.3 ps of clock reconvergence credit where sign-off gives 12.6 ps. In sta, one corner to a session, the func and shift files read sign-off's figures on sign-off's worst paths, with the delivered netlist and SPEF (top +51.1 / +12.5 ps, top shift +212.1 ps, slice +36.8 / +9.2 ps).

The files of run handoff-8 differed from sign-off for three reasons. The delivered SPEF was the router's own extraction, which read the top's worst path 13.3 ps faster and the slice's 11.6 ps slower than sign-off's, and the arrivals were taken on it. The maximum delays from rst_n to the outputs were relaxed by clk's late arrival (395 ps). The arrivals were taken on the netlist alone, where at_mean_arrival counts the macros' clock pins into the mean and so picked other reference registers than sign-off, which moved the slice's port delays by up to 0.8 ps.

You need no margin when you time either level with these files, setup at the slow corner and hold at the fast one. If your timer is OpenSTA or built on it, read the kit's sequential Liberty without the when condition on the clock arc of the ICG cells, as sign-off does. With scan_en held high in shift, the stock Liberty passes no clock edge through the clock gates, the registers behind them go untimed, and the slice's shift file then reads +5,780.5 ps against sign-off's +5,745.5 ps.

When you time either level with the hand-off files and the delivered SPEF, you must propagate the clocks yourself, because the files leave them ideal and the slice then reads -140.4 ps (run handoff-trace).

Scan chains
-----------

The eight block chains run from scan_in[i] to scan_out[i], through chain i of slices 0, 1, 3 and 2 in that order, with lockup latches wherever a chain changes clock branch. The chain description, with the order of every flop and lockup latch and each chain's length, is written by the scan stitching after placement and delivered with the final netlist. Shift at 100 MHz with test_mode and scan_en high, then capture with scan_en low and two clk pulses at 850 MHz. scan_en high opens every clock gate, so the chains shift through the gated registers as through the others. In capture each gate follows its functional enable, so your pattern generator must model the gates (a latch and an AND), and a register behind a closed gate keeps its loaded value.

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
#. Load the instruction MBIST_CTRL (1000) and shift 2'b01 through the data register. The falling tck edge in Update-DR requests the run. Shift 2'b11 instead to load the scan pattern.
#. Load MBIST_STATUS (1001) and read its 21 bits until done (bit 0) is set. A March C- run takes at least 2,560 clk cycles after the unit has quiesced.
#. Check that refused (bit 1) is clear and that the 19 fail bits [20:2] are zero.
#. Program the mode table again through AHB-Lite, because the run leaves the unit in its post-reset state.

The run quiesces traffic itself, so you can start it during traffic. The data in memory is kept, because moves and fetches complete before the engines run and the remap table holds every entry that changed.
