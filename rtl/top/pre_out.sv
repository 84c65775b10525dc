module pre_out (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              frozen,
  input  logic              run_start,
  input  logic [5:0]        cfg_nsb,
  input  logic [1:0]        pol_done,
  output logic              rd_req_valid,
  output logic              rd_req_we,
  output logic [3:0]        rd_req_sram,
  output logic [7:0]        rd_req_addr,
  output logic [127:0]      rd_req_wdata,
  input  logic [10*128-1:0] rd_out_all,
  output logic              wo_valid,
  output logic [31:0]       wo_data,
  output logic              wo_last,
  input  logic              wo_ready,
  output logic              stall_req,
  output logic              out_done,
  output logic              scale_request,
  output logic              scale_pol,
  input  logic              scale_ready,
  output logic              raw_valid,
  output logic [3:0]        raw_port,
  output logic [31:0]       raw_data,
  output logic              raw_end,
  input  logic              scaled_valid,
  input  logic [31:0]       scaled_data,
  input  logic              scaled_end
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SOLVES,
    WAIT_SCALES,
    STREAM,
    DRAIN
  } phase_t;

  phase_t     phase_q;
  logic       pol_q;
  logic [1:0] solved_q;
  logic [4:0] fetch_subband_q;
  logic [3:0] fetch_port_q;
  logic       fetch_left_q;
  logic [4:0] emit_subband_q;
  logic [3:0] emit_port_q;
  logic [1:0] emit_layer_q;
  logic       hold_ready_q;
  logic       in_flight_q;
  logic [4:0] pace_q;

  logic [4:0] last_subband;
  logic       streaming;
  logic       tick;
  logic       hold_free;
  logic       fetch;
  logic       fetch_last;
  logic       emit_last;

  assign last_subband = 5'(cfg_nsb - 6'd1);
  assign streaming = phase_q == STREAM;

  // polarization 0 leaves at one word every 32 cycles, polarization 1 at one a cycle
  assign tick = streaming && hold_ready_q && (pol_q || pace_q == 5'd31);
  assign emit_last = emit_subband_q == last_subband && emit_port_q == 4'd15 && emit_layer_q == 2'd3;

  // the next word may be read once the holding register is not needed after the next edge.
  // At one word a cycle that holds while layer 2 leaves, which avoids a bubble.
  assign hold_free = !hold_ready_q
                  || (tick && (emit_layer_q == 2'd3 || (pol_q && emit_layer_q == 2'd2)));
  assign fetch = streaming && fetch_left_q && !in_flight_q && hold_free;
  assign fetch_last = fetch_subband_q == last_subband && fetch_port_q == 4'd15;

  assign scale_request = phase_q == WAIT_SOLVES && (solved_q[pol_q] || pol_done[pol_q]);
  assign scale_pol = pol_q;

  // sequence
  logic control_clk;

  cg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~frozen | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      pol_q <= 1'b0;
      solved_q <= 2'b00;
    end else if (run_start) begin
      phase_q <= WAIT_SOLVES;
      pol_q <= 1'b0;
      solved_q <= 2'b00;
    end else begin
      solved_q <= solved_q | pol_done;
      case (phase_q)
        WAIT_SOLVES:
          if (scale_request)
            phase_q <= WAIT_SCALES;
        WAIT_SCALES:
          if (scale_ready)
            phase_q <= STREAM;
        STREAM:
          if (tick && emit_last)
            phase_q <= pol_q ? IDLE : DRAIN;
        DRAIN:
          // polarization 1 waits until the last word of polarization 0 is in the FIFO
          if (scaled_valid && scaled_end) begin
            phase_q <= WAIT_SOLVES;
            pol_q <= 1'b1;
          end
        default:
          phase_q <= phase_q;
      endcase
    end
  end

  // reads and emission
  always_ff @(posedge control_clk) begin
    if (!rst_n || !streaming) begin
      fetch_subband_q <= 5'd0;
      fetch_port_q <= 4'd0;
      fetch_left_q <= 1'b1;
      emit_subband_q <= 5'd0;
      emit_port_q <= 4'd0;
      emit_layer_q <= 2'd0;
      hold_ready_q <= 1'b0;
      in_flight_q <= 1'b0;
      pace_q <= 5'd0;
    end else begin
      if (fetch) begin
        fetch_port_q <= fetch_port_q + 4'd1;
        if (fetch_port_q == 4'd15)
          fetch_subband_q <= fetch_subband_q + 5'd1;
        if (fetch_last)
          fetch_left_q <= 1'b0;
      end
      if (tick) begin
        emit_layer_q <= emit_layer_q + 2'd1;
        if (emit_layer_q == 2'd3)
          emit_port_q <= emit_port_q + 4'd1;
        if (emit_layer_q == 2'd3 && emit_port_q == 4'd15)
          emit_subband_q <= emit_subband_q + 5'd1;
      end
      hold_ready_q <= in_flight_q || (hold_ready_q && !(tick && emit_layer_q == 2'd3));
      in_flight_q <= fetch;
      pace_q <= pace_q + 5'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      raw_valid <= 1'b0;
    else
      raw_valid <= tick;
  end

  // read request and capture
  logic [127:0] hold;

  assign rd_req_valid = fetch & ~frozen;
  assign rd_req_we = 1'b0;
  assign rd_req_sram = 4'd6 + {2'b00, pol_q, fetch_subband_q[0]};
  assign rd_req_addr = {fetch_subband_q[4:1], fetch_port_q};
  assign rd_req_wdata = '0;

  pre_rdcap u_rdcap (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .frozen     (frozen),
    .read_req   (rd_req_valid),
    .read_sram  (rd_req_sram),
    .rd_out_all (rd_out_all),
    .hold       (hold)
  );

  // word to the rebalancer
  logic raw_clk;

  cg_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      ((tick & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data <= hold[32 * emit_layer_q +: 32];
    raw_port <= emit_port_q;
    raw_end <= emit_last;
  end

  // FIFO and output register on the ungated clock
  pre_out_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en   (scan_en),
    .push      (scaled_valid & ~frozen),
    .push_data (scaled_data),
    .push_last (scaled_end & pol_q),
    .wo_valid  (wo_valid),
    .wo_data   (wo_data),
    .wo_last   (wo_last),
    .wo_ready  (wo_ready),
    .stall_req (stall_req),
    .out_done  (out_done)
  );

endmodule
