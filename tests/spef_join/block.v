module block (clock, a, y, z);
  input clock;
  input a;
  output y;
  output z;
  wire inner;

  sky130_fd_sc_hd__buf_1 first (.A(a), .X(inner));
  sky130_fd_sc_hd__buf_1 second (.A(inner), .X(y));
  sky130_fd_sc_hd__buf_1 third (.A(inner), .X(z));
endmodule
