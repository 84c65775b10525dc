module pre_cdc (
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          start_accepted,
  input  logic          load_accepted,
  input  logic [5:0]    nsb,
  input  logic [31:0]   mute,
  input  logic [16:0]   reg_diag,
  input  logic          load_table,
  input  logic [10:0]   load_start,
  input  logic [11:0]   load_count,
  input  logic [1023:0] headroom,
  output logic          cfg_rst_n,
  output logic          busy,
  output logic          running,
  output logic          loading,
  output logic          core_reset,
  output logic          done,
  output logic [15:0]   row_cycles,
  output logic [15:0]   solve_cycles,
  output logic [19:0]   reproj_cycles,
  output logic [31:0]   scaled,

  output logic          fabric_reset,
  output logic          cmd_run,
  output logic          cmd_load,
  output logic [5:0]    cfg_nsb,
  output logic [31:0]   cfg_mute,
  output logic [16:0]   cfg_reg_diag,
  output logic          cfg_load_table,
  output logic [10:0]   cfg_load_start,
  output logic [11:0]   cfg_load_count,
  output logic [1023:0] cfg_headroom,
  input  logic          run_active,
  input  logic          run_done,
  input  logic          load_active,
  input  logic          load_done,
  input  logic [15:0]   cnt_row,
  input  logic [15:0]   cnt_solve,
  input  logic [19:0]   cnt_reproj,
  input  logic [31:0]   run_scaled
);

  logic fabric_reset_flag;
  logic fabric_reset_late;
  logic request;
  logic request_load;
  logic acknowledge;
  logic core_reset_flag;
  logic run_flag;
  logic load_flag;

  // fabric reset registers
  always_ff @(posedge hclk) begin
    fabric_reset_flag <= !hresetn;
    fabric_reset_late <= fabric_reset_flag;
  end

  // the request and the configuration registers take hresetn two cycles
  // late. the core then sees the fabric reset flag before either changes.
  assign cfg_rst_n = hresetn | !fabric_reset_late;

  // the synchronizers have no reset. each side then sees the other's state
  // in the first cycle after its own reset.
  logic acknowledge_seen;

  sync_bit u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_bit u_sync_run (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (run_flag),
    .q     (running)
  );

  sync_bit u_sync_load (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (load_flag),
    .q     (loading)
  );

  sync_bit u_sync_core_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_flag),
    .q     (core_reset)
  );

  // request
  logic request_clk;
  logic request_pending;
  logic request_end;

  assign request_end = request & (acknowledge_seen | core_reset);

  cg_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (start_accepted | load_accepted | request_pending | request_end | !cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // the request rises a cycle after the accept. the command kind then
  // settles a whole hclk cycle before the core can see the request.
  always_ff @(posedge request_clk) begin
    if (!cfg_rst_n) begin
      request_pending <= 1'b0;
      request         <= 1'b0;
      request_load    <= 1'b0;
    end else begin
      request_pending <= start_accepted | load_accepted;
      request         <= (request | request_pending) & !acknowledge_seen & !core_reset;
      if (start_accepted | load_accepted) begin
        request_load <= load_accepted;
      end
    end
  end

  assign done = request & acknowledge_seen & !core_reset;
  assign busy = request_pending | request | acknowledge_seen | running | loading | core_reset;

  // cycle counters
  logic count_clk;

  cg_clock_gate u_count_gate (
    .clk         (hclk),
    .enable      (acknowledge_seen | core_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // taken while the acknowledge is seen, when the core holds them still
  always_ff @(posedge count_clk) begin
    if (core_reset) begin
      row_cycles    <= 16'd0;
      solve_cycles  <= 16'd0;
      reproj_cycles <= 20'd0;
      scaled        <= 32'd0;
    end else begin
      row_cycles    <= cnt_row;
      solve_cycles  <= cnt_solve;
      reproj_cycles <= cnt_reproj;
      scaled        <= run_scaled;
    end
  end

  // core side
  logic request_seen;

  sync_bit u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  sync_bit u_sync_fabric_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_reset_flag),
    .q     (fabric_reset)
  );

  // the core reset flag stays up after rst_n until the request is seen low.
  // BUSY then covers the round trip even for a reset shorter than it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (!request_seen) begin
      core_reset_flag <= 1'b0;
    end
  end

  // handshake
  logic handshake_clk;
  logic armed;
  logic taken;
  logic take;
  logic finished;

  assign take = armed & request_seen & !fabric_reset;
  assign finished = run_done | load_done;

  cg_clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (take | taken | (!request_seen & (!armed | acknowledge)) | (finished & request_seen) | (run_flag ^ run_active) | (load_flag ^ load_active) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  // armed means the request was seen low since the last command or reset
  always_ff @(posedge handshake_clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      taken       <= 1'b0;
      acknowledge <= 1'b0;
      run_flag    <= 1'b0;
      load_flag   <= 1'b0;
    end else begin
      armed       <= !take & (armed | !request_seen);
      taken       <= take;
      acknowledge <= request_seen & (acknowledge | finished);
      run_flag    <= run_active;
      load_flag   <= load_active;
    end
  end

  // configuration capture
  logic capture_clk;
  logic cfg_is_load;

  cg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cfg_is_load    <= request_load;
    cfg_nsb        <= nsb;
    cfg_mute       <= mute;
    cfg_reg_diag   <= reg_diag;
    cfg_load_table <= load_table;
    cfg_load_start <= load_start;
    cfg_load_count <= load_count;
    cfg_headroom   <= headroom;
  end

  assign cmd_run = taken & !cfg_is_load;
  assign cmd_load = taken & cfg_is_load;

endmodule
