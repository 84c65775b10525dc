diff --git a/tb/pre_top_tb.sv b/tb/pre_top_tb.sv
index a17093e..2b2f782 100644
--- a/tb/pre_top_tb.sv
+++ b/tb/pre_top_tb.sv
@@ -18,6 +18,7 @@ module pre_top_tb;
   localparam logic [11:0] ADDR_ROW_CYCLES    = 12'h02C;
   localparam logic [11:0] ADDR_SOLVE_CYCLES  = 12'h030;
   localparam logic [11:0] ADDR_REPROJ_CYCLES = 12'h034;
+  localparam logic [11:0] ADDR_SCALED        = 12'h038;
   localparam logic [11:0] ADDR_HEADROOM      = 12'h100;
 
   localparam int BUSY       = 0;
@@ -131,6 +132,15 @@ module pre_top_tb;
   int           case_nsb = 0;
   int           expect_lines = 0;
   int           expect2_lines = 0;
+  logic [37:0]  power_total [0:31];
+  logic [37:0]  power2_total [0:31];
+  bit           power_known = 0;
+  bit           power2_known = 0;
+
+  // the ports that a run scales, from the case's power totals and the HEADROOM values at its START
+  bit           headroom_known = 0;
+  bit           expected_scaled_known = 0;
+  logic [31:0]  expected_scaled = '0;
 
   // the bench's own generator, so that a run repeats whatever the simulator seeds
   function automatic logic [31:0] random_word();
@@ -482,6 +492,7 @@ module pre_top_tb;
     if (hresetn === 1'b0) begin
       fabric_reset_edges++;
       fabric_judged = 1;
+      headroom_known = 0;
     end
     hresetn_last = hresetn;
   end
@@ -718,12 +729,60 @@ module pre_top_tb;
     if (case_nsb < 1 || case_nsb > 32) fail($sformatf("%s: NSB %0d in config.hex", name, case_nsb));
     read_hex({folder, "expect.hex"}, 128 * case_nsb, expect_lines);
     if (expect_lines == 128 * case_nsb) $readmemh({folder, "expect.hex"}, expect_data);
+    read_power({folder, "power.txt"}, 0);
+    power2_known = 0;
     if (second) begin
       read_hex({folder, "expect2.hex"}, 128 * case_nsb, expect2_lines);
       if (expect2_lines == 128 * case_nsb) $readmemh({folder, "expect2.hex"}, expect2_data);
+      read_power({folder, "power2.txt"}, 1);
+    end
+  endtask
+
+  // lines of "index total scale", one for each of the 32 ports
+  task automatic read_power(string path, bit second);
+    int handle;
+    int index;
+    longint total;
+    int scale;
+    int lines = 0;
+    logic [31:0] seen = '0;
+    if (second) power2_known = 0;
+    else power_known = 0;
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail($sformatf("missing case file %s", path));
+      return;
+    end
+    while ($fscanf(handle, "%d %d %d", index, total, scale) == 3) begin
+      lines++;
+      if (index < 0 || index > 31 || total < 0 || total >= 64'h40_0000_0000) begin
+        fail($sformatf("%s: line %0d reads %0d %0d", path, lines, index, total));
+      end else begin
+        seen[index] = 1'b1;
+        if (second) power2_total[index] = 38'(total);
+        else power_total[index] = 38'(total);
+      end
+    end
+    $fclose(handle);
+    if (lines != 32 || seen !== 32'hFFFFFFFF) begin
+      fail($sformatf("%s has %0d port lines, expected one for each of 32 ports", path, lines));
+    end else if (second) begin
+      power2_known = 1;
+    end else begin
+      power_known = 1;
     end
   endtask
 
+  // a port is scaled when its total exceeds 64 times its HEADROOM (up to 38 bits each side)
+  function automatic logic [31:0] scaled_ports(bit second);
+    logic [31:0] ports;
+    for (int port = 0; port < 32; port++) begin
+      logic [63:0] total = 64'(second ? power2_total[port] : power_total[port]);
+      ports[port] = total > 64'(config_data[3 + port]) * 64'd64;
+    end
+    return ports;
+  endfunction
+
   task automatic read_second_steering(string name);
     int lines;
     read_hex({cases_root, "/", name, "/steer2.hex"}, STEER_WORDS, lines);
@@ -743,6 +802,7 @@ module pre_top_tb;
     for (int port = 0; port < 32; port++) begin
       expect_register(ADDR_HEADROOM + 12'(4 * port), config_data[3 + port], "HEADROOM written");
     end
+    headroom_known = 1;
   endtask
 
   // loads
@@ -848,6 +908,8 @@ module pre_top_tb;
     segment_left = 0;
     refused_cycles = 0;
     output_armed = 1;
+    expected_scaled = scaled_ports(second);
+    expected_scaled_known = headroom_known && nsb == case_nsb && (second ? power2_known : power_known);
   endtask
 
   // START, then STATUS in the next transfer, which must already show BUSY
@@ -884,6 +946,8 @@ module pre_top_tb;
     logic [31:0] status;
     wait_idle(200, status, what);
     if (status[5:0] !== {2'b10, refused, 3'b000}) fail($sformatf("%s: STATUS %08h after the run", what, status));
+    if (expected_scaled_known) expect_register(ADDR_SCALED, expected_scaled, {what, ": SCALED after the run"});
+    else $display("%s: SCALED not checked, the run's HEADROOM values are not the case's", what);
     clk_cycles(8);
     if (wo_valid !== 1'b0) fail($sformatf("%s: wo_valid after the last word", what));
   endtask
@@ -1735,6 +1799,7 @@ module pre_top_tb;
     expect_register(ADDR_ROW_CYCLES, 32'h0, "ROW_CYCLES reset value");
     expect_register(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES reset value");
     expect_register(ADDR_REPROJ_CYCLES, 32'h0, "REPROJ_CYCLES reset value");
+    expect_register(ADDR_SCALED, 32'h0, "SCALED reset value");
     for (int port = 0; port < 32; port++) begin
       expect_register(ADDR_HEADROOM + 12'(4 * port), 32'hFFFFFFFF, $sformatf("HEADROOM%0d reset value", port));
     end
@@ -1763,11 +1828,13 @@ module pre_top_tb;
     register_write(ADDR_ROW_CYCLES, 32'hFFFFFFFF);
     register_write(ADDR_SOLVE_CYCLES, 32'hFFFFFFFF);
     register_write(ADDR_REPROJ_CYCLES, 32'hFFFFFFFF);
+    register_write(ADDR_SCALED, 32'hFFFFFFFF);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
     expect_register(ADDR_ROW_CYCLES, 32'h0, "ROW_CYCLES after a write");
     expect_register(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after a write");
     expect_register(ADDR_REPROJ_CYCLES, 32'h0, "REPROJ_CYCLES after a write");
+    expect_register(ADDR_SCALED, 32'h0, "SCALED after a write");
     register_read(ADDR_COMMAND, data);
 
     // ERROR on unlisted addresses and other sizes, with no effect
@@ -1901,9 +1968,10 @@ module pre_top_tb;
     expect_register(ADDR_ROW_CYCLES, 32'h0, "ROW_CYCLES after a clk reset");
     expect_register(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after a clk reset");
     expect_register(ADDR_REPROJ_CYCLES, 32'h0, "REPROJ_CYCLES after a clk reset");
+    expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset");
   endtask
 
-  logic [11:0] unmapped [12] = '{12'h038, 12'h03C, 12'h0FC, 12'h180, 12'h200, 12'h40C, 12'h80C,
+  logic [11:0] unmapped [12] = '{12'h03C, 12'h040, 12'h0FC, 12'h180, 12'h200, 12'h40C, 12'h80C,
                                  12'hFFC, 12'h00D, 12'h00E, 12'h102, 12'h84C};
   logic [31:0] illegal_nsb [3] = '{32'd0, 32'd33, 32'd63};
 
@@ -2052,6 +2120,308 @@ module pre_top_tb;
     full_run(case_nsb, 0, "edge");
   endtask
 
+  // test: scaled
+
+  // back-to-back reads, one ending at each hclk edge: STATUS on the edges of one parity and another
+  // register on the rest, each placed by the edge that ends its data phase, counted from a reference
+  int          stream_ids [$];
+  bit          stream_status [$];
+  int          stream_edges [$];
+  logic [31:0] stream_values [$];
+
+  function automatic int edges_from(real reference, real when);
+    return $rtoi((when - reference) / hclk_period + 0.5);
+  endfunction
+
+  task automatic collect_stream(real reference);
+    int slot;
+    while (stream_values.size() < stream_ids.size() && transfers_done > stream_ids[stream_values.size()]) begin
+      slot = stream_ids[stream_values.size()] % 256;
+      if (result_error[slot] !== 1'b0) fail($sformatf("ERROR response to read %0d of a stream", stream_values.size()));
+      stream_edges.push_back(edges_from(reference, result_time[slot]));
+      stream_values.push_back(result_data[slot]);
+    end
+  endtask
+
+  // with until_done the stream ends six reads after the first STATUS with DONE
+  task automatic read_stream(int phase, logic [11:0] other, real reference, int limit, bit until_done);
+    int done_index = -1;
+    bit status;
+    stream_ids.delete();
+    stream_status.delete();
+    stream_edges.delete();
+    stream_values.delete();
+    @(posedge hclk);
+    while (stream_ids.size() < limit && (done_index < 0 || stream_ids.size() < done_index + 7)) begin
+      // queued at an edge, a read ends its data phase two edges later
+      if (transfer_queue.size() == 0) begin
+        status = edges_from(reference, $realtime + 2.0 * hclk_period) % 2 == phase;
+        stream_status.push_back(status);
+        stream_ids.push_back(issue(0, status ? ADDR_STATUS : other, 0));
+      end
+      @(posedge hclk);
+      collect_stream(reference);
+      for (int index = 0; until_done && done_index < 0 && index < stream_values.size(); index++) begin
+        if (stream_status[index] && stream_values[index][DONE] === 1'b1) done_index = index;
+      end
+    end
+    while (stream_values.size() < stream_ids.size()) begin
+      @(posedge hclk);
+      collect_stream(reference);
+    end
+    for (int index = 1; index < stream_edges.size(); index++) begin
+      if (stream_edges[index] != stream_edges[index - 1] + 1) begin
+        fail($sformatf("reads %0d and %0d of a stream end at edges %0d and %0d", index - 1, index,
+                       stream_edges[index - 1], stream_edges[index]));
+        break;
+      end
+    end
+  endtask
+
+  task automatic read_counters(output logic [95:0] counters);
+    register_read(ADDR_ROW_CYCLES, counters[95:64]);
+    register_read(ADDR_SOLVE_CYCLES, counters[63:32]);
+    register_read(ADDR_REPROJ_CYCLES, counters[31:0]);
+  endtask
+
+  task automatic expect_counters(logic [95:0] counters, string what);
+    expect_register(ADDR_ROW_CYCLES, counters[95:64], {what, ": ROW_CYCLES"});
+    expect_register(ADDR_SOLVE_CYCLES, counters[63:32], {what, ": SOLVE_CYCLES"});
+    expect_register(ADDR_REPROJ_CYCLES, counters[31:0], {what, ": REPROJ_CYCLES"});
+  endtask
+
+  // SCALED reads of the probe runs, judged once the edge that sets DONE is known
+  int          done_edge_low = 0;
+  int          done_edge_high = 1 << 30;
+  int          probe_edges [$];
+  logic [31:0] probe_values [$];
+  logic [31:0] probe_previous [$];
+  logic [31:0] probe_new [$];
+
+  // a run whose end meets a stream with STATUS on even (phase 0) or odd (phase 1) edges from the
+  // START's data phase. Its STATUS reads bound the edge at which DONE is set to two edges, and the
+  // two phases together to one, because a run on the same NSB takes the same number of cycles.
+  task automatic probe_run(string name, int phase, logic [31:0] previous);
+    int clear_edge = -1;
+    int set_edge = -1;
+    string what = {name, " with STATUS on even edges"};
+    if (phase == 1) what = {name, " with STATUS on odd edges"};
+    read_case(name);
+    configure_case();
+    load_needed(case_nsb);
+    start_run(case_nsb, 0, what);
+    if (expected_scaled === previous) fail({what, ": the run's SCALED equals the value before it"});
+    while (output_armed && output_index < output_count - 16) @(posedge clk);
+    read_stream(phase, ADDR_SCALED, start_time, 150, 1);
+    wait_words(run_limit(case_nsb), what);
+    finish_run(what);
+    foreach (stream_values[index]) begin
+      if (!stream_status[index]) begin
+        probe_edges.push_back(stream_edges[index]);
+        probe_values.push_back(stream_values[index]);
+        probe_previous.push_back(previous);
+        probe_new.push_back(expected_scaled);
+      end else if (stream_values[index][DONE] === 1'b1) begin
+        if (set_edge < 0) set_edge = stream_edges[index];
+      end else begin
+        if (set_edge >= 0) begin
+          fail($sformatf("%s: STATUS %08h at edge %0d, after DONE at %0d", what, stream_values[index],
+                         stream_edges[index], set_edge));
+        end
+        clear_edge = stream_edges[index];
+      end
+    end
+    if (clear_edge < 0 || set_edge < 0) begin
+      fail($sformatf("%s: the reads from edge %0d to %0d do not span DONE", what, stream_edges[0], stream_edges[$]));
+    end else begin
+      $display("%s: last STATUS without DONE at edge %0d, first with DONE at edge %0d", what, clear_edge, set_edge);
+      if (clear_edge > done_edge_low) done_edge_low = clear_edge;
+      if (set_edge - 1 < done_edge_high) done_edge_high = set_edge - 1;
+    end
+  endtask
+
+  // a SCALED read that ends at the edge setting DONE, or before it, returns the previous value
+  task automatic judge_probes();
+    logic [31:0] expected;
+    int at_edge = 0;
+    if (done_edge_low != done_edge_high) begin
+      fail($sformatf("the probe runs' STATUS reads put DONE at or after edge %0d and before edge %0d",
+                     done_edge_low, done_edge_high + 1));
+      return;
+    end
+    foreach (probe_values[index]) begin
+      expected = probe_edges[index] <= done_edge_low ? probe_previous[index] : probe_new[index];
+      if (probe_edges[index] == done_edge_low) at_edge++;
+      if (probe_values[index] !== expected) begin
+        fail($sformatf("SCALED read ending at edge %0d, DONE set at edge %0d: %08h, expected %08h",
+                       probe_edges[index], done_edge_low, probe_values[index], expected));
+      end
+    end
+    if (at_edge == 0) fail($sformatf("no SCALED read ended at edge %0d, which sets DONE", done_edge_low));
+    $display("DONE set at hclk edge %0d after the START's data phase; %0d SCALED reads ended there",
+             done_edge_low, at_edge);
+  endtask
+
+  // STATUS and SCALED alternate across a clk reset that starts delay hclk cycles in. SCALED holds the
+  // previous value, then the run's where DONE may be set, then zero, and it is zero once a STATUS read
+  // has shown CORE_RESET. A zero previous value is taken for the previous one until DONE shows.
+  task automatic scaled_across_core_reset(int delay, logic [31:0] previous, logic [31:0] run_value,
+                                          bit done_allowed, string what, output bit done_seen);
+    real reference;
+    int reset_index = -1;
+    int stage = 0;
+    int found;
+    int after_reset = 0;
+    int done_edge = -1;
+    int zero_edge = -1;
+    int run_edge = -1;
+    logic [31:0] value;
+    done_seen = 0;
+    if ((!done_allowed && previous === 32'h0) || (done_allowed && (run_value === 32'h0 || run_value === previous))) begin
+      fail($sformatf("%s: SCALED values %08h and %08h cannot be told apart", what, previous, run_value));
+    end
+    @(posedge hclk);
+    reference = $realtime;
+    fork
+      begin
+        hclk_cycles(delay);
+        reset_core(RESET_CYCLES, 1);
+      end
+      read_stream(0, ADDR_SCALED, reference, delay + 40, 0);
+    join
+    foreach (stream_values[index]) begin
+      value = stream_values[index];
+      if (stream_status[index]) begin
+        if (value[DONE] === 1'b1 && reset_index < 0 && !done_seen) begin
+          done_seen = 1;
+          done_edge = stream_edges[index];
+        end
+        if (value[CORE_RESET] === 1'b1 && reset_index < 0) reset_index = index;
+      end else if (reset_index >= 0) begin
+        after_reset++;
+        if (zero_edge < 0 && value === 32'h0) zero_edge = stream_edges[index];
+        if (value !== 32'h0) begin
+          fail($sformatf("%s: SCALED %08h at edge %0d, after CORE_RESET showed at edge %0d", what, value,
+                         stream_edges[index], stream_edges[reset_index]));
+        end
+      end else begin
+        if (done_allowed && value === run_value) found = 1;
+        else if (value === previous && stage == 0 && !done_seen) found = 0;
+        else if (value === 32'h0) found = 2;
+        else found = -1;
+        if (found < stage) begin
+          fail($sformatf("%s: SCALED %08h at edge %0d, expected %s", what, value, stream_edges[index],
+                         stage == 2 ? "zero" : (done_seen ? "the run's value or zero" : "the previous value or zero")));
+        end else begin
+          stage = found;
+          if (found == 1 && run_edge < 0) run_edge = stream_edges[index];
+          if (found == 2 && zero_edge < 0) zero_edge = stream_edges[index];
+        end
+      end
+    end
+    if (reset_index < 0 || after_reset == 0) fail({what, ": no SCALED read after STATUS showed CORE_RESET"});
+    if (done_seen && !done_allowed) fail({what, ": DONE set by a run aborted by a clk reset"});
+    $display("%s: first edge of DONE %0d, of the run's SCALED %0d, of zero %0d, of CORE_RESET %0d (-1: never)",
+             what, done_edge, run_edge, zero_edge, reset_index < 0 ? -1 : stream_edges[reset_index]);
+  endtask
+
+  task automatic test_scaled();
+    logic [31:0] status;
+    logic [31:0] all_ports;
+    logic [31:0] some_ports;
+    logic [95:0] counters;
+    bit done_seen;
+    watchdog(150000.0);
+    initial_reset();
+    expect_register(ADDR_SCALED, 32'h0, "SCALED reset value");
+
+    // reads at every edge around DONE: every port scaled, then some of both polarizations
+    probe_run("scales_a", 0, 32'h0);
+    all_ports = expected_scaled;
+    probe_run("extremes_sat", 1, all_ports);
+    some_ports = expected_scaled;
+    judge_probes();
+
+    // read-only, words only, and the next word unmapped
+    register_write(ADDR_SCALED, ~some_ports);
+    expect_status(32'h20, 32'h3F, "STATUS after a write of SCALED");
+    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a write of SCALED");
+    expect_register(ADDR_SCALED, some_ports, "SCALED after a write");
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        expect_error(0, ADDR_SCALED, 3'(size), 32'h0);
+        expect_error(1, ADDR_SCALED, 3'(size), ~some_ports);
+      end
+    end
+    expect_error(0, ADDR_SCALED + 12'h4, 3'b010, 32'h0);
+    expect_error(1, ADDR_SCALED + 12'h4, 3'b010, 32'hFFFFFFFF);
+    expect_register(ADDR_SCALED, some_ports, "SCALED after ERROR transfers");
+    expect_status(32'h20, 32'h3F, "STATUS after ERROR transfers");
+
+    // a LOAD's DONE after a run leaves SCALED and the counters as they were
+    read_counters(counters);
+    load_words(0, 194, 1, FROM_STEER, 194, 0, "LOAD after a run");
+    expect_register(ADDR_SCALED, some_ports, "SCALED after a LOAD");
+    expect_counters(counters, "after a LOAD");
+
+    // an hclk reset in a run, which then ends without DONE: SCALED keeps the last run's value until
+    // the next DONE, of a LOAD, writes this run's
+    read_case("scales_a");
+    configure_case();
+    load_needed(case_nsb);
+    read_counters(counters);
+    start_run(case_nsb, 0, "run across an hclk reset");
+    clk_cycles(600);
+    fabric_reset_during_run("run across an hclk reset");
+    expect_register(ADDR_SCALED, some_ports, "SCALED after an hclk reset in a run");
+    expect_counters(counters, "after an hclk reset in a run");
+    wait_words(run_limit(case_nsb), "run across an hclk reset");
+    finish_after_fabric_reset("run across an hclk reset");
+    read_status(status);
+    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after a run across an hclk reset", status));
+    expect_register(ADDR_SCALED, some_ports, "SCALED after a run across an hclk reset");
+    expect_counters(counters, "after a run across an hclk reset");
+    load_words(0, 194, 1, FROM_STEER, 194, 0, "LOAD after a run without DONE");
+    expect_register(ADDR_SCALED, all_ports, "SCALED after a LOAD that follows a run without DONE");
+
+    // a clk reset in a run
+    read_case("extremes_sat");
+    configure_case();
+    load_needed(case_nsb);
+    start_run(case_nsb, 0, "run to abort");
+    clk_cycles(600);
+    expect_register(ADDR_SCALED, all_ports, "SCALED during a run");
+    scaled_across_core_reset(3, all_ports, all_ports, 0, "clk reset in a run", done_seen);
+    wait_idle(200, status, "clk reset in a run");
+    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after a run aborted by a clk reset", status));
+    expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset in a run");
+    expect_counters(96'h0, "after a clk reset in a run");
+    load_needed(case_nsb);
+    full_run(case_nsb, 0, "extremes_sat after a clk reset");
+
+    // no port scaled, under back-pressure
+    read_case("small");
+    configure_case();
+    load_needed(case_nsb);
+    ready_mode = READY_STALLS;
+    light_stalls = 1;
+    full_run(case_nsb, 0, "small under back-pressure", 4000);
+    ready_mode = READY_ALWAYS;
+    $display("small under back-pressure: %0d cycles refused", refused_cycles);
+
+    // a clk reset as a run ends
+    read_case("scales_a");
+    configure_case();
+    load_needed(case_nsb);
+    start_run(case_nsb, 0, "run to end in a clk reset");
+    while (output_armed) @(posedge clk);
+    scaled_across_core_reset(2, 32'h0, expected_scaled, 1, "clk reset as a run ends", done_seen);
+    output_armed = 0;
+    wait_idle(200, status, "clk reset as a run ends");
+    $display("clk reset as a run ends: DONE %b before CORE_RESET, STATUS %08h when idle", done_seen, status);
+    expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset as a run ends");
+  endtask
+
   // runs
 
   initial begin
@@ -2067,6 +2437,7 @@ module pre_top_tb;
       "scales":   test_scales();
       "small":    test_small();
       "edge":     test_edge();
+      "scaled":   test_scaled();
       default:    fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
