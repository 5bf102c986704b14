// Held data crossing with toggle handshake

module pmsc_hold_cross #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_enable,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             capture;

  // hold the value until the other side has taken it
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      held    <= RESET_VALUE;
      request <= 1'b0;
    end else if (src_load && !src_busy) begin
      held    <= src_data;
      request <= ~request;
    end
  end

  pmsc_sync u_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign src_busy = request ^ acknowledge_seen;

  // capture on a new request and answer it
  pmsc_sync u_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = (request_seen ^ acknowledge) & dst_enable;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= RESET_VALUE;
    end else begin
      dst_valid <= capture;
      if (capture) begin
        acknowledge <= request_seen;
        dst_data    <= held;
      end
    end
  end

endmodule
