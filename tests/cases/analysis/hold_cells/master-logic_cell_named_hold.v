module hold_cells_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire first_q;
  wire gated_q;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(first_q));
  NAND2x1_ASAP7_75t_L hold1 (.A(first_q), .B(d), .Y(gated_q));  // logic cell under a hold name
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(gated_q), .SE(scan_en), .SI(first_q), .QN(q));
endmodule
