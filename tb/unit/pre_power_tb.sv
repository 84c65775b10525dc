`timescale 1ns/1ps

module pre_power_tb;

  int unsigned seed = 1;
  int unsigned freeze_percent = 40;
  int errors = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("freeze_percent=%d", freeze_percent));
    void'($urandom(seed));
  end

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // design under test
  logic             rst_n = 1'b0;
  logic             frozen = 1'b0;
  logic             run_start = 1'b0;
  logic             wn_valid = 1'b0;
  logic             wn_pol = 1'b0;
  logic [3:0]       wn_port = '0;
  logic [127:0]     wn_data = '0;
  logic [32*32-1:0] cfg_headroom = '0;
  logic             scale_request = 1'b0;
  logic             scale_pol = 1'b0;
  logic             scale_ready;
  logic             scaled_valid;
  logic [31:0]      scaled_data;
  logic             scaled_end;
  logic [31:0]      run_scaled;

  pre_power u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frozen        (frozen),
    .run_start     (run_start),
    .wn_valid      (wn_valid),
    .wn_pol        (wn_pol),
    .wn_port       (wn_port),
    .wn_data       (wn_data),
    .cfg_headroom  (cfg_headroom),
    .scale_request (scale_request),
    .scale_pol     (scale_pol),
    .scale_ready   (scale_ready),
    .raw_valid     (1'b0),
    .raw_port      (4'd0),
    .raw_data      (32'd0),
    .raw_end       (1'b0),
    .scaled_valid  (scaled_valid),
    .scaled_data   (scaled_data),
    .scaled_end    (scaled_end),
    .run_scaled    (run_scaled)
  );

  // the flags move only at unfrozen edges
  flags_hold_frozen : assert property (@(posedge clk) disable iff (!rst_n) frozen && !run_start |=> $stable(run_scaled))
    else begin
      errors++;
      $error("SCALED flags changed at a frozen edge: %h to %h", $past(run_scaled), run_scaled);
    end

  // freeze pattern, drawn at each falling edge while enabled
  logic freezing = 1'b0;

  always @(negedge clk)
    frozen <= freezing && ($urandom_range(99) < freeze_percent);

  // hold a request until an unfrozen edge takes it
  task automatic wait_taken();
    do @(posedge clk); while (frozen);
    @(negedge clk);
  endtask

  // one run: a word for every port of both polarizations, then the scales of each polarization
  task automatic run(input logic with_freezes, output logic [31:0] flags);
    logic [33:0] power [32];
    logic [31:0] expected;
    int cycles;

    for (int index = 0; index < 32; index++)
      cfg_headroom[32 * index +: 32] = $urandom_range(1) ? 32'hFFFF_FFFF : 32'd1 + $urandom_range(4095);

    @(negedge clk);
    freezing = with_freezes;
    @(negedge clk);
    run_start = 1'b1;
    wait_taken();
    run_start = 1'b0;

    for (int index = 0; index < 32; index++) begin
      logic [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      power[index] = '0;
      for (int component = 0; component < 8; component++) begin
        logic signed [15:0] value;
        logic signed [31:0] square;
        value = word[16 * component +: 16];
        square = value * value;
        power[index] += 34'(square);
      end
      expected[index] = {4'd0, power[index]} > {cfg_headroom[32 * index +: 32], 6'd0};
      wn_valid = 1'b1;
      wn_pol = index[4];
      wn_port = index[3:0];
      wn_data = word;
      wait_taken();
      wn_valid = 1'b0;
      repeat ($urandom_range(3)) @(negedge clk);
    end

    for (int pol = 0; pol < 2; pol++) begin
      repeat (8) @(negedge clk);
      scale_request = 1'b1;
      scale_pol = pol[0];
      wait_taken();
      scale_request = 1'b0;
      cycles = 0;
      while (!(scale_ready && !frozen) && cycles < 2000) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles == 2000) begin
        errors++;
        $error("no scale_ready for polarization %0d", pol);
      end
      @(negedge clk);
    end

    freezing = 1'b0;
    repeat (8) @(negedge clk);
    flags = run_scaled;
    if (flags !== expected) begin
      errors++;
      $error("SCALED %h, expected %h (freezes %0d)", flags, expected, with_freezes);
    end
  endtask

  // frozen cycles met while a scale is written, which the freezes must reach
  int frozen_scales = 0;

  always @(posedge clk)
    if (rst_n && frozen && u_dut.product_valid_q && u_dut.product_tag_q.scale)
      frozen_scales++;

  logic [31:0] plain;
  logic [31:0] with_freezes;

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int pass = 0; pass < 8; pass++) begin
      run(1'b0, plain);
      run(1'b1, with_freezes);
    end

    if (frozen_scales == 0) begin
      errors++;
      $error("no freeze met a scale write");
    end
    $display("frozen cycles at a scale write: %0d", frozen_scales);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $error("watchdog");
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
