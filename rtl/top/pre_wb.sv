module pre_wb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frozen,
  input  logic         run_start,
  input  logic [5:0]   cfg_nsb,
  input  logic         hub_valid,
  input  logic [3:0]   hub_port,
  input  logic [127:0] hub_data,
  output logic         req_valid,
  output logic         req_we,
  output logic [3:0]   req_sram,
  output logic [7:0]   req_addr,
  output logic [127:0] req_wdata,
  output logic         wn_valid,
  output logic         wn_pol,
  output logic [3:0]   wn_port,
  output logic [127:0] wn_data,
  output logic [1:0]   pol_done
);

  // position in the run, counted in words since every solve returns 16
  logic       control_clk;
  logic [3:0] word_count_q;
  logic [4:0] subband_q;
  logic       pol_q;
  logic       valid_q;
  logic       last_q;
  logic       solve_end;
  logic       pol_end;

  assign solve_end = word_count_q == 4'd15;
  assign pol_end = solve_end && {1'b0, subband_q} == cfg_nsb - 6'd1;

  cg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (((run_start | hub_valid | valid_q | (|pol_done)) & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      word_count_q <= '0;
      subband_q <= '0;
      pol_q <= 1'b0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      pol_done <= '0;
    end else begin
      valid_q <= hub_valid;
      last_q <= hub_valid & pol_end;
      pol_done[0] <= valid_q & last_q & ~wn_pol;
      pol_done[1] <= valid_q & last_q & wn_pol;

      if (run_start) begin
        word_count_q <= '0;
        subband_q <= '0;
        pol_q <= 1'b0;
      end else if (hub_valid) begin
        word_count_q <= word_count_q + 4'd1;
        if (pol_end) begin
          subband_q <= '0;
          pol_q <= 1'b1;
        end else if (solve_end) begin
          subband_q <= subband_q + 5'd1;
        end
      end
    end
  end

  // the word goes to W(2p + s mod 2) at address 16 (s div 2) + port
  logic word_clk;

  cg_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((hub_valid & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wn_data <= hub_data;
  end

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      wn_port <= '0;
      wn_pol <= 1'b0;
      req_sram <= '0;
      req_addr <= '0;
    end else begin
      wn_port <= hub_port;
      wn_pol <= pol_q;
      req_sram <= 4'd6 + {2'b00, pol_q, subband_q[0]};
      req_addr <= {subband_q[4:1], hub_port};
    end
  end

  assign wn_valid = valid_q;
  assign req_valid = valid_q;
  assign req_we = 1'b1;
  assign req_wdata = wn_data;

endmodule
