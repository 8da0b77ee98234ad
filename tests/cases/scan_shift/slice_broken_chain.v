// Slice netlist with six chains of three flops, chain 2 broken

module slice (busy, cmd_clear, cmd_dir, cmd_init, cmd_valid, core_clk, core_rst_n, format_error, out_valid, scan_en, scan_mode, wr_valid, cmd_start, out_data, out_tag, scan_in, scan_out, wr_addr, wr_data);
  output busy;
  input cmd_clear;
  input cmd_dir;
  input cmd_init;
  input cmd_valid;
  input core_clk;
  input core_rst_n;
  output format_error;
  output out_valid;
  input scan_en;
  input scan_mode;
  input wr_valid;
  input [14:0] cmd_start;
  output [319:0] out_data;
  output [2:0] out_tag;
  input [5:0] scan_in;
  output [5:0] scan_out;
  input [10:0] wr_addr;
  input [127:0] wr_data;
  wire [17:0] q;

  SDFHx1_ASAP7_75t_R \flop_0_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \flop_0_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \flop_0_2  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R \flop_1_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \flop_1_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R \flop_1_2  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[4]), .QN(q[5]));
  SDFHx1_ASAP7_75t_R \flop_2_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q[6]));
  SDFHx1_ASAP7_75t_R \flop_2_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q[7]));
  SDFHx1_ASAP7_75t_R \flop_2_2  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[7]), .QN(q[8]));
  SDFHx1_ASAP7_75t_R \flop_3_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q[9]));
  SDFHx1_ASAP7_75t_R \flop_3_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[9]), .QN(q[10]));
  SDFHx1_ASAP7_75t_R \flop_3_2  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[10]), .QN(q[11]));
  SDFHx1_ASAP7_75t_R \flop_4_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(q[12]));
  SDFHx1_ASAP7_75t_R \flop_4_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[12]), .QN(q[13]));
  SDFHx1_ASAP7_75t_R \flop_4_2  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[13]), .QN(q[14]));
  SDFHx1_ASAP7_75t_R \flop_5_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(q[15]));
  SDFHx1_ASAP7_75t_R \flop_5_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[15]), .QN(q[16]));
  SDFHx1_ASAP7_75t_R \flop_5_2  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q[16]), .QN(q[17]));

  assign scan_out[0] = q[2];
  assign scan_out[1] = q[5];
  assign scan_out[2] = q[8];
  assign scan_out[3] = q[11];
  assign scan_out[4] = q[14];
  assign scan_out[5] = q[17];
  assign busy = 1'b0;
  assign format_error = 1'b0;
  assign out_valid = 1'b0;
  assign out_tag = 3'b000;
  assign out_data = 320'd0;
endmodule
