module hold_cells_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire first_q;
  wire late_scan_en;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(first_q));
  BUFx2_ASAP7_75t_R hold1 (.A(scan_en), .Y(late_scan_en));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_q), .SE(late_scan_en), .SI(first_q), .QN(q));  // hold cell on SE
endmodule
