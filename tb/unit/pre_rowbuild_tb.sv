module pre_rowbuild_tb;

  localparam int SRAM_WORDS = 2560;
  localparam int ROW_BITS = 720;
  localparam int PAUSE = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic frozen = 1'b0;
  logic run_start = 1'b0;
  logic [5:0] cfg_nsb = '0;
  logic [31:0] cfg_mute = '0;
  logic row_ready = 1'b0;

  logic rb_req_valid;
  logic rb_req_we;
  logic [3:0] rb_req_sram;
  logic [7:0] rb_req_addr;
  logic [127:0] rb_req_wdata;
  logic row_valid;
  logic row_first;
  logic row_last;
  logic [16*36-1:0] row_x;
  logic [4*36-1:0] row_t;

  logic load_valid = 1'b0;
  logic [3:0] load_sram = '0;
  logic [7:0] load_addr = '0;
  logic [127:0] load_data = '0;
  logic [10*128-1:0] rd_out_all;

  always #1 clk = ~clk;

  pre_rowbuild dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .frozen     (frozen),
    .run_start  (run_start),
    .cfg_nsb    (cfg_nsb),
    .cfg_mute   (cfg_mute),
    .req_valid  (rb_req_valid),
    .req_we     (rb_req_we),
    .req_sram   (rb_req_sram),
    .req_addr   (rb_req_addr),
    .req_wdata  (rb_req_wdata),
    .rd_out_all (rd_out_all),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_x      (row_x),
    .row_t      (row_t)
  );

  // the ten SRAMs, requester 0 the row builder and requester 1 this testbench's loader
  for (genvar i = 0; i < 10; i++) begin : g_sram
    pre_sram #(.REQUESTERS(2)) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .frozen    (frozen),
      .req_hit   ({load_valid && load_sram == 4'(i), rb_req_valid && rb_req_sram == 4'(i)}),
      .req_we    ({1'b1, rb_req_we}),
      .req_addr  ({load_addr, rb_req_addr}),
      .req_wdata ({load_data, rb_req_wdata}),
      .rd_out    (rd_out_all[128*i +: 128])
    );

    always @(posedge clk) begin
      if (rst_n && frozen && u_sram.ce) begin
        $error("SRAM %0d enabled at a frozen edge", i);
      end
    end
  end

  // vectors
  localparam string VECTORS [3] = '{"tests/cases/rowbuild/sram.hex", "tests/cases/rowbuild/rows.hex",
                                     "tests/cases/rowbuild/mute.hex"};
  logic [127:0] sram_image [SRAM_WORDS];
  logic [ROW_BITS-1:0] expected_rows [2*32*48];
  logic [31:0] mute_word [1];

  // run settings
  int nsb = 3;
  int paced = 0;
  int random_ready = 0;
  int freeze = 0;
  int seed = 1;
  int errors = 0;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // hub: takes a row and checks it against the model
  int taken = 0;
  int pol = 0;
  int subband = 0;
  int direction = 0;
  int since_take = 0;
  int hub_wait = 0;
  logic last_was_last = 1'b0;
  int bubbles = 0;
  logic [ROW_BITS-1:0] expected;

  always @(posedge clk) begin
    if (rst_n && !frozen) begin
      since_take <= since_take + 1;
      if (hub_wait > 0)
        hub_wait <= hub_wait - 1;
      if (row_valid && row_ready) begin
        expected = expected_rows[(32 * pol + subband) * 48 + direction];
        if ({row_t, row_x} !== expected || row_first !== (direction == 0) || row_last !== (direction == 47)) begin
          errors <= errors + 1;
          $error("row %0d (polarization %0d, subband %0d, direction %0d) differs: first %b last %b",
                 taken, pol, subband, direction, row_first, row_last);
        end
        // with the hub never waiting on the builder, every row follows the last by exactly its gap
        if (taken > 0 && !random_ready) begin
          if (since_take + 1 != (paced && last_was_last ? PAUSE + 1 : 64)) begin
            bubbles <= bubbles + 1;
            $error("row %0d taken %0d unfrozen cycles after the one before", taken, since_take + 1);
          end
        end
        last_was_last <= direction == 47;
        since_take <= 0;
        hub_wait <= direction == 47 ? PAUSE : 63;
        taken <= taken + 1;
        if (direction == 47) begin
          direction <= 0;
          if (subband == nsb - 1) begin
            subband <= 0;
            pol <= pol + 1;
          end else begin
            subband <= subband + 1;
          end
        end else begin
          direction <= direction + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    random_state <= next_random(random_state);
    if (!rst_n)
      row_ready <= 1'b0;
    else if (random_ready)
      row_ready <= random_state[3:0] < 4'd7;
    else if (paced)
      row_ready <= !frozen ? (hub_wait <= 1 && !(row_valid && row_ready)) : row_ready;
    else
      row_ready <= 1'b1;
  end

  // freeze 1: bursts of up to 16 cycles and single cycles at random
  // freeze 2: in each row one freeze of 1 to 4 cycles, at phase k of the k-th row taken modulo 64,
  // so that over 64 rows a freeze meets every read slot
  logic run_active = 1'b0;
  int burst = 0;
  int swept_row = -1;

  always @(posedge clk) begin
    if (!rst_n || freeze == 0 || !run_active) begin
      frozen <= 1'b0;
      burst <= 0;
    end else if (burst > 0) begin
      frozen <= 1'b1;
      burst <= burst - 1;
    end else if (freeze == 2) begin
      if (!frozen && dut.issuing_q && dut.phase_q == 6'(taken) && swept_row != taken) begin
        frozen <= 1'b1;
        burst <= (taken / 64) % 4;
        swept_row <= taken;
      end else begin
        frozen <= 1'b0;
      end
    end else if (random_state[31:27] == 5'd0) begin
      frozen <= 1'b1;
      burst <= int'(random_state[23:20]);
    end else begin
      frozen <= random_state[26:24] == 3'd0;
    end
  end

  // coverage of the freezes: every phase of a row, and data landing in each skid register
  logic [63:0] frozen_phases = '0;
  int steer_skids = 0;
  int weight_skids = 0;

  always @(posedge clk) begin
    if (rst_n && frozen) begin
      if (dut.issuing_q)
        frozen_phases[dut.phase_q] <= 1'b1;
      if (dut.u_steer_capture.issued)
        steer_skids <= steer_skids + 1;
      if (dut.u_weight_capture.issued)
        weight_skids <= weight_skids + 1;
    end
  end

  int cycles = 0;

  // stimulus changes on the falling edge, so that no simulator orders it against the gated clocks
  initial begin
    if (!$value$plusargs("nsb=%d", nsb))
      nsb = 3;
    if (!$value$plusargs("paced=%d", paced))
      paced = 0;
    if (!$value$plusargs("random_ready=%d", random_ready))
      random_ready = 0;
    if (!$value$plusargs("freeze=%d", freeze))
      freeze = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ seed;
    foreach (VECTORS[i]) begin
      int file;
      file = $fopen(VECTORS[i], "r");
      if (file == 0)
        $fatal(1, "cannot open %s", VECTORS[i]);
      $fclose(file);
    end
    $readmemh(VECTORS[0], sram_image);
    $readmemh(VECTORS[1], expected_rows);
    $readmemh(VECTORS[2], mute_word);
    if ($isunknown(sram_image[SRAM_WORDS-1]) || $isunknown(expected_rows[2*32*48-1]) || expected_rows[2*32*48-1] == '0)
      $fatal(1, "the vectors under tests/cases/rowbuild are short");

    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    for (int f = 0; f < SRAM_WORDS; f++) begin
      @(negedge clk);
      load_valid = 1'b1;
      load_sram = 4'(f / 256);
      load_addr = 8'(f % 256);
      load_data = sram_image[f];
    end
    @(negedge clk);
    load_valid = 1'b0;
    cfg_nsb = 6'(nsb);
    cfg_mute = mute_word[0];
    repeat (4) @(negedge clk);
    run_start = 1'b1;
    run_active = 1'b1;
    @(negedge clk);
    run_start = 1'b0;

    while (taken < 2 * 48 * nsb && cycles < 2 * 48 * nsb * 64 * 8 + PAUSE * 2 * nsb * 4) begin
      @(posedge clk);
      cycles++;
    end
    repeat (200) @(negedge clk);
    run_active = 1'b0;

    if (taken != 2 * 48 * nsb) begin
      $error("%0d rows taken of %0d", taken, 2 * 48 * nsb);
      errors++;
    end
    if (row_valid) begin
      $error("a row is offered after the last one");
      errors++;
    end
    if (freeze != 0 && (frozen_phases != '1 || steer_skids == 0 || weight_skids == 0)) begin
      $error("the freezes missed row phases %h or a skid register", ~frozen_phases);
      errors++;
    end
    $display("rowbuild: NSB %0d, paced %0d, random ready %0d, freeze %0d, seed %0d: %0d rows, %0d cycles, %0d errors, %0d bubbles, %0d and %0d reads through the skid registers",
             nsb, paced, random_ready, freeze, seed, taken, cycles, errors, bubbles, steer_skids, weight_skids);
    if (errors != 0 || bubbles != 0)
      $fatal(1, "rowbuild: FAIL");
    $display("rowbuild: PASS");
    $finish;
  end

endmodule
