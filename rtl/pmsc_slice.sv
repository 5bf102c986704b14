// Pandeiro-MSC slice

module pmsc_slice
  import pmsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // dispatch
  input  logic         disp_valid,
  input  logic         disp_sweep,
  input  logic         disp_error,
  input  logic         disp_write,
  input  logic [28:0]  disp_line,
  input  logic [24:0]  disp_tag,
  input  logic [3:0]   disp_region,
  output logic         disp_credit,

  // commands
  output logic         cmd_fast_valid,
  output logic [55:0]  cmd_fast_data,
  input  logic         cmd_fast_credit,
  output logic         cmd_slow_valid,
  output logic [55:0]  cmd_slow_data,
  input  logic         cmd_slow_credit,

  // staging
  output logic         stage_req,
  output logic         stage_req_two,
  input  logic         stage_gnt,
  input  logic [1:0]   stage_gnt_slot_a,
  input  logic [1:0]   stage_gnt_slot_b,
  input  logic [3:0]   stage_rd_done,

  // metadata return
  input  logic         meta_valid,
  input  logic [1:0]   meta_fetch,
  input  logic [1:0]   meta_beat,
  input  logic [127:0] meta_data,

  // sweep
  output logic         sweep_done,

  // configuration
  input  logic [8:0]   cfg_threshold,
  input  logic         cfg_inject_arm,
  input  logic [31:0]  cfg_inject_mask,

  // status
  output logic         stat_ready,
  output logic         stat_idle,
  output logic         stat_illegal,
  output logic         stat_ecc_corr,
  output logic         stat_ecc_uncorr,

  // memory test
  input  logic         mbist_quiesce,
  input  logic         mbist_start,
  input  logic         mbist_pattern,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail
);

endmodule
