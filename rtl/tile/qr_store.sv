module qr_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [4:0]  read_address,
  output logic [35:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [35:0] write_data,
  output logic [17:0] diagonal [2],
  input  logic        diagonal_write,
  input  logic        diagonal_select,
  input  logic [17:0] diagonal_data
);

  localparam int ENTRIES = 23;

  logic [35:0] entry [ENTRIES];

  // off-diagonal entries of both columns, then the eight target entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    qr_bank #(.W(36)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (run && write_enable && write_address == 5'(index)),
      .d       (write_data),
      .q       (entry[index])
    );
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_address == 5'(index))
        read_data = entry[index];
    end
  end

  // real diagonals of column t and column 15-t
  for (genvar side = 0; side < 2; side++) begin : g_diagonal
    qr_bank #(.W(18)) u_diagonal (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (run && diagonal_write && diagonal_select == 1'(side)),
      .d       (diagonal_data),
      .q       (diagonal[side])
    );
  end

endmodule
