module pre_regs_field #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             hclk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  cg_clock_gate u_gate (
    .clk         (hclk),
    .enable      (write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the gate holds the value between writes
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= data;
    end
  end

endmodule
