// Delays one station's link samples by the programmed delay through its SRAM.
module station_aligner
  import correlator_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] link_data,
  input  logic       link_valid,
  input  logic       link_start,
  input  logic       run,
  input  logic       run_start,
  input  logic [8:0] delay,
  output logic [7:0] aligned_data,
  output logic       aligned_valid,
  output logic       aligned_start,
  output logic       filled,
  input  logic       mbist_active,
  input  logic       mbist_write,
  input  logic       mbist_read,
  input  logic [7:0] mbist_address,
  input  logic       mbist_pattern,
  input  logic       mbist_compare,
  input  logic       mbist_expected,
  output logic       mbist_mismatch
);

  // The fill count reaches 0 in the cycle that loads sample 0 of the run into
  // the output register. READ_LEAD cycles before that the first read is set up.
  localparam int FILL_OFFSET = ALIGN_LATENCY - 2;
  localparam int READ_LEAD = 3;

  logic [7:0]  link_data_q;
  logic        link_valid_q;
  logic        link_start_q;
  logic [9:0]  link_sample;
  logic        running;

  logic [1:0]  write_lane;
  logic [29:0] write_word;
  logic        write_enable;
  logic [7:0]  write_address;

  logic [9:0]  fill_remaining;
  logic        fill_complete;
  logic        read_start;
  logic        reading;
  logic [1:0]  unpack_lane;
  logic        read_enable;
  logic [7:0]  read_address;

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        port1_read;
  logic        dout0_load;
  logic        dout1_load;
  logic        dout0_clock;
  logic        dout1_clock;
  logic [31:0] dout0_word;
  logic [31:0] dout1_word;
  logic [31:0] expected_word;

  logic [9:0]  lane_sample;
  logic        sample_current;

  // LINK REGISTER
  always_ff @(posedge clk) begin
    link_data_q <= link_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      link_start_q <= 1'b0;
    end else begin
      link_valid_q <= link_valid;
      link_start_q <= link_start;
    end
  end

  assign link_sample = {link_start_q, link_valid_q, link_data_q};

  // The counters still hold the previous run in the run_start cycle.
  assign running = run & !run_start;

  // WRITE SIDE
  // Sample n of the run sits in the link register with lane n mod 3, and the
  // full word goes to port 0 in the cycle after its lane 2 was loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lane <= 2'd0;
    end else if (run_start || write_lane == 2'd2) begin
      write_lane <= 2'd0;
    end else begin
      write_lane <= write_lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_lane == 2'd0) begin
      write_word[9:0] <= link_sample;
    end
    if (write_lane == 2'd1) begin
      write_word[19:10] <= link_sample;
    end
    if (write_lane == 2'd2) begin
      write_word[29:20] <= link_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= running & (write_lane == 2'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
    end else if (run_start) begin
      write_address <= 8'd0;
    end else if (write_enable) begin
      write_address <= write_address + 8'd1;
    end
  end

  // FILL COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_remaining <= 10'd0;
    end else if (run_start) begin
      fill_remaining <= 10'(delay) + 10'(FILL_OFFSET);
    end else if (!fill_complete) begin
      fill_remaining <= fill_remaining - 10'd1;
    end
  end

  assign fill_complete = (fill_remaining == 10'd0);
  assign read_start = running & (fill_remaining == 10'(READ_LEAD));
  assign sample_current = running & fill_complete;

  // READ SIDE
  // Port 1 reads a word in a cycle with unpack lane 1. The capture flops hold
  // it from the second to the fourth cycle after, which take lanes 0, 1 and 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (!running) begin
      reading <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_lane <= 2'd0;
    end else if (read_start) begin
      unpack_lane <= 2'd1;
    end else if (unpack_lane == 2'd2) begin
      unpack_lane <= 2'd0;
    end else begin
      unpack_lane <= unpack_lane + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= running & (read_start | (reading & (unpack_lane == 2'd0)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
    end else if (run_start) begin
      read_address <= 8'd0;
    end else if (read_enable) begin
      read_address <= read_address + 8'd1;
    end
  end

  // SRAM
  // Counting the run_start cycle as 0, word m is on port 0 in cycle 3m + 4 and
  // on port 1 in cycle 3m + delay + 5. The ports share a cycle only when the
  // read word trails the written word by (delay + 1) / 3 words, which is 1 to
  // 167 and never 0 or 256, so they never meet on one address. Word m + 256
  // overwrites word m in cycle 3m + 772, long after its read.
  alignment_ram u_ram (
    .clk           (clk),
    .mbist_active  (mbist_active),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({2'b00, write_word}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_address (mbist_address),
    .mbist_data    ({32{mbist_pattern}}),
    .dout0         (dout0),
    .dout1         (dout1)
  );

  // READ CAPTURE
  // Dout is valid only after the falling edge that follows a read and goes
  // unknown after every rising edge, so the capture flops are clocked only in
  // the cycle after a read, straight from the macro pins.
  assign port1_read = mbist_active ? mbist_read : read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout0_load <= 1'b0;
      dout1_load <= 1'b0;
    end else begin
      dout0_load <= mbist_active & mbist_read;
      dout1_load <= port1_read;
    end
  end

  clock_gate u_dout1_gate (
    .clk         (clk),
    .enable      (dout1_load),
    .test_enable (scan_en),
    .gated_clk   (dout1_clock)
  );

  clock_gate u_dout0_gate (
    .clk         (clk),
    .enable      (dout0_load),
    .test_enable (scan_en),
    .gated_clk   (dout0_clock)
  );

  always_ff @(posedge dout1_clock) begin
    dout1_word <= dout1;
  end

  always_ff @(posedge dout0_clock) begin
    dout0_word <= dout0;
  end

  // UNPACKING
  assign lane_sample = (unpack_lane == 2'd0) ? dout1_word[9:0] : (unpack_lane == 2'd1) ? dout1_word[19:10] : dout1_word[29:20];

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    aligned_data <= lane_sample[7:0] & {8{sample_current}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_start <= 1'b0;
      filled <= 1'b0;
    end else begin
      aligned_valid <= lane_sample[8] & sample_current;
      aligned_start <= lane_sample[9] & sample_current;
      filled <= sample_current;
    end
  end

  // MBIST COMPARE
  assign expected_word = {32{mbist_expected}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_mismatch <= 1'b0;
    end else begin
      mbist_mismatch <= mbist_compare & ((dout0_word != expected_word) | (dout1_word != expected_word));
    end
  end

endmodule
