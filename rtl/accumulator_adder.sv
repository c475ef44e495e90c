// Accumulator adder for a short signed addend, fast enough to close the loop in one cycle.
module accumulator_adder #(
  parameter int WIDTH = 23,
  parameter int ADDEND_WIDTH = 5
) (
  input  logic [WIDTH-1:0]        accumulator,
  input  logic [ADDEND_WIDTH-1:0] addend,         // signed
  output logic [WIDTH-1:0]        sum
);

  // The high bits can only stay, go up by one or go down by one, so all three are formed
  // from the accumulator beside the low add, whose carry and the addend sign then pick one
  // (carry-select). The increment and decrement carries use the two-level 4-bit block
  // look-ahead of the ALU adder reference (block generate and propagate section).
  localparam int HIGH_WIDTH = WIDTH - ADDEND_WIDTH;
  localparam int GROUP_WIDTH = 4;
  localparam int GROUPS = (HIGH_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic [ADDEND_WIDTH-1:0] low_propagate;
  logic [ADDEND_WIDTH-1:0] low_generate;
  logic [ADDEND_WIDTH:0]   low_carry;
  logic [HIGH_WIDTH-1:0]   high;
  logic [GROUPS-2:0]       group_ones;       // group propagate, increment
  logic [GROUPS-2:0]       group_zeros;      // group propagate, decrement
  logic [GROUPS-1:0]       ones_into_group;
  logic [GROUPS-1:0]       zeros_into_group;
  logic [HIGH_WIDTH-1:0]   ones_below;       // every lower high bit is 1
  logic [HIGH_WIDTH-1:0]   zeros_below;      // every lower high bit is 0
  logic                    increment;
  logic                    decrement;

  // LOW BITS
  assign low_propagate = accumulator[ADDEND_WIDTH-1:0] ^ addend;
  assign low_generate = accumulator[ADDEND_WIDTH-1:0] & addend;

  assign low_carry[0] = 1'b0;

  for (genvar i = 0; i < ADDEND_WIDTH; i++) begin : g_low
    assign low_carry[i+1] = low_generate[i] | (low_propagate[i] & low_carry[i]);
  end

  assign sum[ADDEND_WIDTH-1:0] = low_propagate ^ low_carry[ADDEND_WIDTH-1:0];

  // HIGH BIT LOOK-AHEAD
  assign high = accumulator[WIDTH-1:ADDEND_WIDTH];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int BASE = group * GROUP_WIDTH;
    localparam int SIZE = (HIGH_WIDTH - BASE < GROUP_WIDTH) ? HIGH_WIDTH - BASE : GROUP_WIDTH;

    // group propagate
    if (group < GROUPS - 1) begin : g_propagate
      assign group_ones[group] = &high[BASE +: GROUP_WIDTH];
      assign group_zeros[group] = ~|high[BASE +: GROUP_WIDTH];
    end

    // carry into the group
    if (group == 0) begin : g_first
      assign ones_into_group[group] = 1'b1;
      assign zeros_into_group[group] = 1'b1;
    end else begin : g_next
      assign ones_into_group[group] = &group_ones[group-1:0];
      assign zeros_into_group[group] = &group_zeros[group-1:0];
    end

    // carry into each bit
    for (genvar position = 0; position < SIZE; position++) begin : g_bit
      if (position == 0) begin : g_first
        assign ones_below[BASE] = ones_into_group[group];
        assign zeros_below[BASE] = zeros_into_group[group];
      end else begin : g_next
        assign ones_below[BASE+position] = ones_into_group[group] & (&high[BASE +: position]);
        assign zeros_below[BASE+position] = zeros_into_group[group] & ~|high[BASE +: position];
      end
    end
  end

  // HIGH BIT SELECT
  assign increment = low_carry[ADDEND_WIDTH] & ~addend[ADDEND_WIDTH-1];
  assign decrement = ~low_carry[ADDEND_WIDTH] & addend[ADDEND_WIDTH-1];

  for (genvar i = 0; i < HIGH_WIDTH; i++) begin : g_high
    assign sum[ADDEND_WIDTH+i] = high[i] ^ ((increment & ones_below[i]) | (decrement & zeros_below[i]));
  end

endmodule
