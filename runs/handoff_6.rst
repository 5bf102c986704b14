Hand-off arrivals in sta (run handoff-6)
========================================

The hand-off SDCs of run handoff-5 took the top's clock arrivals from the router's timer under the views SDC, which has no driving cell on the clock ports. At the slow corner that timer read clk at 359.6 to 415.2 ps and hclk at 76.5 to 90.2 ps, so every -max input delay of the top was short and its files read input setup 20.0 ps above sign-off. The arrivals of both levels are now taken in OpenROAD's sta, the timer of sign-off, under each level's functional SDC, in one session for each level and corner (``make handoff-arrivals``). The views sessions no longer record arrivals.

Run handoff-6 ran the arrival sessions, the writer and the check by hand with the code of commit 9d206c7 and ``THREADS=2``, on copies of the netlists, SPEF and slice models of run handoff-4 (the layouts of run release-4). No level was rebuilt and ``make handoff`` was not run. The four arrival sessions took 2 min 15 s, and the check about 40 s for the nine files. The arrivals:

.. code-block:: text

   arrivals: clk arrives at u_queue.same_q[13][19]$_DFFE_PP_/CLK at 187.9 to 224.6 ps            (slice, slow)
   arrivals: clk arrives at u_cache.u_mbist.read_data[95]$_DFFE_PP_/CLK at 104.5 to 122.7 ps     (slice, fast)
   arrivals: clk arrives at u_dispatch.disp_tag[74]$_DFFE_PP_/CLK at 374.4 to 431.3 ps           (top, slow)
   arrivals: hclk arrives at u_ahb_regs.inject_mask[26]$_SDFFE_PP0P_/CLK at 95.7 to 115.3 ps
   arrivals: tck arrives at u_tap.state[2]$_DFF_PN1_/CLK at 145.0 to 171.7 ps
   arrivals: clk arrives at u_mbist_ctrl.u_mode_table.read_data[244]$_DFFE_PP_/CLK at 209.8 to 241.4 ps   (top, fast)
   arrivals: hclk arrives at u_ahb_regs.mode_cmd[9]$_SDFFE_PP0P_/CLK at 51.2 to 61.1 ps
   arrivals: tck arrives at u_tap.status[14]$_DFFE_PN0P_/CLK at 84.0 to 98.7 ps

The check passed on every file, with the same accepted note as before on the top's shift SDC, and ``make handoff-check-bad`` failed as it must:

.. code-block:: text

   check_sdc: pmsc_slice_func.sdc PASS (setup at slow +38.2 ps on clk; hold at fast +12.0 ps on clk; ...
   check_sdc: pmsc_top_func.sdc PASS (setup at slow +77.3 ps on clk; hold at fast +14.0 ps on hclk; ...
     setup at slow to outputs +123.5 ps on clk; hold at fast to outputs +62.9 ps on hclk)
   check_sdc: PASS
   check_sdc: pmsc_slice_func.sdc FAIL
     [WARNING STA-0366] port 'disp_credits' not found. Near it: disp_credit.
   handoff-check-bad: failed as it must

==============================  =====================  =====================  ======================
Worst slack, setup / hold, ps   Run handoff-5 files    Run handoff-6 files    Sign-off, run release-4
==============================  =====================  =====================  ======================
pmsc_slice, every path          +39.1 / +11.6          +38.2 / +12.0          +41.9 / +11.1
pmsc_slice, to outputs          +79.6 / +57.2          +80.5 / +56.8
pmsc_top, every path            +93.4 / +5.6           +77.3 / +14.0          +73.4 / +14.7
pmsc_top, to outputs            +107.4 / +71.3         +123.5 / +62.9
pmsc_top shift, maximum delay   not read               +201.3                 +139.6
==============================  =====================  =====================  ======================

As a control, the func files of both levels at both corners and the top's shift file at the slow corner were timed in sta beside the unit's own SDC of the same mode, one corner to a session, on the delivered netlist and SPEF. Every clock group, from inputs and to outputs included, read the same within 0.1 ps (top setup +77.3 against +77.3 ps, top hold +15.0 against +15.0 ps, slice setup +38.8 against +38.7 ps, slice hold +12.0 against +12.0 ps). These sessions ran from a script in the build folder and are not part of the flow.

Still better than sign-off: the top's setup by 3.9 ps and the slice's hold by 0.9 ps. Both appear under the unit's own SDC on the delivered SPEF as well, so they come from the parasitics: sign-off extracts the layout itself, and its sessions also pick other reference registers (u_ahb_regs.u_counters.held[52] for clk at the slow corner, u_queue.payload_q[21][15] on the slice). The slice's reference reads 222.5 ps late in sign-off against 224.6 ps here. The integration notes now ask for 4 ps on the top's setup and 1 ps on the slice's hold in place of the 20 ps of run handoff-5.

Also still better, and in the files: the maximum delays that ignore clock latency and end at an output. The path from rst_n to the outputs reads +575.8 ps with the file and +144.5 ps with the unit's SDC in sta, 431.3 ps apart, which is clk's late arrival. The unit's SDC drops the reference register's arrival there with the clock latency, while the file's plain output delay has it taken off. The top's shift file therefore reads +201.3 ps where sign-off reads +139.6 ps, and the check, which leaves the maximum-delay group out of its verdict line, does not show it. This is not fixed. The integration notes tell the SoC to time those paths against their bounds alone.

Not checked: the typical corner, whose arrivals are no longer taken because no file binds them; the capture, mbist and jtag files against their own SDCs in sta; the views sessions after their arrival step was removed, which run only in ``make handoff``.
