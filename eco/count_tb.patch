--- a/tb/pre_top_tb.sv
+++ b/tb/pre_top_tb.sv
@@ -2336,7 +2336,8 @@
     logic [31:0] some_ports;
     logic [95:0] counters;
     bit done_seen;
-    watchdog(150000.0);
+    // the counter and interrupt tests follow in the same run
+    watchdog(650000.0);
     initial_reset();
     expect_register(ADDR_SCALED, 32'h0, "SCALED reset value");
 
@@ -2707,6 +2708,183 @@
     expect_register(ADDR_SCALED, 32'h0, "SCALED after a clk reset in a run");
   endtask
 
+  // test: counters
+
+  // SCALED in bits 127:96, then ROW_CYCLES, SOLVE_CYCLES and REPROJ_CYCLES
+  task automatic read_figures(output logic [127:0] figures);
+    register_read(ADDR_SCALED, figures[127:96]);
+    read_counters(figures[95:0]);
+  endtask
+
+  function automatic string figures_text(logic [127:0] figures);
+    return $sformatf("SCALED %08h, cycles %0d/%0d/%0d", figures[127:96], figures[95:64], figures[63:32],
+                     figures[31:0]);
+  endfunction
+
+  task automatic check_figures(logic [127:0] figures, logic [127:0] expected, string what);
+    string differ = "";
+    if (figures[127:96] !== expected[127:96]) differ = {differ, " SCALED"};
+    if (figures[95:64] !== expected[95:64]) differ = {differ, " ROW_CYCLES"};
+    if (figures[63:32] !== expected[63:32]) differ = {differ, " SOLVE_CYCLES"};
+    if (figures[31:0] !== expected[31:0]) differ = {differ, " REPROJ_CYCLES"};
+    if (differ != "") begin
+      fail($sformatf("%s:%s differ, %s read, %s expected", what, differ, figures_text(figures),
+                     figures_text(expected)));
+    end
+  endtask
+
+  // extremes_sat at NSB 1 with its output held in polarization 0 for longer than the output FIFO
+  // covers, so that the solve stalls and the counters differ from those of scales_a at the same NSB
+  localparam int HELD_CYCLES = 300;
+
+  task automatic held_run(string what);
+    read_case("extremes_sat");
+    configure_case();
+    load_needed(case_nsb);
+    ready_mode = READY_HOLD;
+    hold_after = 32;
+    start_run(case_nsb, 0, what);
+    while (output_armed && output_index < hold_after) @(posedge clk);
+    clk_cycles(HELD_CYCLES);
+    ready_mode = READY_ALWAYS;
+    wait_words(run_limit(case_nsb) + HELD_CYCLES, what);
+    finish_run(what);
+  endtask
+
+  // scales_a with wo_ready high throughout, so that it ends at the same edge every time, and irq on
+  // DONE alone. The figures before the START must be the previous run's.
+  task automatic start_timed_run(logic [127:0] previous, string what);
+    logic [127:0] figures;
+    read_case("scales_a");
+    configure_case();
+    load_needed(case_nsb);
+    read_figures(figures);
+    check_figures(figures, previous, {what, ": before the run"});
+    prepare_interrupts(32'h0, 32'h1, what);
+    irq_rise_time = -1.0;
+    start_run(case_nsb, 0, what);
+  endtask
+
+  // hclk edges at a run's end are counted from its last word, 1 being the first edge after the word and
+  // 0 the last one before it. This is the edge before the word, counted from the START's data phase.
+  function automatic int last_word_edge();
+    return $rtoi((last_word_time - start_time) / hclk_period);
+  endfunction
+
+  localparam int DONE_BEFORE = 0;
+  localparam int DONE_IN_RESET = 1;
+  localparam int DONE_AFTER_RESET = 2;
+
+  function automatic string done_kind_name(int kind);
+    case (kind)
+      DONE_BEFORE:   return "DONE before the reset";
+      DONE_IN_RESET: return "DONE due in the reset";
+      default:       return "DONE due after the reset";
+    endcase
+  endfunction
+
+  // hresetn low for 16 edges from the given edge of a run's end, in a run of scales_a after one of
+  // extremes_sat. Whether DONE came first is told by irq alone.
+  task automatic reset_at_run_end(int offset, int word_edge, int done_delay, logic [127:0] previous,
+                                  logic [127:0] timed, output int kind);
+    logic [127:0] after_reset;
+    logic [127:0] after_load;
+    logic [31:0] status;
+    logic [31:0] reset_irq;
+    logic [31:0] load_irq;
+    logic error;
+    int read_id;
+    int start_id;
+    int target = word_edge + offset;
+    int actual;
+    real reset_time;
+    bit done_first;
+    string what = $sformatf("hclk reset from edge %0d of a run's end", offset);
+
+    start_timed_run(previous, what);
+    @(posedge hclk);
+    if (edges_from(start_time, $realtime) > target - 2) fail({what, ": the START's transfers ended too late"});
+    while (edges_from(start_time, $realtime) < target - 2) @(posedge hclk);
+    reset_time = start_time + target * hclk_period;
+    reset_fabric(RESET_CYCLES, 1, 0, read_id, start_id);
+    wait_transfer(read_id, status, error);
+    if (status[DONE] !== 1'b0 || status[REFUSED] !== 1'b0 || status[CORE_RESET] !== 1'b0) begin
+      fail($sformatf("%s: STATUS %08h in the first cycle after the reset", what, status));
+    end
+    wait_words(run_limit(case_nsb), what);
+    actual = target - last_word_edge();
+    if (actual != offset) fail($sformatf("%s: the reset came at edge %0d", what, actual));
+    done_first = irq_rise_time >= 0.0 && irq_rise_time < reset_time;
+    if (done_first && offset <= done_delay) begin
+      fail($sformatf("%s: irq rose at edge %0d of the run's end, DONE measured at edge %0d", what,
+                     edges_from(start_time, irq_rise_time) - word_edge, done_delay));
+    end
+    if (!done_first && offset > done_delay) fail($sformatf("%s: irq did not rise before the reset", what));
+    if (done_first) kind = DONE_BEFORE;
+    else if (offset + RESET_CYCLES > done_delay) kind = DONE_IN_RESET;
+    else kind = DONE_AFTER_RESET;
+
+    // no command since the reset
+    wait_idle(200, status, what);
+    if (status[5:0] !== 6'b000000) fail($sformatf("%s: STATUS %08h when idle", what, status));
+    register_read(ADDR_IRQ_STATUS, reset_irq);
+    if (reset_irq !== 32'h0) fail($sformatf("%s: IRQ_STATUS %08h after the run", what, reset_irq));
+    if (irq_rise_time > reset_time) fail({what, ": irq rose after the reset"});
+    read_figures(after_reset);
+    check_figures(after_reset, done_first ? timed : previous, {what, ", after the reset"});
+
+    // the LOAD's DONE writes the run's figures and sets no SCALED interrupt
+    load_words(0, 194, 1, FROM_STEER, 194, 0, {what, ": LOAD"});
+    register_read(ADDR_IRQ_STATUS, load_irq);
+    if (load_irq !== 32'h1) fail($sformatf("%s: IRQ_STATUS %08h after the LOAD", what, load_irq));
+    read_figures(after_load);
+    check_figures(after_load, timed, {what, ", after the LOAD"});
+    $display("hclk reset from edge %0d: %s; after it %s, IRQ_STATUS %0h; after a LOAD %s, IRQ_STATUS %0h",
+             offset, done_kind_name(kind), figures_text(after_reset), reset_irq, figures_text(after_load), load_irq);
+  endtask
+
+  task automatic test_counters();
+    logic [127:0] held;
+    logic [127:0] timed;
+    int word_edge;
+    int done_delay;
+    int kind;
+    int kinds [3] = '{0, 0, 0};
+    watchdog(500000.0);
+    initial_reset();
+
+    // the two runs, each with DONE
+    held_run("extremes_sat held in its output");
+    read_figures(held);
+    start_timed_run(held, "scales_a");
+    wait_words(run_limit(case_nsb), "scales_a");
+    finish_run("scales_a");
+    read_figures(timed);
+    if (held[127:96] === timed[127:96] || held[63:32] === timed[63:32] || held[31:0] === timed[31:0]) begin
+      fail($sformatf("the runs' figures cannot be told apart: %s and %s", figures_text(held), figures_text(timed)));
+    end
+    if (irq_rise_time < 0.0) fail("scales_a: irq did not rise at DONE");
+    word_edge = last_word_edge();
+    done_delay = irq_rise_edge(start_time) - word_edge;
+    $display("extremes_sat held in its output: %s", figures_text(held));
+    $display("scales_a: %s, last word after hclk edge %0d of the run, DONE at edge %0d of its end",
+             figures_text(timed), word_edge, done_delay);
+
+    // DONE is set within six hclk cycles of the last word, at one of edges 1 to 6. With the reset's first
+    // low edge swept from edge -15 to edge 7, the DONE edge comes after the 16 low edges at the sweep's
+    // start, among them in its middle and before them at its end, wherever in the six it lies.
+    for (int offset = -15; offset <= 7; offset++) begin
+      held_run($sformatf("extremes_sat before an hclk reset from edge %0d", offset));
+      reset_at_run_end(offset, word_edge, done_delay, held, timed, kind);
+      kinds[kind]++;
+    end
+    $display("hclk resets at a run's end: %0d with DONE before, %0d with DONE due in, %0d due after the reset",
+             kinds[DONE_BEFORE], kinds[DONE_IN_RESET], kinds[DONE_AFTER_RESET]);
+    if (kinds[DONE_BEFORE] == 0 || kinds[DONE_IN_RESET] == 0 || kinds[DONE_AFTER_RESET] == 0) begin
+      fail("the hclk resets at a run's end missed one of the three cases");
+    end
+  endtask
+
   // runs
 
   initial begin
@@ -2724,12 +2902,16 @@
       "edge":       test_edge();
       "scaled": begin
         test_scaled();
-        // the interrupt test follows in the same run, from both resets again
+        // the counter and interrupt tests follow in the same run, each from both resets again
+        rst_n_next = 1'b0;
+        hresetn_next = 1'b0;
+        test_counters();
         rst_n_next = 1'b0;
         hresetn_next = 1'b0;
         test_interrupts();
       end
       "interrupts": test_interrupts();
+      "counters":   test_counters();
       default:      fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
