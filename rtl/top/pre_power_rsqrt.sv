module pre_power_rsqrt #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [37:0]      in_value,
  input  logic [TAG_W-1:0] in_tag,
  output logic             busy,
  output logic [TAG_W-1:0] next_tag,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      out_y,
  output logic [4:0]       out_h,
  output logic [17:0]      out_m
);

  localparam int LATENCY = 6;

  // with this bias, bits 39 to 20 of the difference are 3 * 2^18 - floor(m * p1 / 2^20)
  localparam logic [40:0] NEWTON_BIAS = 41'h0C0_000F_FFFF;

  logic gated_clk;

  cg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid and tag
  logic [LATENCY-1:0] valid_q;
  logic [TAG_W-1:0]   tag_q [LATENCY];

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge gated_clk) begin
    tag_q[0] <= in_tag;
    for (int stage = 1; stage < LATENCY; stage++)
      tag_q[stage] <= tag_q[stage - 1];
  end

  // stage 1: normalization
  logic [4:0]  exponent;
  logic [37:0] normalized;
  logic [17:0] m1_q;
  logic [4:0]  h1_q;

  // h counts the leading pairs of zero bits, and a zero input, whose result is never used, gives 19
  always_comb begin
    exponent = 5'd19;
    for (int pair = 0; pair < 19; pair++) begin
      if (in_value[2 * pair +: 2] != 2'b00)
        exponent = 5'(18 - pair);
    end
  end

  assign normalized = in_value << {exponent, 1'b0};

  always_ff @(posedge gated_clk) begin
    m1_q <= normalized[37:20];
    h1_q <= exponent;
  end

  // stage 2: seed
  logic [11:0] seed;
  logic [11:0] g2_q;
  logic [17:0] m2_q;
  logic [4:0]  h2_q;

  qr_rsqrt_seed u_seed (
    .index (m1_q[17:11]),
    .seed  (seed)
  );

  always_ff @(posedge gated_clk) begin
    g2_q <= seed;
    m2_q <= m1_q;
    h2_q <= h1_q;
  end

  // stage 3: square of the seed
  logic [21:0] p1_q;
  logic [11:0] g3_q;
  logic [17:0] m3_q;
  logic [4:0]  h3_q;
  logic [23:0] seed_square;

  assign seed_square = g2_q * g2_q;

  always_ff @(posedge gated_clk) begin
    p1_q <= seed_square[21:0];
    g3_q <= g2_q;
    m3_q <= m2_q;
    h3_q <= h2_q;
  end

  // stage 4: m * p1 in two halves, so that no stage holds more than one 18 x 16 product
  logic [28:0] low_q;
  logic [28:0] high_q;
  logic [11:0] g4_q;
  logic [17:0] m4_q;
  logic [4:0]  h4_q;

  always_ff @(posedge gated_clk) begin
    low_q <= m3_q * p1_q[10:0];
    high_q <= m3_q * p1_q[21:11];
    g4_q <= g3_q;
    m4_q <= m3_q;
    h4_q <= h3_q;
  end

  // stage 5: Newton factor q
  logic [40:0] product;
  logic [40:0] newton;
  logic [19:0] q5_q;
  logic [11:0] g5_q;
  logic [17:0] m5_q;
  logic [4:0]  h5_q;

  assign product = {12'd0, low_q} + {1'b0, high_q, 11'd0};
  assign newton = NEWTON_BIAS - product;

  always_ff @(posedge gated_clk) begin
    q5_q <= newton[39:20];
    g5_q <= g4_q;
    m5_q <= m4_q;
    h5_q <= h4_q;
  end

  // stage 6: mantissa y, with the half added inside the product and the last bit cleared on a tie
  logic [32:0] seed_product;
  logic [17:0] y_floor;
  logic        tie;
  logic [15:0] y6_q;
  logic [17:0] m6_q;
  logic [4:0]  h6_q;

  assign seed_product = g5_q * q5_q + 33'h0_4000;
  assign y_floor = seed_product[32:15];
  assign tie = seed_product[14:0] == 15'd0;

  always_ff @(posedge gated_clk) begin
    y6_q <= {y_floor[15:1], y_floor[0] & ~tie};
    m6_q <= m5_q;
    h6_q <= h5_q;
  end

  assign busy = |valid_q;
  assign next_tag = tag_q[LATENCY-2];
  assign out_valid = valid_q[LATENCY-1];
  assign out_tag = tag_q[LATENCY-1];
  assign out_y = y6_q;
  assign out_h = h6_q;
  assign out_m = m6_q;

endmodule
