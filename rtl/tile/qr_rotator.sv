module qr_rotator #(
  parameter int ROT_NMUL = 5,
  parameter int TAG_W    = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [1:0]       in_op,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [13:0]      in_c,
  input  logic [13:0]      in_s_re,
  input  logic [13:0]      in_s_im,
  input  logic [17:0]      in_f_re,
  input  logic [17:0]      in_f_im,
  input  logic [17:0]      in_e_re,
  input  logic [17:0]      in_e_im,
  input  logic [15:0]      in_w_re,
  input  logic [15:0]      in_w_im,
  input  logic [37:0]      in_acc_re,
  input  logic [37:0]      in_acc_im,
  input  logic [15:0]      in_y,
  input  logic [4:0]       in_h,
  input  logic             in_zero,
  output logic             out_valid,
  output logic [1:0]       out_op,
  output logic [TAG_W-1:0] out_tag,
  output logic [17:0]      out_f_re,
  output logic [17:0]      out_f_im,
  output logic [17:0]      out_e_re,
  output logic [17:0]      out_e_im,
  output logic [37:0]      out_acc_re,
  output logic [37:0]      out_acc_im,
  output logic [15:0]      out_w_re,
  output logic [15:0]      out_w_im
);

  localparam int ISSUE_ROT = (10 + ROT_NMUL - 1) / ROT_NMUL;
  localparam int LATENCY   = ISSUE_ROT + 2;
  localparam int LAST      = ISSUE_ROT - 1;

  localparam logic [1:0] OP_ROT = 2'd0;
  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_FIN = 2'd2;

  // product slots of one element rotation: F' = (0 + 2 + 4, 1 + 2 + 3) and
  // e' = (5 + 7 + 9, 6 + 7 + 8). slots 2 to 4 and 7 to 9 are three-multiplier complex
  // products, with the signs of s * F moved into the operands so that both sums have the
  // same form. a slot at place p runs on multiplier p mod ROT_NMUL in phase p div ROT_NMUL.
  // at 3 multipliers e' starts a phase of its own, so that no sum spans more than two
  // phases and one product register per multiplier holds the earlier phase.
  function automatic int slot_place(input int slot);
    if (ROT_NMUL == 3 && slot >= 5)
      slot_place = slot + 1;
    else
      slot_place = slot;
  endfunction

  function automatic int slot_at(input int place);
    if (ROT_NMUL == 3 && place == 5)
      slot_at = 10;
    else if (ROT_NMUL == 3 && place > 5)
      slot_at = place - 1;
    else
      slot_at = place;
  endfunction

  // phases in which the products of F' and of e' are complete
  localparam int F_PHASE = slot_place(4) / ROT_NMUL;
  localparam int E_PHASE = slot_place(9) / ROT_NMUL;

  function automatic logic signed [18:0] slot_a(
    input int                 slot,
    input logic signed [17:0] f_re,
    input logic signed [17:0] f_im,
    input logic signed [17:0] e_re,
    input logic signed [17:0] e_im
  );
    case (slot)
      0: slot_a = 19'(f_re);
      1: slot_a = 19'(f_im);
      2: slot_a = 19'(e_re);
      3: slot_a = 19'(e_im) - 19'(e_re);
      4: slot_a = 19'(e_re) + 19'(e_im);
      5: slot_a = 19'(e_re);
      6: slot_a = 19'(e_im);
      7: slot_a = 19'(f_re);
      8: slot_a = 19'(f_re) - 19'(f_im);
      9: slot_a = 19'(f_re) + 19'(f_im);
      default: slot_a = '0;
    endcase
  endfunction

  function automatic logic signed [16:0] slot_b(
    input int                 slot,
    input logic signed [13:0] c,
    input logic signed [13:0] s_re,
    input logic signed [13:0] s_im
  );
    case (slot)
      0: slot_b = 17'(c);
      1: slot_b = 17'(c);
      2: slot_b = 17'(s_re) - 17'(s_im);
      3: slot_b = 17'(s_re);
      4: slot_b = 17'(s_im);
      5: slot_b = 17'(c);
      6: slot_b = 17'(c);
      7: slot_b = -(17'(s_re) + 17'(s_im));
      8: slot_b = 17'(s_re);
      9: slot_b = 17'(s_im);
      default: slot_b = '0;
    endcase
  endfunction

  // a MAC puts -k1, -k2 and k3 of R * Wn on the multipliers of slots 2, 3 and 4, so the
  // adder of F' serves it too
  function automatic logic signed [18:0] mac_a(
    input int                 mult,
    input logic signed [17:0] f_re,
    input logic signed [17:0] f_im
  );
    if (mult == 2 % ROT_NMUL)
      mac_a = 19'(f_re) + 19'(f_im);
    else if (mult == 3 % ROT_NMUL)
      mac_a = 19'(f_re);
    else if (mult == 4 % ROT_NMUL)
      mac_a = 19'(f_im);
    else
      mac_a = '0;
  endfunction

  function automatic logic signed [16:0] mac_b(
    input int                 mult,
    input logic signed [15:0] w_re,
    input logic signed [15:0] w_im
  );
    if (mult == 2 % ROT_NMUL)
      mac_b = -17'(w_re);
    else if (mult == 3 % ROT_NMUL)
      mac_b = 17'(w_re) - 17'(w_im);
    else if (mult == 4 % ROT_NMUL)
      mac_b = 17'(w_re) + 17'(w_im);
    else
      mac_b = '0;
  endfunction

  // phase counter and valid bits, which a reset reaches even while the tile is stalled
  logic gated_clk;

  cg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // phases after the first of a rotation
  logic [1:0]         phase_q;
  logic               busy;
  logic [TAG_W-1:0]   keep_tag_q;
  logic signed [13:0] keep_c_q;
  logic signed [13:0] keep_s_re_q;
  logic signed [13:0] keep_s_im_q;
  logic signed [17:0] keep_f_re_q;
  logic signed [17:0] keep_f_im_q;
  logic signed [17:0] keep_e_re_q;
  logic signed [17:0] keep_e_im_q;
  logic               rot_issue;

  assign busy = phase_q != 2'd0;
  assign rot_issue = in_valid && in_op == OP_ROT && !busy;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      phase_q <= 2'd0;
    else if (rot_issue)
      phase_q <= 2'd1;
    else if (phase_q == 2'(LAST))
      phase_q <= 2'd0;
    else if (busy)
      phase_q <= phase_q + 2'd1;
  end

  // copy of a rotation's inputs for its later phases
  logic keep_clk;

  cg_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (advance & rot_issue),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    keep_tag_q <= in_tag;
    keep_c_q <= in_c;
    keep_s_re_q <= in_s_re;
    keep_s_im_q <= in_s_im;
    keep_f_re_q <= in_f_re;
    keep_f_im_q <= in_f_im;
    keep_e_re_q <= in_e_re;
    keep_e_im_q <= in_e_im;
  end

  // reciprocal step operand e = rs(acc, 15, 18)
  logic signed [17:0] fin_e_re;
  logic signed [17:0] fin_e_im;

  qr_round_shift #(.IN_W(38), .OUT_W(18), .SHIFT_W(4)) u_round_fin_re (
    .value  (in_acc_re),
    .shift  (4'd15),
    .result (fin_e_re)
  );

  qr_round_shift #(.IN_W(38), .OUT_W(18), .SHIFT_W(4)) u_round_fin_im (
    .value  (in_acc_im),
    .shift  (4'd15),
    .result (fin_e_im)
  );

  // stage 1: multiplier operands
  logic                     op_valid_q;
  logic [1:0]               op_q;
  logic [1:0]               op_phase_q;
  logic [TAG_W-1:0]         op_tag_q;
  logic signed [37:0]       op_acc_re_q;
  logic signed [37:0]       op_acc_im_q;
  logic [4:0]               op_shift_q;
  logic                     op_zero_q;
  logic signed [18:0]       operand_a_q [ROT_NMUL];
  logic signed [16:0]       operand_b_q [ROT_NMUL];
  logic                     operand_clk;

  cg_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance & (in_valid | busy)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar mult = 0; mult < ROT_NMUL; mult++) begin : g_operands
    logic signed [18:0] next_a;
    logic signed [16:0] next_b;

    always_comb begin
      next_a = '0;
      next_b = '0;
      if (busy) begin
        for (int phase = 1; phase <= LAST; phase++) begin
          if (phase_q == 2'(phase)) begin
            next_a = slot_a(slot_at(phase * ROT_NMUL + mult), keep_f_re_q, keep_f_im_q, keep_e_re_q, keep_e_im_q);
            next_b = slot_b(slot_at(phase * ROT_NMUL + mult), keep_c_q, keep_s_re_q, keep_s_im_q);
          end
        end
      end
      else if (in_op == OP_ROT) begin
        next_a = slot_a(slot_at(mult), in_f_re, in_f_im, in_e_re, in_e_im);
        next_b = slot_b(slot_at(mult), in_c, in_s_re, in_s_im);
      end
      else if (in_op == OP_MAC) begin
        next_a = mac_a(mult, in_f_re, in_f_im);
        next_b = mac_b(mult, in_w_re, in_w_im);
      end
      else if (mult == 0) begin
        next_a = 19'(fin_e_re);
        next_b = {1'b0, in_y};
      end
      else if (mult == 1) begin
        next_a = 19'(fin_e_im);
        next_b = {1'b0, in_y};
      end
    end

    always_ff @(posedge operand_clk) begin
      operand_a_q[mult] <= next_a;
      operand_b_q[mult] <= next_b;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      op_valid_q <= 1'b0;
    else
      op_valid_q <= in_valid || busy;
  end

  always_ff @(posedge operand_clk) begin
    op_q <= busy ? OP_ROT : in_op;
    op_phase_q <= phase_q;
    op_tag_q <= busy ? keep_tag_q : in_tag;
    op_acc_re_q <= !busy && in_op == OP_MAC ? in_acc_re : '0;
    op_acc_im_q <= !busy && in_op == OP_MAC ? in_acc_im : '0;
    op_shift_q <= 5'd17 - in_h;
    op_zero_q <= in_zero;
  end

  // stage 2: products
  logic                     product_valid_q;
  logic [1:0]               product_op_q;
  logic [1:0]               product_phase_q;
  logic [TAG_W-1:0]         product_tag_q;
  logic [4:0]               product_shift_q;
  logic                     product_zero_q;
  logic signed [37:0]       product_q [ROT_NMUL];
  logic                     product_clk;

  cg_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & op_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // the accumulator of a MAC enters the trees of k3 and -k2, and is zero otherwise
  for (genvar mult = 0; mult < ROT_NMUL; mult++) begin : g_multiply
    logic signed [37:0] addend;

    if (mult == 4 % ROT_NMUL) begin : g_add_re
      assign addend = op_acc_re_q;
    end
    else if (mult == 3 % ROT_NMUL) begin : g_add_im
      assign addend = op_acc_im_q;
    end
    else begin : g_plain
      assign addend = '0;
    end

    always_ff @(posedge product_clk) begin
      product_q[mult] <= addend + operand_a_q[mult] * operand_b_q[mult];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      product_valid_q <= 1'b0;
    else
      product_valid_q <= op_valid_q;
  end

  always_ff @(posedge product_clk) begin
    product_op_q <= op_q;
    product_phase_q <= op_phase_q;
    product_tag_q <= op_tag_q;
    product_shift_q <= op_shift_q;
    product_zero_q <= op_zero_q;
  end

  // products of the phase before, for sums that span two phases; they share the gate of the
  // products, so each holds the product that the same edge replaces
  logic signed [33:0] held_q [ROT_NMUL];
  logic signed [35:0] slot_value [10];

  for (genvar mult = 0; mult < ROT_NMUL; mult++) begin : g_held
    always_ff @(posedge product_clk) begin
      held_q[mult] <= product_q[mult][33:0];
    end
  end

  for (genvar slot = 0; slot < 10; slot++) begin : g_slots
    localparam int PLACE = slot_place(slot);
    localparam int SUM_PHASE = slot < 5 ? F_PHASE : E_PHASE;

    if (PLACE / ROT_NMUL == SUM_PHASE) begin : g_direct
      assign slot_value[slot] = product_q[PLACE % ROT_NMUL][35:0];
    end
    else begin : g_earlier
      assign slot_value[slot] = 36'(held_q[PLACE % ROT_NMUL]);
    end
  end

  // stage 3: sums of F' and of the MAC, rounding of the reciprocal step
  logic               f_sum_now;
  logic               mac_now;
  logic signed [37:0] f_first_re;
  logic signed [37:0] f_first_im;
  logic signed [37:0] f_shared;
  logic signed [37:0] f_second_re;
  logic signed [37:0] f_second_im;
  logic signed [37:0] f_sum_re;
  logic signed [37:0] f_sum_im;
  logic signed [17:0] f_rounded_re;
  logic signed [17:0] f_rounded_im;
  logic signed [15:0] w_rounded_re;
  logic signed [15:0] w_rounded_im;
  logic signed [37:0] f_result_re;
  logic signed [37:0] f_result_im;

  assign mac_now = product_op_q == OP_MAC;
  assign f_sum_now = product_valid_q && (product_op_q != OP_ROT || product_phase_q == 2'(F_PHASE));

  assign f_first_re = mac_now ? '0 : 38'(slot_value[0]);
  assign f_first_im = mac_now ? '0 : 38'(slot_value[1]);
  assign f_shared = mac_now ? product_q[2 % ROT_NMUL] : 38'(slot_value[2]);
  assign f_second_re = mac_now ? product_q[4 % ROT_NMUL] : 38'(slot_value[4]);
  assign f_second_im = mac_now ? product_q[3 % ROT_NMUL] : 38'(slot_value[3]);
  assign f_sum_re = f_first_re + f_shared + f_second_re;
  assign f_sum_im = f_first_im + f_shared + f_second_im;

  qr_round_shift #(.IN_W(38), .OUT_W(18), .SHIFT_W(4)) u_round_f_re (
    .value  (f_sum_re),
    .shift  (4'd12),
    .result (f_rounded_re)
  );

  qr_round_shift #(.IN_W(38), .OUT_W(18), .SHIFT_W(4)) u_round_f_im (
    .value  (f_sum_im),
    .shift  (4'd12),
    .result (f_rounded_im)
  );

  qr_round_shift #(.IN_W(36), .OUT_W(16), .SHIFT_W(5)) u_round_w_re (
    .value  (product_q[0][35:0]),
    .shift  (product_shift_q),
    .result (w_rounded_re)
  );

  qr_round_shift #(.IN_W(36), .OUT_W(16), .SHIFT_W(5)) u_round_w_im (
    .value  (product_q[1][35:0]),
    .shift  (product_shift_q),
    .result (w_rounded_im)
  );

  always_comb begin
    if (product_op_q == OP_MAC) begin
      f_result_re = f_sum_re;
      f_result_im = f_sum_im;
    end
    else if (product_op_q == OP_FIN) begin
      f_result_re = product_zero_q ? '0 : 38'(w_rounded_re);
      f_result_im = product_zero_q ? '0 : 38'(w_rounded_im);
    end
    else begin
      f_result_re = 38'(f_rounded_re);
      f_result_im = 38'(f_rounded_im);
    end
  end

  // results wait in a line so that every operation leaves after LATENCY cycles
  logic               line_valid_q [LAST + 1];
  logic [1:0]         line_op_q    [LAST + 1];
  logic [TAG_W-1:0]   line_tag_q   [LAST + 1];
  logic signed [37:0] line_re_q    [LAST + 1];
  logic signed [37:0] line_im_q    [LAST + 1];
  logic [31:0]        entry;

  assign entry = product_op_q == OP_ROT ? F_PHASE : 0;

  always_ff @(posedge gated_clk) begin
    for (int place = 0; place <= LAST; place++) begin
      if (!rst_n)
        line_valid_q[place] <= 1'b0;
      else if (f_sum_now && entry == place)
        line_valid_q[place] <= 1'b1;
      else if (place == 0)
        line_valid_q[place] <= 1'b0;
      else
        line_valid_q[place] <= line_valid_q[place - 1];
    end
  end

  // a place loads only when a result enters it or moves into it
  for (genvar place = 0; place <= LAST; place++) begin : g_line
    logic               take;
    logic               load;
    logic               line_clk;
    logic [1:0]         op;
    logic [TAG_W-1:0]   tag;
    logic signed [37:0] re;
    logic signed [37:0] im;

    assign take = f_sum_now && entry == place;

    cg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (advance & load),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    if (place == 0) begin : g_entry
      assign load = take;

      always_ff @(posedge line_clk) begin
        op <= product_op_q;
        tag <= product_tag_q;
        re <= f_result_re;
        im <= f_result_im;
      end
    end
    else begin : g_shift
      assign load = take || line_valid_q[place - 1];

      always_ff @(posedge line_clk) begin
        if (take) begin
          op <= product_op_q;
          tag <= product_tag_q;
          re <= f_result_re;
          im <= f_result_im;
        end
        else begin
          op <= line_op_q[place - 1];
          tag <= line_tag_q[place - 1];
          re <= line_re_q[place - 1];
          im <= line_im_q[place - 1];
        end
      end
    end

    assign line_op_q[place] = op;
    assign line_tag_q[place] = tag;
    assign line_re_q[place] = re;
    assign line_im_q[place] = im;
  end

  // sum of e', straight into the output register
  logic signed [35:0] e_sum_re;
  logic signed [35:0] e_sum_im;
  logic signed [17:0] e_rounded_re;
  logic signed [17:0] e_rounded_im;
  logic signed [17:0] e_re_q;
  logic signed [17:0] e_im_q;
  logic               e_sum_now;
  logic               e_clk;

  assign e_sum_re = slot_value[5] + slot_value[7] + slot_value[9];
  assign e_sum_im = slot_value[6] + slot_value[7] + slot_value[8];

  qr_round_shift #(.IN_W(36), .OUT_W(18), .SHIFT_W(4)) u_round_e_re (
    .value  (e_sum_re),
    .shift  (4'd12),
    .result (e_rounded_re)
  );

  qr_round_shift #(.IN_W(36), .OUT_W(18), .SHIFT_W(4)) u_round_e_im (
    .value  (e_sum_im),
    .shift  (4'd12),
    .result (e_rounded_im)
  );

  // loaded only from the products of a rotation's last phase
  assign e_sum_now = product_valid_q && product_op_q == OP_ROT && product_phase_q == 2'(E_PHASE);

  cg_clock_gate u_e_gate (
    .clk         (clk),
    .enable      (advance & e_sum_now),
    .test_enable (scan_en),
    .gated_clk   (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_re_q <= e_rounded_re;
    e_im_q <= e_rounded_im;
  end

  assign out_valid = line_valid_q[LAST];
  assign out_op = line_op_q[LAST];
  assign out_tag = line_tag_q[LAST];
  assign out_acc_re = line_re_q[LAST];
  assign out_acc_im = line_im_q[LAST];
  assign out_f_re = line_re_q[LAST][17:0];
  assign out_f_im = line_im_q[LAST][17:0];
  assign out_w_re = line_re_q[LAST][15:0];
  assign out_w_im = line_im_q[LAST][15:0];
  assign out_e_re = e_re_q;
  assign out_e_im = e_im_q;

  // issue rules
  always_ff @(posedge clk) begin
    if (rst_n && advance && in_valid) begin
      assert (!busy)
      else $error("qr_rotator: operation issued while a ROT holds the multipliers");
      assert (in_op != 2'd3)
      else $error("qr_rotator: undefined operation");
      assert (in_op != OP_FIN || in_zero || in_h <= 5'd17)
      else $error("qr_rotator: reciprocal exponent above 17");
    end
  end

endmodule
