module pre_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_COMMAND       = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_NSB           = 12'h00C;
  localparam logic [11:0] ADDR_MUTE          = 12'h010;
  localparam logic [11:0] ADDR_REG_DIAG      = 12'h014;
  localparam logic [11:0] ADDR_LOAD_TABLE    = 12'h018;
  localparam logic [11:0] ADDR_LOAD_START    = 12'h01C;
  localparam logic [11:0] ADDR_LOAD_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h028;
  localparam logic [11:0] ADDR_ROW_CYCLES    = 12'h02C;
  localparam logic [11:0] ADDR_SOLVE_CYCLES  = 12'h030;
  localparam logic [11:0] ADDR_REPROJ_CYCLES = 12'h034;
  localparam logic [11:0] ADDR_SCALED        = 12'h038;
  localparam logic [11:0] ADDR_HEADROOM      = 12'h100;

  localparam int BUSY       = 0;
  localparam int RUN        = 1;
  localparam int LOAD       = 2;
  localparam int REFUSED    = 3;
  localparam int CORE_RESET = 4;
  localparam int DONE       = 5;

  localparam logic [31:0] ID_VALUE = 32'h50524531;
  localparam logic [31:0] COMMAND_START = 32'd1;
  localparam logic [31:0] COMMAND_LOAD = 32'd2;

  localparam int STEER_WORDS = 1536;
  localparam int WEIGHT_WORDS = 1024;
  localparam int RESET_CYCLES = 16;

  // sources of load words
  localparam int FROM_STEER = 0;
  localparam int FROM_STEER2 = 1;
  localparam int FROM_WEIGHTS = 2;
  localparam int FROM_GARBAGE = 3;

  // back-pressure modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_HOLD = 2;

  // ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data = '0;
  logic         wo_valid;
  logic         wo_ready = 1'b0;
  logic [31:0]  wo_data;
  logic         wo_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [239:0] scan_in = '0;
  logic [239:0] scan_out;

  // this slave drives hready, except while another slave's wait states hold the bus
  logic other_slave_wait = 1'b0;
  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string test_name = "";
  string cases_root = "tests/cases";
  int    seed = 1;
  real   clk_period = 1.0;
  real   hclk_period = 2.0;
  real   hclk_phase = 0.0;
  int    errors = 0;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // case data
  logic [127:0] steer_data [0:STEER_WORDS-1];
  logic [127:0] steer2_data [0:STEER_WORDS-1];
  logic [127:0] weight_data [0:WEIGHT_WORDS-1];
  logic [31:0]  config_data [0:34];
  logic [31:0]  expect_data [0:4095];
  logic [31:0]  expect2_data [0:4095];
  int           case_nsb = 0;
  int           expect_lines = 0;
  int           expect2_lines = 0;
  logic [37:0]  power_total [0:31];
  logic [37:0]  power2_total [0:31];
  bit           power_known = 0;
  bit           power2_known = 0;

  // the ports that a run scales, from the case's power totals and the HEADROOM values at its START
  bit           headroom_known = 0;
  bit           expected_scaled_known = 0;
  logic [31:0]  expected_scaled = '0;

  // the bench's own generator, so that a run repeats whatever the simulator seeds
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_line();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("stopping after %0d failures", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h100000001B3);
    void'(random_word());
    // hclk's first edge never lines up with a clk edge
    hclk_phase = 0.013 + 0.0371 * (seed % 23);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // every input changes at the falling edge of its clock, every output is sampled at the rising edge

  logic rst_n_next = 1'b0;
  logic hresetn_next = 1'b0;
  int   core_reset_edges = 0;
  int   fabric_reset_edges = 0;
  bit   core_judged = 0;
  bit   fabric_judged = 0;
  logic rst_n_last = 1'b1;
  logic hresetn_last = 1'b1;
  longint clk_edges = 0;
  longint hclk_edges = 0;

  // from a random start the design's registered resets are live for the first edges, so every
  // assertion waits until the core reset has been low for four edges
  bit assertions_on = 0;
  initial $assertoff;

  // load stream source
  int  feed_left = 0;
  int  feed_source = FROM_GARBAGE;
  int  feed_index = 0;
  int  feed_gap = 0;
  bit  feed_garbage_valid = 1;
  int  beats_taken = 0;
  bit  beat_pending = 0;

  // output checking
  bit     output_armed = 0;
  int     output_count = 0;
  int     output_index = 0;
  bit     output_second = 0;
  real    last_word_time = 0.0;
  logic   stall_check = 0;
  logic [31:0] held_data;
  logic   held_last;
  int     ready_mode = READY_ALWAYS;
  int     hold_after = 0;
  int     wo_valid_cycles = 0;

  always @(negedge clk) begin
    rst_n <= rst_n_next;
    if (feed_left > 0) begin
      if (!beat_pending) begin
        if (random_below(100) >= feed_gap) begin
          ld_valid <= 1'b1;
          ld_data <= source_word(feed_source, feed_index);
          beat_pending = 1;
        end else begin
          ld_valid <= 1'b0;
        end
      end
    end else begin
      beat_pending = 0;
      ld_valid <= feed_garbage_valid;
      ld_data <= random_line();
    end
    wo_ready <= next_ready();
  end

  function automatic logic [127:0] source_word(int source, int index);
    case (source)
      FROM_STEER:   return steer_data[index];
      FROM_STEER2:  return steer2_data[index];
      FROM_WEIGHTS: return weight_data[index];
      default:      return random_line();
    endcase
  endfunction

  always @(posedge clk) begin
    clk_edges++;

    // the ports of a core in reset accept nothing
    if (core_judged && rst_n_last === 1'b0) begin
      if (ld_ready !== 1'b0) fail("ld_ready is not low after a clk edge in reset");
      if (wo_valid !== 1'b0) fail("wo_valid is not low after a clk edge in reset");
    end

    if (core_judged && rst_n_last === 1'b1) begin
      // load beats
      if (ld_valid === 1'b1 && ld_ready === 1'b1 && rst_n === 1'b1) begin
        if (feed_left > 0 && beat_pending) begin
          beats_taken++;
          feed_left--;
          feed_index++;
          beat_pending = 0;
        end else begin
          fail($sformatf("a load beat was taken with no word left to load (%0d taken)", beats_taken));
        end
      end
      if (ld_ready === 1'b1 && output_armed) begin
        fail("ld_ready is high during a run");
      end

      // output words
      if (stall_check) begin
        if (wo_valid !== 1'b1) fail($sformatf("word %0d: wo_valid fell before the word was accepted", output_index));
        else if (wo_data !== held_data || wo_last !== held_last) begin
          fail($sformatf("word %0d: wo_data or wo_last changed while refused, %08h %0d then %08h %0d",
                         output_index, held_data, held_last, wo_data, wo_last));
        end
      end
      if ($isunknown(wo_valid)) fail("wo_valid is unknown");
      wo_valid_cycles = (wo_valid === 1'b1) ? wo_valid_cycles + 1 : 0;
      if (wo_valid === 1'b1 && wo_ready === 1'b1 && rst_n === 1'b1) begin
        check_word();
      end
    end

    // a reset cancels what the core was doing
    if (rst_n === 1'b0) begin
      output_armed = 0;
      feed_left = 0;
      beat_pending = 0;
    end

    // judging starts at the edge after the first one in reset
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      core_judged = 1;
    end
    if (!assertions_on && rst_n === 1'b1 && core_reset_edges >= 4) begin
      assertions_on = 1;
      $asserton;
    end
    stall_check = core_judged && rst_n === 1'b1 && wo_valid === 1'b1 && wo_ready === 1'b0;
    held_data = wo_data;
    held_last = wo_last;
    rst_n_last = rst_n;
  end

  task automatic check_word();
    logic [31:0] expected;
    if (!output_armed) begin
      fail($sformatf("word %08h accepted outside a run", wo_data));
      return;
    end
    expected = output_second ? expect2_data[output_index] : expect_data[output_index];
    if (wo_data !== expected) begin
      fail($sformatf("word %0d: expected %08h, got %08h", output_index, expected, wo_data));
    end
    if (wo_last !== (output_index == output_count - 1)) begin
      fail($sformatf("word %0d: wo_last is %b", output_index, wo_last));
    end
    output_index++;
    if (output_index == output_count) begin
      output_armed = 0;
      last_word_time = $realtime;
    end
  endtask

  // back-pressure

  localparam int SEGMENT_READY = 0;
  localparam int SEGMENT_REFUSE = 1;
  localparam int SEGMENT_ONE_WORD = 2;

  int  segment_kinds [$];
  int  segment_lengths [$];
  int  segment_kind = SEGMENT_READY;
  int  segment_left = 0;
  int  segment_from = 0;
  bit  long_refusal_done = 0;
  bit  light_stalls = 0;
  int  forced_index = -1;
  int  pol0_words = 0;
  int  refused_cycles = 0;

  function automatic logic next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_HOLD:   return output_index < hold_after;
      default:      return stall_pattern();
    endcase
  endfunction

  function automatic void plan(int kind, int length);
    segment_kinds.push_back(kind);
    segment_lengths.push_back(length);
  endfunction

  // polarization 0's words leave during polarization 1's solves, and meet one refusal of
  // 3,000 cycles half way and, between ready stretches of 100 to 600 cycles, refusals of 300
  // to 1,000 cycles that outlast the FIFO, short ones that it absorbs, or three single words
  // each followed by a refusal. Polarization 1's words meet a random pattern.
  function automatic void plan_next();
    int choice = random_below(100);
    if (output_index >= pol0_words) begin
      plan(random_below(2) == 0 ? SEGMENT_READY : SEGMENT_REFUSE, random_range(1, 6));
    end else if (light_stalls) begin
      plan(SEGMENT_READY, 100);
    end else if (!long_refusal_done && output_index >= pol0_words / 2) begin
      long_refusal_done = 1;
      plan(SEGMENT_REFUSE, 3000);
    end else if (choice < 20) begin
      plan(SEGMENT_REFUSE, random_range(300, 1000));
      plan(SEGMENT_READY, random_range(100, 600));
    end else if (choice < 60) begin
      plan(SEGMENT_REFUSE, random_range(5, 150));
      plan(SEGMENT_READY, random_range(100, 600));
    end else begin
      repeat (3) begin
        plan(SEGMENT_ONE_WORD, 0);
        plan(SEGMENT_REFUSE, random_range(40, 200));
      end
      plan(SEGMENT_READY, random_range(100, 600));
    end
  endfunction

  function automatic logic stall_pattern();
    if (!output_armed) return 1'b1;
    // a refusal of the first and last words of each polarization
    if (forced_index != output_index && wo_valid === 1'b1 && is_boundary(output_index)) begin
      forced_index = output_index;
      segment_kinds.push_front(segment_kind);
      segment_lengths.push_front(segment_left);
      segment_kind = SEGMENT_REFUSE;
      segment_left = random_range(20, 90);
    end
    while (segment_kind == SEGMENT_ONE_WORD ? output_index != segment_from : segment_left <= 0) begin
      if (segment_kinds.size() == 0) plan_next();
      segment_kind = segment_kinds.pop_front();
      segment_left = segment_lengths.pop_front();
      segment_from = output_index;
    end
    if (segment_kind == SEGMENT_ONE_WORD) return 1'b1;
    segment_left--;
    if (segment_kind == SEGMENT_REFUSE) begin
      refused_cycles++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_boundary(int index);
    return index == 0 || index == 1 || index == pol0_words - 1 || index == pol0_words
           || index == pol0_words + 1 || index == output_count - 2 || index == output_count - 1;
  endfunction

  // AHB-Lite master

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    bit          select;
    int          hold;
  } transfer_t;

  transfer_t   transfer_queue [$];
  int          transfers_issued = 0;
  int          transfers_done = 0;
  logic [31:0] result_data [0:255];
  logic        result_error [0:255];
  real         result_time [0:255];

  bit          address_valid = 0;
  transfer_t   address_phase;
  int          address_id = 0;
  bit          data_valid = 0;
  transfer_t   data_phase;
  int          data_id = 0;
  int          data_waits = 0;
  logic        sampled_ready = 1'b1;
  logic        sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic        last_wait_resp = 1'b0;
  real         sampled_time = 0.0;
  bit          irq_seen = 0;
  int          hold_left = 0;

  always @(posedge hclk) begin
    hclk_edges++;
    if (fabric_judged && hresetn_last === 1'b0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB response %b/%b after an hclk edge in reset", ahb_hreadyout, ahb_hresp));
      end
    end
    if (fabric_judged && irq === 1'b1) irq_seen = 1;
    sampled_ready = ahb_hready;
    sampled_resp = ahb_hresp;
    sampled_rdata = ahb_hrdata;
    sampled_time = $realtime;
    if (hresetn === 1'b0) begin
      fabric_reset_edges++;
      fabric_judged = 1;
      headroom_known = 0;
    end
    hresetn_last = hresetn;
  end

  always @(negedge hclk) begin
    hresetn <= hresetn_next;
    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0) other_slave_wait = 1'b0;
    end else if (sampled_ready === 1'b1) begin
      if (data_valid) begin
        finish_transfer();
      end
      if (address_valid) begin
        data_valid = 1;
        data_phase = address_phase;
        data_id = address_id;
        data_waits = 0;
        last_wait_resp = 1'b0;
        address_valid = 0;
        ahb_hwdata <= data_phase.write ? data_phase.wdata : random_word();
      end
      if (transfer_queue.size() > 0) begin
        address_phase = transfer_queue.pop_front();
        address_id = transfers_issued - transfer_queue.size() - 1;
        address_valid = 1;
        ahb_hsel <= address_phase.select;
        ahb_htrans <= address_phase.trans;
        ahb_haddr <= address_phase.addr;
        ahb_hwrite <= address_phase.write;
        ahb_hsize <= address_phase.size;
        if (address_phase.hold > 0) begin
          hold_left = address_phase.hold;
          other_slave_wait = 1'b1;
        end
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= 12'(random_word());
        ahb_hwrite <= random_word() % 2 == 1;
      end
    end else if (data_valid) begin
      data_waits++;
      last_wait_resp = sampled_resp;
      if (data_waits > 16) begin
        fail($sformatf("AHB transfer to %03h has no response after 16 wait states", data_phase.addr));
        finish_transfer();
      end
    end
  end

  // a two-cycle ERROR has hresp high with hreadyout low, then both high
  task automatic finish_transfer();
    int slot = data_id % 256;
    result_data[slot] = sampled_rdata;
    result_error[slot] = sampled_resp;
    result_time[slot] = sampled_time;
    if (sampled_resp === 1'b1 && (data_waits == 0 || last_wait_resp !== 1'b1)) begin
      fail($sformatf("ERROR response to %03h without its first cycle", data_phase.addr));
    end
    if ($isunknown(sampled_resp)) fail($sformatf("hresp unknown in the response to %03h", data_phase.addr));
    data_valid = 0;
    transfers_done = data_id + 1;
  endtask

  function automatic int issue(bit write, logic [11:0] addr, logic [31:0] wdata,
                               logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10,
                               bit select = 1, int hold = 0);
    transfer_t request;
    request.select = select;
    request.hold = hold;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.trans = trans;
    request.wdata = wdata;
    transfer_queue.push_back(request);
    transfers_issued++;
    return transfers_issued - 1;
  endfunction

  task automatic wait_transfer(int id, output logic [31:0] data, output logic error);
    while (transfers_done <= id) @(posedge hclk);
    data = result_data[id % 256];
    error = result_error[id % 256];
  endtask

  task automatic register_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    wait_transfer(issue(0, addr, 0), data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h: ERROR response", addr));
    if ($isunknown(data)) fail($sformatf("read of %03h: %08h has unknown bits", addr, data));
  endtask

  task automatic register_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    wait_transfer(issue(1, addr, data), ignored, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to %03h: ERROR response", data, addr));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what,
                                 logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    register_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    expect_register(ADDR_STATUS, expected, what, mask);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit_hclk, output logic [31:0] status, input string what);
    int waited = 0;
    read_status(status);
    while (status[BUSY] !== 1'b0) begin
      hclk_cycles(8);
      waited += 8;
      if (waited > limit_hclk) begin
        fail($sformatf("%s: still BUSY after %0d hclk cycles (STATUS %08h)", what, waited, status));
        return;
      end
      read_status(status);
    end
  endtask

  // resets, each held for exactly the given number of edges of its own clock

  task automatic reset_core(int cycles = RESET_CYCLES, bit at_once = 0);
    if (!at_once) @(posedge clk);
    rst_n_next = 1'b0;
    @(posedge clk);
    repeat (cycles - 1) @(posedge clk);
    rst_n_next = 1'b1;
    @(posedge clk);
  endtask

  task automatic reset_fabric(int cycles = RESET_CYCLES, bit read_after = 0, bit start_after = 0,
                              output int read_id, output int start_id);
    read_id = -1;
    start_id = -1;
    @(posedge hclk);
    hresetn_next = 1'b0;
    @(posedge hclk);
    repeat (cycles - 1) @(posedge hclk);
    // queued here, the first transfer's address phase meets the first edge out of reset
    hresetn_next = 1'b1;
    if (read_after) read_id = issue(0, ADDR_STATUS, 0);
    if (start_after) start_id = issue(1, ADDR_COMMAND, COMMAND_START);
    @(posedge hclk);
  endtask

  task automatic reset_both(bit read_after, bit start_after, output int read_id, output int start_id);
    int read_local;
    int start_local;
    @(negedge clk);
    fork
      reset_core();
      reset_fabric(RESET_CYCLES, read_after, start_after, read_local, start_local);
    join
    read_id = read_local;
    start_id = start_local;
  endtask

  task automatic reset_fabric_plain();
    int read_id;
    int start_id;
    reset_fabric(RESET_CYCLES, 0, 0, read_id, start_id);
  endtask

  // both resets are low from time zero
  task automatic initial_reset();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n_next = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        hresetn_next = 1'b1;
      end
    join
    // CORE_RESET may stay up for a few cycles
    hclk_cycles(40);
  endtask

  // case files

  function automatic int count_lines(string path);
    int handle;
    int lines = 0;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    while ($fgets(text, handle) != 0) begin
      if (text.len() > 1) lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic read_hex(string path, int expected_lines, output int lines);
    lines = count_lines(path);
    if (lines < 0) fail($sformatf("missing case file %s", path));
    else if (expected_lines > 0 && lines != expected_lines) begin
      fail($sformatf("%s has %0d lines, expected %0d", path, lines, expected_lines));
    end
  endtask

  task automatic read_case(string name, bit second = 0);
    string folder = {cases_root, "/", name, "/"};
    int lines;
    read_hex({folder, "steer.hex"}, STEER_WORDS, lines);
    if (lines == STEER_WORDS) $readmemh({folder, "steer.hex"}, steer_data);
    read_hex({folder, "weights.hex"}, WEIGHT_WORDS, lines);
    if (lines == WEIGHT_WORDS) $readmemh({folder, "weights.hex"}, weight_data);
    read_hex({folder, "config.hex"}, 35, lines);
    if (lines == 35) $readmemh({folder, "config.hex"}, config_data);
    case_nsb = int'(config_data[0]);
    if (case_nsb < 1 || case_nsb > 32) fail($sformatf("%s: NSB %0d in config.hex", name, case_nsb));
    read_hex({folder, "expect.hex"}, 128 * case_nsb, expect_lines);
    if (expect_lines == 128 * case_nsb) $readmemh({folder, "expect.hex"}, expect_data);
    read_power({folder, "power.txt"}, 0);
    power2_known = 0;
    if (second) begin
      read_hex({folder, "expect2.hex"}, 128 * case_nsb, expect2_lines);
      if (expect2_lines == 128 * case_nsb) $readmemh({folder, "expect2.hex"}, expect2_data);
      read_power({folder, "power2.txt"}, 1);
    end
  endtask

  // lines of "index total scale", one for each of the 32 ports
  task automatic read_power(string path, bit second);
    int handle;
    int index;
    longint total;
    int scale;
    int lines = 0;
    logic [31:0] seen = '0;
    if (second) power2_known = 0;
    else power_known = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    while ($fscanf(handle, "%d %d %d", index, total, scale) == 3) begin
      lines++;
      if (index < 0 || index > 31 || total < 0 || total >= 64'h40_0000_0000) begin
        fail($sformatf("%s: line %0d reads %0d %0d", path, lines, index, total));
      end else begin
        seen[index] = 1'b1;
        if (second) power2_total[index] = 38'(total);
        else power_total[index] = 38'(total);
      end
    end
    $fclose(handle);
    if (lines != 32 || seen !== 32'hFFFFFFFF) begin
      fail($sformatf("%s has %0d port lines, expected one for each of 32 ports", path, lines));
    end else if (second) begin
      power2_known = 1;
    end else begin
      power_known = 1;
    end
  endtask

  // a port is scaled when its total exceeds 64 times its HEADROOM (up to 38 bits each side)
  function automatic logic [31:0] scaled_ports(bit second);
    logic [31:0] ports;
    for (int port = 0; port < 32; port++) begin
      logic [63:0] total = 64'(second ? power2_total[port] : power_total[port]);
      ports[port] = total > 64'(config_data[3 + port]) * 64'd64;
    end
    return ports;
  endfunction

  task automatic read_second_steering(string name);
    int lines;
    read_hex({cases_root, "/", name, "/steer2.hex"}, STEER_WORDS, lines);
    if (lines == STEER_WORDS) $readmemh({cases_root, "/", name, "/steer2.hex"}, steer2_data);
  endtask

  task automatic configure_case();
    register_write(ADDR_NSB, config_data[0]);
    register_write(ADDR_MUTE, config_data[1]);
    register_write(ADDR_REG_DIAG, config_data[2]);
    for (int port = 0; port < 32; port++) begin
      register_write(ADDR_HEADROOM + 12'(4 * port), config_data[3 + port]);
    end
    expect_register(ADDR_NSB, config_data[0], "NSB written");
    expect_register(ADDR_MUTE, config_data[1], "MUTE written");
    expect_register(ADDR_REG_DIAG, config_data[2], "REG_DIAG written");
    for (int port = 0; port < 32; port++) begin
      expect_register(ADDR_HEADROOM + 12'(4 * port), config_data[3 + port], "HEADROOM written");
    end
    headroom_known = 1;
  endtask

  // loads

  task automatic begin_load(bit table_index, int start, int count, int source, int source_start,
                            int gap, string what);
    logic [31:0] status;
    logic [31:0] ignored;
    logic error;
    int command_id;
    int status_id;
    register_write(ADDR_LOAD_TABLE, 32'(table_index));
    register_write(ADDR_LOAD_START, 32'(start));
    register_write(ADDR_LOAD_COUNT, 32'(count));
    feed_source = source;
    feed_index = source_start;
    feed_gap = gap;
    feed_left = count;
    command_id = issue(1, ADDR_COMMAND, COMMAND_LOAD);
    status_id = issue(0, ADDR_STATUS, 0);
    wait_transfer(command_id, ignored, error);
    if (error !== 1'b0) fail({what, ": ERROR response to LOAD"});
    wait_transfer(status_id, status, error);
    if (status[BUSY] !== 1'b1) fail($sformatf("%s: STATUS %08h right after LOAD", what, status));
    read_status(status);
    if (status[REFUSED] !== 1'b0) fail($sformatf("%s: STATUS %08h after LOAD", what, status));
  endtask

  task automatic wait_feed(int limit_cycles, string what);
    longint deadline = clk_edges + limit_cycles;
    while (feed_left > 0 && clk_edges < deadline) @(posedge clk);
    if (feed_left > 0) begin
      fail($sformatf("%s: %0d words still to load after %0d cycles", what, feed_left, limit_cycles));
      feed_left = 0;
    end
  endtask

  task automatic load_words(bit table_index, int start, int count, int source, int source_start,
                            int gap = 0, string what = "load");
    logic [31:0] status;
    int beats_before = beats_taken;
    begin_load(table_index, start, count, source, source_start, gap, what);
    wait_feed(4 * count + 2000, what);
    wait_idle(400, status, what);
    if (status[5:0] !== 6'b100000) fail($sformatf("%s: STATUS %08h after the load", what, status));
    if (beats_taken - beats_before != count) begin
      fail($sformatf("%s: %0d words taken, expected %0d", what, beats_taken - beats_before, count));
    end
  endtask

  // a LOAD that must be refused: nothing changes and no word is taken
  task automatic refused_load(bit table_index, int start, int count, string what);
    logic [31:0] status;
    int beats_before = beats_taken;
    register_write(ADDR_LOAD_TABLE, 32'(table_index));
    register_write(ADDR_LOAD_START, 32'(start));
    register_write(ADDR_LOAD_COUNT, 32'(count));
    register_write(ADDR_COMMAND, COMMAND_LOAD);
    read_status(status);
    if (status[REFUSED] !== 1'b1 || status[BUSY] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h, expected a refusal", what, status));
    end
    expect_register(ADDR_IRQ_STATUS, 32'h2, {what, ": IRQ_STATUS REFUSED"}, 32'h2);
    clk_cycles(40);
    if (beats_taken != beats_before) fail({what, ": words were taken"});
    register_write(ADDR_IRQ_STATUS, 32'h2);
  endtask

  // the words that a run at this NSB reads: the steering groups of its subbands,
  // and each weight SRAM from word 0 up to its last subband
  task automatic load_needed(int nsb, int steering_source = FROM_STEER, int gap = 0);
    int groups = (nsb + 3) / 4;
    load_words(0, 0, 192 * groups, steering_source, 0, gap, "steering load");
    for (int polarization = 0; polarization < 2; polarization++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int subbands = (nsb - parity + 1) / 2;
        int first = 256 * (2 * polarization + parity);
        if (subbands > 0) load_words(1, first, 16 * subbands, FROM_WEIGHTS, first, gap, "weight load");
      end
    end
  endtask

  task automatic load_full(int gap = 0);
    load_words(0, 0, 1024, FROM_STEER, 0, gap, "steering load");
    load_words(0, 1024, STEER_WORDS - 1024, FROM_STEER, 1024, gap, "steering load at the table's end");
    load_words(1, 0, WEIGHT_WORDS, FROM_WEIGHTS, 0, gap, "weight load");
  endtask

  // runs

  real start_time = 0.0;

  task automatic arm_output(int nsb, bit second);
    output_count = 128 * nsb;
    output_index = 0;
    output_second = second;
    pol0_words = 64 * nsb;
    forced_index = -1;
    long_refusal_done = 0;
    segment_kinds.delete();
    segment_lengths.delete();
    segment_kind = SEGMENT_READY;
    segment_left = 0;
    refused_cycles = 0;
    output_armed = 1;
    expected_scaled = scaled_ports(second);
    expected_scaled_known = headroom_known && nsb == case_nsb && (second ? power2_known : power_known);
  endtask

  // START, then STATUS in the next transfer, which must already show BUSY
  task automatic start_run(int nsb, bit second, string what);
    logic [31:0] status;
    logic [31:0] ignored;
    logic error;
    int command_id;
    int status_id;
    arm_output(nsb, second);
    command_id = issue(1, ADDR_COMMAND, COMMAND_START);
    status_id = issue(0, ADDR_STATUS, 0);
    wait_transfer(command_id, ignored, error);
    start_time = result_time[command_id % 256];
    if (error !== 1'b0) fail({what, ": ERROR response to START"});
    wait_transfer(status_id, status, error);
    if (status[BUSY] !== 1'b1) fail($sformatf("%s: STATUS %08h right after START", what, status));
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[REFUSED] !== 1'b0 || status[DONE] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h after START", what, status));
    end
  endtask

  task automatic wait_words(int limit_cycles, string what);
    longint deadline = clk_edges + limit_cycles;
    while (output_armed && clk_edges < deadline) @(posedge clk);
    if (output_armed) begin
      fail($sformatf("%s: %0d of %0d words after %0d cycles", what, output_index, output_count, limit_cycles));
      output_armed = 0;
    end
  endtask

  task automatic finish_run(string what, bit refused = 0);
    logic [31:0] status;
    wait_idle(200, status, what);
    if (status[5:0] !== {2'b10, refused, 3'b000}) fail($sformatf("%s: STATUS %08h after the run", what, status));
    if (expected_scaled_known) expect_register(ADDR_SCALED, expected_scaled, {what, ": SCALED after the run"});
    else $display("%s: SCALED not checked, the run's HEADROOM values are not the case's", what);
    clk_cycles(8);
    if (wo_valid !== 1'b0) fail($sformatf("%s: wo_valid after the last word", what));
  endtask

  function automatic int run_limit(int nsb);
    return 2 * nsb * 4000 + 4000;
  endfunction

  task automatic full_run(int nsb, bit second, string what, int extra_cycles = 0);
    start_run(nsb, second, what);
    wait_words(run_limit(nsb) + extra_cycles, what);
    finish_run(what);
  endtask

  // watchdog

  task automatic watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        $display("FAIL %0.1f ns: watchdog, the run took longer than %0.0f ns", $realtime, limit_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  // test: workload

  task automatic test_workload();
    logic [31:0] row_count;
    logic [31:0] solve_count;
    logic [31:0] reproj_count;
    int measured;
    watchdog(120000.0);
    read_case("workload");
    initial_reset();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    configure_case();
    load_full();
    full_run(case_nsb, 0, "workload");
    measured = int'((last_word_time - start_time) / clk_period + 0.5);
    register_read(ADDR_ROW_CYCLES, row_count);
    register_read(ADDR_SOLVE_CYCLES, solve_count);
    register_read(ADDR_REPROJ_CYCLES, reproj_count);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the run");
    $display("FIGURE row_interval %0d", row_count);
    $display("FIGURE solve_cycles %0d", solve_count);
    $display("workload reproj_cycles %0d, four subbands", reproj_count);
    $display("measured reproj_cycles %0d from the START write's acceptance to the last word", measured);
    check_counters(row_count, solve_count, reproj_count, measured);
  endtask

  // the core counts from its own start, a few crossing cycles after the write
  task automatic check_counters(logic [31:0] row_count, logic [31:0] solve_count, logic [31:0] reproj_count, int measured);
    if (row_count == 0 || row_count > 16'hFFFF) fail($sformatf("ROW_CYCLES %0d", row_count));
    if (solve_count == 0 || solve_count > 16'hFFFF) fail($sformatf("SOLVE_CYCLES %0d", solve_count));
    if (reproj_count > measured || measured - reproj_count > 32) begin
      fail($sformatf("REPROJ_CYCLES %0d against %0d measured", reproj_count, measured));
    end
  endtask

  // test: reproj

  task automatic test_reproj();
    logic [31:0] row_count;
    logic [31:0] solve_count;
    logic [31:0] reproj_count;
    int measured;
    watchdog(400000.0);
    read_case("reproj");
    initial_reset();
    configure_case();
    load_full();
    full_run(case_nsb, 0, "reproj");
    measured = int'((last_word_time - start_time) / clk_period + 0.5);
    register_read(ADDR_ROW_CYCLES, row_count);
    register_read(ADDR_SOLVE_CYCLES, solve_count);
    register_read(ADDR_REPROJ_CYCLES, reproj_count);
    $display("FIGURE full_reproj_cycles %0d", reproj_count);
    $display("measured reproj_cycles %0d from the START write's acceptance to the last word", measured);
    $display("solve_cycles %0d, row_interval %0d", solve_count, row_count);
    check_counters(row_count, solve_count, reproj_count, measured);
  endtask

  // test: stalls

  task automatic test_stalls();
    logic [31:0] solve_count;
    logic [31:0] reproj_count;
    watchdog(200000.0);
    read_case("workload", 1);
    initial_reset();
    configure_case();
    load_full(20);
    ready_mode = READY_STALLS;
    full_run(case_nsb, 0, "stalled workload", 40000);
    register_read(ADDR_SOLVE_CYCLES, solve_count);
    register_read(ADDR_REPROJ_CYCLES, reproj_count);
    $display("stalled run: solve_cycles %0d, reproj_cycles %0d, %0d cycles refused", solve_count, reproj_count, refused_cycles);
    // a freeze of about 2,800 cycles lies within at most two solves
    if (solve_count < 4000) fail($sformatf("SOLVE_CYCLES %0d: the long refusal did not stall a solve", solve_count));

    // the same configuration again, on the weights that the first run wrote back
    light_stalls = 1;
    full_run(case_nsb, 1, "second stalled workload", 40000);
    ready_mode = READY_ALWAYS;
  endtask

  // test: resets

  task automatic wait_clk_random(int low, int high);
    clk_cycles(random_range(low, high));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    int read_id;
    int start_id;
    int beats_before;
    int target;
    watchdog(300000.0);
    read_case("reload");
    initial_reset();
    expect_status(32'h0, 32'h3F, "STATUS after both resets from the start state");
    configure_case();
    load_needed(case_nsb);

    // clk reset alone during the solves, before any write-back
    start_run(case_nsb, 0, "run to abort");
    wait_clk_random(500, 1500);
    fork
      reset_core();
      begin
        hclk_cycles(5);
        expect_status(32'h11, 32'h17, "STATUS during a clk reset");
      end
    join
    read_id = issue(0, ADDR_STATUS, 0);
    start_id = issue(1, ADDR_COMMAND, COMMAND_START);
    wait_transfer(read_id, status, error);
    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h in the first cycle after a clk reset: DONE", status));
    wait_transfer(start_id, data, error);
    read_status(status);
    if (status[REFUSED] === 1'b1) begin
      $display("START in the first cycle after the clk reset: refused");
      wait_idle(200, status, "after the clk reset");
      if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after an aborted run", status));
      full_run(case_nsb, 0, "run after the clk reset");
    end else begin
      $display("START in the first cycle after the clk reset: accepted");
      arm_output(case_nsb, 0);
      wait_words(run_limit(case_nsb), "run started in the first cycle after the clk reset");
      finish_run("run started in the first cycle after the clk reset");
    end

    // hclk reset alone during the solves, and the run goes on to its end
    load_needed(case_nsb);
    start_run(case_nsb, 0, "run across an hclk reset");
    wait_clk_random(1000, 3000);
    fabric_reset_during_run("hclk reset during the solves");
    wait_words(run_limit(case_nsb), "run across an hclk reset");
    finish_after_fabric_reset("run across an hclk reset");

    // hclk reset alone during polarization 1's output, held up by back-pressure so
    // that the run cannot end within the reset
    configure_case();
    load_needed(case_nsb);
    ready_mode = READY_HOLD;
    hold_after = random_range(66, 120);
    start_run(case_nsb, 0, "run across an hclk reset in the output");
    while (output_armed && output_index < hold_after) @(posedge clk);
    fabric_reset_during_run("hclk reset during the output");
    ready_mode = READY_ALWAYS;
    wait_words(run_limit(case_nsb), "run across an hclk reset in the output");
    finish_after_fabric_reset("run across an hclk reset in the output");

    // clk reset alone during a load
    configure_case();
    beats_before = beats_taken;
    begin_load(1, 0, WEIGHT_WORDS, FROM_WEIGHTS, 0, 20, "load to abort");
    target = random_range(100, 600);
    while (beats_taken - beats_before < target) @(posedge clk);
    wait_clk_random(0, 3);
    fork
      reset_core();
      begin
        hclk_cycles(5);
        expect_status(32'h11, 32'h17, "STATUS during a clk reset in a load");
      end
    join
    read_status(status);
    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h after a load aborted by a clk reset", status));
    wait_idle(200, status, "after the clk reset in a load");
    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after an aborted load", status));
    register_write(ADDR_IRQ_STATUS, 32'h3);

    // hclk reset alone during a load, and the load goes on to its end
    beats_before = beats_taken;
    begin_load(1, 0, WEIGHT_WORDS, FROM_WEIGHTS, 0, 20, "load across an hclk reset");
    target = random_range(100, 500);
    while (beats_taken - beats_before < target) @(posedge clk);
    reset_fabric(RESET_CYCLES, 1, 1, read_id, start_id);
    wait_transfer(read_id, status, error);
    if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0 || status[REFUSED] !== 1'b0) begin
      fail($sformatf("STATUS %08h in the first cycle after an hclk reset during a load", status));
    end
    wait_transfer(start_id, data, error);
    expect_status(32'h9, 32'h9, "START refused after an hclk reset during a load");
    wait_feed(3000, "load across an hclk reset");
    wait_idle(400, status, "load across an hclk reset");
    if (beats_taken - beats_before != WEIGHT_WORDS) begin
      fail($sformatf("load across an hclk reset took %0d words", beats_taken - beats_before));
    end
    expect_registers_reset("after an hclk reset during a load");
    configure_case();
    load_words(0, 0, 192, FROM_STEER, 0, 0, "steering load");
    full_run(case_nsb, 0, "run on the load that crossed an hclk reset");

    // clk reset alone while a word waits in the output register
    configure_case();
    load_needed(case_nsb);
    ready_mode = READY_HOLD;
    hold_after = random_range(64, 120);
    start_run(case_nsb, 0, "run to abort in the output");
    while (wo_valid_cycles < 3) @(posedge clk);
    reset_core();
    ready_mode = READY_ALWAYS;
    read_status(status);
    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h after a run aborted in the output", status));
    wait_idle(200, status, "after the clk reset in the output");
    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after an aborted run", status));
    load_needed(case_nsb);
    full_run(case_nsb, 0, "run after the clk reset in the output");

    // both resets during the solves, START in the first cycle after
    configure_case();
    load_needed(case_nsb);
    start_run(case_nsb, 0, "run to abort with both resets");
    wait_clk_random(500, 6000);
    reset_both(1, 1, read_id, start_id);
    both_resets_outcome(read_id, start_id, "both resets during a run");
    configure_case();
    load_needed(case_nsb);
    full_run(case_nsb, 0, "run after both resets");

    // both resets during a load
    configure_case();
    beats_before = beats_taken;
    begin_load(1, 0, WEIGHT_WORDS, FROM_WEIGHTS, 0, 20, "load to abort with both resets");
    target = random_range(100, 600);
    while (beats_taken - beats_before < target) @(posedge clk);
    reset_both(1, 0, read_id, start_id);
    both_resets_outcome(read_id, -1, "both resets during a load");

    // each reset in each cycle of a command's crossing
    sweep_resets();
    sweep_crossing();
  endtask

  task automatic fabric_reset_during_run(string what);
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    int read_id;
    int start_id;
    int ignored_id;
    fork
      reset_fabric(RESET_CYCLES, 1, 1, read_id, start_id);
      begin
        // transfers during the reset are ignored
        hclk_cycles(4);
        ignored_id = issue(1, ADDR_NSB, 32'd7);
        ignored_id = issue(1, ADDR_COMMAND, COMMAND_START);
      end
    join
    wait_transfer(read_id, status, error);
    if (status[BUSY] !== 1'b1 || status[REFUSED] !== 1'b0 || status[DONE] !== 1'b0 || status[CORE_RESET] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h in the first cycle after the reset", what, status));
    end
    wait_transfer(start_id, data, error);
    expect_status(32'h9, 32'h9, {what, ": START in the first cycles after the reset"});
    expect_register(ADDR_IRQ_STATUS, 32'h2, {what, ": IRQ_STATUS"});
    expect_registers_reset(what);
  endtask

  task automatic finish_after_fabric_reset(string what);
    logic [31:0] status;
    wait_idle(200, status, what);
    // the interface chapter leaves DONE open after an hclk reset
    $display("%s: STATUS %08h when idle", what, status);
    if (status[BUSY] !== 1'b0 || status[RUN] !== 1'b0) fail($sformatf("%s: STATUS %08h", what, status));
    register_write(ADDR_IRQ_STATUS, 32'h3);
  endtask

  task automatic expect_registers_reset(string what);
    expect_register(ADDR_NSB, 32'd32, {what, ": NSB"});
    expect_register(ADDR_MUTE, 32'd0, {what, ": MUTE"});
    expect_register(ADDR_REG_DIAG, 32'h2000, {what, ": REG_DIAG"});
    expect_register(ADDR_LOAD_TABLE, 32'd0, {what, ": LOAD_TABLE"});
    expect_register(ADDR_LOAD_START, 32'd0, {what, ": LOAD_START"});
    expect_register(ADDR_LOAD_COUNT, 32'd0, {what, ": LOAD_COUNT"});
    expect_register(ADDR_IRQ_ENABLE, 32'd0, {what, ": IRQ_ENABLE"});
    expect_register(ADDR_HEADROOM, 32'hFFFFFFFF, {what, ": HEADROOM0"});
    expect_register(ADDR_HEADROOM + 12'h7C, 32'hFFFFFFFF, {what, ": HEADROOM31"});
  endtask

  task automatic both_resets_outcome(int read_id, int start_id, string what);
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    output_armed = 0;
    feed_left = 0;
    wait_transfer(read_id, status, error);
    if (status[DONE] !== 1'b0 || status[REFUSED] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h in the first cycle after the resets", what, status));
    end
    if (start_id >= 0) begin
      wait_transfer(start_id, data, error);
      read_status(status);
      if (status[REFUSED] === 1'b1) begin
        $display("%s: START in the first cycle after: refused", what);
      end else begin
        // accepted with the reset configuration (NSB 32): abort it after it has started
        $display("%s: START in the first cycle after: accepted", what);
        if (status[BUSY] !== 1'b1) fail($sformatf("%s: STATUS %08h after the accepted START", what, status));
        clk_cycles(200);
        expect_status(32'h3, 32'h3, {what, ": the run started after both resets"});
        reset_core();
      end
    end
    wait_idle(200, status, what);
    hclk_cycles(20);
    read_status(status);
    if ((status & 32'h37) !== 32'h0) fail($sformatf("%s: STATUS %08h, expected idle", what, status));
    clk_cycles(100);
    expect_registers_reset(what);
    register_write(ADDR_IRQ_STATUS, 32'h3);
  endtask

  // the command handshake crosses both ways in about 20 clk cycles, and a two-word load
  // spans request, capture, the words, acknowledge and release
  task automatic sweep_resets();
    logic [31:0] status;
    logic [31:0] ignored;
    logic error;
    int command_id;
    int beats_before;
    int read_id;
    int start_id;
    for (int offset = 0; offset < 32; offset++) begin
      configure_sweep_load();
      beats_before = beats_taken;
      command_id = issue(1, ADDR_COMMAND, COMMAND_LOAD);
      wait_transfer(command_id, ignored, error);
      clk_cycles(offset);
      reset_core(RESET_CYCLES, 1);
      clk_cycles(4);
      wait_idle(200, status, $sformatf("clk reset %0d cycles into a load", offset));
      if (status[DONE] === 1'b1 && beats_taken - beats_before != 2) begin
        fail($sformatf("clk reset %0d cycles into a load: DONE with %0d words", offset, beats_taken - beats_before));
      end
      $display("clk reset %0d cycles into a load: %0d words, DONE %b", offset, beats_taken - beats_before, status[DONE]);
      sweep_alive($sformatf("clk reset %0d cycles into a load", offset));
    end
    for (int offset = 0; offset < 16; offset++) begin
      configure_sweep_load();
      beats_before = beats_taken;
      command_id = issue(1, ADDR_COMMAND, COMMAND_LOAD);
      // from the edge that ends the write's data phase on
      do @(posedge hclk); while (!(address_valid && address_id == command_id));
      hclk_cycles(offset);
      hresetn_next = 1'b0;
      @(posedge hclk);
      repeat (RESET_CYCLES - 1) @(posedge hclk);
      hresetn_next = 1'b1;
      @(posedge hclk);
      wait_transfer(command_id, ignored, error);
      wait_idle(200, status, $sformatf("hclk reset %0d cycles into a load", offset));
      clk_cycles(40);
      if (beats_taken - beats_before != 0 && beats_taken - beats_before != 2) begin
        fail($sformatf("hclk reset %0d cycles into a load: %0d of 2 words taken", offset, beats_taken - beats_before));
      end
      $display("hclk reset %0d cycles into a load: %0d words", offset, beats_taken - beats_before);
      feed_left = 0;
      sweep_alive($sformatf("hclk reset %0d cycles into a load", offset));
    end
    configure_case();
    for (int offset = 0; offset < 20; offset++) begin
      register_write(ADDR_NSB, 32'd1);
      command_id = issue(1, ADDR_COMMAND, COMMAND_START);
      arm_output(1, 0);
      wait_transfer(command_id, ignored, error);
      clk_cycles(offset);
      reset_core(RESET_CYCLES, 1);
      wait_idle(200, status, $sformatf("clk reset %0d cycles into a START", offset));
      if (status[DONE] !== 1'b0) fail($sformatf("clk reset %0d cycles into a START: DONE", offset));
      clk_cycles(60);
      expect_status(32'h0, 32'h3, $sformatf("clk reset %0d cycles into a START: no run afterwards", offset));
    end
  endtask

  task automatic configure_sweep_load();
    register_write(ADDR_LOAD_TABLE, 32'h0);
    register_write(ADDR_LOAD_START, 32'd192);
    register_write(ADDR_LOAD_COUNT, 32'd2);
    feed_source = FROM_STEER;
    feed_index = 192;
    feed_gap = 0;
    feed_left = 2;
  endtask

  task automatic sweep_alive(string what);
    feed_left = 0;
    clk_cycles(2);
    load_words(0, 194, 1, FROM_STEER, 194, 0, {what, ": the next load"});
    register_write(ADDR_IRQ_STATUS, 32'h3);
  endtask

  // resets across a command's crossing: each reset at its minimum length, its first edge in each
  // cycle of the request or of the acknowledge, and STATUS and START in the first transfers after it

  localparam int CLK_RESET = 0;
  localparam int HCLK_RESET = 1;
  localparam int BOTH_RESETS = 2;

  bit crossing_run_kept = 0;

  task automatic sweep_crossing();
    int kind;
    configure_case();
    load_needed(case_nsb);

    // a START's request, from its acceptance to past the core's capture
    for (int offset = 0; offset < 20; offset++) cross_start(CLK_RESET, offset);
    sweep_alive("clk resets into a START");
    for (int offset = 0; offset < 10; offset++) cross_start(BOTH_RESETS, offset);
    sweep_alive("both resets into a START");
    crossing_run_kept = 0;
    for (int offset = 0; offset < 10; offset++) cross_start(HCLK_RESET, offset);
    sweep_alive("hclk resets into a START");

    // the acknowledge of a one-word LOAD, from its word to past BUSY falling
    for (int offset = 0; offset < 20; offset++) cross_load(CLK_RESET, offset);
    sweep_alive("clk resets after a LOAD's word");
    for (int offset = 0; offset < 10; offset++) cross_load(HCLK_RESET, offset);
    sweep_alive("hclk resets after a LOAD's word");
    for (int offset = 0; offset < 10; offset++) cross_load(BOTH_RESETS, offset);
    sweep_alive("both resets after a LOAD's word");

    // a START's acknowledge comes only at the end of its run, so one kind of reset meets it at one
    // cycle, both from the seed. The run is the checked run after the sweeps.
    kind = random_below(3);
    cross_run_end(kind, random_below(kind == CLK_RESET ? 20 : 10));
    sweep_alive("a reset after a run's last word");
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      CLK_RESET:  return "clk reset";
      HCLK_RESET: return "hclk reset";
      default:    return "both resets";
    endcase
  endfunction

  function automatic string start_outcome(bit accepted, bit start_first);
    string text;
    if (start_first) text = "START first";
    else text = "STATUS first";
    if (accepted) return {text, ", START accepted"};
    return {text, ", START refused"};
  endfunction

  // random traffic before each point, so that each starts from another state
  task automatic crossing_traffic();
    logic [31:0] status;
    case (random_below(4))
      0: ;
      1: register_write(ADDR_COMMAND, 32'h3);
      2: load_words(0, 195, 1, FROM_STEER, 195, 0, "load before a sweep point");
      default: begin
        register_write(ADDR_NSB, config_data[0]);
        read_status(status);
      end
    endcase
    register_write(ADDR_IRQ_STATUS, 32'h3);
    clk_cycles(random_below(12));
  endtask

  // the reset's first edge comes offset edges of its own clock after the reference edge, which is
  // a clk edge or an hclk edge
  task automatic wait_offset(int kind, int offset, bit from_clk);
    if (kind == CLK_RESET) begin
      if (!from_clk) @(posedge clk);
      clk_cycles(offset);
    end else begin
      if (from_clk) @(posedge hclk);
      hclk_cycles(offset);
    end
  endtask

  // STATUS and START in either order in the first two address phases after the last reset ends,
  // two IDLE transfers, then STATUS more than four hclk cycles after it
  function automatic void queue_access(bit start_first, output int first_id, output int start_id,
                                       output int late_id);
    int ignored;
    if (start_first) begin
      start_id = issue(1, ADDR_COMMAND, COMMAND_START);
      first_id = issue(0, ADDR_STATUS, 0);
    end else begin
      first_id = issue(0, ADDR_STATUS, 0);
      start_id = issue(1, ADDR_COMMAND, COMMAND_START);
    end
    ignored = issue(0, ADDR_STATUS, 0, 3'b010, 2'b00);
    ignored = issue(0, ADDR_STATUS, 0, 3'b010, 2'b00);
    late_id = issue(0, ADDR_STATUS, 0);
  endfunction

  // from the current edge of the reset's clock; in both, rst_n starts shift clk cycles after
  // hresetn and ends before it
  task automatic crossing_reset(int kind, int shift, bit start_first, output int first_id,
                                output int start_id, output int late_id);
    int first_local;
    int start_local;
    int late_local;
    if (kind == CLK_RESET) begin
      rst_n_next = 1'b0;
      repeat (RESET_CYCLES - 1) @(posedge clk);
      // queued half a clk cycle before the last edge in reset, the first address phase meets
      // the first hclk edge after rst_n rises
      @(negedge clk);
      queue_access(start_first, first_local, start_local, late_local);
      @(posedge clk);
      rst_n_next = 1'b1;
      @(posedge clk);
    end else begin
      fork
        begin
          hresetn_next = 1'b0;
          repeat (RESET_CYCLES) @(posedge hclk);
          hresetn_next = 1'b1;
          queue_access(start_first, first_local, start_local, late_local);
          @(posedge hclk);
        end
        begin
          if (kind == BOTH_RESETS) begin
            @(posedge clk);
            clk_cycles(shift);
            reset_core(RESET_CYCLES, 1);
          end
        end
      join
    end
    first_id = first_local;
    start_id = start_local;
    late_id = late_local;
  endtask

  // the first STATUS after the reset, with the bits that no outcome allows
  task automatic crossing_first_status(int kind, bit start_first, logic [31:0] status, bit done_open,
                                       bit run_open, string what);
    if ((!done_open && status[DONE] !== 1'b0) || (!run_open && status[RUN] !== 1'b0)
        || status[LOAD] !== 1'b0 || (!start_first && status[REFUSED] !== 1'b0)
        || (kind == HCLK_RESET && status[CORE_RESET] !== 1'b0)
        || (kind == BOTH_RESETS && !start_first && status[BUSY] === 1'b1 && status[CORE_RESET] !== 1'b1)) begin
      fail($sformatf("%s: STATUS %08h in the first cycle after the reset", what, status));
    end
  endtask

  // the START of the first transfers: a refusal needs BUSY, and an accepted START must start. It
  // is then cut short by a clk reset, since at the reset NSB of 32 it would run for 220,000 cycles.
  task automatic crossing_new_start(int kind, bit start_first, logic [31:0] first_status,
                                    int start_id, int late_id, string what, output bit accepted);
    logic [31:0] status;
    logic [31:0] ignored;
    logic error;
    bit started = 0;
    wait_transfer(start_id, ignored, error);
    wait_transfer(late_id, status, error);
    if (error !== 1'b0) fail({what, ": ERROR response in the first transfers after the reset"});
    if (kind != HCLK_RESET && status[CORE_RESET] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h more than four hclk cycles after the reset", what, status));
    end
    accepted = status[REFUSED] === 1'b0;
    if (accepted && start_first && (first_status[BUSY] !== 1'b1 || first_status[REFUSED] !== 1'b0)) begin
      fail($sformatf("%s: STATUS %08h right after the accepted START", what, first_status));
    end
    if (!accepted && !start_first && first_status[BUSY] !== 1'b1) begin
      fail($sformatf("%s: START refused after STATUS %08h", what, first_status));
    end
    expect_register(ADDR_IRQ_STATUS, accepted ? 32'h0 : 32'h2, {what, ": IRQ_STATUS REFUSED"}, 32'h2);
    if (accepted) begin
      for (int poll = 0; poll < 10 && !started; poll++) begin
        read_status(status);
        if (status[BUSY] !== 1'b1 || status[REFUSED] !== 1'b0) begin
          fail($sformatf("%s: STATUS %08h after the accepted START", what, status));
        end
        started = status[RUN] === 1'b1;
      end
      if (!started) fail({what, ": the START accepted after the reset did not start"});
      reset_core();
    end
  endtask

  // nothing runs or loads afterwards, and REFUSED tells the START's outcome
  task automatic crossing_settle(bit accepted, bit done_open, string what);
    logic [31:0] status;
    logic [31:0] mask = done_open ? 32'h1F : 32'h3F;
    feed_left = 0;
    wait_idle(200, status, what);
    clk_cycles(20);
    read_status(status);
    if ((status & mask) !== (accepted ? 32'h0 : 32'h8)) begin
      fail($sformatf("%s: STATUS %08h when settled", what, status));
    end
  endtask

  task automatic cross_start(int kind, int offset);
    logic [31:0] first_status;
    logic [31:0] status;
    logic error;
    int command_id;
    int first_id;
    int start_id;
    int late_id;
    bit start_first = random_below(2) == 1;
    int shift = random_below(16);
    bit started;
    bit kept = 0;
    bit accepted;
    string what = $sformatf("%s %0d cycles into a START", reset_name(kind), offset);

    // hresetn clears the configuration, which the run that goes on needs
    if (kind == HCLK_RESET && !crossing_run_kept) configure_case();
    crossing_traffic();
    arm_output(case_nsb, 0);
    command_id = issue(1, ADDR_COMMAND, COMMAND_START);
    do @(posedge hclk); while (!(address_valid && address_id == command_id));
    wait_offset(kind, offset, 0);
    crossing_reset(kind, shift, start_first, first_id, start_id, late_id);
    wait_transfer(first_id, first_status, error);
    crossing_first_status(kind, start_first, first_status, 0, kind == HCLK_RESET, what);

    // after hresetn alone the START has reached the core and runs, or is gone; offset 0 ends the
    // write's data phase in reset
    started = kind == HCLK_RESET && first_status[RUN] === 1'b1;
    if (kind == HCLK_RESET && !started) output_armed = 0;
    if (kind == HCLK_RESET && !start_first && first_status[BUSY] !== first_status[RUN]) begin
      fail($sformatf("%s: STATUS %08h, BUSY and RUN differ", what, first_status));
    end
    if (kind == HCLK_RESET && offset == 0 && started) fail({what, ": a write ending in reset started a run"});
    if (kind == HCLK_RESET && offset == 9 && !started) fail({what, ": the START never reached the core"});
    crossing_new_start(kind, start_first, first_status, start_id, late_id, what, accepted);
    if (started && accepted) fail({what, ": a second START accepted during the run"});

    // the first run that goes on is checked word for word and ends without DONE; a clk reset
    // ends the later ones, which would only repeat it
    if (started && !crossing_run_kept) begin
      crossing_run_kept = 1;
      kept = 1;
      wait_words(run_limit(case_nsb), what);
      wait_idle(200, status, what);
      expect_register(ADDR_IRQ_STATUS, 32'h2, {what, ": IRQ_STATUS after the run"});
    end else if (started) begin
      reset_core();
    end
    if (started) $display("%s: the run goes on, %s", what, start_outcome(accepted, start_first));
    else $display("%s: no run, %s", what, start_outcome(accepted, start_first));
    crossing_settle(accepted, 0, what);
    if (kept) load_needed(case_nsb);
  endtask

  task automatic cross_load(int kind, int offset);
    logic [31:0] first_status;
    logic [31:0] status;
    logic error;
    int command_id;
    int first_id;
    int start_id;
    int late_id;
    int beats_before;
    longint deadline;
    bit start_first = random_below(2) == 1;
    int shift = random_below(16);
    bit accepted;
    string what = $sformatf("%s %0d cycles after a LOAD's word", reset_name(kind), offset);

    crossing_traffic();
    register_write(ADDR_LOAD_TABLE, 32'h0);
    register_write(ADDR_LOAD_START, 32'd196);
    register_write(ADDR_LOAD_COUNT, 32'd1);
    feed_source = FROM_STEER;
    feed_index = 196;
    feed_gap = 0;
    feed_left = 1;
    beats_before = beats_taken;
    command_id = issue(1, ADDR_COMMAND, COMMAND_LOAD);
    deadline = clk_edges + 200;
    do @(posedge clk); while (!(ld_valid === 1'b1 && ld_ready === 1'b1) && clk_edges < deadline);
    if (clk_edges >= deadline) fail({what, ": the word was not taken"});
    wait_offset(kind, offset, 1);
    crossing_reset(kind, shift, start_first, first_id, start_id, late_id);
    wait_transfer(first_id, first_status, error);
    crossing_first_status(kind, start_first, first_status, kind == CLK_RESET, 0, what);
    crossing_new_start(kind, start_first, first_status, start_id, late_id, what, accepted);

    // the word is taken once, and DONE is kept only through a clk reset
    wait_idle(200, status, what);
    if (beats_taken - beats_before != 1) fail($sformatf("%s: %0d words taken", what, beats_taken - beats_before));
    $display("%s: DONE %b, %s", what, status[DONE], start_outcome(accepted, start_first));
    crossing_settle(accepted, kind == CLK_RESET && !accepted, what);
  endtask

  task automatic cross_run_end(int kind, int offset);
    logic [31:0] first_status;
    logic [31:0] status;
    logic error;
    int first_id;
    int start_id;
    int late_id;
    longint deadline;
    bit start_first = random_below(2) == 1;
    int shift = random_below(16);
    bit accepted;
    string what = $sformatf("%s %0d cycles after a run's last word", reset_name(kind), offset);

    configure_case();
    load_needed(case_nsb);
    crossing_traffic();
    start_run(case_nsb, 0, what);
    deadline = clk_edges + run_limit(case_nsb);
    do @(posedge clk); while (!(wo_valid === 1'b1 && wo_ready === 1'b1 && wo_last === 1'b1) && clk_edges < deadline);
    if (clk_edges >= deadline) fail({what, ": the run did not end"});
    wait_offset(kind, offset, 1);
    crossing_reset(kind, shift, start_first, first_id, start_id, late_id);
    wait_transfer(first_id, first_status, error);
    if (output_armed) fail($sformatf("%s: %0d of %0d words", what, output_index, output_count));
    crossing_first_status(kind, start_first, first_status, kind == CLK_RESET, 0, what);
    crossing_new_start(kind, start_first, first_status, start_id, late_id, what, accepted);
    wait_idle(200, status, what);
    $display("%s: DONE %b, %s", what, status[DONE], start_outcome(accepted, start_first));
    crossing_settle(accepted, kind == CLK_RESET && !accepted, what);
  endtask

  // test: loads

  task automatic test_loads();
    logic [31:0] status;
    int read_id;
    int start_id;
    watchdog(150000.0);
    read_case("reload", 1);
    read_second_steering("reload");
    initial_reset();
    clk_cycles(50);
    if (beats_taken != 0) fail("words taken before any LOAD");

    // refused loads of no words, of too many, or from past the table's end
    refused_load(0, 0, 0, "LOAD_COUNT 0");
    refused_load(0, 1500, 37, "steering load one word past the end");
    refused_load(0, 0, 1537, "steering load of 1,537 words");
    refused_load(1, 1000, 25, "weight load one word past the end");
    refused_load(1, 0, 1025, "weight load of 1,025 words");
    refused_load(1, 2047, 1, "weight load from word 2,047");
    refused_load(0, 1536, 1, "steering load from word 1,536");
    refused_load(0, 0, 4095, "steering load of 4,095 words");

    // ending exactly at each table's end
    load_words(0, 1535, 1, FROM_STEER, 1535, 0, "last steering word");
    load_words(1, 1023, 1, FROM_WEIGHTS, 1023, 0, "last weight word");
    load_words(1, 1000, 24, FROM_WEIGHTS, 1000, 30, "last 24 weight words");

    // partial loads with gaps around each reset, and garbage next to the words in use
    load_words(0, 192, 4, FROM_GARBAGE, 0, 0, "garbage after steering group 0");
    load_words(0, 0, 1, FROM_STEER, 0, 0, "steering word 0");
    load_words(0, 1, 63, FROM_STEER, 1, 40, "steering words 1 to 63");
    reset_core();
    load_words(0, 64, 67, FROM_STEER, 64, 10, "steering load after a clk reset");
    reset_fabric_plain();
    load_words(0, 131, 61, FROM_STEER, 131, 50, "steering load after an hclk reset");
    reset_both(0, 0, read_id, start_id);
    wait_idle(200, status, "both resets");
    load_words(1, 0, 16, FROM_WEIGHTS, 0, 25, "weight load after both resets");
    load_words(1, 16, 1, FROM_GARBAGE, 0, 0, "garbage after W0's words in use");
    load_words(1, 511, 1, FROM_GARBAGE, 0, 0, "garbage before W2");
    load_words(1, 528, 1, FROM_GARBAGE, 0, 0, "garbage after W2's words in use");

    // a LOAD during a load is refused, the first load goes on
    register_write(ADDR_LOAD_TABLE, 32'h1);
    register_write(ADDR_LOAD_START, 32'd512);
    register_write(ADDR_LOAD_COUNT, 32'd16);
    feed_source = FROM_WEIGHTS;
    feed_index = 512;
    feed_gap = 70;
    feed_left = 16;
    register_write(ADDR_COMMAND, COMMAND_LOAD);
    register_write(ADDR_COMMAND, COMMAND_LOAD);
    expect_status(32'h9, 32'h9, "LOAD during a load");
    register_write(ADDR_LOAD_COUNT, 32'd3);
    expect_register(ADDR_LOAD_COUNT, 32'd16, "LOAD_COUNT written during a load");
    wait_feed(400, "load with a refused LOAD");
    wait_idle(200, status, "load with a refused LOAD");
    if (status[DONE] !== 1'b1) fail($sformatf("STATUS %08h after the load", status));

    // a LOAD during a run is refused, and no word is taken while the run lasts
    configure_case();
    register_write(ADDR_IRQ_STATUS, 32'h3);
    start_run(case_nsb, 0, "run with a refused LOAD");
    clk_cycles(300);
    register_write(ADDR_LOAD_COUNT, 32'd5);
    register_write(ADDR_COMMAND, COMMAND_LOAD);
    expect_status(32'hB, 32'hF, "LOAD during a run");
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a LOAD during a run");
    wait_words(run_limit(case_nsb), "run with a refused LOAD");
    finish_run("run with a refused LOAD", 1);

    // another steering table over the first, then a run on the written-back weights
    load_words(0, 0, STEER_WORDS, FROM_STEER2, 0, 15, "second steering table");
    full_run(case_nsb, 1, "run on the second steering table");
  endtask

  // test: regs

  task automatic test_regs();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] values [0:31];
    logic error;
    int id;
    int read_id;
    int start_id;
    watchdog(150000.0);
    read_case("reload");
    initial_reset();

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h0, "STATUS reset value");
    expect_register(ADDR_NSB, 32'd32, "NSB reset value");
    expect_register(ADDR_MUTE, 32'h0, "MUTE reset value");
    expect_register(ADDR_REG_DIAG, 32'h2000, "REG_DIAG reset value");
    expect_register(ADDR_LOAD_TABLE, 32'h0, "LOAD_TABLE reset value");
    expect_register(ADDR_LOAD_START, 32'h0, "LOAD_START reset value");
    expect_register(ADDR_LOAD_COUNT, 32'h0, "LOAD_COUNT reset value");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_register(ADDR_ROW_CYCLES, 32'h0, "ROW_CYCLES reset value");
    expect_register(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES reset value");
    expect_register(ADDR_REPROJ_CYCLES, 32'h0, "REPROJ_CYCLES reset value");
    expect_register(ADDR_SCALED, 32'h0, "SCALED reset value");
    for (int port = 0; port < 32; port++) begin
      expect_register(ADDR_HEADROOM + 12'(4 * port), 32'hFFFFFFFF, $sformatf("HEADROOM%0d reset value", port));
    end
    if (irq !== 1'b0) fail("irq after reset");

    // read-write fields
    check_field(ADDR_NSB, 32'h3F, "NSB");
    check_field(ADDR_MUTE, 32'hFFFFFFFF, "MUTE");
    check_field(ADDR_REG_DIAG, 32'h1FFFF, "REG_DIAG");
    check_field(ADDR_LOAD_TABLE, 32'h1, "LOAD_TABLE");
    check_field(ADDR_LOAD_START, 32'h7FF, "LOAD_START");
    check_field(ADDR_LOAD_COUNT, 32'hFFF, "LOAD_COUNT");
    check_field(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    register_write(ADDR_IRQ_ENABLE, 32'h0);
    for (int port = 0; port < 32; port++) begin
      values[port] = random_word();
      register_write(ADDR_HEADROOM + 12'(4 * port), values[port]);
    end
    for (int port = 0; port < 32; port++) begin
      expect_register(ADDR_HEADROOM + 12'(4 * port), values[port], $sformatf("HEADROOM%0d", port));
    end

    // read-only registers ignore writes, and COMMAND reads with OKAY
    register_write(ADDR_ID, 32'h0);
    register_write(ADDR_STATUS, 32'hFFFFFFFF);
    register_write(ADDR_ROW_CYCLES, 32'hFFFFFFFF);
    register_write(ADDR_SOLVE_CYCLES, 32'hFFFFFFFF);
    register_write(ADDR_REPROJ_CYCLES, 32'hFFFFFFFF);
    register_write(ADDR_SCALED, 32'hFFFFFFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDR_ROW_CYCLES, 32'h0, "ROW_CYCLES after a write");
    expect_register(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after a write");
    expect_register(ADDR_REPROJ_CYCLES, 32'h0, "REPROJ_CYCLES after a write");
    expect_register(ADDR_SCALED, 32'h0, "SCALED after a write");
    register_read(ADDR_COMMAND, data);

    // ERROR on unlisted addresses and other sizes, with no effect
    register_write(ADDR_NSB, 32'd5);
    register_write(ADDR_MUTE, 32'h12345678);
    foreach (unmapped[index]) begin
      expect_error(0, unmapped[index], 3'b010, 32'h0);
      expect_error(1, unmapped[index], 3'b010, 32'hFFFFFFFF);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1, ADDR_NSB, 3'(size), 32'h0000001F);
        expect_error(0, ADDR_MUTE, 3'(size), 32'h0);
        expect_error(1, ADDR_COMMAND, 3'(size), COMMAND_LOAD);
      end
    end
    expect_register(ADDR_NSB, 32'd5, "NSB after ERROR transfers");
    expect_register(ADDR_MUTE, 32'h12345678, "MUTE after ERROR transfers");
    expect_register(ADDR_HEADROOM + 12'h0C, values[3], "HEADROOM3 after ERROR transfers");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after ERROR transfers");

    // transfers that are not for this slave, or not transfers
    id = issue(1, ADDR_NSB, 32'd9, 3'b010, 2'b00);
    id = issue(1, ADDR_NSB, 32'd9, 3'b010, 2'b01);
    wait_transfer(id, data, error);
    expect_register(ADDR_NSB, 32'd5, "NSB after IDLE and BUSY transfers");
    id = issue(1, ADDR_NSB, 32'd9, 3'b010, 2'b10, 0);
    wait_transfer(id, data, error);
    expect_register(ADDR_NSB, 32'd5, "NSB after a write without hsel");

    // command values
    register_write(ADDR_COMMAND, 32'h0);
    register_write(ADDR_COMMAND, 32'hFFFFFFFC);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after COMMAND values that do nothing");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after COMMAND values that do nothing");
    register_write(ADDR_LOAD_COUNT, 32'd1);
    register_write(ADDR_NSB, 32'd1);
    register_write(ADDR_COMMAND, 32'h3);
    expect_status(32'h8, 32'h3F, "START and LOAD in one write");
    register_write(ADDR_NSB, 32'd1);
    expect_status(32'h0, 32'h3F, "REFUSED after an accepted write");
    foreach (illegal_nsb[index]) begin
      register_write(ADDR_NSB, illegal_nsb[index]);
      register_write(ADDR_COMMAND, COMMAND_START);
      expect_status(32'h8, 32'h3F, $sformatf("START with NSB %0d", illegal_nsb[index]));
    end
    clk_cycles(100);
    expect_status(32'h8, 32'h3F, "no run after the refused STARTs");

    // interrupt
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after refusals");
    check_irq(1'b0, "IRQ_ENABLE 0");
    register_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1'b0, "IRQ_ENABLE DONE with REFUSED pending");
    register_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "IRQ_ENABLE REFUSED with REFUSED pending");
    register_write(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after writing 1 to DONE");
    check_irq(1'b1, "IRQ after clearing DONE alone");
    register_write(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after writing 0");
    register_write(ADDR_IRQ_STATUS, 32'hFFFFFFFE);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing REFUSED");
    check_irq(1'b0, "IRQ after clearing REFUSED");
    register_write(ADDR_IRQ_ENABLE, 32'h3);
    load_words(0, 194, 1, FROM_STEER, 194, 0, "load for DONE");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a load");
    check_irq(1'b1, "IRQ after a load");
    register_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(1'b0, "IRQ after clearing DONE");

    // an address phase held for three cycles by another slave's wait states is taken once
    register_write(ADDR_LOAD_TABLE, 32'h0);
    register_write(ADDR_LOAD_START, 32'd195);
    register_write(ADDR_LOAD_COUNT, 32'd1);
    feed_source = FROM_STEER;
    feed_index = 195;
    feed_left = 1;
    wait_transfer(issue(1, ADDR_COMMAND, COMMAND_LOAD, 3'b010, 2'b10, 1, 3), data, error);
    wait_feed(400, "LOAD held by wait states");
    wait_idle(200, status, "LOAD held by wait states");
    if (status[5:0] !== 6'b100000) fail($sformatf("LOAD held by wait states: STATUS %08h", status));
    register_write(ADDR_IRQ_STATUS, 32'h3);

    // a new DONE in the cycle of a write that clears DONE is kept
    sweep_interrupt_clear();

    // refused writes while busy, then the run with NSB 1 on the first configuration
    configure_case();
    load_needed(case_nsb);
    register_write(ADDR_LOAD_TABLE, 32'h1);
    register_write(ADDR_LOAD_START, 32'd17);
    register_write(ADDR_LOAD_COUNT, 32'd3);
    register_write(ADDR_IRQ_ENABLE, 32'h0);
    register_write(ADDR_IRQ_STATUS, 32'h3);
    start_run(case_nsb, 0, "run with refused writes");
    clk_cycles(200);
    expect_status(32'h3, 32'h3F, "STATUS during a run");
    refused_write(ADDR_NSB, 32'd2, config_data[0], "NSB");
    refused_write(ADDR_MUTE, ~config_data[1], config_data[1], "MUTE");
    refused_write(ADDR_REG_DIAG, 32'h1234, config_data[2], "REG_DIAG");
    refused_write(ADDR_LOAD_TABLE, 32'h0, 32'h1, "LOAD_TABLE");
    refused_write(ADDR_LOAD_START, 32'd5, 32'd17, "LOAD_START");
    refused_write(ADDR_LOAD_COUNT, 32'd9, 32'd3, "LOAD_COUNT");
    refused_write(ADDR_HEADROOM + 12'h14, 32'h0, config_data[3 + 5], "HEADROOM5");
    refused_write(ADDR_COMMAND, COMMAND_START, 32'h0, "");
    refused_write(ADDR_COMMAND, COMMAND_LOAD, 32'h0, "");
    register_write(ADDR_COMMAND, COMMAND_START);
    register_write(ADDR_IRQ_ENABLE, 32'h2);
    expect_register(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written while busy");
    check_irq(1'b1, "IRQ while busy");
    register_write(ADDR_IRQ_STATUS, 32'h2);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared while busy");
    check_irq(1'b0, "IRQ cleared while busy");
    wait_words(run_limit(case_nsb), "run with refused writes");
    finish_run("run with refused writes", 1);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the run");

    // the cycle counters keep their values through an hclk reset and clear on a clk reset
    register_read(ADDR_SOLVE_CYCLES, data);
    if (data == 0) fail("SOLVE_CYCLES is 0 after a run");
    register_read(ADDR_REPROJ_CYCLES, status);
    reset_fabric_plain();
    hclk_cycles(10);
    expect_register(ADDR_SOLVE_CYCLES, data, "SOLVE_CYCLES after an hclk reset");
    expect_register(ADDR_REPROJ_CYCLES, status, "REPROJ_CYCLES after an hclk reset");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an hclk reset");
    expect_registers_reset("hclk reset");
    reset_core();
    wait_idle(200, status, "clk reset");
    expect_register(ADDR_ROW_CYCLES, 32'h0, "ROW_CYCLES after a clk reset");
    expect_register(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after a clk reset");
    expect_register(ADDR_REPROJ_CYCLES, 32'h0, "REPROJ_CYCLES after a clk reset");
    expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset");
  endtask

  logic [11:0] unmapped [12] = '{12'h03C, 12'h040, 12'h0FC, 12'h180, 12'h200, 12'h40C, 12'h80C,
                                 12'hFFC, 12'h00D, 12'h00E, 12'h102, 12'h84C};
  logic [31:0] illegal_nsb [3] = '{32'd0, 32'd33, 32'd63};

  task automatic check_field(logic [11:0] addr, logic [31:0] mask, string name);
    logic [31:0] value = random_word();
    register_write(addr, 32'hFFFFFFFF);
    expect_register(addr, mask, {name, " written with ones"});
    register_write(addr, 32'h0);
    expect_register(addr, 32'h0, {name, " written with zeros"});
    register_write(addr, value);
    expect_register(addr, value & mask, {name, " written"});
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
    logic [31:0] data;
    logic error;
    wait_transfer(issue(write, addr, wdata, size), data, error);
    if (error !== 1'b1) fail($sformatf("%s of %03h size %0d: no ERROR response", write ? "write" : "read", addr, size));
  endtask

  task automatic refused_write(logic [11:0] addr, logic [31:0] value, logic [31:0] kept, string name);
    register_write(addr, value);
    expect_status(32'hB, 32'hF, $sformatf("write of %03h while busy", addr));
    if (name != "") expect_register(addr, kept, {name, " after a refused write"});
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a refused write", 32'h2);
    register_write(ADDR_IRQ_STATUS, 32'h2);
  endtask

  task automatic check_irq(logic expected, string what);
    hclk_cycles(3);
    if (irq !== expected) fail($sformatf("%s: irq is %b", what, irq));
  endtask

  // one write clearing DONE, swept over the cycles around a load's completion; where
  // DONE ends up clear, irq must have been seen high before
  task automatic sweep_interrupt_clear();
    logic [31:0] status;
    logic [31:0] ignored;
    logic [31:0] irq_status;
    logic error;
    int command_id;
    int clear_id;
    int kept = 0;
    register_write(ADDR_IRQ_ENABLE, 32'h1);
    register_write(ADDR_IRQ_STATUS, 32'h3);
    for (int offset = 0; offset < 40; offset++) begin
      register_write(ADDR_LOAD_TABLE, 32'h0);
      register_write(ADDR_LOAD_START, 32'd194);
      register_write(ADDR_LOAD_COUNT, 32'd1);
      feed_source = FROM_STEER;
      feed_index = 194;
      feed_gap = 0;
      feed_left = 1;
      hclk_cycles(2);
      irq_seen = 0;
      command_id = issue(1, ADDR_COMMAND, COMMAND_LOAD);
      wait_transfer(command_id, ignored, error);
      hclk_cycles(offset);
      clear_id = issue(1, ADDR_IRQ_STATUS, 32'h1);
      wait_transfer(clear_id, ignored, error);
      wait_idle(200, status, "interrupt sweep");
      register_read(ADDR_IRQ_STATUS, irq_status);
      if (status[DONE] !== 1'b1) fail($sformatf("interrupt sweep %0d: STATUS %08h", offset, status));
      if (irq_status[0] === 1'b0 && !irq_seen) begin
        fail($sformatf("interrupt sweep %0d: DONE cleared without irq", offset));
      end
      if (irq_status[0] === 1'b1) kept++;
      register_write(ADDR_IRQ_STATUS, 32'h3);
    end
    if (kept == 0 || kept == 40) fail($sformatf("interrupt sweep: DONE kept %0d times of 40", kept));
    register_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // test: extremes

  task automatic test_extremes();
    string names [5] = '{"extremes_a", "extremes_b0", "extremes_b1", "extremes_sat", "headroom"};
    watchdog(200000.0);
    initial_reset();
    foreach (names[index]) begin
      read_case(names[index]);
      configure_case();
      load_needed(case_nsb);
      full_run(case_nsb, 0, names[index]);
    end
  endtask

  // test: scales

  // every port of both polarizations is scaled
  task automatic test_scales();
    string names [4] = '{"scales_a", "scales_b", "scales_c", "scales_d"};
    watchdog(80000.0);
    initial_reset();
    foreach (names[index]) begin
      read_case(names[index]);
      configure_case();
      write_then_read_headroom();
      load_needed(case_nsb);
      full_run(case_nsb, 0, names[index]);
    end
  endtask

  // a read in the transfer right after a write of the same HEADROOM returns the new value
  task automatic write_then_read_headroom();
    logic [31:0] data;
    logic [31:0] ignored;
    logic error;
    int write_id;
    int read_id;
    for (int port = 0; port < 32; port++) begin
      write_id = issue(1, ADDR_HEADROOM + 12'(4 * port), ~config_data[3 + port]);
      read_id = issue(0, ADDR_HEADROOM + 12'(4 * port), 0);
      write_id = issue(1, ADDR_HEADROOM + 12'(4 * port), config_data[3 + port]);
      wait_transfer(read_id, data, error);
      if (error !== 1'b0 || data !== ~config_data[3 + port]) begin
        fail($sformatf("HEADROOM%0d read right after its write: %08h, expected %08h",
                       port, data, ~config_data[3 + port]));
      end
      wait_transfer(write_id, ignored, error);
    end
  endtask

  // test: small

  // every port at its own power of two below full scale, so the boundary unit meets every
  // exponent from 2 to 17
  task automatic test_small();
    watchdog(30000.0);
    initial_reset();
    read_case("small");
    configure_case();
    load_needed(case_nsb);
    full_run(case_nsb, 0, "small");
  endtask

  // test: edge

  // a column's diagonal just below the Q5.13 limit meets a large element, at exponent 0
  task automatic test_edge();
    watchdog(30000.0);
    initial_reset();
    read_case("edge");
    configure_case();
    load_needed(case_nsb);
    full_run(case_nsb, 0, "edge");
  endtask

  // test: scaled

  // back-to-back reads, one ending at each hclk edge: STATUS on the edges of one parity and another
  // register on the rest, each placed by the edge that ends its data phase, counted from a reference
  int          stream_ids [$];
  bit          stream_status [$];
  int          stream_edges [$];
  logic [31:0] stream_values [$];

  function automatic int edges_from(real reference, real when);
    return $rtoi((when - reference) / hclk_period + 0.5);
  endfunction

  task automatic collect_stream(real reference);
    int slot;
    while (stream_values.size() < stream_ids.size() && transfers_done > stream_ids[stream_values.size()]) begin
      slot = stream_ids[stream_values.size()] % 256;
      if (result_error[slot] !== 1'b0) fail($sformatf("ERROR response to read %0d of a stream", stream_values.size()));
      stream_edges.push_back(edges_from(reference, result_time[slot]));
      stream_values.push_back(result_data[slot]);
    end
  endtask

  // with until_done the stream ends six reads after the first STATUS with DONE
  task automatic read_stream(int phase, logic [11:0] other, real reference, int limit, bit until_done);
    int done_index = -1;
    bit status;
    stream_ids.delete();
    stream_status.delete();
    stream_edges.delete();
    stream_values.delete();
    @(posedge hclk);
    while (stream_ids.size() < limit && (done_index < 0 || stream_ids.size() < done_index + 7)) begin
      // queued at an edge, a read ends its data phase two edges later
      if (transfer_queue.size() == 0) begin
        status = edges_from(reference, $realtime + 2.0 * hclk_period) % 2 == phase;
        stream_status.push_back(status);
        stream_ids.push_back(issue(0, status ? ADDR_STATUS : other, 0));
      end
      @(posedge hclk);
      collect_stream(reference);
      for (int index = 0; until_done && done_index < 0 && index < stream_values.size(); index++) begin
        if (stream_status[index] && stream_values[index][DONE] === 1'b1) done_index = index;
      end
    end
    while (stream_values.size() < stream_ids.size()) begin
      @(posedge hclk);
      collect_stream(reference);
    end
    for (int index = 1; index < stream_edges.size(); index++) begin
      if (stream_edges[index] != stream_edges[index - 1] + 1) begin
        fail($sformatf("reads %0d and %0d of a stream end at edges %0d and %0d", index - 1, index,
                       stream_edges[index - 1], stream_edges[index]));
        break;
      end
    end
  endtask

  task automatic read_counters(output logic [95:0] counters);
    register_read(ADDR_ROW_CYCLES, counters[95:64]);
    register_read(ADDR_SOLVE_CYCLES, counters[63:32]);
    register_read(ADDR_REPROJ_CYCLES, counters[31:0]);
  endtask

  task automatic expect_counters(logic [95:0] counters, string what);
    expect_register(ADDR_ROW_CYCLES, counters[95:64], {what, ": ROW_CYCLES"});
    expect_register(ADDR_SOLVE_CYCLES, counters[63:32], {what, ": SOLVE_CYCLES"});
    expect_register(ADDR_REPROJ_CYCLES, counters[31:0], {what, ": REPROJ_CYCLES"});
  endtask

  // SCALED reads of the probe runs, judged once the edge that sets DONE is known
  int          done_edge_low = 0;
  int          done_edge_high = 1 << 30;
  int          probe_edges [$];
  logic [31:0] probe_values [$];
  logic [31:0] probe_previous [$];
  logic [31:0] probe_new [$];

  // a run whose end meets a stream with STATUS on even (phase 0) or odd (phase 1) edges from the
  // START's data phase. Its STATUS reads bound the edge at which DONE is set to two edges, and the
  // two phases together to one, because a run on the same NSB takes the same number of cycles.
  task automatic probe_run(string name, int phase, logic [31:0] previous);
    int clear_edge = -1;
    int set_edge = -1;
    string what = {name, " with STATUS on even edges"};
    if (phase == 1) what = {name, " with STATUS on odd edges"};
    read_case(name);
    configure_case();
    load_needed(case_nsb);
    start_run(case_nsb, 0, what);
    if (expected_scaled === previous) fail({what, ": the run's SCALED equals the value before it"});
    while (output_armed && output_index < output_count - 16) @(posedge clk);
    read_stream(phase, ADDR_SCALED, start_time, 150, 1);
    wait_words(run_limit(case_nsb), what);
    finish_run(what);
    foreach (stream_values[index]) begin
      if (!stream_status[index]) begin
        probe_edges.push_back(stream_edges[index]);
        probe_values.push_back(stream_values[index]);
        probe_previous.push_back(previous);
        probe_new.push_back(expected_scaled);
      end else if (stream_values[index][DONE] === 1'b1) begin
        if (set_edge < 0) set_edge = stream_edges[index];
      end else begin
        if (set_edge >= 0) begin
          fail($sformatf("%s: STATUS %08h at edge %0d, after DONE at %0d", what, stream_values[index],
                         stream_edges[index], set_edge));
        end
        clear_edge = stream_edges[index];
      end
    end
    if (clear_edge < 0 || set_edge < 0) begin
      fail($sformatf("%s: the reads from edge %0d to %0d do not span DONE", what, stream_edges[0], stream_edges[$]));
    end else begin
      $display("%s: last STATUS without DONE at edge %0d, first with DONE at edge %0d", what, clear_edge, set_edge);
      if (clear_edge > done_edge_low) done_edge_low = clear_edge;
      if (set_edge - 1 < done_edge_high) done_edge_high = set_edge - 1;
    end
  endtask

  // a SCALED read that ends at the edge setting DONE, or before it, returns the previous value
  task automatic judge_probes();
    logic [31:0] expected;
    int at_edge = 0;
    if (done_edge_low != done_edge_high) begin
      fail($sformatf("the probe runs' STATUS reads put DONE at or after edge %0d and before edge %0d",
                     done_edge_low, done_edge_high + 1));
      return;
    end
    foreach (probe_values[index]) begin
      expected = probe_edges[index] <= done_edge_low ? probe_previous[index] : probe_new[index];
      if (probe_edges[index] == done_edge_low) at_edge++;
      if (probe_values[index] !== expected) begin
        fail($sformatf("SCALED read ending at edge %0d, DONE set at edge %0d: %08h, expected %08h",
                       probe_edges[index], done_edge_low, probe_values[index], expected));
      end
    end
    if (at_edge == 0) fail($sformatf("no SCALED read ended at edge %0d, which sets DONE", done_edge_low));
    $display("DONE set at hclk edge %0d after the START's data phase; %0d SCALED reads ended there",
             done_edge_low, at_edge);
  endtask

  // STATUS and SCALED alternate across a clk reset that starts delay hclk cycles in. SCALED holds the
  // previous value, then the run's where DONE may be set, then zero, and it is zero once a STATUS read
  // has shown CORE_RESET. A zero previous value is taken for the previous one until DONE shows.
  task automatic scaled_across_core_reset(int delay, logic [31:0] previous, logic [31:0] run_value,
                                          bit done_allowed, string what, output bit done_seen);
    real reference;
    int reset_index = -1;
    int stage = 0;
    int found;
    int after_reset = 0;
    int done_edge = -1;
    int zero_edge = -1;
    int run_edge = -1;
    logic [31:0] value;
    done_seen = 0;
    if ((!done_allowed && previous === 32'h0) || (done_allowed && (run_value === 32'h0 || run_value === previous))) begin
      fail($sformatf("%s: SCALED values %08h and %08h cannot be told apart", what, previous, run_value));
    end
    @(posedge hclk);
    reference = $realtime;
    fork
      begin
        hclk_cycles(delay);
        reset_core(RESET_CYCLES, 1);
      end
      read_stream(0, ADDR_SCALED, reference, delay + 40, 0);
    join
    foreach (stream_values[index]) begin
      value = stream_values[index];
      if (stream_status[index]) begin
        if (value[DONE] === 1'b1 && reset_index < 0 && !done_seen) begin
          done_seen = 1;
          done_edge = stream_edges[index];
        end
        if (value[CORE_RESET] === 1'b1 && reset_index < 0) reset_index = index;
      end else if (reset_index >= 0) begin
        after_reset++;
        if (zero_edge < 0 && value === 32'h0) zero_edge = stream_edges[index];
        if (value !== 32'h0) begin
          fail($sformatf("%s: SCALED %08h at edge %0d, after CORE_RESET showed at edge %0d", what, value,
                         stream_edges[index], stream_edges[reset_index]));
        end
      end else begin
        if (done_allowed && value === run_value) found = 1;
        else if (value === previous && stage == 0 && !done_seen) found = 0;
        else if (value === 32'h0) found = 2;
        else found = -1;
        if (found < stage) begin
          fail($sformatf("%s: SCALED %08h at edge %0d, expected %s", what, value, stream_edges[index],
                         stage == 2 ? "zero" : (done_seen ? "the run's value or zero" : "the previous value or zero")));
        end else begin
          stage = found;
          if (found == 1 && run_edge < 0) run_edge = stream_edges[index];
          if (found == 2 && zero_edge < 0) zero_edge = stream_edges[index];
        end
      end
    end
    if (reset_index < 0 || after_reset == 0) fail({what, ": no SCALED read after STATUS showed CORE_RESET"});
    if (done_seen && !done_allowed) fail({what, ": DONE set by a run aborted by a clk reset"});
    $display("%s: first edge of DONE %0d, of the run's SCALED %0d, of zero %0d, of CORE_RESET %0d (-1: never)",
             what, done_edge, run_edge, zero_edge, reset_index < 0 ? -1 : stream_edges[reset_index]);
  endtask

  task automatic test_scaled();
    logic [31:0] status;
    logic [31:0] all_ports;
    logic [31:0] some_ports;
    logic [95:0] counters;
    bit done_seen;
    watchdog(150000.0);
    initial_reset();
    expect_register(ADDR_SCALED, 32'h0, "SCALED reset value");

    // reads at every edge around DONE: every port scaled, then some of both polarizations
    probe_run("scales_a", 0, 32'h0);
    all_ports = expected_scaled;
    probe_run("extremes_sat", 1, all_ports);
    some_ports = expected_scaled;
    judge_probes();

    // read-only, words only, and the next word unmapped
    register_write(ADDR_SCALED, ~some_ports);
    expect_status(32'h20, 32'h3F, "STATUS after a write of SCALED");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a write of SCALED");
    expect_register(ADDR_SCALED, some_ports, "SCALED after a write");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(0, ADDR_SCALED, 3'(size), 32'h0);
        expect_error(1, ADDR_SCALED, 3'(size), ~some_ports);
      end
    end
    expect_error(0, ADDR_SCALED + 12'h4, 3'b010, 32'h0);
    expect_error(1, ADDR_SCALED + 12'h4, 3'b010, 32'hFFFFFFFF);
    expect_register(ADDR_SCALED, some_ports, "SCALED after ERROR transfers");
    expect_status(32'h20, 32'h3F, "STATUS after ERROR transfers");

    // a LOAD's DONE after a run leaves SCALED and the counters as they were
    read_counters(counters);
    load_words(0, 194, 1, FROM_STEER, 194, 0, "LOAD after a run");
    expect_register(ADDR_SCALED, some_ports, "SCALED after a LOAD");
    expect_counters(counters, "after a LOAD");

    // an hclk reset in a run, which then ends without DONE: SCALED keeps the last run's value until
    // the next DONE, of a LOAD, writes this run's
    read_case("scales_a");
    configure_case();
    load_needed(case_nsb);
    read_counters(counters);
    start_run(case_nsb, 0, "run across an hclk reset");
    clk_cycles(600);
    fabric_reset_during_run("run across an hclk reset");
    expect_register(ADDR_SCALED, some_ports, "SCALED after an hclk reset in a run");
    expect_counters(counters, "after an hclk reset in a run");
    wait_words(run_limit(case_nsb), "run across an hclk reset");
    finish_after_fabric_reset("run across an hclk reset");
    read_status(status);
    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after a run across an hclk reset", status));
    expect_register(ADDR_SCALED, some_ports, "SCALED after a run across an hclk reset");
    expect_counters(counters, "after a run across an hclk reset");
    load_words(0, 194, 1, FROM_STEER, 194, 0, "LOAD after a run without DONE");
    expect_register(ADDR_SCALED, all_ports, "SCALED after a LOAD that follows a run without DONE");

    // a clk reset in a run
    read_case("extremes_sat");
    configure_case();
    load_needed(case_nsb);
    start_run(case_nsb, 0, "run to abort");
    clk_cycles(600);
    expect_register(ADDR_SCALED, all_ports, "SCALED during a run");
    scaled_across_core_reset(3, all_ports, all_ports, 0, "clk reset in a run", done_seen);
    wait_idle(200, status, "clk reset in a run");
    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after a run aborted by a clk reset", status));
    expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset in a run");
    expect_counters(96'h0, "after a clk reset in a run");
    load_needed(case_nsb);
    full_run(case_nsb, 0, "extremes_sat after a clk reset");

    // no port scaled, under back-pressure
    read_case("small");
    configure_case();
    load_needed(case_nsb);
    ready_mode = READY_STALLS;
    light_stalls = 1;
    full_run(case_nsb, 0, "small under back-pressure", 4000);
    ready_mode = READY_ALWAYS;
    $display("small under back-pressure: %0d cycles refused", refused_cycles);

    // a clk reset as a run ends
    read_case("scales_a");
    configure_case();
    load_needed(case_nsb);
    start_run(case_nsb, 0, "run to end in a clk reset");
    while (output_armed) @(posedge clk);
    scaled_across_core_reset(2, 32'h0, expected_scaled, 1, "clk reset as a run ends", done_seen);
    output_armed = 0;
    wait_idle(200, status, "clk reset as a run ends");
    $display("clk reset as a run ends: DONE %b before CORE_RESET, STATUS %08h when idle", done_seen, status);
    expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset as a run ends");
  endtask

  // runs

  initial begin
    #1;
    case (test_name)
      "workload": test_workload();
      "reproj":   test_reproj();
      "stalls":   test_stalls();
      "resets":   test_resets();
      "loads":    test_loads();
      "regs":     test_regs();
      "extremes": test_extremes();
      "scales":   test_scales();
      "small":    test_small();
      "edge":     test_edge();
      "scaled":   test_scaled();
      default:    fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
