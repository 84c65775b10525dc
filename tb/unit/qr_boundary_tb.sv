module qr_boundary_tb;

  localparam int TAG_W = 8;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic             advance;
  logic             in_valid;
  logic             in_recip;
  logic [TAG_W-1:0] in_tag;
  logic [17:0]      in_d;
  logic [17:0]      in_x_re;
  logic [17:0]      in_x_im;
  logic             out_valid;
  logic             out_recip;
  logic [TAG_W-1:0] out_tag;
  logic [13:0]      out_c;
  logic [13:0]      out_s_re;
  logic [13:0]      out_s_im;
  logic [17:0]      out_d;
  logic [15:0]      out_y;
  logic [4:0]       out_h;
  logic             out_zero;

  qr_boundary #(.TAG_W(TAG_W)) dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  typedef struct packed {
    logic [31:0]      taken;
    logic [TAG_W-1:0] tag;
    logic             recip;
    logic [13:0]      c;
    logic [13:0]      s_re;
    logic [13:0]      s_im;
    logic [17:0]      d;
    logic [15:0]      y;
    logic [4:0]       h;
    logic             zero;
  } expected_t;

  expected_t   pending [$];
  expected_t   head;
  logic [91:0] outputs_before;
  logic [91:0] outputs_now;
  int          latency;
  int          advanced;
  int          issued;
  int          checked;
  int          errors;
  int          file;
  int          fields;
  int          seed;
  int          line;
  int          issue_percent;
  int          stall_percent;
  bit          edge_advanced;
  string       path;

  logic        v_recip;
  logic [17:0] v_d;
  logic [17:0] v_x_re;
  logic [17:0] v_x_im;
  logic [13:0] v_c;
  logic [13:0] v_s_re;
  logic [13:0] v_s_im;
  logic [17:0] v_d_new;
  logic [15:0] v_y;
  logic [4:0]  v_h;
  logic        v_zero;
  bit          have_vector;
  bit          file_done;

  assign outputs_now = {out_valid, out_recip, out_tag, out_c, out_s_re, out_s_im, out_d, out_y, out_h, out_zero};

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s", text);
  endtask

  // next operation of the file; lines that begin with # are comments
  task automatic read_vector();
    string text;
    while (!have_vector && !file_done) begin
      if ($fgets(text, file) == 0) begin
        file_done = 1'b1;
        break;
      end
      line++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h",
                       v_recip, v_d, v_x_re, v_x_im, v_c, v_s_re, v_s_im, v_d_new, v_y, v_h, v_zero);
      if (fields == 11)
        have_vector = 1'b1;
      else begin
        fail($sformatf("line %0d of %s: %0d fields", line, path, fields));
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
      if (out_valid !== 1'b1 || out_tag !== head.tag || out_recip !== head.recip)
        fail($sformatf("tag %0d: valid %b tag %0d recip %b", head.tag, out_valid, out_tag, out_recip));
      else if (!head.recip && (out_c !== head.c || out_s_re !== head.s_re || out_s_im !== head.s_im || out_d !== head.d))
        fail($sformatf("tag %0d: c %h s %h %h d %h, expected %h %h %h %h",
                       head.tag, out_c, out_s_re, out_s_im, out_d, head.c, head.s_re, head.s_im, head.d));
      else if (head.recip && out_zero !== head.zero)
        fail($sformatf("tag %0d: zero %b, expected %b", head.tag, out_zero, head.zero));
      else if (head.recip && !head.zero && (out_y !== head.y || out_h !== head.h))
        fail($sformatf("tag %0d: y %h h %0d, expected %h %0d", head.tag, out_y, out_h, head.y, head.h));
    end
    else if (out_valid !== 1'b0)
      fail($sformatf("output valid with nothing due, %0d edges", advanced));
    outputs_before = outputs_now;
  endtask

  // inputs for the next edge
  task automatic drive(input bit allow_issue);
    advance = $urandom_range(99) >= stall_percent;
    in_valid = 1'b0;
    in_recip = 1'($urandom);
    in_tag = 8'($urandom);
    in_d = 18'($urandom);
    in_x_re = 18'($urandom);
    in_x_im = 18'($urandom);
    if (allow_issue && !have_vector && !file_done)
      read_vector();
    if (allow_issue && have_vector && $urandom_range(99) < issue_percent) begin
      in_valid = 1'b1;
      in_recip = v_recip;
      in_tag = 8'(issued);
      in_d = v_d;
      in_x_re = v_x_re;
      in_x_im = v_x_im;
    end
    edge_advanced = advance;
    if (advance) begin
      advanced++;
      if (in_valid) begin
        pending.push_back('{32'(advanced), 8'(issued), v_recip, v_c, v_s_re, v_s_im, v_d_new, v_y, v_h, v_zero});
        issued++;
        have_vector = 1'b0;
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
    @(negedge clk);
    rst_n = 1'b1;
    if (out_valid !== 1'b0)
      fail("output valid after reset");
    outputs_before = outputs_now;
    edge_advanced = 1'b0;
    drive(1'b0);
  endtask

  initial begin
    errors = 0;
    issued = 0;
    checked = 0;
    advanced = 0;
    line = 0;
    have_vector = 1'b0;
    file_done = 1'b0;
    scan_en = 1'b0;
    issue_percent = 100;
    stall_percent = 0;
    latency = dut.LATENCY;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/units/boundary.txt";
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

      // one reset with operations in flight
      if (issued == 2000 && pending.size() != 0 && errors == 0) begin
        reset_cycles(2);
        issued++;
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
    $display("qr_boundary: LATENCY %0d, %0d operations checked over %0d advancing edges, %0d errors",
             latency, checked, advanced, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else begin
      $display("UNIT FAIL");
      $fatal(1, "qr_boundary: %0d errors", errors);
    end
    $finish;
  end

endmodule
