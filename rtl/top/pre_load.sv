module pre_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         frozen,
  input  logic         fabric_reset,

  input  logic         cmd_load,
  input  logic         cfg_load_table,
  input  logic [10:0]  cfg_load_start,
  input  logic [11:0]  cfg_load_count,

  input  logic         ld_valid,
  input  logic [127:0] ld_data,
  output logic         ld_ready,

  output logic         load_active,
  output logic         load_done,

  output logic         wr_valid,
  output logic [3:0]   wr_sram,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data
);

  logic        weights;
  logic [10:0] word;
  logic [11:0] remaining;
  logic        open;
  logic        pending;
  logic        pending_last;
  logic        take;
  logic        issue;

  // the pin's own reset closes the port at the first edge of a core reset, one edge
  // before the rest of the unit sees it
  logic port_reset;

  always_ff @(posedge clk) begin
    port_reset <= !port_rst_n;
  end

  // paused while frozen and in fabric reset
  assign ld_ready = open & !frozen & !fabric_reset & !port_reset;
  assign take = ld_valid & ld_ready;
  assign issue = pending & !frozen;
  assign wr_valid = issue;

  // control
  logic control_clk;

  cg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (cmd_load | open | pending | load_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      load_done    <= 1'b0;
      open         <= 1'b0;
      pending      <= 1'b0;
      pending_last <= 1'b0;
      weights      <= 1'b0;
      word         <= 11'd0;
      remaining    <= 12'd0;
      wr_sram      <= 4'd0;
      wr_addr      <= 8'd0;
    end else begin
      load_done <= issue & pending_last;

      if (cmd_load) begin
        load_active <= 1'b1;
        open        <= 1'b1;
        weights     <= cfg_load_table;
        word        <= cfg_load_start;
        remaining   <= cfg_load_count;
      end else if (issue & pending_last) begin
        load_active <= 1'b0;
      end

      // word f to S(f div 256) or W(f div 256)
      if (take) begin
        pending      <= 1'b1;
        pending_last <= remaining == 12'd1;
        open         <= remaining != 12'd1;
        word         <= word + 11'd1;
        remaining    <= remaining - 12'd1;
        wr_sram      <= weights ? 4'd6 + {2'b00, word[9:8]} : {1'b0, word[10:8]};
        wr_addr      <= word[7:0];
      end else if (issue) begin
        pending <= 1'b0;
      end
    end
  end

  // beat data
  logic data_clk;

  cg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= ld_data;
  end

endmodule
