// Frames the aligned stations into blocks and tags each block's last sample.
module block_framer
  import correlator_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        run_start,
  input  logic [15:0] block_length,
  input  logic [63:0] aligned_data,
  input  logic [7:0]  aligned_valid,
  input  logic [7:0]  aligned_start,
  input  logic [7:0]  filled,
  input  logic        collector_idle,
  output logic [63:0] sample_data,
  output logic [7:0]  sample_valid,
  output logic        sample_last,
  output logic        sample_keep,
  output logic        block_kept,
  output logic [7:0]  alignment_error,
  output logic        framing_error,
  output logic        block_dropped
);

  // INPUT STAGE

  // Samples count only in run with every aligner filled. The run_start cycle is left out
  // as well, so that a fill flag or word left over from before the run never opens a block.
  logic eligible;
  logic next_start;       // station 0 start, one cycle ahead of the stage

  assign eligible = run & !run_start & (&filled);
  assign next_start = eligible & aligned_valid[0] & aligned_start[0];

  logic [63:0] stage_data;
  logic [7:0]  stage_valid;
  logic        stage_start;

  always_ff @(posedge clk) begin
    stage_data <= aligned_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= 1'b0;
    end else begin
      stage_valid <= aligned_valid & {8{eligible}};
      stage_start <= next_start;
    end
  end

  // START ALIGNMENT CHECK

  // Station 0 has no bit of its own
  logic [7:0] start_mismatch;

  assign start_mismatch = {aligned_valid[7:1] & {7{eligible & aligned_valid[0]}}
                           & (aligned_start[7:1] ^ {7{aligned_start[0]}}), 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alignment_error <= '0;
    end else begin
      alignment_error <= start_mismatch;
    end
  end

  // BLOCK LENGTH

  logic [15:0] last_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_position <= 16'(MIN_BLOCK_LENGTH - 1);
    end else if (run_start) begin
      last_position <= block_length - 16'd1;
    end
  end

  // POSITION CONTROL

  logic        in_block;      // the stage sample continues an open block
  logic [15:0] position;      // its position in that block
  logic        after_last;    // the stage sample follows a complete block

  logic counting;
  logic member;
  logic flush;
  logic normal_end;
  logic early_end;
  logic block_end;
  logic late_start;

  assign counting = run & !run_start;
  assign member = counting & (stage_start | in_block);
  assign normal_end = counting & in_block & !stage_start & (position == last_position);

  // A start seen one cycle ahead closes the open block on the sample before it
  assign early_end = member & !normal_end & next_start;
  assign block_end = normal_end | early_end;

  // Flush position at the rise of run, and on the first cycle without run inside a block
  assign flush = run_start | (!run & in_block);

  assign late_start = counting & after_last & stage_valid[0] & !stage_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      after_last <= 1'b0;
    end else begin
      in_block <= member & !block_end;
      after_last <= normal_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (stage_start) begin
      position <= 16'd1;
    end else if (member) begin
      position <= position + 16'd1;
    end
  end

  // OUTPUT REGISTER

  logic [7:0]  block_valid;
  logic [63:0] block_data;

  assign block_valid = stage_valid & {8{member}};

  always_comb begin
    for (int station = 0; station < STATIONS; station++) begin
      block_data[8*station +: 8] = stage_data[8*station +: 8] & {8{block_valid[station]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_valid <= '0;
      sample_last <= 1'b0;
      sample_keep <= 1'b0;
      block_dropped <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      sample_data <= block_data;
      sample_valid <= block_valid;
      sample_last <= flush | block_end;
      sample_keep <= normal_end & collector_idle;
      block_dropped <= normal_end & !collector_idle;
      framing_error <= early_end | late_start;
    end
  end

  // Keep is set only on a complete block's last, so it already marks the kept last
  assign block_kept = sample_keep;

endmodule
