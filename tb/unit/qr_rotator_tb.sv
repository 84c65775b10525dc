module qr_rotator_tb #(
  parameter int ROT_NMUL = 5
);

  localparam int TAG_W = 8;

  localparam logic [1:0] OP_ROT = 2'd0;
  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_FIN = 2'd2;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic             advance;
  logic             in_valid;
  logic [1:0]       in_op;
  logic [TAG_W-1:0] in_tag;
  logic [13:0]      in_c;
  logic [13:0]      in_s_re;
  logic [13:0]      in_s_im;
  logic [17:0]      in_f_re;
  logic [17:0]      in_f_im;
  logic [17:0]      in_e_re;
  logic [17:0]      in_e_im;
  logic [15:0]      in_w_re;
  logic [15:0]      in_w_im;
  logic [37:0]      in_acc_re;
  logic [37:0]      in_acc_im;
  logic [15:0]      in_y;
  logic [4:0]       in_h;
  logic             in_zero;
  logic             out_valid;
  logic [1:0]       out_op;
  logic [TAG_W-1:0] out_tag;
  logic [17:0]      out_f_re;
  logic [17:0]      out_f_im;
  logic [17:0]      out_e_re;
  logic [17:0]      out_e_im;
  logic [37:0]      out_acc_re;
  logic [37:0]      out_acc_im;
  logic [15:0]      out_w_re;
  logic [15:0]      out_w_im;

  qr_rotator #(.ROT_NMUL(ROT_NMUL), .TAG_W(TAG_W)) dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  typedef struct packed {
    logic [31:0]      taken;
    logic [TAG_W-1:0] tag;
    logic [1:0]       op;
    logic [37:0]      first_re;
    logic [37:0]      first_im;
    logic [17:0]      second_re;
    logic [17:0]      second_im;
  } expected_t;

  expected_t    pending [$];
  expected_t    head;
  logic [190:0] outputs_before;
  logic [190:0] outputs_now;
  int           latency;
  int           issue_rot;
  int           advanced;
  int           next_issue;
  int           issued;
  int           checked;
  int           counts [3];
  int           errors;
  int           file;
  int           fields;
  int           seed;
  int           line;
  int           issue_percent;
  int           stall_percent;
  bit           edge_advanced;
  string        path;

  logic [1:0]   v_op;
  logic [13:0]  v_c;
  logic [13:0]  v_s_re;
  logic [13:0]  v_s_im;
  logic [17:0]  v_f_re;
  logic [17:0]  v_f_im;
  logic [17:0]  v_e_re;
  logic [17:0]  v_e_im;
  logic [15:0]  v_w_re;
  logic [15:0]  v_w_im;
  logic [37:0]  v_acc_re;
  logic [37:0]  v_acc_im;
  logic [15:0]  v_y;
  logic [4:0]   v_h;
  logic         v_zero;
  logic [37:0]  v_first_re;
  logic [37:0]  v_first_im;
  logic [17:0]  v_factor_re;
  logic [17:0]  v_factor_im;
  logic [15:0]  v_weight_re;
  logic [15:0]  v_weight_im;
  logic [17:0]  v_second_re;
  logic [17:0]  v_second_im;
  bit           have_vector;
  bit           file_done;

  assign outputs_now = {out_valid, out_op, out_tag, out_f_re, out_f_im, out_e_re, out_e_im,
                        out_acc_re, out_acc_im, out_w_re, out_w_im};

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s", text);
  endtask

  // next operation of the file; lines that begin with # are comments
  task automatic read_vector();
    string text;
    int    expected_fields;
    while (!have_vector && !file_done) begin
      if ($fgets(text, file) == 0) begin
        file_done = 1'b1;
        break;
      end
      line++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      v_second_re = '0;
      v_second_im = '0;
      fields = $sscanf(text, "%h", v_op);
      case (v_op)
        OP_ROT: begin
          expected_fields = 12;
          fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h",
                           v_op, v_c, v_s_re, v_s_im, v_f_re, v_f_im, v_e_re, v_e_im,
                           v_factor_re, v_factor_im, v_second_re, v_second_im);
          v_first_re = 38'(v_factor_re);
          v_first_im = 38'(v_factor_im);
        end
        OP_MAC: begin
          expected_fields = 9;
          fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h",
                           v_op, v_f_re, v_f_im, v_w_re, v_w_im, v_acc_re, v_acc_im, v_first_re, v_first_im);
        end
        OP_FIN: begin
          expected_fields = 8;
          fields = $sscanf(text, "%h %h %h %h %h %h %h %h",
                           v_op, v_acc_re, v_acc_im, v_y, v_h, v_zero, v_weight_re, v_weight_im);
          v_first_re = 38'(v_weight_re);
          v_first_im = 38'(v_weight_im);
        end
        default: begin
          expected_fields = -1;
        end
      endcase
      if (fields == expected_fields)
        have_vector = 1'b1;
      else begin
        fail($sformatf("line %0d of %s: operation %0d with %0d fields", line, path, v_op, fields));
        file_done = 1'b1;
      end
    end
  endtask

  // outputs seen after each edge
  task automatic check_outputs();
    if (!edge_advanced) begin
      if (outputs_now !== outputs_before)
        fail($sformatf("outputs moved on an edge without advance, %0d edges", advanced));
    end
    else if (pending.size() != 0 && pending[0].taken + 32'(latency) - 1 == 32'(advanced)) begin
      head = pending.pop_front();
      checked++;
      if (out_valid !== 1'b1 || out_tag !== head.tag || out_op !== head.op)
        fail($sformatf("tag %0d: valid %b tag %0d op %0d, expected op %0d", head.tag, out_valid, out_tag, out_op, head.op));
      else if (head.op == OP_ROT && (out_f_re !== head.first_re[17:0] || out_f_im !== head.first_im[17:0]
                                     || out_e_re !== head.second_re || out_e_im !== head.second_im))
        fail($sformatf("tag %0d ROT: f %h %h e %h %h, expected %h %h %h %h", head.tag, out_f_re, out_f_im,
                       out_e_re, out_e_im, head.first_re[17:0], head.first_im[17:0], head.second_re, head.second_im));
      else if (head.op == OP_MAC && (out_acc_re !== head.first_re || out_acc_im !== head.first_im))
        fail($sformatf("tag %0d MAC: acc %h %h, expected %h %h", head.tag, out_acc_re, out_acc_im,
                       head.first_re, head.first_im));
      else if (head.op == OP_FIN && (out_w_re !== head.first_re[15:0] || out_w_im !== head.first_im[15:0]))
        fail($sformatf("tag %0d FIN: w %h %h, expected %h %h", head.tag, out_w_re, out_w_im,
                       head.first_re[15:0], head.first_im[15:0]));
      else
        counts[head.op]++;
    end
    else if (out_valid !== 1'b0)
      fail($sformatf("output valid with nothing due, %0d edges", advanced));
    outputs_before = outputs_now;
  endtask

  // inputs for the next edge; fields that the operation does not use carry noise
  task automatic drive(input bit allow_issue);
    advance = $urandom_range(99) >= stall_percent;
    in_valid = 1'b0;
    in_op = 2'($urandom_range(2));
    in_tag = 8'($urandom);
    in_c = 14'($urandom);
    in_s_re = 14'($urandom);
    in_s_im = 14'($urandom);
    in_f_re = 18'($urandom);
    in_f_im = 18'($urandom);
    in_e_re = 18'($urandom);
    in_e_im = 18'($urandom);
    in_w_re = 16'($urandom);
    in_w_im = 16'($urandom);
    in_acc_re = {6'($urandom), 32'($urandom)};
    in_acc_im = {6'($urandom), 32'($urandom)};
    in_y = 16'($urandom);
    in_h = 5'($urandom_range(17));
    in_zero = 1'($urandom);
    if (allow_issue && !have_vector && !file_done)
      read_vector();
    if (allow_issue && have_vector && advanced + 1 >= next_issue && $urandom_range(99) < issue_percent) begin
      in_valid = 1'b1;
      in_op = v_op;
      in_tag = 8'(issued);
      case (v_op)
        OP_ROT: begin
          in_c = v_c;
          in_s_re = v_s_re;
          in_s_im = v_s_im;
          in_f_re = v_f_re;
          in_f_im = v_f_im;
          in_e_re = v_e_re;
          in_e_im = v_e_im;
        end
        OP_MAC: begin
          in_f_re = v_f_re;
          in_f_im = v_f_im;
          in_w_re = v_w_re;
          in_w_im = v_w_im;
          in_acc_re = v_acc_re;
          in_acc_im = v_acc_im;
        end
        default: begin
          in_acc_re = v_acc_re;
          in_acc_im = v_acc_im;
          in_y = v_y;
          in_h = v_h;
          in_zero = v_zero;
        end
      endcase
    end
    edge_advanced = advance;
    if (advance) begin
      advanced++;
      if (in_valid) begin
        pending.push_back('{32'(advanced), 8'(issued), v_op, v_first_re, v_first_im, v_second_re, v_second_im});
        issued++;
        have_vector = 1'b0;
        next_issue = v_op == OP_ROT ? advanced + issue_rot : advanced + 1;
      end
    end
  endtask

  task automatic reset_cycles(input int count);
    rst_n = 1'b0;
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      drive(1'b0);
      advance = 1'($urandom);
    end
    pending.delete();
    next_issue = 0;
    @(negedge clk);
    rst_n = 1'b1;
    if (out_valid !== 1'b0)
      fail("output valid after reset");
    outputs_before = outputs_now;
    drive(1'b0);
  endtask

  initial begin
    errors = 0;
    issued = 0;
    checked = 0;
    advanced = 0;
    next_issue = 0;
    line = 0;
    counts = '{0, 0, 0};
    have_vector = 1'b0;
    file_done = 1'b0;
    scan_en = 1'b0;
    issue_percent = 100;
    stall_percent = 0;
    latency = dut.LATENCY;
    issue_rot = dut.ISSUE_ROT;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/units/rotator.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("UNIT FAIL");
      $fatal(1, "no vectors");
    end

    reset_cycles(4);

    while (!file_done || have_vector) begin
      @(negedge clk);
      check_outputs();

      // traffic changes every 500 operations: back to back, gaps, stalls
      if (issued % 500 == 0) begin
        issue_percent = (issued / 500) % 3 == 0 ? 100 : 60;
        stall_percent = (issued / 500) % 2 == 0 ? 0 : 25;
      end

      // one reset with operations in flight, a ROT among them
      if (issued >= 2000 && issued < 3000 && pending.size() > 1 && advanced + 1 < next_issue) begin
        reset_cycles(2);
        issued = 3000;
      end
      else
        drive(1'b1);
    end

    while (pending.size() != 0) begin
      @(negedge clk);
      check_outputs();
      drive(1'b0);
      if (advanced > 1000000)
        break;
    end
    @(negedge clk);
    check_outputs();
    $fclose(file);

    if (pending.size() != 0)
      fail($sformatf("%0d operations never left", pending.size()));
    if (checked < 20000)
      fail($sformatf("only %0d operations checked", checked));
    $display("qr_rotator: ROT_NMUL %0d, LATENCY %0d, ISSUE_ROT %0d, %0d ROT %0d MAC %0d FIN checked over %0d advancing edges, %0d errors",
             ROT_NMUL, latency, issue_rot, counts[0], counts[1], counts[2], advanced, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else begin
      $display("UNIT FAIL");
      $fatal(1, "qr_rotator: %0d errors", errors);
    end
    $finish;
  end

endmodule
