// Skews the framed samples onto the row, north and south edges of the grid.
module edge_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sample_data,
  input  logic [7:0]  sample_valid,
  input  logic        sample_last,
  input  logic        sample_keep,
  output logic [31:0] row_a_data,
  output logic [7:0]  row_a_valid,
  output logic [7:0]  row_a_last,
  output logic [7:0]  row_a_keep,
  output logic [31:0] row_b_data,
  output logic [7:0]  row_b_valid,
  output logic [7:0]  row_b_last,
  output logic [7:0]  row_b_keep,
  output logic [63:0] north_data,
  output logic [15:0] north_valid,
  output logic [31:0] south_data,
  output logic [7:0]  south_valid
);

  // FEED STAGE

  logic [63:0] feed_data;
  logic [7:0]  feed_valid;
  logic        feed_last;
  logic        feed_keep;

  always_ff @(posedge clk) begin
    feed_data <= sample_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= '0;
      feed_last <= 1'b0;
      feed_keep <= 1'b0;
    end else begin
      feed_valid <= sample_valid;
      feed_last <= sample_last;
      feed_keep <= sample_keep;
    end
  end

  // ROW TAGS

  // One delay line serves every row: A_k taps stage k+1 and B_k taps stage 8-k
  logic [8:1] tag_last;
  logic [8:1] tag_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_last <= '0;
      tag_keep <= '0;
    end else begin
      tag_last <= {tag_last[7:1], feed_last};
      tag_keep <= {tag_keep[7:1], feed_keep};
    end
  end

  // ROW STREAMS

  // The row, north and south stages repeat one another bit for bit (A_k equals the
  // x_k slot of north stage k, for example). keep stops synthesis from merging them,
  // so that each group stays at its own edge of the grid and keeps its name.
  for (genvar k = 0; k < 8; k++) begin : g_row
    localparam int A_DEPTH = k + 1;
    localparam int B_DEPTH = 8 - k;
    localparam int A_INPUT = k;
    localparam int B_INPUT = 15 - k;

    logic [A_DEPTH-1:0][3:0] a_data;
    logic [A_DEPTH-1:0]      a_valid;
    logic [B_DEPTH-1:0][3:0] b_data;
    logic [B_DEPTH-1:0]      b_valid;

    (* keep *) always_ff @(posedge clk) begin
      a_data[0] <= feed_data[4*A_INPUT +: 4];
      b_data[0] <= feed_data[4*B_INPUT +: 4];
      for (int stage = 1; stage < A_DEPTH; stage++) begin
        a_data[stage] <= a_data[stage-1];
      end
      for (int stage = 1; stage < B_DEPTH; stage++) begin
        b_data[stage] <= b_data[stage-1];
      end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_valid <= '0;
        b_valid <= '0;
      end else begin
        a_valid[0] <= feed_valid[A_INPUT/2];
        b_valid[0] <= feed_valid[B_INPUT/2];
        for (int stage = 1; stage < A_DEPTH; stage++) begin
          a_valid[stage] <= a_valid[stage-1];
        end
        for (int stage = 1; stage < B_DEPTH; stage++) begin
          b_valid[stage] <= b_valid[stage-1];
        end
      end
    end

    assign row_a_data[4*k +: 4] = a_data[A_DEPTH-1];
    assign row_a_valid[k] = a_valid[A_DEPTH-1];
    assign row_a_last[k] = tag_last[A_DEPTH];
    assign row_a_keep[k] = tag_keep[A_DEPTH];
    assign row_b_data[4*k +: 4] = b_data[B_DEPTH-1];
    assign row_b_valid[k] = b_valid[B_DEPTH-1];
    assign row_b_last[k] = tag_last[B_DEPTH];
    assign row_b_keep[k] = tag_keep[B_DEPTH];
  end

  // NORTH BUS

  // The bus runs east above strip 0 with one register stage per column. Stage c drives
  // D_c = x_(c-1) and carries the inputs that columns east of it still need, so the bus
  // pipeline itself provides the D skew.
  for (genvar c = 0; c <= 16; c++) begin : g_north
    localparam int FIRST_INPUT = (c == 0) ? 0 : c - 1;
    localparam int FIRST_STATION = FIRST_INPUT / 2;

    logic [63:4*FIRST_INPUT] data;
    logic [7:FIRST_STATION]  valid;

    if (c == 0) begin : g_head
      (* keep *) always_ff @(posedge clk) begin
        data <= feed_data;
      end

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= '0;
        end else begin
          valid <= feed_valid;
        end
      end
    end else begin : g_column
      (* keep *) always_ff @(posedge clk) begin
        data <= g_north[c-1].data[63:4*FIRST_INPUT];
      end

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= '0;
        end else begin
          valid <= g_north[c-1].valid[7:FIRST_STATION];
        end
      end

      assign north_data[4*(c-1) +: 4] = data[4*FIRST_INPUT +: 4];
      assign north_valid[c-1] = valid[FIRST_STATION];
    end
  end

  // SOUTH BUS

  // Same structure below strip 3: stage c drives U_c = x_(15-c) and passes x_8 to
  // x_(14-c) on to the east
  for (genvar c = 0; c <= 7; c++) begin : g_south
    localparam int LAST_INPUT = 15 - c;
    localparam int LAST_STATION = LAST_INPUT / 2;

    logic [4*LAST_INPUT+3:32] data;
    logic [LAST_STATION:4]    valid;

    if (c == 0) begin : g_head
      (* keep *) always_ff @(posedge clk) begin
        data <= feed_data[63:32];
      end

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= '0;
        end else begin
          valid <= feed_valid[7:4];
        end
      end
    end else begin : g_column
      (* keep *) always_ff @(posedge clk) begin
        data <= g_south[c-1].data[4*LAST_INPUT+3:32];
      end

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= '0;
        end else begin
          valid <= g_south[c-1].valid[LAST_STATION:4];
        end
      end
    end

    assign south_data[4*c +: 4] = data[4*LAST_INPUT +: 4];
    assign south_valid[c] = valid[LAST_STATION];
  end

endmodule
