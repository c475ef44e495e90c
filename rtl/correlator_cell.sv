// One grid cell that multiplies two passing streams, accumulates and dumps the sums.
module correlator_cell
  import correlator_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // Streams that do not pass this column leave their inputs open
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   fold_select,    // 1 selects B and U
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]             a_data_in,
  input  logic                   a_valid_in,
  input  logic                   a_last_in,
  input  logic                   a_keep_in,
  output logic [3:0]             a_data_out,
  output logic                   a_valid_out,
  output logic                   a_last_out,
  output logic                   a_keep_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             b_data_in,
  input  logic                   b_valid_in,
  input  logic                   b_last_in,
  input  logic                   b_keep_in,
  output logic [3:0]             b_data_out,
  output logic                   b_valid_out,
  output logic                   b_last_out,
  output logic                   b_keep_out,
  input  logic [3:0]             d_data_in,
  input  logic                   d_valid_in,
  output logic [3:0]             d_data_out,
  output logic                   d_valid_out,
  input  logic [3:0]             u_data_in,
  input  logic                   u_valid_in,
  output logic [3:0]             u_data_out,
  output logic                   u_valid_out,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   shift,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2*ACC_WIDTH-1:0] shadow_in,      // {imag, real}
  // verilator lint_on UNUSEDSIGNAL
  output logic [2*ACC_WIDTH-1:0] shadow_out
);

  // Every product is even, so bit 0 of every sum is 0. The product register and the
  // accumulators hold halves, and bit 0 is put back only at shadow_out.
  localparam int PRODUCT_WIDTH = 6;
  localparam int HALF_PRODUCT_WIDTH = PRODUCT_WIDTH - 1;
  localparam int HALF_WIDTH = ACC_WIDTH - 1;
  localparam bit HAS_FOLD = COLUMN < FOLD_COLUMNS;
  localparam bit HAS_DOWN = COLUMN >= 1;

  logic                            use_fold;
  logic [3:0]                      row_data;
  logic                            row_valid;
  logic                            row_last;
  logic                            row_keep;
  logic [3:0]                      column_data;
  logic                            column_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [PRODUCT_WIDTH-1:0] real_product;   // bit 0 is always 0
  logic signed [PRODUCT_WIDTH-1:0] imag_product;   // bit 0 is always 0
  // verilator lint_on UNUSEDSIGNAL
  logic [HALF_PRODUCT_WIDTH-1:0]   real_term;
  logic [HALF_PRODUCT_WIDTH-1:0]   imag_term;
  logic                            term_last;
  logic                            term_keep;
  logic [HALF_WIDTH-1:0]           real_accumulator;
  logic [HALF_WIDTH-1:0]           imag_accumulator;
  logic [HALF_WIDTH-1:0]           real_sum;
  logic [HALF_WIDTH-1:0]           imag_sum;
  logic                            shadow_load;
  logic                            shadow_enable;
  logic                            shadow_clk;
  logic [HALF_WIDTH-1:0]           real_shadow;
  logic [HALF_WIDTH-1:0]           imag_shadow;

  // One 2-bit code {sign, magnitude} times another, in {-9, -3, -1, 1, 3, 9}
  function automatic logic signed [PRODUCT_WIDTH-1:0] code_product(
    input logic [1:0] first,
    input logic [1:0] second
  );
    logic signed [PRODUCT_WIDTH-1:0] magnitude;
    magnitude = {2'b00, first[0] & second[0], 1'b0, first[0] ^ second[0], 1'b1};
    if (first[1] ^ second[1]) begin
      return -magnitude;
    end
    return magnitude;
  endfunction

  // ROW STREAM A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_out <= 1'b0;
      a_last_out <= 1'b0;
      a_keep_out <= 1'b0;
    end else begin
      a_valid_out <= a_valid_in;
      a_last_out <= a_last_in;
      a_keep_out <= a_keep_in;
    end
  end

  always_ff @(posedge clk) begin
    a_data_out <= a_data_in;
  end

  // ROW STREAM B AND COLUMN STREAM U
  if (HAS_FOLD) begin : g_fold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_valid_out <= 1'b0;
        b_last_out <= 1'b0;
        b_keep_out <= 1'b0;
        u_valid_out <= 1'b0;
      end else begin
        b_valid_out <= b_valid_in;
        b_last_out <= b_last_in;
        b_keep_out <= b_keep_in;
        u_valid_out <= u_valid_in;
      end
    end

    always_ff @(posedge clk) begin
      b_data_out <= b_data_in;
      u_data_out <= u_data_in;
    end
  end else begin : g_no_fold
    assign b_data_out = '0;
    assign b_valid_out = 1'b0;
    assign b_last_out = 1'b0;
    assign b_keep_out = 1'b0;
    assign u_data_out = '0;
    assign u_valid_out = 1'b0;
  end

  // COLUMN STREAM D
  if (HAS_DOWN) begin : g_down
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        d_valid_out <= 1'b0;
      end else begin
        d_valid_out <= d_valid_in;
      end
    end

    always_ff @(posedge clk) begin
      d_data_out <= d_data_in;
    end
  end else begin : g_no_down
    assign d_data_out = '0;
    assign d_valid_out = 1'b0;
  end

  // OPERAND SELECT
  if (COLUMN == 0) begin : g_fold_only
    assign use_fold = 1'b1;
  end else if (HAS_FOLD) begin : g_fold_choice
    assign use_fold = fold_select;
  end else begin : g_direct_only
    assign use_fold = 1'b0;
  end

  assign row_data = use_fold ? b_data_in : a_data_in;
  assign row_valid = use_fold ? b_valid_in : a_valid_in;
  assign row_last = use_fold ? b_last_in : a_last_in;
  assign row_keep = use_fold ? b_keep_in : a_keep_in;
  assign column_data = use_fold ? u_data_in : d_data_in;
  assign column_valid = use_fold ? u_valid_in : d_valid_in;

  // COMPLEX PRODUCT
  // Row times conjugate of column, with data as {Q, I}
  assign real_product = code_product(row_data[1:0], column_data[1:0]) + code_product(row_data[3:2], column_data[3:2]);
  assign imag_product = code_product(row_data[3:2], column_data[1:0]) - code_product(row_data[1:0], column_data[3:2]);

  always_ff @(posedge clk) begin
    if (row_valid && column_valid) begin
      real_term <= real_product[PRODUCT_WIDTH-1:1];
      imag_term <= imag_product[PRODUCT_WIDTH-1:1];
    end else begin
      real_term <= '0;
      imag_term <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_last <= 1'b0;
      term_keep <= 1'b0;
    end else begin
      term_last <= row_last;
      term_keep <= row_keep;
    end
  end

  // ACCUMULATORS
  accumulator_adder #(
    .WIDTH(HALF_WIDTH),
    .ADDEND_WIDTH(HALF_PRODUCT_WIDTH)
  ) u_real_adder (
    .accumulator(real_accumulator),
    .addend(real_term),
    .sum(real_sum)
  );

  accumulator_adder #(
    .WIDTH(HALF_WIDTH),
    .ADDEND_WIDTH(HALF_PRODUCT_WIDTH)
  ) u_imag_adder (
    .accumulator(imag_accumulator),
    .addend(imag_term),
    .sum(imag_sum)
  );

  always_ff @(posedge clk) begin
    if (term_last) begin
      real_accumulator <= '0;
      imag_accumulator <= '0;
    end else begin
      real_accumulator <= real_sum;
      imag_accumulator <= imag_sum;
    end
  end

  // SHADOW BANK
  assign shadow_load = term_last & term_keep;
  assign shadow_enable = shadow_load | shift;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  // A load wins over a shift
  always_ff @(posedge shadow_clk) begin
    if (shadow_load) begin
      real_shadow <= real_sum;
      imag_shadow <= imag_sum;
    end else begin
      real_shadow <= shadow_in[ACC_WIDTH-1:1];
      imag_shadow <= shadow_in[2*ACC_WIDTH-1:ACC_WIDTH+1];
    end
  end

  assign shadow_out = {imag_shadow, 1'b0, real_shadow, 1'b0};

endmodule
