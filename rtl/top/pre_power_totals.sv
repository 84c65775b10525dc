module pre_power_totals (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frozen,
  input  logic         run_start,
  input  logic         wn_valid,
  input  logic         wn_pol,
  input  logic [3:0]   wn_port,
  input  logic [127:0] wn_data,
  input  logic [4:0]   read_index,
  output logic [37:0]  read_total,
  output logic         busy
);


  localparam logic [37:0] TOTAL_MAX = '1;

  // pipeline control
  logic        control_clk;
  logic        input_valid_q;
  logic        square_valid_q;
  logic        sum_valid_q;
  logic [4:0]  input_index_q;
  logic [4:0]  square_index_q;
  logic [31:0] sum_select_q;

  cg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (((wn_valid | busy) & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      square_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      input_valid_q <= wn_valid;
      square_valid_q <= input_valid_q;
      sum_valid_q <= square_valid_q;
    end
  end

  always_ff @(posedge control_clk) begin
    input_index_q <= {wn_pol, wn_port};
    square_index_q <= input_index_q;
    sum_select_q <= 32'd1 << square_index_q;
  end

  // input word, registered because a square takes most of a cycle
  logic         input_clk;
  logic [127:0] input_data_q;

  cg_clock_gate u_input_gate (
    .clk         (clk),
    .enable      ((wn_valid & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= wn_data;
  end

  // stage 1: squares of both components of each layer
  logic        square_clk;
  logic [30:0] square [8];
  logic [30:0] square_q [8];

  for (genvar component = 0; component < 8; component++) begin : g_square
    logic signed [15:0] value;
    logic signed [31:0] product;

    assign value = input_data_q[16 * component +: 16];
    assign product = value * value;
    assign square[component] = product[30:0];
  end

  cg_clock_gate u_square_gate (
    .clk         (clk),
    .enable      ((input_valid_q & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int component = 0; component < 8; component++)
      square_q[component] <= square[component];
  end

  // stage 2: power of the word
  logic        sum_clk;
  logic [33:0] word_power;
  logic [33:0] word_power_q;

  always_comb begin
    word_power = '0;
    for (int component = 0; component < 8; component++)
      word_power = word_power + 34'(square_q[component]);
  end

  cg_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((square_valid_q & ~frozen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    word_power_q <= word_power;
  end

  // stage 3: saturating totals, read through one and-or multiplexer that the scale jobs share
  logic [37:0] total [32];
  logic [31:0] select;
  logic [38:0] total_sum;
  logic [37:0] total_next;

  // busy while any word is on its way into the totals
  assign busy = wn_valid | input_valid_q | square_valid_q | sum_valid_q;
  assign select = sum_valid_q ? sum_select_q : 32'd1 << read_index;

  always_comb begin
    read_total = '0;
    for (int index = 0; index < 32; index++)
      read_total = read_total | ({38{select[index]}} & total[index]);
  end

  assign total_sum = {1'b0, read_total} + {5'd0, word_power_q};
  assign total_next = total_sum[38] ? TOTAL_MAX : total_sum[37:0];

  for (genvar index = 0; index < 32; index++) begin : g_total
    logic        total_clk;
    logic [37:0] value_q;

    cg_clock_gate u_gate (
      .clk         (clk),
      .enable      (((run_start | (sum_valid_q & sum_select_q[index])) & ~frozen) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (!rst_n || run_start)
        value_q <= '0;
      else
        value_q <= total_next;
    end

    assign total[index] = value_q;
  end

endmodule
