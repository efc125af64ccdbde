// Bad input for scripts/analysis/cell_kinds.tcl: a database without a synthesized cell must fail the count.
module cell_kinds_case (a, y);
  input a;
  output y;

  BUFx2_ASAP7_75t_L hold1 (.A(a), .Y(y));
endmodule
