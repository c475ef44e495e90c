// Control and status registers of the core, reached over the register ring.
module register_bank
  import correlator_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        enable,
  output logic        run,
  output logic        run_start,
  output logic [15:0] block_length,
  output logic [71:0] station_delay,
  input  logic [7:0]  alignment_error,
  input  logic        framing_error,
  input  logic        block_dropped,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [7:0]  mbist_fail
);

  localparam logic [6:0] CONTROL_ADDRESS = 7'h00;
  localparam logic [6:0] BLOCK_LENGTH_ADDRESS = 7'h01;
  localparam logic [6:0] STATUS_ADDRESS = 7'h02;
  localparam logic [6:0] MBIST_ADDRESS = 7'h03;
  localparam logic [3:0] STATION_DELAY_PAGE = 4'h1;   // 0x08 to 0x0F
  localparam logic [15:0] SHORTEST_BLOCK = 16'(MIN_BLOCK_LENGTH);
  localparam logic [15:0] LONGEST_BLOCK = 16'(MAX_BLOCK_LENGTH);
  localparam logic [8:0] LONGEST_DELAY = 9'(MAX_DELAY);

  logic        write_control;
  logic        write_length;
  logic        clear_status;
  logic        write_delay;
  logic [15:0] length_clamped;
  logic [8:0]  delay_clamped;
  logic [8:0]  delay [STATIONS];
  logic [7:0]  alignment_status;
  logic        framing_status;
  logic [15:0] dropped_count;
  logic [31:0] read_value;
  logic        run_next;

  // WRITE DECODE
  assign write_control = access & write & (address == CONTROL_ADDRESS);
  assign write_length = access & write & (address == BLOCK_LENGTH_ADDRESS);
  assign clear_status = access & write & (address == STATUS_ADDRESS);
  assign write_delay = access & write & (address[6:3] == STATION_DELAY_PAGE);

  // CLAMPS
  // Whole written words are compared, so that 600 becomes 500 rather than 88
  always_comb begin
    if (write_data < 32'(SHORTEST_BLOCK)) begin
      length_clamped = SHORTEST_BLOCK;
    end else if (write_data > 32'(LONGEST_BLOCK)) begin
      length_clamped = LONGEST_BLOCK;
    end else begin
      length_clamped = write_data[15:0];
    end
  end

  assign delay_clamped = (write_data > 32'(LONGEST_DELAY)) ? LONGEST_DELAY : write_data[8:0];

  // CONTROL AND SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      block_length <= SHORTEST_BLOCK;
    end else begin
      if (write_control) begin
        enable <= write_data[0];
      end
      if (write_length) begin
        block_length <= length_clamped;
      end
    end
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay[s] <= 9'd0;
      end else if (write_delay & (address[2:0] == 3'(s))) begin
        delay[s] <= delay_clamped;
      end
    end

    assign station_delay[9*s+8:9*s] = delay[s];
  end

  // STATUS
  // An event in the cycle of a clearing write survives the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alignment_status <= 8'h00;
      framing_status <= 1'b0;
      dropped_count <= 16'd0;
    end else if (clear_status) begin
      alignment_status <= alignment_error;
      framing_status <= framing_error;
      dropped_count <= {15'd0, block_dropped};
    end else begin
      alignment_status <= alignment_status | alignment_error;
      framing_status <= framing_status | framing_error;
      if (block_dropped & (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // RUN
  assign run_next = enable & !mbist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_start <= 1'b0;
    end else begin
      run <= run_next;
      run_start <= run_next & !run;
    end
  end

  // READ
  always_comb begin
    read_value = 32'd0;
    if (address[6:3] == STATION_DELAY_PAGE) begin
      read_value[8:0] = delay[address[2:0]];
    end else begin
      case (address)
        CONTROL_ADDRESS: read_value[0] = enable;
        BLOCK_LENGTH_ADDRESS: read_value[15:0] = block_length;
        STATUS_ADDRESS: read_value = {dropped_count, 7'd0, framing_status, alignment_status};
        MBIST_ADDRESS: read_value[15:0] = {mbist_fail, 6'd0, mbist_busy, mbist_done};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (access & !write) begin
      read_data <= read_value;
    end
  end

endmodule
