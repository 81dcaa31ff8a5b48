// ----------------------------------------------------------------------
// icg_shift.v    One clock gate driving one scan flop
// ----------------------------------------------------------------------

module icg_shift (clk, enable, scan_en, d, scan_in, q);
  input  clk;
  input  enable;
  input  scan_en;
  input  d;
  input  scan_in;
  output q;

  wire gated_clk;

  ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q));
endmodule
