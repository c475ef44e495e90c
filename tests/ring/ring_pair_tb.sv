// Two register ring nodes in series, each with its own bridge and register bank.
module ring_pair_tb;

  localparam int NODES = 2;
  localparam real RING_HALF_PERIOD = 20.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int RESPONSE_TIMEOUT = 60;   // ring cycles

  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] BLOCK_LENGTH = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] MBIST = 7'h03;
  localparam logic [6:0] STATION_DELAY = 7'h08;
  localparam logic [6:0] UNMAPPED = 7'h05;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_CORE_IN_RESET = 8'h02;

  typedef struct packed {
    logic [7:0]  length;
    logic [63:0] bytes;     // byte n at [8n+7:8n]
  } frame_t;

  // CLOCKS AND RESETS
  logic             ring_clk = 1'b0;
  logic [NODES-1:0] core_clk = '0;
  logic [NODES-1:0] ring_rst_n = '0;
  logic [NODES-1:0] core_rst_n = '0;

  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  always #6.25 core_clk[0] = ~core_clk[0];
  always #6.1 core_clk[1] = ~core_clk[1];

  // RING
  logic [7:0] master_data = 8'h00;
  logic       master_frame = 1'b0;
  logic [7:0] link_data [NODES+1];
  logic       link_frame [NODES+1];

  assign link_data[0] = master_data;
  assign link_frame[0] = master_frame;

  // EVENT INPUTS AND BANK OBSERVATION
  logic [7:0]  alignment_error [NODES];
  logic        framing_error [NODES];
  logic        block_dropped [NODES];
  logic        mbist_busy [NODES];
  logic        mbist_done [NODES];
  logic [7:0]  mbist_fail [NODES];
  logic        clear_event_armed [NODES];
  logic        bank_access [NODES];
  logic        bank_write [NODES];
  logic [6:0]  bank_address [NODES];
  logic [31:0] bank_write_data [NODES];
  logic        enable [NODES];
  logic        run [NODES];
  logic        run_start [NODES];
  logic [15:0] block_length [NODES];
  logic [71:0] station_delay [NODES];

  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic        ring_reset_n;
    logic        core_reset_n;
    logic        request;
    logic        write;
    logic [6:0]  address;
    logic [31:0] write_data;
    logic        done;
    logic        aborted;
    logic [31:0] read_data;
    logic        core_in_reset;
    logic [31:0] bank_read_data;
    logic        clear_event;

    reset_sync u_ring_reset (
      .clk(ring_clk),
      .rst_n(ring_rst_n[n]),
      .test_mode(1'b0),
      .rst_n_out(ring_reset_n)
    );

    reset_sync u_core_reset (
      .clk(core_clk[n]),
      .rst_n(core_rst_n[n]),
      .test_mode(1'b0),
      .rst_n_out(core_reset_n)
    );

    ring_node u_node (
      .clk(ring_clk),
      .rst_n(ring_reset_n),
      .in_data(link_data[n]),
      .in_frame(link_frame[n]),
      .out_data(link_data[n+1]),
      .out_frame(link_frame[n+1]),
      .request(request),
      .write(write),
      .address(address),
      .write_data(write_data),
      .done(done),
      .aborted(aborted),
      .read_data(read_data),
      .core_in_reset(core_in_reset)
    );

    ring_bridge u_bridge (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_reset_n),
      .core_clk(core_clk[n]),
      .core_rst_n(core_reset_n),
      .core_rst_raw_n(core_rst_n[n]),
      .ring_rst_raw_n(ring_rst_n[n]),
      .request(request),
      .write(write),
      .address(address),
      .write_data(write_data),
      .done(done),
      .aborted(aborted),
      .read_data(read_data),
      .core_in_reset(core_in_reset),
      .bank_access(bank_access[n]),
      .bank_write(bank_write[n]),
      .bank_address(bank_address[n]),
      .bank_write_data(bank_write_data[n]),
      .bank_read_data(bank_read_data)
    );

    // Events that land exactly in the cycle of a bank access
    assign clear_event = clear_event_armed[n] & bank_access[n];

    register_bank u_registers (
      .clk(core_clk[n]),
      .rst_n(core_reset_n),
      .access(bank_access[n]),
      .write(bank_write[n]),
      .address(bank_address[n]),
      .write_data(bank_write_data[n]),
      .read_data(bank_read_data),
      .enable(enable[n]),
      .run(run[n]),
      .run_start(run_start[n]),
      .block_length(block_length[n]),
      .station_delay(station_delay[n]),
      .alignment_error(alignment_error[n]),
      .framing_error(framing_error[n] | clear_event),
      .block_dropped(block_dropped[n] | clear_event),
      .mbist_busy(mbist_busy[n]),
      .mbist_done(mbist_done[n]),
      .mbist_fail(mbist_fail[n])
    );
  end

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // Every node output carries zero between frames
  always @(posedge ring_clk) begin
    for (int n = 1; n <= NODES; n++) begin
      if (!link_frame[n] && link_data[n] != 8'h00) begin
        errors++;
        $display("ERROR %0t: node %0d data %02h outside a frame", $realtime, n - 1, link_data[n]);
      end
    end
  end

  // BANK ACCESS LOG
  int      access_count [NODES];
  realtime last_access_time [NODES];

  for (genvar n = 0; n < NODES; n++) begin : g_access_log
    initial begin
      access_count[n] = 0;
      last_access_time[n] = 0.0;
    end

    always @(posedge core_clk[n]) begin
      if (bank_access[n]) begin
        access_count[n]++;
        last_access_time[n] = $realtime;
      end
    end
  end

  int run_start_count = 0;
  int abort_count = 0;

  always @(posedge ring_clk) begin
    if (g_node[1].aborted) begin
      abort_count++;
    end
  end

  always @(posedge core_clk[0]) begin
    if (run_start[0]) begin
      run_start_count++;
    end
  end

  // FRAME MONITORS
  // Frames at the end of the ring, and frames leaving node 0
  frame_t received [$];
  frame_t between [$];
  frame_t collecting [NODES+1];

  initial begin
    for (int n = 0; n <= NODES; n++) begin
      collecting[n] = '0;
    end
  end

  always @(posedge ring_clk) begin
    for (int n = 1; n <= NODES; n++) begin
      if (link_frame[n]) begin
        if (collecting[n].length < 8) begin
          collecting[n].bytes[8*collecting[n].length +: 8] = link_data[n];
        end
        collecting[n].length++;
      end else if (!link_frame[n] && collecting[n].length != 0) begin
        if (n == NODES) begin
          received.push_back(collecting[n]);
        end else begin
          between.push_back(collecting[n]);
        end
        collecting[n] = '0;
      end
    end
  end

  // MASTER
  function automatic logic [63:0] frame_bytes(input logic [7:0] hop, input logic write,
                                              input logic [6:0] address, input logic [7:0] status,
                                              input logic [31:0] data);
    return {8'h00, data, status, write, address, hop};
  endfunction

  task automatic send(input logic [63:0] bytes, input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      master_frame = 1'b1;
      master_data = bytes[8*(i%8) +: 8];
    end
    @(negedge ring_clk);
    master_frame = 1'b0;
    master_data = 8'h00;
  endtask

  task automatic wait_frame(input int cycles, output bit found, output frame_t frame);
    found = 1'b0;
    frame = '0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge ring_clk);
      if (received.size() != 0) begin
        frame = received.pop_front();
        found = 1'b1;
        break;
      end
    end
  endtask

  task automatic expect_silence(input int cycles, input string what);
    bit     found;
    frame_t frame;
    wait_frame(cycles, found, frame);
    check(!found, $sformatf("%s: unexpected frame of %0d bytes %h", what, frame.length, frame.bytes));
  endtask

  // One complete access to node `node`, returning the response's status and data
  task automatic access(input int node, input logic write, input logic [6:0] address,
                        input logic [31:0] data, output logic [7:0] status,
                        output logic [31:0] response_data);
    bit         found;
    frame_t     frame;
    logic [7:0] hop_expected;
    send(frame_bytes(8'(node), write, address, 8'h00, data), 7);
    wait_frame(RESPONSE_TIMEOUT, found, frame);
    hop_expected = 8'hFF - 8'(NODES - 1 - node);
    status = frame.bytes[23:16];
    response_data = frame.bytes[55:24];
    check(found, $sformatf("node %0d address %02h: no response", node, address));
    if (found) begin
      check(frame.length == 8'd7, $sformatf("node %0d: response of %0d bytes", node, frame.length));
      check(frame.bytes[7:0] == hop_expected,
            $sformatf("node %0d: response hop %02h, expected %02h", node, frame.bytes[7:0], hop_expected));
      check(frame.bytes[15:8] == {write, address},
            $sformatf("node %0d: response command %02h", node, frame.bytes[15:8]));
    end else begin
      status = 8'h00;
    end
  endtask

  task automatic write_register(input int node, input logic [6:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] response_data;
    access(node, 1'b1, address, data, status, response_data);
    check(status == STATUS_DONE, $sformatf("write node %0d address %02h: status %02h", node, address, status));
    check(response_data == data, $sformatf("write node %0d: data bytes changed to %h", node, response_data));
  endtask

  task automatic expect_register(input int node, input logic [6:0] address, input logic [31:0] expected);
    logic [7:0]  status;
    logic [31:0] response_data;
    access(node, 1'b0, address, 32'h5A5A_5A5A, status, response_data);
    check(status == STATUS_DONE, $sformatf("read node %0d address %02h: status %02h", node, address, status));
    check(response_data == expected,
          $sformatf("read node %0d address %02h: %h, expected %h", node, address, response_data, expected));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Reset pulses of the minimum length
  task automatic pulse_core_reset(input int node);
    core_rst_n[node] = 1'b0;
    #(RESET_LENGTH);
    core_rst_n[node] = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int node);
    ring_rst_n[node] = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n[node] = 1'b1;
  endtask

  // TESTS
  task automatic test_addressing();
    logic [7:0]  status;
    logic [31:0] response_data;
    bit          found;
    frame_t      frame;

    $display("TEST addressing");
    expect_register(0, BLOCK_LENGTH, 32'd256);
    expect_register(1, BLOCK_LENGTH, 32'd256);

    write_register(1, BLOCK_LENGTH, 32'd1000);
    check(block_length[1] == 16'd1000, "node 1 BLOCK_LENGTH not written");
    check(block_length[0] == 16'd256, "write to node 1 changed node 0");
    expect_register(0, BLOCK_LENGTH, 32'd256);
    expect_register(1, BLOCK_LENGTH, 32'd1000);

    write_register(0, STATION_DELAY + 7'd3, 32'd123);
    check(station_delay[0][35:27] == 9'd123, "node 0 STATION_DELAY[3] not written");
    check(station_delay[1] == 72'd0, "write to node 0 changed node 1");
    expect_register(0, STATION_DELAY + 7'd3, 32'd123);
    expect_register(1, STATION_DELAY + 7'd3, 32'd0);

    // Hop counts beyond this pair pass through with both decrements
    send(frame_bytes(8'd5, 1'b1, CONTROL, 8'h3C, 32'h0000_0001), 7);
    wait_frame(RESPONSE_TIMEOUT, found, frame);
    check(found && frame.length == 8'd7, "frame for a later node not forwarded");
    check(frame.bytes == frame_bytes(8'd3, 1'b1, CONTROL, 8'h3C, 32'h0000_0001),
          $sformatf("frame for a later node changed to %h", frame.bytes));
    check(!enable[0] && !enable[1], "frame for a later node was performed");

    // Taken frames keep hop 0xFF at the taking node
    send(frame_bytes(8'd0, 1'b0, UNMAPPED, 8'h77, 32'h1234_5678), 7);
    wait_frame(RESPONSE_TIMEOUT, found, frame);
    check(found && frame.bytes == frame_bytes(8'hFE, 1'b0, UNMAPPED, STATUS_DONE, 32'd0),
          $sformatf("unmapped read response %h", frame.bytes));
    write_register(0, UNMAPPED, 32'hFFFF_FFFF);
    expect_register(0, UNMAPPED, 32'd0);
    access(1, 1'b0, MBIST, 32'd0, status, response_data);
    check(status == STATUS_DONE && response_data == 32'd0, "node 1 MBIST read");
  endtask

  task automatic test_registers();
    $display("TEST registers");

    write_register(0, BLOCK_LENGTH, 32'd100);
    expect_register(0, BLOCK_LENGTH, 32'd256);
    write_register(0, BLOCK_LENGTH, 32'd40000);
    expect_register(0, BLOCK_LENGTH, 32'd32768);
    write_register(0, STATION_DELAY, 32'd600);
    expect_register(0, STATION_DELAY, 32'd500);
    write_register(0, BLOCK_LENGTH, 32'h0001_0100);
    expect_register(0, BLOCK_LENGTH, 32'd32768);
    write_register(0, BLOCK_LENGTH, 32'd1234);
    expect_register(0, BLOCK_LENGTH, 32'd1234);
    write_register(0, BLOCK_LENGTH, 32'd40000);
    write_register(0, STATION_DELAY + 7'd7, 32'd500);
    expect_register(0, STATION_DELAY + 7'd7, 32'd500);

    // Enable, and a second enable write that changes nothing
    write_register(0, CONTROL, 32'd1);
    wait_ring(2);
    check(run[0] && run_start_count == 1, $sformatf("run %0b after enable, %0d starts", run[0], run_start_count));
    write_register(0, CONTROL, 32'd1);
    wait_ring(2);
    check(run_start_count == 1, "second enable write restarted the run");

    // MBIST holds run low and reads back
    mbist_busy[0] = 1'b1;
    wait_ring(2);
    check(!run[0], "run stays high during MBIST");
    expect_register(0, MBIST, 32'h0000_0002);
    mbist_busy[0] = 1'b0;
    mbist_done[0] = 1'b1;
    mbist_fail[0] = 8'hA5;
    wait_ring(2);
    check(run[0] && run_start_count == 2, "run does not restart after MBIST");
    expect_register(0, MBIST, 32'h0000_A501);
    write_register(0, CONTROL, 32'd0);
    wait_ring(2);
    check(!run[0], "run stays high after disable");

    // Sticky status, a clear that meets new events, and the saturating count
    @(negedge core_clk[0]);
    alignment_error[0] = 8'h24;
    block_dropped[0] = 1'b1;
    @(negedge core_clk[0]);
    alignment_error[0] = 8'h00;
    @(negedge core_clk[0]);
    block_dropped[0] = 1'b0;
    expect_register(0, STATUS, 32'h0002_0024);
    clear_event_armed[0] = 1'b1;
    write_register(0, STATUS, 32'd0);
    clear_event_armed[0] = 1'b0;
    expect_register(0, STATUS, 32'h0001_0100);
    write_register(0, STATUS, 32'd0);
    expect_register(0, STATUS, 32'h0000_0000);
    @(negedge core_clk[0]);
    block_dropped[0] = 1'b1;
    repeat (70000) @(negedge core_clk[0]);
    block_dropped[0] = 1'b0;
    expect_register(0, STATUS, 32'hFFFF_0000);
    write_register(0, STATUS, 32'd0);
  endtask

  task automatic test_malformed();
    logic [63:0] bytes;
    int          count;

    $display("TEST malformed frames");
    bytes = frame_bytes(8'd0, 1'b1, BLOCK_LENGTH, 8'h00, 32'd2000);
    count = access_count[0];

    // Short, long and single-byte frames for node 0
    send(bytes, 5);
    expect_silence(RESPONSE_TIMEOUT, "short frame for node 0");
    send(bytes, 8);
    expect_silence(RESPONSE_TIMEOUT, "long frame for node 0");
    send(bytes, 1);
    expect_silence(RESPONSE_TIMEOUT, "one-byte frame for node 0");
    check(access_count[0] == count, "malformed frame reached the node 0 bank");
    expect_register(0, BLOCK_LENGTH, 32'd32768);

    // Node 0 cuts a long passing frame to one byte, which node 1 drops
    bytes = frame_bytes(8'd1, 1'b1, BLOCK_LENGTH, 8'h00, 32'd2000);
    count = access_count[1];
    between.delete();
    send(bytes, 6);
    expect_silence(RESPONSE_TIMEOUT, "short frame for node 1");
    check(between.size() == 0, "node 0 forwarded a short frame");
    send(bytes, 8);
    expect_silence(RESPONSE_TIMEOUT, "long frame for node 1");
    check(between.size() == 1 && between[0].length == 8'd1,
          $sformatf("node 0 sent %0d frames for a long frame", between.size()));
    check(access_count[1] == count, "malformed frame reached the node 1 bank");
    expect_register(1, BLOCK_LENGTH, 32'd1000);
  endtask

  task automatic test_busy();
    bit     found;
    frame_t frame;
    int     count;

    $display("TEST frames while busy");
    count = access_count[0];

    // A write that follows a read one cycle after its end is dropped
    fork
      send(frame_bytes(8'd0, 1'b0, BLOCK_LENGTH, 8'h00, 32'd0), 7);
      begin
        wait_ring(8);
        send(frame_bytes(8'd0, 1'b1, BLOCK_LENGTH, 8'h00, 32'd999), 7);
      end
    join
    wait_frame(RESPONSE_TIMEOUT, found, frame);
    check(found && frame.bytes[23:16] == STATUS_DONE && frame.bytes[55:24] == 32'd32768,
          "read before the dropped write");
    expect_silence(RESPONSE_TIMEOUT, "frame sent while node 0 was busy");
    check(access_count[0] == count + 1, "frame sent while busy reached the bank");
    expect_register(0, BLOCK_LENGTH, 32'd32768);

    // A frame that starts while node 0 forwards is dropped too
    fork
      send(frame_bytes(8'd1, 1'b0, BLOCK_LENGTH, 8'h00, 32'd0), 7);
      begin
        wait_ring(10);
        send(frame_bytes(8'd1, 1'b1, BLOCK_LENGTH, 8'h00, 32'd999), 7);
      end
    join
    wait_frame(RESPONSE_TIMEOUT, found, frame);
    check(found && frame.bytes[55:24] == 32'd1000, "read of node 1 before the dropped write");
    expect_silence(RESPONSE_TIMEOUT, "frame sent while node 0 forwarded");
    expect_register(1, BLOCK_LENGTH, 32'd1000);
  endtask

  task automatic test_core_reset_held();
    logic [7:0]  status;
    logic [31:0] response_data;
    int          count;

    $display("TEST core reset held on node 1");
    core_rst_n[1] = 1'b0;
    wait_ring(4);
    count = access_count[1];
    access(1, 1'b1, BLOCK_LENGTH, 32'h0000_0777, status, response_data);
    check(status == STATUS_CORE_IN_RESET, $sformatf("write during core reset: status %02h", status));
    check(response_data == 32'h0000_0777, "write during core reset: data bytes changed");
    access(1, 1'b0, BLOCK_LENGTH, 32'hDEAD_BEEF, status, response_data);
    check(status == STATUS_CORE_IN_RESET, $sformatf("read during core reset: status %02h", status));
    check(response_data == 32'hDEAD_BEEF, "read during core reset: data bytes changed");

    // Node 0 keeps working
    write_register(0, BLOCK_LENGTH, 32'd4096);
    expect_register(0, BLOCK_LENGTH, 32'd4096);

    // An access whose first byte comes in the cycle the core reset ends
    fork
      begin
        @(posedge link_frame[1]);
        core_rst_n[1] = 1'b1;
      end
      write_register(1, STATION_DELAY + 7'd1, 32'd77);
    join
    check(access_count[1] == count + 1, "core reset: transfer count");
    expect_register(1, STATION_DELAY + 7'd1, 32'd77);
    expect_register(1, BLOCK_LENGTH, 32'd256);
  endtask

  // Core reset of node 1 at every point of a write transfer
  task automatic test_core_reset_sweep();
    logic [7:0]  status;
    logic [31:0] response_data;
    int          count;
    int          performed = 0;
    int          refused = 0;
    realtime     released;
    int          aborts;

    $display("TEST core reset during a transfer");
    aborts = abort_count;
    for (int step = 0; step < 100; step++) begin
      count = access_count[1];
      fork
        access(1, 1'b1, BLOCK_LENGTH, 32'd300 + 32'(step), status, response_data);
        begin
          @(negedge link_frame[1]);
          #(3.1 * step + 0.1);
          pulse_core_reset(1);
          released = $realtime;
        end
      join
      check(status == STATUS_DONE || status == STATUS_CORE_IN_RESET,
            $sformatf("step %0d: status %02h", step, status));
      check(access_count[1] - count <= 1, $sformatf("step %0d: %0d transfers", step, access_count[1] - count));
      if (status == STATUS_DONE) begin
        performed++;
        check(access_count[1] == count + 1, $sformatf("step %0d: done without a transfer", step));
      end else begin
        refused++;
      end

      // Nothing is replayed after the release
      wait_ring(20);
      check(access_count[1] == count || last_access_time[1] < released,
            $sformatf("step %0d: transfer after the core reset ended", step));
      expect_register(1, BLOCK_LENGTH, 32'd256);
    end
    $display("  %0d done, %0d core in reset, %0d of them aborted in the bridge", performed, refused,
             abort_count - aborts);
    check(performed > 0 && abort_count > aborts, "sweep did not reach both outcomes");
  endtask

  // Ring reset of node 1 at every point of a write transfer
  task automatic test_ring_reset_sweep();
    int          count;
    int          whole = 0;
    int          none = 0;
    logic [8:0]  previous_value;
    logic [8:0]  value;
    realtime     asserted;

    $display("TEST ring reset during a transfer");
    for (int step = 0; step < 100; step++) begin
      count = access_count[1];
      previous_value = station_delay[1][8:0];
      value = 9'd100 + 9'(step);
      fork
        send(frame_bytes(8'd1, 1'b1, STATION_DELAY, 8'h00, 32'(value)), 7);
        begin
          @(negedge link_frame[1]);
          #(3.1 * step + 0.1);
          asserted = $realtime;
          pulse_ring_reset(1);
        end
      join

      // The first cycle in which node 1 is out of reset is two edges later
      @(posedge ring_clk);
      @(posedge ring_clk);
      received.delete();
      check(access_count[1] - count <= 1, $sformatf("step %0d: %0d transfers", step, access_count[1] - count));
      check(access_count[1] == count || last_access_time[1] < asserted + 40.0,
            $sformatf("step %0d: transfer long after the ring reset", step));
      if (access_count[1] == count + 1) begin
        whole++;
        check(station_delay[1][8:0] == value, $sformatf("step %0d: transfer without the write", step));
      end else begin
        none++;
        check(station_delay[1][8:0] == previous_value, $sformatf("step %0d: write without a transfer", step));
      end
      expect_register(1, STATION_DELAY, 32'(station_delay[1][8:0]));
    end
    $display("  %0d performed, %0d not performed", whole, none);
    check(whole > 0 && none > 0, "sweep did not reach both outcomes");
  endtask

  task automatic test_ring_reset_edge();
    logic [63:0] bytes;

    $display("TEST access at the end of a ring reset");
    bytes = frame_bytes(8'd0, 1'b1, STATION_DELAY + 7'd2, 8'h00, 32'd222);

    // A frame one cycle too early loses its first byte and is dropped
    @(negedge ring_clk);
    ring_rst_n[0] = 1'b0;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n[0] = 1'b1;
    send(bytes, 7);
    expect_silence(RESPONSE_TIMEOUT, "frame one cycle after the ring reset pin");
    check(station_delay[0][26:18] == 9'd0, "frame one cycle after the ring reset pin was performed");

    @(negedge ring_clk);
    ring_rst_n[0] = 1'b0;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n[0] = 1'b1;
    @(negedge ring_clk);
    write_register(0, STATION_DELAY + 7'd2, 32'd222);
    expect_register(0, STATION_DELAY + 7'd2, 32'd222);
  endtask

  task automatic test_both_resets();
    int count;

    $display("TEST both resets of node 1");
    count = access_count[1];
    fork
      send(frame_bytes(8'd1, 1'b1, BLOCK_LENGTH, 8'h00, 32'd5000), 7);
      begin
        @(negedge link_frame[1]);
        wait_ring(1);
        fork
          pulse_ring_reset(1);
          pulse_core_reset(1);
        join
      end
    join
    wait_ring(40);
    received.delete();
    check(access_count[1] - count <= 1, "both resets: more than one transfer");
    write_register(1, BLOCK_LENGTH, 32'd6000);
    expect_register(1, BLOCK_LENGTH, 32'd6000);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int n = 0; n < NODES; n++) begin
      alignment_error[n] = 8'h00;
      framing_error[n] = 1'b0;
      block_dropped[n] = 1'b0;
      mbist_busy[n] = 1'b0;
      mbist_done[n] = 1'b0;
      mbist_fail[n] = 8'h00;
      clear_event_armed[n] = 1'b0;
    end

    #(RESET_LENGTH);
    ring_rst_n = '1;
    core_rst_n = '1;
    wait_ring(4);

    test_addressing();
    test_registers();
    test_malformed();
    test_busy();
    test_core_reset_held();
    test_core_reset_sweep();
    test_ring_reset_sweep();
    test_ring_reset_edge();
    test_both_resets();

    wait_ring(10);
    if (errors == 0) begin
      $display("RING PAIR PASS");
      $finish;
    end else begin
      $display("RING PAIR FAIL (%0d errors)", errors);
      $fatal(1, "ring pair test failed");
    end
  end

  // WATCHDOG
  initial begin
    #(3_000_000.0);
    $fatal(1, "watchdog expired");
  end

endmodule
