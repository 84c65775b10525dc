`timescale 1ps/1ps

module regs_tb;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] COMMAND       = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] NSB           = 12'h00C;
  localparam logic [11:0] MUTE          = 12'h010;
  localparam logic [11:0] REG_DIAG      = 12'h014;
  localparam logic [11:0] LOAD_TABLE    = 12'h018;
  localparam logic [11:0] LOAD_START    = 12'h01C;
  localparam logic [11:0] LOAD_COUNT    = 12'h020;
  localparam logic [11:0] IRQ_STATUS    = 12'h024;
  localparam logic [11:0] IRQ_ENABLE    = 12'h028;
  localparam logic [11:0] ROW_CYCLES    = 12'h02C;
  localparam logic [11:0] SOLVE_CYCLES  = 12'h030;
  localparam logic [11:0] REPROJ_CYCLES = 12'h034;
  localparam logic [11:0] HEADROOM      = 12'h100;

  localparam int BUSY_BIT       = 0;
  localparam int RUN_BIT        = 1;
  localparam int LOAD_BIT       = 2;
  localparam int REFUSED_BIT    = 3;
  localparam int CORE_RESET_BIT = 4;
  localparam int DONE_BIT       = 5;

  // clocks, hclk at an odd phase
  int unsigned hclk_phase_ps = 337;
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #500 clk = ~clk;

  initial begin
    #(hclk_phase_ps);
    forever begin
      hclk = 1'b1;
      #1000;
      hclk = 1'b0;
      #1000;
    end
  end

  // design under test
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          frozen = 1'b0;

  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          irq;

  logic          start_accepted;
  logic          load_accepted;
  logic [5:0]    nsb;
  logic [31:0]   mute;
  logic [16:0]   reg_diag;
  logic          load_table;
  logic [10:0]   load_start;
  logic [11:0]   load_count;
  logic [1023:0] headroom;
  logic          cfg_rst_n;
  logic          busy;
  logic          running;
  logic          loading;
  logic          core_reset;
  logic          done;
  logic [15:0]   row_cycles;
  logic [15:0]   solve_cycles;
  logic [19:0]   reproj_cycles;

  logic          fabric_reset;
  logic          cmd_run;
  logic          cmd_load;
  logic [5:0]    cfg_nsb;
  logic [31:0]   cfg_mute;
  logic [16:0]   cfg_reg_diag;
  logic          cfg_load_table;
  logic [10:0]   cfg_load_start;
  logic [11:0]   cfg_load_count;
  logic [1023:0] cfg_headroom;
  logic          run_active;
  logic          run_done;
  logic          load_active;
  logic          load_done;
  logic [15:0]   cnt_row;
  logic [15:0]   cnt_solve;
  logic [19:0]   cnt_reproj;

  logic          ld_valid = 1'b0;
  logic [127:0]  ld_data = '0;
  logic          ld_ready;
  logic          wr_valid;
  logic [3:0]    wr_sram;
  logic [7:0]    wr_addr;
  logic [127:0]  wr_data;

  pre_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .start_accepted (start_accepted),
    .load_accepted  (load_accepted),
    .nsb            (nsb),
    .mute           (mute),
    .reg_diag       (reg_diag),
    .load_table     (load_table),
    .load_start     (load_start),
    .load_count     (load_count),
    .headroom       (headroom),
    .busy           (busy),
    .running        (running),
    .loading        (loading),
    .core_reset     (core_reset),
    .done           (done),
    .row_cycles     (row_cycles),
    .solve_cycles   (solve_cycles),
    .reproj_cycles  (reproj_cycles)
  );

  pre_cdc u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start_accepted (start_accepted),
    .load_accepted  (load_accepted),
    .nsb            (nsb),
    .mute           (mute),
    .reg_diag       (reg_diag),
    .load_table     (load_table),
    .load_start     (load_start),
    .load_count     (load_count),
    .headroom       (headroom),
    .cfg_rst_n      (cfg_rst_n),
    .busy           (busy),
    .running        (running),
    .loading        (loading),
    .core_reset     (core_reset),
    .done           (done),
    .row_cycles     (row_cycles),
    .solve_cycles   (solve_cycles),
    .reproj_cycles  (reproj_cycles),
    .fabric_reset   (fabric_reset),
    .cmd_run        (cmd_run),
    .cmd_load       (cmd_load),
    .cfg_nsb        (cfg_nsb),
    .cfg_mute       (cfg_mute),
    .cfg_reg_diag   (cfg_reg_diag),
    .cfg_load_table (cfg_load_table),
    .cfg_load_start (cfg_load_start),
    .cfg_load_count (cfg_load_count),
    .cfg_headroom   (cfg_headroom),
    .run_active     (run_active),
    .run_done       (run_done),
    .load_active    (load_active),
    .load_done      (load_done),
    .cnt_row        (cnt_row),
    .cnt_solve      (cnt_solve),
    .cnt_reproj     (cnt_reproj)
  );

  pre_load u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .frozen         (frozen),
    .fabric_reset   (fabric_reset),
    .cmd_load       (cmd_load),
    .cfg_load_table (cfg_load_table),
    .cfg_load_start (cfg_load_start),
    .cfg_load_count (cfg_load_count),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .load_active    (load_active),
    .load_done      (load_done),
    .wr_valid       (wr_valid),
    .wr_sram        (wr_sram),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

  // sequencer model
  int run_length = 200;
  int run_timer = 0;
  int runs_finished = 0;
  logic [15:0] last_row = '0;
  logic [15:0] last_solve = '0;
  logic [19:0] last_reproj = '0;

  initial begin
    run_active = 1'b0;
    run_done = 1'b0;
    cnt_row = '0;
    cnt_solve = '0;
    cnt_reproj = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_done <= 1'b0;
      run_timer <= 0;
      cnt_row <= '0;
      cnt_solve <= '0;
      cnt_reproj <= '0;
    end else begin
      run_done <= 1'b0;
      if (cmd_run) begin
        if (run_active || load_active) begin
          fail("START reached the core while it was busy");
        end
        run_active <= 1'b1;
        run_timer <= run_length;
      end else if (run_active) begin
        run_timer <= run_timer - 1;
        if (run_timer == 2) begin
          run_done <= 1'b1;
          runs_finished <= runs_finished + 1;
          cnt_row <= 16'(runs_finished * 7 + 64);
          cnt_solve <= 16'(runs_finished * 13 + 3446);
          cnt_reproj <= 20'(runs_finished * 101 + 222700);
        end
        if (run_timer == 1) begin
          run_active <= 1'b0;
        end
      end
    end
  end

  // command scoreboard
  typedef struct {
    bit            is_load;
    bit            may_drop;
    logic [5:0]    nsb;
    logic [31:0]   mute;
    logic [16:0]   reg_diag;
    logic          load_table;
    logic [10:0]   load_start;
    logic [11:0]   load_count;
    logic [1023:0] headroom;
  } command_t;

  command_t accepted[$];
  int commands_accepted = 0;
  int commands_started = 0;
  command_t running_command;

  always @(posedge hclk) begin
    if ((start_accepted || load_accepted) && !hresetn) begin
      fail("a command was accepted in fabric reset");
    end
    if (start_accepted || load_accepted) begin
      command_t entry;
      entry.is_load = load_accepted;
      entry.may_drop = 1'b0;
      entry.nsb = nsb;
      entry.mute = mute;
      entry.reg_diag = reg_diag;
      entry.load_table = load_table;
      entry.load_start = load_start;
      entry.load_count = load_count;
      entry.headroom = headroom;
      accepted.push_back(entry);
      commands_accepted++;
    end
  end

  function automatic void mark_droppable();
    foreach (accepted[index]) begin
      accepted[index].may_drop = 1'b1;
    end
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      mark_droppable();
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mark_droppable();
    end else if (cmd_run || cmd_load) begin
      bit found;
      found = 1'b0;
      commands_started++;
      if (cmd_run && cmd_load) begin
        fail("START and LOAD reached the core together");
      end
      while (accepted.size() > 0 && !found) begin
        command_t entry;
        entry = accepted.pop_front();
        if (entry.is_load == cmd_load && entry.nsb == cfg_nsb && entry.mute == cfg_mute && entry.reg_diag == cfg_reg_diag && entry.load_table == cfg_load_table && entry.load_start == cfg_load_start && entry.load_count == cfg_load_count && entry.headroom == cfg_headroom) begin
          found = 1'b1;
          running_command = entry;
        end else if (!entry.may_drop) begin
          fail("a command reached the core with another configuration than it was accepted with");
        end
      end
      if (!found) begin
        fail("a command reached the core that was never accepted");
      end
    end
  end

  // configuration held during a run
  always @(posedge clk) begin
    if (rst_n && run_active && !cmd_run && !cmd_load) begin
      if (cfg_nsb != running_command.nsb || cfg_mute != running_command.mute || cfg_reg_diag != running_command.reg_diag || cfg_headroom != running_command.headroom) begin
        fail("configuration changed during a run");
      end
    end
  end

  // load source
  int valid_percent = 100;
  bit source_on = 1'b1;
  int beat_number = 0;

  function automatic logic [127:0] beat_pattern(input int number);
    logic [31:0] word = 32'(number) * 32'h9E37_79B9;
    return {word ^ 32'hA5A5_0000, ~word, word + 32'd17, 32'(number)};
  endfunction

  initial begin
    forever begin
      bit taken;
      @(posedge clk);
      taken = ld_valid && ld_ready;
      #100;
      if (taken) begin
        beat_number++;
        ld_valid = 1'b0;
      end
      if (!ld_valid && source_on && $urandom_range(99) < valid_percent) begin
        ld_valid = 1'b1;
        ld_data = beat_pattern(beat_number);
      end
    end
  end

  // load checker
  typedef struct {
    logic [3:0]   sram;
    logic [7:0]   address;
    logic [127:0] data;
  } write_t;

  write_t expected_writes[$];
  bit load_open = 1'b0;
  bit load_weights = 1'b0;
  int load_first = 0;
  int load_words = 0;
  int load_taken = 0;
  int words_written = 0;
  bit core_was_reset = 1'b0;
  int fabric_reset_cycles = 0;

  always @(posedge hclk) begin
    fabric_reset_cycles <= hresetn ? 0 : fabric_reset_cycles + 1;
  end

  // outputs are judged from the first reset edge on
  bit core_started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_started && wr_valid) begin
      if (frozen) begin
        fail("SRAM write requested while frozen");
      end
      if (expected_writes.size() == 0) begin
        fail("SRAM write with no beat taken");
      end else begin
        write_t expected;
        expected = expected_writes.pop_front();
        if (wr_sram !== expected.sram || wr_addr !== expected.address || wr_data !== expected.data) begin
          fail($sformatf("load write to SRAM %0d address %0d, expected SRAM %0d address %0d", wr_sram, wr_addr, expected.sram, expected.address));
        end
        words_written++;
      end
    end

    if (core_was_reset && (ld_ready !== 1'b0 || wr_valid !== 1'b0)) begin
      fail("ld_ready or a write request in core reset");
    end
    if (fabric_reset_cycles >= 3 && ld_ready !== 1'b0) begin
      fail("ld_ready high in fabric reset");
    end
    if (run_active && ld_ready) begin
      fail("ld_ready high during a run");
    end
    if (frozen && ld_ready) begin
      fail("ld_ready high while frozen");
    end
    if (ld_ready && !load_open) begin
      fail("ld_ready high outside a load");
    end

    if (!rst_n) begin
      expected_writes.delete();
      load_open <= 1'b0;
    end else begin
      if (cmd_load) begin
        load_open <= 1'b1;
        load_weights <= cfg_load_table;
        load_first <= int'(cfg_load_start);
        load_words <= int'(cfg_load_count);
        load_taken <= 0;
      end
      if (ld_valid && ld_ready) begin
        write_t expected;
        int word;
        word = load_first + load_taken;
        expected.sram = load_weights ? 4'(6 + word / 256) : 4'(word / 256);
        expected.address = 8'(word % 256);
        expected.data = ld_data;
        expected_writes.push_back(expected);
        load_taken <= load_taken + 1;
        if (load_taken + 1 == load_words) begin
          load_open <= 1'b0;
        end
      end
    end
    core_was_reset <= !rst_n;
  end

  // bus master and another slave
  typedef struct {
    bit          write;
    bit          select;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    int          waits;
    logic [31:0] rdata;
    bit          error;
  } transfer_t;

  transfer_t transfers[$];
  int data_owner = 0;
  logic other_ready = 1'b1;

  assign ahb_hready = data_owner == 1 ? ahb_hreadyout : (data_owner == 2 ? other_ready : 1'b1);

  function automatic transfer_t write_transfer(input logic [11:0] address, input logic [31:0] data);
    transfer_t t;
    t.write = 1'b1;
    t.select = 1'b1;
    t.trans = 2'b10;
    t.size = 3'b010;
    t.address = address;
    t.wdata = data;
    t.waits = 0;
    t.rdata = 'x;
    t.error = 1'b0;
    return t;
  endfunction

  function automatic transfer_t read_transfer(input logic [11:0] address);
    transfer_t t = write_transfer(address, 32'd0);
    t.write = 1'b0;
    return t;
  endfunction

  function automatic transfer_t other_transfer(input int waits);
    transfer_t t = write_transfer(12'h000, 32'd0);
    t.select = 1'b0;
    t.waits = waits;
    return t;
  endfunction

  task automatic drive_address(input int slot);
    if (slot >= 0) begin
      ahb_hsel = transfers[slot].select;
      ahb_haddr = transfers[slot].address;
      ahb_htrans = transfers[slot].trans;
      ahb_hwrite = transfers[slot].write;
      ahb_hsize = transfers[slot].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'b010;
    end
  endtask

  // with now set the first address goes out without waiting for an edge
  task automatic bus_run(input bit now = 1'b0);
    int next = 0;
    int address_slot = -1;
    int data_slot = -1;
    int waits_left = 0;
    bit error_wait = 1'b0;
    if (transfers.size() == 0) begin
      return;
    end
    address_slot = 0;
    next = 1;
    while (address_slot >= 0 || data_slot >= 0) begin
      if (!now) begin
        @(posedge hclk);
        #100;
      end
      now = 1'b0;
      drive_address(address_slot);
      ahb_hwdata = (data_slot >= 0 && transfers[data_slot].write) ? transfers[data_slot].wdata : $urandom;
      if (data_slot < 0) begin
        data_owner = 0;
      end else if (transfers[data_slot].select) begin
        data_owner = 1;
      end else begin
        data_owner = 2;
      end
      other_ready = waits_left == 0;

      @(negedge hclk);
      if (data_owner == 1) begin
        if (!ahb_hready) begin
          if (ahb_hresp !== 1'b1 || error_wait) begin
            fail("wait state without ERROR, or a second one");
          end
          error_wait = 1'b1;
        end else begin
          transfers[data_slot].rdata = ahb_hrdata;
          transfers[data_slot].error = ahb_hresp;
          if (ahb_hresp !== error_wait) begin
            fail("ERROR response not two cycles long");
          end
          error_wait = 1'b0;
        end
      end else if (data_owner == 2 && !ahb_hready) begin
        waits_left--;
      end
      if (ahb_hready) begin
        data_slot = address_slot;
        address_slot = -1;
        if (next < transfers.size()) begin
          address_slot = next;
          next++;
        end
        if (data_slot >= 0 && !transfers[data_slot].select) begin
          waits_left = transfers[data_slot].waits;
        end
      end
    end
    @(posedge hclk);
    #100;
    drive_address(-1);
    data_owner = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfers.delete();
    transfers.push_back(write_transfer(address, data));
    bus_run();
    if (transfers[0].error) begin
      fail($sformatf("write of 0x%03h got ERROR", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfers.delete();
    transfers.push_back(read_transfer(address));
    bus_run();
    data = transfers[0].rdata;
    if (transfers[0].error) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic expect_status_bits(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(STATUS, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, data, expected, mask));
    end
  endtask

  task automatic wait_idle(input int limit, output logic [31:0] status);
    int reads = 0;
    do begin
      read_register(STATUS, status);
      reads++;
    end while (status[BUSY_BIT] !== 1'b0 && reads < limit);
    if (status[BUSY_BIT] !== 1'b0) begin
      fail("BUSY did not fall");
    end
  endtask

  task automatic clear_flags();
    write_register(IRQ_STATUS, 32'h3);
  endtask

  // resets
  task automatic fabric_reset_pulse(input int cycles = 16);
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #100;
    hresetn = 1'b1;
  endtask

  int core_reset_length = 16;

  task automatic core_reset_pulse(input int cycles = 16);
    core_reset_length = cycles;
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100;
    rst_n = 1'b1;
  endtask

  // bus in fabric reset
  always @(posedge hclk) begin
    if (fabric_reset_cycles >= 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("bus not ready and OKAY in fabric reset");
    end
  end

  task automatic load_command(input bit weights, input int first, input int count);
    write_register(LOAD_TABLE, 32'(weights));
    write_register(LOAD_START, 32'(first));
    write_register(LOAD_COUNT, 32'(count));
    write_register(COMMAND, 32'h2);
  endtask

  task automatic finish_command(input string what);
    logic [31:0] status;
    wait_idle(400, status);
    if (status[DONE_BIT] !== 1'b1 || status[REFUSED_BIT] !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%02h at the end", what, status));
    end
  endtask

  task automatic run_load(input bit weights, input int first, input int count, input string what);
    int written = words_written;
    load_command(weights, first, count);
    finish_command(what);
    if (words_written - written != count) begin
      fail($sformatf("%s: %0d words written, expected %0d", what, words_written - written, count));
    end
  endtask

  // tests
  task automatic test_reset_values();
    logic [31:0] status;
    $display("TEST reset_values");
    wait_idle(20, status);
    expect_register(ID, 32'h5052_4531, "ID");
    expect_register(COMMAND, 32'd0, "COMMAND");
    expect_register(STATUS, 32'd0, "STATUS");
    expect_register(NSB, 32'd32, "NSB");
    expect_register(MUTE, 32'd0, "MUTE");
    expect_register(REG_DIAG, 32'h0000_2000, "REG_DIAG");
    expect_register(LOAD_TABLE, 32'd0, "LOAD_TABLE");
    expect_register(LOAD_START, 32'd0, "LOAD_START");
    expect_register(LOAD_COUNT, 32'd0, "LOAD_COUNT");
    expect_register(IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_register(IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_register(ROW_CYCLES, 32'd0, "ROW_CYCLES");
    expect_register(SOLVE_CYCLES, 32'd0, "SOLVE_CYCLES");
    expect_register(REPROJ_CYCLES, 32'd0, "REPROJ_CYCLES");
    for (int port = 0; port < 32; port++) begin
      expect_register(HEADROOM + 12'(4 * port), 32'hFFFF_FFFF, "HEADROOM");
    end
    if (irq !== 1'b0) begin
      fail("irq after reset");
    end
  endtask

  task automatic test_register_access();
    logic [31:0] value;
    $display("TEST register_access");
    value = $urandom;
    write_register(NSB, value);
    expect_register(NSB, value & 32'h3F, "NSB");
    value = $urandom;
    write_register(MUTE, value);
    expect_register(MUTE, value, "MUTE");
    value = $urandom;
    write_register(REG_DIAG, value);
    expect_register(REG_DIAG, value & 32'h1_FFFF, "REG_DIAG");
    write_register(LOAD_TABLE, 32'hFFFF_FFFF);
    expect_register(LOAD_TABLE, 32'h1, "LOAD_TABLE");
    value = $urandom;
    write_register(LOAD_START, value);
    expect_register(LOAD_START, value & 32'h7FF, "LOAD_START");
    value = $urandom;
    write_register(LOAD_COUNT, value);
    expect_register(LOAD_COUNT, value & 32'hFFF, "LOAD_COUNT");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    if (irq !== 1'b0) begin
      fail("irq with IRQ_STATUS zero");
    end
    write_register(IRQ_ENABLE, 32'd0);
    for (int port = 0; port < 32; port++) begin
      write_register(HEADROOM + 12'(4 * port), 32'h0101_0101 * 32'(port) ^ 32'h1234_5678);
    end
    for (int port = 0; port < 32; port++) begin
      expect_register(HEADROOM + 12'(4 * port), 32'h0101_0101 * 32'(port) ^ 32'h1234_5678, "HEADROOM");
    end

    // read-only registers ignore writes
    write_register(ID, 32'd0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(ROW_CYCLES, 32'hFFFF_FFFF);
    write_register(SOLVE_CYCLES, 32'hFFFF_FFFF);
    write_register(REPROJ_CYCLES, 32'hFFFF_FFFF);
    expect_register(ID, 32'h5052_4531, "ID after a write");
    expect_register(ROW_CYCLES, 32'd0, "ROW_CYCLES after a write");
    expect_register(REPROJ_CYCLES, 32'd0, "REPROJ_CYCLES after a write");
    write_register(COMMAND, 32'hFFFF_FFFC);
    expect_register(STATUS, 32'd0, "STATUS after a COMMAND write of zero");
  endtask

  task automatic test_bus_protocol();
    transfer_t t;
    logic [31:0] value_a = $urandom;
    logic [31:0] value_b = $urandom;
    logic [11:0] bad_addresses[8] = '{12'h038, 12'h03C, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'hFFC, 12'h00E};
    $display("TEST bus_protocol");

    // back to back
    transfers.delete();
    transfers.push_back(write_transfer(MUTE, value_a));
    transfers.push_back(read_transfer(MUTE));
    transfers.push_back(write_transfer(REG_DIAG, value_b));
    transfers.push_back(read_transfer(REG_DIAG));
    transfers.push_back(read_transfer(MUTE));
    transfers.push_back(write_transfer(MUTE, ~value_a));
    transfers.push_back(write_transfer(HEADROOM + 12'h07C, value_b));
    transfers.push_back(read_transfer(MUTE));
    transfers.push_back(read_transfer(HEADROOM + 12'h07C));
    bus_run();
    if (transfers[1].rdata !== value_a || transfers[3].rdata !== (value_b & 32'h1_FFFF) || transfers[4].rdata !== value_a || transfers[7].rdata !== ~value_a || transfers[8].rdata !== value_b) begin
      fail("back-to-back transfers read wrong data");
    end
    foreach (transfers[index]) begin
      if (transfers[index].error) begin
        fail("ERROR on a good back-to-back transfer");
      end
    end

    // headroom read after write
    transfers.delete();
    transfers.push_back(write_transfer(HEADROOM + 12'h014, value_a));
    transfers.push_back(read_transfer(HEADROOM + 12'h014));
    transfers.push_back(write_transfer(HEADROOM + 12'h018, value_b));
    transfers.push_back(read_transfer(HEADROOM + 12'h014));
    transfers.push_back(write_transfer(HEADROOM + 12'h014, ~value_b));
    transfers.push_back(read_transfer(HEADROOM + 12'h018));
    transfers.push_back(read_transfer(HEADROOM + 12'h014));
    bus_run();
    if (transfers[1].rdata !== value_a || transfers[3].rdata !== value_a || transfers[5].rdata !== value_b || transfers[6].rdata !== ~value_b) begin
      fail("headroom read right after a write");
    end

    // IDLE, BUSY and another slave's transfers with wait states
    write_register(NSB, 32'd5);
    transfers.delete();
    t = write_transfer(NSB, 32'd9);
    t.trans = 2'b00;
    transfers.push_back(t);
    t.trans = 2'b01;
    transfers.push_back(t);
    transfers.push_back(other_transfer(3));
    transfers.push_back(read_transfer(NSB));
    transfers.push_back(other_transfer(0));
    transfers.push_back(write_transfer(MUTE, value_b));
    transfers.push_back(other_transfer(5));
    transfers.push_back(read_transfer(MUTE));
    transfers.push_back(other_transfer(2));
    bus_run();
    if (transfers[3].rdata !== 32'd5 || transfers[7].rdata !== value_b) begin
      fail("IDLE, BUSY or another slave's transfer changed a register");
    end
    if (transfers[0].error || transfers[1].error || transfers[3].error || transfers[7].error) begin
      fail("ERROR on an IDLE, BUSY or good transfer");
    end

    // unmapped, unaligned and other sizes
    foreach (bad_addresses[index]) begin
      transfers.delete();
      transfers.push_back(write_transfer(bad_addresses[index], 32'd17));
      transfers.push_back(read_transfer(bad_addresses[index]));
      transfers.push_back(read_transfer(NSB));
      bus_run();
      if (!transfers[0].error || !transfers[1].error || transfers[2].error || transfers[2].rdata !== 32'd5) begin
        fail($sformatf("unmapped address 0x%03h", bad_addresses[index]));
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfers.delete();
        t = write_transfer(NSB, 32'd17);
        t.size = 3'(size);
        transfers.push_back(t);
        t = read_transfer(MUTE);
        t.size = 3'(size);
        transfers.push_back(t);
        transfers.push_back(read_transfer(NSB));
        bus_run();
        if (!transfers[0].error || !transfers[1].error || transfers[2].error || transfers[2].rdata !== 32'd5) begin
          fail($sformatf("transfer size %0d", size));
        end
      end
    end
    expect_status_bits(32'h3F, 32'd0, "STATUS after ERROR responses");
  endtask

  task automatic test_command_checks();
    logic [31:0] status;
    int started = commands_started;
    $display("TEST command_checks");
    write_register(IRQ_ENABLE, 32'h2);

    // illegal NSB
    for (int index = 0; index < 3; index++) begin
      int values[3] = '{0, 33, 63};
      write_register(NSB, 32'(values[index]));
      write_register(COMMAND, 32'h1);
      expect_status_bits(32'h3F, 32'h08, "START with an illegal NSB");
    end
    if (irq !== 1'b1) begin
      fail("no interrupt for a refused command");
    end
    expect_register(IRQ_STATUS, 32'h2, "IRQ_STATUS after a refusal");
    clear_flags();
    if (irq !== 1'b0) begin
      fail("irq after IRQ_STATUS was cleared");
    end

    // START and LOAD together
    write_register(NSB, 32'd1);
    write_register(COMMAND, 32'h3);
    expect_status_bits(32'h3F, 32'h08, "START and LOAD together");

    // accepted write clears REFUSED
    write_register(MUTE, 32'h0000_0001);
    expect_status_bits(32'h3F, 32'h00, "REFUSED after an accepted write");

    // illegal loads
    load_command(1'b0, 0, 0);
    expect_status_bits(32'h3F, 32'h08, "LOAD of no words");
    load_command(1'b0, 1530, 7);
    expect_status_bits(32'h3F, 32'h08, "LOAD past the steering table");
    load_command(1'b1, 1000, 25);
    expect_status_bits(32'h3F, 32'h08, "LOAD past the weight table");
    load_command(1'b1, 2047, 4095);
    expect_status_bits(32'h3F, 32'h08, "LOAD of the largest sizes");
    clear_flags();
    write_register(IRQ_ENABLE, 32'd0);
    repeat (20) @(posedge clk);
    if (commands_started != started) begin
      fail("a refused command reached the core");
    end
  endtask

  task automatic test_run();
    logic [31:0] status;
    logic [31:0] nsb_value = $urandom_range(32, 1);
    logic [31:0] mute_value = $urandom;
    int finished = runs_finished;
    $display("TEST run");
    clear_flags();
    write_register(NSB, nsb_value);
    write_register(MUTE, mute_value);
    write_register(REG_DIAG, $urandom);
    for (int port = 0; port < 32; port += 5) begin
      write_register(HEADROOM + 12'(4 * port), $urandom);
    end
    write_register(IRQ_ENABLE, 32'h1);
    run_length = 300;

    // STATUS right after START shows BUSY
    transfers.delete();
    transfers.push_back(write_transfer(COMMAND, 32'h1));
    transfers.push_back(read_transfer(STATUS));
    transfers.push_back(write_transfer(NSB, 32'd7));
    transfers.push_back(read_transfer(STATUS));
    transfers.push_back(read_transfer(NSB));
    bus_run();
    if (transfers[1].rdata !== 32'h01) begin
      fail($sformatf("STATUS right after START reads 0x%02h", transfers[1].rdata));
    end
    if (transfers[3].rdata !== 32'h09 || transfers[4].rdata !== nsb_value) begin
      fail("a configuration write right after START was not refused");
    end

    // writes while BUSY
    write_register(COMMAND, 32'h1);
    write_register(COMMAND, 32'h2);
    transfers.delete();
    transfers.push_back(read_transfer(HEADROOM + 12'h010));
    transfers.push_back(write_transfer(HEADROOM + 12'h010, 32'h0));
    transfers.push_back(read_transfer(HEADROOM + 12'h010));
    bus_run();
    if (transfers[2].rdata !== transfers[0].rdata) begin
      fail("a refused headroom write was read back");
    end
    write_register(LOAD_COUNT, 32'd1);
    write_register(MUTE, ~mute_value);
    expect_register(MUTE, mute_value, "MUTE written while BUSY");
    expect_status_bits(32'h0F, 32'h0B, "STATUS during a run");
    write_register(IRQ_ENABLE, 32'h3);
    expect_register(IRQ_ENABLE, 32'h3, "IRQ_ENABLE written while BUSY");
    write_register(IRQ_STATUS, 32'h2);
    if (irq !== 1'b0) begin
      fail("irq before the run ends");
    end

    wait_idle(400, status);
    if (status !== 32'h28) begin
      fail($sformatf("STATUS 0x%02h after the run", status));
    end
    if (irq !== 1'b1) begin
      fail("no interrupt at DONE");
    end
    expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after the run");
    expect_register(ROW_CYCLES, 32'(last_row_of(finished)), "ROW_CYCLES");
    expect_register(SOLVE_CYCLES, 32'(last_solve_of(finished)), "SOLVE_CYCLES");
    expect_register(REPROJ_CYCLES, 32'(last_reproj_of(finished)), "REPROJ_CYCLES");
    if (runs_finished != finished + 1) begin
      fail("the run did not reach the core once");
    end

    // next command clears DONE
    transfers.delete();
    transfers.push_back(write_transfer(COMMAND, 32'h1));
    transfers.push_back(read_transfer(STATUS));
    bus_run();
    if (transfers[1].rdata[DONE_BIT] !== 1'b0 || transfers[1].rdata[BUSY_BIT] !== 1'b1) begin
      fail("DONE not cleared by the next command");
    end
    finish_command("second run");
    clear_flags();
    write_register(IRQ_ENABLE, 32'd0);
  endtask

  function automatic int last_row_of(input int finished);
    return int'(16'(finished * 7 + 64));
  endfunction

  function automatic int last_solve_of(input int finished);
    return int'(16'(finished * 13 + 3446));
  endfunction

  function automatic int last_reproj_of(input int finished);
    return int'(20'(finished * 101 + 222700));
  endfunction

  task automatic test_loads();
    $display("TEST loads");
    valid_percent = 100;
    run_load(1'b0, 0, 5, "steering load at word 0");
    run_load(1'b0, 1530, 6, "steering load to the last word");
    valid_percent = 40;
    run_load(1'b1, 250, 12, "weight load across two SRAMs");
    run_load(1'b1, 1023, 1, "weight load of the last word");
    run_load(1'b0, 250, 300, "steering load across three SRAMs");

    // frozen edges during a load
    fork
      run_load(1'b0, 700, 40, "load with frozen edges");
      begin
        repeat (400) begin
          @(posedge clk);
          #100;
          frozen = $urandom_range(99) < 30;
        end
        @(posedge clk);
        #100;
        frozen = 1'b0;
      end
    join
    valid_percent = 100;
  endtask

  // a W1C write in every cycle across the end of a load. the DONE event must
  // win in its own cycle, and irq is then high for exactly one cycle.
  task automatic test_clear_and_event();
    int irq_cycles = 0;
    bit bus_finished = 1'b0;
    $display("TEST clear_and_event");
    clear_flags();
    write_register(IRQ_ENABLE, 32'h1);
    write_register(LOAD_TABLE, 32'd0);
    write_register(LOAD_START, 32'd3);
    write_register(LOAD_COUNT, 32'd2);
    transfers.delete();
    transfers.push_back(write_transfer(COMMAND, 32'h2));
    for (int index = 0; index < 60; index++) begin
      transfers.push_back(write_transfer(IRQ_STATUS, 32'h1));
    end
    fork
      begin
        bus_run();
        bus_finished = 1'b1;
      end
      while (!bus_finished) begin
        @(posedge hclk);
        if (irq === 1'b1) begin
          irq_cycles++;
        end
      end
    join
    if (irq_cycles != 1) begin
      fail($sformatf("irq high for %0d cycles where a W1C write met DONE", irq_cycles));
    end
    expect_status_bits(32'h3F, 32'h20, "STATUS after the load");
    expect_register(IRQ_STATUS, 32'd0, "IRQ_STATUS after the clears");
    write_register(IRQ_ENABLE, 32'd0);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    logic [31:0] row_before;
    int written;
    $display("TEST fabric_reset");

    // alone in mid-run
    clear_flags();
    read_register(ROW_CYCLES, row_before);
    write_register(NSB, 32'd3);
    run_length = 600;
    write_register(COMMAND, 32'h1);
    repeat (60) @(posedge hclk);
    fabric_reset_pulse();
    transfers.delete();
    transfers.push_back(read_transfer(STATUS));
    transfers.push_back(read_transfer(NSB));
    transfers.push_back(read_transfer(IRQ_STATUS));
    bus_run(1'b1);
    if (transfers[0].rdata !== 32'h03 || transfers[1].rdata !== 32'd32 || transfers[2].rdata !== 32'd0) begin
      fail($sformatf("first reads after the fabric reset: STATUS 0x%02h NSB %0d", transfers[0].rdata, transfers[1].rdata));
    end
    write_register(COMMAND, 32'h1);
    expect_status_bits(32'h0F, 32'h0B, "START after the fabric reset during a run");
    wait_idle(600, status);
    if (status[DONE_BIT] !== 1'b0) begin
      fail("DONE for a run cut by the fabric reset");
    end
    expect_register(ROW_CYCLES, row_before, "ROW_CYCLES after a run cut by the fabric reset");

    // alone, START in the first cycle after it
    clear_flags();
    run_length = 100;
    fabric_reset_pulse();
    transfers.delete();
    transfers.push_back(write_transfer(COMMAND, 32'h1));
    transfers.push_back(read_transfer(STATUS));
    bus_run(1'b1);
    if (transfers[1].rdata !== 32'h01) begin
      fail($sformatf("START in the first cycle after the fabric reset: STATUS 0x%02h", transfers[1].rdata));
    end
    finish_command("START after the fabric reset");

    // alone in mid-load
    clear_flags();
    valid_percent = 60;
    written = words_written;
    load_command(1'b1, 100, 60);
    repeat (25) @(posedge hclk);
    fabric_reset_pulse();
    transfers.delete();
    transfers.push_back(read_transfer(STATUS));
    bus_run(1'b1);
    if (transfers[0].rdata !== 32'h05) begin
      fail($sformatf("STATUS 0x%02h in the first cycle after the fabric reset during a load", transfers[0].rdata));
    end
    wait_idle(400, status);
    if (status[DONE_BIT] !== 1'b0 || words_written - written != 60) begin
      fail("a load across the fabric reset did not finish without DONE");
    end
    valid_percent = 100;
    run_load(1'b1, 7, 3, "load after the fabric reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int started;
    $display("TEST core_reset");

    // alone in mid-run
    clear_flags();
    run_length = 600;
    write_register(COMMAND, 32'h1);
    repeat (150) @(posedge clk);
    started = commands_started;
    fork
      core_reset_pulse();
      begin
        repeat (2) @(posedge hclk);
        write_register(COMMAND, 32'h1);
        expect_status_bits(32'h19, 32'h19, "START during the core reset");
      end
    join
    wait_idle(50, status);
    if (status[DONE_BIT] !== 1'b0 || status[CORE_RESET_BIT] !== 1'b0) begin
      fail($sformatf("STATUS 0x%02h after a run cut by the core reset", status));
    end
    expect_register(ROW_CYCLES, 32'd0, "ROW_CYCLES after the core reset");
    expect_register(REPROJ_CYCLES, 32'd0, "REPROJ_CYCLES after the core reset");
    repeat (800) @(posedge clk);
    if (commands_started != started) begin
      fail("a command started after the core reset");
    end

    // START right after the core reset is refused while BUSY shows, else it runs
    clear_flags();
    run_length = 40;
    core_reset_pulse();
    transfers.delete();
    transfers.push_back(write_transfer(COMMAND, 32'h1));
    transfers.push_back(read_transfer(STATUS));
    bus_run();
    if (transfers[1].rdata[REFUSED_BIT] === 1'b1) begin
      $display("START right after the core reset was refused, STATUS 0x%02h", transfers[1].rdata);
      wait_idle(50, status);
      repeat (100) @(posedge clk);
      if (commands_started != started) begin
        fail("a refused START reached the core");
      end
    end else begin
      $display("START right after the core reset was accepted, STATUS 0x%02h", transfers[1].rdata);
      finish_command("START right after the core reset");
    end

    // alone in mid-load
    clear_flags();
    valid_percent = 50;
    load_command(1'b0, 400, 80);
    repeat (60) @(posedge clk);
    core_reset_pulse();
    wait_idle(50, status);
    if (status[DONE_BIT] !== 1'b0) begin
      fail("DONE for a load cut by the core reset");
    end
    valid_percent = 100;
    run_load(1'b0, 400, 4, "load after the core reset");

    // both together in mid-run
    clear_flags();
    run_length = 600;
    write_register(COMMAND, 32'h1);
    repeat (100) @(posedge clk);
    fork
      fabric_reset_pulse();
      core_reset_pulse();
    join
    wait_idle(50, status);
    if (status !== 32'd0) begin
      fail($sformatf("STATUS 0x%02h after both resets", status));
    end
    run_length = 50;
    write_register(COMMAND, 32'h1);
    finish_command("START after both resets");
  endtask

  // a reset in every cycle of a short command's handshake, from the START's
  // address phase on
  task automatic test_reset_sweep(input int which, input bit as_load);
    logic [31:0] status;
    string name = which == 0 ? "fabric" : (which == 1 ? "core" : "both");
    $display("TEST reset_sweep %s %s", name, as_load ? "load" : "run");
    run_length = 12;
    valid_percent = 100;
    for (int offset = 0; offset < (which == 1 ? 48 : 24); offset++) begin
      clear_flags();
      if (as_load) begin
        write_register(LOAD_TABLE, 32'd0);
        write_register(LOAD_START, 32'(8 * offset));
        write_register(LOAD_COUNT, 32'd3);
      end
      transfers.delete();
      transfers.push_back(write_transfer(COMMAND, as_load ? 32'h2 : 32'h1));
      fork
        bus_run();
        begin
          if (which == 1) begin
            repeat (offset) @(posedge clk);
          end else begin
            repeat (offset) @(posedge hclk);
          end
          fork
            if (which != 1) fabric_reset_pulse();
            if (which != 0) core_reset_pulse();
          join
        end
      join
      wait_idle(60, status);
      if (status[CORE_RESET_BIT] !== 1'b0) begin
        fail("CORE_RESET stays after the reset");
      end
      run_load(1'b1, offset, 2, $sformatf("load after a %s reset at offset %0d", name, offset));
    end
  endtask

  // core resets shorter than the minimum. a command may start or not, but
  // none may start twice or hang. BUSY can drop for a few cycles here while a
  // command starts, which is why it is read twice.
  task automatic test_short_core_reset();
    logic [31:0] status;
    $display("TEST short_core_reset");
    run_length = 30;
    valid_percent = 100;
    for (int length = 1; length < 16; length++) begin
      for (int offset = 0; offset < 12; offset += 3) begin
        clear_flags();
        if (length % 2 == 1) begin
          load_command(1'b0, 16 * length + offset, 3);
        end else begin
          write_register(COMMAND, 32'h1);
        end
        repeat (offset) @(posedge clk);
        core_reset_pulse(length);
        wait_idle(60, status);
        repeat (100) @(posedge clk);
        wait_idle(60, status);
        run_load(1'b1, length + offset, 2, $sformatf("load after a core reset of %0d cycles at offset %0d", length, offset));
      end
    end
  endtask

  // delays given in the interface chapter
  realtime done_time = 0;
  realtime core_release_time = 0;
  realtime fabric_low_time = 0;
  realtime fabric_high_time = 0;
  realtime run_change_time = 0;
  real busy_after_done_max = 0;
  real core_reset_tail_max = 0;
  real ready_stop_max = 0;
  real ready_resume_max = 0;
  real run_seen_max = 0;
  logic rst_n_seen = 1'b0;
  logic hresetn_seen = 1'b0;
  logic core_reset_seen_before = 1'b0;
  logic fabric_reset_before = 1'b0;
  logic busy_before = 1'b0;
  logic run_active_before = 1'b0;
  logic running_before = 1'b0;

  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    if (rst_n && !rst_n_seen) begin
      core_release_time = $realtime;
    end
    if (fabric_reset && !fabric_reset_before && fabric_low_time > 0) begin
      ready_stop_max = ($realtime - fabric_low_time) / 1000.0 > ready_stop_max ? ($realtime - fabric_low_time) / 1000.0 : ready_stop_max;
    end
    if (!fabric_reset && fabric_reset_before && fabric_high_time > 0) begin
      ready_resume_max = ($realtime - fabric_high_time) / 1000.0 > ready_resume_max ? ($realtime - fabric_high_time) / 1000.0 : ready_resume_max;
    end
    fabric_reset_before <= fabric_reset;
    if (run_active !== run_active_before) begin
      run_change_time = $realtime;
    end
    run_active_before <= run_active;
  end

  always @(posedge hclk) begin
    hresetn_seen <= hresetn;
    if (!hresetn && hresetn_seen) begin
      fabric_low_time = $realtime;
    end
    if (hresetn && !hresetn_seen) begin
      fabric_high_time = $realtime;
    end
    if (done) begin
      done_time = $realtime;
    end
    if (!rst_n || !hresetn) begin
      done_time = 0;
    end
    if (!busy && busy_before && done_time > 0) begin
      busy_after_done_max = ($realtime - done_time) / 2000.0 > busy_after_done_max ? ($realtime - done_time) / 2000.0 : busy_after_done_max;
      done_time = 0;
    end
    if (!core_reset && core_reset_seen_before && core_release_time > 0 && core_reset_length >= 16) begin
      core_reset_tail_max = ($realtime - core_release_time) / 2000.0 > core_reset_tail_max ? ($realtime - core_release_time) / 2000.0 : core_reset_tail_max;
    end
    if (running !== running_before && hresetn) begin
      run_seen_max = ($realtime - run_change_time) / 2000.0 > run_seen_max ? ($realtime - run_change_time) / 2000.0 : run_seen_max;
    end
    busy_before <= busy;
    core_reset_seen_before <= core_reset;
    running_before <= running;
  end

  function automatic void check_delays();
    $display("delays: BUSY after DONE %0.1f hclk, CORE_RESET after rst_n %0.1f hclk, ld_ready stop %0.1f clk, resume %0.1f clk, RUN seen %0.1f hclk",
             busy_after_done_max, core_reset_tail_max, ready_stop_max, ready_resume_max, run_seen_max);
    if (busy_after_done_max > 6.0 || core_reset_tail_max > 4.0 || ready_stop_max > 4.0 || ready_resume_max > 4.0 || run_seen_max > 4.0) begin
      fail("a delay is longer than the interface chapter states");
    end
  endfunction

  // watchdog
  initial begin
    #20ms;
    fail("watchdog");
    $fatal(1, "BENCH FAIL");
  end

  initial begin
    $display("regs_tb: hclk phase %0d ps, seed %0d", hclk_phase_ps, seed);
    fork
      repeat (16) @(posedge clk);
      repeat (16) @(posedge hclk);
    join
    #100;
    if ($isunknown({ahb_hreadyout, ahb_hresp, irq, ld_ready, wr_valid, load_active, load_done, cmd_run, cmd_load, busy, done, fabric_reset, cfg_rst_n})) begin
      fail("a control output is unknown at the end of reset");
    end
    rst_n = 1'b1;
    hresetn = 1'b1;

    test_reset_values();
    test_register_access();
    test_bus_protocol();
    test_command_checks();
    test_run();
    test_loads();
    test_clear_and_event();
    test_fabric_reset();
    test_core_reset();
    test_reset_sweep(0, 1'b0);
    test_reset_sweep(0, 1'b1);
    test_reset_sweep(1, 1'b0);
    test_reset_sweep(1, 1'b1);
    test_reset_sweep(2, 1'b0);
    test_reset_sweep(2, 1'b1);
    test_short_core_reset();

    repeat (20) @(posedge hclk);
    check_delays();
    $display("commands accepted %0d, started %0d, runs %0d, words written %0d", commands_accepted, commands_started, runs_finished, words_written);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
