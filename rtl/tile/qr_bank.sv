module qr_bank #(
  parameter int         W         = 1,
  parameter bit         HAS_RESET = 1'b0,
  parameter logic [W-1:0] RESET   = '0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic gated_clk;

  cg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        q <= RESET;
      else
        q <= d;
    end
  end
  else begin : g_plain
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
