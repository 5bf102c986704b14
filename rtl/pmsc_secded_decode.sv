// Remap entry SEC-DED decoder

module pmsc_secded_decode
  import pmsc_pkg::*;
(
  input  logic [31:0] entry,
  output logic        error,
  output logic        single,
  output logic [31:0] corrected
);

  // Return the codeword position of data bit index.
  function automatic int data_position(input int index);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          found = position;
        end
        count++;
      end
    end
    return found;
  endfunction

  logic [4:0] expected;
  logic [5:0] syndrome;

  // compare stored and recomputed check bits
  assign expected      = 5'(secded_check(entry[25:0]));
  assign syndrome[4:0] = expected ^ entry[30:26];
  assign syndrome[5]   = ^entry;

  // Odd overall parity means one flipped bit at position syndrome[4:0].
  assign error  = |syndrome;
  assign single = syndrome[5];

  // flip the bit at the syndrome position
  always_comb begin
    corrected = entry;
    for (int i = 0; i < 26; i++) begin
      if (single && (syndrome[4:0] == 5'(data_position(i)))) begin
        corrected[i] = ~entry[i];
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (single && (syndrome[4:0] == 5'(1 << k))) begin
        corrected[26 + k] = ~entry[26 + k];
      end
    end
    if (single && (syndrome[4:0] == 5'd0)) begin
      corrected[31] = ~entry[31];
    end
  end

endmodule
