// Dispatch to the slices

module pmsc_dispatch
  import pmsc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // demand item from the decode register
  input  logic                          item_valid,
  input  logic                          item_error,
  input  logic                          item_write,
  input  logic [LINE_W-1:0]             item_line,
  input  logic [TAG_W-1:0]              item_tag,
  input  logic [3:0]                    item_region,
  output logic                          item_taken,

  // sweep item
  input  logic                          sweep_valid,
  input  logic [GROUP_W-1:0]            sweep_group,
  input  logic [3:0]                    sweep_region,
  output logic                          sweep_taken,

  // slice inputs
  output logic [SLICES-1:0]             disp_valid,
  output logic [SLICES-1:0]             disp_sweep,
  output logic [SLICES-1:0]             disp_error,
  output logic [SLICES-1:0]             disp_write,
  output logic [SLICES-1:0][LINE_W-1:0] disp_line,
  output logic [SLICES-1:0][TAG_W-1:0]  disp_tag,
  output logic [SLICES-1:0][3:0]        disp_region,
  input  logic [SLICES-1:0]             disp_credit,

  output logic                          room,
  output logic                          empty
);

  // A sweep item that has waited this many cycles holds off demand to its slice.
  localparam int SWEEP_PATIENCE = 8;

  // Ingress takes a request only while every slice has this many credits,
  // enough for the two items ahead of it, two sweep items and the credit
  // spent in the cycle before. An accepted request then never waits for a
  // credit behind a slice whose queue is full.
  localparam int INGRESS_RESERVE = 6;

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int WAIT_W   = $clog2(SWEEP_PATIENCE + 1);

  logic [SLICES-1:0][CREDIT_W-1:0] credit;
  logic [SLICES-1:0]               has_credit;
  logic [SLICES-1:0]               credit_full;
  logic [SLICES-1:0]               credit_spare;
  logic [WAIT_W-1:0]               sweep_wait;
  logic                            sweep_urgent;
  logic [1:0]                      item_slice;
  logic [1:0]                      sweep_slice;
  logic [SLICES-1:0]               send_item;
  logic [SLICES-1:0]               send_sweep;
  logic [SLICES-1:0]               item_clk;

  assign item_slice  = item_line[6:5];
  assign sweep_slice = sweep_group[1:0];

  for (genvar k = 0; k < SLICES; k++) begin : g_credit_state
    assign has_credit[k]  = (credit[k] != '0);
    assign credit_full[k] = (credit[k] == CREDIT_W'(QUEUE_DEPTH));
    assign credit_spare[k] = (credit[k] >= CREDIT_W'(INGRESS_RESERVE));
  end

  // choose the items of this cycle
  assign sweep_urgent = (sweep_wait == WAIT_W'(SWEEP_PATIENCE));

  assign item_taken  = item_valid & has_credit[item_slice] &
                       ~(sweep_urgent & sweep_valid & (sweep_slice == item_slice));
  assign sweep_taken = sweep_valid & has_credit[sweep_slice] &
                       ~(item_taken & (item_slice == sweep_slice));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_wait <= '0;
    end else if (~sweep_valid | sweep_taken) begin
      sweep_wait <= '0;
    end else if (~sweep_urgent) begin
      sweep_wait <= sweep_wait + 1'b1;
    end
  end

  // credits and dispatch registers per slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    assign send_item[k]  = item_taken & (item_slice == 2'(k));
    assign send_sweep[k] = sweep_taken & (sweep_slice == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[k]     <= CREDIT_W'(QUEUE_DEPTH);
        disp_valid[k] <= 1'b0;
      end else begin
        credit[k]     <= credit[k] - CREDIT_W'(send_item[k] | send_sweep[k]) + CREDIT_W'(disp_credit[k]);
        disp_valid[k] <= send_item[k] | send_sweep[k];
      end
    end

    // gate the item registers on a send
    pmsc_clock_gate u_gate_item (
      .clk         (clk),
      .enable      (~rst_n | send_item[k] | send_sweep[k]),
      .test_enable (scan_en),
      .gated_clk   (item_clk[k])
    );

    always_ff @(posedge item_clk[k]) begin
      if (!rst_n) begin
        disp_sweep[k] <= 1'b0;
        disp_error[k] <= 1'b0;
        disp_write[k] <= 1'b0;
      end else begin
        if (send_item[k]) begin
          disp_sweep[k] <= 1'b0;
          disp_error[k] <= item_error;
          disp_write[k] <= item_write;
        end else if (send_sweep[k]) begin
          disp_sweep[k] <= 1'b1;
          disp_error[k] <= 1'b0;
          disp_write[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge item_clk[k]) begin
      if (send_item[k]) begin
        disp_line[k]   <= item_line;
        disp_tag[k]    <= item_tag;
        disp_region[k] <= item_region;
      end else if (send_sweep[k]) begin
        disp_line[k]   <= {3'b000, sweep_group, 5'b00000};
        disp_tag[k]    <= '0;
        disp_region[k] <= sweep_region;
      end
    end
  end

  assign room  = &credit_spare;
  assign empty = ~(|disp_valid) & (&credit_full);

endmodule
