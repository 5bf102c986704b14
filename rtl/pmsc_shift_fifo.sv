// FIFO with its head in a fixed register

module pmsc_shift_fifo #(
  parameter  int WIDTH   = 8,
  parameter  int DEPTH   = 3,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               valid_q;
  logic [COUNT_W-1:0] write_position;
  logic               take;

  assign take           = pop & head_valid;
  assign write_position = count_q - COUNT_W'(take);

  // move the entries up on a pop
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_position == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (take && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  // keep the head valid in its own flop for the port
  assign count_next = count_q + COUNT_W'(push) - COUNT_W'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= (count_next != '0);
    end
  end

  assign head_valid = valid_q;
  assign head_data  = entry[0];
  assign count      = count_q;

endmodule
