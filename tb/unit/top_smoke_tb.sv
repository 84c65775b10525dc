module top_smoke_tb;

  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] NSB = 12'h00C;
  localparam logic [11:0] MUTE = 12'h010;
  localparam logic [11:0] LOAD_TABLE = 12'h018;
  localparam logic [11:0] LOAD_START = 12'h01C;
  localparam logic [11:0] LOAD_COUNT = 12'h020;
  localparam logic [11:0] ROW_CYCLES = 12'h02C;
  localparam logic [11:0] SOLVE_CYCLES = 12'h030;
  localparam logic [11:0] REPROJ_CYCLES = 12'h034;
  localparam int RUN_WORDS = 128;
  localparam int TIMEOUT_CYCLES = 60000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #1 hclk = ~hclk;
  end

  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data = '0;
  logic         wo_valid;
  logic         wo_ready = 1'b0;
  logic [31:0]  wo_data;
  logic         wo_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [159:0] scan_out;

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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // inputs change on falling edges, away from the gated clocks' rising edges
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    do @(posedge hclk); while (!ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (!ahb_hreadyout);
    if (ahb_hresp)
      fail($sformatf("write of %h to %h got an error response", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    do @(posedge hclk); while (!ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge hclk); while (!ahb_hreadyout);
    data = ahb_hrdata;
  endtask

  task automatic wait_done(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while ((status[0] || !status[5]) && polls < TIMEOUT_CYCLES / 4);
    if (status[0] || !status[5])
      fail($sformatf("%s did not complete, STATUS %h", what, status));
  endtask

  // pseudo-random table words, each component within a quarter of full scale
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic load(input logic table_index, input int start, input int count);
    ahb_write(LOAD_TABLE, {31'd0, table_index});
    ahb_write(LOAD_START, start);
    ahb_write(LOAD_COUNT, count);
    ahb_write(COMMAND, 32'd2);
    for (int word = 0; word < count; word++) begin
      @(negedge clk);
      ld_valid = 1'b1;
      for (int i = 0; i < 8; i++) begin
        random_state = next_random(random_state);
        ld_data[16*i +: 16] = {{3{random_state[12]}}, random_state[12:0]};
      end
      do @(posedge clk); while (!ld_ready);
    end
    @(negedge clk);
    ld_valid = 1'b0;
    wait_done($sformatf("load of %0d words at %0d", count, start));
  endtask

  // output stream, with wo_ready low about a quarter of the time
  int words = 0;
  int last_words = 0;
  logic [31:0] ready_state = 32'h1F123BB5;

  always @(negedge clk) begin
    ready_state = next_random(ready_state);
    wo_ready = rst_n && ready_state[1:0] != 2'd0;
  end

  always @(posedge clk) begin
    if (rst_n && wo_valid && wo_ready) begin
      words <= words + 1;
      if (wo_last)
        last_words <= last_words + 1;
      if ($isunknown(wo_data) || wo_last !== (words == RUN_WORDS - 1))
        fail($sformatf("output word %0d: data %h, last %b", words, wo_data, wo_last));
    end
  end

  int cycles = 0;
  int stalled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (dut.frozen === 1'b1)
      stalled <= stalled + 1;
    if (cycles == TIMEOUT_CYCLES) begin
      $error("time-out after %0d cycles, %0d words out", cycles, words);
      $fatal(1, "top smoke: FAIL");
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] row_cycles;
    logic [31:0] solve_cycles;
    logic [31:0] reproj_cycles;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);

    ahb_write(NSB, 32'd1);
    ahb_write(MUTE, 32'h0081_0400);

    // steering group 0, then the weights of subband 0 of both polarizations
    load(1'b0, 0, 192);
    load(1'b1, 0, 16);
    load(1'b1, 512, 16);

    ahb_write(COMMAND, 32'd1);
    wait_done("run");
    ahb_read(ROW_CYCLES, row_cycles);
    ahb_read(SOLVE_CYCLES, solve_cycles);
    ahb_read(REPROJ_CYCLES, reproj_cycles);
    ahb_read(STATUS, value);

    if (words != RUN_WORDS || last_words != 1)
      fail($sformatf("%0d words with %0d last flags, %0d expected", words, last_words, RUN_WORDS));
    if (value[1] || value[2])
      fail($sformatf("STATUS %h after the run", value));
    $display("top smoke: %0d words, ROW_CYCLES %0d, SOLVE_CYCLES %0d, REPROJ_CYCLES %0d, %0d cycles, %0d frozen, %0d errors",
             words, row_cycles, solve_cycles, reproj_cycles, cycles, stalled, errors);
    if (errors != 0)
      $fatal(1, "top smoke: FAIL");
    $display("top smoke: PASS");
    $finish;
  end

endmodule
