Power before and after clock gating
===================================

Release 1.2 has no clock gate, so the core clock reaches every flop and every SRAM clock pin in every cycle. This record splits release 1.2's power into clock network, registers, combinational logic and SRAMs, at the peak workload and with the clocks running and no traffic, and lists the register groups of the gated RTL with their load fractions on the peak workload. The after-figures come from the release run of 1.3 and go in the last section.

Method
------

The classes are those of a cell's master:

=====================  ==========================================================================
Class                  Cells
=====================  ==========================================================================
clock network          buffers and inverters on a clock path, and clock gates
registers              flops (scan flops included) and latches (the top's lockup latches)
combinational logic    every other logic cell, data buffers and ties
SRAMs                  the macros' Liberty power (clk pin energy and leakage) and the stated figure
=====================  ==========================================================================

Buffers and inverters have the same masters on clock and data paths, so ``scripts/power_breakdown.py`` takes the clock network from the layout's netlist. It walks back from every clock pin (flops, latches, clock gates, SRAMs, the slices) through buffers, inverters and clock gates. A master that no class takes stops the script, and ``make power-breakdown-bad`` shows that with one cell renamed. The stated figure is the specification's power per macro (1.2 mW for each way macro, 3.5 mW for the mode table, 2.8 mW for each staging macro), added as sign-off adds it. At the top, each slice counts with its own breakdown, so the top has two columns: its own cells, and the whole unit with the four slices.

Peak figures come from the sign-off power check's instance table (TT, test=workload, activity of the final netlist over the whole run of 17,081 ns). With ``make power-peak-top POWER_SIGNOFF=<sign-off folder>`` the classes reproduce run release-4's ``power_mw`` and its clock, sequential, combinational and macro figures to the microwatt at both levels.

Idle figures come from a simulation of the final netlist of their own (``make power-idle-slice``). ``tests/power/idle_slice.sv`` resets the slice, holds every input at its idle value with the threshold at its reset value of 16, waits for ``stat_ready`` and ``stat_idle``, and dumps 2,000 cycles from 200 cycles later. The bench fails if the slice leaves idle in the window. ``tests/power/run_idle.py`` turns the dump into each net's transition density and duty, and ``scripts/power_activity.tcl`` annotates every pin of the layout with it and writes the instance power at TT, with the TT SPEF and the same libraries as sign-off. A net that stays unknown in the four-state run (registers without reset) takes no transition and a duty of one half, which changes only leakage. The activity is simulated, not propagated, so a gated clock will show its own activity after the change.

The script's timer agrees with sign-off's where the activity is the same: the slice's clock network reads 2.078 mW in both, from the same layout, SPEF and clock. A peak run through the script's own simulation was not made.

Before: release 1.2
-------------------

The layouts are run release-4's. The figures below are in the script's run power-1 (peak, from release-4's sign-off tables) and idle-1 (idle slice, on release-4's final slice).

=========================  ===========  ===========  ===========  ============
Class, mW                  slice peak   slice idle   top peak     unit peak
                                                     (own cells)  (with slices)
=========================  ===========  ===========  ===========  ============
clock network              2.078        2.078        1.991        10.304
registers                  4.557        4.211        3.465        21.695
combinational logic        0.410        0.004        1.141        2.779
SRAMs, Liberty             9.684        9.665        7.262        45.998
SRAMs, stated figure       4.800        4.800        9.100        28.300
slices                                               86.117
total                      21.529       20.758       109.076      109.076
=========================  ===========  ===========  ===========  ============

The top's registers are 3,471 flops (3.433 mW) and 43 lockup latches (0.032 mW). The SRAMs' Liberty power holds each macro's leakage of 0.129 mW beside the clk pin energy of about 2.29 mW.

Outside the SRAMs, the slice's flops draw 65% at the peak and the clock tree 30%. Idle, the slice draws 20.758 mW, 96% of its peak. Every flop's clock pin and every way macro's clk pin still switch in every cycle, and only the data activity (0.35 mW of flop power and 0.41 mW of logic) goes away. This is the power that clock gating recovers, at the peak and idle.

The top's idle power was not measured. Its four slices alone draw 4 x 20.758 = 83.0 mW idle by the slice's figure.

Register groups of the gated RTL
--------------------------------

The table counts, for each instance of ``pmsc_clock_gate``, the flops whose clock comes from it in a synthesis of the gated RTL, and the fraction of clock edges at which its enable was high (run gates-1). ``tests/power/gate_monitor.sv`` is bound into ``pmsc_clock_gate`` and prints each gate's counts at the end of the run. ``make gate-table`` runs the locked testbench's ``+test=workload`` on the RTL with it, as ``make bench-run`` does, and ``scripts/gate_table.py`` joins the counts with the netlists. The fractions cover the whole run (14,272 core clock edges, warm-up and drain included, as in sign-off's activity). The hclk gates of the register file count hclk edges. For a slice gate, the enable column is the mean of the four slices and the highest column the largest of them. A gate without a count, or a count without a gate, fails the table (``make gate-table-bad``).

Run gates-1 is commit 8ae8490, which merges the slice's gating up to b19fb8e and the top's up to 533f6c3. The workload passed with the monitor bound in (BENCH PASS), and 221 gates were counted (49 in each slice, 25 in the top). The SRAM wrappers' gates clock a macro, not flops.

==========  ===========================================  ======  ========  ========
Level       Gate                                          Flops    Enable   Highest
==========  ===========================================  ======  ========  ========
pmsc_top    u_ahb_regs.u_ecc_corr.u_gate_count               32      0.3%      0.3%
pmsc_top    u_ahb_regs.u_ecc_uncorr.u_gate_count             32      0.3%      0.3%
pmsc_top    u_ahb_regs.u_gate_inject_mask                    32      0.3%      0.3%
pmsc_top    u_ahb_regs.u_gate_mode_cmd                       15      0.3%      0.3%
pmsc_top    u_ahb_regs.u_gate_threshold                       9      0.3%      0.3%
pmsc_top    u_ahb_regs.u_illegal.u_gate_count                32      0.3%      0.3%
pmsc_top    u_dispatch.g_slice[0].u_gate_item                61     18.0%     18.0%
pmsc_top    u_dispatch.g_slice[1].u_gate_item                61     18.5%     18.5%
pmsc_top    u_dispatch.g_slice[2].u_gate_item                61     18.2%     18.2%
pmsc_top    u_dispatch.g_slice[3].u_gate_item                61     18.2%     18.2%
pmsc_top    u_mbist_ctrl.u_gate_engines                     553      0.3%      0.3%
pmsc_top    u_mbist_ctrl.u_gate_result                       28      0.3%      0.3%
pmsc_top    u_mbist_ctrl.u_gate_status                       32      3.8%      3.8%
pmsc_top    u_meta_return.u_gate_count                       36     29.0%     29.0%
pmsc_top    u_meta_return.u_gate_data                       128     28.7%     28.7%
pmsc_top    u_mode_table.u_gate_override                     15      0.0%      0.0%
pmsc_top    u_mode_table.u_gate_update                       13      1.1%      1.1%
pmsc_top    u_mode_table.u_table.u_clock_gate                 0     68.9%     68.9%
pmsc_top    u_staging.g_macro[0].u_stage.u_clock_gate         0     51.1%     51.1%
pmsc_top    u_staging.g_macro[1].u_stage.u_clock_gate         0     51.1%     51.1%
pmsc_top    u_staging.g_write[0].u_writer.u_gate_stream      19     31.8%     31.8%
pmsc_top    u_staging.g_write[1].u_writer.u_gate_stream      19     20.1%     20.1%
pmsc_top    u_sweep.u_gate_pending                           15      0.0%      0.0%
pmsc_top    u_sweep.u_gate_region                            15      0.0%      0.0%
pmsc_top    u_sweep.u_gate_walk                              28      5.5%      5.5%
pmsc_slice  u_cache.g_slot[0].u_gate_slot                    42     30.9%     32.7%
pmsc_slice  u_cache.g_slot[1].u_gate_slot                    42     15.7%     17.5%
pmsc_slice  u_cache.g_slot[2].u_gate_slot                    42      7.5%      9.5%
pmsc_slice  u_cache.g_slot[3].u_gate_slot                    42      2.0%      2.8%
pmsc_slice  u_cache.g_way[0].u_way.u_clock_gate               0     50.6%     52.4%
pmsc_slice  u_cache.g_way[1].u_way.u_clock_gate               0     32.2%     34.0%
pmsc_slice  u_cache.g_way[2].u_way.u_clock_gate               0     32.2%     34.0%
pmsc_slice  u_cache.g_way[3].u_way.u_clock_gate               0     32.2%     34.0%
pmsc_slice  u_cache.u_gate_clear                              9      2.0%      2.0%
pmsc_slice  u_cache.u_gate_lookup                           143     30.1%     31.9%
pmsc_slice  u_cache.u_gate_mbist                            152      2.0%      2.0%
pmsc_slice  u_cache.u_gate_result                           158     30.1%     31.9%
pmsc_slice  u_fast_port.u_gate_data                          56      3.2%      3.2%
pmsc_slice  u_miss.g_fetch[0].u_gate_entry                   23      0.5%      0.5%
pmsc_slice  u_miss.g_fetch[0].u_gate_word                    32     25.8%     26.6%
pmsc_slice  u_miss.g_fetch[1].u_gate_entry                   23      0.5%      0.5%
pmsc_slice  u_miss.g_fetch[1].u_gate_word                    32     25.1%     26.2%
pmsc_slice  u_miss.g_fetch[2].u_gate_entry                   23      0.4%      0.4%
pmsc_slice  u_miss.g_fetch[2].u_gate_word                    32     25.2%     26.6%
pmsc_slice  u_miss.g_fetch[3].u_gate_entry                   23      0.4%      0.5%
pmsc_slice  u_miss.g_fetch[3].u_gate_word                    32     25.1%     26.1%
pmsc_slice  u_move.u_gate_capture                            28      1.0%      1.0%
pmsc_slice  u_move.u_gate_plan                               13      1.0%      1.0%
pmsc_slice  u_queue.g_entry[0].u_gate_payload                61      5.9%      6.9%
pmsc_slice  u_queue.g_entry[1].u_gate_payload                61      4.7%      6.0%
pmsc_slice  u_queue.g_entry[2].u_gate_payload                61      2.8%      3.1%
pmsc_slice  u_queue.g_entry[3].u_gate_payload                61      2.0%      3.1%
pmsc_slice  u_queue.g_entry[4].u_gate_payload                61      0.9%      1.4%
pmsc_slice  u_queue.g_entry[5].u_gate_payload                61      0.4%      0.9%
pmsc_slice  u_queue.g_entry[6].u_gate_payload                61      0.2%      0.3%
pmsc_slice  u_queue.g_entry[7].u_gate_payload                61      0.2%      0.5%
pmsc_slice  u_queue.g_entry[8].u_gate_payload                61      0.2%      0.4%
pmsc_slice  u_queue.g_entry[9].u_gate_payload                61      0.1%      0.2%
pmsc_slice  u_queue.g_entry[10].u_gate_payload               61      0.1%      0.1%
pmsc_slice  u_queue.g_entry[11].u_gate_payload               61      0.1%      0.1%
pmsc_slice  u_queue.g_entry[12].u_gate_payload               61      0.1%      0.1%
pmsc_slice  u_queue.g_entry[13].u_gate_payload               61      0.1%      0.1%
pmsc_slice  u_queue.g_entry[14].u_gate_payload               61      0.1%      0.1%
pmsc_slice  u_queue.g_entry[15].u_gate_payload               61      0.1%      0.1%
pmsc_slice  u_queue.g_entry[16].u_gate_payload               61      0.1%      0.1%
pmsc_slice  u_queue.g_entry[17].u_gate_payload               61      0.0%      0.1%
pmsc_slice  u_queue.g_entry[18].u_gate_payload               61      0.0%      0.0%
pmsc_slice  u_queue.g_entry[19].u_gate_payload               61      0.0%      0.0%
pmsc_slice  u_queue.g_entry[20].u_gate_payload               61      0.0%      0.0%
pmsc_slice  u_queue.g_entry[21].u_gate_payload               61      0.0%      0.0%
pmsc_slice  u_queue.g_entry[22].u_gate_payload               61      0.0%      0.0%
pmsc_slice  u_queue.g_entry[23].u_gate_payload               61      0.0%      0.0%
pmsc_slice  u_queue.u_gate_matrix                          1152     18.0%     18.2%
pmsc_slice  u_slow_port.u_gate_data                          56     17.4%     17.6%
==========  ===========================================  ======  ========  ========

The flops that stay ungated, by unit (registers of the level itself by name, and those under 8 flops in one row):

==========  ================================  ========
Level       Unit                               Ungated
==========  ================================  ========
pmsc_top    u_staging                             1451
pmsc_top    u_ahb_regs                             379
pmsc_top    u_ingress                              194
pmsc_top    u_tap                                   71
pmsc_top    u_dispatch                              28
pmsc_top    u_mbist_ctrl                            13
pmsc_top    5 smaller registers (level)             11
pmsc_top    u_resets                                10
pmsc_top    u_sweep                                  9
pmsc_top    u_meta_return                            4
pmsc_top    u_mode_table                             4
pmsc_top    (gated / all flops)               1297/3471
pmsc_slice  u_queue                                311
pmsc_slice  39 smaller registers (level)            65
pmsc_slice  c3_payload (level)                      61
pmsc_slice  c6_payload (level)                      61
pmsc_slice  c5_payload (level)                      61
pmsc_slice  c7_command (level)                      56
pmsc_slice  c7_scrub_data (level)                   32
pmsc_slice  last_update_fields (level)              26
pmsc_slice  c7_fields (level)                       26
pmsc_slice  killed (level)                          24
pmsc_slice  c7_group (level)                        21
pmsc_slice  u_miss                                  18
pmsc_slice  u_move                                  15
pmsc_slice  c7_victim_tag (level)                   11
pmsc_slice  u_slow_port                             10
pmsc_slice  u_fast_port                             10
pmsc_slice  u_cache                                  7
pmsc_slice  (gated / all flops)               3619/4434
==========  ================================  ========

The slice gates 3,619 of its 4,434 flops and the top 1,297 of its 3,471. Most slice groups load in under a third of the cycles. The request queue's order and same-group matrices (1,152 flops) load in 18% of them, and the queue's payload entries in at most 7%. The top's largest groups are the MBIST engines (553 flops, 0.3%) and the metadata return's data (128 flops, 29%). The way macros' gates are open in 32% to 52% of the cycles, the mode table's in 69% and the staging macros' in 51%, so about half of the SRAMs' clk pin energy stays.

Among the ungated flops, the slice's own pipeline registers hold the most: the payloads of stages 3, 5 and 6 (61 flops each), stage 7's command (56), scrub data (32) and fields (26), and the last update's fields (26). Their load fraction was not measured, since only gates carry the monitor. The top's ungated flops are mainly the staging read buffers (within u_staging's 1,451), which load in almost every cycle, the register file's other registers (379) and the ingress (194).

After: release 1.3
------------------

The layouts are run release-5's, the release run of 1.3 at commit 66eda1e. The figures come from the same targets on its sign-off folder, in the script's runs power-2 (peak) and idle-2 (idle slice on release-5's final slice).

=========================  ===========  ===========  ===========  ============
Class, mW                  slice peak   slice idle   top peak     unit peak
                                                     (own cells)  (with slices)
=========================  ===========  ===========  ===========  ============
clock network              0.940        0.742        1.822        5.583
registers                  1.394        0.905        2.846        8.420
combinational logic        0.384        0.004        1.098        2.633
SRAMs, Liberty             3.792        0.516        4.328        19.496
SRAMs, stated figure       4.800        4.800        9.100        28.300
slices                                               45.239
total                      11.310       6.965        64.433       64.433
=========================  ===========  ===========  ===========  ============

At the peak the slice draws 11.310 mW, 47% less than release 1.2's 21.529 mW and within the target of 16.1 mW. The SRAMs' clock pin energy fell from 9.684 to 3.792 mW, since each way macro is now clocked only in a cycle with an access (32% to 52% of them). The flops fell from 4.557 to 1.394 mW and the clock tree from 2.078 to 0.940 mW, of which the 49 gates draw 0.079 mW. The stated figure of 4.8 mW is added whatever the activity, and it is now 42% of the slice. Idle, the slice draws 6.965 mW against 20.758 mW before, and 4.8 mW of that is the stated figure.

The unit draws 64.433 mW at the peak, 41% less than release 1.2's 109.076 mW and within the target of 81.8 mW. Each slice counts with its own run's 11.31 mW. The top's own cells fell from 22.959 to 19.194 mW: its SRAMs' clock pin energy from 7.262 to 4.328 mW (the mode table's gate is open in 69% of the cycles and the staging macros' in 51%), its flops from 3.465 to 2.846 mW and its clock tree from 1.991 to 1.822 mW. The top gates only 744 of its 3,471 flops, because its largest ungated groups, the staging read buffers and the memory test engines, load in almost every cycle or are left ungated on purpose. The top's idle power was not measured.

The register groups were counted again on the release's RTL (run gates-2, ``make gate-table`` in the release clone). The workload passed with the monitor bound in, and every gate of run gates-1 has the same flop count and enable fraction, except three changes of the RTL after it. The slice's issue register gate (``u_queue.u_gate_issue``, 66 flops, open at 31.5% of the edges) was added, and the gates over the memory test engines (the slice's ``u_cache.u_gate_mbist``, 152 flops, and the top's ``u_mbist_ctrl.u_gate_engines``, 553 flops) were removed, because a coarse gate on the quiesce condition covered the engines' loads only in reachable states. The slice now gates 3,533 of its 4,433 flops and the top 744 of its 3,471.

Not measured, and weaknesses
----------------------------

* The top's idle power was not measured. ``tests/power/run_idle.py`` and the power script handle one netlist without hierarchy, and the top needs a bench of its own (hclk and tck running, the TAP in reset) and the four slices' activity under their instance names.
* The register group table counts flops in a synthesis of the RTL, not in the final layouts. Run gates-2 repeats it on the release's RTL.
* The enable fractions come from the four-state RTL run, not from the netlist run that sign-off's activity uses, and cover the whole run rather than the measured window alone.
* The idle window is 2,000 cycles after the slice reports ready and idle. An activity that starts later or recurs more slowly than that would be missed.
