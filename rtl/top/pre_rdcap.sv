module pre_rdcap #(
  parameter logic [9:0] SRAMS = '1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frozen,
  input  logic              read_req,
  input  logic [3:0]        read_sram,
  input  logic [10*128-1:0] rd_out_all,
  output logic [127:0]      hold
);

  // reads in flight, only from the SRAMs that SRAMS lists, so that the others leave the select
  logic       track_clk;
  logic [9:0] issued_q;
  logic       issued;
  logic       skid_full_q;

  assign issued = |issued_q;

  cg_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (read_req | issued | skid_full_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (!rst_n)
      skid_full_q <= 1'b0;
    else if (issued & frozen)
      skid_full_q <= 1'b1;
    else if (~frozen)
      skid_full_q <= 1'b0;
  end

  for (genvar i = 0; i < 10; i++) begin : g_issued
    if (SRAMS[i]) begin : g_listed
      always_ff @(posedge track_clk) begin
        if (!rst_n)
          issued_q[i] <= 1'b0;
        else
          issued_q[i] <= read_req & ~frozen & (read_sram == 4'(i));
      end
    end else begin : g_unlisted
      assign issued_q[i] = 1'b0;
    end
  end

  // read data of the SRAM read at the last edge
  logic [127:0] read_data;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < 10; i++)
      read_data = read_data | ({128{issued_q[i]}} & rd_out_all[128*i +: 128]);
  end

  // skid register for data that lands at a frozen edge
  logic         skid_clk;
  logic [127:0] skid_q;

  cg_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((issued & frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= read_data;
  end

  // the holding register moves only at unfrozen edges, so a frozen reader keeps its word
  logic hold_clk;

  cg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (((issued | skid_full_q) & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n)
      hold <= '0;
    else if (skid_full_q)
      hold <= skid_q;
    else
      hold <= read_data;
  end

  skid_then_read : assert property (@(posedge clk) disable iff (!rst_n) !(issued & skid_full_q))
    else $error("a read landed while the skid register was full");

endmodule
