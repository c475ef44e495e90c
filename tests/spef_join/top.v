module top (clock, data_in, data_out);
  input clock;
  input data_in;
  output data_out;
  wire to_block;
  wire from_block;
  wire spare;

  sky130_fd_sc_hd__buf_2 drive (.A(data_in), .X(to_block));
  block u_block (.clock(clock), .a(to_block), .y(from_block), .z(spare));
  sky130_fd_sc_hd__buf_2 take (.A(from_block), .X(data_out));
endmodule
