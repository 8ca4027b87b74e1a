module dfe_tile (cfg_load, core_clk, hist_valid, in_valid, out_valid, rst_n, scan_en, stat_valid, cfg_errshift,
    cfg_shift, cfg_tap, cfg_target, cfg_theta, cfg_thresh, hist_addr, in_data, out_data, scan_in, scan_out, stat_flags);
 input cfg_load;
 input core_clk;
 output hist_valid;
 input in_valid;
 output out_valid;
 input rst_n;
 input scan_en;
 output stat_valid;
 input [2:0] cfg_errshift;
 input [11:0] cfg_shift;
 input [5:0] cfg_tap;
 input [27:0] cfg_target;
 input [4:0] cfg_theta;
 input [20:0] cfg_thresh;
 output [7:0] hist_addr;
 input [335:0] in_data;
 output [383:0] out_data;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [5:0] stat_flags;

 wire [11:0] qn;

 SDFHx1_ASAP7_75t_L flop_0 (.CLK(core_clk), .D(in_data[0]), .QN(qn[0]), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(core_clk), .D(in_data[1]), .QN(qn[1]), .SE(scan_en), .SI(qn[0]));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(core_clk), .D(in_data[2]), .QN(qn[2]), .SE(scan_en), .SI(qn[1]));
 BUFx2_ASAP7_75t_R out_0 (.A(qn[2]), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L flop_3 (.CLK(core_clk), .D(in_data[3]), .QN(qn[3]), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop_4 (.CLK(core_clk), .D(in_data[4]), .QN(qn[4]), .SE(scan_en), .SI(qn[3]));
 SDFHx1_ASAP7_75t_L flop_5 (.CLK(core_clk), .D(in_data[5]), .QN(qn[5]), .SE(scan_en), .SI(qn[4]));
 BUFx2_ASAP7_75t_R out_1 (.A(qn[5]), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L flop_6 (.CLK(core_clk), .D(in_data[6]), .QN(qn[6]), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L flop_7 (.CLK(core_clk), .D(in_data[7]), .QN(qn[7]), .SE(scan_en), .SI(1'b0));
 SDFHx1_ASAP7_75t_L flop_8 (.CLK(core_clk), .D(in_data[8]), .QN(qn[8]), .SE(scan_en), .SI(qn[7]));
 BUFx2_ASAP7_75t_R out_2 (.A(qn[8]), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L flop_9 (.CLK(core_clk), .D(in_data[9]), .QN(qn[9]), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L flop_10 (.CLK(core_clk), .D(in_data[10]), .QN(qn[10]), .SE(scan_en), .SI(qn[9]));
 SDFHx1_ASAP7_75t_L flop_11 (.CLK(core_clk), .D(in_data[11]), .QN(qn[11]), .SE(scan_en), .SI(qn[10]));
 BUFx2_ASAP7_75t_R out_3 (.A(qn[11]), .Y(scan_out[3]));
endmodule
