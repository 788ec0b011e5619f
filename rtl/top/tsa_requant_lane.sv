// The two requantizers of one result lane, on the way into the packing slots.
module tsa_requant_lane (
  input  logic        clk,
  input  logic [63:0] beat_values,    // two INT32 values, the first in bits 31:0
  input  logic        beat_requant,
  input  logic [4:0]  beat_shift,     // from a register
  output logic [63:0] result_values   // INT32 pair, or INT8 values in bits 7:0 and 39:32
);

  // The shift reaches the requantizers unmasked. A plain beat passes through
  // them unchanged whatever the shift, so the mode selects only the low bytes.
  tsa_requantizer u_low (
    .clk      (clk),
    .value    (beat_values[31:0]),
    .shift    (beat_shift),
    .saturate (beat_requant),
    .result   (result_values[31:0])
  );

  tsa_requantizer u_high (
    .clk      (clk),
    .value    (beat_values[63:32]),
    .shift    (beat_shift),
    .saturate (beat_requant),
    .result   (result_values[63:32])
  );

endmodule
