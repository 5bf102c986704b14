// Region mode table

module pmsc_mode_table
  import pmsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  output logic                clear_done,

  // lookup, cycle 1
  input  logic                lookup_valid,
  input  logic [5:0]          lookup_row,
  output logic                lookup_lost,

  // select, cycle 2
  input  logic [REGION_W-1:0] select_region,
  input  logic                select_lost,
  output logic [3:0]          select_bits,

  // region under change
  input  logic                change_valid,
  input  logic [REGION_W-1:0] change_region,
  input  logic                change_mode,
  input  logic [1:0]          change_policy,
  input  logic                commit,
  output logic                commit_done,

  // memory test
  input  logic                mbist_en,
  input  logic                mbist_ce,
  input  logic                mbist_we,
  input  logic [5:0]          mbist_addr,
  input  logic [255:0]        mbist_wdata,
  output logic [255:0]        table_rdata
);

  // Wait this many cycles for a free table port before an update takes it.
  localparam int UPDATE_PATIENCE = 64;

  localparam logic [3:0] BITS_MOVES_OFF = {POLICY_OFF, 1'b0, 1'b0};

  logic                clearing;
  logic [5:0]          clear_row;
  logic                override_valid;
  logic [REGION_W-1:0] override_region;
  logic                override_mode;
  logic [1:0]          override_policy;
  logic                update_pending;
  logic [5:0]          update_wait;
  logic                update_write;
  logic                update_finish;

  logic                update_read;
  logic                table_ce;
  logic                table_we;
  logic [5:0]          table_addr;
  logic [255:0]        table_wdata;
  logic [255:0]        merged_row;
  logic [3:0]          table_field;
  logic                override_hit;
  logic                override_clk;
  logic                update_enable;
  logic                update_clk;

  // The clear row and the update wait count only while clearing or while an
  // update is pending. A nonzero update_wait opens the gate as well, so its
  // return to zero is never skipped.
  assign update_enable = ~rst_n | clearing | update_pending | (update_wait != '0);

  pmsc_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // clear all rows after reset
  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = ~clearing;

  // override flops for the region under change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      override_valid <= 1'b0;
    end else if (change_valid) begin
      override_valid <= 1'b1;
    end else if (update_finish) begin
      override_valid <= 1'b0;
    end
  end

  pmsc_clock_gate u_gate_override (
    .clk         (clk),
    .enable      (change_valid),
    .test_enable (scan_en),
    .gated_clk   (override_clk)
  );

  always_ff @(posedge override_clk) begin
    if (change_valid) begin
      override_region <= change_region;
      override_mode   <= change_mode;
      override_policy <= change_policy;
    end
  end

  // Start the row update in a cycle without a lookup, or after waiting
  // UPDATE_PATIENCE cycles. The write follows in the next cycle, and the
  // override is dropped one cycle later so that every lookup that missed
  // the new row still sees the override.
  assign update_read = update_pending & ~clearing & ~update_write &
                       (~lookup_valid | (update_wait == 6'(UPDATE_PATIENCE - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      update_write   <= 1'b0;
      update_finish  <= 1'b0;
    end else begin
      update_write  <= update_read;
      update_finish <= update_write;
      if (commit) begin
        update_pending <= 1'b1;
      end else if (update_read) begin
        update_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      update_wait <= '0;
    end else begin
      if (update_read | ~update_pending) begin
        update_wait <= '0;
      end else if (~clearing) begin
        update_wait <= update_wait + 1'b1;
      end
    end
  end

  assign commit_done = update_finish;
  assign lookup_lost = clearing | update_read | update_write;

  // Write each field at a fixed offset. A part-select written at a variable
  // offset comes out of netlist writing as a select with a negative base,
  // which the simulator does not read as intended.
  always_comb begin
    for (int f = 0; f < 64; f++) begin
      if (override_region[5:0] == 6'(f)) begin
        merged_row[4 * f +: 4] = {override_policy, 1'b0, override_mode};
      end else begin
        merged_row[4 * f +: 4] = table_rdata[4 * f +: 4];
      end
    end
  end

  // table port
  always_comb begin
    table_ce    = lookup_valid;
    table_we    = 1'b0;
    table_addr  = lookup_row;
    table_wdata = merged_row;
    if (clearing) begin
      table_ce    = 1'b1;
      table_we    = 1'b1;
      table_addr  = clear_row;
      table_wdata = '0;
    end else if (update_read | update_write) begin
      table_ce    = 1'b1;
      table_we    = update_write;
      table_addr  = override_region[11:6];
    end
  end

  pmsc_sram_64x256 u_table (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata)
  );

  // resolve the region bits of the item in cycle 2
  assign table_field  = table_rdata[{select_region[5:0], 2'b00} +: 4];
  assign override_hit = override_valid & (select_region == override_region);

  always_comb begin
    if (override_hit) begin
      select_bits = {override_policy, 1'b1, override_mode};
    end else if (select_lost) begin
      select_bits = BITS_MOVES_OFF;
    end else begin
      select_bits = table_field;
    end
  end

endmodule
