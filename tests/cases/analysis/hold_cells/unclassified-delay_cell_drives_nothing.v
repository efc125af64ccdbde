module hold_cells_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire first_q;
  wire delayed_q;
  wire loose;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(first_q));
  BUFx2_ASAP7_75t_R hold1 (.A(first_q), .Y(delayed_q));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(delayed_q), .SE(scan_en), .SI(first_q), .QN(q));
  HB1xp67_ASAP7_75t_R spare_delay (.A(first_q), .Y(loose));  // delay cell without a hold name, no load
endmodule
