#!/usr/bin/env python3
"""Writes the small hand-made netlists, parasitics and power reports that the project's checks must refuse.

They are kept as text here, so that no netlist, parasitics file or report stands in the repository.
Usage: check_fixtures.py FOLDER"""
import sys
from pathlib import Path

FIXTURES = {}
FIXTURES['clock_tile.v'] = '''module dfe_tile (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire leaf;
  wire flop_0_qn;
  BUFx4_ASAP7_75t_R u_buffer (.A(core_clk), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(leaf), .D(d), .QN(flop_0_qn));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(leaf), .D(flop_0_qn), .QN(q));
endmodule
'''

FIXTURES['clock_tile.spef'] = '''*SPEF "IEEE 1481-1998"
*DESIGN "dfe_tile"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
core_clk I
d I
q O

*D_NET core_clk 0.6
*CONN
*P core_clk I
*I u_buffer:A I
*CAP
1 core_clk 0.3
2 u_buffer:A 0.3
*RES
1 core_clk u_buffer:A 0.05
*END

*D_NET leaf 0.9
*CONN
*I u_buffer:Y O
*I u_flop_0:CLK I
*I u_flop_1:CLK I
*CAP
1 u_buffer:Y 0.3
2 u_flop_0:CLK 0.3
3 u_flop_1:CLK 0.3
*RES
1 u_buffer:Y u_flop_0:CLK 0.05
2 u_buffer:Y u_flop_1:CLK 0.05
*END

*D_NET d 0.6
*CONN
*P d I
*I u_flop_0:D I
*CAP
1 d 0.3
2 u_flop_0:D 0.3
*RES
1 d u_flop_0:D 0.05
*END

*D_NET flop_0_qn 0.6
*CONN
*I u_flop_0:QN O
*I u_flop_1:D I
*CAP
1 u_flop_0:QN 0.3
2 u_flop_1:D 0.3
*RES
1 u_flop_0:QN u_flop_1:D 0.05
*END

*D_NET q 0.6
*CONN
*I u_flop_1:QN O
*P q O
*CAP
1 u_flop_1:QN 0.3
2 q 0.3
*RES
1 u_flop_1:QN q 0.05
*END
'''

FIXTURES['clock_top_balanced.v'] = '''module dfe_top (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire root;
  wire capture_clock;
  wire launch_qn;
  wire tile_0_d;
  wire tile_0_q;
  wire tile_1_q;
  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(root));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(root), .D(d), .QN(launch_qn));
  BUFx2_ASAP7_75t_R u_hold (.A(launch_qn), .Y(tile_0_d));
  dfe_tile \g_lane[0].u_tile  (.core_clk(root), .d(tile_0_d), .q(tile_0_q));
  dfe_tile \g_lane[1].u_tile  (.core_clk(root), .d(tile_0_q), .q(tile_1_q));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(capture_clock), .D(tile_1_q), .QN(q));
  BUFx2_ASAP7_75t_R u_delay_0 (.A(root), .Y(capture_clock));
endmodule
'''

FIXTURES['clock_top_balanced.spef'] = '''*SPEF "IEEE 1481-1998"
*DESIGN "dfe_top"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
core_clk I
d I
q O

*D_NET core_clk 0.6
*CONN
*P core_clk I
*I u_root:A I
*CAP
1 core_clk 0.3
2 u_root:A 0.3
*RES
1 core_clk u_root:A 0.05
*END

*D_NET root 1.5
*CONN
*I u_root:Y O
*I u_launch:CLK I
*I g_lane[0].u_tile:core_clk I
*I g_lane[1].u_tile:core_clk I
*I u_delay_0:A I
*CAP
1 u_root:Y 0.3
2 u_launch:CLK 0.3
3 g_lane[0].u_tile:core_clk 0.3
4 g_lane[1].u_tile:core_clk 0.3
5 u_delay_0:A 0.3
*RES
1 u_root:Y u_launch:CLK 0.05
2 u_root:Y g_lane[0].u_tile:core_clk 0.05
3 u_root:Y g_lane[1].u_tile:core_clk 0.05
4 u_root:Y u_delay_0:A 0.05
*END

*D_NET d 0.6
*CONN
*P d I
*I u_launch:D I
*CAP
1 d 0.3
2 u_launch:D 0.3
*RES
1 d u_launch:D 0.05
*END

*D_NET launch_qn 0.6
*CONN
*I u_launch:QN O
*I u_hold:A I
*CAP
1 u_launch:QN 0.3
2 u_hold:A 0.3
*RES
1 u_launch:QN u_hold:A 0.05
*END

*D_NET tile_0_d 0.6
*CONN
*I u_hold:Y O
*I g_lane[0].u_tile:d I
*CAP
1 u_hold:Y 0.3
2 g_lane[0].u_tile:d 0.3
*RES
1 u_hold:Y g_lane[0].u_tile:d 0.05
*END

*D_NET tile_0_q 0.6
*CONN
*I g_lane[0].u_tile:q O
*I g_lane[1].u_tile:d I
*CAP
1 g_lane[0].u_tile:q 0.3
2 g_lane[1].u_tile:d 0.3
*RES
1 g_lane[0].u_tile:q g_lane[1].u_tile:d 0.05
*END

*D_NET tile_1_q 0.6
*CONN
*I g_lane[1].u_tile:q O
*I u_capture:D I
*CAP
1 g_lane[1].u_tile:q 0.3
2 u_capture:D 0.3
*RES
1 g_lane[1].u_tile:q u_capture:D 0.05
*END

*D_NET q 0.6
*CONN
*I u_capture:QN O
*P q O
*CAP
1 u_capture:QN 0.3
2 q 0.3
*RES
1 u_capture:QN q 0.05
*END

*D_NET capture_clock 0.6
*CONN
*I u_delay_0:Y O
*I u_capture:CLK I
*CAP
1 u_delay_0:Y 0.3
2 u_capture:CLK 0.3
*RES
1 u_delay_0:Y u_capture:CLK 0.05
*END
'''

FIXTURES['clock_top_skewed.v'] = '''module dfe_top (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire root;
  wire capture_clock;
  wire launch_qn;
  wire tile_0_d;
  wire tile_0_q;
  wire tile_1_q;
  wire delay_0;
  wire delay_1;
  wire delay_2;
  wire delay_3;
  wire delay_4;
  wire delay_5;
  wire delay_6;
  wire delay_7;
  wire delay_8;
  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(root));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(root), .D(d), .QN(launch_qn));
  BUFx2_ASAP7_75t_R u_hold (.A(launch_qn), .Y(tile_0_d));
  dfe_tile \g_lane[0].u_tile  (.core_clk(root), .d(tile_0_d), .q(tile_0_q));
  dfe_tile \g_lane[1].u_tile  (.core_clk(root), .d(tile_0_q), .q(tile_1_q));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(capture_clock), .D(tile_1_q), .QN(q));
  BUFx2_ASAP7_75t_R u_delay_0 (.A(root), .Y(delay_0));
  BUFx2_ASAP7_75t_R u_delay_1 (.A(delay_0), .Y(delay_1));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(delay_1), .Y(delay_2));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(delay_2), .Y(delay_3));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(delay_3), .Y(delay_4));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(delay_4), .Y(delay_5));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(delay_5), .Y(delay_6));
  BUFx2_ASAP7_75t_R u_delay_7 (.A(delay_6), .Y(delay_7));
  BUFx2_ASAP7_75t_R u_delay_8 (.A(delay_7), .Y(delay_8));
  BUFx2_ASAP7_75t_R u_delay_9 (.A(delay_8), .Y(capture_clock));
endmodule
'''

FIXTURES['clock_top_skewed.spef'] = '''*SPEF "IEEE 1481-1998"
*DESIGN "dfe_top"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
core_clk I
d I
q O

*D_NET core_clk 0.6
*CONN
*P core_clk I
*I u_root:A I
*CAP
1 core_clk 0.3
2 u_root:A 0.3
*RES
1 core_clk u_root:A 0.05
*END

*D_NET root 1.5
*CONN
*I u_root:Y O
*I u_launch:CLK I
*I g_lane[0].u_tile:core_clk I
*I g_lane[1].u_tile:core_clk I
*I u_delay_0:A I
*CAP
1 u_root:Y 0.3
2 u_launch:CLK 0.3
3 g_lane[0].u_tile:core_clk 0.3
4 g_lane[1].u_tile:core_clk 0.3
5 u_delay_0:A 0.3
*RES
1 u_root:Y u_launch:CLK 0.05
2 u_root:Y g_lane[0].u_tile:core_clk 0.05
3 u_root:Y g_lane[1].u_tile:core_clk 0.05
4 u_root:Y u_delay_0:A 0.05
*END

*D_NET d 0.6
*CONN
*P d I
*I u_launch:D I
*CAP
1 d 0.3
2 u_launch:D 0.3
*RES
1 d u_launch:D 0.05
*END

*D_NET launch_qn 0.6
*CONN
*I u_launch:QN O
*I u_hold:A I
*CAP
1 u_launch:QN 0.3
2 u_hold:A 0.3
*RES
1 u_launch:QN u_hold:A 0.05
*END

*D_NET tile_0_d 0.6
*CONN
*I u_hold:Y O
*I g_lane[0].u_tile:d I
*CAP
1 u_hold:Y 0.3
2 g_lane[0].u_tile:d 0.3
*RES
1 u_hold:Y g_lane[0].u_tile:d 0.05
*END

*D_NET tile_0_q 0.6
*CONN
*I g_lane[0].u_tile:q O
*I g_lane[1].u_tile:d I
*CAP
1 g_lane[0].u_tile:q 0.3
2 g_lane[1].u_tile:d 0.3
*RES
1 g_lane[0].u_tile:q g_lane[1].u_tile:d 0.05
*END

*D_NET tile_1_q 0.6
*CONN
*I g_lane[1].u_tile:q O
*I u_capture:D I
*CAP
1 g_lane[1].u_tile:q 0.3
2 u_capture:D 0.3
*RES
1 g_lane[1].u_tile:q u_capture:D 0.05
*END

*D_NET q 0.6
*CONN
*I u_capture:QN O
*P q O
*CAP
1 u_capture:QN 0.3
2 q 0.3
*RES
1 u_capture:QN q 0.05
*END

*D_NET delay_0 0.6
*CONN
*I u_delay_0:Y O
*I u_delay_1:A I
*CAP
1 u_delay_0:Y 0.3
2 u_delay_1:A 0.3
*RES
1 u_delay_0:Y u_delay_1:A 0.05
*END

*D_NET delay_1 0.6
*CONN
*I u_delay_1:Y O
*I u_delay_2:A I
*CAP
1 u_delay_1:Y 0.3
2 u_delay_2:A 0.3
*RES
1 u_delay_1:Y u_delay_2:A 0.05
*END

*D_NET delay_2 0.6
*CONN
*I u_delay_2:Y O
*I u_delay_3:A I
*CAP
1 u_delay_2:Y 0.3
2 u_delay_3:A 0.3
*RES
1 u_delay_2:Y u_delay_3:A 0.05
*END

*D_NET delay_3 0.6
*CONN
*I u_delay_3:Y O
*I u_delay_4:A I
*CAP
1 u_delay_3:Y 0.3
2 u_delay_4:A 0.3
*RES
1 u_delay_3:Y u_delay_4:A 0.05
*END

*D_NET delay_4 0.6
*CONN
*I u_delay_4:Y O
*I u_delay_5:A I
*CAP
1 u_delay_4:Y 0.3
2 u_delay_5:A 0.3
*RES
1 u_delay_4:Y u_delay_5:A 0.05
*END

*D_NET delay_5 0.6
*CONN
*I u_delay_5:Y O
*I u_delay_6:A I
*CAP
1 u_delay_5:Y 0.3
2 u_delay_6:A 0.3
*RES
1 u_delay_5:Y u_delay_6:A 0.05
*END

*D_NET delay_6 0.6
*CONN
*I u_delay_6:Y O
*I u_delay_7:A I
*CAP
1 u_delay_6:Y 0.3
2 u_delay_7:A 0.3
*RES
1 u_delay_6:Y u_delay_7:A 0.05
*END

*D_NET delay_7 0.6
*CONN
*I u_delay_7:Y O
*I u_delay_8:A I
*CAP
1 u_delay_7:Y 0.3
2 u_delay_8:A 0.3
*RES
1 u_delay_7:Y u_delay_8:A 0.05
*END

*D_NET delay_8 0.6
*CONN
*I u_delay_8:Y O
*I u_delay_9:A I
*CAP
1 u_delay_8:Y 0.3
2 u_delay_9:A 0.3
*RES
1 u_delay_8:Y u_delay_9:A 0.05
*END

*D_NET capture_clock 0.6
*CONN
*I u_delay_9:Y O
*I u_capture:CLK I
*CAP
1 u_delay_9:Y 0.3
2 u_capture:CLK 0.3
*RES
1 u_delay_9:Y u_capture:CLK 0.05
*END
'''

# Power reports of the block, a tile (the mean of eight) and the top alone. The high idle run is 25% of full load;
# the low one is 10%, and against a full-load report without the tile and top figures it must still be refused.
FIXTURES['power_full_load.log'] = '''note: no parasitics, and the clock tree is ideal
FIGURE power_cells_mw_workload 120.0000
FIGURE power_clock_mw_workload 40.0000
FIGURE power_tile_cells_mw_workload 12.0000
FIGURE power_tile_clock_mw_workload 4.0000
FIGURE power_top_cells_mw_workload 24.0000
FIGURE power_top_clock_mw_workload 8.0000
'''

FIXTURES['power_idle_high.log'] = '''note: no parasitics, and the clock tree is ideal
FIGURE power_cells_mw_idle 30.0000
FIGURE power_clock_mw_idle 20.0000
FIGURE power_tile_cells_mw_idle 2.5000
FIGURE power_tile_clock_mw_idle 1.5000
FIGURE power_top_cells_mw_idle 10.0000
FIGURE power_top_clock_mw_idle 8.0000
'''

FIXTURES['power_idle_low.log'] = '''note: no parasitics, and the clock tree is ideal
FIGURE power_cells_mw_idle 12.0000
FIGURE power_clock_mw_idle 8.0000
FIGURE power_tile_cells_mw_idle 1.0000
FIGURE power_tile_clock_mw_idle 0.6000
FIGURE power_top_cells_mw_idle 4.0000
FIGURE power_top_clock_mw_idle 3.2000
'''

FIXTURES['power_block_only.log'] = '''note: no parasitics, and the clock tree is ideal
FIGURE power_cells_mw_workload 120.0000
FIGURE power_clock_mw_workload 40.0000
'''

FIXTURES['scan_broken_tile.v'] = '''module dfe_tile (cfg_load, core_clk, hist_valid, in_valid, out_valid, rst_n, scan_en, stat_valid, cfg_errshift,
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
'''

# Activity of the balanced top's data input alone, under the harness's own top instance as the power bench writes
# it: read under the scope without that instance it annotates no pin, and under the right scope one pin of 31.
FIXTURES['power_activity.saif'] = '''(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(PROGRAM_NAME "check_fixtures.py")
(DIVIDER / )
(TIMESCALE 1ps)
(DURATION 1000)
 (INSTANCE bench
  (INSTANCE dfe_tb
   (INSTANCE dut
    (NET
     (d (T0 500) (T1 500) (TZ 0) (TX 0) (TB 0) (TC 4) (IG 0))
    )
   )
  )
 )
)
'''


if len(sys.argv) != 2:
    sys.exit("usage: check_fixtures.py FOLDER")
folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name, text in FIXTURES.items():
    (folder / name).write_text(text)
