Pandeiro-MSC design review
==========================

Reviewers who had no part in the Pandeiro-MSC architecture plan worked concrete cases through it, and each fault they could show is listed below with its fix and the test or run that covers it. Findings R16 to R20 come from a second review of the plan after the first fixes. Findings R21 to R23 come from a review of the keep-out's arithmetic in release 1.1, R24 to R29 from a review of the 7 um channels, in which concrete cases were worked through the changed floorplan against the requirements and the specification, and R30 to R33 from a review of the clock gating plan of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read stream at an 8 KB stride hits a new entry in one slice every cycle, and each hit updates the counter. Lookups and counter writes then share the single-port ways, so the slice falls to one request every two cycles and hits leave after cycle 10.
     - serious
     - A counter-only update never stalls a lookup. It merges into the write buffer's copy of its (set, way) and is dropped when the buffer is full, which is safe because counters are not written through.
     - test=stream, test=workload (both at least 54.0 GB/s), hit latency checked on every hit
   * - R2
     - Back-to-back requests to one segment cross the swap threshold. A younger request reads the entry before the swap's update and decides a second swap, or leaves for the old location and loses a write.
     - serious
     - Cycle-7 updates are forwarded to cycles 6 and 7, moves are recorded per group and re-checked in cycle 8, younger requests to the group are squashed and replayed in order, and a group with a pending move gets no second one.
     - pipeline model, test=moves
   * - R3
     - With SEC-DED checked only on the hit way, a replayed request lets a younger read to the same segment pass an older write. A flipped tag bit on another way goes unseen and later gives two ways for one group.
     - serious
     - All four ways are decoded in cycle 7. Any nonzero syndrome scrubs or drops that way and replays the request with every younger request of the slice, in age order.
     - test=errors, pipeline model
   * - R4
     - Two swaps in flight return beats in an order the unit cannot predict, and a one-bit tag cannot tell the slots apart or name the slice of a metadata beat.
     - serious
     - Read tags are five bits (kind with slice and fetch, or slot), write tags carry the slot, and beats of one tag stay in order.
     - test=reorder
   * - R5
     - Two members of one uncached group miss and fetch the entry twice. The later fetch installs a clean copy over a write-through that set dirty, and a dirty copy is lost.
     - serious
     - A miss table marks the victim way fill-pending for the group, every request to the group waits for that one fetch, and an entry returned for a group already present is discarded.
     - message model, test=reorder
   * - R6
     - A write to member 0 of a cache-mode group passes the ingress check and overwrites another member's data, because member 0 has no storage in cache mode.
     - serious
     - Member 0 is illegal when the entry's mode bit says cache. This is checked in cycle 7 and answered with an error command.
     - test=errors, test=sweep
   * - R7
     - A reset of one clock domain alone leaves the other end of a toggle crossing set, so a finished mode change runs again, and the AHB port answers OKAY to writes nothing can take.
     - serious
     - Both ends of every crossing reset with either domain. CORE_READY gives ERROR on core-side writes and refuses MBIST starts until the post-reset clear ends, and hresetn is released synchronously to hclk.
     - test=reset_core, test=reset_fabric, test=reset_tap
   * - R8
     - A core reset with commands outstanding restarts the credit counter, and the old credits then overflow the controller. A metadata beat from before the reset installs a wrong entry, and req_ready completes a transfer in the reset cycle.
     - serious
     - The controllers' port logic shares rst_n, which is an integration rule of the interface document. req_ready, swap_*_rd_ready and the valid outputs fall as soon as rst_n is asserted.
     - test=reset_core
   * - R9
     - MBIST started during a swap overwrites the staging rows that hold a member's only copy, and the mode table ends all zero.
     - serious
     - The controller quiesces the unit before the engines run and leaves it in its post-reset state, which STATUS reports.
     - test=mbist
   * - R10
     - A 50 um spine between the slice rows breaks the 10 um channel limit, and the top region it leaves reaches only about 31% utilization against 52%.
     - serious
     - The slices are packed with 10 um channels and mirrored, their notches and the channel cross form the keep-out, and the top lies in two strips and an east column.
     - floorplan check, slice placement, top placement
   * - R11
     - The 464 command wires and their pins cannot pass through the 10 um channel below the keep-out, which has about 480 usable tracks, which the power straps also need.
     - serious
     - Slices 2 and 3 drive the south strip directly, and the commands of slices 0 and 1 reach pins spread along the south edge on M7 over the slices or through the column.
     - top global route
   * - R12
     - A 36 um column leaves under 3 um beside the one-sided pin edges of the macros (267 and 521 pins) for their select logic.
     - serious
     - The column is sized from macro fit, about 44 um, with each pin edge facing a logic gap.
     - top placement (illegal-macro check), top global route
   * - R13
     - The mode table macro has no write mask, so each region change needs a read and a write on the port that every request reads in cycle 1.
     - minor
     - The region under change is held in override flops, and its row is written only in a cycle without an ingress lookup.
     - test=mode_saturated
   * - R14
     - With the clocks asynchronous in every mode, the chain link from clk to hclk is cut for hold and its lockup latch is never checked.
     - minor
     - In shift, clk and hclk come from one tester edge and are timed together.
     - shift-mode hold at the fast corner, scan shift simulation
   * - R15
     - A metadata line holding lanes of four slices lets two slices write through the same line at once, and the controller's read-modify-write loses one update.
     - minor
     - Line {group[1:0], group[20:6]} with lane group[5:2], so each line belongs to one slice.
     - test=moves
   * - R16
     - In a group already swapped with member 1, member 2 reaches the threshold. One exchange would leave two members at wrong addresses, because the entry describes only one exchange with member 0.
     - serious
     - The move is two complete swaps. The first swaps back to identity and writes slot 0, and the second swaps member 0 with the new member.
     - test=moves, message model with three members per group
   * - R17
     - The top's IR-drop analysis needs the current that the four slices draw through the top mesh, and nothing supplied it.
     - serious
     - The top's analysis takes each slice's power from that slice's own sign-off run, which is the sign-off command's default for a hardened block. The first whole top run (top-3) drew that current and dropped 4.47%, worst inside slice 3, so the M8 and M9 mesh was made four times finer. Run release-1 then dropped 2.95%, still worst inside slice 3. With 2.0 um pairs every 10 um, run top-7 dropped 1.82%.
     - top IR drop run
   * - R18
     - No production test covers the remap read and compare path at speed, because shift leaves the way macros' contents unknown.
     - serious
     - Macro writes are blocked while test_mode is 1, and the pattern bit of MBIST_CTRL makes the engines load an address-derived pattern before scan, so capture reads are predictable.
     - test=mbist (pattern load, and a run with test_mode high in which every macro must fail), capture-mode timing
   * - R19
     - Under saturated ingress the mode table update never finds a free cycle, so a mode change can wait forever.
     - serious
     - After 64 cycles of waiting the update takes the macro for two cycles, and the requests of those cycles are dispatched with moves disabled.
     - test=mode_saturated
   * - R20
     - A core reset alone clears the mode table and the remap cache but not the remap table or the memory data, which then disagree.
     - serious
     - rst_n invalidates memory contents. The fast controller clears the metadata area after every rst_n before it serves the next command (an integration rule), and a mode change sweeps every group of the region by its entry's own mode bit.
     - test=reset_core
   * - R21
     - The plan drew the keep-out as four 15 x 15 um notches and the cross, so both channels came out at 10 um, and release 1.1 was 300.78 x 189.00 um (56,847 um²) against the goal of 55,650 um² at 47.8% against 52%. The requirements bound the channels from above only.
     - serious
     - The notch side n and the channel width c are chosen together, 2n + c at least 40 um with c at most 10 um: c = 7 um (6.984 um measured) and n = 16.6 um. The die is 297.756 x 186.84 um (55,633 um²).
     - runs top-G0 to top-G in the outline record, check-floorplan, check-targets (51.7%), the outline goal in sign-off (run release-4)
   * - R22
     - The logic displaced from narrowed channels overflows the strips, which already carried all of release 1.1's global-route overflow, and run F had failed when staging logic was pushed into the south strip.
     - serious
     - Soft blockages keep the column's logic out of a 40 um band west of it in the south strip and the horizontal channel, and the south strip takes four of the rows gained. The crossing nets were counted by function (``make top-crossings``), and c = 7 um was accepted only with strip overflow below release 1.1's (592 against 2,689 tracks).
     - global route overflow by region, runs top-G0, top-G1 and top-G in the outline record
   * - R23
     - Slices stepped onto the M5 pitch stand inside the keep-out: a 10 um channel measured 9.96 um and 2 x 15 + 9.96 = 39.96 um left 20 nm of each slice in the square, which the floorplan check, looking only at top-level objects, passed.
     - minor
     - n is set so that 2n plus the measured channel is at least 40 um (40.184 um). The floorplan check tests that sum and writes the square's part over each slice, where a check of the slice's GDS looks for cells, wires and vias.
     - check-floorplan (fails on release 1.1's placed layout at 39.960 um), check-floorplan-bad, check-keepout-bad
   * - R24
     - With 7 um channels and the strips of G1, the 8-thread build stopped in detailed routing with 2,680 violations after its second round, 93% of them in the north strip at x = 140 to 160 um, where the ingress logic packed at 64% density at the end of the north channel.
     - serious
     - The ingress pins start 70 um east of the middle, so the ingress logic spreads along the north strip toward the mode table. Moving the AHB port east instead made the north strip worse (run top-G2).
     - runs top-H3 and top-G (no violation after the first round), run release-4
   * - R25
     - The north strip of G1 was built one row thinner than release 1.1's (8.12 against 8.36 um, from the rounding of the core's height), and its overflow rose from 1,623 to 1,908 tracks, so the condition of R22 failed for the north strip.
     - moderate
     - Fixed by R24's pins, with the strips kept: the north strip overflows by 523 tracks in run top-G. The overflow by region before and after is in the outline record.
     - run top-G, outline record
   * - R26
     - The narrowed floorplan needed more clock and hold buffers in G1: the hold buffers rose from 944 to 1,736 and the spread of clk latency from 198.5 to 233.9 ps.
     - moderate
     - Judged on the final layout: the hold buffers of the top are 5.50% of its cell area against the limit of 10%, and the skew is checked flat across the hierarchy.
     - check-targets (top-G), flat-timing and sign-off clocks (run release-4)
   * - R27
     - The slice's VSS and VDD M5 pair at x = 105.3 um now starts above the larger notch, so way macro 3 is fed by three VDD straps instead of four, and the flow's own drop estimate of the slice rose from 0.49% to 0.66%.
     - minor
     - Left as it is, because the slice's share of the drop is 0.5% and the sign-off analysis of the slice, which feeds it at its pins, is judged against it.
     - sign-off IR of the slice (run release-4)
   * - R28
     - The new span rule was never seen to fail on a committed case: the bad floorplan's channel was wide, but its notch was read from the slice's configuration.
     - minor
     - check-floorplan-bad passes 12 um notches for its bad slices and requires the span rule to fail.
     - check-floorplan-bad
   * - R29
     - Top signal wires in the keep-out were checked only on the placed layout, which has no signal wires, and the check read wire shapes by a method that a routed database does not have.
     - minor
     - The check reads routed wires through the shape iterator and runs on the ECO layout as check-floorplan-final, which fails on 11,595 shapes when the keep-out is set to 60 um.
     - check-floorplan-final (run top-G, run release-4)
   * - R30
     - Core and hclk registers reset synchronously, so a register behind a gate that stays closed in reset keeps its old value. THRESHOLD gated on a write to it alone reads 2 after hresetn in test=reset_fabric, where 16 is required. Behind a gate on "MBIST active", whose enable is unknown at power-up, the memory test controller's quiesce and running stay unknown, and with them core_ready and req_ready in the four-state reset check.
     - serious
     - A gate that replaces a hold multiplexer takes exactly its select, and a register with a synchronous reset has its domain's synchronized reset in its gate's enable (the slice's rst_n port in the slice). The controller's sequencer, quiesce, running and mbist_ran stay on the free clock.
     - test=reset_core, test=reset_fabric and test=reset_tap of the locked testbench, xcheck-gates and xcheck-gates-bad, equiv-frozen-slice and equiv-frozen-top (added in release 1.3)
   * - R31
     - "Sweep active" and "MBIST active" miss loads. The sweep engine loads region, mode, policy, issued and finished at the start, while active is still 0, so with a gate on active the first mode change walks an unknown region and a second one commits without a sweep. The controller clears mbist_ran on a mode command while it is idle, and each slice engine's busy loads on a start while it is not busy, when only the start and quiesce inputs are high.
     - serious
     - The sweep engine's registers are gated by their own load conditions, with the start, clear and reset terms of the RTL. The controller's results and status sender are gated on conditions that cover their loads, and the memory test engines stay ungated at both levels, because a gate on a copy of mbist_quiesce covered their loads only in reachable states.
     - test=sweep, test=mbist, test=reset_fabric and test=reset_tap of the locked testbench, mbist-sim and mbist-sim-slice on the final netlists, xcheck-gates, equiv-frozen-slice and equiv-frozen-top (added in release 1.3)
   * - R32
     - Two planned groups save nothing at the peak workload. Its measured window runs with the sweep of one region active throughout, so a gate on "sweep active" never closes. The staging read buffers write their free tail entry in every cycle with room, so they load in almost every cycle, and a gate on a push would take its enable from a port and change their next state. The planned queue entry of a command port does not exist, since each port holds one 56-bit cmd_data with a reset.
     - minor
     - The sweep engine is gated by its own load conditions, the staging read buffers stay ungated, and each command port's cmd_data has its own gate on reset or a send.
     - register group table of run gates-1 (run record Power before and after clock gating), in which the sweep's walk gate is open at 5.5% of the clock edges
   * - R33
     - Each level's equivalence job compares the netlist with the RTL it was built from, which now holds the gates, so it shows nothing about whether the gates kept the function. Against the frozen RTL with every input free it fails anyway: with scan_en at 1 a gate's test enable opens it, and THRESHOLD takes the write data where the frozen RTL holds it.
     - serious
     - A further job for each level proves the gated final netlist equal to the RTL of commit 85f009b, taken from the repository's history, with scan_en and test_mode held at 0 and each gate read as the enable of its flops. The job fails when the history is missing. The gates are made in the RTL of release 1.3, not as an ECO of the netlists.
     - equiv-frozen-slice and equiv-frozen-top (added in release 1.3, a chain of three proofs each, see the specification, section Clock gating), and equiv-frozen-slice-bad, which must find a slice whose command port gate has lost its reset term
   * - R34
     - A spare SDFHx1 whose clock pin is tied is a register without a clock to the timer, and its D, SI and SE pins become unconstrained endpoints, so the sign-off timing check fails on every level that holds one. The scan stitch also stops on a scan flop that is not clocked from a clock port, and a dont_touch flop stops the tree builder.
     - serious
     - Spare flops are clocked from the root net of their domain before the tree is built, so the tree builder gives them ungated leaves balanced with the others. D, SI and SE are tied low and QN is open. Spares are created after the stitch and before the tree, dont_touch is set on the gates only, and the spares are counted after every stage.
     - the spare stage and its count after every layout stage, sign-off of both levels in release 1.4 (run release-7), and spares-bad, whose removed spare must fail the count
   * - R35
     - The interrupt patch of release 1.5 needs clk flops as well as an hclk pair. The double-bit event reaches the register file as a one-cycle clk pulse, and the counter crossing takes a new word only once per handshake, so an event in a busy cycle is lost unless a sticky clk flop holds it. Sampling the pulse in hclk directly is an unsynchronized crossing.
     - serious
     - The patch follows bit 1 of IRQ_STATUS: a sticky clk flop, one more bit in the crossing's held and destination words, and the hclk status and enable bits. The three groups nearest the top's register file hold two clk and two hclk spare flops each, six of each, which is the patch's two clk and three hclk flops with two of each to spare.
     - not covered in release 1.4: the patch, its test with events in busy handshake cycles and sign-off's crossings and RTL checks on the patched top come in release 1.5. Release 1.4 lists the spares nearest the register file (spare-coverage-top).
   * - R36
     - A fingerprint of the base layers alone does not show which masks a later ECO changed. The top's release database comes from routing and a routed timing ECO, so a rebuild that differs in one route changes metal layers while the base layers match, and a list of changed masks taken against such a rebuild understates the mask set.
     - serious
     - Release 1.4 records a fingerprint of every layer of both levels, the base layers and each metal and cut layer, at a fixed thread count, and compares it with a second build of the release commit in a fresh clone. The ECO stage of release 1.5 must require every layer of both rebuilt levels to match before it patches, and name the changed masks against this record.
     - fingerprint and fingerprint-bad (one cell moved by a site changes the base layer alone, one wire moved by a track changes its metal layer alone), the second build of release 1.4 compared layer by layer, and the ECO stage of release 1.5 (not yet written)
   * - R37
     - Flops added by an ECO and left off the chains put an unknown into capture. ahb_irq's flop captures from IRQ_STATUS bit 2 and IRQ_ENABLE bit 2, so with the new flops unloaded every pattern must mask that bit, and the new logic has no test coverage.
     - serious
     - Each new flop goes on a chain of its own clock next to it, with spare buffers for shift hold where needed. The chain description is written again and the shift simulation runs on the patched netlist.
     - not covered in release 1.4: the shift simulation and the chain length check on the patched top of release 1.5
   * - R38
     - Detailed routing of the patch on a routed database moves untouched wires, the clock trunks among them, and neither fixed wires nor dont_touch stop it. Moved trunks change the core-clock skew, with 49.9 ps of its 100 ps used in release 1.3, and hold on untouched paths, and the upper layers change.
     - minor
     - The patch nets are routed while every other net is held as special wiring, in a session started from the DEF, and their wires are spliced back. Flat skew and hold are timed again on the patched top.
     - not covered in release 1.4: the changed-mask list against release 1.4's fingerprint and flat timing on the patched top of release 1.5
