Pandeiro-MSC interface
======================

This document gives what you see at the ports and registers of Pandeiro-MSC (module ``pmsc_top``) and of its slice partition (``pmsc_slice``). It is written so that you can build a testbench or a controller model from it alone. Sizes that are set in ``rtl/pmsc_pkg.sv`` are named here by their parameter.

Address map
-----------

A request addresses one 64-byte line of the unit's 20 GB flat space by a 29-bit line address. Its upper 24 bits are the segment index of the 2 KB segment that holds the line.

.. list-table::
   :header-rows: 1

   * - Field
     - Line address bits
     - Use
   * - line in segment
     - [4:0]
     - 32 lines of a segment
   * - group
     - [25:5]
     - swap group g, 2M groups
   * - member
     - [28:26]
     - 0 is the fast home, 1 to 4 are slow homes, 5 to 7 are illegal
   * - slice
     - [6:5]
     - g[1:0], the slice that owns the group
   * - set
     - [14:7]
     - g[9:2], the remap cache set
   * - tag
     - [25:15]
     - g[20:10]
   * - region
     - [25:14]
     - g[20:9]; mode table row g[20:15], field g[14:9]

The fast location of group g is fast segment g. Slow home m (1 to 4) of group g is slow segment (m-1) * 2^21 + g. A fast line address is {g, line[4:0]} (26 bits), and a slow line address is {m-1, g, line[4:0]} (28 bits).

Where a member lives
--------------------

Each group has a remap entry with a slot s (0 to 4), a mode bit and a dirty bit.

.. list-table::
   :header-rows: 1

   * - Entry mode
     - Member m
     - Location
   * - flat
     - m = s, s not 0
     - fast location
   * - flat
     - m = 0, s not 0
     - slow home s
   * - flat
     - every other legal m
     - its own home (member 0: fast location)
   * - cache
     - m = s, s not 0
     - fast location (the copy)
   * - cache
     - m = 0
     - none: answered with an error command
   * - cache
     - m not s, 1 to 4
     - slow home m
   * - either
     - 5 to 7
     - none: answered with an error command

A reset of the core domain (rst_n) invalidates the contents of both memories as seen through the unit, because the fast controller clears the metadata area after each rst_n and every group then reads as identity, flat and clean. A testbench must treat every line as unknown after rst_n until it is written again. Likewise, member 0 of a group reads as unknown after a sweep to cache, and stays unknown after a sweep back to flat until it is written.

Ingress port
------------

The ingress port uses valid and ready on clk. A transfer takes place in a cycle in which req_valid and req_ready are both high at the rising edge. Once req_valid is high, the fabric must keep it high, with req_header unchanged, until the transfer. req_ready is low while rst_n is low (it falls combinationally with rst_n), and stays low after rst_n rises until the post-reset clear of the remap cache and the mode table has ended (about 260 cycles). A request accepted in the first cycle in which req_ready is high is handled normally.

.. list-table:: Request header (req_header)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [28:0]
     - line
     - line address
   * - [29]
     - write
     - 1 for a write, 0 for a read
   * - [31:30]
     - reserved
     - must be zero
   * - [56:32]
     - tag
     - returned in the command, 25 bits
   * - [63:57]
     - reserved
     - must be zero

A request whose member is 5 to 7, or whose reserved bits are not all zero, is answered with an error command on the slow port of its slice and counted in ILLEGAL_COUNT. Member 0 of a group whose entry says cache is answered the same way.

Every accepted request leaves as exactly one command (RD, WR or ERR) that carries its tag, on the fast or slow port of the slice that owns its group.

Command ports
-------------

Each slice k drives bits [56k+55:56k] of cmd_fast_data and cmd_slow_data, and cmd_fast_valid[k] and cmd_slow_valid[k]. A command is issued in every cycle in which its valid bit is high: there is no ready. Each port starts with CMD_CREDITS (8) credits after rst_n, spends one per command, and regains one for each cycle in which the controller holds cmd_fast_credit[k] or cmd_slow_credit[k] high. The controller must return a credit only after it has taken the command out of its input queue. Valid outputs fall combinationally while rst_n is low.

.. list-table:: Command formats (cmd_*_data, 56 bits)
   :header-rows: 1

   * - Opcode [55:53]
     - Name
     - Port
     - Fields
   * - 0
     - RD
     - both
     - [52:25] line address in that memory, [24:0] request tag
   * - 1
     - WR
     - both
     - [52:25] line address in that memory, [24:0] request tag
   * - 2
     - SEG_RD
     - both
     - [52:30] segment index in that memory, [29:25] read tag
   * - 3
     - SEG_WR
     - both
     - [52:30] segment index in that memory, [29:25] write tag (slot in [26:25], [29:27] zero)
   * - 4
     - META_RD
     - fast
     - [52:36] metadata line, [29:25] read tag
   * - 5
     - META_WR
     - fast
     - [52:36] metadata line, [35:32] lane, [31:0] entry
   * - 6
     - ERR
     - slow
     - [52:25] line address bits [27:0] of the request, [24:0] request tag

Bits not named for an opcode are zero. A fast address uses bits [50:25] of the line field, and bits [52:51] are zero.

Controller integration rules
----------------------------

You must build the memory controllers to these rules, because the unit relies on them for data order.

* Each controller serves the commands of one port in their issue order. A SEG_WR is complete, with all its beats taken, before any later command of that port is served.
* A SEG_RD returns 128 beats of 128 bits on swap_*_rd with the command's read tag, in address order. A META_RD returns the 64-byte metadata line as four beats with its read tag, lane 4b+i in bits [32i+31:32i] of beat b. Beats of one tag arrive in order. Beats of different tags, and of different ports, may interleave in any order.
* A SEG_WR takes 128 beats from swap_*_wr with its slot as swap_*_wr_tag, in address order. The beats of a slot may arrive before or after the SEG_WR command.
* META_WR replaces the 32-bit entry in lane [35:32] of metadata line [52:36].
* The port logic of both controllers is reset by rst_n. After rst_n, credits restart at CMD_CREDITS and nothing that was issued before the reset returns.
* The fast controller clears the whole metadata area after each rst_n, before it serves the first command that follows the reset.
* hresetn is released synchronously to hclk, as AMBA requires.

Metadata
--------

The remap table holds one 32-bit entry per group in a metadata area of fast memory outside the 4 GB data space. Metadata line {g[1:0], g[20:6]} (17 bits) holds the 16 entries of lanes g[5:2], so every line belongs to one slice. An all-zero entry means identity, flat and clean.

.. list-table:: Remap entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - counter
     - saturating access counter, not written through
   * - [9]
     - mode
     - 0 flat, 1 cache; authoritative for the group
   * - [10]
     - dirty
     - cache mode: the fast copy differs from slow home s
   * - [13:11]
     - slot
     - flat: the member held in the fast location; cache: the member copied there, 0 for none
   * - [24:14]
     - tag
     - g[20:10]
   * - [25]
     - valid
     - remap cache only; written as 0 to the table
   * - [31:26]
     - check
     - SEC-DED over bits [25:0]

The check bits follow an extended Hamming code. Data bit i is placed at the i-th position of 1 to 31 that is not a power of two. Check bit k (0 to 4) is the parity of the positions whose index has bit k set, and is placed at position 2^k. Check bit 5 is the parity of all 31 positions. The code is linear, so the all-zero entry is a codeword. A fetched entry with a nonzero syndrome is corrected when one bit is wrong and counted in ECC_CORRECTED, and is dropped and fetched again when two bits are wrong and counted in ECC_UNCORRECTED. An entry read from a way with one wrong bit outside its valid bit is corrected in the way and counted once in ECC_CORRECTED. With two wrong bits it is dropped from the way and counted once in ECC_UNCORRECTED, and the next request to its group fetches it again. An entry whose valid bit is wrong reads as invalid and is not counted.

Swap data ports
---------------

There is one 128-bit read path and one 128-bit write path to each controller (swap_fast_* and swap_slow_*).

.. list-table:: Read tags (swap_*_rd_tag)
   :header-rows: 1

   * - Tag
     - Meaning
   * - {1'b0, 2'b00, slot}
     - a beat of a staging slot (0 to 3)
   * - {1'b1, slice, fetch}
     - a metadata beat for fetch 0 to 3 of a slice

A read beat is taken in a cycle with swap_*_rd_valid and swap_*_rd_ready both high. swap_*_rd_ready is low while rst_n is low, and can stay low for a few cycles while the staging memories are busy. A metadata tag on the slow read path is not expected; such a beat is taken and dropped. swap_*_wr_valid shows a write beat, taken when swap_*_wr_ready is high, and swap_*_wr_tag gives its slot. Once a valid is high, its sender keeps it high, with its data and tag unchanged, until the transfer or rst_n. The unit does so on swap_*_wr, and the controllers must do so on swap_*_rd.

Moves
-----

A move changes where the segments of one group live, through the staging slots. Its commands leave on the ports of the slice that owns the group.

.. list-table::
   :header-rows: 1

   * - Move
     - When
     - Commands
   * - swap
     - flat group, member m (not s) reaches the threshold, s = 0
     - SEG_RD fast g and slow home m into two slots; then SEG_WR fast g from the slow slot and SEG_WR slow home m from the fast slot; entry slot m
   * - swap back
     - flat group with s not 0, member 0 reaches the threshold
     - a swap of the fast location with slow home s; entry slot 0
   * - swap back and swap
     - flat group, member m (not 0, not s) reaches the threshold, s not 0
     - first a swap of the fast location with slow home s, written as slot 0; then the swap above
   * - fill
     - cache group, member m (not s) reaches the threshold, copy clean or s = 0
     - SEG_RD slow home m, SEG_WR fast g; entry slot m, clean
   * - flush and fill
     - cache group, as above, copy dirty
     - SEG_RD fast g into one slot and slow home m into another; SEG_WR slow home s and fast g; entry slot m, clean
   * - sweep to cache
     - flat group with s not 0
     - SEG_RD fast g, SEG_WR slow home s; entry mode cache, slot s, clean; member 0's data is given up
   * - sweep to flat
     - cache group with a dirty copy
     - SEG_RD fast g, SEG_WR slow home s; entry mode flat, slot 0

The SEG_WR commands of a step leave only after every SEG_RD of that step has completed, and each step of a swap back and swap takes fresh staging slots. Every change of slot, dirty or mode is written through with a META_WR on the fast port. A write to the fast copy of a clean cache-mode group sets dirty and is written through first, so its META_WR leaves before its WR and the write takes one more pass through the pipeline.

The counter counts every access to a member that is not in the fast location, whatever THRESHOLD and the region's policy are. Under the threshold policy a move starts at a counted access after which the counter is at or above THRESHOLD, so a counter already above a lowered THRESHOLD starts a move at its next counted access. The move clears the counter. A counter update is dropped when the write buffer is full, so a move can start some accesses after THRESHOLD is reached. No move starts in a region whose policy is off, while the region is being swept, where the entry's mode differs from the region's configured mode, or while the slice has a move in flight. THRESHOLD 0 stops all moves, and counting goes on.

Ordering
--------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests to one segment
     - their commands leave in ingress order, on the same port unless a move or a sweep relocates the segment between them; the controllers may then complete them in either order, and data stays right because the relocating move reads only after every older request has left
   * - two requests to one group, different members
     - their commands leave in ingress order
   * - an error command and other requests to its group
     - the order is free
   * - requests to different groups
     - the order is free
   * - a request to a group with a move in flight
     - it waits until the move's write commands have left, and then goes to the new location
   * - a move and older requests to its segments
     - the move's first read leaves after every older request to the group, and the request that starts the move is one of them and goes to the old location
   * - a request to a group whose entry is being fetched
     - it waits for that single fetch
   * - a sweep item and requests to its group
     - handled in ingress order, like a request
   * - two slices writing one metadata line
     - cannot happen, because each line belongs to one slice
   * - staging slots
     - granted to slices in turn; a move waits for free slots and holds them until its last write beat has left
   * - a mode table update and ingress lookups
     - lookups win; after 64 cycles of waiting the update takes two cycles, and requests in them are dispatched with moves disabled
   * - mode commands
     - one at a time; a write to MODE_CMD while a sweep is busy gets an ERROR response

A hit leaves as a command 8 cycles after the ingress register (cycle 0), and no later than cycle 10 unless one of the causes in the Pandeiro-MSC specification, section Hit latency, applies to it. The same document gives how hits and move or fetch commands share the command ports of a slice (section Sharing the command ports) and the victim order of the remap cache (section Victim order).

Mode table
----------

Each region has 4 bits: [0] configured mode, [1] sweep active, [3:2] move policy (0 threshold, 1 off, 2 eager, which moves at the first access, 3 off). The table is cleared by rst_n and by MBIST, so every region reads as flat with the threshold policy.

AHB-Lite registers
------------------

The register file is on hclk and decodes a 64-byte window, so haddr[31:6] must be zero (the interconnect presents the offset). Only 32-bit transfers are supported. A transfer of another size, to an address not listed, or a write to a core-side register while CORE_READY is low, gets a two-cycle ERROR response. A write to MODE_CMD must also be a privileged data access that is neither bufferable nor cacheable (ahb_hprot 0011), because its response tells whether the mode change was taken. A write to an RO register gets OKAY and changes nothing, and INJECT_CTRL reads as 0. Bits outside a register's fields read as 0 and are ignored on writes. A transfer that gets ERROR changes no register. During a burst other than SINGLE the counter copies are frozen, so that one burst reads all counters from one snapshot. The port has no wait states otherwise, and takes a transfer in the first hclk cycle after hresetn rises.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x504D0001
     - identification
   * - 0x04
     - STATUS
     - RO
     - 0
     - [0] CORE_READY, [1] SWEEP_BUSY, [2] MBIST_RAN. CORE_READY is high from the end of the post-reset clear until the next rst_n, through MBIST runs too. MBIST_RAN is set when an MBIST run ends and cleared by a later MODE_CMD write.
   * - 0x08
     - MODE_CMD
     - RW, core side
     - 0
     - [11:0] region, [12] mode, [14:13] policy; a write starts a mode change
   * - 0x0C
     - THRESHOLD
     - RW, core side
     - 16
     - [8:0] move threshold
   * - 0x10
     - ILLEGAL_COUNT
     - RO
     - 0
     - error commands sent, saturating
   * - 0x14
     - ECC_CORRECTED
     - RO
     - 0
     - single-bit errors corrected, saturating
   * - 0x18
     - ECC_UNCORRECTED
     - RO
     - 0
     - double-bit errors found, saturating
   * - 0x1C
     - INJECT_MASK
     - RW
     - 0
     - bits to invert in the next valid entry that a slice writes to a way (the zero write that frees a victim way is not affected)
   * - 0x20
     - INJECT_CTRL
     - WO, core side
     - 0
     - [1:0] slice, [4] arm
   * - 0x24
     - IRQ_STATUS
     - W1C
     - 0
     - [0] sweep done, [1] error command counted
   * - 0x28
     - IRQ_ENABLE
     - RW
     - 0
     - [0] and [1] enable the matching IRQ_STATUS bits onto ahb_irq; IRQ_STATUS records its events whatever the enables are

A mode change sweeps all 512 groups of the region in order, group by group, while traffic continues, and then writes the region's field in the mode table. Groups already in the target mode are only checked. SWEEP_BUSY is high from the write until the table is written, and IRQ_STATUS[0] is set then. The counters are core-side values copied to hclk, so outside a burst a read lags the event by up to 16 hclk cycles.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001. IDCODE is selected after trst_n and in Test-Logic-Reset. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register
   * - IDCODE
     - 0001
     - 32 bits, 0x1504D001
   * - MBIST_CTRL
     - 1000
     - 2 bits: [0] start, [1] pattern; a start is requested at the falling tck edge in Update-DR with bit 0 set
   * - MBIST_STATUS
     - 1001
     - 21 bits, captured at Capture-DR
   * - BYPASS
     - 1111 and every other code
     - 1 bit

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - [0]
     - done: the last run has ended
   * - [1]
     - refused: the last start came while CORE_READY was low or a run was busy
   * - [2+4k+w]
     - fail of way w of slice k (k, w 0 to 3)
   * - [18]
     - fail of the mode table
   * - [19], [20]
     - fail of staging memory 0 and 1

As IEEE 1149.1 gives, the instruction and MBIST_CTRL's outputs change at the falling tck edge in Update-IR and Update-DR, so the host can stop tck at 0 after that edge. A start while a run is busy, or while CORE_READY is low, only sets refused. A run first quiesces the unit: req_ready falls, a sweep in progress completes, no new move starts, moves in flight complete, and the unit waits until its queues and staging are empty and every credit has returned. The engines then run March C- on all 19 macros at clk. Afterwards the unit is in its post-reset state, with all ways and the mode table zero, and req_ready rises again. With the pattern bit set, the engines write every row of every macro with a pattern derived from its address instead, for the at-speed scan test, and report no fail. The pattern stays in the ways and the mode table, so rst_n must be pulsed before functional traffic resumes. A MODE_CMD write that arrives during a run waits until the run has ended, and SWEEP_BUSY stays high meanwhile.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_n
     - Core logic, the TAP, and both ends of every crossing to hclk and tck are reset. req_ready, swap_*_rd_ready and the valid outputs fall at once. The controllers' port logic is reset with it. Afterwards the slices clear their ways, CORE_READY is low until that ends, AHB writes to core-side registers get ERROR, and MBIST starts are refused. Every AHB register returns to its reset value, and while rst_n is low, reads return reset values and writes get ERROR.
   * - hresetn
     - The AHB register file and both ends of the crossings between hclk and clk are reset. A sweep in progress completes, but its completion sets no interrupt. THRESHOLD returns to 16 in the core.
   * - trst_n
     - The TAP and both ends of the crossings between tck and clk are reset. An MBIST run in progress completes, and its status can be read afterwards.

Slice partition ports
---------------------

The slice is hardened once and placed four times. Its ports are on clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - core clock; synchronized core reset, active low
   * - test_mode, scan_en
     - in
     - 1
     - test controls
   * - scan_in, scan_out
     - in, out
     - 8
     - scan chains
   * - disp_valid
     - in
     - 1
     - a dispatched item, registered at the slice input (cycle 3)
   * - disp_sweep
     - in
     - 1
     - the item is a sweep of group disp_line[25:5] to mode disp_region[0]
   * - disp_error
     - in
     - 1
     - ingress decode error: answer with an error command
   * - disp_write, disp_line, disp_tag
     - in
     - 1, 29, 25
     - request fields
   * - disp_region
     - in
     - 4
     - mode table bits of the item's region
   * - disp_credit
     - out
     - 1
     - one queue entry freed
   * - cmd_fast_valid, cmd_fast_data, cmd_fast_credit
     - out, out, in
     - 1, 56, 1
     - fast command port
   * - cmd_slow_valid, cmd_slow_data, cmd_slow_credit
     - out, out, in
     - 1, 56, 1
     - slow command port
   * - stage_req, stage_req_two
     - out
     - 1
     - staging slots wanted, one or two
   * - stage_gnt, stage_gnt_slot_a, stage_gnt_slot_b
     - in
     - 1, 2, 2
     - slots granted (pulse)
   * - stage_rd_done
     - in
     - 4
     - a slot's segment has been read into staging and all its write beats have been taken by the other controller (pulse per slot)
   * - meta_valid, meta_fetch, meta_beat, meta_data
     - in
     - 1, 2, 2, 128
     - a metadata beat for one of the slice's fetches
   * - sweep_done
     - out
     - 1
     - one swept group finished (pulse)
   * - cfg_threshold
     - in
     - 9
     - move threshold
   * - cfg_inject_arm, cfg_inject_mask
     - in
     - 1, 32
     - invert these bits of the next entry written to a way (arm is a pulse)
   * - stat_ready
     - out
     - 1
     - the post-reset clear of the ways has ended
   * - stat_idle
     - out
     - 1
     - queue empty, no move or fetch pending, every credit back
   * - stat_illegal, stat_ecc_corr, stat_ecc_uncorr
     - out
     - 1
     - event pulses for the counters
   * - mbist_quiesce
     - in
     - 1
     - start no move, finish those in flight
   * - mbist_start, mbist_pattern
     - in
     - 1
     - start the engine (pulse); pattern load instead of March C-
   * - mbist_done, mbist_fail
     - out
     - 1, 4
     - engine finished; fail per way

A slice holds stage_req (and stage_req_two) high until the cycle of its stage_gnt pulse and drops it in the next cycle. stage_gnt_slot_b has no meaning for a one-slot grant. A slice sends a SEG_WR for a slot only after stage_rd_done for that slot. A slice starts no new threshold move from the first sweep item of a mode change until its last group of the region is done, and the sweep engine gives each slice at most two sweep items at a time.

The top routes a read beat with a slot tag into staging. After the slot's 128th read beat it streams the slot on the write path of the other controller, because every move writes a segment to the memory that it was not read from. It raises stage_rd_done for the slot after the last write beat has been taken, and frees the slot when it sees the slice's SEG_WR for it. The beats therefore reach the controller before their SEG_WR, which the controller integration rules allow. The top routes a metadata beat to slice tag[3:2] as fetch tag[1:0] with its beat number.
