module pre_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic        wo_valid,
  output logic [31:0] wo_data,
  output logic        wo_last,
  input  logic        wo_ready,
  output logic        stall_req,
  output logic        out_done
);

  localparam int DEPTH = 8;
  localparam logic [3:0] STALL_HIGH = 4'd5;

  logic [3:0] count_q;
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [32:0] entry [DEPTH];
  logic       pop;
  logic       accept;

  assign accept = wo_valid & wo_ready;
  assign pop = count_q != 4'd0 && (!wo_valid || wo_ready);

  // the engine stops pushing three edges after the count reaches STALL_HIGH, so at most two more words arrive
  assign stall_req = count_q >= STALL_HIGH;

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [32:0] value_q;

    cg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_q == 3'(index)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= {push_last, push_data};
    end

    assign entry[index] = value_q;
  end

  // pointers
  logic pointer_clk;

  cg_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      write_q <= 3'd0;
      read_q <= 3'd0;
    end else begin
      count_q <= count_q + 4'(push) - 4'(pop);
      if (push)
        write_q <= write_q + 3'd1;
      if (pop)
        read_q <= read_q + 3'd1;
    end
  end

  // output register
  logic valid_clk;
  logic data_clk;

  cg_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (pop | accept | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // the pin's own reset clears the output at the first edge of a core reset
  always_ff @(posedge valid_clk) begin
    if (!port_rst_n) begin
      wo_valid <= 1'b0;
      wo_last <= 1'b0;
    end else if (pop) begin
      wo_valid <= 1'b1;
      wo_last <= entry[read_q][32];
    end else begin
      wo_valid <= 1'b0;
      wo_last <= 1'b0;
    end
  end

  cg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n)
      wo_data <= 32'd0;
    else
      wo_data <= entry[read_q][31:0];
  end

  // end of run
  logic done_clk;

  cg_clock_gate u_done_gate (
    .clk         (clk),
    .enable      ((accept & wo_last) | out_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!rst_n)
      out_done <= 1'b0;
    else
      out_done <= accept & wo_last;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push && count_q == 4'(DEPTH)))
    else $error("output FIFO overflow");

endmodule
