module qr_round_shift #(
  parameter int IN_W    = 36,
  parameter int OUT_W   = 18,
  parameter int SHIFT_W = 5
) (
  input  logic signed [IN_W-1:0]  value,
  input  logic [SHIFT_W-1:0]      shift,
  output logic signed [OUT_W-1:0] result
);

  localparam logic signed [OUT_W-1:0] MAX = {1'b0, {(OUT_W - 1){1'b1}}};
  localparam logic signed [OUT_W-1:0] MIN = {1'b1, {(OUT_W - 1){1'b0}}};

  logic signed [IN_W:0]   widened;
  logic signed [IN_W:0]   shifted;
  logic signed [IN_W-1:0] quotient;
  logic [IN_W-1:0]        sticky_mask;
  logic                   round_bit;
  logic                   sticky;
  logic                   increment;
  logic                   fits;
  logic                   at_max;

  // the appended zero is the round bit of a zero shift, so nothing rounds then
  assign widened = {value, 1'b0};
  assign shifted = widened >>> shift;
  assign quotient = shifted[IN_W:1];
  assign round_bit = shifted[0];

  assign sticky_mask = ~({IN_W{1'b1}} << shift) >> 1;
  assign sticky = |(value & sticky_mask);
  assign increment = round_bit & (sticky | quotient[0]);

  // saturation
  assign fits = quotient[IN_W-1:OUT_W-1] == {(IN_W - OUT_W + 1){quotient[OUT_W-1]}};
  assign at_max = quotient[OUT_W-1:0] == MAX;

  always_comb begin
    if (!fits)
      result = quotient[IN_W-1] ? MIN : MAX;
    else if (at_max && increment)
      result = MAX;
    else
      result = quotient[OUT_W-1:0] + OUT_W'(increment);
  end

endmodule
