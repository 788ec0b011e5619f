// Requantization by its rounding rule, with a sum too wide to overflow.
module tsa_requant_exact (
  input  logic [31:0] value,
  input  logic [4:0]  shift,
  input  logic        saturate,
  output logic [31:0] result
);

  localparam logic signed [32:0] HIGHEST = 33'sd127;
  localparam logic signed [32:0] LOWEST = -33'sd128;

  // ROUNDED QUOTIENT
  logic signed [32:0] extended;
  logic signed [32:0] half;
  logic signed [32:0] negative;
  logic signed [32:0] sum;
  logic signed [32:0] quotient;

  assign extended = {value[31], value};
  assign half = 33'sd1 <<< (shift - 5'd1);
  assign negative = value[31] ? 33'sd1 : 33'sd0;
  assign sum = extended + half - negative;
  assign quotient = (shift == 5'd0) ? extended : sum >>> shift;

  // CLAMP
  logic [7:0] clamped;

  always_comb begin
    if (quotient > HIGHEST) begin
      clamped = HIGHEST[7:0];
    end else if (quotient < LOWEST) begin
      clamped = LOWEST[7:0];
    end else begin
      clamped = quotient[7:0];
    end
  end

  assign result = {value[31:8], saturate ? clamped : value[7:0]};

endmodule
