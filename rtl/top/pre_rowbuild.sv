module pre_rowbuild (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frozen,
  input  logic              run_start,
  input  logic [5:0]        cfg_nsb,
  input  logic [31:0]       cfg_mute,
  output logic              req_valid,
  output logic              req_we,
  output logic [3:0]        req_sram,
  output logic [7:0]        req_addr,
  output logic [127:0]      req_wdata,
  input  logic [10*128-1:0] rd_out_all,
  output logic              row_valid,
  input  logic              row_ready,
  output logic              row_first,
  output logic              row_last,
  output logic [16*36-1:0]  row_x,
  output logic [4*36-1:0]   row_t
);

  localparam int DELAY = 4;

  function automatic logic [17:0] round_sample(input logic [15:0] sample);
    logic       up;
    logic [14:0] rounded;
    up = sample[1] & (sample[0] | sample[2]);
    rounded = {sample[15], sample[15:2]} + {14'd0, up};
    return {{3{rounded[14]}}, rounded};
  endfunction

  function automatic logic [17:0] round_target(input logic [36:0] sum);
    logic        up;
    logic [20:0] rounded;
    up = sum[16] & ((|sum[15:0]) | sum[17]);
    rounded = {sum[36], sum[36:17]} + {20'd0, up};
    if (rounded[20:17] == 4'b0000 || rounded[20:17] == 4'b1111)
      return rounded[17:0];
    else if (rounded[20])
      return 18'h20000;
    else
      return 18'h1FFFF;
  endfunction

  // control state and pipeline flags
  logic              control_clk;
  logic              active;
  logic              pending_q;
  logic              issuing_q;
  logic [5:0]        phase_q;
  logic [5:0]        next_row_q;
  logic [4:0]        next_subband_q;
  logic              next_pol_q;
  logic [8:0]        steer_base_q;
  logic [3:0]        weight_sram_q;
  logic [3:0]        weight_high_q;
  logic [2:0]        issue_tag_q;
  logic              req_weight_q;
  logic [DELAY-1:0]  delay_valid_q;
  logic [5:0]        delay_phase_q [DELAY];
  logic [2:0]        delay_tag_q [DELAY];
  logic              op_valid_q;
  logic [1:0]        op_layer_q;
  logic              op_first_q;
  logic              op_last_q;
  logic              product_valid_q;
  logic [1:0]        product_layer_q;
  logic              product_first_q;
  logic              product_last_q;
  logic              sum_valid_q;
  logic [1:0]        sum_layer_q;
  logic              sum_first_q;
  logic              sum_last_q;
  logic              built_q;
  logic [1:0]        built_tag_q;

  logic              row_end;
  logic              start;
  logic              move;
  logic              last_solve;
  logic [2:0]        next_group;
  logic [8:0]        next_steer_base;
  logic              steer_slot;
  logic              weight_slot;
  logic              mac_valid;
  logic [3:0]        mac_port;
  logic [1:0]        mac_layer;
  logic [2:0]        mac_tag;
  logic              sample_write;

  assign row_end = issuing_q && phase_q == 6'd63;
  assign start = pending_q & (~issuing_q | row_end) & (~row_valid | row_ready);
  assign move = built_q & (~row_valid | row_ready);
  assign last_solve = {1'b0, next_subband_q} == cfg_nsb - 6'd1;

  // steering word f = 192 g + 4 n + q lies in S(f div 256), and the base holds f div 4
  assign next_group = next_subband_q[4:2];
  assign next_steer_base = {1'b0, next_group, 5'd0} + {2'b0, next_group, 4'd0} + {3'b0, next_row_q};

  assign steer_slot = issuing_q && phase_q[3:0] == 4'd0;
  assign weight_slot = issuing_q && phase_q[1:0] == 2'd1;

  assign mac_valid = delay_valid_q[DELAY-1];
  assign mac_port = delay_phase_q[DELAY-1][5:2];
  assign mac_layer = delay_phase_q[DELAY-1][1:0];
  assign mac_tag = delay_tag_q[DELAY-1];
  assign sample_write = mac_valid && mac_port[1:0] == 2'd3 && mac_layer == 2'd0;

  assign active = run_start | pending_q | issuing_q | (|delay_valid_q) | req_valid | op_valid_q
                | product_valid_q | sum_valid_q | built_q | row_valid;

  cg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((active & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      issuing_q <= 1'b0;
      phase_q <= '0;
      next_row_q <= '0;
      next_subband_q <= '0;
      next_pol_q <= 1'b0;
      steer_base_q <= '0;
      weight_sram_q <= '0;
      weight_high_q <= '0;
      issue_tag_q <= '0;
      req_valid <= 1'b0;
      req_weight_q <= 1'b0;
      req_sram <= '0;
      req_addr <= '0;
      delay_valid_q <= '0;
      for (int i = 0; i < DELAY; i++) begin
        delay_phase_q[i] <= '0;
        delay_tag_q[i] <= '0;
      end
      op_valid_q <= 1'b0;
      op_layer_q <= '0;
      op_first_q <= 1'b0;
      op_last_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_layer_q <= '0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      sum_valid_q <= 1'b0;
      sum_layer_q <= '0;
      sum_first_q <= 1'b0;
      sum_last_q <= 1'b0;
      built_q <= 1'b0;
      built_tag_q <= '0;
      row_valid <= 1'b0;
    end else begin
      // row issue: the next row starts only if the one before it will find the output register free
      if (run_start) begin
        pending_q <= 1'b1;
        next_row_q <= '0;
        next_subband_q <= '0;
        next_pol_q <= 1'b0;
      end else if (start) begin
        if (next_row_q == 6'd47) begin
          next_row_q <= '0;
          if (last_solve) begin
            next_subband_q <= '0;
            next_pol_q <= 1'b1;
            pending_q <= ~next_pol_q;
          end else begin
            next_subband_q <= next_subband_q + 5'd1;
          end
        end else begin
          next_row_q <= next_row_q + 6'd1;
        end
      end

      if (start) begin
        issuing_q <= 1'b1;
        phase_q <= '0;
        steer_base_q <= next_steer_base;
        weight_sram_q <= 4'd6 + {2'b00, next_pol_q, next_subband_q[0]};
        weight_high_q <= next_subband_q[4:1];
        issue_tag_q <= {next_pol_q, next_row_q == 6'd0, next_row_q == 6'd47};
      end else if (row_end) begin
        issuing_q <= 1'b0;
      end else if (issuing_q) begin
        phase_q <= phase_q + 6'd1;
      end

      // steering word q is read at phase 16q, weight word p at phase 4p + 1
      req_valid <= steer_slot | weight_slot;
      req_weight_q <= weight_slot;
      if (weight_slot) begin
        req_sram <= weight_sram_q;
        req_addr <= {weight_high_q, phase_q[5:2]};
      end else begin
        req_sram <= {1'b0, steer_base_q[8:6]};
        req_addr <= {steer_base_q[5:0], phase_q[5:4]};
      end

      // the multiply for phase m = 4 port + layer runs DELAY cycles after its issue
      delay_valid_q <= {delay_valid_q[DELAY-2:0], issuing_q};
      delay_phase_q[0] <= phase_q;
      delay_tag_q[0] <= issue_tag_q;
      for (int i = 1; i < DELAY; i++) begin
        delay_phase_q[i] <= delay_phase_q[i-1];
        delay_tag_q[i] <= delay_tag_q[i-1];
      end

      op_valid_q <= mac_valid;
      op_layer_q <= mac_layer;
      op_first_q <= mac_port == 4'd0;
      op_last_q <= mac_port == 4'd15 && mac_layer == 2'd3;
      product_valid_q <= op_valid_q;
      product_layer_q <= op_layer_q;
      product_first_q <= op_first_q;
      product_last_q <= op_last_q;
      sum_valid_q <= product_valid_q;
      sum_layer_q <= product_layer_q;
      sum_first_q <= product_first_q;
      sum_last_q <= product_last_q;

      // a built row waits here until the output register is free
      if (sum_valid_q && sum_last_q)
        built_q <= 1'b1;
      else if (move)
        built_q <= 1'b0;
      if (sample_write)
        built_tag_q <= mac_tag[1:0];

      if (move)
        row_valid <= 1'b1;
      else if (row_ready)
        row_valid <= 1'b0;
    end
  end

  assign req_we = 1'b0;
  assign req_wdata = '0;

  // read capture, one holding register for each table
  logic [127:0] steer_hold;
  logic [127:0] weight_hold;

  pre_rdcap #(
    .SRAMS (10'b0000111111)
  ) u_steer_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .frozen     (frozen),
    .read_req   (req_valid & ~req_weight_q),
    .read_sram  (req_sram),
    .rd_out_all (rd_out_all),
    .hold       (steer_hold)
  );

  pre_rdcap #(
    .SRAMS (10'b1111000000)
  ) u_weight_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .frozen     (frozen),
    .read_req   (req_valid & req_weight_q),
    .read_sram  (req_sram),
    .rd_out_all (rd_out_all),
    .hold       (weight_hold)
  );

  // operands, a sample staying for its four layers
  logic               sample_clk;
  logic               weight_clk;
  logic signed [15:0] a_re_q;
  logic signed [15:0] a_im_q;
  logic signed [15:0] w_re_q;
  logic signed [15:0] w_im_q;

  cg_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((mac_valid & (mac_layer == 2'd0) & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    a_re_q <= steer_hold[32*mac_port[1:0] +: 16];
    a_im_q <= steer_hold[32*mac_port[1:0] + 16 +: 16];
  end

  cg_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((mac_valid & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    w_re_q <= weight_hold[32*mac_layer +: 16];
    w_im_q <= weight_hold[32*mac_layer + 16 +: 16];
  end

  // half products, with the weight split into a signed upper and an unsigned lower byte
  logic               half_clk;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;
  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;
  logic signed [23:0] re_re_high_q;
  logic signed [23:0] im_im_high_q;
  logic signed [23:0] re_im_high_q;
  logic signed [23:0] im_re_high_q;
  logic signed [24:0] re_re_low_q;
  logic signed [24:0] im_im_low_q;
  logic signed [24:0] re_im_low_q;
  logic signed [24:0] im_re_low_q;

  assign w_re_high = w_re_q[15:8];
  assign w_im_high = w_im_q[15:8];
  assign w_re_low = {1'b0, w_re_q[7:0]};
  assign w_im_low = {1'b0, w_im_q[7:0]};

  cg_clock_gate u_half_gate (
    .clk         (clk),
    .enable      ((op_valid_q & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    re_re_high_q <= a_re_q * w_re_high;
    im_im_high_q <= a_im_q * w_im_high;
    re_im_high_q <= a_re_q * w_im_high;
    im_re_high_q <= a_im_q * w_re_high;
    re_re_low_q <= a_re_q * w_re_low;
    im_im_low_q <= a_im_q * w_im_low;
    re_im_low_q <= a_re_q * w_im_low;
    im_re_low_q <= a_im_q * w_re_low;
  end

  // complex product a * w
  logic               product_clk;
  logic signed [32:0] high_re;
  logic signed [32:0] high_im;
  logic signed [32:0] low_re;
  logic signed [32:0] low_im;
  logic signed [32:0] product_re_q;
  logic signed [32:0] product_im_q;

  assign high_re = 33'(re_re_high_q) - 33'(im_im_high_q);
  assign high_im = 33'(re_im_high_q) + 33'(im_re_high_q);
  assign low_re = 33'(re_re_low_q) - 33'(im_im_low_q);
  assign low_im = 33'(re_im_low_q) + 33'(im_re_low_q);

  cg_clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((product_valid_q & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re_q <= (high_re <<< 8) + low_re;
    product_im_q <= (high_im <<< 8) + low_im;
  end

  // accumulators, one for each layer, restarted by port 0
  logic signed [36:0] sum_re_q [4];
  logic signed [36:0] sum_im_q [4];
  logic signed [36:0] next_sum_re;
  logic signed [36:0] next_sum_im;

  always_comb begin
    if (sum_first_q) begin
      next_sum_re = 37'(product_re_q);
      next_sum_im = 37'(product_im_q);
    end else begin
      next_sum_re = sum_re_q[sum_layer_q] + 37'(product_re_q);
      next_sum_im = sum_im_q[sum_layer_q] + 37'(product_im_q);
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : g_sum
    logic               sum_clk;
    logic signed [36:0] re_q;
    logic signed [36:0] im_q;

    cg_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      ((sum_valid_q & (sum_layer_q == 2'(layer)) & ~frozen) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      re_q <= next_sum_re;
      im_q <= next_sum_im;
    end

    assign sum_re_q[layer] = re_q;
    assign sum_im_q[layer] = im_q;
  end

  // masked row, written a quarter at a time while its steering word is held
  logic [35:0] element_q [16];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic element_clk;

    cg_clock_gate u_element_gate (
      .clk         (clk),
      .enable      ((sample_write & (mac_port[3:2] == 2'(quarter)) & ~frozen) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (element_clk)
    );

    for (genvar i = 0; i < 4; i++) begin : g_element
      logic        muted;
      logic [35:0] element;

      assign muted = cfg_mute[16*mac_tag[2] + 4*quarter + i];

      always_ff @(posedge element_clk) begin
        if (muted) begin
          element <= '0;
        end else begin
          element[17:0] <= round_sample(steer_hold[32*i +: 16]);
          element[35:18] <= round_sample(steer_hold[32*i + 16 +: 16]);
        end
      end

      assign element_q[4*quarter + i] = element;
    end
  end

  // output register, offered to the hub
  logic row_clk;

  cg_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((move & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int p = 0; p < 16; p++)
      row_x[36*p +: 36] <= element_q[p];
    for (int l = 0; l < 4; l++) begin
      row_t[36*l +: 18] <= round_target(sum_re_q[l]);
      row_t[36*l + 18 +: 18] <= round_target(sum_im_q[l]);
    end
  end

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_first <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_first <= built_tag_q[1];
      row_last <= built_tag_q[0];
    end
  end

endmodule
