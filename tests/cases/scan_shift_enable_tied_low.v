module idir_bank (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire [7:0] middle;
  wire [7:0] last;
  wire tie_low;

  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_R second0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(middle[0]), .QN(last[0]));
  SDFHx1_ASAP7_75t_R first1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_R second1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(middle[1]), .QN(last[1]));
  SDFHx1_ASAP7_75t_R first2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_R second2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(middle[2]), .QN(last[2]));
  // chain 3: the second flop's scan enable is tied low, so it never shifts
  SDFHx1_ASAP7_75t_R first3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_R second3 (.CLK(clk), .D(tie_low), .SE(tie_low), .SI(middle[3]), .QN(last[3]));
  SDFHx1_ASAP7_75t_R first4 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
  SDFHx1_ASAP7_75t_R second4 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(middle[4]), .QN(last[4]));
  SDFHx1_ASAP7_75t_R first5 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
  SDFHx1_ASAP7_75t_R second5 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(middle[5]), .QN(last[5]));
  SDFHx1_ASAP7_75t_R first6 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
  SDFHx1_ASAP7_75t_R second6 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(middle[6]), .QN(last[6]));
  SDFHx1_ASAP7_75t_R first7 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
  SDFHx1_ASAP7_75t_R second7 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(middle[7]), .QN(last[7]));

  assign scan_out = last;
endmodule
