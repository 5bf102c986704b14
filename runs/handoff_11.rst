Hand-off constraints against sign-off (runs handoff-9 to handoff-11)
====================================================================

Run handoff-8, the hand-off of release 1.3, read the top's setup 9.0 ps and hold 0.4 ps better than sign-off, the slice's hold 1.3 ps better, and the top's shift file +1,650.2 ps where sign-off's shift mode reads +212.1 ps. Each gap was traced in sta, one corner to a session, by timing the worst path of each mode four ways: under the unit's SDC and under the hand-off file, each with sign-off's parasitics and with the delivered SPEF. The unit's SDC with sign-off's parasitics and Liberty reproduced sign-off's figures (top +51.1 ps on slice 1 to scan_lockup_4_25, slice setup +36.8 ps), except the slice's hold, which read +8.8 ps because sta picked another reference register (the third cause below).

Three causes were found, and each is fixed in the hand-off:

* The delivered SPEF was the router's own extraction. On it the top's worst path read +64.4 ps under either SDC, against +51.1 ps on sign-off's parasitics, because the data reached the latch 17.0 ps earlier, 12.4 ps of it in the five buffers after u_slice1/scan_out[4]. The slice's worst path read 11.6 ps slower. The hand-off now extracts each level in OpenROAD from the routed DEF with the platform's rules and via resistances, as sign-off does, and the file matches sign-off's SPEF below its header at both levels. The arrivals, the views and the check read it.
* A maximum delay that ignores clock latency drops the reference register's arrival from an output delay in the unit's SDC, while the file's plain output delay had it taken off already. The path from rst_n to swap_slow_wr_valid read +212.1 ps under the unit's SDC and about 395 ps more under the file. The writer now adds to each such maximum delay a bound to the outputs of each clock, smaller by that clock's late arrival at the slow corner. The check's figure also left out the path delay and asynchronous groups, so it showed the tck group (+1,650.2 ps). It now counts every group.
* The arrivals were taken in sta on the netlist alone. The SDC's procedure at_mean_arrival leaves the macros' clock pins out of the mean only where a layout is loaded, so it picked other reference registers than sign-off (u_queue.fast_wait_q[13] for the slice at the slow corner, 0.8 ps later than sign-off's u_fast_port.cmd_data[13]). The arrivals are now taken in OpenROAD on the layout read from its DEF.

Each run was ``make handoff THREADS=8`` in the worktree, on a copy of the release-6 build. The layout stamps hold absolute paths, so in a clone outside the release's folder they read as changed although every input is the same. They were rewritten for the new folder with their old times kept, and each stamp command was then run again to show it unchanged. No layout stage ran. Run handoff-9 had the extraction alone, handoff-10 the writer's bounds and the check's figure as well, and handoff-11 the arrivals in OpenROAD. The arrivals of run handoff-11 are sign-off's reference registers at both levels and corners:

.. code-block:: text

   arrivals: clk arrives at u_fast_port.cmd_data[13]$_SDFFE_PP0P_/CLK at 188.7 to 226.2 ps          (slice, slow)
   arrivals: clk arrives at u_cache.g_slot[1].data_r[16]$_DFFE_PP_/CLK at 103.0 to 122.3 ps         (slice, fast)
   arrivals: clk arrives at u_staging.g_write[1].u_writer.u_out.entry[2][66]$_DFFE_PP_/CLK at 346.9 to 400.0 ps   (top, slow)
   arrivals: clk arrives at u_mbist_ctrl.fail[3]$_DFFE_PP_/CLK at 210.7 to 241.9 ps                 (top, fast)
   check_sdc: pmsc_top_shift.sdc PASS (setup at slow +212.0 ps on path delay; hold at fast +12.5 ps on clk; ...

Worst slack of each file in the check, setup at the slow corner and hold at the fast one, in ps. Handoff-8 is given over every path group, with the check's own figure in parentheses where it differs. The top's capture, mbist and jtag files read as its func file, and the slice's capture and mbist files as its func file, in every run.

===================  ================  ======================  ================  ================  ================
Files                Sign-off          handoff-8               handoff-9         handoff-10        handoff-11
===================  ================  ======================  ================  ================  ================
pmsc_slice func      +36.8 / +9.2      +25.0 / +10.5           +36.6 / +8.7      +36.6 / +8.7      +36.6 / +9.1
pmsc_slice shift     +5,745.5 / +9.2   +5,742.9 / +10.5        +5,746.3 / +8.7   +5,746.3 / +8.7   +5,745.4 / +9.1
pmsc_top func        +51.1 / +12.5     +60.1 / +12.9           +46.8 / +12.5     +46.8 / +12.5     +46.8 / +12.5
pmsc_top shift       +212.1 / +12.5    +342.5 / +12.9          +354.8 / +12.5    +212.0 / +12.5    +212.0 / +12.5
                                       (+1,650.2)              (+1,651.9)
===================  ================  ======================  ================  ================  ================

The top's setup reads 4.3 ps below sign-off outside shift in runs handoff-9 to handoff-11. The check's timer loads both corners and gives the lockup path 8.3 ps of clock reconvergence credit, where sta and sign-off give 12.6 ps. In sta, one corner to a session, the files of run handoff-11 read sign-off's figures on sign-off's worst paths: top func +51.1 / +12.5 ps, top shift +212.1 ps, slice func +36.8 / +9.2 ps.

The slice's shift file reads +5,780.5 ps in sta with the kit's stock sequential Liberty and +5,745.4 ps with sign-off's copy, which has no when condition on the ICG cells' clock arc. With scan_en held high the stock arc passes no edge, and sign-off's worst shift path (u_miss.g_fetch[3].group_r[12] to scan_out[6]) starts behind such a gate. The check's timer times it with the stock Liberty. The integration notes tell OpenSTA users to read a copy like sign-off's.

``make handoff-check-bad`` still fails as it must after the check's figure changed. The writer stops on a maximum delay that ignores clock latency and has a -through, which it cannot bound:

.. code-block:: text

   write_sdc: ws_bad/pmsc_top_func.sdc:76: can't bound the outputs of: set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n trst_n}] -through [get_pins x/A]

``make handoff-spread THREADS=4`` on the folder of run handoff-11 now compares the slice's models, which the slice's views still write from the router's extraction, with flat timing on sign-off's extraction. It found them optimistic where the release-4 comparison on the router's extraction had not:

.. code-block:: text

   slow     model    setup                   262     -4.0 (disp_tag[12]) to   +10.5 (scan_en)
   slow     model    hold                    262     -3.5 (cfg_inject_mask[31]) to   +25.7 (meta_beat[0])
   slow     derated  clock_to_output_min     136     +0.4 (stage_req) to    +8.1 (cmd_fast_data[27])
   fast     model    hold                    262     -1.6 (meta_data[11]) to   +12.8 (meta_beat[0])
   fast     derated  clock_to_output_min     136     -0.1 (stage_req_two) to    +3.5 (cmd_fast_data[27])

This is not fixed. Sign-off's timing of the top reads the same models, so it does not show in the table above. Writing the slice's views on sign-off's extraction would change the top's sign-off inputs and needs a sign-off run.

Not checked: the typical corner; the capture, mbist and jtag files in sta; the top's timing models, which are now written on the new SPEF and were not compared with those of run handoff-8; sign-off itself, which was not run again because no layout changed. The trace sessions ran from scripts in the build folder and are not part of the flow.
