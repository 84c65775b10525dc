module pre_power (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frozen,
  input  logic             run_start,
  input  logic             wn_valid,
  input  logic             wn_pol,
  input  logic [3:0]       wn_port,
  input  logic [127:0]     wn_data,
  input  logic [32*32-1:0] cfg_headroom,
  input  logic             scale_request,
  input  logic             scale_pol,
  output logic             scale_ready,
  input  logic             raw_valid,
  input  logic [3:0]       raw_port,
  input  logic [31:0]      raw_data,
  input  logic             raw_end,
  output logic             scaled_valid,
  output logic [31:0]      scaled_data,
  output logic             scaled_end,
  output logic [31:0]      run_scaled
);

  localparam logic [15:0] UNITY = 16'd32768;

  typedef struct packed {
    logic       scale;
    logic [3:0] port;
    logic       last;
    logic       covered;
    logic       blocked;
  } job_tag_t;

  // totals
  logic [4:0]  total_index;
  logic [37:0] total;
  logic        totals_busy;

  pre_power_totals u_totals (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .frozen     (frozen),
    .run_start  (run_start),
    .wn_valid   (wn_valid),
    .wn_pol     (wn_pol),
    .wn_port    (wn_port),
    .wn_data    (wn_data),
    .read_index (total_index),
    .read_total (total),
    .busy       (totals_busy)
  );

  // jobs in run order: headroom terms of polarization 0, its scales, then the same for polarization 1
  logic       control_clk;
  logic [2:0] job_q;
  logic       issuing_q;
  logic [3:0] issue_port_q;
  logic [1:0] requested_q;
  logic       stage0_valid_q;
  logic       product_valid_q;
  job_tag_t   product_tag_q;
  logic       scale_job;
  logic       job_pol;
  logic       job_ready;
  logic       issue;
  logic       issue_last;

  assign scale_job = job_q[0];
  assign job_pol = job_q[1];
  assign job_ready = !job_q[2]
                  && (!scale_job || requested_q[job_pol] || (scale_request && scale_pol == job_pol));

  // a scale job waits while a word is on its way into the totals, whose multiplexer it also shares
  assign issue = issuing_q && !(scale_job && totals_busy);
  assign issue_last = issue && issue_port_q == 4'd15;

  cg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~frozen | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      job_q <= 3'd4;
      issuing_q <= 1'b0;
      issue_port_q <= 4'd0;
      requested_q <= 2'b00;
    end else if (run_start) begin
      job_q <= 3'd0;
      issuing_q <= 1'b0;
      issue_port_q <= 4'd0;
      requested_q <= 2'b00;
    end else begin
      if (scale_request)
        requested_q[scale_pol] <= 1'b1;
      if (issue)
        issue_port_q <= issue_port_q + 4'd1;
      if (issue_last) begin
        issuing_q <= 1'b0;
        job_q <= job_q + 3'd1;
      end else if (!issuing_q && job_ready) begin
        issuing_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      stage0_valid_q <= 1'b0;
    else
      stage0_valid_q <= issue;
  end

  // the scales are ready at the edge that writes the last of them
  assign scale_ready = product_valid_q && product_tag_q.scale && product_tag_q.last;

  // issue
  logic        issue_clk;
  logic [31:0] headroom;
  logic [37:0] headroom_total;
  logic [37:0] stage0_value_q;
  job_tag_t    stage0_tag_q;

  assign total_index = {job_pol, issue_port_q};
  assign headroom = cfg_headroom[32 * total_index +: 32];
  assign headroom_total = {headroom, 6'd0};

  cg_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      ((issue & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    stage0_value_q <= scale_job ? total : headroom_total;
    stage0_tag_q.scale <= scale_job;
    stage0_tag_q.port <= issue_port_q;
    stage0_tag_q.last <= issue_port_q == 4'd15;
    stage0_tag_q.covered <= total <= headroom_total;
    stage0_tag_q.blocked <= headroom == 32'd0;
  end

  // reciprocal square root
  logic        root_enable;
  logic        root_busy;
  logic [7:0]  root_next_bits;
  job_tag_t    root_next;
  logic        root_valid;
  logic [7:0]  root_tag_bits;
  job_tag_t    root_tag;
  logic [15:0] root_y;
  logic [4:0]  root_h;
  logic [17:0] root_m;

  assign root_enable = (stage0_valid_q | root_busy) & ~frozen;

  pre_power_rsqrt #(.TAG_W(8)) u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (root_enable),
    .in_valid  (stage0_valid_q),
    .in_value  (stage0_value_q),
    .in_tag    (stage0_tag_q),
    .busy      (root_busy),
    .next_tag  (root_next_bits),
    .out_valid (root_valid),
    .out_tag   (root_tag_bits),
    .out_y     (root_y),
    .out_h     (root_h),
    .out_m     (root_m)
  );

  assign root_next = root_next_bits;
  assign root_tag = root_tag_bits;

  // headroom term of the port, looked up while y is formed
  logic [16:0] headroom_root [16];
  logic [4:0]  headroom_exponent [16];
  logic        lookup_clk;
  logic [16:0] lookup_root_q;
  logic [4:0]  lookup_exponent_q;

  cg_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (root_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_root_q <= headroom_root[root_next.port];
    lookup_exponent_q <= headroom_exponent[root_next.port];
  end

  // product of y with m for a headroom term, or with the headroom term for a scale
  logic [17:0] factor;
  logic [3:0]  shift;
  logic        product_clk;
  logic [33:0] product_q;
  logic [3:0]  shift_q;
  logic [4:0]  product_h_q;

  // the scale's shift is 15 + hH - hP, and hP <= hH whenever the scale is not overridden
  always_comb begin
    if (root_tag.scale) begin
      factor = {1'b0, lookup_root_q};
      shift = 4'(lookup_exponent_q - root_h);
    end else begin
      factor = root_m;
      shift = 4'd1;
    end
  end

  cg_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (((root_valid | product_valid_q) & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n)
      product_valid_q <= 1'b0;
    else
      product_valid_q <= root_valid;
  end

  always_ff @(posedge product_clk) begin
    product_q <= factor * root_y;
    shift_q <= shift;
    product_tag_q <= root_tag;
    product_h_q <= root_h;
  end

  // rounding at 15 plus the shift, then the limit of 1.0
  logic [33:0] shifted;
  logic        lost;
  logic        round_up;
  logic [19:0] rounded;
  logic [15:0] port_scale;

  assign shifted = product_q >> shift_q;
  assign lost = |(product_q & ~({34{1'b1}} << shift_q));
  assign round_up = shifted[14] & (lost | (|shifted[13:0]) | shifted[15]);
  assign rounded = {1'b0, shifted[33:15]} + {19'd0, round_up};

  always_comb begin
    if (product_tag_q.covered)
      port_scale = UNITY;
    else if (product_tag_q.blocked)
      port_scale = 16'd0;
    else if (rounded > {4'd0, UNITY})
      port_scale = UNITY;
    else
      port_scale = rounded[15:0];
  end

  // tables, one entry a port
  logic [15:0] scale [16];

  for (genvar port = 0; port < 16; port++) begin : g_entry
    logic        root_clk;
    logic        scale_clk;
    logic        here;
    logic [16:0] root_q;
    logic [4:0]  exponent_q;
    logic [15:0] value_q;

    assign here = product_valid_q && product_tag_q.port == 4'(port);

    cg_clock_gate u_root_gate (
      .clk         (clk),
      .enable      ((here & ~product_tag_q.scale & ~frozen) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (root_clk)
    );

    cg_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      ((here & product_tag_q.scale & ~frozen) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge root_clk) begin
      root_q <= rounded[16:0];
      exponent_q <= product_h_q;
    end

    always_ff @(posedge scale_clk) begin
      value_q <= port_scale;
    end

    assign headroom_root[port] = root_q;
    assign headroom_exponent[port] = exponent_q;
    assign scale[port] = value_q;
  end

  // ports scaled by the run, one bit a scale as it is written; the scales come in port order, those of
  // polarization 0 first, so after the run's 32 scales bit 16p + q holds port q of polarization p
  logic scaled_clk;

  cg_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      ((product_valid_q & product_tag_q.scale & ~frozen) | run_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    if (!rst_n || run_start)
      run_scaled <= 32'd0;
    else
      run_scaled <= {~product_tag_q.covered, run_scaled[31:1]};
  end

  // output scaling
  logic        output_clk;
  logic        select_clk;
  logic        multiply_clk;
  logic        select_valid_q;
  logic [31:0] select_data_q;
  logic [15:0] select_scale_q;
  logic        select_end_q;

  cg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (((raw_valid | select_valid_q | scaled_valid) & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      select_valid_q <= raw_valid;
      scaled_valid <= select_valid_q;
    end
  end

  cg_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((raw_valid & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data_q <= raw_data;
    select_scale_q <= scale[raw_port];
    select_end_q <= raw_end;
  end

  // the half is added inside the product and a tie clears the last bit, which rounds to nearest even.
  // The scale is never above 1.0, so the result fits in 16 bits without saturation.
  logic [31:0] scaled;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] weight;
    logic signed [16:0] gain;
    logic signed [32:0] product;
    logic [15:0]        floor_value;
    logic               tie;

    assign weight = select_data_q[16 * part +: 16];
    assign gain = {1'b0, select_scale_q};
    assign product = weight * gain + 33'sh0_4000;
    assign floor_value = product[30:15];
    assign tie = product[14:0] == 15'd0;
    assign scaled[16 * part +: 16] = {floor_value[15:1], floor_value[0] & ~tie};
  end

  cg_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((select_valid_q & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    scaled_data <= scaled;
    scaled_end <= select_end_q;
  end

endmodule
