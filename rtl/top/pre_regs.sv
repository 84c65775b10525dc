module pre_regs (
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          cfg_rst_n,
  input  logic          scan_en,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic          irq,

  output logic          start_accepted,
  output logic          load_accepted,
  output logic [5:0]    nsb,
  output logic [31:0]   mute,
  output logic [16:0]   reg_diag,
  output logic          load_table,
  output logic [10:0]   load_start,
  output logic [11:0]   load_count,
  output logic [1023:0] headroom,

  input  logic          busy,
  input  logic          running,
  input  logic          loading,
  input  logic          core_reset,
  input  logic          done,
  input  logic [15:0]   row_cycles,
  input  logic [15:0]   solve_cycles,
  input  logic [19:0]   reproj_cycles,
  input  logic [31:0]   scaled
);

  localparam logic [3:0] ID            = 4'd0;
  localparam logic [3:0] COMMAND       = 4'd1;
  localparam logic [3:0] STATUS        = 4'd2;
  localparam logic [3:0] NSB           = 4'd3;
  localparam logic [3:0] MUTE          = 4'd4;
  localparam logic [3:0] REG_DIAG      = 4'd5;
  localparam logic [3:0] LOAD_TABLE    = 4'd6;
  localparam logic [3:0] LOAD_START    = 4'd7;
  localparam logic [3:0] LOAD_COUNT    = 4'd8;
  localparam logic [3:0] IRQ_STATUS    = 4'd9;
  localparam logic [3:0] IRQ_ENABLE    = 4'd10;
  localparam logic [3:0] ROW_CYCLES    = 4'd11;
  localparam logic [3:0] SOLVE_CYCLES  = 4'd12;
  localparam logic [3:0] REPROJ_CYCLES = 4'd13;
  localparam logic [3:0] SCALED        = 4'd14;

  localparam logic [23:0] ENGINE_NAME = 24'h50_5245;
  localparam logic [7:0]  REVISION    = 8'h31;

  localparam logic [12:0] STEERING_WORDS = 13'd1536;
  localparam logic [12:0] WEIGHT_WORDS   = 13'd1024;

  // revision byte, from tie cells
  logic [7:0] revision;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    pre_revision_bit #(
      .VALUE (REVISION[index])
    ) u_bit (
      .value (revision[index])
    );
  end

  // address phase
  logic transfer;
  logic headroom_address;
  logic register_address;
  logic mapped;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign headroom_address = ahb_haddr[8:7] == 2'b10;
  assign register_address = ahb_haddr[8:6] == 3'b000 && ahb_haddr[5:2] <= SCALED;
  assign mapped = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && ahb_haddr[11:9] == 3'b000 && (headroom_address || register_address);

  // data phase
  logic       bus_clk;
  logic       data_valid;
  logic       data_write;
  logic       data_headroom;
  logic [4:0] data_word;

  cg_clock_gate u_bus_gate (
    .clk         (hclk),
    .enable      (ahb_hsel | data_valid | ahb_hresp | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // error response: a wait state, then ready
  always_ff @(posedge bus_clk) begin
    if (!hresetn) begin
      data_valid    <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      data_valid    <= transfer & mapped;
      ahb_hreadyout <= !(transfer & !mapped);
      ahb_hresp     <= (transfer & !mapped) | !ahb_hreadyout;
    end
    data_write    <= ahb_hwrite;
    data_headroom <= ahb_haddr[8];
    data_word     <= ahb_haddr[6:2];
  end

  // write decode
  logic write;
  logic write_register;
  logic write_config;
  logic write_command;
  logic write_irq_status;
  logic write_irq_enable;

  assign write = data_valid & data_write & hresetn;
  assign write_register = write & !data_headroom;
  assign write_command = write_register && data_word[3:0] == COMMAND;
  assign write_irq_status = write_register && data_word[3:0] == IRQ_STATUS;
  assign write_irq_enable = write_register && data_word[3:0] == IRQ_ENABLE;
  assign write_config = write & (data_headroom | (data_word[3:0] >= NSB && data_word[3:0] <= LOAD_COUNT));

  // command checks
  logic       start_request;
  logic       load_request;
  logic       both_request;
  logic       nsb_legal;
  logic [12:0] load_end;
  logic       load_legal;
  logic       config_accepted;
  logic       refused;
  logic       accepted;

  assign start_request = write_command && ahb_hwdata[1:0] == 2'b01;
  assign load_request = write_command && ahb_hwdata[1:0] == 2'b10;
  assign both_request = write_command && ahb_hwdata[1:0] == 2'b11;

  assign nsb_legal = nsb != 6'd0 && nsb <= 6'd32;
  assign load_end = {2'b00, load_start} + {1'b0, load_count};
  assign load_legal = load_count != 12'd0 && load_end <= (load_table ? WEIGHT_WORDS : STEERING_WORDS);

  assign start_accepted = start_request & !busy & nsb_legal;
  assign load_accepted = load_request & !busy & load_legal;
  assign config_accepted = write_config & !busy;

  assign refused = both_request | (start_request & !start_accepted) | (load_request & !load_accepted) | (write_config & busy);
  assign accepted = start_accepted | load_accepted | config_accepted;

  // configuration registers
  pre_regs_field #(.WIDTH(6), .RESET_VALUE(6'd32)) u_nsb (
    .hclk    (hclk),
    .rst_n   (cfg_rst_n),
    .scan_en (scan_en),
    .write   (config_accepted && !data_headroom && data_word[3:0] == NSB),
    .data    (ahb_hwdata[5:0]),
    .value   (nsb)
  );

  pre_regs_field #(.WIDTH(32), .RESET_VALUE(32'd0)) u_mute (
    .hclk    (hclk),
    .rst_n   (cfg_rst_n),
    .scan_en (scan_en),
    .write   (config_accepted && !data_headroom && data_word[3:0] == MUTE),
    .data    (ahb_hwdata),
    .value   (mute)
  );

  pre_regs_field #(.WIDTH(17), .RESET_VALUE(17'h02000)) u_reg_diag (
    .hclk    (hclk),
    .rst_n   (cfg_rst_n),
    .scan_en (scan_en),
    .write   (config_accepted && !data_headroom && data_word[3:0] == REG_DIAG),
    .data    (ahb_hwdata[16:0]),
    .value   (reg_diag)
  );

  pre_regs_field #(.WIDTH(1), .RESET_VALUE(1'b0)) u_load_table (
    .hclk    (hclk),
    .rst_n   (cfg_rst_n),
    .scan_en (scan_en),
    .write   (config_accepted && !data_headroom && data_word[3:0] == LOAD_TABLE),
    .data    (ahb_hwdata[0]),
    .value   (load_table)
  );

  pre_regs_field #(.WIDTH(11), .RESET_VALUE(11'd0)) u_load_start (
    .hclk    (hclk),
    .rst_n   (cfg_rst_n),
    .scan_en (scan_en),
    .write   (config_accepted && !data_headroom && data_word[3:0] == LOAD_START),
    .data    (ahb_hwdata[10:0]),
    .value   (load_start)
  );

  pre_regs_field #(.WIDTH(12), .RESET_VALUE(12'd0)) u_load_count (
    .hclk    (hclk),
    .rst_n   (cfg_rst_n),
    .scan_en (scan_en),
    .write   (config_accepted && !data_headroom && data_word[3:0] == LOAD_COUNT),
    .data    (ahb_hwdata[11:0]),
    .value   (load_count)
  );

  for (genvar port = 0; port < 32; port++) begin : g_headroom
    pre_regs_field #(.WIDTH(32), .RESET_VALUE(32'hFFFF_FFFF)) u_headroom (
      .hclk    (hclk),
      .rst_n   (cfg_rst_n),
      .scan_en (scan_en),
      .write   (config_accepted && data_headroom && data_word == port),
      .data    (ahb_hwdata),
      .value   (headroom[32*port +: 32])
    );
  end

  // the headroom word is read at the address phase to keep the wide mux off
  // the output path. a write that ends at that edge is forwarded.
  logic        headroom_read_clk;
  logic [31:0] headroom_read;
  logic [4:0]  headroom_port;
  logic        headroom_forward;

  assign headroom_port = ahb_haddr[6:2];
  assign headroom_forward = config_accepted && data_headroom && data_word == headroom_port;

  cg_clock_gate u_headroom_read_gate (
    .clk         (hclk),
    .enable      (transfer & headroom_address),
    .test_enable (scan_en),
    .gated_clk   (headroom_read_clk)
  );

  always_ff @(posedge headroom_read_clk) begin
    headroom_read <= headroom_forward ? ahb_hwdata : headroom[32*headroom_port +: 32];
  end

  // status flags
  logic flags_clk;
  logic refused_flag;
  logic done_flag;

  cg_clock_gate u_flags_gate (
    .clk         (hclk),
    .enable      (refused | accepted | done | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (!hresetn) begin
      refused_flag <= 1'b0;
      done_flag    <= 1'b0;
    end else begin
      refused_flag <= refused | (refused_flag & !accepted);
      done_flag    <= done | (done_flag & !start_accepted & !load_accepted);
    end
  end

  // interrupt
  logic       irq_clk;
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_clear;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;

  assign irq_clear = write_irq_status ? ahb_hwdata[1:0] : 2'b00;
  assign irq_status_next = (irq_status & ~irq_clear) | {refused, done};
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[1:0] : irq_enable;

  cg_clock_gate u_irq_gate (
    .clk         (hclk),
    .enable      (refused | done | write_irq_status | write_irq_enable | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (irq_clk)
  );

  // irq is taken from the next values and has no cycle of lag
  always_ff @(posedge irq_clk) begin
    if (!hresetn) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_headroom) begin
      ahb_hrdata = headroom_read;
    end else begin
      case (data_word[3:0])
        ID:            ahb_hrdata = {ENGINE_NAME, revision};
        STATUS:        ahb_hrdata = {26'd0, done_flag, core_reset, refused_flag, loading, running, busy};
        NSB:           ahb_hrdata = {26'd0, nsb};
        MUTE:          ahb_hrdata = mute;
        REG_DIAG:      ahb_hrdata = {15'd0, reg_diag};
        LOAD_TABLE:    ahb_hrdata = {31'd0, load_table};
        LOAD_START:    ahb_hrdata = {21'd0, load_start};
        LOAD_COUNT:    ahb_hrdata = {20'd0, load_count};
        IRQ_STATUS:    ahb_hrdata = {30'd0, irq_status};
        IRQ_ENABLE:    ahb_hrdata = {30'd0, irq_enable};
        ROW_CYCLES:    ahb_hrdata = {16'd0, row_cycles};
        SOLVE_CYCLES:  ahb_hrdata = {16'd0, solve_cycles};
        REPROJ_CYCLES: ahb_hrdata = {12'd0, reproj_cycles};
        SCALED:        ahb_hrdata = scaled;
        default:       ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
