`timescale 1ns/1ps

module qr_tile_replay_tb;

  localparam int LINES = 65536;

  string path = "tests/cases/tile_replay/edge_tile0.hex";
  real period_ns = 1.0;
  int errors = 0;

  initial begin
    void'($value$plusargs("vectors=%s", path));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  logic clk = 1'b0;

  initial
    forever #(period_ns / 2.0) clk = ~clk;

  // design under test, as tile 0 of the engine
  logic        rst_n = 1'b0;
  logic        stall_in = 1'b0;
  logic        rf_valid = 1'b0;
  logic [11:0] rf_tag = '0;
  logic [35:0] rf_data = '0;
  logic        bc_valid = 1'b0;
  logic [11:0] bc_tag = '0;
  logic [41:0] bc_data = '0;
  logic        po_valid;
  logic [13:0] po_tag;
  logic [41:0] po_data;
  logic [23:0] scan_out;

  qr_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .tile_id  (3'd0),
    .stall_in (stall_in),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid),
    .po_tag   (po_tag),
    .po_data  (po_data),
    .scan_en  (1'b0),
    .scan_in  (24'd0),
    .scan_out (scan_out)
  );

  // one line a change: cycle, the ports driven into tile 0, then its outputs
  logic [191:0] line [LINES];
  logic [105:0] inputs;
  logic [56:0] expected;
  logic [56:0] outputs;

  assign outputs = {po_valid, po_tag, po_data};

  initial begin
    int count;
    int unsigned cycle;
    int unsigned entries;

    for (int index = 0; index < LINES; index++)
      line[index] = '1;
    $readmemh(path, line);
    count = 0;
    while (count < LINES && line[count] !== '1)
      count++;
    if (count < 1000) begin
      $error("%s holds %0d lines", path, count);
      $display("BENCH FAIL");
      $finish;
    end

    // the engine's ports change after the rising edge, so the lines are applied and compared at the falling one
    cycle = line[0][191:168];
    entries = 0;
    for (int index = 0; index < count; index++) begin
      while (cycle < line[index][191:168]) begin
        @(negedge clk);
        cycle++;
        if (cycle < line[index][191:168])
          check();
      end
      expected = line[index][56:0];
      if (index > 0)
        check();
      {rst_n, stall_in, rf_valid, rf_tag, rf_data, bc_valid, bc_tag, bc_data} = line[index][165:60];
      if (expected[56] && expected[55:42] ==? 14'b??_101_?_????_????)
        entries++;
    end
    @(negedge clk);
    check();

    $display("%0d lines over %0d cycles, %0d entry beats sent", count, cycle - line[0][191:168], entries);
    if (errors == 0 && entries > 0 && scan_out == '0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // the valid bit in every cycle, the tag and data of every beat
  task automatic check();
    if (rst_n && (outputs[56] !== expected[56] || (expected[56] && outputs !== expected))) begin
      errors++;
      $error("at %0t: po_valid %b tag %h data %h, expected %b %h %h", $time, outputs[56], outputs[55:42],
             outputs[41:0], expected[56], expected[55:42], expected[41:0]);
      if (errors == 10) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  initial begin
    #10ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
