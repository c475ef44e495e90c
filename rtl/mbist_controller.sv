// March C- sequencer for the eight alignment SRAMs.
module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_async,
  input  logic       enable,
  output logic       busy,
  output logic       done,
  output logic [7:0] fail,
  output logic       fail_any,
  output logic       mbist_active,
  output logic       mbist_write,
  output logic       mbist_read,
  output logic [7:0] mbist_address,
  output logic       mbist_pattern,
  output logic       mbist_compare,
  output logic       mbist_expected,
  input  logic [7:0] mbist_mismatch
);

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_sync;
  logic       start_previous;
  logic       start_accepted;

  logic       sequencing;
  logic [2:0] element;
  logic       write_step;
  logic       two_steps;
  logic       descending;
  logic       address_complete;
  logic       last_address;
  logic       element_end;

  logic       sequencing_next;
  logic [2:0] element_next;
  logic       write_step_next;
  logic [7:0] address_next;

  logic       last_operation;
  logic [2:0] finish_delay;
  logic       finishing;
  logic       read_delayed;
  logic       pattern_delayed;

  // Write steps are w0 and the second step of elements 1 to 4.
  function automatic logic step_writes(input logic [2:0] number, input logic second);
    return (number == 3'd0) | second;
  endfunction

  // Written value, or the value expected by a read.
  function automatic logic step_pattern(input logic [2:0] number, input logic second);
    case (number)
      3'd1: return second;
      3'd2: return !second;
      3'd3: return second;
      3'd4: return !second;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic element_descends(input logic [2:0] number);
    return (number == 3'd3) | (number == 3'd4);
  endfunction

  // START DETECTION
  // The synchronizer resets high, so a pin that is already high when reset
  // ends does not start a run. Only a rising edge seen after reset does.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_async),
    .q     (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start_accepted = start_sync & !start_previous & !enable & !busy;

  // MARCH SEQUENCE
  assign two_steps = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = element_descends(element);
  assign address_complete = !two_steps | write_step;
  assign last_address = descending ? (mbist_address == 8'h00) : (mbist_address == 8'hFF);
  assign element_end = address_complete & last_address;

  always_comb begin
    sequencing_next = sequencing;
    element_next = element;
    write_step_next = write_step;
    address_next = mbist_address;
    if (start_accepted) begin
      sequencing_next = 1'b1;
      element_next = 3'd0;
      write_step_next = 1'b0;
      address_next = 8'h00;
    end else if (sequencing) begin
      if (two_steps && !write_step) begin
        write_step_next = 1'b1;
      end else if (element_end) begin
        write_step_next = 1'b0;
        element_next = element + 3'd1;
        address_next = element_descends(element + 3'd1) ? 8'hFF : 8'h00;
        sequencing_next = (element != LAST_ELEMENT);
      end else begin
        write_step_next = 1'b0;
        address_next = descending ? (mbist_address - 8'd1) : (mbist_address + 8'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      element <= 3'd0;
      write_step <= 1'b0;
      mbist_address <= 8'h00;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
      mbist_pattern <= 1'b0;
    end else begin
      sequencing <= sequencing_next;
      element <= element_next;
      write_step <= write_step_next;
      mbist_address <= address_next;
      mbist_write <= sequencing_next & step_writes(element_next, write_step_next);
      mbist_read <= sequencing_next & !step_writes(element_next, write_step_next);
      mbist_pattern <= step_pattern(element_next, write_step_next);
    end
  end

  // COMPARE TIMING
  // A read on the macro pins in cycle c is in the aligners' capture flops in
  // cycle c + 2, and its mismatch flag arrives in cycle c + 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      pattern_delayed <= 1'b0;
      mbist_compare <= 1'b0;
      mbist_expected <= 1'b0;
    end else begin
      read_delayed <= mbist_read;
      pattern_delayed <= mbist_pattern;
      mbist_compare <= read_delayed;
      mbist_expected <= pattern_delayed;
    end
  end

  // COMPLETION
  assign last_operation = sequencing & !sequencing_next;
  assign finishing = finish_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delay <= 3'b000;
    end else begin
      finish_delay <= {finish_delay[1:0], last_operation};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 8'h00;
      fail_any <= 1'b0;
    end else if (start_accepted) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 8'h00;
      fail_any <= 1'b0;
    end else if (busy) begin
      fail <= fail | mbist_mismatch;
      if (finishing) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail_any <= |(fail | mbist_mismatch);
      end
    end
  end

  assign mbist_active = busy;

endmodule
