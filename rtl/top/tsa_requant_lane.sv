// Input register and the two requantizers of one result lane.
module tsa_requant_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beat entering the lane
  input  logic        beat_valid,
  input  logic [63:0] beat_values,    // two INT32 values, the first in bits 31:0
  input  logic [3:0]  beat_index,     // drain beat within its output
  input  logic        beat_requant,
  input  logic [4:0]  beat_shift,

  // beat leaving one cycle later, requantized on its way to the packing slots
  output logic        result_valid,
  output logic [3:0]  result_index,
  output logic        result_requant,
  output logic [63:0] result_values   // INT32 pair, or INT8 values in bits 7:0 and 39:32
);

  // INPUT REGISTER
  // The shift may arrive from the table in the cycle of the beat, so it is
  // registered with the beat before the requantizers.
  logic        input_clock;
  logic [63:0] input_values;
  logic [4:0]  input_shift;

  tsa_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .clk_gated   (input_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= beat_valid;
    end
  end

  always_ff @(posedge input_clock) begin
    input_values <= beat_values;
    result_index <= beat_index;
    result_requant <= beat_requant;
    input_shift <= beat_requant ? beat_shift : 5'd0;
  end

  // REQUANTIZERS
  tsa_requantizer u_low (
    .clk      (clk),
    .value    (input_values[31:0]),
    .shift    (input_shift),
    .saturate (result_requant),
    .result   (result_values[31:0])
  );

  tsa_requantizer u_high (
    .clk      (clk),
    .value    (input_values[63:32]),
    .shift    (input_shift),
    .saturate (result_requant),
    .result   (result_values[63:32])
  );

endmodule
