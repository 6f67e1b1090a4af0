// Hand-written slice netlist of two cells for the spare-cell case of the census
module tub_slice (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R _2_ (.A(n1), .Y(y));
endmodule
