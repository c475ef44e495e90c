// Alignment SRAM of one station, with the MBIST port selection.
module alignment_ram (
  input  logic        clk,
  input  logic        mbist_active,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_address,
  input  logic [31:0] mbist_data,
  output logic [31:0] dout0,
  output logic [31:0] dout1
);

  logic        port0_select;
  logic        port0_write;
  logic [7:0]  port0_address;
  logic [31:0] port0_data;
  logic        port1_select;
  logic [7:0]  port1_address;

  // PORT 0
  assign port0_select = mbist_active ? (mbist_write | mbist_read) : write_enable;
  assign port0_write = mbist_active ? mbist_write : write_enable;
  assign port0_address = mbist_active ? mbist_address : write_address;
  assign port0_data = mbist_active ? mbist_data : write_data;

  // PORT 1
  assign port1_select = mbist_active ? mbist_read : read_enable;
  assign port1_address = mbist_active ? mbist_address : read_address;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (!port0_select),
    .web0   (!port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_data),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (!port1_select),
    .addr1  (port1_address),
    .dout1  (dout1)
  );

  // PORT COLLISION CHECK
`ifndef SYNTHESIS
  // A write on port 0 and a read on port 1 of one address at one edge leave the read word undefined.
  always @(posedge clk) begin
    if (port0_select && port0_write && port1_select) begin
      assert (port0_address != port1_address)
        else $error("alignment_ram: port 0 write and port 1 read of address %0d at one edge", port0_address);
    end
  end
`endif

endmodule
