// Drains the eight shadow chains and sends the visibilities out over valid/ready.
module visibility_collector
  import correlator_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    block_kept,
  output logic                    idle,
  input  logic [16*ACC_WIDTH-1:0] dump_data,
  output logic [7:0]              dump_shift,
  output logic [63:0]             vis_data,
  output logic [7:0]              vis_baseline,
  output logic                    vis_last,
  output logic                    vis_valid,
  input  logic                    vis_ready
);

  localparam int ENTRY_WIDTH = 2 * ACC_WIDTH;
  localparam int EXTEND_WIDTH = 32 - ACC_WIDTH;
  localparam int WAIT_WIDTH = $clog2(DRAIN_DELAY);
  localparam int LAST_COLUMN = COLUMNS - 1;

  // BASELINE INDEX

  function automatic logic [7:0] baseline_of(input logic [2:0] row, input logic [4:0] column);
    logic [7:0] first;
    logic [7:0] second;

    if (column > 5'(row)) begin
      first = 8'(row);
      second = 8'(column) - 8'd1;
    end else begin
      first = 8'd15 - 8'(row);
      second = 8'd15 - 8'(column);
    end
    baseline_of = first * 8'd16 - ((first * (first - 8'd1)) >> 1) + second - first;
  endfunction

  // BLOCK STATE

  logic drain_start;
  logic reading;          // a chain is read and shifted in this cycle
  logic read_last;

  assign drain_start = block_kept & idle;
  assign reading = |dump_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else if (drain_start) begin
      idle <= 1'b0;
    end else if (reading & read_last) begin
      idle <= 1'b1;
    end
  end

  // SHADOW SETTLING

  // The first read of row 0 comes DRAIN_DELAY cycles after the kept last leaves the
  // framer. The count covers the cycle that sees block_kept and the issue cycle.
  logic [WAIT_WIDTH-1:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (drain_start) begin
      wait_count <= WAIT_WIDTH'(DRAIN_DELAY - 2);
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // READ ISSUE

  logic       skid_valid;
  logic       output_free;
  logic [1:0] held_after;     // beats in the output and skid registers after this edge
  logic       draining;       // reads still to be issued for this block
  logic [2:0] next_row;
  logic [4:0] next_column;
  logic       final_beat;
  logic       issue;

  assign output_free = !vis_valid | vis_ready;
  assign held_after = 2'(vis_valid) + 2'(skid_valid) + 2'(reading) - 2'(vis_valid & vis_ready);
  assign final_beat = (next_row == 3'(ROWS - 1)) & (next_column == '0);

  // A read issued now lands one cycle later whatever vis_ready does then, so it is issued
  // only while the two output registers will hold at most one beat after this edge
  assign issue = draining & (wait_count == '0) & (held_after <= 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      next_row <= '0;
      next_column <= '0;
    end else if (drain_start) begin
      draining <= 1'b1;
      next_row <= '0;
      next_column <= 5'(LAST_COLUMN);
    end else if (issue) begin
      draining <= !final_beat;
      if (next_column == '0) begin
        next_row <= next_row + 3'd1;
        next_column <= 5'(LAST_COLUMN);
      end else begin
        next_column <= next_column - 5'd1;
      end
    end
  end

  // CHAIN READ

  logic [7:0] read_baseline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_shift <= '0;
      read_last <= 1'b0;
    end else begin
      dump_shift <= {8{issue}} & (8'd1 << next_row);
      read_last <= issue & final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_baseline <= baseline_of(next_row, next_column);
    end
  end

  // dump_shift is one-hot, so it selects the row directly
  logic [ENTRY_WIDTH-1:0] read_data;

  always_comb begin
    read_data = '0;
    for (int row = 0; row < ROWS; row++) begin
      read_data = read_data | (dump_data[row*ENTRY_WIDTH +: ENTRY_WIDTH] & {ENTRY_WIDTH{dump_shift[row]}});
    end
  end

  // SKID REGISTER

  // The issue rule keeps the skid empty whenever a read lands while the output is free
  logic [ENTRY_WIDTH-1:0] skid_data;
  logic [7:0]             skid_baseline;
  logic                   skid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_free & (skid_valid | reading);
    end
  end

  always_ff @(posedge clk) begin
    if (reading & !output_free) begin
      skid_data <= read_data;
      skid_baseline <= read_baseline;
      skid_last <= read_last;
    end
  end

  // OUTPUT REGISTER

  logic [ENTRY_WIDTH-1:0] output_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_valid <= 1'b0;
      output_data <= '0;
      vis_baseline <= '0;
      vis_last <= 1'b0;
    end else if (output_free) begin
      vis_valid <= skid_valid | reading;
      if (skid_valid) begin
        output_data <= skid_data;
        vis_baseline <= skid_baseline;
        vis_last <= skid_last;
      end else if (reading) begin
        output_data <= read_data;
        vis_baseline <= read_baseline;
        vis_last <= read_last;
      end
    end
  end

  // Sign extension is wiring only, so every vis_data bit still comes from a flop
  assign vis_data = {{EXTEND_WIDTH{output_data[ENTRY_WIDTH-1]}}, output_data[ENTRY_WIDTH-1:ACC_WIDTH],
                     {EXTEND_WIDTH{output_data[ACC_WIDTH-1]}}, output_data[ACC_WIDTH-1:0]};

endmodule
