// Pandeiro-MSC top level

module pmsc_top
  import pmsc_pkg::*;
(
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         req_valid,
  input  logic [63:0]  req_header,
  output logic         req_ready,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // commands
  output logic [3:0]   cmd_fast_valid,
  output logic [223:0] cmd_fast_data,
  input  logic [3:0]   cmd_fast_credit,
  output logic [3:0]   cmd_slow_valid,
  output logic [223:0] cmd_slow_data,
  input  logic [3:0]   cmd_slow_credit,

  // swap data, fast controller
  input  logic         swap_fast_rd_valid,
  input  logic [4:0]   swap_fast_rd_tag,
  input  logic [127:0] swap_fast_rd_data,
  output logic         swap_fast_rd_ready,
  output logic         swap_fast_wr_valid,
  output logic [1:0]   swap_fast_wr_tag,
  output logic [127:0] swap_fast_wr_data,
  input  logic         swap_fast_wr_ready,

  // swap data, slow controller
  input  logic         swap_slow_rd_valid,
  input  logic [4:0]   swap_slow_rd_tag,
  input  logic [127:0] swap_slow_rd_data,
  output logic         swap_slow_rd_ready,
  output logic         swap_slow_wr_valid,
  output logic [1:0]   swap_slow_wr_tag,
  output logic [127:0] swap_slow_wr_data,
  input  logic         swap_slow_wr_ready,

  // JTAG
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic core_h_rst_n;
  logic core_t_rst_n;
  logic h_rst_n;
  logic t_rst_n;

  pmsc_resets u_resets (
    .clk          (clk),
    .hclk         (hclk),
    .tck          (tck),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .core_h_rst_n (core_h_rst_n),
    .core_t_rst_n (core_t_rst_n),
    .h_rst_n      (h_rst_n),
    .t_rst_n      (t_rst_n)
  );

  // register file side
  logic                mode_valid;
  logic [REGION_W-1:0] mode_region;
  logic                mode_mode;
  logic [1:0]          mode_policy;
  logic                sweep_busy;
  logic                sweep_done;
  logic [8:0]          threshold;
  logic [SLICES-1:0]   inject_arm;
  logic [31:0]         inject_mask;
  logic [2:0]          illegal_inc;
  logic [2:0]          ecc_corr_inc;
  logic [2:0]          ecc_uncorr_inc;
  logic                core_ready;
  logic                mbist_ran;

  // memory test side
  logic                tap_mbist_req_toggle;
  logic                tap_mbist_pattern;
  logic [20:0]         tap_status_data;
  logic                tap_status_toggle;
  logic                tap_status_ack;
  logic                unit_idle;
  logic                quiesce;
  logic                slice_mbist_start;
  logic                slice_mbist_pattern;
  logic [SLICES-1:0]   slice_mbist_done;
  logic [15:0]         slice_mbist_fail;
  logic                mt_mbist_en;
  logic                mt_mbist_ce;
  logic                mt_mbist_we;
  logic [5:0]          mt_mbist_addr;
  logic [255:0]        mt_mbist_wdata;
  logic [255:0]        mt_rdata;
  logic                st_mbist_en;
  logic                st_mbist_ce;
  logic                st_mbist_we;
  logic [7:0]          st_mbist_addr;
  logic [127:0]        st_mbist_wdata;
  logic [127:0]        st_rdata0;
  logic [127:0]        st_rdata1;

  // ingress and mode table
  logic                ingress_open;
  logic                lookup_valid;
  logic [5:0]          lookup_row;
  logic                lookup_lost;
  logic [REGION_W-1:0] select_region;
  logic                select_lost;
  logic [3:0]          select_bits;
  logic                item_valid;
  logic                item_error;
  logic                item_write;
  logic [LINE_W-1:0]   item_line;
  logic [TAG_W-1:0]    item_tag;
  logic [3:0]          item_region;
  logic                item_taken;
  logic                ingress_empty;
  logic                table_clear_done;

  // sweep
  logic                change_valid;
  logic [REGION_W-1:0] change_region;
  logic                change_mode;
  logic [1:0]          change_policy;
  logic                commit;
  logic                commit_done;
  logic                sweep_idle;
  logic                sweep_item_valid;
  logic [GROUP_W-1:0]  sweep_item_group;
  logic [3:0]          sweep_item_region;
  logic                sweep_item_taken;
  logic                dispatch_empty;
  logic                dispatch_room;

  // slice ports
  logic [SLICES-1:0]              disp_valid;
  logic [SLICES-1:0]              disp_sweep;
  logic [SLICES-1:0]              disp_error;
  logic [SLICES-1:0]              disp_write;
  logic [SLICES-1:0][LINE_W-1:0]  disp_line;
  logic [SLICES-1:0][TAG_W-1:0]   disp_tag;
  logic [SLICES-1:0][3:0]         disp_region;
  logic [SLICES-1:0]              disp_credit;
  logic [SLICES-1:0]              slice_fast_valid;
  logic [SLICES-1:0][55:0]        slice_fast_data;
  logic [SLICES-1:0]              slice_slow_valid;
  logic [SLICES-1:0][55:0]        slice_slow_data;
  logic [SLICES-1:0]              stage_req;
  logic [SLICES-1:0]              stage_req_two;
  logic [SLICES-1:0]              stage_gnt;
  logic [1:0]                     stage_gnt_slot_a;
  logic [1:0]                     stage_gnt_slot_b;
  logic [STAGE_SLOTS-1:0]         stage_rd_done;
  logic [SLICES-1:0]              meta_valid;
  logic [1:0]                     meta_fetch;
  logic [1:0]                     meta_beat;
  logic [127:0]                   meta_data;
  logic [SLICES-1:0]              group_done;
  logic [SLICES-1:0]              stat_ready;
  logic [SLICES-1:0]              stat_idle;
  logic [SLICES-1:0]              stat_illegal;
  logic [SLICES-1:0]              stat_ecc_corr;
  logic [SLICES-1:0]              stat_ecc_uncorr;
  logic [SLICES-1:0][3:0]         slice_fail;
  logic [SLICES:0][7:0]           scan_link;

  // staging
  logic [SLICES-1:0]              fast_seg_wr;
  logic [SLICES-1:0][1:0]         fast_seg_wr_slot;
  logic [SLICES-1:0]              slow_seg_wr;
  logic [SLICES-1:0][1:0]         slow_seg_wr_slot;
  logic                           meta_beat_valid;
  logic [3:0]                     meta_beat_tag;
  logic [127:0]                   meta_beat_data;
  logic                           staging_idle;

  // AHB-Lite register file
  pmsc_ahb_regs u_ahb_regs (
    .hclk                (hclk),
    .h_rst_n             (h_rst_n),
    .clk                 (clk),
    .core_h_rst_n        (core_h_rst_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_irq             (ahb_irq),
    .core_mode_valid     (mode_valid),
    .core_mode_region    (mode_region),
    .core_mode_mode      (mode_mode),
    .core_mode_policy    (mode_policy),
    .core_sweep_busy     (sweep_busy),
    .core_sweep_done     (sweep_done),
    .core_threshold      (threshold),
    .core_inject_arm     (inject_arm),
    .core_inject_mask    (inject_mask),
    .core_illegal_inc    (illegal_inc),
    .core_ecc_corr_inc   (ecc_corr_inc),
    .core_ecc_uncorr_inc (ecc_uncorr_inc),
    .core_ready          (core_ready),
    .core_mbist_ran      (mbist_ran)
  );

  // The TAP takes the tck reset that also follows rst_n, because the tck
  // ends of its crossings must reset with the core.
  pmsc_tap u_tap (
    .tck                  (tck),
    .trst_n               (t_rst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .tap_mbist_req_toggle (tap_mbist_req_toggle),
    .tap_mbist_pattern    (tap_mbist_pattern),
    .tap_status_data      (tap_status_data),
    .tap_status_toggle    (tap_status_toggle),
    .tap_status_ack       (tap_status_ack)
  );

  // memory test control
  pmsc_mbist_ctrl u_mbist_ctrl (
    .clk                  (clk),
    .core_t_rst_n         (core_t_rst_n),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .tap_mbist_req_toggle (tap_mbist_req_toggle),
    .tap_mbist_pattern    (tap_mbist_pattern),
    .tap_status_data      (tap_status_data),
    .tap_status_toggle    (tap_status_toggle),
    .tap_status_ack       (tap_status_ack),
    .core_ready           (core_ready),
    .unit_idle            (unit_idle),
    .quiesce              (quiesce),
    .mbist_ran            (mbist_ran),
    .mode_cmd_seen        (mode_valid),
    .slice_start          (slice_mbist_start),
    .slice_pattern        (slice_mbist_pattern),
    .slice_done           (slice_mbist_done),
    .slice_fail           (slice_mbist_fail),
    .mt_mbist_en          (mt_mbist_en),
    .mt_mbist_ce          (mt_mbist_ce),
    .mt_mbist_we          (mt_mbist_we),
    .mt_mbist_addr        (mt_mbist_addr),
    .mt_mbist_wdata       (mt_mbist_wdata),
    .mt_rdata             (mt_rdata),
    .st_mbist_en          (st_mbist_en),
    .st_mbist_ce          (st_mbist_ce),
    .st_mbist_we          (st_mbist_we),
    .st_mbist_addr        (st_mbist_addr),
    .st_mbist_wdata       (st_mbist_wdata),
    .st_rdata0            (st_rdata0),
    .st_rdata1            (st_rdata1)
  );

  // ready and idle status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      unit_idle  <= 1'b0;
    end else begin
      core_ready <= (&stat_ready) & table_clear_done;
      unit_idle  <= (&stat_idle) & staging_idle & ingress_empty & dispatch_empty & sweep_idle;
    end
  end

  assign ingress_open = core_ready & ~quiesce;

  // ingress
  pmsc_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .open          (ingress_open & dispatch_room),
    .req_valid     (req_valid),
    .req_header    (req_header),
    .req_ready     (req_ready),
    .lookup_valid  (lookup_valid),
    .lookup_row    (lookup_row),
    .lookup_lost   (lookup_lost),
    .select_region (select_region),
    .select_lost   (select_lost),
    .select_bits   (select_bits),
    .item_valid    (item_valid),
    .item_error    (item_error),
    .item_write    (item_write),
    .item_line     (item_line),
    .item_tag      (item_tag),
    .item_region   (item_region),
    .item_taken    (item_taken),
    .empty         (ingress_empty)
  );

  // mode table
  pmsc_mode_table u_mode_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clear_done    (table_clear_done),
    .lookup_valid  (lookup_valid),
    .lookup_row    (lookup_row),
    .lookup_lost   (lookup_lost),
    .select_region (select_region),
    .select_lost   (select_lost),
    .select_bits   (select_bits),
    .change_valid  (change_valid),
    .change_region (change_region),
    .change_mode   (change_mode),
    .change_policy (change_policy),
    .commit        (commit),
    .commit_done   (commit_done),
    .mbist_en      (mt_mbist_en),
    .mbist_ce      (mt_mbist_ce),
    .mbist_we      (mt_mbist_we),
    .mbist_addr    (mt_mbist_addr),
    .mbist_wdata   (mt_mbist_wdata),
    .table_rdata   (mt_rdata)
  );

  // sweep engine
  pmsc_sweep u_sweep (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_allowed (ingress_open),
    .mode_valid    (mode_valid),
    .mode_region   (mode_region),
    .mode_mode     (mode_mode),
    .mode_policy   (mode_policy),
    .sweep_busy    (sweep_busy),
    .sweep_done    (sweep_done),
    .sweep_idle    (sweep_idle),
    .change_valid  (change_valid),
    .change_region (change_region),
    .change_mode   (change_mode),
    .change_policy (change_policy),
    .commit        (commit),
    .commit_done   (commit_done),
    .item_valid    (sweep_item_valid),
    .item_group    (sweep_item_group),
    .item_region   (sweep_item_region),
    .item_taken    (sweep_item_taken),
    .group_done    (group_done)
  );

  // dispatch
  pmsc_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .item_valid   (item_valid),
    .item_error   (item_error),
    .item_write   (item_write),
    .item_line    (item_line),
    .item_tag     (item_tag),
    .item_region  (item_region),
    .item_taken   (item_taken),
    .sweep_valid  (sweep_item_valid),
    .sweep_group  (sweep_item_group),
    .sweep_region (sweep_item_region),
    .sweep_taken  (sweep_item_taken),
    .disp_valid   (disp_valid),
    .disp_sweep   (disp_sweep),
    .disp_error   (disp_error),
    .disp_write   (disp_write),
    .disp_line    (disp_line),
    .disp_tag     (disp_tag),
    .disp_region  (disp_region),
    .disp_credit  (disp_credit),
    .room         (dispatch_room),
    .empty        (dispatch_empty)
  );

  // Scan chains run through the slices in placement order 0, 1, 3, 2. The
  // top segments and the chain ends are stitched by the flow, so scan_out is
  // tied low here.
  assign scan_link[0] = scan_in;
  assign scan_out     = '0;

  // slices
  pmsc_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1]),
    .disp_valid       (disp_valid[0]),
    .disp_sweep       (disp_sweep[0]),
    .disp_error       (disp_error[0]),
    .disp_write       (disp_write[0]),
    .disp_line        (disp_line[0]),
    .disp_tag         (disp_tag[0]),
    .disp_region      (disp_region[0]),
    .disp_credit      (disp_credit[0]),
    .cmd_fast_valid   (slice_fast_valid[0]),
    .cmd_fast_data    (slice_fast_data[0]),
    .cmd_fast_credit  (cmd_fast_credit[0]),
    .cmd_slow_valid   (slice_slow_valid[0]),
    .cmd_slow_data    (slice_slow_data[0]),
    .cmd_slow_credit  (cmd_slow_credit[0]),
    .stage_req        (stage_req[0]),
    .stage_req_two    (stage_req_two[0]),
    .stage_gnt        (stage_gnt[0]),
    .stage_gnt_slot_a (stage_gnt_slot_a),
    .stage_gnt_slot_b (stage_gnt_slot_b),
    .stage_rd_done    (stage_rd_done),
    .meta_valid       (meta_valid[0]),
    .meta_fetch       (meta_fetch),
    .meta_beat        (meta_beat),
    .meta_data        (meta_data),
    .sweep_done       (group_done[0]),
    .cfg_threshold    (threshold),
    .cfg_inject_arm   (inject_arm[0]),
    .cfg_inject_mask  (inject_mask),
    .stat_ready       (stat_ready[0]),
    .stat_idle        (stat_idle[0]),
    .stat_illegal     (stat_illegal[0]),
    .stat_ecc_corr    (stat_ecc_corr[0]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[0]),
    .mbist_quiesce    (quiesce),
    .mbist_start      (slice_mbist_start),
    .mbist_pattern    (slice_mbist_pattern),
    .mbist_done       (slice_mbist_done[0]),
    .mbist_fail       (slice_fail[0])
  );

  pmsc_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2]),
    .disp_valid       (disp_valid[1]),
    .disp_sweep       (disp_sweep[1]),
    .disp_error       (disp_error[1]),
    .disp_write       (disp_write[1]),
    .disp_line        (disp_line[1]),
    .disp_tag         (disp_tag[1]),
    .disp_region      (disp_region[1]),
    .disp_credit      (disp_credit[1]),
    .cmd_fast_valid   (slice_fast_valid[1]),
    .cmd_fast_data    (slice_fast_data[1]),
    .cmd_fast_credit  (cmd_fast_credit[1]),
    .cmd_slow_valid   (slice_slow_valid[1]),
    .cmd_slow_data    (slice_slow_data[1]),
    .cmd_slow_credit  (cmd_slow_credit[1]),
    .stage_req        (stage_req[1]),
    .stage_req_two    (stage_req_two[1]),
    .stage_gnt        (stage_gnt[1]),
    .stage_gnt_slot_a (stage_gnt_slot_a),
    .stage_gnt_slot_b (stage_gnt_slot_b),
    .stage_rd_done    (stage_rd_done),
    .meta_valid       (meta_valid[1]),
    .meta_fetch       (meta_fetch),
    .meta_beat        (meta_beat),
    .meta_data        (meta_data),
    .sweep_done       (group_done[1]),
    .cfg_threshold    (threshold),
    .cfg_inject_arm   (inject_arm[1]),
    .cfg_inject_mask  (inject_mask),
    .stat_ready       (stat_ready[1]),
    .stat_idle        (stat_idle[1]),
    .stat_illegal     (stat_illegal[1]),
    .stat_ecc_corr    (stat_ecc_corr[1]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[1]),
    .mbist_quiesce    (quiesce),
    .mbist_start      (slice_mbist_start),
    .mbist_pattern    (slice_mbist_pattern),
    .mbist_done       (slice_mbist_done[1]),
    .mbist_fail       (slice_fail[1])
  );

  pmsc_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_link[4]),
    .disp_valid       (disp_valid[2]),
    .disp_sweep       (disp_sweep[2]),
    .disp_error       (disp_error[2]),
    .disp_write       (disp_write[2]),
    .disp_line        (disp_line[2]),
    .disp_tag         (disp_tag[2]),
    .disp_region      (disp_region[2]),
    .disp_credit      (disp_credit[2]),
    .cmd_fast_valid   (slice_fast_valid[2]),
    .cmd_fast_data    (slice_fast_data[2]),
    .cmd_fast_credit  (cmd_fast_credit[2]),
    .cmd_slow_valid   (slice_slow_valid[2]),
    .cmd_slow_data    (slice_slow_data[2]),
    .cmd_slow_credit  (cmd_slow_credit[2]),
    .stage_req        (stage_req[2]),
    .stage_req_two    (stage_req_two[2]),
    .stage_gnt        (stage_gnt[2]),
    .stage_gnt_slot_a (stage_gnt_slot_a),
    .stage_gnt_slot_b (stage_gnt_slot_b),
    .stage_rd_done    (stage_rd_done),
    .meta_valid       (meta_valid[2]),
    .meta_fetch       (meta_fetch),
    .meta_beat        (meta_beat),
    .meta_data        (meta_data),
    .sweep_done       (group_done[2]),
    .cfg_threshold    (threshold),
    .cfg_inject_arm   (inject_arm[2]),
    .cfg_inject_mask  (inject_mask),
    .stat_ready       (stat_ready[2]),
    .stat_idle        (stat_idle[2]),
    .stat_illegal     (stat_illegal[2]),
    .stat_ecc_corr    (stat_ecc_corr[2]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[2]),
    .mbist_quiesce    (quiesce),
    .mbist_start      (slice_mbist_start),
    .mbist_pattern    (slice_mbist_pattern),
    .mbist_done       (slice_mbist_done[2]),
    .mbist_fail       (slice_fail[2])
  );

  pmsc_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_link[3]),
    .disp_valid       (disp_valid[3]),
    .disp_sweep       (disp_sweep[3]),
    .disp_error       (disp_error[3]),
    .disp_write       (disp_write[3]),
    .disp_line        (disp_line[3]),
    .disp_tag         (disp_tag[3]),
    .disp_region      (disp_region[3]),
    .disp_credit      (disp_credit[3]),
    .cmd_fast_valid   (slice_fast_valid[3]),
    .cmd_fast_data    (slice_fast_data[3]),
    .cmd_fast_credit  (cmd_fast_credit[3]),
    .cmd_slow_valid   (slice_slow_valid[3]),
    .cmd_slow_data    (slice_slow_data[3]),
    .cmd_slow_credit  (cmd_slow_credit[3]),
    .stage_req        (stage_req[3]),
    .stage_req_two    (stage_req_two[3]),
    .stage_gnt        (stage_gnt[3]),
    .stage_gnt_slot_a (stage_gnt_slot_a),
    .stage_gnt_slot_b (stage_gnt_slot_b),
    .stage_rd_done    (stage_rd_done),
    .meta_valid       (meta_valid[3]),
    .meta_fetch       (meta_fetch),
    .meta_beat        (meta_beat),
    .meta_data        (meta_data),
    .sweep_done       (group_done[3]),
    .cfg_threshold    (threshold),
    .cfg_inject_arm   (inject_arm[3]),
    .cfg_inject_mask  (inject_mask),
    .stat_ready       (stat_ready[3]),
    .stat_idle        (stat_idle[3]),
    .stat_illegal     (stat_illegal[3]),
    .stat_ecc_corr    (stat_ecc_corr[3]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[3]),
    .mbist_quiesce    (quiesce),
    .mbist_start      (slice_mbist_start),
    .mbist_pattern    (slice_mbist_pattern),
    .mbist_done       (slice_mbist_done[3]),
    .mbist_fail       (slice_fail[3])
  );

  // command outputs and segment write snoop
  for (genvar k = 0; k < SLICES; k++) begin : g_port
    assign cmd_fast_valid[k]         = slice_fast_valid[k] & rst_n;
    assign cmd_slow_valid[k]         = slice_slow_valid[k] & rst_n;
    assign cmd_fast_data[56*k +: 56] = slice_fast_data[k];
    assign cmd_slow_data[56*k +: 56] = slice_slow_data[k];

    assign fast_seg_wr[k]      = slice_fast_valid[k] & (slice_fast_data[k][55:53] == OP_SEG_WR);
    assign slow_seg_wr[k]      = slice_slow_valid[k] & (slice_slow_data[k][55:53] == OP_SEG_WR);
    assign fast_seg_wr_slot[k] = slice_fast_data[k][26:25];
    assign slow_seg_wr_slot[k] = slice_slow_data[k][26:25];

    assign slice_mbist_fail[4*k +: 4] = slice_fail[k];
  end

  // count events for the register file
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      illegal_inc    <= '0;
      ecc_corr_inc   <= '0;
      ecc_uncorr_inc <= '0;
    end else begin
      illegal_inc    <= 3'($countones(stat_illegal));
      ecc_corr_inc   <= 3'($countones(stat_ecc_corr));
      ecc_uncorr_inc <= 3'($countones(stat_ecc_uncorr));
    end
  end

  // swap staging
  pmsc_staging u_staging (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .stage_req          (stage_req),
    .stage_req_two      (stage_req_two),
    .stage_gnt          (stage_gnt),
    .stage_gnt_slot_a   (stage_gnt_slot_a),
    .stage_gnt_slot_b   (stage_gnt_slot_b),
    .stage_rd_done      (stage_rd_done),
    .fast_seg_wr        (fast_seg_wr),
    .fast_seg_wr_slot   (fast_seg_wr_slot),
    .slow_seg_wr        (slow_seg_wr),
    .slow_seg_wr_slot   (slow_seg_wr_slot),
    .swap_fast_rd_valid (swap_fast_rd_valid),
    .swap_fast_rd_tag   (swap_fast_rd_tag),
    .swap_fast_rd_data  (swap_fast_rd_data),
    .swap_fast_rd_ready (swap_fast_rd_ready),
    .swap_fast_wr_valid (swap_fast_wr_valid),
    .swap_fast_wr_tag   (swap_fast_wr_tag),
    .swap_fast_wr_data  (swap_fast_wr_data),
    .swap_fast_wr_ready (swap_fast_wr_ready),
    .swap_slow_rd_valid (swap_slow_rd_valid),
    .swap_slow_rd_tag   (swap_slow_rd_tag),
    .swap_slow_rd_data  (swap_slow_rd_data),
    .swap_slow_rd_ready (swap_slow_rd_ready),
    .swap_slow_wr_valid (swap_slow_wr_valid),
    .swap_slow_wr_tag   (swap_slow_wr_tag),
    .swap_slow_wr_data  (swap_slow_wr_data),
    .swap_slow_wr_ready (swap_slow_wr_ready),
    .meta_beat_valid    (meta_beat_valid),
    .meta_beat_tag      (meta_beat_tag),
    .meta_beat_data     (meta_beat_data),
    .mbist_en           (st_mbist_en),
    .mbist_ce           (st_mbist_ce),
    .mbist_we           (st_mbist_we),
    .mbist_addr         (st_mbist_addr),
    .mbist_wdata        (st_mbist_wdata),
    .macro_rdata0       (st_rdata0),
    .macro_rdata1       (st_rdata1),
    .idle               (staging_idle)
  );

  // metadata return
  pmsc_meta_return u_meta_return (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (meta_beat_valid),
    .beat_tag   (meta_beat_tag),
    .beat_data  (meta_beat_data),
    .meta_valid (meta_valid),
    .meta_fetch (meta_fetch),
    .meta_beat  (meta_beat),
    .meta_data  (meta_data)
  );

endmodule
