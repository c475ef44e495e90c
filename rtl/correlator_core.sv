// Sixteen-input folded systolic cross-correlator core for one sub-band.
module correlator_core
  import correlator_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] link_data,
  input  logic [7:0]  link_valid,
  input  logic [7:0]  link_start,
  output logic [63:0] vis_data,
  output logic [7:0]  vis_baseline,
  output logic        vis_last,
  output logic        vis_valid,
  input  logic        vis_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int DUMP_WIDTH = 2 * ACC_WIDTH;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // REGISTER RING
  logic        ring_request;
  logic        ring_write;
  logic [6:0]  ring_address;
  logic [31:0] ring_write_data;
  logic        ring_done;
  logic        ring_aborted;
  logic [31:0] ring_read_data;
  logic        core_in_reset;
  logic        bank_access;
  logic        bank_write;
  logic [6:0]  bank_address;
  logic [31:0] bank_write_data;
  logic [31:0] bank_read_data;

  ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame),
    .request(ring_request),
    .write(ring_write),
    .address(ring_address),
    .write_data(ring_write_data),
    .done(ring_done),
    .aborted(ring_aborted),
    .read_data(ring_read_data),
    .core_in_reset(core_in_reset)
  );

  ring_bridge u_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_rst_raw_n(core_rst_n),
    .ring_rst_raw_n(ring_rst_n),
    .request(ring_request),
    .write(ring_write),
    .address(ring_address),
    .write_data(ring_write_data),
    .done(ring_done),
    .aborted(ring_aborted),
    .read_data(ring_read_data),
    .core_in_reset(core_in_reset),
    .bank_access(bank_access),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data)
  );

  // REGISTERS
  logic        enable;
  logic        run;
  logic        run_start;
  logic [15:0] block_length;
  logic [71:0] station_delay;
  logic [7:0]  alignment_error;
  logic        framing_error;
  logic        block_dropped;
  logic        mbist_busy;
  logic [7:0]  mbist_macro_fail;

  register_bank u_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .access(bank_access),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data),
    .enable(enable),
    .run(run),
    .run_start(run_start),
    .block_length(block_length),
    .station_delay(station_delay),
    .alignment_error(alignment_error),
    .framing_error(framing_error),
    .block_dropped(block_dropped),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_macro_fail)
  );

  // MEMORY BIST
  logic       mbist_active;
  logic       mbist_write;
  logic       mbist_read;
  logic [7:0] mbist_address;
  logic       mbist_pattern;
  logic       mbist_compare;
  logic       mbist_expected;
  logic [7:0] mbist_mismatch;

  mbist_controller u_mbist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start_async(mbist_start),
    .enable(enable),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_macro_fail),
    .fail_any(mbist_fail),
    .mbist_active(mbist_active),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_address(mbist_address),
    .mbist_pattern(mbist_pattern),
    .mbist_compare(mbist_compare),
    .mbist_expected(mbist_expected),
    .mbist_mismatch(mbist_mismatch)
  );

  // STATION ALIGNERS
  logic [63:0] aligned_data;
  logic [7:0]  aligned_valid;
  logic [7:0]  aligned_start;
  logic [7:0]  filled;

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    station_aligner u_aligner (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .link_data(link_data[8*s+7:8*s]),
      .link_valid(link_valid[s]),
      .link_start(link_start[s]),
      .run(run),
      .run_start(run_start),
      .delay(station_delay[9*s+8:9*s]),
      .aligned_data(aligned_data[8*s+7:8*s]),
      .aligned_valid(aligned_valid[s]),
      .aligned_start(aligned_start[s]),
      .filled(filled[s]),
      .mbist_active(mbist_active),
      .mbist_write(mbist_write),
      .mbist_read(mbist_read),
      .mbist_address(mbist_address),
      .mbist_pattern(mbist_pattern),
      .mbist_compare(mbist_compare),
      .mbist_expected(mbist_expected),
      .mbist_mismatch(mbist_mismatch[s])
    );
  end

  // FRAMER
  logic        collector_idle;
  logic [63:0] sample_data;
  logic [7:0]  sample_valid;
  logic        sample_last;
  logic        sample_keep;
  logic        block_kept;

  block_framer u_framer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .run(run),
    .run_start(run_start),
    .block_length(block_length),
    .aligned_data(aligned_data),
    .aligned_valid(aligned_valid),
    .aligned_start(aligned_start),
    .filled(filled),
    .collector_idle(collector_idle),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .sample_last(sample_last),
    .sample_keep(sample_keep),
    .block_kept(block_kept),
    .alignment_error(alignment_error),
    .framing_error(framing_error),
    .block_dropped(block_dropped)
  );

  // EDGE FEEDER
  logic [31:0] row_a_data;
  logic [7:0]  row_a_valid;
  logic [7:0]  row_a_last;
  logic [7:0]  row_a_keep;
  logic [31:0] row_b_data;
  logic [7:0]  row_b_valid;
  logic [7:0]  row_b_last;
  logic [7:0]  row_b_keep;
  logic [63:0] north_data;
  logic [15:0] north_valid;
  logic [31:0] south_data;
  logic [7:0]  south_valid;

  edge_feeder u_feeder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .sample_last(sample_last),
    .sample_keep(sample_keep),
    .row_a_data(row_a_data),
    .row_a_valid(row_a_valid),
    .row_a_last(row_a_last),
    .row_a_keep(row_a_keep),
    .row_b_data(row_b_data),
    .row_b_valid(row_b_valid),
    .row_b_last(row_b_last),
    .row_b_keep(row_b_keep),
    .north_data(north_data),
    .north_valid(north_valid),
    .south_data(south_data),
    .south_valid(south_valid)
  );

  // STRIPS
  // Column D streams run south from strip 0 and column U streams run north from
  // strip 3. The D outputs of strip 3 and the U outputs of strip 0 are left open.
  logic [63:0]             down_data [5];
  logic [15:0]             down_valid [5];
  logic [31:0]             up_data [5];
  logic [7:0]              up_valid [5];
  logic [7:0]              dump_shift;
  logic [16*ACC_WIDTH-1:0] dump_data;

  assign down_data[0] = north_data;
  assign down_valid[0] = north_valid;
  assign up_data[4] = south_data;
  assign up_valid[4] = south_valid;

  correlator_strip u_strip0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .strip_index(2'd0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0]),
    .row_a_data(row_a_data[7:0]),
    .row_a_valid(row_a_valid[1:0]),
    .row_a_last(row_a_last[1:0]),
    .row_a_keep(row_a_keep[1:0]),
    .row_b_data(row_b_data[7:0]),
    .row_b_valid(row_b_valid[1:0]),
    .row_b_last(row_b_last[1:0]),
    .row_b_keep(row_b_keep[1:0]),
    .down_in_data(down_data[0]),
    .down_in_valid(down_valid[0]),
    .down_out_data(down_data[1]),
    .down_out_valid(down_valid[1]),
    .up_in_data(up_data[1]),
    .up_in_valid(up_valid[1]),
    .up_out_data(up_data[0]),
    .up_out_valid(up_valid[0]),
    .dump_shift(dump_shift[1:0]),
    .dump_data(dump_data[2*DUMP_WIDTH-1:0])
  );

  correlator_strip u_strip1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .strip_index(2'd1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5]),
    .row_a_data(row_a_data[15:8]),
    .row_a_valid(row_a_valid[3:2]),
    .row_a_last(row_a_last[3:2]),
    .row_a_keep(row_a_keep[3:2]),
    .row_b_data(row_b_data[15:8]),
    .row_b_valid(row_b_valid[3:2]),
    .row_b_last(row_b_last[3:2]),
    .row_b_keep(row_b_keep[3:2]),
    .down_in_data(down_data[1]),
    .down_in_valid(down_valid[1]),
    .down_out_data(down_data[2]),
    .down_out_valid(down_valid[2]),
    .up_in_data(up_data[2]),
    .up_in_valid(up_valid[2]),
    .up_out_data(up_data[1]),
    .up_out_valid(up_valid[1]),
    .dump_shift(dump_shift[3:2]),
    .dump_data(dump_data[4*DUMP_WIDTH-1:2*DUMP_WIDTH])
  );

  correlator_strip u_strip2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .strip_index(2'd2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10]),
    .row_a_data(row_a_data[23:16]),
    .row_a_valid(row_a_valid[5:4]),
    .row_a_last(row_a_last[5:4]),
    .row_a_keep(row_a_keep[5:4]),
    .row_b_data(row_b_data[23:16]),
    .row_b_valid(row_b_valid[5:4]),
    .row_b_last(row_b_last[5:4]),
    .row_b_keep(row_b_keep[5:4]),
    .down_in_data(down_data[2]),
    .down_in_valid(down_valid[2]),
    .down_out_data(down_data[3]),
    .down_out_valid(down_valid[3]),
    .up_in_data(up_data[3]),
    .up_in_valid(up_valid[3]),
    .up_out_data(up_data[2]),
    .up_out_valid(up_valid[2]),
    .dump_shift(dump_shift[5:4]),
    .dump_data(dump_data[6*DUMP_WIDTH-1:4*DUMP_WIDTH])
  );

  correlator_strip u_strip3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .strip_index(2'd3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15]),
    .row_a_data(row_a_data[31:24]),
    .row_a_valid(row_a_valid[7:6]),
    .row_a_last(row_a_last[7:6]),
    .row_a_keep(row_a_keep[7:6]),
    .row_b_data(row_b_data[31:24]),
    .row_b_valid(row_b_valid[7:6]),
    .row_b_last(row_b_last[7:6]),
    .row_b_keep(row_b_keep[7:6]),
    .down_in_data(down_data[3]),
    .down_in_valid(down_valid[3]),
    .down_out_data(down_data[4]),
    .down_out_valid(down_valid[4]),
    .up_in_data(up_data[4]),
    .up_in_valid(up_valid[4]),
    .up_out_data(up_data[3]),
    .up_out_valid(up_valid[3]),
    .dump_shift(dump_shift[7:6]),
    .dump_data(dump_data[8*DUMP_WIDTH-1:6*DUMP_WIDTH])
  );

  // COLLECTOR
  visibility_collector u_collector (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .block_kept(block_kept),
    .idle(collector_idle),
    .dump_data(dump_data),
    .dump_shift(dump_shift),
    .vis_data(vis_data),
    .vis_baseline(vis_baseline),
    .vis_last(vis_last),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready)
  );

endmodule
