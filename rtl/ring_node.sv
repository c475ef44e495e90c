// Register ring node that takes the frames addressed to it by hop count.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic        request,
  output logic        write,
  output logic [6:0]  address,
  output logic [31:0] write_data,
  input  logic        done,
  input  logic        aborted,
  input  logic [31:0] read_data,
  input  logic        core_in_reset
);

  localparam logic [2:0] LAST_BYTE = 3'd6;
  localparam logic [2:0] END_OF_FRAME = 3'd7;
  localparam logic [7:0] HOP_TAKEN = 8'hFF;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_CORE_IN_RESET = 8'h02;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    CHECK,
    ACCESS,
    SEND
  } node_state_t;

  node_state_t state;
  logic [2:0]  byte_index;
  logic        frame_previous;
  logic        passing;             // frame not addressed here
  logic [7:0]  hop;
  logic [7:0]  command;
  logic [7:0]  status;
  logic [31:0] payload;
  logic        frame_start;
  logic        capture_byte;
  logic        overlong;
  logic [7:0]  send_byte;

  // FRAME EDGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_previous <= 1'b0;
    end else begin
      frame_previous <= in_frame;
    end
  end

  // Only a rising frame signal in IDLE opens a frame. The rest of a frame that began
  // while the node was busy is then ignored, and the tail of a frame cut by a reset
  // is taken as a short frame and dropped.
  assign frame_start = in_frame & !frame_previous;

  assign capture_byte = (state == IDLE) ? frame_start : (state == RECEIVE) & in_frame;

  // A passed frame is sent on before its end is seen. An eighth byte then cuts the
  // copy to one byte, which every later node drops as a short frame.
  assign overlong = passing & (byte_index == 3'd1) & in_frame;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      byte_index <= 3'd0;
      passing <= 1'b0;
      request <= 1'b0;
      out_frame <= 1'b0;
      out_data <= 8'h00;
    end else begin
      request <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_start) begin
            byte_index <= 3'd1;
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (!in_frame) begin
            byte_index <= 3'd0;
            state <= IDLE;
          end else if (byte_index != LAST_BYTE) begin
            byte_index <= byte_index + 3'd1;
          end else if (hop != 8'h00) begin
            passing <= 1'b1;
            out_frame <= 1'b1;
            out_data <= hop - 8'h01;
            byte_index <= 3'd1;
            state <= SEND;
          end else begin
            state <= CHECK;
          end
        end

        // Addressed frames wait one cycle to see that the frame has ended
        CHECK: begin
          if (in_frame) begin
            byte_index <= 3'd0;
            state <= IDLE;
          end else if (core_in_reset) begin
            passing <= 1'b0;
            out_frame <= 1'b1;
            out_data <= HOP_TAKEN;
            byte_index <= 3'd1;
            state <= SEND;
          end else begin
            request <= 1'b1;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (done | aborted) begin
            passing <= 1'b0;
            out_frame <= 1'b1;
            out_data <= HOP_TAKEN;
            byte_index <= 3'd1;
            state <= SEND;
          end
        end

        SEND: begin
          if (overlong | (byte_index == END_OF_FRAME)) begin
            out_frame <= 1'b0;
            out_data <= 8'h00;
            byte_index <= 3'd0;
            state <= IDLE;
          end else begin
            out_data <= send_byte;
            byte_index <= byte_index + 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME STORE
  always_ff @(posedge clk) begin
    if (capture_byte) begin
      case (byte_index)
        3'd0: hop <= in_data;
        3'd1: command <= in_data;
        3'd2: status <= in_data;
        3'd3: payload[7:0] <= in_data;
        3'd4: payload[15:8] <= in_data;
        3'd5: payload[23:16] <= in_data;
        default: payload[31:24] <= in_data;
      endcase
    end

    if ((state == CHECK) & !in_frame & core_in_reset) begin
      status <= STATUS_CORE_IN_RESET;
    end

    if ((state == ACCESS) & aborted) begin
      status <= STATUS_CORE_IN_RESET;
    end else if ((state == ACCESS) & done) begin
      status <= STATUS_DONE;
      if (!command[7]) begin
        payload <= read_data;
      end
    end
  end

  // SEND SELECT
  always_comb begin
    case (byte_index)
      3'd1: send_byte = command;
      3'd2: send_byte = status;
      3'd3: send_byte = payload[7:0];
      3'd4: send_byte = payload[15:8];
      3'd5: send_byte = payload[23:16];
      default: send_byte = payload[31:24];
    endcase
  end

  // ACCESS REQUEST
  assign write = command[7];
  assign address = command[6:0];
  assign write_data = payload;

endmodule
