module qr_boundary #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             in_valid,
  input  logic             in_recip,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [17:0]      in_d,
  input  logic [17:0]      in_x_re,
  input  logic [17:0]      in_x_im,
  output logic             out_valid,
  output logic             out_recip,
  output logic [TAG_W-1:0] out_tag,
  output logic [13:0]      out_c,
  output logic [13:0]      out_s_re,
  output logic [13:0]      out_s_im,
  output logic [17:0]      out_d,
  output logic [15:0]      out_y,
  output logic [4:0]       out_h,
  output logic             out_zero
);

  localparam int LATENCY = 9;

  localparam logic [13:0] ONE_C = 14'd4096;

  // valid bits, which a reset reaches even while the tile is stalled
  logic               gated_clk;
  logic [LATENCY-1:0] valid_q;

  cg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
  end

  // stage clocks, each opened only by an operation moving into the stage
  logic [LATENCY:1] stage_load;
  logic [LATENCY:1] stage_clk;

  assign stage_load = {valid_q[LATENCY-2:0], in_valid};

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage_gate
    cg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (advance & stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // control fields, the diagonal and the element carried down the pipeline
  logic               recip_q    [1:LATENCY];
  logic               zero_q     [1:LATENCY];
  logic [TAG_W-1:0]   tag_q      [1:LATENCY];
  logic               identity_q [1:LATENCY-1];
  logic [16:0]        d_q        [1:LATENCY-1];
  logic signed [17:0] x_re_q     [1:3];
  logic signed [17:0] x_im_q     [1:3];
  logic               in_identity;

  assign in_identity = !in_recip && in_x_re == '0 && in_x_im == '0;

  // each stage's copy is declared in a generate block of its own, so that no array is written
  // under two clocks
  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_control
    logic             recip;
    logic             zero;
    logic [TAG_W-1:0] tag;

    if (stage == 1) begin : g_entry
      always_ff @(posedge stage_clk[stage]) begin
        recip <= in_recip;
        zero <= in_d == '0;
        tag <= in_tag;
      end
    end
    else begin : g_shift
      always_ff @(posedge stage_clk[stage]) begin
        recip <= recip_q[stage - 1];
        zero <= zero_q[stage - 1];
        tag <= tag_q[stage - 1];
      end
    end

    assign recip_q[stage] = recip;
    assign zero_q[stage] = zero;
    assign tag_q[stage] = tag;
  end

  for (genvar stage = 1; stage < LATENCY; stage++) begin : g_diagonal
    logic        identity;
    logic [16:0] d;

    if (stage == 1) begin : g_entry
      always_ff @(posedge stage_clk[stage]) begin
        identity <= in_identity;
        d <= in_d[16:0];
      end
    end
    else begin : g_shift
      always_ff @(posedge stage_clk[stage]) begin
        identity <= identity_q[stage - 1];
        d <= d_q[stage - 1];
      end
    end

    assign identity_q[stage] = identity;
    assign d_q[stage] = d;
  end

  for (genvar stage = 1; stage <= 3; stage++) begin : g_element
    logic signed [17:0] x_re;
    logic signed [17:0] x_im;

    if (stage == 1) begin : g_entry
      always_ff @(posedge stage_clk[stage]) begin
        x_re <= in_recip ? '0 : in_x_re;
        x_im <= in_recip ? '0 : in_x_im;
      end
    end
    else begin : g_shift
      always_ff @(posedge stage_clk[stage]) begin
        x_re <= x_re_q[stage - 1];
        x_im <= x_im_q[stage - 1];
      end
    end

    assign x_re_q[stage] = x_re;
    assign x_im_q[stage] = x_im;
  end

  // stage 2: squares
  logic [33:0]        d_square_q;
  logic signed [35:0] re_square;
  logic signed [35:0] im_square;
  logic [34:0]        re_square_q;
  logic [34:0]        im_square_q;

  assign re_square = x_re_q[1] * x_re_q[1];
  assign im_square = x_im_q[1] * x_im_q[1];

  always_ff @(posedge stage_clk[2]) begin
    d_square_q <= d_q[1] * d_q[1];
    re_square_q <= re_square[34:0];
    im_square_q <= im_square[34:0];
  end

  // stage 3: sum of squares and exponent
  logic [35:0] sum_squares;
  logic [4:0]  exponent;
  logic [35:0] v_q;
  logic [4:0]  h_q [3:8];

  assign sum_squares = 36'(d_square_q) + 36'(re_square_q) + 36'(im_square_q);

  // h counts the leading pairs of zeros, and a zero sum (a zero reciprocal only) gives 18
  always_comb begin
    exponent = 5'd18;
    for (int pair = 0; pair < 18; pair++) begin
      if (sum_squares[2 * pair +: 2] != 2'b00)
        exponent = 5'(17 - pair);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    v_q <= sum_squares;
  end

  for (genvar stage = 3; stage <= 8; stage++) begin : g_exponent
    logic [4:0] h;

    if (stage == 3) begin : g_entry
      always_ff @(posedge stage_clk[stage]) begin
        h <= exponent;
      end
    end
    else begin : g_shift
      always_ff @(posedge stage_clk[stage]) begin
        h <= h_q[stage - 1];
      end
    end

    assign h_q[stage] = h;
  end

  // stage 4: normalization, seed, and the operands scaled by 2^h
  logic [35:0]        normalized;
  logic [11:0]        seed;
  logic [17:0]        d_scaled;
  logic signed [18:0] x_re_scaled;
  logic signed [18:0] x_im_scaled;
  logic [17:0]        m_q       [4:7];
  logic [11:0]        g_q       [4:6];
  logic [17:0]        d_n_q     [4:7];
  logic signed [18:0] x_re_n_q  [4:7];
  logic signed [18:0] x_im_n_q  [4:7];

  assign normalized = v_q << {h_q[3], 1'b0};

  qr_rsqrt_seed u_seed (
    .index (normalized[35:29]),
    .seed  (seed)
  );

  // d and x are below 2^(18-h), so the scaled values fit and c and s round at a fixed place
  assign d_scaled = 18'(d_q[3]) << h_q[3];
  assign x_re_scaled = 19'(x_re_q[3]) <<< h_q[3];
  assign x_im_scaled = 19'(x_im_q[3]) <<< h_q[3];

  for (genvar stage = 4; stage <= 7; stage++) begin : g_scaled
    logic [17:0]        m;
    logic [17:0]        d_n;
    logic signed [18:0] x_re_n;
    logic signed [18:0] x_im_n;

    if (stage == 4) begin : g_entry
      always_ff @(posedge stage_clk[stage]) begin
        m <= normalized[35:18];
        d_n <= d_scaled;
        x_re_n <= x_re_scaled;
        x_im_n <= x_im_scaled;
      end
    end
    else begin : g_shift
      always_ff @(posedge stage_clk[stage]) begin
        m <= m_q[stage - 1];
        d_n <= d_n_q[stage - 1];
        x_re_n <= x_re_n_q[stage - 1];
        x_im_n <= x_im_n_q[stage - 1];
      end
    end

    assign m_q[stage] = m;
    assign d_n_q[stage] = d_n;
    assign x_re_n_q[stage] = x_re_n;
    assign x_im_n_q[stage] = x_im_n;
  end

  for (genvar stage = 4; stage <= 6; stage++) begin : g_seed
    logic [11:0] g;

    if (stage == 4) begin : g_entry
      always_ff @(posedge stage_clk[stage]) begin
        g <= seed;
      end
    end
    else begin : g_shift
      always_ff @(posedge stage_clk[stage]) begin
        g <= g_q[stage - 1];
      end
    end

    assign g_q[stage] = g;
  end

  // stage 5: m * g
  logic [29:0] mg_q;

  always_ff @(posedge stage_clk[5]) begin
    mg_q <= m_q[4] * g_q[4];
  end

  // stage 6: Newton factor
  // q = 3 * 2^18 - floor(m * g^2 / 2^20) lies within 2^19 - 4008 to 2^19 + 4080 for every
  // normalized m, so only delta = q - 2^19 is kept, from the low 34 bits of 2^20 - 1 - m * g^2
  logic [33:0]        mg_g;
  logic [33:0]        newton;
  logic signed [13:0] delta_q;

  assign mg_g = mg_q * g_q[5];
  assign newton = 34'((1 << 20) - 1) - mg_g;

  always_ff @(posedge stage_clk[6]) begin
    delta_q <= newton[33:20];
  end

  // stage 7: y = rne(g * q, 15), with g * 2^19 an even multiple of 2^15
  logic signed [12:0] g_signed;
  logic signed [26:0] g_delta;
  logic signed [31:0] seed_product;
  logic signed [15:0] y_rounded;
  logic [14:0]        y_q;
  logic [14:0]        y_out_q;

  assign g_signed = {1'b0, g_q[6]};
  assign g_delta = g_signed * delta_q;
  assign seed_product = {1'b0, g_q[6], 19'd0} + 32'(g_delta);

  qr_round_shift #(.IN_W(32), .OUT_W(16), .SHIFT_W(4)) u_round_y (
    .value  (seed_product),
    .shift  (4'd15),
    .result (y_rounded)
  );

  always_ff @(posedge stage_clk[7]) begin
    y_q <= y_rounded[14:0];
  end

  // stage 8: products with y
  logic signed [15:0] y_signed;
  logic signed [33:0] s_re_product;
  logic signed [33:0] s_im_product;
  logic [32:0]        c_product;
  logic [32:0]        d_product;
  logic signed [33:0] c_product_q;
  logic signed [33:0] s_re_product_q;
  logic signed [33:0] s_im_product_q;
  logic signed [33:0] d_product_q;

  assign y_signed = {1'b0, y_q};
  assign s_re_product = x_re_n_q[7] * y_signed;
  assign s_im_product = x_im_n_q[7] * y_signed;
  assign c_product = d_n_q[7] * y_q;
  assign d_product = m_q[7] * y_q;

  always_ff @(posedge stage_clk[8]) begin
    y_out_q <= y_q;
    c_product_q <= {1'b0, c_product};
    s_re_product_q <= s_re_product;
    s_im_product_q <= s_im_product;
    d_product_q <= {1'b0, d_product};
  end

  // stage 9: rounding, saturation and the identity rotation
  logic [5:0]         diagonal_shift;
  logic signed [13:0] c_rounded;
  logic signed [13:0] s_re_rounded;
  logic signed [13:0] s_im_rounded;
  logic signed [17:0] d_rounded;

  assign diagonal_shift = 6'd14 + 6'(h_q[8]);

  qr_round_shift #(.IN_W(34), .OUT_W(14), .SHIFT_W(5)) u_round_c (
    .value  (c_product_q),
    .shift  (5'd20),
    .result (c_rounded)
  );

  qr_round_shift #(.IN_W(34), .OUT_W(14), .SHIFT_W(5)) u_round_s_re (
    .value  (s_re_product_q),
    .shift  (5'd20),
    .result (s_re_rounded)
  );

  qr_round_shift #(.IN_W(34), .OUT_W(14), .SHIFT_W(5)) u_round_s_im (
    .value  (s_im_product_q),
    .shift  (5'd20),
    .result (s_im_rounded)
  );

  qr_round_shift #(.IN_W(34), .OUT_W(18), .SHIFT_W(6)) u_round_d (
    .value  (d_product_q),
    .shift  (diagonal_shift),
    .result (d_rounded)
  );

  always_ff @(posedge stage_clk[9]) begin
    out_c <= identity_q[8] ? ONE_C : c_rounded;
    out_s_re <= identity_q[8] ? '0 : s_re_rounded;
    out_s_im <= identity_q[8] ? '0 : s_im_rounded;
    out_d <= identity_q[8] ? {1'b0, d_q[8]} : d_rounded;
    out_y <= {1'b0, y_out_q};
    out_h <= h_q[8];
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_recip = recip_q[LATENCY];
  assign out_zero = zero_q[LATENCY];
  assign out_tag = tag_q[LATENCY];

  // issue rules
  always_ff @(posedge clk) begin
    if (rst_n && advance && in_valid) begin
      assert (!in_d[17])
      else $error("qr_boundary: negative diagonal");
    end
  end

endmodule
