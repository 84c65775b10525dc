--- a/tb/pre_top_tb.sv
+++ b/tb/pre_top_tb.sv
@@ -28,7 +28,7 @@
   localparam int CORE_RESET = 4;
   localparam int DONE       = 5;
 
-  localparam logic [31:0] ID_VALUE = 32'h50524531;
+  localparam logic [31:0] ID_VALUE = 32'h50524532;
   localparam logic [31:0] COMMAND_START = 32'd1;
   localparam logic [31:0] COMMAND_LOAD = 32'd2;
 
@@ -865,7 +865,7 @@
     if (status[REFUSED] !== 1'b1 || status[BUSY] !== 1'b0) begin
       fail($sformatf("%s: STATUS %08h, expected a refusal", what, status));
     end
-    expect_register(ADDR_IRQ_STATUS, 32'h2, {what, ": IRQ_STATUS REFUSED"}, 32'h2);
+    expect_register(ADDR_IRQ_STATUS, 32'h2, {what, ": IRQ_STATUS REFUSED"}, 32'h6);
     clk_cycles(40);
     if (beats_taken != beats_before) fail({what, ": words were taken"});
     register_write(ADDR_IRQ_STATUS, 32'h2);
@@ -933,6 +933,11 @@
     end
   endtask
 
+  // IRQ_STATUS after a run's DONE from a cleared start
+  function automatic logic [31:0] done_interrupts(logic [31:0] scaled);
+    return {29'h0, scaled != 32'h0, 2'b01};
+  endfunction
+
   task automatic wait_words(int limit_cycles, string what);
     longint deadline = clk_edges + limit_cycles;
     while (output_armed && clk_edges < deadline) @(posedge clk);
@@ -993,7 +998,7 @@
     register_read(ADDR_ROW_CYCLES, row_count);
     register_read(ADDR_SOLVE_CYCLES, solve_count);
     register_read(ADDR_REPROJ_CYCLES, reproj_count);
-    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the run");
+    expect_register(ADDR_IRQ_STATUS, done_interrupts(expected_scaled), "IRQ_STATUS after the run");
     $display("FIGURE row_interval %0d", row_count);
     $display("FIGURE solve_cycles %0d", solve_count);
     $display("workload reproj_cycles %0d, four subbands", reproj_count);
@@ -1145,7 +1150,7 @@
     if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h after a load aborted by a clk reset", status));
     wait_idle(200, status, "after the clk reset in a load");
     if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after an aborted load", status));
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
 
     // hclk reset alone during a load, and the load goes on to its end
     beats_before = beats_taken;
@@ -1242,7 +1247,7 @@
     // the interface chapter leaves DONE open after an hclk reset
     $display("%s: STATUS %08h when idle", what, status);
     if (status[BUSY] !== 1'b0 || status[RUN] !== 1'b0) fail($sformatf("%s: STATUS %08h", what, status));
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
   endtask
 
   task automatic expect_registers_reset(string what);
@@ -1287,7 +1292,7 @@
     if ((status & 32'h37) !== 32'h0) fail($sformatf("%s: STATUS %08h, expected idle", what, status));
     clk_cycles(100);
     expect_registers_reset(what);
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
   endtask
 
   // the command handshake crosses both ways in about 20 clk cycles, and a two-word load
@@ -1366,7 +1371,7 @@
     feed_left = 0;
     clk_cycles(2);
     load_words(0, 194, 1, FROM_STEER, 194, 0, {what, ": the next load"});
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
   endtask
 
   // resets across a command's crossing: each reset at its minimum length, its first edge in each
@@ -1435,7 +1440,7 @@
         read_status(status);
       end
     endcase
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
     clk_cycles(random_below(12));
   endtask
 
@@ -1540,7 +1545,7 @@
     if (!accepted && !start_first && first_status[BUSY] !== 1'b1) begin
       fail($sformatf("%s: START refused after STATUS %08h", what, first_status));
     end
-    expect_register(ADDR_IRQ_STATUS, accepted ? 32'h0 : 32'h2, {what, ": IRQ_STATUS REFUSED"}, 32'h2);
+    expect_register(ADDR_IRQ_STATUS, accepted ? 32'h0 : 32'h2, {what, ": IRQ_STATUS REFUSED"}, 32'h6);
     if (accepted) begin
       for (int poll = 0; poll < 10 && !started; poll++) begin
         read_status(status);
@@ -1756,7 +1761,7 @@
 
     // a LOAD during a run is refused, and no word is taken while the run lasts
     configure_case();
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
     start_run(case_nsb, 0, "run with a refused LOAD");
     clk_cycles(300);
     register_write(ADDR_LOAD_COUNT, 32'd5);
@@ -1812,7 +1817,7 @@
     check_field(ADDR_LOAD_TABLE, 32'h1, "LOAD_TABLE");
     check_field(ADDR_LOAD_START, 32'h7FF, "LOAD_START");
     check_field(ADDR_LOAD_COUNT, 32'hFFF, "LOAD_COUNT");
-    check_field(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
+    check_field(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
     register_write(ADDR_IRQ_ENABLE, 32'h0);
     for (int port = 0; port < 32; port++) begin
       values[port] = random_word();
@@ -1917,7 +1922,7 @@
     wait_feed(400, "LOAD held by wait states");
     wait_idle(200, status, "LOAD held by wait states");
     if (status[5:0] !== 6'b100000) fail($sformatf("LOAD held by wait states: STATUS %08h", status));
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
 
     // a new DONE in the cycle of a write that clears DONE is kept
     sweep_interrupt_clear();
@@ -1929,7 +1934,7 @@
     register_write(ADDR_LOAD_START, 32'd17);
     register_write(ADDR_LOAD_COUNT, 32'd3);
     register_write(ADDR_IRQ_ENABLE, 32'h0);
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
     start_run(case_nsb, 0, "run with refused writes");
     clk_cycles(200);
     expect_status(32'h3, 32'h3F, "STATUS during a run");
@@ -1951,7 +1956,7 @@
     check_irq(1'b0, "IRQ cleared while busy");
     wait_words(run_limit(case_nsb), "run with refused writes");
     finish_run("run with refused writes", 1);
-    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the run");
+    expect_register(ADDR_IRQ_STATUS, done_interrupts(expected_scaled), "IRQ_STATUS after the run");
 
     // the cycle counters keep their values through an hclk reset and clear on a clk reset
     register_read(ADDR_SOLVE_CYCLES, data);
@@ -1996,7 +2001,7 @@
     register_write(addr, value);
     expect_status(32'hB, 32'hF, $sformatf("write of %03h while busy", addr));
     if (name != "") expect_register(addr, kept, {name, " after a refused write"});
-    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a refused write", 32'h2);
+    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a refused write", 32'h6);
     register_write(ADDR_IRQ_STATUS, 32'h2);
   endtask
 
@@ -2016,7 +2021,7 @@
     int clear_id;
     int kept = 0;
     register_write(ADDR_IRQ_ENABLE, 32'h1);
-    register_write(ADDR_IRQ_STATUS, 32'h3);
+    register_write(ADDR_IRQ_STATUS, 32'h7);
     for (int offset = 0; offset < 40; offset++) begin
       register_write(ADDR_LOAD_TABLE, 32'h0);
       register_write(ADDR_LOAD_START, 32'd194);
@@ -2039,7 +2044,7 @@
         fail($sformatf("interrupt sweep %0d: DONE cleared without irq", offset));
       end
       if (irq_status[0] === 1'b1) kept++;
-      register_write(ADDR_IRQ_STATUS, 32'h3);
+      register_write(ADDR_IRQ_STATUS, 32'h7);
     end
     if (kept == 0 || kept == 40) fail($sformatf("interrupt sweep: DONE kept %0d times of 40", kept));
     register_write(ADDR_IRQ_ENABLE, 32'h0);
@@ -2345,7 +2350,7 @@
     // read-only, words only, and the next word unmapped
     register_write(ADDR_SCALED, ~some_ports);
     expect_status(32'h20, 32'h3F, "STATUS after a write of SCALED");
-    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a write of SCALED");
+    expect_register(ADDR_IRQ_STATUS, done_interrupts(all_ports | some_ports), "IRQ_STATUS after a write of SCALED");
     expect_register(ADDR_SCALED, some_ports, "SCALED after a write");
     for (int size = 0; size < 8; size++) begin
       if (size != 2) begin
@@ -2422,23 +2427,310 @@
     expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset as a run ends");
   endtask
 
+  // test: interrupts
+
+  // the edge at which irq last rose, taken from the samples, since a sample at an hclk edge shows
+  // what the edge before it set
+  real  irq_rise_time = -1.0;
+  logic irq_sample = 1'b0;
+  real  last_hclk_time = 0.0;
+
+  always @(posedge hclk) begin
+    if (irq === 1'b1 && irq_sample !== 1'b1) irq_rise_time = last_hclk_time;
+    irq_sample = irq;
+    last_hclk_time = $realtime;
+  end
+
+  function automatic int irq_rise_edge(real reference);
+    if (irq_rise_time < reference) return -1;
+    return edges_from(reference, irq_rise_time);
+  endfunction
+
+  // hclk edges from the START's data phase to the edge that sets DONE, for scales_a at its NSB
+  int scaled_done_edge = -1;
+
+  // leaves exactly the given bits in IRQ_STATUS, clearing the others and refusing a command for
+  // REFUSED. DONE and SCALED must come from the commands before.
+  task automatic prepare_interrupts(logic [31:0] irq_status, logic [31:0] irq_enable, string what);
+    register_write(ADDR_IRQ_STATUS, ~irq_status);
+    if (irq_status[1]) register_write(ADDR_COMMAND, 32'h3);
+    register_write(ADDR_IRQ_ENABLE, irq_enable);
+    expect_register(ADDR_IRQ_STATUS, irq_status, {what, ": IRQ_STATUS before the run"});
+    check_irq((irq_status & irq_enable) != 32'h0, {what, ": irq before the run"});
+  endtask
+
+  task automatic check_irq_enables(logic [31:0] irq_status, string what);
+    for (int enable = 0; enable < 8; enable++) begin
+      register_write(ADDR_IRQ_ENABLE, 32'(enable));
+      expect_register(ADDR_IRQ_ENABLE, 32'(enable), $sformatf("%s: IRQ_ENABLE %0d", what, enable));
+      check_irq((irq_status & 32'(enable)) != 32'h0, $sformatf("%s, IRQ_ENABLE %0d", what, enable));
+    end
+    expect_register(ADDR_IRQ_STATUS, irq_status, {what, ": IRQ_STATUS"});
+  endtask
+
+  // STATUS and IRQ_STATUS read at every edge around DONE, with irq enabled on SCALED alone. The edge
+  // at which irq rises is taken as the DONE edge of the later runs of this case.
+  task automatic scaled_run_stream();
+    logic [31:0] value;
+    int rise_edge;
+    int around = 0;
+    bit after;
+    string what = "scales_a with IRQ_STATUS reads around DONE";
+    read_case("scales_a");
+    configure_case();
+    load_needed(case_nsb);
+    prepare_interrupts(32'h0, 32'h4, what);
+    irq_rise_time = -1.0;
+    start_run(case_nsb, 0, what);
+    if (expected_scaled === 32'h0) fail({what, ": the case scales no port"});
+    while (output_armed && output_index < output_count - 16) @(posedge clk);
+    read_stream(0, ADDR_IRQ_STATUS, start_time, 150, 1);
+    wait_words(run_limit(case_nsb), what);
+    finish_run(what);
+    rise_edge = irq_rise_edge(start_time);
+    if (rise_edge < 0) begin
+      fail({what, ": irq did not rise"});
+      return;
+    end
+    scaled_done_edge = rise_edge;
+    foreach (stream_values[index]) begin
+      value = stream_values[index];
+      after = stream_edges[index] > rise_edge;
+      if (stream_edges[index] == rise_edge || stream_edges[index] == rise_edge + 1) around++;
+      if (stream_status[index] && value[DONE] !== after) begin
+        fail($sformatf("%s: STATUS %08h at edge %0d, irq rose at edge %0d", what, value, stream_edges[index], rise_edge));
+      end
+      if (!stream_status[index] && value !== (after ? done_interrupts(expected_scaled) : 32'h0)) begin
+        fail($sformatf("%s: IRQ_STATUS %08h at edge %0d, irq rose at edge %0d", what, value, stream_edges[index], rise_edge));
+      end
+    end
+    if (around != 2) fail($sformatf("%s: the reads do not end on both sides of edge %0d", what, rise_edge));
+    $display("%s: DONE, SCALED and irq set at hclk edge %0d after the START's data phase", what, rise_edge);
+    expect_register(ADDR_IRQ_STATUS, done_interrupts(expected_scaled), {what, ": IRQ_STATUS after the run"});
+    check_irq(1'b1, {what, ": irq after the run"});
+  endtask
+
+  // a run of scales_a with one write whose data phase ends at the edge that sets DONE, between STATUS
+  // reads that end at the edges around it. A rise_edge of -1 means that irq did not rise.
+  task automatic meet_done(logic [11:0] addr, logic [31:0] data, string what, output int write_edge,
+                           output int rise_edge);
+    logic [31:0] value;
+    logic error;
+    int ids [$];
+    int first;
+    int edge_number;
+    write_edge = -1;
+    rise_edge = -1;
+    if (scaled_done_edge < 0) begin
+      fail({what, ": no DONE edge measured"});
+      return;
+    end
+    irq_rise_time = -1.0;
+    start_run(case_nsb, 0, what);
+    first = scaled_done_edge - 3;
+    @(posedge hclk);
+    if (edges_from(start_time, $realtime) > first - 2) fail({what, ": the START's transfers ended too late"});
+    while (edges_from(start_time, $realtime) < first - 2) @(posedge hclk);
+    for (int index = 0; index < 6; index++) begin
+      if (index == 3) ids.push_back(issue(1, addr, data));
+      else ids.push_back(issue(0, ADDR_STATUS, 0));
+    end
+    foreach (ids[index]) begin
+      wait_transfer(ids[index], value, error);
+      edge_number = edges_from(start_time, result_time[ids[index] % 256]);
+      if (index == 3) write_edge = edge_number;
+      if (error !== 1'b0) fail($sformatf("%s: ERROR response to transfer %0d", what, index));
+      if (edge_number != first + index) begin
+        fail($sformatf("%s: transfer %0d ended at edge %0d, aimed at %0d", what, index, edge_number, first + index));
+      end else if (index != 3 && value[DONE] !== (index > 3)) begin
+        fail($sformatf("%s: STATUS %08h at edge %0d, DONE due at edge %0d", what, value, edge_number, scaled_done_edge));
+      end
+    end
+    hclk_cycles(4);
+    rise_edge = irq_rise_edge(start_time);
+    wait_words(run_limit(case_nsb), what);
+    finish_run(what);
+  endtask
+
+  // a write of IRQ_STATUS at the DONE edge, with irq on SCALED alone, so that irq marks the edge
+  task automatic status_write_at_done(logic [31:0] data, logic [31:0] expected);
+    int write_edge;
+    int rise_edge;
+    string what = $sformatf("IRQ_STATUS written with %0h at the DONE edge", data);
+    configure_case();
+    load_needed(case_nsb);
+    prepare_interrupts(32'h3, 32'h4, what);
+    meet_done(ADDR_IRQ_STATUS, data, what, write_edge, rise_edge);
+    if (rise_edge != scaled_done_edge) begin
+      fail($sformatf("%s: irq rose at edge %0d (-1: never), DONE and the write at edge %0d", what, rise_edge, scaled_done_edge));
+    end
+    $display("%s: the write ended at hclk edge %0d, DONE due at %0d, irq rose at %0d", what, write_edge,
+             scaled_done_edge, rise_edge);
+    expect_register(ADDR_IRQ_STATUS, expected, {what, ": IRQ_STATUS"});
+    check_irq(1'b1, {what, ": irq"});
+  endtask
+
+  // a write of IRQ_ENABLE at the DONE edge, which irq takes at the same edge as the new interrupts
+  task automatic enable_write_at_done(logic [31:0] old_enable, logic [31:0] new_enable);
+    int write_edge;
+    int rise_edge;
+    string what = $sformatf("IRQ_ENABLE written from %0h to %0h at the DONE edge", old_enable, new_enable);
+    configure_case();
+    load_needed(case_nsb);
+    prepare_interrupts(32'h0, old_enable, what);
+    meet_done(ADDR_IRQ_ENABLE, new_enable, what, write_edge, rise_edge);
+    if (rise_edge != (new_enable[2] ? scaled_done_edge : -1)) begin
+      fail($sformatf("%s: irq rose at edge %0d (-1: never), DONE and the write at edge %0d", what, rise_edge, scaled_done_edge));
+    end
+    $display("%s: the write ended at hclk edge %0d, DONE due at %0d, irq rose at %0d (-1: never)", what,
+             write_edge, scaled_done_edge, rise_edge);
+    expect_register(ADDR_IRQ_STATUS, done_interrupts(expected_scaled), {what, ": IRQ_STATUS"});
+    expect_register(ADDR_IRQ_ENABLE, new_enable, {what, ": IRQ_ENABLE"});
+    check_irq(new_enable[2], {what, ": irq"});
+  endtask
+
+  task automatic test_interrupts();
+    logic [31:0] status;
+    logic [31:0] previous;
+    logic [31:0] run_scaled;
+    watchdog(100000.0);
+    initial_reset();
+    expect_register(ADDR_ID, ID_VALUE, "ID");
+    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+
+    // a run that scales no port sets DONE alone
+    read_case("small");
+    configure_case();
+    load_needed(case_nsb);
+    prepare_interrupts(32'h0, 32'h4, "small");
+    irq_seen = 0;
+    full_run(case_nsb, 0, "small");
+    if (expected_scaled !== 32'h0) fail("small: the case scales a port");
+    expect_register(ADDR_IRQ_STATUS, done_interrupts(expected_scaled), "small: IRQ_STATUS after the run");
+    check_irq(1'b0, "small: irq after the run");
+    if (irq_seen) fail("small: irq rose with IRQ_ENABLE on SCALED alone");
+
+    // a run that scales sets SCALED with DONE
+    scaled_run_stream();
+    previous = expected_scaled;
+
+    // irq against each enable, with every bit pending, then SCALED alone
+    register_write(ADDR_COMMAND, 32'h3);
+    check_irq_enables(32'h7, "DONE, REFUSED and SCALED pending");
+    register_write(ADDR_IRQ_STATUS, 32'h0);
+    expect_register(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS after writing 0");
+    register_write(ADDR_IRQ_STATUS, 32'h3);
+    check_irq_enables(32'h4, "SCALED pending alone");
+    register_write(ADDR_IRQ_STATUS, 32'hFFFFFFFB);
+    expect_register(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 0 to SCALED alone");
+    register_write(ADDR_IRQ_STATUS, 32'h4);
+    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1 to SCALED");
+    check_irq(1'b0, "irq after clearing SCALED");
+
+    // a LOAD after a run that scaled sets DONE alone
+    register_write(ADDR_IRQ_ENABLE, 32'h4);
+    irq_seen = 0;
+    load_words(0, 194, 1, FROM_STEER, 194, 0, "LOAD after a scaled run");
+    expect_register(ADDR_SCALED, previous, "SCALED after a LOAD");
+    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a LOAD");
+    check_irq(1'b0, "irq after a LOAD");
+    if (irq_seen) fail("LOAD after a scaled run: irq rose with IRQ_ENABLE on SCALED alone");
+    register_write(ADDR_COMMAND, 32'h3);
+    check_irq_enables(32'h3, "DONE and REFUSED pending");
+
+    // writes in the hclk cycle of the DONE edge
+    status_write_at_done(32'h4, 32'h7);
+    status_write_at_done(32'h3, 32'h5);
+    status_write_at_done(32'h7, 32'h5);
+    enable_write_at_done(32'h0, 32'h4);
+    enable_write_at_done(32'h4, 32'h0);
+    previous = expected_scaled;
+
+    // an hclk reset in a run clears the interrupts, and the run ends without DONE and sets no bit.
+    // The LOAD after it writes the run's SCALED and sets DONE alone.
+    read_case("extremes_sat");
+    configure_case();
+    load_needed(case_nsb);
+    prepare_interrupts(32'h7, 32'h7, "run across an hclk reset");
+    start_run(case_nsb, 0, "run across an hclk reset");
+    run_scaled = expected_scaled;
+    if (run_scaled === previous || run_scaled === 32'h0) fail("run across an hclk reset: SCALED cannot be told apart");
+    clk_cycles(600);
+    fork
+      fabric_reset_during_run("run across an hclk reset");
+      begin
+        hclk_cycles(6);
+        if (irq !== 1'b0) fail("irq during an hclk reset");
+      end
+    join
+    check_irq(1'b0, "irq after an hclk reset in a run");
+    register_write(ADDR_IRQ_ENABLE, 32'h4);
+    irq_seen = 0;
+    wait_words(run_limit(case_nsb), "run across an hclk reset");
+    wait_idle(200, status, "run across an hclk reset");
+    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after a run across an hclk reset", status));
+    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a run across an hclk reset");
+    expect_register(ADDR_SCALED, previous, "SCALED after a run across an hclk reset");
+    if (irq_seen) fail("run across an hclk reset: irq rose with IRQ_ENABLE on SCALED alone");
+    register_write(ADDR_IRQ_STATUS, 32'h7);
+    load_words(0, 194, 1, FROM_STEER, 194, 0, "LOAD after a run without DONE");
+    expect_register(ADDR_SCALED, run_scaled, "SCALED after a LOAD that follows a run without DONE");
+    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a LOAD that follows a run without DONE");
+    check_irq(1'b0, "irq after a LOAD that follows a run without DONE");
+    if (irq_seen) fail("LOAD after a run without DONE: irq rose with IRQ_ENABLE on SCALED alone");
+
+    // a clk reset in a run leaves the interrupts, and the run sets no bit
+    read_case("scales_a");
+    configure_case();
+    load_needed(case_nsb);
+    prepare_interrupts(32'h3, 32'h7, "run to abort");
+    start_run(case_nsb, 0, "run to abort");
+    clk_cycles(600);
+    fork
+      reset_core();
+      begin
+        hclk_cycles(5);
+        expect_status(32'h11, 32'h17, "STATUS during a clk reset");
+        if (irq !== 1'b1) fail("irq during a clk reset");
+      end
+    join
+    wait_idle(200, status, "clk reset in a run");
+    if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h: DONE after a run aborted by a clk reset", status));
+    hclk_cycles(40);
+    expect_register(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after a clk reset in a run");
+    expect_register(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after a clk reset in a run");
+    check_irq(1'b1, "irq after a clk reset in a run");
+    register_write(ADDR_IRQ_STATUS, 32'h3);
+    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared after a clk reset in a run");
+    check_irq(1'b0, "irq cleared after a clk reset in a run");
+    expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset in a run");
+  endtask
+
   // runs
 
   initial begin
     #1;
     case (test_name)
-      "workload": test_workload();
-      "reproj":   test_reproj();
-      "stalls":   test_stalls();
-      "resets":   test_resets();
-      "loads":    test_loads();
-      "regs":     test_regs();
-      "extremes": test_extremes();
-      "scales":   test_scales();
-      "small":    test_small();
-      "edge":     test_edge();
-      "scaled":   test_scaled();
-      default:    fail($sformatf("unknown test '%s'", test_name));
+      "workload":   test_workload();
+      "reproj":     test_reproj();
+      "stalls":     test_stalls();
+      "resets":     test_resets();
+      "loads":      test_loads();
+      "regs":       test_regs();
+      "extremes":   test_extremes();
+      "scales":     test_scales();
+      "small":      test_small();
+      "edge":       test_edge();
+      "scaled": begin
+        test_scaled();
+        // the interrupt test follows in the same run, from both resets again
+        rst_n_next = 1'b0;
+        hresetn_next = 1'b0;
+        test_interrupts();
+      end
+      "interrupts": test_interrupts();
+      default:      fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
   end
