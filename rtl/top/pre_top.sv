module pre_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,

  output logic         wo_valid,
  input  logic         wo_ready,
  output logic [31:0]  wo_data,
  output logic         wo_last,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic [239:0] scan_in,
  output logic [239:0] scan_out
);

  // the top's own chains are stitched in layout
  assign scan_out[239:192] = '0;

  // core reset registers: rst_n is registered once here and again in a copy for each unit, so the
  // raw pin reaches only the port registers, the crossing's reset flag and this register, and no
  // reset net spans the die in one cycle
  logic unit_rst_n;
  logic seq_rst_n;
  logic load_rst_n;
  logic rowbuild_rst_n;
  logic hub_rst_n;
  logic wb_rst_n;
  logic power_rst_n;
  logic out_rst_n;
  logic sram_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
    seq_rst_n <= unit_rst_n;
    load_rst_n <= unit_rst_n;
    rowbuild_rst_n <= unit_rst_n;
    hub_rst_n <= unit_rst_n;
    wb_rst_n <= unit_rst_n;
    power_rst_n <= unit_rst_n;
    out_rst_n <= unit_rst_n;
    sram_rst_n <= unit_rst_n;
  end

  // register port and clock crossing
  logic          start_accepted;
  logic          load_accepted;
  logic [5:0]    reg_nsb;
  logic [31:0]   reg_mute;
  logic [16:0]   reg_reg_diag;
  logic          reg_load_table;
  logic [10:0]   reg_load_start;
  logic [11:0]   reg_load_count;
  logic [1023:0] reg_headroom;
  logic          cfg_rst_n;
  logic          status_busy;
  logic          status_running;
  logic          status_loading;
  logic          status_core_reset;
  logic          status_done;
  logic [15:0]   status_row_cycles;
  logic [15:0]   status_solve_cycles;
  logic [19:0]   status_reproj_cycles;
  logic [31:0]   status_scaled;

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
    .nsb            (reg_nsb),
    .mute           (reg_mute),
    .reg_diag       (reg_reg_diag),
    .load_table     (reg_load_table),
    .load_start     (reg_load_start),
    .load_count     (reg_load_count),
    .headroom       (reg_headroom),
    .busy           (status_busy),
    .running        (status_running),
    .loading        (status_loading),
    .core_reset     (status_core_reset),
    .done           (status_done),
    .row_cycles     (status_row_cycles),
    .solve_cycles   (status_solve_cycles),
    .reproj_cycles  (status_reproj_cycles),
    .scaled         (status_scaled)
  );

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
  logic [31:0]   run_scaled;

  pre_cdc u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start_accepted (start_accepted),
    .load_accepted  (load_accepted),
    .nsb            (reg_nsb),
    .mute           (reg_mute),
    .reg_diag       (reg_reg_diag),
    .load_table     (reg_load_table),
    .load_start     (reg_load_start),
    .load_count     (reg_load_count),
    .headroom       (reg_headroom),
    .cfg_rst_n      (cfg_rst_n),
    .busy           (status_busy),
    .running        (status_running),
    .loading        (status_loading),
    .core_reset     (status_core_reset),
    .done           (status_done),
    .row_cycles     (status_row_cycles),
    .solve_cycles   (status_solve_cycles),
    .reproj_cycles  (status_reproj_cycles),
    .scaled         (status_scaled),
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
    .cnt_reproj     (cnt_reproj),
    .run_scaled     (run_scaled)
  );

  // sequencer and stall
  logic stall_req;
  logic stall_q;
  logic frozen;
  logic out_done;
  logic run_start;
  logic row_valid;
  logic row_ready;
  logic row_first;
  logic row_last;
  logic [1:0] pol_done;

  pre_seq u_seq (
    .clk        (clk),
    .rst_n      (seq_rst_n),
    .scan_en    (scan_en),
    .stall_req  (stall_req),
    .stall_q    (stall_q),
    .frozen     (frozen),
    .cmd_run    (cmd_run),
    .out_done   (out_done),
    .run_start  (run_start),
    .run_active (run_active),
    .run_done   (run_done),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_first  (row_first),
    .pol1_done  (pol_done[1]),
    .cnt_row    (cnt_row),
    .cnt_solve  (cnt_solve),
    .cnt_reproj (cnt_reproj)
  );

  // SRAM requesters: 0 load writer, 1 row builder, 2 write-back, 3 output stage
  localparam int REQUESTERS = 4;

  logic [REQUESTERS-1:0]       req_valid;
  logic [REQUESTERS-1:0]       req_we;
  logic [4*REQUESTERS-1:0]     req_sram;
  logic [8*REQUESTERS-1:0]     req_addr;
  logic [128*REQUESTERS-1:0]   req_wdata;
  logic [10*128-1:0]           rd_out_all;

  assign req_we[0] = 1'b1;

  pre_load u_load (
    .clk            (clk),
    .rst_n          (load_rst_n),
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
    .wr_valid       (req_valid[0]),
    .wr_sram        (req_sram[3:0]),
    .wr_addr        (req_addr[7:0]),
    .wr_data        (req_wdata[127:0])
  );

  // row builder
  logic [16*36-1:0] row_x;
  logic [4*36-1:0]  row_t;

  pre_rowbuild u_rowbuild (
    .clk        (clk),
    .rst_n      (rowbuild_rst_n),
    .scan_en    (scan_en),
    .frozen     (frozen),
    .run_start  (run_start),
    .cfg_nsb    (cfg_nsb),
    .cfg_mute   (cfg_mute),
    .req_valid  (req_valid[1]),
    .req_we     (req_we[1]),
    .req_sram   (req_sram[7:4]),
    .req_addr   (req_addr[15:8]),
    .req_wdata  (req_wdata[255:128]),
    .rd_out_all (rd_out_all),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_x      (row_x),
    .row_t      (row_t)
  );

  // hub and the eight tiles
  logic         hub_valid;
  logic [3:0]   hub_port;
  logic [127:0] hub_data;

  logic         rf_valid;
  logic [11:0]  rf_tag;
  logic [35:0]  rf_data;
  logic         bc_valid;
  logic [11:0]  bc_tag;
  logic [41:0]  bc_data;
  logic [7:0]   po_valid;
  logic [111:0] po_tag;
  logic [335:0] po_data;

  pre_hub u_hub (
    .clk        (clk),
    .rst_n      (hub_rst_n),
    .scan_en    (scan_en),
    .frozen     (frozen),
    .reg_diag   (cfg_reg_diag),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_x      (row_x),
    .row_t      (row_t),
    .wn_valid   (hub_valid),
    .wn_port    (hub_port),
    .wn_data    (hub_data),
    .solve_done (),
    .rf_valid   (rf_valid),
    .rf_tag     (rf_tag),
    .rf_data    (rf_data),
    .bc_valid   (bc_valid),
    .bc_tag     (bc_tag),
    .bc_data    (bc_data),
    .po_valid   (po_valid),
    .po_tag     (po_tag),
    .po_data    (po_data)
  );

  // the tiles take their reset from a register of their own, as every tile port comes from a flop
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  qr_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd0),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[0]),
    .po_tag   (po_tag[13:0]),
    .po_data  (po_data[41:0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[23:0]),
    .scan_out (scan_out[23:0])
  );

  qr_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd1),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[1]),
    .po_tag   (po_tag[27:14]),
    .po_data  (po_data[83:42]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[47:24]),
    .scan_out (scan_out[47:24])
  );

  qr_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd2),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[2]),
    .po_tag   (po_tag[41:28]),
    .po_data  (po_data[125:84]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[71:48]),
    .scan_out (scan_out[71:48])
  );

  qr_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd3),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[3]),
    .po_tag   (po_tag[55:42]),
    .po_data  (po_data[167:126]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[95:72]),
    .scan_out (scan_out[95:72])
  );

  qr_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd4),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[4]),
    .po_tag   (po_tag[69:56]),
    .po_data  (po_data[209:168]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[119:96]),
    .scan_out (scan_out[119:96])
  );

  qr_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd5),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[5]),
    .po_tag   (po_tag[83:70]),
    .po_data  (po_data[251:210]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[143:120]),
    .scan_out (scan_out[143:120])
  );

  qr_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd6),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[6]),
    .po_tag   (po_tag[97:84]),
    .po_data  (po_data[293:252]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[167:144]),
    .scan_out (scan_out[167:144])
  );

  qr_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .tile_id  (3'd7),
    .stall_in (stall_q),
    .rf_valid (rf_valid),
    .rf_tag   (rf_tag),
    .rf_data  (rf_data),
    .bc_valid (bc_valid),
    .bc_tag   (bc_tag),
    .bc_data  (bc_data),
    .po_valid (po_valid[7]),
    .po_tag   (po_tag[111:98]),
    .po_data  (po_data[335:294]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[191:168]),
    .scan_out (scan_out[191:168])
  );

  // write-back
  logic         wn_valid;
  logic         wn_pol;
  logic [3:0]   wn_port;
  logic [127:0] wn_data;

  pre_wb u_wb (
    .clk       (clk),
    .rst_n     (wb_rst_n),
    .scan_en   (scan_en),
    .frozen    (frozen),
    .run_start (run_start),
    .cfg_nsb   (cfg_nsb),
    .hub_valid (hub_valid),
    .hub_port  (hub_port),
    .hub_data  (hub_data),
    .req_valid (req_valid[2]),
    .req_we    (req_we[2]),
    .req_sram  (req_sram[11:8]),
    .req_addr  (req_addr[23:16]),
    .req_wdata (req_wdata[383:256]),
    .wn_valid  (wn_valid),
    .wn_pol    (wn_pol),
    .wn_port   (wn_port),
    .wn_data   (wn_data),
    .pol_done  (pol_done)
  );

  // power rebalancer and output stage
  logic         scale_request;
  logic         scale_pol;
  logic         scale_ready;
  logic         raw_valid;
  logic [3:0]   raw_port;
  logic [31:0]  raw_data;
  logic         raw_end;
  logic         scaled_valid;
  logic [31:0]  scaled_data;
  logic         scaled_end;

  pre_power u_power (
    .clk           (clk),
    .rst_n         (power_rst_n),
    .scan_en       (scan_en),
    .frozen        (frozen),
    .run_start     (run_start),
    .wn_valid      (wn_valid),
    .wn_pol        (wn_pol),
    .wn_port       (wn_port),
    .wn_data       (wn_data),
    .cfg_headroom  (cfg_headroom),
    .scale_request (scale_request),
    .scale_pol     (scale_pol),
    .scale_ready   (scale_ready),
    .raw_valid     (raw_valid),
    .raw_port      (raw_port),
    .raw_data      (raw_data),
    .raw_end       (raw_end),
    .scaled_valid  (scaled_valid),
    .scaled_data   (scaled_data),
    .scaled_end    (scaled_end),
    .run_scaled    (run_scaled)
  );

  pre_out u_out (
    .clk           (clk),
    .rst_n         (out_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .frozen        (frozen),
    .run_start     (run_start),
    .cfg_nsb       (cfg_nsb),
    .pol_done      (pol_done),
    .rd_req_valid  (req_valid[3]),
    .rd_req_we     (req_we[3]),
    .rd_req_sram   (req_sram[15:12]),
    .rd_req_addr   (req_addr[31:24]),
    .rd_req_wdata  (req_wdata[511:384]),
    .rd_out_all    (rd_out_all),
    .wo_valid      (wo_valid),
    .wo_data       (wo_data),
    .wo_last       (wo_last),
    .wo_ready      (wo_ready),
    .stall_req     (stall_req),
    .out_done      (out_done),
    .scale_request (scale_request),
    .scale_pol     (scale_pol),
    .scale_ready   (scale_ready),
    .raw_valid     (raw_valid),
    .raw_port      (raw_port),
    .raw_data      (raw_data),
    .raw_end       (raw_end),
    .scaled_valid  (scaled_valid),
    .scaled_data   (scaled_data),
    .scaled_end    (scaled_end)
  );

  // SRAMs 0 to 5 are S0 to S5 and 6 to 9 are W0 to W3
  // write-back and the output stage reach only the weight SRAMs, so the steering SRAMs' selects leave them out
  localparam logic [9:0] REACH [REQUESTERS] = '{10'h3FF, 10'h3FF, 10'h3C0, 10'h3C0};

  for (genvar k = 0; k < REQUESTERS; k++) begin : g_reach
    request_reach : assert property (@(posedge clk) disable iff (!sram_rst_n) req_valid[k] |-> REACH[k][req_sram[4*k +: 4]])
      else $error("requester %0d names SRAM %0d, which it cannot reach", k, req_sram[4*k +: 4]);
  end

  for (genvar i = 0; i < 10; i++) begin : g_sram
    logic [REQUESTERS-1:0] hit;

    for (genvar k = 0; k < REQUESTERS; k++) begin : g_hit
      assign hit[k] = REACH[k][i] && req_valid[k] && req_sram[4*k +: 4] == 4'(i);
    end

    pre_sram #(
      .REQUESTERS (REQUESTERS)
    ) u_sram (
      .clk       (clk),
      .rst_n     (sram_rst_n),
      .frozen    (frozen),
      .req_hit   (hit),
      .req_we    (req_we),
      .req_addr  (req_addr),
      .req_wdata (req_wdata),
      .rd_out    (rd_out_all[128*i +: 128])
    );
  end

endmodule
