// the design's assertions hold once a reset has reached every register; from a random start the
// registered unit resets are live for the first edges, so the assertions wait for the core reset
// to have been low for four cycles
module assert_window (
  input logic clk,
  input logic rst_n
);
  int unsigned reset_cycles = 0;
  bit armed = 1'b0;

  initial $assertoff(0, pre_top_tb.dut);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_cycles < 4)
        reset_cycles <= reset_cycles + 1;
    end else if (!armed && reset_cycles >= 4) begin
      armed <= 1'b1;
      $asserton(0, pre_top_tb.dut);
    end
  end
endmodule

bind pre_top_tb assert_window u_assert_window (.clk(clk), .rst_n(rst_n));
