// Metadata return to the slices

module pmsc_meta_return
  import pmsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // beat from the fast read path, tag {slice, fetch}
  input  logic              beat_valid,
  input  logic [3:0]        beat_tag,
  input  logic [127:0]      beat_data,

  // broadcast to the slices
  output logic [SLICES-1:0] meta_valid,
  output logic [1:0]        meta_fetch,
  output logic [1:0]        meta_beat,
  output logic [127:0]      meta_data
);

  logic [SLICES*FETCHES-1:0][$clog2(META_BEATS)-1:0] beat_count;
  logic                                              count_clk;
  logic                                              data_clk;

  // gate the beat numbering on a beat or reset
  pmsc_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (~rst_n | beat_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // number the beats of each fetch
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count[beat_tag] <= beat_count[beat_tag] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= '0;
      if (beat_valid) begin
        meta_valid[beat_tag[3:2]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      meta_fetch <= '0;
      meta_beat  <= '0;
    end else if (beat_valid) begin
      meta_fetch <= beat_tag[1:0];
      meta_beat  <= beat_count[beat_tag];
    end
  end

  // gate the data on a beat
  pmsc_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (beat_valid) begin
      meta_data <= beat_data;
    end
  end

endmodule
