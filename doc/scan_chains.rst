Scan chains of pmsc_top
=======================

This description is written by scripts/scan_chains.py. The chains were traced from ``build/top/results/asap7/pmsc_top/base/6_final.v``. Position 0 is the cell next to scan_in, and a cell is marked inverted where its output holds the complement of the bit that entered at scan_in.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Lockup latches
     - scan_out inverted
     - Clocks
   * - 0
     - scan_in[0] to scan_out[0]
     - 2636
     - 6
     - no
     - clk, hclk
   * - 1
     - scan_in[1] to scan_out[1]
     - 2636
     - 6
     - no
     - clk, hclk
   * - 2
     - scan_in[2] to scan_out[2]
     - 2642
     - 6
     - no
     - clk, hclk
   * - 3
     - scan_in[3] to scan_out[3]
     - 2636
     - 5
     - no
     - clk
   * - 4
     - scan_in[4] to scan_out[4]
     - 2636
     - 5
     - no
     - clk
   * - 5
     - scan_in[5] to scan_out[5]
     - 2642
     - 5
     - no
     - clk
   * - 6
     - scan_in[6] to scan_out[6]
     - 2636
     - 5
     - no
     - clk
   * - 7
     - scan_in[7] to scan_out[7]
     - 2642
     - 5
     - no
     - clk

The longest chain is 0.23% longer than the shortest.

The nets that serve only the chains take 1.76% of the 380171 um of routed signal wire, and 3.15% with the nets that a chain shares with the function. The links between consecutive cells, measured from cell origin to cell origin in the placement, add up to 12155 um (3.2%).

Segments
--------

.. list-table::
   :header-rows: 1

   * - Chain
     - Part
     - Flops
     - Lockup latches
     - First cell
     - Last cell
   * - 0
     - top
     - 212
     - 2
     - ``u_ahb_regs.u_counters.dst_data[92]$_SDFFE_PP0P_``
     - ``scan_lockup_0_1``
   * - 0
     - u_slice0
     - 553
     - 0
     - ``u_slice0/u_queue.fetch_wait_q[2][1]$_SDFF_PP0_``
     - ``u_slice0/u_queue.payload_q[11][19]$_DFFE_PP_``
   * - 0
     - top
     - 0
     - 1
     - ``scan_lockup_0_2``
     - ``scan_lockup_0_2``
   * - 0
     - u_slice1
     - 553
     - 0
     - ``u_slice1/u_queue.fetch_wait_q[2][1]$_SDFF_PP0_``
     - ``u_slice1/u_queue.payload_q[11][19]$_DFFE_PP_``
   * - 0
     - top
     - 0
     - 1
     - ``scan_lockup_0_3``
     - ``scan_lockup_0_3``
   * - 0
     - u_slice3
     - 553
     - 0
     - ``u_slice3/u_queue.fetch_wait_q[2][1]$_SDFF_PP0_``
     - ``u_slice3/u_queue.payload_q[11][19]$_DFFE_PP_``
   * - 0
     - top
     - 0
     - 1
     - ``scan_lockup_0_4``
     - ``scan_lockup_0_4``
   * - 0
     - u_slice2
     - 553
     - 0
     - ``u_slice2/u_queue.fetch_wait_q[2][1]$_SDFF_PP0_``
     - ``u_slice2/u_queue.payload_q[11][19]$_DFFE_PP_``
   * - 0
     - top
     - 212
     - 1
     - ``scan_lockup_0_5``
     - ``u_dispatch.disp_line[82]$_DFFE_PP_``
   * - 1
     - top
     - 212
     - 2
     - ``u_ahb_regs.u_config.held[22]$_SDFFE_PP0P_``
     - ``scan_lockup_1_7``
   * - 1
     - u_slice0
     - 553
     - 0
     - ``u_slice0/u_queue.payload_q[12][21]$_DFFE_PP_``
     - ``u_slice0/u_queue.payload_q[23][20]$_DFFE_PP_``
   * - 1
     - top
     - 0
     - 1
     - ``scan_lockup_1_8``
     - ``scan_lockup_1_8``
   * - 1
     - u_slice1
     - 553
     - 0
     - ``u_slice1/u_queue.payload_q[12][21]$_DFFE_PP_``
     - ``u_slice1/u_queue.payload_q[23][20]$_DFFE_PP_``
   * - 1
     - top
     - 0
     - 1
     - ``scan_lockup_1_9``
     - ``scan_lockup_1_9``
   * - 1
     - u_slice3
     - 553
     - 0
     - ``u_slice3/u_queue.payload_q[12][21]$_DFFE_PP_``
     - ``u_slice3/u_queue.payload_q[23][20]$_DFFE_PP_``
   * - 1
     - top
     - 0
     - 1
     - ``scan_lockup_1_10``
     - ``scan_lockup_1_10``
   * - 1
     - u_slice2
     - 553
     - 0
     - ``u_slice2/u_queue.payload_q[12][21]$_DFFE_PP_``
     - ``u_slice2/u_queue.payload_q[23][20]$_DFFE_PP_``
   * - 1
     - top
     - 212
     - 1
     - ``scan_lockup_1_11``
     - ``u_meta_return.meta_data[60]$_DFFE_PP_``
   * - 2
     - top
     - 213
     - 2
     - ``u_ahb_regs.u_config.held[18]$_SDFFE_PP0P_``
     - ``scan_lockup_2_13``
   * - 2
     - u_slice0
     - 554
     - 0
     - ``u_slice0/u_queue.payload_q[16][21]$_DFFE_PP_``
     - ``u_slice0/u_slow_port.cmd_data[6]$_SDFFE_PP0P_``
   * - 2
     - top
     - 0
     - 1
     - ``scan_lockup_2_14``
     - ``scan_lockup_2_14``
   * - 2
     - u_slice1
     - 554
     - 0
     - ``u_slice1/u_queue.payload_q[16][21]$_DFFE_PP_``
     - ``u_slice1/u_slow_port.cmd_data[6]$_SDFFE_PP0P_``
   * - 2
     - top
     - 0
     - 1
     - ``scan_lockup_2_15``
     - ``scan_lockup_2_15``
   * - 2
     - u_slice3
     - 554
     - 0
     - ``u_slice3/u_queue.payload_q[16][21]$_DFFE_PP_``
     - ``u_slice3/u_slow_port.cmd_data[6]$_SDFFE_PP0P_``
   * - 2
     - top
     - 0
     - 1
     - ``scan_lockup_2_16``
     - ``scan_lockup_2_16``
   * - 2
     - u_slice2
     - 554
     - 0
     - ``u_slice2/u_queue.payload_q[16][21]$_DFFE_PP_``
     - ``u_slice2/u_slow_port.cmd_data[6]$_SDFFE_PP0P_``
   * - 2
     - top
     - 213
     - 1
     - ``scan_lockup_2_17``
     - ``u_meta_return.meta_data[125]$_DFFE_PP_``
   * - 3
     - top
     - 212
     - 1
     - ``u_dispatch.credit[11]$_DFF_P_``
     - ``scan_lockup_3_18``
   * - 3
     - u_slice0
     - 553
     - 0
     - ``u_slice0/u_slow_port.cmd_data[13]$_SDFFE_PP0P_``
     - ``u_slice0/u_slow_port.cmd_data[27]$_SDFFE_PP0P_``
   * - 3
     - top
     - 0
     - 1
     - ``scan_lockup_3_19``
     - ``scan_lockup_3_19``
   * - 3
     - u_slice1
     - 553
     - 0
     - ``u_slice1/u_slow_port.cmd_data[13]$_SDFFE_PP0P_``
     - ``u_slice1/u_slow_port.cmd_data[27]$_SDFFE_PP0P_``
   * - 3
     - top
     - 0
     - 1
     - ``scan_lockup_3_20``
     - ``scan_lockup_3_20``
   * - 3
     - u_slice3
     - 553
     - 0
     - ``u_slice3/u_slow_port.cmd_data[13]$_SDFFE_PP0P_``
     - ``u_slice3/u_slow_port.cmd_data[27]$_SDFFE_PP0P_``
   * - 3
     - top
     - 0
     - 1
     - ``scan_lockup_3_21``
     - ``scan_lockup_3_21``
   * - 3
     - u_slice2
     - 553
     - 0
     - ``u_slice2/u_slow_port.cmd_data[13]$_SDFFE_PP0P_``
     - ``u_slice2/u_slow_port.cmd_data[27]$_SDFFE_PP0P_``
   * - 3
     - top
     - 212
     - 1
     - ``scan_lockup_3_22``
     - ``u_staging.g_write[1].u_writer.u_out.entry[0][129]$_DFFE_PP_``
   * - 4
     - top
     - 212
     - 1
     - ``u_ingress.item_held$_DFF_P_``
     - ``scan_lockup_4_23``
   * - 4
     - u_slice0
     - 553
     - 0
     - ``u_slice0/u_slow_port.cmd_data[29]$_SDFFE_PP0P_``
     - ``u_slice0/u_slow_port.cmd_data[14]$_SDFFE_PP0P_``
   * - 4
     - top
     - 0
     - 1
     - ``scan_lockup_4_24``
     - ``scan_lockup_4_24``
   * - 4
     - u_slice1
     - 553
     - 0
     - ``u_slice1/u_slow_port.cmd_data[29]$_SDFFE_PP0P_``
     - ``u_slice1/u_slow_port.cmd_data[14]$_SDFFE_PP0P_``
   * - 4
     - top
     - 0
     - 1
     - ``scan_lockup_4_25``
     - ``scan_lockup_4_25``
   * - 4
     - u_slice3
     - 553
     - 0
     - ``u_slice3/u_slow_port.cmd_data[29]$_SDFFE_PP0P_``
     - ``u_slice3/u_slow_port.cmd_data[14]$_SDFFE_PP0P_``
   * - 4
     - top
     - 0
     - 1
     - ``scan_lockup_4_26``
     - ``scan_lockup_4_26``
   * - 4
     - u_slice2
     - 553
     - 0
     - ``u_slice2/u_slow_port.cmd_data[29]$_SDFFE_PP0P_``
     - ``u_slice2/u_slow_port.cmd_data[14]$_SDFFE_PP0P_``
   * - 4
     - top
     - 212
     - 1
     - ``scan_lockup_4_27``
     - ``u_staging.g_write[1].u_writer.u_out.entry[1][85]$_DFFE_PP_``
   * - 5
     - top
     - 213
     - 1
     - ``u_ingress.item_line[19]$_DFFE_PP_``
     - ``scan_lockup_5_28``
   * - 5
     - u_slice0
     - 554
     - 0
     - ``u_slice0/u_slow_port.cmd_data[30]$_SDFFE_PP0P_``
     - ``u_slice0/u_slow_port.cmd_data[45]$_SDFFE_PP0P_``
   * - 5
     - top
     - 0
     - 1
     - ``scan_lockup_5_29``
     - ``scan_lockup_5_29``
   * - 5
     - u_slice1
     - 554
     - 0
     - ``u_slice1/u_slow_port.cmd_data[30]$_SDFFE_PP0P_``
     - ``u_slice1/u_slow_port.cmd_data[45]$_SDFFE_PP0P_``
   * - 5
     - top
     - 0
     - 1
     - ``scan_lockup_5_30``
     - ``scan_lockup_5_30``
   * - 5
     - u_slice3
     - 554
     - 0
     - ``u_slice3/u_slow_port.cmd_data[30]$_SDFFE_PP0P_``
     - ``u_slice3/u_slow_port.cmd_data[45]$_SDFFE_PP0P_``
   * - 5
     - top
     - 0
     - 1
     - ``scan_lockup_5_31``
     - ``scan_lockup_5_31``
   * - 5
     - u_slice2
     - 554
     - 0
     - ``u_slice2/u_slow_port.cmd_data[30]$_SDFFE_PP0P_``
     - ``u_slice2/u_slow_port.cmd_data[45]$_SDFFE_PP0P_``
   * - 5
     - top
     - 213
     - 1
     - ``scan_lockup_5_32``
     - ``u_mbist_ctrl.u_staging.read_data[185]$_DFFE_PP_``
   * - 6
     - top
     - 212
     - 1
     - ``u_mbist_ctrl.u_mode_table.read_data[187]$_DFFE_PP_``
     - ``scan_lockup_6_33``
   * - 6
     - u_slice0
     - 553
     - 0
     - ``u_slice0/u_miss.group[3][20]$_DFFE_PP_``
     - ``u_slice0/u_miss.group[0][13]$_DFFE_PP_``
   * - 6
     - top
     - 0
     - 1
     - ``scan_lockup_6_34``
     - ``scan_lockup_6_34``
   * - 6
     - u_slice1
     - 553
     - 0
     - ``u_slice1/u_miss.group[3][20]$_DFFE_PP_``
     - ``u_slice1/u_miss.group[0][13]$_DFFE_PP_``
   * - 6
     - top
     - 0
     - 1
     - ``scan_lockup_6_35``
     - ``scan_lockup_6_35``
   * - 6
     - u_slice3
     - 553
     - 0
     - ``u_slice3/u_miss.group[3][20]$_DFFE_PP_``
     - ``u_slice3/u_miss.group[0][13]$_DFFE_PP_``
   * - 6
     - top
     - 0
     - 1
     - ``scan_lockup_6_36``
     - ``scan_lockup_6_36``
   * - 6
     - u_slice2
     - 553
     - 0
     - ``u_slice2/u_miss.group[3][20]$_DFFE_PP_``
     - ``u_slice2/u_miss.group[0][13]$_DFFE_PP_``
   * - 6
     - top
     - 212
     - 1
     - ``scan_lockup_6_37``
     - ``u_staging.g_write[0].u_writer.u_out.entry[2][88]$_DFFE_PP_``
   * - 7
     - top
     - 213
     - 1
     - ``u_staging.g_read[0].u_buffer.entry[0][79]$_DFFE_PP_``
     - ``scan_lockup_7_38``
   * - 7
     - u_slice0
     - 554
     - 0
     - ``u_slice0/u_move.fast_done$_DFFE_PP_``
     - ``u_slice0/u_move.fast_slot[0]$_DFFE_PP_``
   * - 7
     - top
     - 0
     - 1
     - ``scan_lockup_7_39``
     - ``scan_lockup_7_39``
   * - 7
     - u_slice1
     - 554
     - 0
     - ``u_slice1/u_move.fast_done$_DFFE_PP_``
     - ``u_slice1/u_move.fast_slot[0]$_DFFE_PP_``
   * - 7
     - top
     - 0
     - 1
     - ``scan_lockup_7_40``
     - ``scan_lockup_7_40``
   * - 7
     - u_slice3
     - 554
     - 0
     - ``u_slice3/u_move.fast_done$_DFFE_PP_``
     - ``u_slice3/u_move.fast_slot[0]$_DFFE_PP_``
   * - 7
     - top
     - 0
     - 1
     - ``scan_lockup_7_41``
     - ``scan_lockup_7_41``
   * - 7
     - u_slice2
     - 554
     - 0
     - ``u_slice2/u_move.fast_done$_DFFE_PP_``
     - ``u_slice2/u_move.fast_slot[0]$_DFFE_PP_``
   * - 7
     - top
     - 213
     - 1
     - ``scan_lockup_7_42``
     - ``u_staging.g_write[1].u_writer.u_out.entry[0][77]$_DFFE_PP_``
