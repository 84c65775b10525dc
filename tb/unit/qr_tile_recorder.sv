module qr_tile_recorder (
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
  input  logic        po_valid,
  input  logic [13:0] po_tag,
  input  logic [41:0] po_data
);

  string path;
  int file = 0;
  int unsigned cycle = 0;
  logic [107:0] inputs;
  logic [59:0] outputs;
  logic [167:0] last = '1;

  assign inputs = {2'b00, rst_n, stall_in, rf_valid, rf_tag, rf_data, bc_valid, bc_tag, bc_data};
  assign outputs = {3'b000, po_valid, po_tag, po_data};

  initial
    if (tile_id == 3'd0 && $value$plusargs("record=%s", path))
      file = $fopen(path, "w");

  // a line whenever a port changes, from the first edge at which all are known
  always @(negedge clk) begin
    if (file != 0 && !$isunknown({inputs, outputs}) && {inputs, outputs} != last) begin
      $fdisplay(file, "%h", {24'(cycle), inputs, outputs});
      last = {inputs, outputs};
    end
    cycle++;
  end

  final
    if (file != 0)
      $fclose(file);

endmodule

bind qr_tile qr_tile_recorder u_recorder (.*);
