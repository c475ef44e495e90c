// Two folded rows of the correlator grid with their stream pipelines and dump chains.
module correlator_strip
  import correlator_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [1:0]             strip_index,
  input  logic                   scan_en,
  // Scan is stitched in the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   test_mode,
  input  logic [4:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]             scan_out,
  input  logic [7:0]             row_a_data,     // row r at [4r+3:4r]
  input  logic [1:0]             row_a_valid,
  input  logic [1:0]             row_a_last,
  input  logic [1:0]             row_a_keep,
  input  logic [7:0]             row_b_data,
  input  logic [1:0]             row_b_valid,
  input  logic [1:0]             row_b_last,
  input  logic [1:0]             row_b_keep,
  input  logic [63:0]            down_in_data,   // column c at index c-1
  input  logic [15:0]            down_in_valid,
  output logic [63:0]            down_out_data,
  output logic [15:0]            down_out_valid,
  input  logic [31:0]            up_in_data,     // column c at index c
  input  logic [7:0]             up_in_valid,
  output logic [31:0]            up_out_data,
  output logic [7:0]             up_out_valid,
  input  logic [1:0]             dump_shift,
  output logic [4*ACC_WIDTH-1:0] dump_data       // row r at [r*2W +: 2W]
);

  localparam int STRIP_ROWS = 2;
  localparam int SHADOW_WIDTH = 2 * ACC_WIDTH;

  // Row streams and shadow chains, index c enters column c
  logic [3:0]              a_data [STRIP_ROWS][COLUMNS+1];
  logic                    a_valid [STRIP_ROWS][COLUMNS+1];
  logic                    a_last [STRIP_ROWS][COLUMNS+1];
  logic                    a_keep [STRIP_ROWS][COLUMNS+1];
  logic [3:0]              b_data [STRIP_ROWS][COLUMNS+1];
  logic                    b_valid [STRIP_ROWS][COLUMNS+1];
  logic                    b_last [STRIP_ROWS][COLUMNS+1];
  logic                    b_keep [STRIP_ROWS][COLUMNS+1];
  logic [SHADOW_WIDTH-1:0] shadow [STRIP_ROWS][COLUMNS+1];

  // Column streams, index r enters row r going south and leaves it going north
  logic [3:0]              d_data [STRIP_ROWS+1][COLUMNS];
  logic                    d_valid [STRIP_ROWS+1][COLUMNS];
  logic [3:0]              u_data [STRIP_ROWS+1][COLUMNS];
  logic                    u_valid [STRIP_ROWS+1][COLUMNS];

  assign scan_out = '0;

  // COLUMN STREAM PORTS
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_port
    if (column >= 1) begin : g_down
      assign d_data[0][column] = down_in_data[4*(column-1) +: 4];
      assign d_valid[0][column] = down_in_valid[column-1];
      assign down_out_data[4*(column-1) +: 4] = d_data[STRIP_ROWS][column];
      assign down_out_valid[column-1] = d_valid[STRIP_ROWS][column];
    end else begin : g_no_down
      assign d_data[0][column] = '0;
      assign d_valid[0][column] = 1'b0;
    end

    if (column < FOLD_COLUMNS) begin : g_up
      assign u_data[STRIP_ROWS][column] = up_in_data[4*column +: 4];
      assign u_valid[STRIP_ROWS][column] = up_in_valid[column];
      assign up_out_data[4*column +: 4] = u_data[0][column];
      assign up_out_valid[column] = u_valid[0][column];
    end else begin : g_no_up
      assign u_data[STRIP_ROWS][column] = '0;
      assign u_valid[STRIP_ROWS][column] = 1'b0;
    end
  end

  // ROWS
  for (genvar row = 0; row < STRIP_ROWS; row++) begin : g_row
    logic [2:0] folded_row;

    assign folded_row = {strip_index, 1'(row)};

    // row stream and chain ports
    assign a_data[row][0] = row_a_data[4*row +: 4];
    assign a_valid[row][0] = row_a_valid[row];
    assign a_last[row][0] = row_a_last[row];
    assign a_keep[row][0] = row_a_keep[row];
    assign b_data[row][0] = row_b_data[4*row +: 4];
    assign b_valid[row][0] = row_b_valid[row];
    assign b_last[row][0] = row_b_last[row];
    assign b_keep[row][0] = row_b_keep[row];
    assign shadow[row][0] = '0;
    assign dump_data[row*SHADOW_WIDTH +: SHADOW_WIDTH] = shadow[row][COLUMNS];

    // cells
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic fold_select;

      if (column == 0) begin : g_fold_only
        assign fold_select = 1'b1;
      end else if (column < FOLD_COLUMNS) begin : g_fold
        assign fold_select = folded_row >= 3'(column);
      end else begin : g_no_fold
        assign fold_select = 1'b0;
      end

      correlator_cell #(
        .COLUMN(column)
      ) u_cell (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .fold_select(fold_select),
        .a_data_in(a_data[row][column]),
        .a_valid_in(a_valid[row][column]),
        .a_last_in(a_last[row][column]),
        .a_keep_in(a_keep[row][column]),
        .a_data_out(a_data[row][column+1]),
        .a_valid_out(a_valid[row][column+1]),
        .a_last_out(a_last[row][column+1]),
        .a_keep_out(a_keep[row][column+1]),
        .b_data_in(b_data[row][column]),
        .b_valid_in(b_valid[row][column]),
        .b_last_in(b_last[row][column]),
        .b_keep_in(b_keep[row][column]),
        .b_data_out(b_data[row][column+1]),
        .b_valid_out(b_valid[row][column+1]),
        .b_last_out(b_last[row][column+1]),
        .b_keep_out(b_keep[row][column+1]),
        .d_data_in(d_data[row][column]),
        .d_valid_in(d_valid[row][column]),
        .d_data_out(d_data[row+1][column]),
        .d_valid_out(d_valid[row+1][column]),
        .u_data_in(u_data[row+1][column]),
        .u_valid_in(u_valid[row+1][column]),
        .u_data_out(u_data[row][column]),
        .u_valid_out(u_valid[row][column]),
        .shift(dump_shift[row]),
        .shadow_in(shadow[row][column]),
        .shadow_out(shadow[row][column+1])
      );
    end
  end

endmodule
