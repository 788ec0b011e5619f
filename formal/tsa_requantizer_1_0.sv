// Requantizer of release 1.0 (commit 43279a4), kept as the reference for the proof.
// Power-of-two requantizer with INT8 saturation for one value, one cycle.
module tsa_requantizer_1_0 (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [4:0]  shift,      // zero passes the value through
  input  logic        saturate,   // select the INT8 result
  output logic [31:0] result      // registered
);

  // ROUNDING
  // (v + 2^(s-1) - (v < 0)) >>> s is the floor v >>> s plus one when the
  // dropped bits are at least one half, and more than one half for a negative
  // value. Only the low byte of the floor is needed, so no wide add is made
  // and the 33-bit range of the sum is never formed.
  logic [7:0]  floor_value;
  logic [31:0] value_doubled;
  logic [31:0] below_half;
  logic        half;
  logic        sticky;
  logic        round_up;

  assign floor_value = 8'($signed(value) >>> shift);
  assign value_doubled = {value[30:0], 1'b0};
  assign half = value_doubled[shift];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      below_half[bit_index] = (bit_index + 1) < int'(shift);
    end
  end

  assign sticky = |(value & below_half);
  assign round_up = half && (!value[31] || sticky);

  // SATURATION
  // The floor is out of range when a bit at or above s + 7 differs from the
  // sign. Inside the range only 127 can round out of it.
  logic [31:0] sign_difference;
  logic [31:0] overflow_mask;
  logic        overflow;
  logic [8:0]  rounded;
  logic [7:0]  clamped;

  assign sign_difference = value ^ {32{value[31]}};

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      overflow_mask[bit_index] = bit_index >= (int'(shift) + 7);
    end
  end

  assign overflow = |(sign_difference & overflow_mask);
  assign rounded = {floor_value[7], floor_value[7:0]} + {8'd0, round_up};

  always_comb begin
    if (overflow) begin
      clamped = value[31] ? 8'h80 : 8'h7f;
    end else if (rounded[8] != rounded[7]) begin
      clamped = 8'h7f;
    end else begin
      clamped = rounded[7:0];
    end
  end

  always_ff @(posedge clk) begin
    result <= saturate ? {{24{clamped[7]}}, clamped} : value;
  end

  // CHECKS
  logic signed [32:0] exact;

  assign exact = ($signed({value[31], value}) + $signed({1'b0, 32'd1 << shift >> 1}) - $signed(33'(value[31] && shift != 5'd0)))
                 >>> shift;

  assert property (@(posedge clk) !saturate
                   || (exact > 33'sd127 && clamped == 8'h7f)
                   || (exact < -33'sd128 && clamped == 8'h80)
                   || (exact <= 33'sd127 && exact >= -33'sd128 && clamped == exact[7:0]));

endmodule
