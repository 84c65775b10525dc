module pre_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_req,
  output logic        stall_q,
  output logic        frozen,
  input  logic        cmd_run,
  input  logic        out_done,
  output logic        run_start,
  output logic        run_active,
  output logic        run_done,
  input  logic        row_valid,
  input  logic        row_ready,
  input  logic        row_first,
  input  logic        pol1_done,
  output logic [15:0] cnt_row,
  output logic [15:0] cnt_solve,
  output logic [19:0] cnt_reproj
);

  // frozen follows stall_q by one edge, as the tiles' own stall register does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      frozen <= 1'b0;
    end else begin
      stall_q <= stall_req;
      frozen <= stall_q;
    end
  end

  // run control
  logic control_clk;

  cg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (cmd_run | run_start | run_active | run_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // out_done may stay high through frozen cycles, so only its first cycle ends the run
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_active <= 1'b0;
      run_done <= 1'b0;
    end else begin
      run_start <= cmd_run;
      run_done <= out_done & run_active;
      if (cmd_run)
        run_active <= 1'b1;
      else if (out_done)
        run_active <= 1'b0;
    end
  end

  // cycle counters, frozen cycles included
  localparam logic [15:0] SHORT_MAX = '1;
  localparam logic [19:0] LONG_MAX = '1;

  logic        count_clk;
  logic        row_taken;
  logic        solve_end;
  logic [15:0] row_gap_q;
  logic [15:0] solve_length_q;
  logic        solve_open_q;

  assign row_taken = row_valid & row_ready & ~frozen;
  assign solve_end = pol1_done & solve_open_q;

  cg_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (cmd_run | run_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || cmd_run) begin
      row_gap_q <= '0;
      solve_length_q <= '0;
      solve_open_q <= 1'b0;
      cnt_row <= '0;
      cnt_solve <= '0;
      cnt_reproj <= '0;
    end else begin
      if (cnt_reproj != LONG_MAX)
        cnt_reproj <= cnt_reproj + 20'd1;

      if (row_taken)
        row_gap_q <= 16'd1;
      else if (row_gap_q != '0 && row_gap_q != SHORT_MAX)
        row_gap_q <= row_gap_q + 16'd1;
      if (row_taken && !row_first && row_gap_q > cnt_row)
        cnt_row <= row_gap_q;

      if (row_taken && row_first) begin
        solve_length_q <= 16'd1;
        solve_open_q <= 1'b1;
      end else if (solve_end) begin
        solve_open_q <= 1'b0;
      end else if (solve_open_q && solve_length_q != SHORT_MAX) begin
        solve_length_q <= solve_length_q + 16'd1;
      end
      if (((row_taken && row_first) || solve_end) && solve_open_q && solve_length_q > cnt_solve)
        cnt_solve <= solve_length_q;
    end
  end

  run_start_unfrozen : assert property (@(posedge clk) disable iff (!rst_n) run_start |-> !frozen)
    else $error("a run started while the engine was frozen");

endmodule
