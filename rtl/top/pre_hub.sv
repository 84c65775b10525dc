module pre_hub
  import qr_schedule_pkg::*;
#(
  parameter int ROT_NMUL = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frozen,
  input  logic [16:0]      reg_diag,
  input  logic             row_valid,
  output logic             row_ready,
  input  logic             row_first,
  input  logic             row_last,
  input  logic [16*36-1:0] row_x,
  input  logic [4*36-1:0]  row_t,
  output logic             wn_valid,
  output logic [3:0]       wn_port,
  output logic [127:0]     wn_data,
  output logic             solve_done,
  output logic             rf_valid,
  output logic [11:0]      rf_tag,
  output logic [35:0]      rf_data,
  output logic             bc_valid,
  output logic [11:0]      bc_tag,
  output logic [41:0]      bc_data,
  input  logic [7:0]       po_valid,
  input  logic [8*14-1:0]  po_tag,
  input  logic [8*42-1:0]  po_data
);

  localparam int INTERVAL = row_interval(ROT_NMUL);
  localparam int RESTART  = restart(ROT_NMUL);
  localparam int WAIT_W   = $clog2(RESTART + 5);

  localparam logic [2:0] KIND_START  = 3'd1;
  localparam logic [2:0] KIND_ELEM   = 3'd2;
  localparam logic [2:0] KIND_WEIGHT = 3'd7;

  localparam logic [1:0] LANE_BC = 2'd1;
  localparam logic [1:0] LANE_RF = 2'd2;

  logic run;

  assign run = !frozen;

  // row intake: a first row whenever the array is free, the rest on the row interval
  logic               idle_q;
  logic               solve_q;
  logic [PHASE_W-1:0] period_q;
  logic [WAIT_W-1:0]  wait_q;
  logic               take;
  logic               idle_next;
  logic               solve_next;
  logic [PHASE_W-1:0] period_next;
  logic [WAIT_W-1:0]  wait_next;

  assign row_ready = run && (idle_q || (solve_q && period_q == '0));
  assign take = row_ready && row_valid;

  always_comb begin
    idle_next = idle_q;
    solve_next = solve_q;
    wait_next = wait_q;
    period_next = int'(period_q) == INTERVAL - 1 ? '0 : period_q + 1'b1;
    if (take) begin
      period_next = PHASE_W'(1);
      idle_next = 1'b0;
      solve_next = !row_last;
      wait_next = row_last ? WAIT_W'(RESTART - 1) : '0;
    end
    else if (!idle_q && !solve_q) begin
      wait_next = wait_q - 1'b1;
      idle_next = wait_q == WAIT_W'(1);
    end
  end

  // the tiles see the reset two edges later, through the top's register and their own, so the
  // first row waits a few cycles after reset
  qr_bank #(.W(2 + PHASE_W + WAIT_W), .HAS_RESET(1'b1), .RESET({1'b0, 1'b0, PHASE_W'(0), WAIT_W'(4)})) u_intake (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run),
    .d       ({idle_next, solve_next, period_next, wait_next}),
    .q       ({idle_q, solve_q, period_q, wait_q})
  );

  // the taken row waits here while its elements go out one a cycle
  logic [35:0] element [20];

  logic [20*36-1:0] row;

  assign row = {row_t, row_x};

  for (genvar index = 0; index < 20; index++) begin : g_element
    qr_bank #(.W(36)) u_element (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (take),
      .d       (row[36 * index +: 36]),
      .q       (element[index])
    );
  end

  logic       feed_q;
  logic [4:0] feed_index_q;
  logic       feed_next;
  logic [4:0] feed_index_next;

  assign feed_next = take || (feed_q && feed_index_q != 5'd19);
  assign feed_index_next = take ? 5'd0 : feed_index_q + 5'd1;

  qr_bank #(.W(6), .HAS_RESET(1'b1)) u_feed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run),
    .d       ({feed_next, feed_index_next}),
    .q       ({feed_q, feed_index_q})
  );

  // tile outputs onto the two lanes
  logic        tile_bc;
  logic [11:0] tile_bc_tag;
  logic [41:0] tile_bc_data;
  logic        tile_rf;
  logic [11:0] tile_rf_tag;
  logic [35:0] tile_rf_data;
  logic [3:0]  lane_bc_count;
  logic [3:0]  lane_rf_count;

  always_comb begin
    tile_bc = 1'b0;
    tile_bc_tag = '0;
    tile_bc_data = '0;
    tile_rf = 1'b0;
    tile_rf_tag = '0;
    tile_rf_data = '0;
    lane_bc_count = '0;
    lane_rf_count = '0;
    for (int tile = 0; tile < 8; tile++) begin
      if (po_valid[tile] && po_tag[14 * tile + 12 +: 2] == LANE_BC) begin
        tile_bc = 1'b1;
        tile_bc_tag = tile_bc_tag | po_tag[14 * tile +: 12];
        tile_bc_data = tile_bc_data | po_data[42 * tile +: 42];
        lane_bc_count = lane_bc_count + 4'd1;
      end
      if (po_valid[tile] && po_tag[14 * tile + 12 +: 2] == LANE_RF) begin
        tile_rf = 1'b1;
        tile_rf_tag = tile_rf_tag | po_tag[14 * tile +: 12];
        tile_rf_data = tile_rf_data | po_data[42 * tile +: 36];
        lane_rf_count = lane_rf_count + 4'd1;
      end
    end
  end

  // lane registers
  logic        rf_valid_next;
  logic [11:0] rf_tag_next;
  logic [35:0] rf_data_next;

  always_comb begin
    rf_valid_next = 1'b1;
    if (tile_rf) begin
      rf_tag_next = tile_rf_tag;
      rf_data_next = tile_rf_data;
    end
    else if (take) begin
      rf_tag_next = {KIND_START, 3'd0, row_first, row_last, 4'd0};
      rf_data_next = {19'd0, reg_diag};
    end
    else if (feed_q) begin
      rf_tag_next = {KIND_ELEM, feed_index_q, 4'd0};
      rf_data_next = element[feed_index_q];
    end
    else begin
      rf_valid_next = 1'b0;
      rf_tag_next = '0;
      rf_data_next = '0;
    end
  end

  qr_bank #(.W(2), .HAS_RESET(1'b1)) u_lane_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run),
    .d       ({rf_valid_next, tile_bc}),
    .q       ({rf_valid, bc_valid})
  );

  qr_bank #(.W(12 + 36)) u_rf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && rf_valid_next),
    .d       ({rf_tag_next, rf_data_next}),
    .q       ({rf_tag, rf_data})
  );

  qr_bank #(.W(12 + 42)) u_bc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && tile_bc),
    .d       ({tile_bc_tag, tile_bc_data}),
    .q       ({bc_tag, bc_data})
  );

  // new weights: the four layers of a port come from tiles l, or l+4, within two cycles
  logic [3:0] arrived;
  logic [3:0] port_next;
  logic [3:0] mask_q;
  logic       complete;
  logic [3:0] words_q;

  always_comb begin
    arrived = '0;
    port_next = wn_port;
    for (int tile = 0; tile < 8; tile++) begin
      if (po_valid[tile] && po_tag[14 * tile + 9 +: 3] == KIND_WEIGHT) begin
        arrived[tile % 4] = 1'b1;
        port_next = po_tag[14 * tile + 4 +: 4];
      end
    end
  end

  assign complete = (mask_q | arrived) == 4'hF;

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    logic [31:0] value;

    assign value = po_valid[layer] && po_tag[14 * layer + 9 +: 3] == KIND_WEIGHT ? po_data[42 * layer +: 32]
                                                                                 : po_data[42 * (layer + 4) +: 32];

    qr_bank #(.W(32)) u_layer (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (run && arrived[layer]),
      .d       (value),
      .q       (wn_data[32 * layer +: 32])
    );
  end

  qr_bank #(.W(4)) u_port (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run && arrived != '0),
    .d       (port_next),
    .q       (wn_port)
  );

  qr_bank #(.W(4 + 4 + 2), .HAS_RESET(1'b1)) u_words (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run),
    .d       ({complete ? 4'd0 : mask_q | arrived, complete ? words_q + 4'd1 : words_q,
               complete, complete && words_q == 4'd15}),
    .q       ({mask_q, words_q, wn_valid, solve_done})
  );

  // rules of the schedule and of the row builder
  always_ff @(posedge clk) begin
    if (rst_n && run) begin
      assert (lane_bc_count <= 4'd1 && lane_rf_count <= 4'd1)
      else $error("pre_hub: two tiles on one lane");
    end

    if (rst_n && run && tile_rf) begin
      assert (!take && !feed_q)
      else $error("pre_hub: a tile meets the row feed");
    end

    if (rst_n && take) begin
      assert (idle_q == row_first)
      else $error("pre_hub: row 0 of a solve out of turn");
    end

    if (rst_n && run && arrived != '0) begin
      assert ((mask_q & arrived) == '0 && !wn_valid)
      else $error("pre_hub: a layer of port %0d arrived twice", port_next);
    end
  end

endmodule
