// Monitors bound into the RTL for the bench probe, outside the sign-off bench.

// RESULT BUFFER WATERMARK
module tsa_probe_buffer (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] tile_count,
  input logic [8:0] stored_words,
  input logic       room,
  input logic       read_grant
);

  int peak = 0;
  int peak_words = 0;
  int held = 0;
  int beats = 0;

  always @(negedge clk) begin
    if (rst_n && int'(tile_count) > peak) peak = int'(tile_count);
    if (rst_n && int'(stored_words) > peak_words) peak_words = int'(stored_words);
    if (rst_n && !room) held++;
    if (rst_n && read_grant) beats++;
  end

  final $display("PROBE buffer %m: peak %0d output tiles, %0d words, %0d cycles held by the watermark, %0d egress beats",
                 peak, peak_words, held, beats);

endmodule

// UNICAST BEAT RIGHT AFTER A BROADCAST BEAT
// Inputs are sampled at the falling edge, because a monitor at the rising
// edge races the design's own registers.
module tsa_probe_router (
  input logic       clk,
  input logic       rst_n,
  input logic       beat_take,
  input logic [3:0] beat_targets,
  input logic [3:0] fill_ready
);

  logic [3:0] previous = 4'd0;

  always @(negedge clk) begin
    if (rst_n && beat_take && $countones(beat_targets) == 1 && $countones(previous) > 1)
      $display("PROBE pair: unicast to %b after a beat to %b, fill_ready %b, target %s", beat_targets, previous,
               fill_ready, (fill_ready & beat_targets) != 4'd0 ? "high" : "low");
    previous = (rst_n && beat_take) ? beat_targets : 4'd0;
  end

endmodule

bind tsa_result_fifo tsa_probe_buffer u_probe_buffer (
  .clk          (clk),
  .rst_n        (rst_n),
  .tile_count   (tile_count),
  .stored_words (stored_words),
  .room         (room),
  .read_grant   (read_grant)
);

bind tsa_fill_router tsa_probe_router u_probe_router (
  .clk          (clk),
  .rst_n        (rst_n),
  .beat_take    (beat_take),
  .beat_targets (beat_targets),
  .fill_ready   (fill_ready)
);
