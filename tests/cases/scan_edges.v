// Scan chains on either clock edge, for the scan shift check
module scan_edges (
  input  wire       clk,
  input  wire       scan_en,
  input  wire       scan_mode,
  input  wire [2:0] scan_in,
  output wire [2:0] scan_out
);

  wire clk_n;
  wire [6:0] chain0;
  wire [3:0] chain1;
  wire [4:0] chain2;

  INVx1_ASAP7_75t_R u_clk_inv (.A(clk), .Y(clk_n));

  SDFHx1_ASAP7_75t_R u_chain0_0 (.CLK(clk_n), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_R u_chain0_1 (.CLK(clk_n), .D(1'b0), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
  SDFHx1_ASAP7_75t_R u_chain0_2 (.CLK(clk_n), .D(1'b0), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
  SDFHx1_ASAP7_75t_R u_chain0_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0[2]), .QN(chain0[3]));
  SDFHx1_ASAP7_75t_R u_chain0_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0[3]), .QN(chain0[4]));
  SDFHx1_ASAP7_75t_R u_chain0_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0[4]), .QN(chain0[5]));
  SDFHx1_ASAP7_75t_R u_chain0_6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0[5]), .QN(chain0[6]));
  BUFx2_ASAP7_75t_R u_out0 (.A(chain0[6]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R u_chain1_0 (.CLK(clk_n), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R u_chain1_1 (.CLK(clk_n), .D(1'b0), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
  SDFHx1_ASAP7_75t_R u_chain1_2 (.CLK(clk_n), .D(1'b0), .SE(scan_en), .SI(chain1[1]), .QN(chain1[2]));
  SDFHx1_ASAP7_75t_R u_chain1_3 (.CLK(clk_n), .D(1'b0), .SE(scan_en), .SI(chain1[2]), .QN(chain1[3]));
  BUFx2_ASAP7_75t_R u_out1 (.A(chain1[3]), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R u_chain2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
  SDFHx1_ASAP7_75t_R u_chain2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2[0]), .QN(chain2[1]));
  SDFHx1_ASAP7_75t_R u_chain2_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2[1]), .QN(chain2[2]));
  SDFHx1_ASAP7_75t_R u_chain2_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2[2]), .QN(chain2[3]));
  SDFHx1_ASAP7_75t_R u_chain2_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2[3]), .QN(chain2[4]));
  BUFx2_ASAP7_75t_R u_out2 (.A(chain2[4]), .Y(scan_out[2]));

endmodule
