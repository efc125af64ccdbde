// Bad input for scripts/analysis/cell_kinds.tcl: a buffer whose name fits no class must fail the count.
module cell_kinds_case (a, y);
  input a;
  output y;
  wire n;

  INVx1_ASAP7_75t_L _1_ (.A(a), .Y(n));
  BUFx2_ASAP7_75t_L stray7 (.A(n), .Y(y));  // no stage names its cells "stray"
endmodule
