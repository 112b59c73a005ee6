// ============================================================================
// vt_mix_slvt_heavy.v
// Bad input: three of four cells are SLVT
// ============================================================================

module vt_mix_slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
endmodule
