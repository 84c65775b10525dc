module output_tb;

  localparam int CASES = 7;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_NEW = 1024;
  localparam int REPORTED = 20;

  localparam string NAMES [CASES] = '{"workload", "headroom", "extremes_sat", "saturate", "odd", "single", "ties"};

  // per case: solve gap in cycles, ready pattern, random freezes
  localparam int GAPS [CASES] = '{3430, 150, 400, 2100, 3430, 3430, 300};
  localparam int READY_MODES [CASES] = '{2, 0, 1, 3, 0, 2, 3};
  localparam bit INJECT [CASES] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};

  // ready patterns
  localparam int ALWAYS = 0;
  localparam int HALF = 1;
  localparam int LONG_REFUSALS = 2;
  localparam int MOSTLY = 3;

  logic clk;
  logic rst_n;
  logic port_rst_n;

  assign port_rst_n = rst_n;
  logic scan_en;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // units under test
  logic              frozen;
  logic              run_start;
  logic [5:0]        cfg_nsb;
  logic [1:0]        pol_done;
  logic              wn_valid;
  logic              wn_pol;
  logic [3:0]        wn_port;
  logic [127:0]      wn_data;
  logic [32*32-1:0]  cfg_headroom;
  logic              rd_req_valid;
  logic              rd_req_we;
  logic [3:0]        rd_req_sram;
  logic [7:0]        rd_req_addr;
  logic [127:0]      rd_req_wdata;
  logic [10*128-1:0] rd_out_all;
  logic              wo_valid;
  logic [31:0]       wo_data;
  logic              wo_last;
  logic              wo_ready;
  logic              stall_req;
  logic              out_done;
  logic              scale_request;
  logic              scale_pol;
  logic              scale_ready;
  logic              raw_valid;
  logic [3:0]        raw_port;
  logic [31:0]       raw_data;
  logic              raw_end;
  logic              scaled_valid;
  logic [31:0]       scaled_data;
  logic              scaled_end;

  pre_power u_power (.*);
  pre_out u_out (.*);

  // stall register and matched register, as in the sequencer, with optional extra freezes
  logic stall_q;
  logic inject;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      frozen <= 1'b0;
    end else begin
      stall_q <= stall_req;
      frozen <= stall_q | inject;
    end
  end

  // weight SRAMs W0 to W3, with a pattern in the steering slots that no weight word matches
  logic         wb_req;
  logic [3:0]   wb_sram;
  logic [7:0]   wb_addr;
  logic [127:0] wb_data;

  for (genvar slot = 0; slot < 6; slot++) begin : g_steering
    assign rd_out_all[128 * slot +: 128] = {16{8'hA0 + 8'(slot)}};
  end

  for (genvar w = 0; w < 4; w++) begin : g_weight
    logic write_hit;
    logic read_hit;

    assign write_hit = wb_req && wb_sram == 4'(6 + w);
    assign read_hit = rd_req_valid && rd_req_sram == 4'(6 + w);

    fakeram_256x128 u_sram (
      .rd_out  (rd_out_all[128 * (6 + w) +: 128]),
      .addr_in (write_hit ? wb_addr : rd_req_addr),
      .we_in   (write_hit),
      .wd_in   (wb_data),
      .clk     (clk),
      .ce_in   ((write_hit | read_hit) & ~frozen)
    );
  end

  // random numbers, one generator for each process, so that every simulator draws the same sequence
  logic [31:0] stimulus_state;
  logic [31:0] pattern_state;

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // case data
  logic [31:0]  config_words [33];
  logic [127:0] new_words [MAX_NEW];
  logic [31:0]  expect_words [MAX_WORDS];
  string        cases_dir;
  int           case_number;
  int           words_total;
  int           errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORTED)
      $display("MISMATCH %s: %s", NAMES[case_number], text);
  endtask

  // edges at which the gated units move
  logic moved;
  longint cycle;

  always @(posedge clk) begin
    moved <= !frozen;
    cycle <= cycle + 1;
  end

  longint deadline;

  always @(posedge clk) begin
    if (cycle > deadline) begin
      $display("MISMATCH %s: no progress by cycle %0d", NAMES[case_number], cycle);
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

  task automatic step();
    do
      @(negedge clk);
    while (!moved);
  endtask

  // ready patterns
  int ready_mode;
  int refusal_left;
  bit inject_enable;

  always @(negedge clk) begin
    inject <= inject_enable && next_random(pattern_state) % 8 == 0;
    if (refusal_left > 0) begin
      refusal_left--;
      wo_ready <= 1'b0;
    end else begin
      case (ready_mode)
        ALWAYS:
          wo_ready <= 1'b1;
        HALF:
          wo_ready <= next_random(pattern_state) % 2 == 0;
        LONG_REFUSALS: begin
          wo_ready <= next_random(pattern_state) % 4 != 0;
          if (next_random(pattern_state) % 400 == 0)
            refusal_left = 300 + int'(next_random(pattern_state) % 1700);
        end
        MOSTLY: begin
          wo_ready <= next_random(pattern_state) % 10 != 0;
          if (next_random(pattern_state) % 300 == 0)
            refusal_left = 50 + int'(next_random(pattern_state) % 350);
        end
        default:
          wo_ready <= 1'b1;
      endcase
    end
  end

  // output checks
  int      accepted;
  int      done_pulses;
  longint  last_accept_cycle;
  logic    waiting_q;
  logic    reset_q;
  logic [32:0] waiting_word_q;
  int      fifo_peak;
  int      skid_reads;
  int      frozen_cycles;

  always @(posedge clk) begin
    reset_q <= !rst_n;
    if (!rst_n) begin
      waiting_q <= 1'b0;
      if (reset_q && wo_valid !== 1'b0)
        fail("wo_valid high in reset");
    end else begin
      if (wo_valid && wo_ready) begin
        if (accepted >= words_total)
          fail($sformatf("word %0d beyond the end", accepted));
        else if (wo_data !== expect_words[accepted])
          fail($sformatf("word %0d is %h, expected %h", accepted, wo_data, expect_words[accepted]));
        if (wo_last !== (accepted == words_total - 1))
          fail($sformatf("word %0d has wo_last %b", accepted, wo_last));
        accepted <= accepted + 1;
        last_accept_cycle <= cycle;
      end
      if (waiting_q && (wo_valid !== 1'b1 || {wo_last, wo_data} !== waiting_word_q))
        fail($sformatf("word %0d changed before it was accepted", accepted));
      waiting_q <= wo_valid && !wo_ready;
      waiting_word_q <= {wo_last, wo_data};

      if (out_done) begin
        done_pulses <= done_pulses + 1;
        if (accepted != words_total || last_accept_cycle != cycle - 1)
          fail($sformatf("out_done after %0d words", accepted));
      end

      if (rd_req_valid && frozen)
        fail("SRAM read while frozen");
      if (rd_req_valid && (rd_req_sram < 4'd6 || rd_req_sram > 4'd9 || rd_req_we || rd_req_wdata != '0))
        fail($sformatf("bad read request to SRAM %0d", rd_req_sram));
      if (wb_req && rd_req_valid && wb_sram == rd_req_sram)
        fail("write-back and output read on one SRAM");

      if (int'(u_out.u_fifo.count_q) > fifo_peak)
        fifo_peak <= int'(u_out.u_fifo.count_q);
      if (frozen && u_out.u_rdcap.issued)
        skid_reads <= skid_reads + 1;
      if (frozen)
        frozen_cycles <= frozen_cycles + 1;
    end
  end

  // timing figures, counted in edges at which the gated units move
  longint solved_at [2];
  int     scale_cycles [2];
  int     scales_formed;
  longint emit_at;
  int     pace_min;
  int     pace_max;
  longint moved_edges;
  longint first_pol1_cycle;
  longint pol1_done_cycle;

  always @(posedge clk) begin
    if (rst_n && !frozen) begin
      moved_edges <= moved_edges + 1;
      for (int p = 0; p < 2; p++) begin
        if (pol_done[p])
          solved_at[p] <= moved_edges;
      end
      if (scale_ready && scales_formed < 2) begin
        scale_cycles[scales_formed] <= int'(moved_edges - solved_at[scales_formed]);
        scales_formed <= scales_formed + 1;
      end
      if (raw_valid && !u_out.pol_q) begin
        if (emit_at >= 0) begin
          if (int'(moved_edges - emit_at) < pace_min)
            pace_min <= int'(moved_edges - emit_at);
          if (int'(moved_edges - emit_at) > pace_max)
            pace_max <= int'(moved_edges - emit_at);
        end
        emit_at <= moved_edges;
      end
      if (pol_done[1])
        pol1_done_cycle <= cycle;
    end
    if (rst_n && wo_valid && wo_ready && accepted == words_total / 2)
      first_pol1_cycle <= cycle;
  end

  // write-back, as the write-back unit passes on new weights
  task automatic write_word(input int sram, input int address, input logic [127:0] data, input bit pol, input int port, input bit last);
    wb_req = 1'b1;
    wb_sram = 4'(sram);
    wb_addr = 8'(address);
    wb_data = data;
    wn_valid = 1'b1;
    wn_pol = pol;
    wn_port = 4'(port);
    wn_data = data;
    if (last)
      pol_done[pol] = 1'b1;
    step();
    pol_done = 2'b00;
    wb_req = 1'b0;
    wn_valid = 1'b0;
    wn_data = {4{next_random(stimulus_state)}};
  endtask

  task automatic fill_junk();
    for (int w = 0; w < 4; w++) begin
      for (int address = 0; address < 256; address++) begin
        wb_req = 1'b1;
        wb_sram = 4'(6 + w);
        wb_addr = 8'(address);
        wb_data = {next_random(stimulus_state), next_random(stimulus_state), next_random(stimulus_state), next_random(stimulus_state)};
        step();
      end
    end
    wb_req = 1'b0;
  endtask

  task automatic solves(input int nsb, input int gap);
    int port;

    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < nsb; s++) begin
        repeat (gap) step();

        // back-substitution ends with port 0, so odd subbands go downwards. Polarization 1
        // flags its end with its last word, polarization 0 in the cycle after it.
        for (int k = 0; k < 16; k++) begin
          port = s % 2 == 1 ? 15 - k : k;
          write_word(6 + 2 * p + s % 2, 16 * (s / 2) + port, new_words[(p * nsb + s) * 16 + port], p[0], port,
                     p == 1 && s == nsb - 1 && k == 15);
          if (!(s == nsb - 1 && k == 15))
            repeat (int'(next_random(stimulus_state) % 4)) step();
        end
      end
      if (p == 0) begin
        pol_done[0] = 1'b1;
        step();
        pol_done = 2'b00;
      end
    end
  endtask

  task automatic load_case(input int number);
    string directory;

    case_number = number;
    directory = {cases_dir, "/", NAMES[number]};
    for (int i = 0; i < MAX_NEW; i++)
      new_words[i] = 'x;
    for (int i = 0; i < MAX_WORDS; i++)
      expect_words[i] = 'x;
    config_words[0] = '0;
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/new_weights.hex"}, new_words);
    $readmemh({directory, "/expect.hex"}, expect_words);
    if (config_words[0] < 1 || config_words[0] > 32) begin
      fail($sformatf("no NSB in %s", directory));
      config_words[0] = 1;
    end
    words_total = 128 * int'(config_words[0]);
    if ($isunknown(expect_words[words_total - 1]) || $isunknown(new_words[32 * config_words[0] - 1]))
      fail($sformatf("vectors of %s are short", directory));
    cfg_nsb = 6'(config_words[0]);
    for (int index = 0; index < 32; index++)
      cfg_headroom[32 * index +: 32] = config_words[1 + index];
  endtask

  task automatic start_run();
    accepted = 0;
    done_pulses = 0;
    scales_formed = 0;
    emit_at = -1;
    pace_min = 1 << 30;
    pace_max = 0;
    fifo_peak = 0;
    skid_reads = 0;
    frozen_cycles = 0;
    run_start = 1'b1;
    step();
    run_start = 1'b0;
  endtask

  task automatic run_case(input int number);
    longint limit;

    load_case(number);
    deadline = cycle + 2 * 32 * (GAPS[number] + 100) + 300000;
    ready_mode = READY_MODES[number];
    inject_enable = 1'b0;
    fill_junk();
    inject_enable = INJECT[number];
    start_run();
    solves(int'(cfg_nsb), GAPS[number]);
    limit = cycle + 200000;
    while (done_pulses == 0 && cycle < limit)
      @(negedge clk);
    repeat (10) @(negedge clk);
    inject_enable = 1'b0;

    if (done_pulses != 1 || accepted != words_total)
      fail($sformatf("%0d of %0d words, %0d out_done pulses", accepted, words_total, done_pulses));
    if (pace_min != 32 || pace_max != 32)
      fail($sformatf("polarization 0 left every %0d to %0d cycles", pace_min, pace_max));
    $display("%s NSB %2d: %4d words, scales formed in %0d and %0d cycles, FIFO peak %0d, frozen %0d cycles, %0d reads through the skid register",
             NAMES[number], cfg_nsb, accepted, scale_cycles[0], scale_cycles[1], fifo_peak, frozen_cycles, skid_reads);
    if (READY_MODES[number] == ALWAYS && !INJECT[number])
      $display("%s unstalled: pol_done[1] to first word of polarization 1 %0d cycles, polarization 1 in %0d cycles",
               NAMES[number], first_pol1_cycle - pol1_done_cycle, last_accept_cycle - first_pol1_cycle + 1);
  endtask

  // a core reset in the middle of polarization 1's output, then a full run of the same case
  task automatic abort_case(input int number);
    load_case(number);
    deadline = cycle + 2 * 32 * (GAPS[number] + 100) + 300000;
    ready_mode = HALF;
    inject_enable = 1'b0;
    fill_junk();
    start_run();
    solves(int'(cfg_nsb), GAPS[number]);
    while (accepted < words_total / 2 + 20)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("%s reset after %0d of %0d words", NAMES[number], accepted, words_total);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases/output";
    stimulus_state = 32'h1234_5678;
    pattern_state = 32'h9E37_79B9;
    errors = 0;
    case_number = 0;
    cycle = 0;
    deadline = 100000;
    scan_en = 1'b0;
    rst_n = 1'b0;
    run_start = 1'b0;
    pol_done = 2'b00;
    wn_valid = 1'b0;
    wn_pol = 1'b0;
    wn_port = 4'd0;
    wn_data = '0;
    wb_req = 1'b0;
    wb_sram = 4'd0;
    wb_addr = 8'd0;
    wb_data = '0;
    cfg_nsb = 6'd1;
    cfg_headroom = '1;
    ready_mode = ALWAYS;
    refusal_left = 0;
    inject_enable = 1'b0;
    words_total = 0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    abort_case(5);
    for (int number = 0; number < CASES; number++)
      run_case(number);

    if (errors == 0)
      $display("UNIT PASS");
    else begin
      $display("UNIT FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
