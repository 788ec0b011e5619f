// Power-of-two requantizer with INT8 saturation for one value.
module tsa_requantizer (
  input  logic        clk,        // for the check alone
  input  logic [31:0] value,
  input  logic [4:0]  shift,      // zero passes the value through
  input  logic        saturate,   // select the INT8 result
  output logic [31:0] result      // INT32, or INT8 in bits 7:0
);

  // ARITHMETIC SHIFT
  // The value is shifted with one guard bit below it, which becomes the half
  // bit.
  logic [32:0] stage [6];

  assign stage[0] = {value, 1'b0};

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int STEP = 1 << level;
    logic [32:0] moved;

    assign moved = 33'($signed(stage[level]) >>> STEP);
    assign stage[level + 1] = shift[level] ? moved : stage[level];
  end

  // SHIFT MASKS
  // The sticky bit and the overflow are taken from the value itself under
  // masks of the shift, beside the shift stages and not behind them, since
  // the value comes late from the lane queue's read.
  logic [31:0] below_half;
  logic [31:0] overflow_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      below_half[bit_index] = (bit_index + 1) < int'(shift);
      overflow_mask[bit_index] = bit_index >= (int'(shift) + 7);
    end
  end

  // ROUNDING
  // Half rounds up unless the value is negative with nothing below the half
  // bit, which gives the rounding of (v + 2^(s-1) - (v < 0)) >>> s.
  logic [7:0] floor_value;
  logic       half;
  logic       sticky;
  logic       round_up;

  assign floor_value = stage[5][8:1];
  assign half = stage[5][0];
  assign sticky = |(value & below_half);
  assign round_up = half && (!value[31] || sticky);

  // SATURATION
  // The floor is out of range when a bit of the value at or above the shift
  // plus 7 differs from the sign. Inside the range only 127 can round out of it.
  logic       overflow;
  logic [8:0] rounded;
  logic [7:0] clamped;

  assign overflow = |((value ^ {32{value[31]}}) & overflow_mask);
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

  // Only the low byte of a requantized value is packed, so bits 31:8 pass
  // the value through in both modes.
  assign result = {value[31:8], saturate ? clamped : value[7:0]};

  // CHECKS
  logic signed [32:0] exact;

  assign exact = ($signed({value[31], value}) + $signed({1'b0, 32'd1 << shift >> 1}) - $signed(33'(value[31] && shift != 5'd0)))
                 >>> shift;

  assert property (@(posedge clk) !saturate
                   || (exact > 33'sd127 && clamped == 8'h7f)
                   || (exact < -33'sd128 && clamped == 8'h80)
                   || (exact <= 33'sd127 && exact >= -33'sd128 && clamped == exact[7:0]));

endmodule
