module qr_control
  import qr_schedule_pkg::*;
#(
  parameter int ROT_NMUL = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run,
  input  logic [2:0]          tile,
  input  logic                row_start,
  input  logic                row_first,
  input  logic                row_last,

  // current row and slot counters
  output logic [3:0]          rowid,
  output logic [SLOT_W-1:0]   count_a,
  output logic [SLOT_W-1:0]   count_b,
  output logic [SLOT_W-1:0]   count_z,

  // boundary unit
  output logic                bnd_issue,
  output logic                bnd_recip,
  output logic [3:0]          bnd_step,
  output logic                bnd_first,
  output logic                bnd_bypass,
  output logic [SLOT_W-1:0]   bnd_slot,
  output logic [3:0]          bnd_rowid,

  // element rotation
  output logic                rot_issue,
  output logic [3:0]          rot_step,
  output logic [1:0]          rot_role,
  output logic [SLOT_W-1:0]   rot_slot,
  output logic [4:0]          rot_address,
  output logic                rot_first,
  output logic                rot_direct,
  output logic [ROTREG_W-1:0] rot_reg,
  output logic                rot_keep,
  output logic [3:0]          rot_rowid,
  output logic                cap_valid,
  output logic [ROTREG_W-1:0] cap_reg,

  // running target between tile l and tile l+4
  output logic                pass_send,
  output logic                pass_capture,
  output logic [SLOT_W-1:0]   pass_slot,
  output logic [3:0]          pass_rowid,

  // back-substitution operation of this tile's group
  output logic                bk_active,
  output logic                bk_issue,
  output logic                bk_fin,
  output logic [3:0]          bk_row,
  output logic [3:0]          bk_column,
  output logic [1:0]          bk_acc_src,
  output logic [ACC_W-1:0]    bk_acc_reg,
  output logic                bk_acc_write,
  output logic [ACC_W-1:0]    bk_acc_write_reg,
  output logic                bk_w_src,
  output logic [WEIGHT_W-1:0] bk_w_reg,
  output logic                bk_w_write,
  output logic [WEIGHT_W-1:0] bk_w_write_reg,
  output logic                bk_lane,
  output logic                bk_rcp_src,
  output logic [RECIP_W-1:0]  bk_rcp_reg,
  output logic                rcap_valid,
  output logic                rcap_lane,
  output logic [RECIP_W-1:0]  rcap_reg,
  output logic                wcap_valid,
  output logic [WEIGHT_W-1:0] wcap_reg,

  // factor entry or reciprocal sent by this tile
  output logic                snd_valid,
  output logic                snd_lane,
  output logic                snd_recip,
  output logic [3:0]          snd_row,
  output logic [3:0]          snd_column,
  output logic [4:0]          snd_address
);

  localparam int INTERVAL = row_interval(ROT_NMUL);
  localparam int SLOTS_A  = slots_a(ROT_NMUL);
  localparam int SLOTS_B  = slots_b(ROT_NMUL);
  localparam int SLOTS_Z  = slots_z(ROT_NMUL);
  localparam int DEPTH    = row_depth(ROT_NMUL);
  localparam int BEATS    = back_beats(ROT_NMUL);
  localparam int TRIGGER_PHASE = back_phase(ROT_NMUL);
  localparam int TRIGGER_ROW   = back_row(ROT_NMUL);

  localparam logic [1:0] ROLE_A = 2'd0;
  localparam logic [1:0] ROLE_B = 2'd1;

  function automatic logic [SLOT_W-1:0] slot_of(input logic [SLOT_W-1:0] count, input logic [SLOT_W-1:0] back,
                                                input int slots);
    if (count >= back)
      slot_of = count - back;
    else
      slot_of = SLOT_W'(int'(count) + slots - int'(back));
  endfunction

  function automatic logic [SLOT_W-1:0] next_count(input logic [SLOT_W-1:0] count, input int slots);
    if (int'(count) == slots - 1)
      next_count = '0;
    else
      next_count = count + 1'b1;
  endfunction

  function automatic logic owns(input logic [3:0] column, input logic [2:0] index);
    owns = column[3] ? (4'd15 - column) == {1'b0, index} : column == {1'b0, index};
  endfunction

  // phase within the row interval, restarted by the start beat of every row
  logic [PHASE_W-1:0] phase_q;
  logic [PHASE_W-1:0] phase_next;
  logic               wrap;

  assign phase_next = row_start || int'(phase_q) == INTERVAL - 1 ? '0 : phase_q + 1'b1;
  assign wrap = phase_next == '0;

  qr_bank #(.W(PHASE_W), .HAS_RESET(1'b1)) u_phase (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run),
    .d       (phase_next),
    .q       (phase_q)
  );

  // slot counters and row flags, one step every interval
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] first_q;
  logic [DEPTH-1:0] last_q;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] first_next;
  logic [DEPTH-1:0] last_next;

  if (DEPTH > 1) begin : g_shift
    assign valid_next = {valid_q[DEPTH-2:0], row_start};
    assign first_next = {first_q[DEPTH-2:0], row_start && row_first};
    assign last_next = {last_q[DEPTH-2:0], row_start && row_last};
  end
  else begin : g_single
    assign valid_next = row_start;
    assign first_next = row_start && row_first;
    assign last_next = row_start && row_last;
  end

  qr_bank #(.W(3 * SLOT_W + 4 + 3 * DEPTH), .HAS_RESET(1'b1)) u_rows (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && wrap),
    .d       ({next_count(count_a, SLOTS_A), next_count(count_b, SLOTS_B), next_count(count_z, SLOTS_Z),
               rowid + 4'd1, valid_next, first_next, last_next}),
    .q       ({count_a, count_b, count_z, rowid, valid_q, first_q, last_q})
  );

  // flags read by row offset, zero beyond the rows in flight
  logic [2**ROW_W-1:0] valid_at;
  logic [2**ROW_W-1:0] first_at;
  logic [2**ROW_W-1:0] last_at;

  assign valid_at = (2**ROW_W)'(valid_q);
  assign first_at = (2**ROW_W)'(first_q);
  assign last_at = (2**ROW_W)'(last_q);

  // back-substitution beat, started at a fixed point of the row flagged last
  logic               trigger;
  logic               active_next;
  logic               back_load;
  logic [BEAT_W-1:0]  beat_q;
  logic [BEAT_W-1:0]  beat_next;

  assign trigger = int'(phase_q) == TRIGGER_PHASE && valid_at[TRIGGER_ROW] && last_at[TRIGGER_ROW];
  assign beat_next = trigger ? '0 : beat_q + 1'b1;
  assign active_next = trigger || (bk_active && int'(beat_q) != BEATS - 1);
  assign back_load = trigger || bk_active;

  qr_bank #(.W(1 + BEAT_W), .HAS_RESET(1'b1)) u_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && back_load),
    .d       ({active_next, beat_next}),
    .q       ({bk_active, beat_q})
  );

  // back-substitution table, cleared by the edge after the last beat and held at zero until the next trigger
  back_entry_t back_q;

  qr_bank #(.W($bits(back_entry_t)), .HAS_RESET(1'b1)) u_back (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && back_load),
    .d       (active_next ? back_entry(ROT_NMUL, beat_next) : back_entry_t'('0)),
    .q       (back_q)
  );

  // row table, looked up one cycle ahead
  row_entry_t  row_next;
  row_entry_t  row_q;
  logic [4:0]  row_valid_q;
  logic [1:0]  cap_reg_q;
  logic [9:0]  bnd_fields_q;
  logic [6:0]  rcp_fields_q;
  logic [14:0] rot_fields_q;
  logic [4:0]  pass_fields_q;

  assign row_next = row_entry(ROT_NMUL, tile, phase_next);

  // cap_reg is only two registers and loads with the valid bits at every edge
  qr_bank #(.W(5 + 2), .HAS_RESET(1'b1)) u_row_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run),
    .d       ({row_next.bnd_valid, row_next.rcp_valid, row_next.rot_valid, row_next.cap_valid, row_next.pass_valid,
               row_next.cap_reg}),
    .q       ({row_valid_q, cap_reg_q})
  );

  // every other group loads only with an entry whose own valid bit is set
  qr_bank #(.W(10), .HAS_RESET(1'b1)) u_row_bnd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && row_next.bnd_valid),
    .d       ({row_next.bnd_step, row_next.bnd_row, row_next.bnd_slot, row_next.bnd_bypass}),
    .q       (bnd_fields_q)
  );

  qr_bank #(.W(7), .HAS_RESET(1'b1)) u_row_rcp (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && row_next.rcp_valid),
    .d       ({row_next.rcp_step, row_next.rcp_row}),
    .q       (rcp_fields_q)
  );

  qr_bank #(.W(15), .HAS_RESET(1'b1)) u_row_rot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && row_next.rot_valid),
    .d       ({row_next.rot_step, row_next.rot_role, row_next.rot_row, row_next.rot_slot, row_next.rot_direct,
               row_next.rot_reg, row_next.rot_drop}),
    .q       (rot_fields_q)
  );

  qr_bank #(.W(5), .HAS_RESET(1'b1)) u_row_pass (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && row_next.pass_valid),
    .d       ({row_next.pass_row, row_next.pass_slot}),
    .q       (pass_fields_q)
  );

  always_comb begin
    {row_q.bnd_valid, row_q.rcp_valid, row_q.rot_valid, row_q.cap_valid, row_q.pass_valid} = row_valid_q;
    row_q.cap_reg = cap_reg_q;
    {row_q.bnd_step, row_q.bnd_row, row_q.bnd_slot, row_q.bnd_bypass} = bnd_fields_q;
    {row_q.rcp_step, row_q.rcp_row} = rcp_fields_q;
    {row_q.rot_step, row_q.rot_role, row_q.rot_row, row_q.rot_slot, row_q.rot_direct, row_q.rot_reg,
     row_q.rot_drop} = rot_fields_q;
    {row_q.pass_row, row_q.pass_slot} = pass_fields_q;
  end

  // boundary unit
  logic [SLOT_W-1:0] bnd_count;

  assign bnd_step = row_q.rcp_valid ? row_q.rcp_step : row_q.bnd_step;
  assign bnd_recip = row_q.rcp_valid && valid_at[row_q.rcp_row] && last_at[row_q.rcp_row];
  assign bnd_issue = row_q.bnd_valid && valid_at[row_q.bnd_row];
  assign bnd_first = first_at[row_q.bnd_row];
  assign bnd_bypass = row_q.bnd_bypass;
  assign bnd_count = row_q.bnd_step[3] ? count_b : count_a;
  assign bnd_slot = slot_of(bnd_count, row_q.bnd_slot, row_q.bnd_step[3] ? SLOTS_B : SLOTS_A);
  assign bnd_rowid = rowid - 4'(row_q.bnd_row);

  // element rotation
  always_comb begin
    case (row_q.rot_role)
      ROLE_A: begin
        rot_slot = slot_of(count_a, row_q.rot_slot, SLOTS_A);
        rot_address = 5'(row_q.rot_step);
      end
      ROLE_B: begin
        rot_slot = slot_of(count_b, row_q.rot_slot, SLOTS_B);
        rot_address = 5'd14 - 5'(row_q.rot_step);
      end
      default: begin
        rot_slot = slot_of(count_z, row_q.rot_slot, SLOTS_Z);
        rot_address = 5'd15 + 5'(row_q.rot_step[2:0]);
      end
    endcase
  end

  assign rot_issue = row_q.rot_valid && valid_at[row_q.rot_row];
  assign rot_step = row_q.rot_step;
  assign rot_role = row_q.rot_role;
  assign rot_first = first_at[row_q.rot_row];
  assign rot_direct = row_q.rot_direct;
  assign rot_reg = row_q.rot_reg;
  assign rot_keep = !row_q.rot_drop;
  assign rot_rowid = rowid - 4'(row_q.rot_row);
  assign cap_valid = row_q.cap_valid;
  assign cap_reg = row_q.cap_reg;

  // running target
  assign pass_send = row_q.pass_valid && valid_at[row_q.pass_row] && !tile[2];
  assign pass_capture = row_q.pass_valid && valid_at[row_q.pass_row] && tile[2];
  assign pass_slot = slot_of(count_z, row_q.pass_slot, SLOTS_Z);
  assign pass_rowid = rowid - 4'(row_q.pass_row);

  // back-substitution: tiles 4 to 7 take rows 8 to 15, tiles 0 to 3 rows 0 to 7
  always_comb begin
    if (tile[2]) begin
      bk_issue = back_q.u_valid;
      bk_fin = back_q.u_fin;
      bk_row = {1'b1, back_q.u_row};
      bk_column = back_q.u_column;
      bk_acc_src = back_q.u_acc_src;
      bk_acc_reg = back_q.u_acc_reg;
      bk_acc_write = back_q.u_acc_write_valid;
      bk_acc_write_reg = back_q.u_acc_write;
      bk_w_src = back_q.u_w_src;
      bk_w_reg = back_q.u_w_reg;
      bk_w_write = back_q.u_w_write_valid;
      bk_w_write_reg = back_q.u_w_write;
      bk_lane = back_q.u_lane;
      bk_rcp_src = back_q.u_rcp_src;
      bk_rcp_reg = back_q.u_rcp_reg;
      rcap_valid = back_q.u_rcap_valid;
      rcap_lane = back_q.u_rcap_lane;
      rcap_reg = back_q.u_rcap_reg;
    end
    else begin
      bk_issue = back_q.d_valid;
      bk_fin = back_q.d_fin;
      bk_row = {1'b0, back_q.d_row};
      bk_column = back_q.d_column;
      bk_acc_src = back_q.d_acc_src;
      bk_acc_reg = back_q.d_acc_reg;
      bk_acc_write = back_q.d_acc_write_valid;
      bk_acc_write_reg = back_q.d_acc_write;
      bk_w_src = back_q.d_w_src;
      bk_w_reg = back_q.d_w_reg;
      bk_w_write = back_q.d_w_write_valid;
      bk_w_write_reg = back_q.d_w_write;
      bk_lane = back_q.d_lane;
      bk_rcp_src = back_q.d_rcp_src;
      bk_rcp_reg = back_q.d_rcp_reg;
      rcap_valid = back_q.d_rcap_valid;
      rcap_lane = back_q.d_rcap_lane;
      rcap_reg = back_q.d_rcap_reg;
    end
  end

  // weights of rows 8 to 15 cross from tile l+4, layers 2 and 3 one cycle after 0 and 1
  assign wcap_valid = !tile[2] && (tile[1] ? back_q.cap23_valid : back_q.cap01_valid);
  assign wcap_reg = tile[1] ? back_q.cap23_reg : back_q.cap01_reg;

  // sends: the owner of the column or of the diagonal answers
  logic send_bc;
  logic send_rf;

  assign send_bc = (back_q.bc_kind == 2'd1 && owns(back_q.bc_column, tile)) ||
                   (back_q.bc_kind == 2'd2 && owns(back_q.bc_row, tile));
  assign send_rf = (back_q.rf_kind == 2'd1 && owns(back_q.rf_column, tile)) ||
                   (back_q.rf_kind == 2'd2 && owns(back_q.rf_row, tile));
  assign snd_valid = send_bc || send_rf;
  assign snd_lane = send_rf;
  assign snd_recip = send_rf ? back_q.rf_kind == 2'd2 : back_q.bc_kind == 2'd2;
  assign snd_row = send_rf ? back_q.rf_row : back_q.bc_row;
  assign snd_column = send_rf ? back_q.rf_column : back_q.bc_column;
  assign snd_address = snd_column[3] ? 5'd14 - 5'(snd_row) : 5'(snd_row);

  // schedule invariants
  always_ff @(posedge clk) begin
    if (rst_n && run) begin
      assert (!(send_bc && send_rf))
      else $error("qr_control: tile %0d sends on both lanes", tile);

      assert (!(bnd_issue && bnd_recip))
      else $error("qr_control: two boundary operations in one cycle");

      assert (!(rot_issue && bk_issue))
      else $error("qr_control: row and back-substitution operations meet");
    end

    if (rst_n && run && trigger) begin
      assert (!bk_active || int'(beat_q) == BEATS - 1)
      else $error("qr_control: back-substitution started while one runs");
    end
  end

endmodule
