module array_tb;

  localparam int SOLVES = 6;
  localparam int ROWS   = 48;
  localparam int PORTS  = 16;
  localparam int WATCHDOG = 200000;

  logic clk;
  logic rst_n;
  logic tile_rst_n;
  logic scan_en;
  logic stall_q;
  logic frozen;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // array under test: the hub and eight tiles, wired as the top wires them
  logic [16:0]      reg_diag;
  logic             row_valid;
  logic             row_ready;
  logic             row_first;
  logic             row_last;
  logic [16*36-1:0] row_x;
  logic [4*36-1:0]  row_t;
  logic             wn_valid;
  logic [3:0]       wn_port;
  logic [127:0]     wn_data;
  logic             solve_done;
  logic             rf_valid;
  logic [11:0]      rf_tag;
  logic [35:0]      rf_data;
  logic             bc_valid;
  logic [11:0]      bc_tag;
  logic [41:0]      bc_data;
  logic [7:0]       po_valid;
  logic [8*14-1:0]  po_tag;
  logic [8*42-1:0]  po_data;
  logic [8*16-1:0]  scan_out;

  pre_hub u_hub (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .frozen     (frozen),
    .reg_diag   (reg_diag),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_x      (row_x),
    .row_t      (row_t),
    .wn_valid   (wn_valid),
    .wn_port    (wn_port),
    .wn_data    (wn_data),
    .solve_done (solve_done),
    .rf_valid   (rf_valid),
    .rf_tag     (rf_tag),
    .rf_data    (rf_data),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .bc_data    (bc_data),
    .po_valid   (po_valid),
    .po_tag     (po_tag),
    .po_data    (po_data)
  );

  qr_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd0),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[0]),
    .po_tag   (po_tag[0 +: 14]),
    .po_data  (po_data[0 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[0 +: 16])
  );

  qr_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd1),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[1]),
    .po_tag   (po_tag[14 +: 14]),
    .po_data  (po_data[42 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[16 +: 16])
  );

  qr_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd2),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[2]),
    .po_tag   (po_tag[28 +: 14]),
    .po_data  (po_data[84 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[32 +: 16])
  );

  qr_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd3),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[3]),
    .po_tag   (po_tag[42 +: 14]),
    .po_data  (po_data[126 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[48 +: 16])
  );

  qr_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd4),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[4]),
    .po_tag   (po_tag[56 +: 14]),
    .po_data  (po_data[168 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[64 +: 16])
  );

  qr_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd5),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[5]),
    .po_tag   (po_tag[70 +: 14]),
    .po_data  (po_data[210 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[80 +: 16])
  );

  qr_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd6),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[6]),
    .po_tag   (po_tag[84 +: 14]),
    .po_data  (po_data[252 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[96 +: 16])
  );

  qr_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd7),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[7]),
    .po_tag   (po_tag[98 +: 14]),
    .po_data  (po_data[294 +: 42]),
    .scan_en  (scan_en),
    .scan_in  (16'd0),
    .scan_out (scan_out[112 +: 16])
  );

  // vectors
  logic [719:0] rows   [SOLVES * ROWS];
  logic [127:0] expected [SOLVES * PORTS];
  logic [16:0]  diag   [SOLVES];

  initial begin
    $readmemh("tests/cases/array/rows.hex", rows);
    $readmemh("tests/cases/array/expected.hex", expected);
    $readmemh("tests/cases/array/config.hex", diag);
  end

  // stall register with its matched copy, as the sequencer drives them
  int stall_percent;
  int seed;
  int burst;

  initial begin
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      burst <= 0;
    end
    else if (burst > 0) begin
      burst <= burst - 1;
      stall_q <= 1'b1;
    end
    else if (stall_percent > 0 && int'($urandom_range(99)) < stall_percent) begin
      burst <= int'($urandom_range(7));
      stall_q <= 1'b1;
    end
    else begin
      stall_q <= 1'b0;
    end
    frozen <= stall_q;
    tile_rst_n <= rst_n;
  end

  // row builder: each row stays offered until the hub takes it
  int row_index;
  int solve_of_row;

  assign solve_of_row = row_index / ROWS;
  assign row_valid = rst_n && row_index < SOLVES * ROWS;
  assign row_first = row_index % ROWS == 0;
  assign row_last = row_index % ROWS == ROWS - 1;
  assign row_x = rows[row_index < SOLVES * ROWS ? row_index : 0][575:0];
  assign row_t = rows[row_index < SOLVES * ROWS ? row_index : 0][719:576];
  assign reg_diag = diag[solve_of_row < SOLVES ? solve_of_row : SOLVES - 1];

  // figures, counted on every cycle after reset
  longint cycle;
  longint last_take;
  longint first_take [SOLVES];
  int     row_interval;
  int     solve_cycles;
  longint step_seen [16][16];
  int     step_max;
  longint step_sum;
  int     step_count;
  longint last_step15;
  int     backsub_max;

  // results
  int  words;
  int  errors;
  bit  port_seen [SOLVES][PORTS];
  int  done_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      row_index <= 0;
      errors <= 0;
      words <= 0;
      row_interval <= 0;
      solve_cycles <= 0;
      step_max <= 0;
      step_sum <= 0;
      step_count <= 0;
      backsub_max <= 0;
    end
    else begin
      cycle <= cycle + 1;
      if (row_valid && row_ready) begin
        if (row_first)
          first_take[solve_of_row] <= cycle;
        else if (cycle - last_take > row_interval)
          row_interval <= int'(cycle - last_take);
        if (row_first && solve_of_row > 0 && cycle - first_take[solve_of_row - 1] > solve_cycles)
          solve_cycles <= int'(cycle - first_take[solve_of_row - 1]);
        last_take <= cycle;
        row_index <= row_index + 1;
      end

      // rotation beats: kind 3, step in the high field, row id in the low field
      if (!frozen && bc_valid && bc_tag[11:9] == 3'd3) begin
        step_seen[bc_tag[3:0]][bc_tag[7:4]] <= cycle;
        if (bc_tag[7:4] != 4'd0) begin
          if (cycle - step_seen[bc_tag[3:0]][bc_tag[7:4] - 1] > step_max)
            step_max <= int'(cycle - step_seen[bc_tag[3:0]][bc_tag[7:4] - 1]);
          step_sum <= step_sum + (cycle - step_seen[bc_tag[3:0]][bc_tag[7:4] - 1]);
          step_count <= step_count + 1;
        end
        if (bc_tag[7:4] == 4'd15)
          last_step15 <= cycle;
      end

      // a word is taken at every unfrozen edge at which wn_valid is high
      if (wn_valid && !frozen) begin
        if (words / PORTS >= SOLVES) begin
          $display("array_tb: weight word beyond the last solve");
          errors <= errors + 1;
        end
        else begin
          if (port_seen[words / PORTS][wn_port]) begin
            $display("array_tb: solve %0d port %0d came twice", words / PORTS, wn_port);
            errors <= errors + 1;
          end
          port_seen[words / PORTS][wn_port] <= 1'b1;
          if (wn_data !== expected[(words / PORTS) * PORTS + int'(wn_port)]) begin
            $display("array_tb: solve %0d port %0d: %032h, expected %032h", words / PORTS, wn_port, wn_data,
                     expected[(words / PORTS) * PORTS + int'(wn_port)]);
            errors <= errors + 1;
          end
        end
        if (words % PORTS == PORTS - 1 && cycle - last_step15 > backsub_max)
          backsub_max <= int'(cycle - last_step15);
        if ((words % PORTS == PORTS - 1) != solve_done) begin
          $display("array_tb: solve_done %0d with word %0d", solve_done, words);
          errors <= errors + 1;
        end
        words <= words + 1;
      end
      else if (solve_done && !frozen) begin
        $display("array_tb: solve_done without a word");
        errors <= errors + 1;
      end
    end
  end

  int missing;

  initial begin
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    while (words < SOLVES * PORTS && cycle < WATCHDOG)
      @(posedge clk);
    repeat (600) @(posedge clk);
    missing = SOLVES * PORTS - words;
    if (missing != 0)
      $display("array_tb: %0d of %0d weight words after %0d cycles", words, SOLVES * PORTS, cycle);
    if (stall_percent == 0) begin
      $display("FIGURE row_interval %0d", row_interval);
      $display("FIGURE step_latency_max %0d", step_max);
      $display("FIGURE step_latency_mean %0.2f", real'(step_sum) / real'(step_count));
      $display("FIGURE backsub_cycles %0d", backsub_max);
      $display("FIGURE solve_cycles %0d", solve_cycles);
    end
    else begin
      $display("array_tb: stall %0d%%, %0d cycles", stall_percent, cycle);
    end
    if (errors == 0 && missing == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors, %0d words missing)", errors, missing);
    $finish;
  end

endmodule
