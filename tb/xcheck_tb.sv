module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data = '0;
  logic         wo_valid;
  logic         wo_ready = 1'b1;
  logic [31:0]  wo_data;
  logic         wo_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [239:0] scan_out;

  pre_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .wo_valid      (wo_valid),
    .wo_ready      (wo_ready),
    .wo_data       (wo_data),
    .wo_last       (wo_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (240'd0),
    .scan_out      (scan_out)
  );

  int failures = 0;
  int core_edges = 0;
  int fabric_edges = 0;
  bit core_out = 0;
  bit fabric_out = 0;

  always #0.5 clk = ~clk;

  // the units' registered resets are unknown for their first edges, so the design's assertions wait
  // until the core reset has been low for four edges
  initial $assertoff;
  always @(posedge clk) if (core_edges == 4) $asserton;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  task automatic report(string message);
    failures++;
    $error("%0.1f ns: %s", $realtime, message);
  endtask

  // both resets from time zero at their minimum length, released at a falling edge
  always @(negedge clk) if (core_edges == RESET_CYCLES) rst_n <= 1'b1;
  always @(negedge hclk) if (fabric_edges == RESET_CYCLES) hresetn <= 1'b1;

  always @(posedge clk) begin
    if (core_edges >= 1 && !core_out) begin
      if (ld_ready !== 1'b0) report($sformatf("ld_ready is %b in reset", ld_ready));
      if (wo_valid !== 1'b0) report($sformatf("wo_valid is %b in reset", wo_valid));
    end
    if (core_out) begin
      if ($isunknown(ld_ready)) report("ld_ready is unknown");
      if ($isunknown(wo_valid)) report("wo_valid is unknown");
      if ($isunknown(wo_last)) report("wo_last is unknown");
    end
    if (rst_n === 1'b0) core_edges++;
    else core_out = 1;
  end

  always @(posedge hclk) begin
    if (fabric_edges >= 1 && !fabric_out) begin
      if (ahb_hreadyout !== 1'b1) report($sformatf("hreadyout is %b in reset", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) report($sformatf("hresp is %b in reset", ahb_hresp));
    end
    if (fabric_out) begin
      if ($isunknown(ahb_hreadyout)) report("hreadyout is unknown");
      if ($isunknown(ahb_hresp)) report("hresp is unknown");
      if ($isunknown(irq)) report("irq is unknown");
    end
    if (hresetn === 1'b0) fabric_edges++;
    else fabric_out = 1;
  end

  // single transfers, driven at the falling edge
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    rdata = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] data;
    wait (core_out && fabric_out);
    repeat (40) @(posedge hclk);
    transfer(0, 12'h000, 0, data);
    if (data !== 32'h50524531) report($sformatf("ID reads %08h", data));
    transfer(0, 12'h008, 0, data);
    if ($isunknown(data)) report($sformatf("STATUS reads %08h", data));
    transfer(1, 12'h028, 32'h3, data);
    transfer(1, 12'h018, 32'h0, data);
    transfer(1, 12'h01C, 32'd1534, data);
    transfer(1, 12'h020, 32'd2, data);
    transfer(1, 12'h004, 32'h2, data);
    @(negedge clk);
    ld_valid <= 1'b1;
    ld_data <= {4{32'h1234ABCD}};
    repeat (CHECK_CYCLES) @(posedge clk);
    ld_valid <= 1'b0;
    transfer(0, 12'h008, 0, data);
    if (data[5:0] !== 6'b100000) report($sformatf("STATUS reads %08h after a two-word load", data));
    transfer(1, 12'h004, 32'h3, data);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (irq !== 1'b1) report($sformatf("irq is %b with DONE and REFUSED pending", irq));
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #5000;
    report("watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
