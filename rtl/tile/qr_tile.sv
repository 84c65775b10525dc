module qr_tile
  import qr_schedule_pkg::*;
#(
  parameter int ROT_NMUL = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,
  input  logic        stall_in,
  input  logic        rf_valid,
  input  logic [11:0] rf_tag,
  input  logic [35:0] rf_data,
  input  logic        bc_valid,
  input  logic [11:0] bc_tag,
  input  logic [41:0] bc_data,
  output logic        po_valid,
  output logic [13:0] po_tag,
  output logic [41:0] po_data,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  localparam int SLOTS_A    = slots_a(ROT_NMUL);
  localparam int SLOTS_B    = slots_b(ROT_NMUL);
  localparam int SLOTS_Z    = slots_z(ROT_NMUL);
  localparam int ROTREGS    = rotation_regs(ROT_NMUL);
  localparam int ACCS       = acc_regs(ROT_NMUL);
  localparam int WEIGHTS    = weight_regs(ROT_NMUL);
  localparam int RECIPS     = recip_regs(ROT_NMUL);

  // lane tags: kind, a 5-bit field and a 4-bit field
  localparam logic [2:0] KIND_START  = 3'd1;
  localparam logic [2:0] KIND_ELEM   = 3'd2;
  localparam logic [2:0] KIND_ROT    = 3'd3;
  localparam logic [2:0] KIND_PASS   = 3'd4;
  localparam logic [2:0] KIND_ENTRY  = 3'd5;
  localparam logic [2:0] KIND_RECIP  = 3'd6;
  localparam logic [2:0] KIND_WEIGHT = 3'd7;

  localparam logic [1:0] LANE_NONE = 2'd0;
  localparam logic [1:0] LANE_BC   = 2'd1;
  localparam logic [1:0] LANE_RF   = 2'd2;

  localparam logic [1:0] OP_ROT = 2'd0;
  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_FIN = 2'd2;

  localparam logic [1:0] ACC_STORE  = 2'd0;
  localparam logic [1:0] ACC_BYPASS = 2'd1;

  // rotator tag: ROT {keep, slot, role, address}, MAC {register, write}, FIN {row, register, write}
  localparam int ROT_TAG_W = 8 + SLOT_W;
  localparam int FIN_TAG_W = 5 + WEIGHT_W;
  localparam int MAC_TAG_W = 1 + ACC_W;
  localparam int TAG_W     = ROT_TAG_W > FIN_TAG_W ? (ROT_TAG_W > MAC_TAG_W ? ROT_TAG_W : MAC_TAG_W)
                                                   : (FIN_TAG_W > MAC_TAG_W ? FIN_TAG_W : MAC_TAG_W);

  assign scan_out = '0;

  // reset, stall and tile number registers
  logic       rst_q;
  logic       stall_q;
  logic       run;
  logic [2:0] tile;
  logic [1:0] layer;
  logic       upper;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    stall_q <= stall_in;
  end

  assign run = !stall_q;

  qr_bank #(.W(3)) u_tile (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (1'b0),
    .d       (tile_id),
    .q       (tile)
  );

  assign layer = tile[1:0];
  assign upper = tile[2];

  // input registers of the row feed and the broadcast
  logic        rf_valid_q;
  logic [11:0] rf_tag_q;
  logic [35:0] rf_data_q;
  logic        bc_valid_q;
  logic [11:0] bc_tag_q;
  logic [41:0] bc_data_q;

  qr_bank #(.W(2), .HAS_RESET(1'b1)) u_in_valid (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run),
    .d       ({rf_valid, bc_valid}),
    .q       ({rf_valid_q, bc_valid_q})
  );

  // each lane's tag and data load only with a beat on that lane
  qr_bank #(.W(12 + 36)) u_in_rf (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run && rf_valid),
    .d       ({rf_tag, rf_data}),
    .q       ({rf_tag_q, rf_data_q})
  );

  qr_bank #(.W(12 + 42)) u_in_bc (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run && bc_valid),
    .d       ({bc_tag, bc_data}),
    .q       ({bc_tag_q, bc_data_q})
  );

  logic [2:0] rf_kind;
  logic [4:0] rf_high;
  logic [2:0] bc_kind;
  logic [4:0] bc_high;
  logic [3:0] bc_low;
  logic       row_start;

  assign rf_kind = rf_valid_q ? rf_tag_q[11:9] : 3'd0;
  assign rf_high = rf_tag_q[8:4];
  assign bc_kind = bc_valid_q ? bc_tag_q[11:9] : 3'd0;
  assign bc_high = bc_tag_q[8:4];
  assign bc_low = bc_tag_q[3:0];
  assign row_start = rf_kind == KIND_START;

  // schedule
  logic [3:0]          rowid;
  logic [SLOT_W-1:0]   count_a;
  logic [SLOT_W-1:0]   count_b;
  logic [SLOT_W-1:0]   count_z;
  logic                bnd_issue;
  logic                bnd_recip;
  logic [3:0]          bnd_step;
  logic                bnd_first;
  logic                bnd_bypass;
  logic [SLOT_W-1:0]   bnd_slot;
  logic [3:0]          bnd_rowid;
  logic                rot_issue;
  logic [3:0]          rot_step;
  logic [1:0]          rot_role;
  logic [SLOT_W-1:0]   rot_slot;
  logic [4:0]          rot_address;
  logic                rot_first;
  logic                rot_direct;
  logic [ROTREG_W-1:0] rot_reg;
  logic                rot_keep;
  logic [3:0]          rot_rowid;
  logic                cap_valid;
  logic [ROTREG_W-1:0] cap_reg;
  logic                pass_send;
  logic                pass_capture;
  logic [SLOT_W-1:0]   pass_slot;
  logic [3:0]          pass_rowid;
  logic                bk_active;
  logic                bk_issue;
  logic                bk_fin;
  logic [3:0]          bk_row;
  logic [3:0]          bk_column;
  logic [1:0]          bk_acc_src;
  logic [ACC_W-1:0]    bk_acc_reg;
  logic                bk_acc_write;
  logic [ACC_W-1:0]    bk_acc_write_reg;
  logic                bk_w_src;
  logic [WEIGHT_W-1:0] bk_w_reg;
  logic                bk_w_write;
  logic [WEIGHT_W-1:0] bk_w_write_reg;
  logic                bk_lane;
  logic                bk_rcp_src;
  logic [RECIP_W-1:0]  bk_rcp_reg;
  logic                rcap_valid;
  logic                rcap_lane;
  logic [RECIP_W-1:0]  rcap_reg;
  logic                wcap_valid;
  logic [WEIGHT_W-1:0] wcap_reg;
  logic                snd_valid;
  logic                snd_lane;
  logic                snd_recip;
  logic [3:0]          snd_row;
  logic [3:0]          snd_column;
  logic [4:0]          snd_address;

  qr_control #(.ROT_NMUL(ROT_NMUL)) u_control (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .run              (run),
    .tile             (tile),
    .row_start        (row_start),
    .row_first        (rf_high[1]),
    .row_last         (rf_high[0]),
    .rowid            (rowid),
    .count_a          (count_a),
    .count_b          (count_b),
    .count_z          (count_z),
    .bnd_issue        (bnd_issue),
    .bnd_recip        (bnd_recip),
    .bnd_step         (bnd_step),
    .bnd_first        (bnd_first),
    .bnd_bypass       (bnd_bypass),
    .bnd_slot         (bnd_slot),
    .bnd_rowid        (bnd_rowid),
    .rot_issue        (rot_issue),
    .rot_step         (rot_step),
    .rot_role         (rot_role),
    .rot_slot         (rot_slot),
    .rot_address      (rot_address),
    .rot_first        (rot_first),
    .rot_direct       (rot_direct),
    .rot_reg          (rot_reg),
    .rot_keep         (rot_keep),
    .rot_rowid        (rot_rowid),
    .cap_valid        (cap_valid),
    .cap_reg          (cap_reg),
    .pass_send        (pass_send),
    .pass_capture     (pass_capture),
    .pass_slot        (pass_slot),
    .pass_rowid       (pass_rowid),
    .bk_active        (bk_active),
    .bk_issue         (bk_issue),
    .bk_fin           (bk_fin),
    .bk_row           (bk_row),
    .bk_column        (bk_column),
    .bk_acc_src       (bk_acc_src),
    .bk_acc_reg       (bk_acc_reg),
    .bk_acc_write     (bk_acc_write),
    .bk_acc_write_reg (bk_acc_write_reg),
    .bk_w_src         (bk_w_src),
    .bk_w_reg         (bk_w_reg),
    .bk_w_write       (bk_w_write),
    .bk_w_write_reg   (bk_w_write_reg),
    .bk_lane          (bk_lane),
    .bk_rcp_src       (bk_rcp_src),
    .bk_rcp_reg       (bk_rcp_reg),
    .rcap_valid       (rcap_valid),
    .rcap_lane        (rcap_lane),
    .rcap_reg         (rcap_reg),
    .wcap_valid       (wcap_valid),
    .wcap_reg         (wcap_reg),
    .snd_valid        (snd_valid),
    .snd_lane         (snd_lane),
    .snd_recip        (snd_recip),
    .snd_row          (snd_row),
    .snd_column       (snd_column),
    .snd_address      (snd_address)
  );

  // unit outputs
  logic             bnd_out_valid;
  logic             bnd_out_recip;
  logic [9:0]       bnd_out_tag;
  logic [13:0]      bnd_out_c;
  logic [13:0]      bnd_out_s_re;
  logic [13:0]      bnd_out_s_im;
  logic [17:0]      bnd_out_d;
  logic [15:0]      bnd_out_y;
  logic [4:0]       bnd_out_h;
  logic             bnd_out_zero;
  logic             rot_out_valid;
  logic [1:0]       rot_out_op;
  logic [TAG_W-1:0] rot_out_tag;
  logic [17:0]      rot_out_f_re;
  logic [17:0]      rot_out_f_im;
  logic [17:0]      rot_out_e_re;
  logic [17:0]      rot_out_e_im;
  logic [37:0]      rot_out_acc_re;
  logic [37:0]      rot_out_acc_im;
  logic [15:0]      rot_out_w_re;
  logic [15:0]      rot_out_w_im;

  logic rot_done;
  logic mac_done;
  logic fin_done;

  assign rot_done = rot_out_valid && rot_out_op == OP_ROT;
  assign mac_done = rot_out_valid && rot_out_op == OP_MAC;
  assign fin_done = rot_out_valid && rot_out_op == OP_FIN;

  // factor store
  logic [4:0]  read_address;
  logic [35:0] read_data;
  logic [17:0] diagonal [2];

  always_comb begin
    if (rot_issue)
      read_address = rot_address;
    else if (bk_issue && bk_acc_src == ACC_STORE)
      read_address = 5'd15 + 5'(bk_row[2:0]);
    else
      read_address = snd_address;
  end

  qr_store u_store (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .run             (run),
    .read_address    (read_address),
    .read_data       (read_data),
    .write_enable    (rot_done),
    .write_address   (rot_out_tag[4:0]),
    .write_data      ({rot_out_f_im, rot_out_f_re}),
    .diagonal        (diagonal),
    .diagonal_write  (bnd_out_valid && !bnd_out_recip),
    .diagonal_select (bnd_out_tag[8]),
    .diagonal_data   (bnd_out_d)
  );

  // element registers: column t, column 15-t and the running target, one per row in flight
  logic [35:0] element_a [2**SLOT_W];
  logic [35:0] element_b [2**SLOT_W];
  logic [35:0] element_z [2**SLOT_W];
  logic        feed_a;
  logic        feed_b;
  logic        feed_z;
  logic        back_a;
  logic        back_b;
  logic        back_z;
  logic [SLOT_W-1:0] back_slot;
  logic [35:0] rot_out_e;
  logic [35:0] pass_data;

  assign feed_a = rf_kind == KIND_ELEM && rf_high == {2'b00, tile};
  assign feed_b = rf_kind == KIND_ELEM && rf_high == 5'd15 - {2'b00, tile};
  assign feed_z = rf_kind == KIND_ELEM && rf_high == 5'd16 + {2'b00, tile} && !upper;
  assign back_a = rot_done && rot_out_tag[7 + SLOT_W] && rot_out_tag[6:5] == 2'd0;
  assign back_b = rot_done && rot_out_tag[7 + SLOT_W] && rot_out_tag[6:5] == 2'd1;
  assign back_z = rot_done && rot_out_tag[7 + SLOT_W] && rot_out_tag[6:5] == 2'd2;
  assign back_slot = rot_out_tag[6 + SLOT_W:7];
  assign rot_out_e = {rot_out_e_im, rot_out_e_re};
  assign pass_data = layer[0] ? rf_data_q : bc_data_q[35:0];

  for (genvar slot = SLOTS_A; slot < 2**SLOT_W; slot++) begin : g_no_element_a
    assign element_a[slot] = '0;
  end

  for (genvar slot = 0; slot < SLOTS_A; slot++) begin : g_element_a
    logic from_feed;
    logic from_back;

    assign from_feed = feed_a && count_a == SLOT_W'(slot);
    assign from_back = back_a && back_slot == SLOT_W'(slot);

    qr_bank #(.W(36)) u_element (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && (from_feed || from_back)),
      .d       (from_feed ? rf_data_q : rot_out_e),
      .q       (element_a[slot])
    );
  end

  for (genvar slot = SLOTS_B; slot < 2**SLOT_W; slot++) begin : g_no_element_b
    assign element_b[slot] = '0;
  end

  for (genvar slot = 0; slot < SLOTS_B; slot++) begin : g_element_b
    logic from_feed;
    logic from_back;

    assign from_feed = feed_b && count_b == SLOT_W'(slot);
    assign from_back = back_b && back_slot == SLOT_W'(slot);

    qr_bank #(.W(36)) u_element (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && (from_feed || from_back)),
      .d       (from_feed ? rf_data_q : rot_out_e),
      .q       (element_b[slot])
    );
  end

  for (genvar slot = SLOTS_Z; slot < 2**SLOT_W; slot++) begin : g_no_element_z
    assign element_z[slot] = '0;
  end

  for (genvar slot = 0; slot < SLOTS_Z; slot++) begin : g_element_z
    logic from_feed;
    logic from_pass;
    logic from_back;

    assign from_feed = feed_z && count_z == SLOT_W'(slot);
    assign from_pass = pass_capture && pass_slot == SLOT_W'(slot);
    assign from_back = back_z && back_slot == SLOT_W'(slot);

    qr_bank #(.W(36)) u_element (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && (from_feed || from_pass || from_back)),
      .d       (from_feed ? rf_data_q : from_pass ? pass_data : rot_out_e),
      .q       (element_z[slot])
    );
  end

  logic [35:0] bnd_element;
  logic [35:0] rot_element;

  assign bnd_element = bnd_step[3] ? element_b[bnd_slot] : element_a[bnd_slot];

  always_comb begin
    case (rot_role)
      2'd0: rot_element = element_a[rot_slot];
      2'd1: rot_element = element_b[rot_slot];
      default: rot_element = element_z[rot_slot];
    endcase
  end

  // rotations that arrive before they are used
  logic [41:0] rotation [2**ROTREG_W];

  for (genvar index = ROTREGS; index < 2**ROTREG_W; index++) begin : g_no_rotation
    assign rotation[index] = '0;
  end

  for (genvar index = 0; index < ROTREGS; index++) begin : g_rotation
    qr_bank #(.W(42)) u_rotation (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && cap_valid && bc_kind == KIND_ROT && cap_reg == ROTREG_W'(index)),
      .d       (bc_data_q),
      .q       (rotation[index])
    );
  end

  // regularization diagonal, from the start beat of a solve's first row
  logic [16:0] lambda;

  qr_bank #(.W(17)) u_lambda (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run && row_start && rf_high[1]),
    .d       (rf_data_q[16:0]),
    .q       (lambda)
  );

  // reciprocals of the two own diagonals, and those received for this tile's rows
  logic [21:0] own_recip [2];
  logic [21:0] recip [2**RECIP_W];
  logic [41:0] lane_data;
  logic [41:0] rcap_data;

  assign lane_data = bk_lane ? {6'd0, rf_data_q} : bc_data_q;
  assign rcap_data = rcap_lane ? {6'd0, rf_data_q} : bc_data_q;

  for (genvar side = 0; side < 2; side++) begin : g_own_recip
    qr_bank #(.W(22)) u_recip (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && bnd_out_valid && bnd_out_recip && bnd_out_tag[8] == 1'(side)),
      .d       ({bnd_out_zero, bnd_out_h, bnd_out_y}),
      .q       (own_recip[side])
    );
  end

  for (genvar index = RECIPS; index < 2**RECIP_W; index++) begin : g_no_recip
    assign recip[index] = '0;
  end

  for (genvar index = 0; index < RECIPS; index++) begin : g_recip
    qr_bank #(.W(22)) u_recip (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && rcap_valid && rcap_reg == RECIP_W'(index)),
      .d       (rcap_data[21:0]),
      .q       (recip[index])
    );
  end

  // accumulators and new weights of back-substitution
  logic [75:0] accumulator [2**ACC_W];
  logic [31:0] weight [2**WEIGHT_W];
  logic [31:0] crossing;

  assign crossing = layer[0] ? rf_data_q[31:0] : bc_data_q[31:0];

  for (genvar index = ACCS; index < 2**ACC_W; index++) begin : g_no_accumulator
    assign accumulator[index] = '0;
  end

  for (genvar index = 0; index < ACCS; index++) begin : g_accumulator
    qr_bank #(.W(76)) u_accumulator (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && mac_done && rot_out_tag[0] && rot_out_tag[ACC_W:1] == ACC_W'(index)),
      .d       ({rot_out_acc_im, rot_out_acc_re}),
      .q       (accumulator[index])
    );
  end

  for (genvar index = WEIGHTS; index < 2**WEIGHT_W; index++) begin : g_no_weight
    assign weight[index] = '0;
  end

  for (genvar index = 0; index < WEIGHTS; index++) begin : g_weight
    logic from_lane;
    logic from_fin;

    assign from_lane = wcap_valid && wcap_reg == WEIGHT_W'(index);
    assign from_fin = fin_done && rot_out_tag[0] && rot_out_tag[WEIGHT_W:1] == WEIGHT_W'(index);

    qr_bank #(.W(32)) u_weight (
      .clk     (clk),
      .rst_n   (rst_q),
      .scan_en (scan_en),
      .enable  (run && (from_lane || from_fin)),
      .d       (from_lane ? crossing : {rot_out_w_im, rot_out_w_re}),
      .q       (weight[index])
    );
  end

  // boundary unit
  logic [17:0] bnd_d;
  logic [35:0] bnd_x;
  logic [9:0]  bnd_tag;

  always_comb begin
    if (bnd_recip)
      bnd_d = diagonal[bnd_step[3]];
    else if (bnd_first)
      bnd_d = {1'b0, lambda};
    else
      bnd_d = diagonal[bnd_step[3]];
  end

  assign bnd_x = bnd_bypass ? rot_out_e : bnd_element;
  assign bnd_tag = {bnd_recip, bnd_step[3], bnd_step, bnd_rowid};

  qr_boundary #(.TAG_W(10)) u_boundary (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .advance   (run),
    .in_valid  (bnd_issue || bnd_recip),
    .in_recip  (bnd_recip),
    .in_tag    (bnd_tag),
    .in_d      (bnd_d),
    .in_x_re   (bnd_x[17:0]),
    .in_x_im   (bnd_x[35:18]),
    .out_valid (bnd_out_valid),
    .out_recip (bnd_out_recip),
    .out_tag   (bnd_out_tag),
    .out_c     (bnd_out_c),
    .out_s_re  (bnd_out_s_re),
    .out_s_im  (bnd_out_s_im),
    .out_d     (bnd_out_d),
    .out_y     (bnd_out_y),
    .out_h     (bnd_out_h),
    .out_zero  (bnd_out_zero)
  );

  // rotator
  logic [41:0]      rot_cs;
  logic [35:0]      rot_f;
  logic [31:0]      rot_w;
  logic [75:0]      rot_acc;
  logic [21:0]      rot_recip;
  logic [1:0]       rot_op;
  logic [TAG_W-1:0] rot_tag;
  logic [35:0]      z_entry;

  assign rot_cs = rot_direct ? bc_data_q : rotation[rot_reg];
  assign rot_f = rot_issue ? (rot_first ? 36'd0 : read_data) : lane_data[35:0];
  assign rot_w = bk_w_src ? weight[bk_w_reg] : {rot_out_w_im, rot_out_w_re};
  assign rot_recip = bk_rcp_src ? recip[bk_rcp_reg] : lane_data[21:0];
  assign z_entry = read_data;

  always_comb begin
    case (bk_acc_src)
      ACC_STORE: rot_acc = {{5{z_entry[35]}}, z_entry[35:18], 15'd0, {5{z_entry[17]}}, z_entry[17:0], 15'd0};
      ACC_BYPASS: rot_acc = {rot_out_acc_im, rot_out_acc_re};
      default: rot_acc = accumulator[bk_acc_reg];
    endcase
  end

  always_comb begin
    rot_tag = '0;
    if (rot_issue) begin
      rot_op = OP_ROT;
      rot_tag[4:0] = rot_address;
      rot_tag[6:5] = rot_role;
      rot_tag[6 + SLOT_W:7] = rot_slot;
      rot_tag[7 + SLOT_W] = rot_keep;
    end
    else if (bk_fin) begin
      rot_op = OP_FIN;
      rot_tag[0] = bk_w_write;
      rot_tag[WEIGHT_W:1] = bk_w_write_reg;
      rot_tag[WEIGHT_W + 4:WEIGHT_W + 1] = bk_row;
    end
    else begin
      rot_op = OP_MAC;
      rot_tag[0] = bk_acc_write;
      rot_tag[ACC_W:1] = bk_acc_write_reg;
    end
  end

  qr_rotator #(.ROT_NMUL(ROT_NMUL), .TAG_W(TAG_W)) u_rotator (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .advance    (run),
    .in_valid   (rot_issue || bk_issue),
    .in_op      (rot_op),
    .in_tag     (rot_tag),
    .in_c       (rot_cs[13:0]),
    .in_s_re    (rot_cs[27:14]),
    .in_s_im    (rot_cs[41:28]),
    .in_f_re    (rot_f[17:0]),
    .in_f_im    (rot_f[35:18]),
    .in_e_re    (rot_element[17:0]),
    .in_e_im    (rot_element[35:18]),
    .in_w_re    (rot_w[15:0]),
    .in_w_im    (rot_w[31:16]),
    .in_acc_re  (rot_acc[37:0]),
    .in_acc_im  (rot_acc[75:38]),
    .in_y       (rot_recip[15:0]),
    .in_h       (rot_recip[20:16]),
    .in_zero    (rot_recip[21]),
    .out_valid  (rot_out_valid),
    .out_op     (rot_out_op),
    .out_tag    (rot_out_tag),
    .out_f_re   (rot_out_f_re),
    .out_f_im   (rot_out_f_im),
    .out_e_re   (rot_out_e_re),
    .out_e_im   (rot_out_e_im),
    .out_acc_re (rot_out_acc_re),
    .out_acc_im (rot_out_acc_im),
    .out_w_re   (rot_out_w_re),
    .out_w_im   (rot_out_w_im)
  );

  // weights of layers 2 and 3 in tiles 4 to 7 leave one cycle late, from their register
  logic                late_valid;
  logic [WEIGHT_W-1:0] late_reg;
  logic [3:0]          late_row;
  logic                late_next;

  assign late_next = fin_done && upper && layer[1];

  qr_bank #(.W(1), .HAS_RESET(1'b1)) u_late_valid (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run),
    .d       (late_next),
    .q       (late_valid)
  );

  qr_bank #(.W(WEIGHT_W + 4)) u_late (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run && late_next),
    .d       ({rot_out_tag[WEIGHT_W:1], rot_out_tag[WEIGHT_W + 4:WEIGHT_W + 1]}),
    .q       ({late_reg, late_row})
  );

  // output register: rotation, running target, factor entry, reciprocal or new weight
  logic        rotation_beat;
  logic        weight_beat;
  logic        po_valid_next;
  logic [13:0] po_tag_next;
  logic [41:0] po_data_next;
  logic [1:0]  layer_lane;

  assign rotation_beat = bnd_out_valid && !bnd_out_recip;
  assign weight_beat = fin_done && !(upper && layer[1]);
  assign layer_lane = layer[0] ? LANE_RF : LANE_BC;

  always_comb begin
    po_valid_next = 1'b1;
    po_tag_next = '0;
    po_data_next = '0;
    if (rotation_beat) begin
      po_tag_next = {LANE_BC, KIND_ROT, 1'b0, bnd_out_tag[7:4], bnd_out_tag[3:0]};
      po_data_next = {bnd_out_s_im, bnd_out_s_re, bnd_out_c};
    end
    else if (pass_send) begin
      po_tag_next = {layer_lane, KIND_PASS, 3'd0, layer, pass_rowid};
      po_data_next = {6'd0, element_z[pass_slot]};
    end
    else if (snd_valid && !snd_recip) begin
      po_tag_next = {snd_lane ? LANE_RF : LANE_BC, KIND_ENTRY, 1'b0, snd_row, snd_column};
      po_data_next = {6'd0, read_data};
    end
    else if (snd_valid) begin
      po_tag_next = {snd_lane ? LANE_RF : LANE_BC, KIND_RECIP, 1'b0, snd_row, 4'd0};
      po_data_next = {20'd0, own_recip[snd_row[3]]};
    end
    else if (weight_beat) begin
      po_tag_next = {upper ? layer_lane : LANE_NONE, KIND_WEIGHT, 1'b0, rot_out_tag[WEIGHT_W + 4:WEIGHT_W + 1], 2'd0, layer};
      po_data_next = {10'd0, rot_out_w_im, rot_out_w_re};
    end
    else if (late_valid) begin
      po_tag_next = {layer_lane, KIND_WEIGHT, 1'b0, late_row, 2'd0, layer};
      po_data_next = {10'd0, weight[late_reg]};
    end
    else begin
      po_valid_next = 1'b0;
    end
  end

  qr_bank #(.W(1), .HAS_RESET(1'b1)) u_out_valid (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run),
    .d       (po_valid_next),
    .q       (po_valid)
  );

  qr_bank #(.W(14 + 42)) u_out (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .enable  (run && po_valid_next),
    .d       ({po_tag_next, po_data_next}),
    .q       ({po_tag, po_data})
  );

  // schedule invariants
  logic [2:0] po_sources;
  logic [1:0] read_users;

  assign po_sources = 3'(rotation_beat) + 3'(pass_send) + 3'(snd_valid) + 3'(weight_beat) + 3'(late_valid);
  assign read_users = 2'(rot_issue) + 2'(bk_issue && bk_acc_src == ACC_STORE) + 2'(snd_valid && !snd_recip);

  always_ff @(posedge clk) begin
    if (rst_q && run) begin
      assert (po_sources <= 3'd1)
      else $error("qr_tile %0d: output register driven by %0d sources", tile, po_sources);

      assert (read_users <= 2'd1)
      else $error("qr_tile %0d: store read by %0d users", tile, read_users);
    end

    if (rst_q && run && rot_issue && rot_direct) begin
      assert (bc_kind == KIND_ROT && bc_high == {1'b0, rot_step} && bc_low == rot_rowid)
      else $error("qr_tile %0d: rotation of step %0d not on the broadcast", tile, rot_step);
    end

    if (rst_q && run && bnd_issue && bnd_bypass) begin
      assert (rot_done)
      else $error("qr_tile %0d: boundary step %0d bypass without a rotation", tile, bnd_step);
    end

    if (rst_q && run && bk_issue && !bk_fin) begin
      assert ((bk_lane ? rf_valid_q : bc_valid_q) &&
              (bk_lane ? rf_tag_q : bc_tag_q) == {KIND_ENTRY, 1'b0, bk_row, bk_column})
      else $error("qr_tile %0d: factor entry R[%0d][%0d] not on its lane", tile, bk_row, bk_column);
    end

    if (rst_q && run && bk_issue && bk_fin && !bk_rcp_src) begin
      assert ((bk_lane ? rf_valid_q : bc_valid_q) &&
              (bk_lane ? rf_tag_q[11:4] : bc_tag_q[11:4]) == {KIND_RECIP, 1'b0, bk_row})
      else $error("qr_tile %0d: reciprocal %0d not on its lane", tile, bk_row);
    end

    if (rst_q && run && bk_issue && bk_acc_src == ACC_BYPASS) begin
      assert (mac_done)
      else $error("qr_tile %0d: accumulator bypass without a MAC result", tile);
    end

    if (rst_q && run && bk_issue && !bk_fin && !bk_w_src) begin
      assert (fin_done)
      else $error("qr_tile %0d: weight bypass without a FIN result", tile);
    end

    if (rst_q && run && rcap_valid) begin
      assert ((rcap_lane ? rf_kind : bc_kind) == KIND_RECIP)
      else $error("qr_tile %0d: reciprocal capture without a reciprocal", tile);
    end

    if (rst_q && run && wcap_valid) begin
      assert ((layer[0] ? rf_kind : bc_kind) == KIND_WEIGHT &&
              (layer[0] ? rf_tag_q[3:0] : bc_tag_q[3:0]) == {2'd0, layer})
      else $error("qr_tile %0d: weight crossing of another layer", tile);
    end

    if (rst_q && run && pass_capture) begin
      assert ((layer[0] ? rf_valid_q : bc_valid_q) &&
              (layer[0] ? rf_tag_q : bc_tag_q) == {KIND_PASS, 3'd0, layer, pass_rowid})
      else $error("qr_tile %0d: running target missing", tile);
    end
  end

endmodule
