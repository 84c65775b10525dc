module pre_sram #(
  parameter int REQUESTERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          frozen,
  input  logic [REQUESTERS-1:0]         req_hit,
  input  logic [REQUESTERS-1:0]         req_we,
  input  logic [8*REQUESTERS-1:0]       req_addr,
  input  logic [128*REQUESTERS-1:0]     req_wdata,
  output logic [127:0]                  rd_out
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  // requests are one-hot, so an and-or select is enough
  always_comb begin
    we = 1'b0;
    addr = '0;
    wdata = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      we = we | (req_hit[k] & req_we[k]);
      addr = addr | ({8{req_hit[k]}} & req_addr[8*k +: 8]);
      wdata = wdata | ({128{req_hit[k]}} & req_wdata[128*k +: 128]);
    end
  end

  // a requester holds its request through frozen cycles, and nothing may reach the macro in reset
  assign ce = (|req_hit) & ~frozen & rst_n;

  fakeram_256x128 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  request_collision : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(req_hit))
    else $error("two requests on one SRAM in one cycle");

endmodule
