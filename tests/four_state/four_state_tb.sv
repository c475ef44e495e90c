`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF_PERIOD = 6.25;
  localparam realtime RING_HALF_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int BLOCK_PERIOD = 256;
  localparam int RUN_CYCLES = 2000;
  localparam int MBIST_CYCLES = 4000;
  localparam int FRAME_WAIT_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] link_data;
  logic [7:0]  link_valid;
  logic [7:0]  link_start;
  logic [63:0] vis_data;
  logic [7:0]  vis_baseline;
  logic        vis_last;
  logic        vis_valid;
  logic        vis_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  correlator_core dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_start(link_start),
    .vis_data(vis_data),
    .vis_baseline(vis_baseline),
    .vis_last(vis_last),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // CLOCKS
  // The phases keep both reset edges away from every clock edge
  initial begin
    core_clk = 1'b0;
    #3.0;
    forever begin
      #CORE_HALF_PERIOD core_clk = !core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.0;
    forever begin
      #RING_HALF_PERIOD ring_clk = !ring_clk;
    end
  end

  // ERRORS
  int errors;
  int reset_errors;
  int core_checks;
  int ring_checks;

  // A function argument, because Icarus misjudges $isunknown of a bare concatenation
  function automatic bit unknown(input logic [71:0] value);
    return $isunknown(value);
  endfunction

  // Errors in reset and after it are counted apart, so that either kind is seen
  task automatic report(input bit in_reset, input string message);
    int count;

    if (in_reset) begin
      reset_errors++;
      count = reset_errors;
    end else begin
      errors++;
      count = errors;
    end
    if (count <= REPORT_LIMIT && in_reset) begin
      $display("FAIL %0t: %s (in reset)", $realtime, message);
    end else if (count <= REPORT_LIMIT) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // CORE OUTPUT CHECKS
  // Checking starts at the first core_clk edge after core_rst_n falls. In reset
  // the control outputs must be 0, and afterwards known on every edge.
  logic  core_watch;
  string core_outputs;

  always @(core_clk) begin
    if (core_watch) begin
      core_checks++;
      core_outputs = $sformatf("vis_valid=%b vis_last=%b mbist_done=%b mbist_fail=%b",
                               vis_valid, vis_last, mbist_done, mbist_fail);
      if (unknown({vis_valid, vis_last, mbist_done, mbist_fail})) begin
        report(!core_rst_n, {"unknown core control output: ", core_outputs});
      end else if (!core_rst_n && (vis_valid || vis_last || mbist_done || mbist_fail)) begin
        report(1'b1, {"core control output set: ", core_outputs});
      end
      if (vis_valid === 1'b1 && unknown({vis_baseline, vis_data})) begin
        report(!core_rst_n, $sformatf("unknown beat: vis_baseline=%h vis_data=%h", vis_baseline, vis_data));
      end
    end
  end

  // RING OUTPUT CHECKS
  logic ring_watch;

  always @(ring_clk) begin
    if (ring_watch) begin
      ring_checks++;
      if (unknown(ring_out_frame)) begin
        report(!ring_rst_n, "unknown ring_out_frame");
      end else if (!ring_out_frame && ring_out_data !== 8'h00) begin
        report(!ring_rst_n, $sformatf("ring_out_data=%h outside a frame", ring_out_data));
      end else if (ring_out_frame && unknown(ring_out_data)) begin
        report(!ring_rst_n, $sformatf("unknown ring_out_data=%h in a frame", ring_out_data));
      end else if (!ring_rst_n && ring_out_frame) begin
        report(1'b1, "ring_out_frame set");
      end
    end
  end

  // RETURNED FRAMES
  logic [7:0] returned [16];
  int         returned_length;
  int         frames_returned;
  int         receive_index;

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (receive_index < 16) begin
        returned[receive_index] = ring_out_data;
      end
      receive_index++;
    end else if (receive_index != 0) begin
      returned_length = receive_index;
      frames_returned++;
      receive_index = 0;
    end
  end

  // Byte 0 at [7:0]
  task automatic send_frame(input logic [55:0] frame);
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    int frames_before;
    logic [55:0] expected;

    frames_before = frames_returned;
    send_frame({value, 8'h00, 1'b1, address, 8'h00});
    for (int cycle = 0; cycle < FRAME_WAIT_CYCLES && frames_returned == frames_before; cycle++) begin
      @(posedge ring_clk);
    end

    expected = {value, 8'h01, 1'b1, address, 8'hFF};
    if (frames_returned == frames_before) begin
      report(1'b0, $sformatf("write of register %h: no frame returned", address));
    end else if (returned_length != 7) begin
      report(1'b0, $sformatf("write of register %h: returned frame has %0d bytes", address, returned_length));
    end else begin
      for (int index = 0; index < 7; index++) begin
        if (returned[index] !== expected[8*index +: 8]) begin
          report(1'b0, $sformatf("write of register %h: returned byte %0d is %h, expected %h",
                                 address, index, returned[index], expected[8*index +: 8]));
        end
      end
    end
  endtask

  // LINK STIMULUS
  // Known samples are sent only in the run. Outside it the link data stays unknown.
  logic link_running;
  int   link_cycle;

  always @(negedge core_clk) begin
    vis_ready = ($urandom % 4) != 0;
    if (link_running) begin
      link_data = {$urandom, $urandom};
      link_valid = 8'hFF;
      link_start = (link_cycle % BLOCK_PERIOD == 0) ? 8'hFF : 8'h00;
      link_cycle++;
    end else begin
      link_data = 'x;
      link_valid = $urandom;
      link_start = $urandom;
    end
  end

  // BEAT COUNT
  int beats;
  int blocks;

  always @(posedge core_clk) begin
    if (core_watch && vis_valid === 1'b1 && vis_ready === 1'b1) begin
      beats++;
      if (vis_last === 1'b1) begin
        blocks++;
      end
    end
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 2, " ns", 0);
    errors = 0;
    reset_errors = 0;
    core_checks = 0;
    ring_checks = 0;
    frames_returned = 0;
    receive_index = 0;
    returned_length = 0;
    beats = 0;
    blocks = 0;
    core_watch = 1'b0;
    ring_watch = 1'b0;
    link_running = 1'b0;
    link_cycle = 0;

    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    vis_ready = 1'b1;
    link_data = 'x;
    link_valid = 8'h00;
    link_start = 8'h00;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    mbist_start = 1'b0;

    // Both resets at the shortest length, from unknown register state
    #31.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        @(core_clk);
        core_watch = 1'b1;
      end
      begin
        @(ring_clk);
        ring_watch = 1'b1;
      end
      #RESET_LENGTH;
    join
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %0t", $realtime);

    repeat (4) @(posedge ring_clk);

    // Phase 1: enable over the ring with known link samples. The delays make the
    // first run read words that were never written in the macros.
    write_register(7'h08, 32'd300);
    write_register(7'h0F, 32'd500);
    link_running = 1'b1;
    write_register(7'h00, 32'd1);
    $display("enabled at %0t", $realtime);

    for (int cycle = 0; cycle < RUN_CYCLES && blocks == 0; cycle++) begin
      @(posedge core_clk);
    end
    if (blocks == 0) begin
      report(1'b0, $sformatf("no block left the output within %0d cycles", RUN_CYCLES));
    end
    repeat (50) @(posedge core_clk);
    $display("phase 1 done at %0t: %0d beats, %0d blocks", $realtime, beats, blocks);

    // Phase 2: disable, then MBIST
    write_register(7'h00, 32'd0);
    link_running = 1'b0;
    repeat (4) @(posedge core_clk);

    @(negedge core_clk);
    mbist_start = 1'b1;
    repeat (5) @(negedge core_clk);
    mbist_start = 1'b0;

    for (int cycle = 0; cycle < MBIST_CYCLES && mbist_done !== 1'b1; cycle++) begin
      @(posedge core_clk);
    end
    if (mbist_done !== 1'b1) begin
      report(1'b0, $sformatf("mbist_done not set within %0d cycles", MBIST_CYCLES));
    end else if (mbist_fail !== 1'b0) begin
      report(1'b0, "mbist_fail set with fault-free macros");
    end
    repeat (20) @(posedge core_clk);
    $display("phase 2 done at %0t: mbist_done=%b mbist_fail=%b", $realtime, mbist_done, mbist_fail);

    $display("checks: %0d core edges, %0d ring edges, %0d errors in reset, %0d errors after",
             core_checks, ring_checks, reset_errors, errors);
    if (errors == 0 && reset_errors == 0) begin
      $display("FOUR STATE BENCH PASS");
      $finish;
    end
    $fatal(1, "FOUR STATE BENCH FAIL");
  end

  // WATCHDOG
  initial begin
    #200us;
    $fatal(1, "watchdog expired");
  end

endmodule
