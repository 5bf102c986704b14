Pandeiro-MSC specification
==========================

Pandeiro-MSC is a memory-side cache and remap controller. It sits between the SoC fabric and one on-package DRAM stack, which is its fast memory (4 GB), with DDR5 behind it as slow memory (16 GB). The SoC places sixteen of these units, four in front of each of its four stacks. Every core cycle the unit can take one 64-byte request header, find where the addressed 2 KB segment lives, and send a 56-bit command to the fast or the slow memory controller. It also moves segments between the two memories through its own staging buffers, and converts 1 MB regions between flat mode (swapped, part of memory) and cache mode (an inclusive copy) while traffic continues. Demand data never passes through the unit.

The design is built in ASAP7 at 850 MHz. It holds about 112,000 cells and 19 SRAM macros as placed, with placement-ordered scan, March C- memory BIST and a JTAG test access port. What you see at the ports and registers is defined in the Pandeiro-MSC interface document, called the interface document below. This specification refines the Pandeiro-MSC architecture plan and derives its sizes and margins.

Address map and remap entry
---------------------------

A request addresses a 64-byte line by a 29-bit line address. The 2 KB segments are grouped into 2M swap groups of five members, one fast home (member 0) and four slow homes. Each group is owned by one of the four slices (group bits [1:0]), and 512 groups form a region. The field layout, the location of each member for every entry state, and the rule for illegal members are given in the interface document, sections Address map and Where a member lives.

Each group has one 32-bit remap entry (slot, dirty, mode, tag, access counter and SEC-DED check bits), in the same format in the slice's remap cache and in the remap table in the metadata area of fast memory. The format, the check code and the metadata line layout are in the interface document, section Metadata. Slot, dirty and mode changes are written through, and counter changes are not, so an evicted entry is always clean in the table.

Units and levels
----------------

The design has two levels. The slice (``pmsc_slice``) is hardened once and placed four times as ``u_slice0`` to ``u_slice3`` in ``pmsc_top``, without parameter overrides. Slices are address-interleaved by group.

===============================  =====  ==========================================================================================
Unit                             Level  Function
===============================  =====  ==========================================================================================
ingress                          top    valid/ready port, ingress register, decode and illegal-member check
mode table                       top    one 64x256 macro with 4 bits per region, and override flops for the region under change
dispatch                         top    sends each request with its region bits to its slice, one credit counter per slice
sweep engine                     top    one mode change at a time, walking the region's 512 groups in order
swap staging                     top    two 256x128 macros, four 2 KB slots, one 128-bit path to each controller
metadata return                  top    forwards metadata beats to the slice that owns the fetch
AHB-Lite, TAP, MBIST controller  top    registers on hclk, TAP on tck, MBIST sequencing and the engine for the three top macros
request queue                    slice  QUEUE_DEPTH entries, segment hazard checks against moves and the sweep pointer
remap cache                      slice  four ways of one 256x32 macro each, write buffer, SEC-DED on all ways, miss table
move decision                    slice  access counter against THRESHOLD, start and sequence of swaps, fills and flushes
command ports, MBIST engine      slice  credit-based fast and slow ports, and March C- on the four ways in parallel
===============================  =====  ==========================================================================================

Pipeline of a remap hit
-----------------------

Cycle 0 is the ingress register, and every cycle ends in a register. A hit leaves in cycle 8, within the limit of 10 cycles. The cases in which it may leave later are listed under Hit latency below, and the testbench judges every hit against them, except in its run with injected errors, which judges no hit latency.

The budget below is for the slow corner (SS, 0.63 V, 100 C). The period is 1,176 ps, setup uncertainty takes 35 ps, and every path delay is raised by a 5% derate. A flop's clock-to-output is about 90 ps and its setup about 25 ps (DFFHQNx1, RVT, at 20 ps slew). A macro's clock-to-output is 240 ps, which is the 218 ps of its typical-only view with a 10% derate, and its inputs need 50 ps of setup. The budget left for logic and wire is therefore (1,176 − 35 − setup − 1.05 × launch) / 1.05, or 973 ps between flops. All macro figures rest on the typical-only views and are estimates.

=====  ============  =======================================================================  ==========  ==============================
Cycle  Level         Work                                                                     Budget, ps  Note
=====  ============  =======================================================================  ==========  ==============================
0      top           header captured from req_header                                          558         after the 530 ps input delay
1      top           decode, mode table address                                               949         captured by the macro
2      top           mode table read, region field select, slice choice, dispatch register    834         64 to 1 select of 4 bits
3      top to slice  dispatch wire, slice input register                                      973         up to 500 um, see below
4      slice         queue write and hazard compare, lookup issued when nothing older waits   973
5      slice         remap macro address                                                      949         captured by the four ways
6      slice         way read, 11-bit compare on raw bits, way select, write-buffer bypass    834         about 7 gate levels
7      slice         SEC-DED on all four ways, location, move decision, command build         973
8      slice         move hazard re-check, credit check, command register at the slice port   973
out    top           slice port to cmd_* pin                                                  549         before the 470 ps output delay
=====  ============  =======================================================================  ==========  ==============================

The way hit of cycle 6 is the tightest cycle. The compare needs an XNOR and a three-level AND tree, the one-hot way select and the bypass multiplexer three more levels, which leaves about 240 ps for the wire from the macro pins to the cycle-6 register if a level takes about 85 ps at the slow corner (estimate). This is why each slice places its way macros directly against the compare logic.

The longest dispatch route in cycle 3 goes from the north strip around the keep-out to the input register of slice 2, about 500 um through the east column. The route must therefore stay below about 1.9 ps per um with repeaters. The commands of slices 0 and 1 leave from the north edges of those slices and reach the south pins on M7 over slices 2 and 3 (about 175 um), within the 549 ps left after the output delay.

The staging write data (swap_*_wr_data) leaves from a register placed after the macro. A path straight from the macro output to the pin would leave under 300 ps for the route after the 590 ps output delay.

Hit latency
~~~~~~~~~~~

A hit is a legal request whose group's entry is held in the remap cache of its slice. Its command leaves in cycle 8, and no later than cycle 10, unless one of the causes below applies to it. Each cause delays the hit only by the cycles it lasts, and a testbench can decide each one from the hit's own window, from its ingress register to its command.

.. list-table::
   :header-rows: 1

   * - Cause
     - What the slice does
     - Seen at the ports
   * - no credit on its port
     - in cycle 8 the request finds its port without a credit, goes back to the queue and rests there, taking no lookup slot, until the port has a credit
     - the port is down to one free credit or none in the window
   * - older request of its group
     - requests of one group are looked up in ingress order, and a request that goes back in cycle 8 sends every younger request of its group in cycles 4 to 7 back with it
     - an older request of its group leaves in or after the hit's cycle 8
   * - META_WR of its group
     - the first write to a clean copy sends its META_WR in cycle 8 and takes one more pass, and a sweep item of the group writes its entry through
     - a META_WR of its group leaves in the window
   * - move of its group
     - a request of a group with a move in flight waits from the cycle 8 of the request that starts the move until the move's entry is installed
     - a segment command of its group leaves within 16 cycles before the window or in it
   * - fetch of its metadata line
     - the entry is fetched again (after a double-bit error) or installed while the request is in cycles 4 to 7
     - a META_RD of its metadata line leaves within 16 cycles before the window or in it
   * - lookup slots of its slice
     - the slice issues one lookup per cycle in cycle 4, to the oldest ready request, and issue is held in a cycle in which a move or fetch command is starved (see below), a fetch or move install waits for write buffer room, or the write buffer is full. A miss that finds all four fetches busy or no way of its set free rests without a command until the next fetch or move install, which wakes every resting request of the slice, and each woken request takes one more lookup
     - the hit's delay beyond cycle 8 is at most 2 plus the count of these events: older requests of its slice that leave in or after its cycle 8, other commands of its slice in its window (each may have held issue for one cycle), fetch returns of its slice in its window (counted twice) and META_WRs of a group with a segment command in the 16 cycles before them (counted twice more), for the install's holds, cycles in its window in which the other port of its slice is short of credits, each counted five times (a request that finds no credit goes back with up to four younger requests of its group, and each of them takes another lookup), and, for every such fetch return or move META_WR of its slice within 16 cycles before the window or in it, the older requests of its slice still without a command at that moment (each may have been woken by the install)
   * - sweep items of a mode change
     - a sweep item takes a dispatch cycle and one or two lookup slots, and a sweep item of a group already in its target mode leaves no command other than the META_RD of its entry when the entry is not cached
     - a mode change is in progress in the window
   * - wrong bits in a way of its set
     - a lookup that finds one or two wrong bits in any way of its set corrects that way or drops it, sends no command and replays its request, and every younger request of the slice goes back with it
     - ECC_CORRECTED or ECC_UNCORRECTED counts the error

The first five causes concern the hit's own group, port or line. The lookup slots make the hit wait behind older requests of its slice. Under saturated ingress into one slice every held cycle adds one request to the queue, which the ingress does not drain, so hits then leave later by the length of that backlog. The frozen RTL behaves so, and the probe traffic at the end of ``+test=moves`` has hits up to cycle 21 behind such a backlog.

Sharing the command ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has one fast and one slow command port, and each port takes one command per cycle. Requests in cycle 8 (RD, WR, ERR, and the META_WR of a first write to a clean copy) always win the port. Move commands (SEG_RD, SEG_WR and a move's META_WR) and fetch commands (META_RD) take a cycle in which the pipeline sends nothing on that port and the port has a credit. On the fast port a move command goes before a fetch command.

A move or fetch command that has lost the port to the pipeline in three cycles holds lookup issue of its slice for one cycle, if its port has a credit. The cycle 8 slot of that held cycle, four cycles later, is then empty on both ports, and the command takes it. A port asks for no second hold while that slot travels. Both ports have this limit of three lost cycles. A move or fetch command with credits therefore leaves at most eight cycles after it becomes valid. The slow SEG_RD of a swap becomes valid when its fast SEG_RD is granted, so it leaves at most eight cycles after the fast SEG_RD while the slow port has credits. A request that rests for a credit is woken only by a credit of its own port, and a request that goes back for another reason does not rest.

Victim order
~~~~~~~~~~~~

A fetch takes an invalid way of the set first, the lowest one first. When all four ways are valid, it takes the way of the slice's victim turn, or the next way after it that no fill or move holds. The turn is one register per slice, not per set. It moves to the way after the victim of every fetch, and starts at way 0 after rst_n and after MBIST.

Queue depth
~~~~~~~~~~~

The top spends one credit of slice k when it loads the dispatch register in cycle 2. The request reaches the slice input register in cycle 3 and is written to the queue in cycle 4. Its entry is freed when its command is registered in cycle 8, the slice raises disp_credit for one cycle in cycle 9, and the top counts it at the end of that cycle. The credit can be spent again in cycle 10.

The loop is thus 10 − 2 = 8 cycles long, and a credit is out of use for the decisions of eight consecutive cycles. For one request per cycle into one slice, eight credits must be in flight at once, so QUEUE_DEPTH must be at least 8. Entries above eight hold requests that wait for a fetch, a move or a port credit, so that hits to other groups keep their rate of one per cycle while those wait.

The first synthesis set QUEUE_DEPTH between 8 and 24 so that the slice comes nearest to 24,000 cells. Even at 24 the slice stays below its estimate, so QUEUE_DEPTH is 24. The last row gives the figures of the frozen RTL, whose layouts are described in the README.

.. list-table::
   :header-rows: 1

   * - Source
     - QUEUE_DEPTH
     - Slice cells
     - Top cells
     - Slice outline, um
     - Die, um
   * - plan, estimate
     - 16
     - 24,000
     - 16,000
     - 120 x 80
     - 294 x 177
   * - first synthesis
     - 8, 16, 24
     - 10,317, 14,394, 19,917
     - 14,511
     - not placed
     - not placed
   * - frozen RTL
     - 24
     - 21,760
     - 14,314
     - 122.04 x 81.00
     - 297.756 x 186.84

Moves and mode changes
----------------------

The architecture plan left several rules open that the interface document decides. You should read them in the interface document, sections Moves, Ordering and Resets. In short:

* The access counter, THRESHOLD and the region's policy decide when a move starts (interface document, section Moves).
* A swap in a group that is already swapped is done as two complete swaps. The first returns the group to identity and writes slot 0, and the second swaps member 0 with the new member. An entry can only describe one exchange with member 0.
* A mode table update waits while ingress lookups use the macro. After 64 cycles of waiting it takes the macro for two cycles, and the requests of those cycles are dispatched with moves disabled, so saturated ingress cannot block a mode change.
* A mode change sweeps every group of the region to the target mode, decided by each entry's own mode bit. Groups already in the target mode are only checked.
* A slice starts no new threshold move from the first sweep item of a mode change until its last group of the region is done, and the sweep engine gives each slice at most two sweep items at a time. Moves already in flight complete first, so a mode change is not held up behind new moves.
* A core reset (rst_n) invalidates the memory contents as seen through the unit. The fast controller clears the metadata area after every rst_n, so every group reads as identity, flat and clean again.

Sweep time
~~~~~~~~~~

A sweep walks the region's 512 groups in order and keeps at most two items in each slice, so up to eight groups are in progress at once. Its time is bounded by

    T = T0 + 64 x (Lr + 63) + D x (256 + Lr + Lw + 40) + 70 cycles

where D is the number of groups that need a data move (flat to cache with slot not 0, or cache to flat with a dirty copy), Lr is the fast controller's time from a read command at the slice port to its first beat, and Lw is the number of cycles in which the slow controller holds swap_slow_wr_ready low while it takes one segment. A controller that returns credits late adds that delay to Lr.

* A group that needs no data move takes at most Lr + 62 cycles from its dispatch to its install: the dispatch wait, its lookup, a metadata fetch when the entry is not cached, a second lookup, the META_WR and the install. At each lookup a ready sweep item lets requests of other groups go first for up to three cycles, so that hits behind it keep their bound. Eight such groups are in progress at once, so the walk advances eight groups every Lr + 63 cycles.
* A group that needs a data move holds its slice's move unit for at most 256 + Lr + Lw + 40 cycles: 128 read beats, 128 write beats to the other controller, the commands and the install. Data moves in different slices share the read and write paths, so their times add up in the bound. The fast read path alone needs 128 cycles per data move, so a region in which every group needs one takes at least 65,536 cycles.
* T0 covers the threshold moves in flight when the sweep reaches each slice. There are at most four, a swap back and swap counts as two swaps, and swaps share the paths, which gives T0 = 8 x (296 + Lr + Lw).
* The last 70 cycles are the mode table write, which waits up to 64 cycles for ingress.

With Lr = 50 and Lw = 10, a region without data moves is bounded by 10,150 cycles, and one with 26 data moves by 19,406 cycles.

Memories
--------

===============  ============  =====  =============  =================  =========  ============
Macro            Size, um      Count  Level          Wrapper            Power, mW  MBIST_STATUS
===============  ============  =====  =============  =================  =========  ============
fakeram7_256x32  8.36 x 42.0   16     slice, 4 each  pmsc_sram_256x32   1.2        [2+4k+w]
fakeram7_64x256  33.25 x 46.8  1      top            pmsc_sram_64x256   3.5        [18]
fakeram_256x128  16.72 x 84.0  2      top            pmsc_sram_256x128  2.8        [19], [20]
===============  ============  =====  =============  =================  =========  ============

Each wrapper holds the macro, its MBIST multiplexers and the clock gate on the macro's chip enable (see Clock gating), and nothing else. It blocks the macro's write enable while test_mode is 1, so that neither shift nor capture changes the array. All pins of each macro lie on one edge, 75 on a way, 521 on the mode table and 267 on a staging macro. The power column is the stated figure of a macro that is accessed in every cycle. Sign-off adds it whatever the macro's activity, so it stays an upper bound now that a macro is clocked only in cycles with an access. The kit has only a black-box view of the 64x256 macro, so the project simulates all three macros with its own models.

Clocks, resets and modes
------------------------

=====  ==================  ============  ==================
Clock  Period              Shift period  Domain
=====  ==================  ============  ==================
clk    1.176 ns (850 MHz)  10 ns         core, both levels
hclk   2.5 ns (400 MHz)    10 ns         AHB-Lite, top only
tck    20 ns (50 MHz)      20 ns         TAP, top only
=====  ==================  ============  ==================

The three clocks are asynchronous in function. Each crossing uses ``pmsc_sync`` or ``pmsc_reset_sync``, and multi-bit values cross as held data with a synchronized toggle. In shift, clk and hclk come from one tester edge and are timed together, so the chain link between them is timed through its lockup latch.

=======  =========  =======  =====================  ==========  ===========================================
Mode     test_mode  scan_en  clk / hclk / tck, MHz  Levels      Checks
=======  =========  =======  =====================  ==========  ===========================================
func     0          0        850 / 400 / 50         top, slice  every functional path and port budget
shift    1          1        100 / 100 / 50         top, slice  shift paths and lockup latches
capture  1          0        850 / 400 / 50         top, slice  launch-on-capture at speed, scan_en held
mbist    0          0        850 / 400 / 50         top, slice  engines, wrappers and macro inputs at speed
jtag     0          0        850 / 400 / 50         top         TAP registers and JTAG ports at 40% of TCK
=======  =========  =======  =====================  ==========  ===========================================

Each reset can be asserted alone. Core flops use synchronous reset from the synchronized reset, and only the TAP uses an asynchronous one. The full effects are in the interface document, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in short
   * - rst_n
     - Resets the core and both ends of every crossing. req_ready, swap_*_rd_ready and the valid outputs fall at once, and the controllers' ports are reset with it. The slices then clear their ways and the mode table is cleared, with CORE_READY low until this ends (about 260 cycles).
   * - hresetn
     - Resets the register file and the hclk-to-clk crossings. A running sweep completes without an interrupt, and THRESHOLD returns to 16.
   * - trst_n
     - Resets the TAP and the tck-to-clk crossings. A running MBIST completes and its status stays readable.

Clock gating
~~~~~~~~~~~~

Release 1.3 adds clock gates to the frozen RTL of commit 85f009b. It gates the clock of register groups that load under one enable, and the clock pin of every SRAM macro. Every gate is an instance of ``pmsc_clock_gate``, which holds one integrated clock gate of the kit (``ICGx1_ASAP7_75t_R``, a latch and an AND) and nothing else. It takes clk, enable and test_enable and drives gated_clk. test_enable is scan_en at every gate, so every gate is open in shift and the chains shift as before. In capture and MBIST scan_en is 0 and the enable alone controls the gate, so launch-on-capture also tests the enable logic. scan_en must be 0 in functional mode.

A group is gated when it holds at least 8 flops that load under one enable which is off in most cycles of the peak workload. Its enable follows one of two rules:

* A gate that replaces a hold multiplexer takes exactly that multiplexer's select as its enable, with the start, clear and reset terms of the RTL. A register with a synchronous reset must still load during reset, so the enable of its gate includes the synchronized reset of its domain.
* A coarse gate over registers that keep their own enables may use any condition that covers every load.

Every enable comes from a flop or a short decode of flops, never from a port or an SRAM output. The enable is set up at the gate's clock pin, which arrives earlier than the gate's flops by the latency of its own subtree, so a late input would take that time from the enable. The slice's rst_n port is the one port that enters gate enables. It carries the top's synchronized core reset into the enable of every slice gate with a reset term.

The gates are listed below. The flop counts are those of run gates-1, a synthesis of the gated RTL at commit 8ae8490, given in the run record Power before and after clock gating, section Register groups of the gated RTL. The issue register was gated after that run, and its 66 flops are counted from the RTL. The status sender's 23 flops are counted by ``tests/common/clock_gates.py`` in the synthesis netlist of commit cfe4aec. Select means that the enable is the register's own select, and cover means a coarse gate.

.. list-table::
   :header-rows: 1
   :widths: 8 34 42 7 9

   * - Level
     - Gate
     - Enable
     - Kind
     - Flops
   * - top
     - ``u_ahb_regs.u_gate_mode_cmd``, ``u_gate_threshold``, ``u_gate_inject_mask`` (hclk)
     - hclk reset, or an AHB write to MODE_CMD, THRESHOLD or INJECT_MASK
     - select
     - 15, 9, 32
   * - top
     - ``u_ahb_regs.u_illegal``, ``u_ecc_corr`` and ``u_ecc_uncorr``, each ``u_gate_count``
     - reset, or a nonzero increment of the counter
     - cover
     - 32 each
   * - top
     - ``u_dispatch.g_slice[k].u_gate_item``
     - reset, or a demand or sweep item sent to slice k
     - select
     - 61 each
   * - top
     - ``u_meta_return.u_gate_count``, ``u_gate_data``
     - reset or a metadata beat, and a metadata beat (beat_valid)
     - select
     - 36, 128
   * - top
     - ``u_mode_table.u_gate_override``
     - a region change (change_valid)
     - select
     - 15
   * - top
     - ``u_mode_table.u_gate_update``
     - reset, clearing, an update pending or update_wait nonzero
     - cover
     - 13
   * - top
     - ``u_sweep.u_gate_pending``, ``u_gate_region``
     - a mode command (mode_valid), and the start of a sweep
     - select
     - 15, 15
   * - top
     - ``u_sweep.u_gate_walk``
     - reset, the start of a sweep, a taken item or a finished group
     - cover
     - 28
   * - top
     - ``u_staging.g_write[c].u_writer.u_gate_stream``
     - reset, a queued slot (start_valid) or a granted read (fetch_grant)
     - cover
     - 19 each
   * - top
     - ``u_mbist_ctrl.u_gate_result``
     - reset, a request from the TAP, or the states START and RUN
     - cover
     - 28
   * - top
     - ``u_mbist_ctrl.u_gate_status``
     - reset of the TAP crossings, or a status send
     - cover
     - 23
   * - slice
     - ``u_queue.g_entry[i].u_gate_payload``
     - an arrival allocated to entry i
     - select
     - 61 each
   * - slice
     - ``u_queue.u_gate_matrix``
     - an arrival (arrive_valid)
     - select
     - 1,152
   * - slice
     - ``u_queue.u_gate_issue``
     - an arrival, or an entry that waits on nothing but its group, its port or a sweep deferral
     - cover
     - 66
   * - slice
     - ``u_cache.u_gate_lookup``, ``u_gate_result``
     - lookup_valid, and read_valid
     - select
     - 143, 158
   * - slice
     - ``u_cache.g_slot[e].u_gate_slot``
     - an entry write possible from registers (write_possible), and slot e valid or the first free one
     - cover
     - 42 each
   * - slice
     - ``u_cache.u_gate_clear``
     - reset or the post-reset clear
     - select
     - 9
   * - slice
     - ``u_fast_port.u_gate_data``, ``u_slow_port.u_gate_data``
     - reset or a send on the port
     - select
     - 56 each
   * - slice
     - ``u_miss.g_fetch[f].u_gate_entry``
     - the allocation of fetch f
     - select
     - 23 each
   * - slice
     - ``u_miss.g_fetch[f].u_gate_word``
     - fetch f waiting for its beats (RETURN) or for its check
     - cover
     - 32 each
   * - slice
     - ``u_move.u_gate_capture``, ``u_gate_plan``
     - a start in IDLE, and the state PLAN
     - select
     - 28, 13

With these counts the slice gates 3,533 of its 4,434 flops and the top 744 of its 3,471. The word gates of the miss table are covers because a beat's valid arrives from a port, and the write buffer's slot gates are covers because the slot's own select passes through the write port's arbitration and comes too late.

Where a gate clocks one entry of an array (the request queue's payloads, the write buffer's slots and the miss table's fetches), the entry's registers are declared inside the entry's generate block and drive the array element. The sign-off RTL check reads an array written by several always_ff blocks on different gated clocks as one memory with write ports on different clocks, which its memory mapping refuses (run release-5). The change was made at commit d031aed. It adds no flop, and the locked bench and the chain of proofs against the frozen RTL (section Verification) run on it.

Each SRAM wrapper gates its macro's clock pin with one more gate (``u_clock_gate``), enabled by the macro's chip enable after the MBIST multiplexer (macro_ce). A macro is therefore clocked only in a cycle with an access, in function and in MBIST alike.

These groups stay on the free clock:

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 50

   * - Level
     - Group
     - Flops
     - Reason
   * - both
     - memory test engines (``u_mbist_ctrl``'s two at the top, ``u_cache``'s in each slice)
     - 553, 152
     - A coarse gate on a registered copy of mbist_quiesce covered their loads only in reachable states. An engine that sees a start without quiesce would miss it, and its idle read expectation follows another register in every cycle, so no enable from flops covers every load. The register-by-register proof against the frozen RTL cannot accept such a cover.
   * - top
     - staging read buffers (two buffers of two 140-bit entries)
     - not counted
     - They write their free tail entry in every cycle with room. A gate on a push would take its enable from the controllers' valid inputs and change the buffers' next state.
   * - top
     - staging writers' output buffers (three 131-bit entries each) and inflight
     - not counted
     - The buffer shifts on a pop, which follows the controller's wr_ready input, and inflight loads in every cycle.
   * - top
     - ingress
     - 194
     - At the peak workload the ingress takes a request in every cycle, and its header registers load with each.
   * - slice
     - c3_payload
     - 61
     - Its select is disp_valid, a slice input port.
   * - slice
     - pipeline registers of cycles 5 to 7 (c5_payload, c6_payload, c7_command, c7_fields and others) and last_update_fields
     - not counted
     - They load in every cycle and have no hold multiplexer.
   * - both
     - valid bits, credits, state machines and small registers (the queue's valid and wait bits, the dispatch credits, the MBIST sequencer with quiesce, running and mbist_ran, the move's slot, dirty and mode)
     - not counted
     - They change in most cycles or hold fewer than 8 flops under one enable. mbist_ran also clears on a mode command while the controller is idle.
   * - top
     - register file crossings and synchronizers
     - 379
     - Synchronizers sample in every cycle and the counters' crossing copies its 97 bits again and again. The mode and configuration crossings are not gated in release 1.3.
   * - top
     - TAP and reset synchronizers
     - 71, 10
     - The TAP runs on tck, which release 1.3 does not gate, and the synchronizers sample in every cycle.

The flop counts of this table are those of run gates-1, in which the engines were still gated, and the record lists the other ungated flops by unit.

Where a hold multiplexer remains, behind a coarse gate or on an ungated register, it keeps the load condition of the frozen RTL. A register behind an open gate therefore loads exactly when the frozen RTL loads it.

Gating changes no function, and the locked testbench must pass unchanged on the gated RTL. Beside the proof of each netlist against its own RTL, the equivalence jobs equiv-frozen-slice and equiv-frozen-top show each level's gated final netlist equal to the RTL of commit 85f009b, which they take from the repository's history, with the TAP and MBIST status changes of release 1.4.1 applied to it from ``designs/frozen_rtl.patch``. The patch leaves the slice's files as they are. A job fails when that history is missing. Each is a chain of three proofs: the final netlist against the gated RTL with the synthesis hints, the gated RTL against a copy of itself in plain gate cells, and that copy against the frozen RTL from a reset, with each SRAM macro read from its model on both sides. Every proof holds scan_en and test_mode at 0, because a gate's test enable would otherwise load a register that the frozen RTL holds, and the last reads each gate as the enable of the flops behind it. The chain therefore shows equality after a reset in function and MBIST, not in shift or capture. ``make signoff`` runs both jobs, and equiv-frozen-slice-bad must fail on a slice whose command port gate has lost its reset term.

The RTL freeze of commit 85f009b ended with this change, because the power targets below ask for it. The RTL is frozen at commit cfe4aec, the last commit that changed it, which mends the top's TAP and MBIST controller for release 1.4.1.

Throughput
----------

One 64-byte request per cycle at 850 MHz is 64 B x 850 MHz = 54.4 GB/s. Ingress takes a request only while every slice has at least six free queue entries, so that an accepted request never waits in the top for a dispatch credit. The unit holds this rate while that is so, and the testbench must measure at least 54.0 GB/s both on the peak workload and on a stream of back-to-back hits into one slice.

Floorplan
---------

The four slices are packed in two rows in the west part of the die and mirrored, slice 0 R0 at the north-west, slice 1 MY, slice 2 MX and slice 3 R180. Their inner corners meet at the junction of the channels. Slices 0 and 1 face the north strip with their ports and slices 2 and 3 face the south strip. An east column joins the strips and holds the mode table at its north end, near the ingress, and the staging macros at its south end, above the swap pins.

Sizes
~~~~~

The sizes below are estimates. A cell takes 0.12 um² before scan, and 20% growth gives 0.144 um². Utilization is counted as the Pandeiro-MSC architecture plan defines it in section Floorplan: standard cells (taps included, fill and decap excluded) plus SRAM macros, over the core less the slices and the keep-out.

======================  ==========================================  ===================================
Item                    Slice                                       Top
======================  ==========================================  ===================================
cells (estimate)        24,000                                      16,000
cell area at 0.144 um²  3,456 um²                                   2,304 um²
macros                  4 x 351 = 1,404 um²                         1,556 + 2 x 1,404 = 4,365 um²
utilization             54%                                         52%
area needed             9,001 um² plus the 276 um² notch            12,825 um²
result                  core 118 x 78 um (54.1%), outline 120 x 80  strips of 3.3 um, die 294 x 177 um
                        um with a 1.08 um margin                    (52%)
======================  ==========================================  ===================================

The keep-out is 40 x 40 um. It is made of the four square notches at the slices' inner corners and the channel cross between them, so twice the notch side n plus the channel width c must be at least 40 um. The requirements bound c from above only, at 10 um, and no slice port faces a channel, so the channels hold only local top logic and every micron taken from them shrinks both the die's width and its height. The slices are stepped onto the M5 pitch, which leaves a channel asked for as 7 um at 6.984 um, so n must be at least 16.51 um. The notch is 16.6 um, which puts its edges off the row and site grids. At 16.74 um, on a row boundary, the notch's blockage cut the VSS rail of the row above it off from the grid. The keep-out then spans 2 x 16.6 + 6.984 = 40.18 um. Each slice blocks cells and M1 to M6 in its notch. The top blocks cells in the cross and routing on M1 to M7 over the whole square, because the slices' blockages do not cover the cross.

With the channels at the limit of 10 um, the cluster of slices is 2 x 120 + 10 = 250 um wide and 2 x 80 + 10 = 170 um high. With the 44 um column the die is 294 um wide. The top's area is then the channels outside the cross (3,400 um²), the column (44 x 170 = 7,480 um²) and two strips of 294 x h. For 12,825 um², h is about 3.3 um, and the die is about 294 x 177 um with the keep-out 22 um west of the centre.

Note that this die has an aspect ratio of 1.66, not 4:3. The channels are bounded by the keep-out and the column is fixed by macro fit, and they already make up about 85% of the top's area. A wider strip lowers the top's utilization (11 um strips give 38%), and a squarer slice helps little (a slice of 1.3 gives a die of 1.48 at 52%). The strips are therefore pin and wiring bands, and the top's logic stands mainly in the column and the channels. The first synthesis replaces the estimates and settles the die.

Outline as built
~~~~~~~~~~~~~~~~

The frozen RTL gives the slice 3,016 um² of cells before growth and 1,405 um² of way macros. Its core is sized for 54% and snapped to whole groups of 16 sites and 8 rows, with the row count taken nearest the area, so the die is 122.04 x 81.00 um (9,885 um², aspect 1.51), inside the outline goal of 9,900 um². The routed slice is at 54.7% in run release-4, with the 16.6 um notch.

At the top the outline goal is 55,650 um². The slices block M1 to M6, M7 runs vertical, and the keep-out closes M1 to M7 across the middle, so every wire between the west and the east half of the top crosses in a strip. The top of run release-3 has 496 such nets, as ``make top-crossings`` counts them, and 184 of them are broadcasts that reach a west and an east slice, which cross wherever the top logic stands. With 10 um channels, strips thin enough for the goal overflowed, and opening M8 to signals, which routes them, is not allowed. The channels are therefore 7 um, which takes 3 um from both the die's width and its height, and four of the rows gained go to the south strip. The strips are 8.1 um north and 7.56 um south, and the die is 297.756 x 186.84 um (55,633 um²).

The logic that stood in the wider channels moves elsewhere, and two rules keep it out of the strips' busiest parts. Soft blockages keep the column's staging logic out of a 40 um band west of the column in the south strip and the horizontal channel, where it overflowed at the column's edge. The ingress pins start 70 um east of the middle, so that the ingress logic does not pack into the north strip where the north channel ends. Moving the AHB port east as well was tried and overflowed the north strip, because the register file's broadcasts stay in the west. The attempts and their overflow by region are compared in the run record of the outlines.

Aspect ratio
~~~~~~~~~~~~

The die's aspect ratio is 1.59, not the 4:3 of the targets, because no 4:3 die within the outline goal of 55,650 um² holds the four slices and the three top macros. The 2 x 2 cluster of slices with the keep-out cross and its channels is 251.1 x 169.0 um: two slices of 122.04 x 81.00 um and the channels of 6.984 um and 7.000 um as run release-4 measured them. A 4:3 die of 55,650 um² is 272.4 x 204.3 um, which leaves 21.3 um of width and 35.3 um of height around the cluster. Inside the 1.08 um margins of the die, and with the 8.1 um and 7.56 um strips that the slices' ports face, 19.2 um remain beside the cluster and 17.5 um above and below it. The mode table (33.25 x 46.8 um) fits in neither. Its 521 pins lie on its west edge on M4, a horizontal layer, so it can be mirrored but not turned. Even with no pin gap and no strips, a 4:3 die that holds the mode table beside or above the cluster takes 61,551 um².

The table gives, for each arrangement, the smallest 4:3 die and the smallest die that the target check's band of 4:3 +- 10% (1.20 to 1.47) would pass. The macro sizes come from the LEF files that the flow reads. The mode table keeps its 10.75 um pin gap and the staging pair its 10.56 um gap, as in the east column below, and the column is 0.5 um wider so that the slices can move onto the tracks. Where a macro meets rows without a gap, it takes the 1.08 um row halo. Utilization is counted as in the target check: the top's cells, taps and SRAMs of run release-4 (7,510 um², of which 82.6 um² are taps) over the core less the four slices and the keep-out cross (40,051 um² in run release-4). The taps are scaled with the region, since a larger die has more rows to tap.

==================================  ==============  =============  =========  ===========  =======================  =========  ===========
Arrangement                         Least core, um  4:3 die, um    Area, um²  Utilization  Die at 1.20 or 1.47, um  Area, um²  Utilization
==================================  ==============  =============  =========  ===========  =======================  =========  ===========
macros east, as built               295.6 x 184.7   297.8 x 223.6  66,566     29.8%        297.8 x 203.0            60,456     39.0%
macros north or south               251.6 x 269.7   362.9 x 272.2  98,761     13.5%        326.6 x 272.2            88,885     16.2%
slices turned, ports east and west  229.2 x 251.1   337.7 x 253.3  85,530     17.4%        303.9 x 253.3            76,969     21.4%
==================================  ==============  =============  =========  ===========  =======================  =========  ===========

With the macros east, as built, the cluster and the column fix the width at 297.8 um, so a 4:3 die is 223.6 um high, 10,916 um² over the goal, and the utilization drops to 29.8%. With the macros north or south of the cluster, the die must add a band as tall as a staging macro (84 um) to the strips. Slices turned by 90 degrees make the cluster 169.0 x 251.1 um, and the die's height then sets its width. That die is a lower bound, because the turned slices would still need north and south strips for the wires that cross between the west and the east half, and their M5 pins would stand on the east and west edges, where vertical M5 wires cannot reach them. Even at the edge of the band, the smallest die (60,456 um², macros east) is 4,806 um² over the goal. The floorplan therefore keeps the outline goal and the utilization target, and the pending list holds the aspect ratio open.

You can compute the table again with ``python3 scripts/aspect_table.py --out FILE``. Each input above is an option of the script, with the value of run release-4 as its default.

East column
~~~~~~~~~~~

The column is 44 um wide, sized from macro fit so that every pin edge faces a logic gap. The mode table (33.25 um) leaves a 10.75 um gap on its west side, where its pins are. The staging pair takes 33.44 um side by side, with the west macro mirrored (MY) so that both pin edges face one 10.56 um gap between them. The mode table and the staging pair stack to 130.8 um of the column's 170 um. The staging gap is set by the logic it holds, not by pin access, since the macros block only M1 to M4 and their pin wires can leave on M5. About 470 um² of the staging read buffers (575 flops and their muxes) sit in it against the macros' pins. A column narrowed to the outline goal, with a 4.0 um gap, pushed that logic into the south strip and the channels, and global routing overflowed by 14,148 tracks. The column's logic also spreads west out of the column when nothing stops it, and with 7 um channels it overflowed the south strip and the mouth of the horizontal channel. The soft blockages of the 40 um band west of the column keep it in the column, and repair buffers may still stand in them.

Pin edges
~~~~~~~~~

===============  ==================================================================  ====  ===========================================================
Edge             Ports                                                               Pins  Placement
===============  ==================================================================  ====  ===========================================================
north            clk, rst_n, req_*, hclk, hresetn, ahb_*                             184   AHB at the north-west, req_* from 70 um east of the middle
south            cmd_*                                                               464   spread under the slices, about 0.4 um apart
south            swap_*                                                              534   under the column and the east part of slice 3, 0.2 um apart
west             tck, trst_n, tms, tdi, tdo, test_mode, scan_en, scan_in, scan_out   23    scan_in at the north-west, scan_out at the south-west
slice port edge  every slice port                                                    399   115 um of the port edge, 0.288 um apart
===============  ==================================================================  ====  ===========================================================

The swap pins cannot stay under the column alone, because 534 pins in 44 um need a pitch of 0.08 um. Slices sit on the routing grid so that mirrored pins stay on track. The top routes M1 to M7 and keeps M8 and M9 for power, and the slices route M1 to M6.

Clock tree
----------

clk enters on the north edge. The top tree reaches each slice's clock pin at the middle of its port edge, through the north strip, the column and the south strip, and feeds the top's own leaves. It is built against the clock latencies of the slices' timing views, so that the slice leaves and the top leaves arrive together. A register group's clock gate is a node of the tree, and the tree builder balances each gated subtree against the ungated leaves and the slices' leaves. A chain link between a gated and an ungated flop of one level therefore needs no lockup latch.

The SRAMs' clock gates are taken off the clock net before the tree is built. Each is sized up to ``ICGx4_ASAP7_75t_R`` for the macro's clock pin and then hung on the nearest leaf of the ungated register tree. The gate adds 40 to 70 ps at the slow corner, which would make the macros the latest sinks of their level, and a slice's timing view would then pull the top's whole tree late with its macros. Each gate is therefore moved up its leaf's branch, one buffer at a time, while that brings the macro's clock pin closer to the arrival of the leaf's registers. In the slice each way macro's gate starts on a leaf of its own. A macro gate never hangs behind a register group's gate.

The skew limit of 100 ps holds across the hierarchy and is measured flat. You should keep the skew inside a slice below 40 ps and the error between the top's leaves and the slices' leaves below 60 ps. hclk and tck have trees in the top only.

The port delays of each SDC are set against the register whose clk arrival is nearest the mean arrival. Across the hierarchy that mean is the slices' own, because their flops outnumber the top's five to one, and in the first layout with spare cells it lay about 18 ps before the top's (taken from the two slacks below). The flat check then read -7.7 ps of hold from swap_slow_rd_data into the staging read buffers, which the top's repair had seen at +10 ps. The top's flow therefore repairs hold on the core inputs against a reference 20 ps earlier (the flow SDC's input_hold_margin), and the flat check reads +9.6 ps.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change of function can be made in the metal layers alone. The spares stand in groups, and every group holds the same mix:

=========  ====================  =====  ======================================================================
Type       Cell                  Count  Reason
=========  ====================  =====  ======================================================================
inv        INVx1_ASAP7_75t_R     2      the most used cell of both netlists (5,062 in the slice, 3,752 at the top)
nand2      NAND2x1_ASAP7_75t_R   2      any function can be built from them
nor2       NOR2x1_ASAP7_75t_R    2      any function can be built from them
aoi22      AOI22x1_ASAP7_75t_R   1      the netlists are mostly AND-OR cells (AO32x1 is second at both levels)
oai22      OAI22x1_ASAP7_75t_R   1      the OR-AND forms (OA332x1, OA331x1) that follow
xor2       XOR2x2_ASAP7_75t_R    1      the XOR2x2 and XNOR2x2 of the ECC and compare logic (342 in the slice)
buf        BUFx2_ASAP7_75t_R     2      the scan and hold buffer of the layout, for shift hold on a new chain link
dff        SDFHx1_ASAP7_75t_R    2      the design's scan flop, so that a new flop can join a chain
tie        TIELOx1_ASAP7_75t_R   1      ties every input of the group low
=========  ====================  =====  ======================================================================

A group takes 1.81 um² of cell area. The gates have every input on the group's tie cell and their outputs open, and they are dont_touch. A spare flop has D, SI and SE tied low and QN open, so it captures 0 in every mode. It is clocked, because a flop with a tied clock pin is a register without a clock to the timer. Its clock pin is put on the root net of its domain before the tree is built, and the tree builder then gives it an ungated leaf, balanced with the other leaves. The flops are not dont_touch, since that would stop the tree builder. No spare is on a chain.

The spares are created after the scan stitch and before the clock tree, in the same hook as the stitch. Each level's rows are sampled about every micron, and groups stand on a lattice whose points are 16 um apart along each axis on alternate rows, so that every point of the plane lies within 16 um (Manhattan) of a lattice point. A lattice point that falls on a macro, a slice or the keep-out moves to the nearest row area within 16 um or is dropped. Groups are then added where row area is still farther than 16 um from any group, each up to 16 um above the first such sample. The legalizer places the spares with the other cells, and from the clock tree on they are held (FIRM) and never moved or sized. The rule is that every placed standard cell, fill and taps included, lies within 20 um of a spare of each type. At the top, the three groups nearest the register file (u_ahb_regs) hold two hclk flops as well as their two clk flops.

=====  ======  ===========================  =========  ============================  ==================
Level  Groups  Spare cells, ties left out   Area, um²  Utilization, release 1.3/1.4  Worst distance, um
=====  ======  ===========================  =========  ============================  ==================
slice  37      481 (74 flops on clk)        66.9       54.9% / 55.8%                 17.7
top    78      1,020 (156 on clk, 6 hclk)   143.2      50.7% / 51.9%                 17.9
=====  ======  ===========================  =========  ============================  ==================

The area includes the tie cells. Utilization rises by more than the spares' area because the tree builder adds leaves for the spare flops, and at the top because of the input hold margin (section Clock tree). The figures are from run release-7.

A metal-only ECO uses the spares as follows. The patch is the changed fan-in cones of the new RTL, mapped by hand onto the nearest free spares of the right type. Each spare input that the patch uses is taken off the tie cell and connected, and a new flop takes an ungated leaf of its own clock and a place on a chain of that clock next to it. Only the touched nets are routed, with every other net held. The count check (below) then fails on the spares that the patch used, so the ECO stage must list them.

The spares are checked after every layout stage. The spare stage lists its cells, and after each stage the database is read and compared with that list and with the placement that the legalizer gave. The check fails when a spare is missing, has another master, has moved after detailed placement, has an input that is not on its group's tie or an output that is connected, or when a spare flop is not clocked from its domain's port through buffers and inverters alone (from the clock tree on, through at least one). A coverage check measures the distance from every placed standard cell of the final layout to the nearest spare of each type and lists the spares nearest the top's register file by type and clock. spares-bad must fail the count on a slice with one spare removed and on one with a spare input on a signal net, and the coverage on a slice with one group removed.

Layout fingerprints
~~~~~~~~~~~~~~~~~~~

Each level's final layout (the slice's routed layout, the top's after its routed ECO stage) is recorded layer by layer. The base layers are every instance with its master, place and orientation, fill and taps included. Each metal and cut layer holds its wires, special wires, block pins and fill, and a via adds its cuts to its cut layer and its enclosures to the metal layers it touches. Each layer is written as a count and a sha256 over its sorted records. A layout is rebuilt for a metal-only ECO from the release commit at the release's thread count, and every layer of both levels must then equal the recorded fingerprint before the patch is made. fingerprint-bad shows that a cell moved by one site changes the base layers alone and a wire moved by one track changes its metal layer alone. A metal-only ECO starts from the record of the latest release, ``runs/fingerprints/release_8`` for release 1.4.1, whose slice equals release 1.4's on every layer and whose top has new base layers.

Power grid and IR drop
----------------------

Bumps sit on a 50 um grid over the whole die, the keep-out included, alternating VDD and VSS. On a die of 294 x 177 um this is 24 bumps, 12 per rail. M8 and M9 form the mesh under them. M7 straps join the mesh to the slices' M6 pins and to the top's M5 and M6 straps, and M1 and M2 follow the rows. The sign-off analysis feeds the top at the bump positions, which are generated from the outline.

The limit is 3% per rail at 1.25 times the peak workload. Static drop scales with current, so this is 2.4% at the peak workload. The top holds 1.9% (bump to slice pin) and the slice 0.5%, because the drops add. At their stated figures the SRAMs draw 4.8 mW per slice and 9.1 mW in the top, 28.3 mW in all, with or without clock gates. The top's analysis takes each slice's power from that slice's own sign-off run, which is the default of the sign-off command for a hardened block. With the slices' current, a mesh at the bump pitch alone dropped 4.47%, so M8 and M9 repeat their VDD and VSS pair every 10 um, five times in a bump pitch, at 2.0 um, with the VSS strap 2 um east of its bump. That drops 1.82%.

Test
----

Scan
~~~~

Each slice has eight chains of equal length within 2%, from scan_in[7:0] to scan_out[7:0]. Block chain i starts at the top's scan_in[i] at the north-west, passes through the north strip, chain i of slices 0, 1, 3 and 2 in that order, and the column and the south strip, and ends at scan_out[i] at the south-west. A lockup latch (DLLx1) sits wherever a chain passes from one clock branch to another, which is at every slice entry and exit and at every link between clk and hclk flops. TAP flops are not on the chains.

Scan flops are swapped in after the floorplan and stitched in placement order after global placement. A block chain is four slice chains plus its share of the top's flops, and the eight block chains must be equal within 2%. The scan connections must take at most 5% of the routed wirelength.

The at-speed test is launch-on-capture from the functional clock. After the chains are loaded at 100 MHz with scan_en high, scan_en is held low and two clk pulses at 850 MHz launch and capture. scan_en is not at-speed. This screens small delay defects on the long paths, following the reference "At-Speed Test Considering Deep Submicron Effects", section KLPG. Before the scan load, MBIST with the pattern bit of MBIST_CTRL set writes an address-derived pattern into every macro. Since the wrappers block writes while test_mode is 1, capture reads of the ways and the mode table are predictable.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on all 19 macros at 850 MHz. A start written to MBIST_CTRL through the TAP crosses to clk through a synchronizer. The controller first quiesces the unit: req_ready falls, a running sweep and moves in flight complete, and the controller waits until the queues and staging are empty and every credit has returned. It then runs every engine, each slice's four ways in parallel. March C- takes 10 operations per row, so 2,560 cycles for a 256-row macro. Afterwards the unit is in its post-reset state and software must program the mode table again. A pattern load leaves the pattern in the ways and the mode table, so you must assert rst_n after the scan test and before functional traffic, and the post-reset clear then zeroes them. The instruction codes and the done, refused and 19 fail bits of MBIST_STATUS are in the interface document, section JTAG TAP.

Verification
------------

The reference model and this specification come before the RTL. The self-checking top-level testbench is written from this specification and the interface document by someone other than the RTL's author, and checks every command, its port, its order and the hit latency against the model. Its controller models reorder returns across ports and interleave tags.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - test=workload
     - peak workload (saturated ingress, one sweep, swaps at their maximum rate), printing ``FIGURE ingress_gbps``
   * - test=stream
     - back-to-back hits into one slice with moves off by policy, printing ``FIGURE stream_gbps``
   * - test=reset_core, test=reset_fabric, test=reset_tap
     - each reset alone in mid-traffic, then an access in the first cycle after it ends
   * - test=errors
     - illegal members and reserved bits, SEC-DED errors injected through INJECT_MASK (a tag bit in each way of a set among them) and in fetched entries, and 8,196 corrected fetches, which carry ECC_CORRECTED past bit 13
   * - test=sweep, test=mode_saturated
     - mode changes in both directions, and a mode change under saturated ingress
   * - test=moves, test=reorder
     - threshold crossings, swaps in swapped groups, fills and flushes (a fill over a clean copy takes one SEG_RD and one SEG_WR), three fetches outstanding in one set of every slice with one META_RD each, reordered returns
   * - test=mbist, test=random
     - MBIST in mid-traffic, the pattern load and a run with test_mode high, in which all 19 fail bits must be set, and a random mix of all of these

Beside the locked testbench, ``make tap-sim`` checks the TAP's update at the falling tck edge, the MBIST status after runs with tck stopped, slow or reset, and a MODE_CMD write during a run, on the final netlists (MBIST sequence, section Simulations).

``make sweep-moves`` watches the ports during the locked testbench's runs workload, sweep and random (seed 1), and fails when a slice starts a threshold move while a sweep holds it (section Moves and mode changes). The ports show the hold only from the slice's first to its last write-through that changes a group's mode, so the check judges that part of it. It leaves out moves in the swept region and in regions given the eager policy, and it misses a move that starts in that span but sends its first SEG_RD after it.

Two Murphi models check the remap protocol before the slice RTL. The message model covers demand, swap, fill, flush, sweep, metadata fetch and write-through for one slice, two groups with three members each, and two requesters. The pipeline model follows the slice cycle by cycle with the queue, the write buffer and its forwarding, the miss table, and the squash and replay. The table below holds their last results, what their writer had to decide, and what each model leaves out.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Result
     - Decisions and omissions
   * - message model
     - 6,152,733 in 115 s
     - no error
     - one cache way, one credit per port, two staging slots, versions modulo 2, at most two requests outstanding; no reset, MBIST, SEC-DED, members 5 to 7 or counter (a move is a free choice); liveness not checked
   * - pipeline model
     - 25,564,751 in 169 s
     - no error
     - no data values, macro and write buffer merged (no buffer-full drop), moves one at a time without port contention, double errors only, no sweep, queue depth 2; liveness not checked

The message model found that two requests to one segment can complete in either order across the ports when a sweep relocates the segment between them, and the interface document allows it. It also fixed that a move's segment writes wait for all its reads, and that each step of a swap back and swap takes fresh staging slots. The models' notes write each finding as a directed test.

Targets
-------

==================  ===============================================================  =====================
Target              Limit                                                            Checked by
==================  ===============================================================  =====================
setup               no violation in any mode at SS, 0.63 V, 100 C                    sign-off timing
hold                no violation in any mode at SS and FF                            sign-off timing
hit latency         command within 10 cycles of the ingress register                 testbench, every hit
way hit             read, compare and way select in the read cycle                   sign-off timing
throughput          54.0 GB/s on test=workload and test=stream                       testbench figures
core-clock skew     100 ps across the hierarchy                                      flat timing script
SLVT cells          at most 35% of cells                                             project script
hold buffers        under 10% of cell area                                           project script
static IR drop      3% per rail at 1.25 x peak (top 1.9%, slice 0.5% at peak)        sign-off IR
ingress             530 ps in, req_ready 530 ps out                                  sign-off port budgets
commands            470 ps out, credits 470 ps in                                    sign-off port budgets
swap data           590 ps in and out                                                sign-off port budgets
AHB-Lite            1,250 ps                                                         sign-off port budgets
JTAG                40% of the TCK period (8 ns)                                     sign-off port budgets
chains              lengths within 2%                                                chain script
scan wiring         at most 5% of routed wirelength                                  chain script
utilization         slice 54%, top 52%                                               floorplan check
channels, keep-out  channels at most 10 um, 40 x 40 um keep-out without cells or     floorplan check
                    M1 to M7
power, slice        power_mw at most 16.1 mW, TT, peak workload (test=workload)      sign-off power
power, top          power_mw at most 81.8 mW with the four slices, TT, peak          sign-off power
                    workload (test=workload)
==================  ===============================================================  =====================
