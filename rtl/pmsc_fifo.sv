// Small synchronous FIFO

module pmsc_fifo #(
  parameter  int WIDTH   = 8,
  parameter  int DEPTH   = 2,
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

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count_q;
  logic                 room;
  logic                 take;

  assign room = (count_q != COUNT_W'(DEPTH));
  assign take = pop & head_valid;

  // Write the free tail entry in every cycle with room, so the data enables
  // depend on flops only and push moves just the pointer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (room && write_pointer == POINTER_W'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(take);
    end
  end

  // select the head
  always_comb begin
    head_data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_data = entry[i];
      end
    end
  end

  assign head_valid = (count_q != '0);
  assign count      = count_q;

endmodule
