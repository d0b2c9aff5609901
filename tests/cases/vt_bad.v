// Deliberately bad case for the Vt-mix check: two of three cells are SLVT
module vt_bad (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
endmodule
