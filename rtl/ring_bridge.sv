// Four-phase handshake that carries one register access from ring_clk to core_clk.
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_raw_n,
  input  logic        ring_rst_raw_n,
  input  logic        request,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic        aborted,
  output logic [31:0] read_data,
  output logic        core_in_reset,
  output logic        bank_access,
  output logic        bank_write,
  output logic [6:0]  bank_address,
  output logic [31:0] bank_write_data,
  input  logic [31:0] bank_read_data
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_REQUEST
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_CAPTURE,
    CORE_ACKNOWLEDGE
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;
  logic        req;                 // own flop, so the synchronizer sees no decode glitch
  logic        ack;                 // own flop, likewise
  logic        ack_synced;
  logic        req_synced;
  logic        core_running;
  logic        ring_running;
  logic        raise_req;
  logic        held_write;
  logic [6:0]  held_address;
  logic [31:0] held_write_data;
  logic [31:0] held_read_data;

  // RING HALF

  // Every reset must stay low for at least 200 ns with both clocks running. This
  // synchronizer must see a core reset before the core half leaves it, or a request
  // left standing would be performed after the core reset ends.
  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_core_running_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_raw_n),
    .q(core_running)
  );

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack),
    .q(ack_synced)
  );

  assign core_in_reset = !core_running;

  // A new request waits until the previous acknowledge has fallen
  assign raise_req = ((ring_state == RING_IDLE) & request | (ring_state == RING_WAIT)) & !ack_synced;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      req <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      done <= 1'b0;
      aborted <= 1'b0;
      if (core_in_reset) begin
        ring_state <= RING_IDLE;
        req <= 1'b0;
        aborted <= (ring_state != RING_IDLE) | request;
      end else begin
        case (ring_state)
          RING_IDLE: begin
            if (raise_req) begin
              req <= 1'b1;
              ring_state <= RING_REQUEST;
            end else if (request) begin
              ring_state <= RING_WAIT;
            end
          end

          RING_WAIT: begin
            if (raise_req) begin
              req <= 1'b1;
              ring_state <= RING_REQUEST;
            end
          end

          RING_REQUEST: begin
            if (ack_synced) begin
              req <= 1'b0;
              done <= 1'b1;
              ring_state <= RING_IDLE;
            end
          end

          default: begin
            ring_state <= RING_IDLE;
          end
        endcase
      end
    end
  end

  // Held without reset, so that no reset changes them while the core half reads them
  always_ff @(posedge ring_clk) begin
    if (raise_req & !core_in_reset) begin
      held_write <= write;
      held_address <= address;
      held_write_data <= write_data;
    end
  end

  // Stable from the rise of ack until the next request is performed
  assign read_data = held_read_data;

  // CORE HALF

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(req),
    .q(req_synced)
  );

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_ring_running_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ring_rst_raw_n),
    .q(ring_running)
  );

  // The bank acts on the edge that ends its access cycle, so a reset taken on any
  // edge either lets that access happen whole or stops it before it starts.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      bank_access <= 1'b0;
      ack <= 1'b0;
    end else if (!ring_running) begin
      core_state <= CORE_IDLE;
      bank_access <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_synced) begin
            bank_access <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          bank_access <= 1'b0;
          core_state <= CORE_CAPTURE;
        end

        CORE_CAPTURE: begin
          ack <= 1'b1;
          core_state <= CORE_ACKNOWLEDGE;
        end

        CORE_ACKNOWLEDGE: begin
          if (!req_synced) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Bank inputs and read data without reset
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) & req_synced & ring_running) begin
      bank_write <= held_write;
      bank_address <= held_address;
      bank_write_data <= held_write_data;
    end

    if (core_state == CORE_CAPTURE) begin
      held_read_data <= bank_read_data;
    end
  end

endmodule
