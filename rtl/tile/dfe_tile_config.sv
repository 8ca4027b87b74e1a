module dfe_tile_config
  import dfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic [7:0]            copy_clk,
  input  logic                  reset,
  input  logic                  cfg_load,
  input  logic [5:0]            cfg_tap,
  input  logic [20:0]           cfg_thresh,
  input  logic [27:0]           cfg_target,
  input  logic [11:0]           cfg_shift,
  input  logic [4:0]            cfg_theta,
  input  logic [2:0]            cfg_errshift,
  output logic                  loading,
  output logic [8:0]            copy_enable,
  output logic [2:0][3:0][7:0]  s0_effective,
  output logic [3:0][7:0]       s0_feedback,
  output logic [9:0]            s0_pair01,
  output logic [9:0]            s0_pair12,
  output logic [20:0]           s1_thresh,
  output logic [27:0]           s1_target,
  output logic [4:0]            s1_theta,
  output logic [5:0]            s3_tap,
  output logic [9:0]            s3_pair01,
  output logic [9:0]            s3_pair12,
  output logic [4:0]            s3_theta,
  output logic [20:0]           s4_thresh,
  output logic [27:0]           s4_target,
  output logic [3:0][9:0]       s4_target_pair,
  output logic [4:0]            s4_theta,
  output logic [27:0]           s6_target,
  output logic [11:0]           s6_shift,
  output logic [2:0]            s6_errshift,
  output logic [5:0]            s6_tap,
  output logic [20:0]           s7_thresh,
  output logic [27:0]           s7_target,
  output logic [11:0]           s7_shift
);

  // load pulses: pulse k travels with copy k, and every copy loads in every reset cycle
  // Each copy is clocked through the gate of its load index, copy_clk[k], which passes an edge exactly where
  // copy_enable[k] is high. Index 8 loads the re-estimation's moved thresholds and targets, a cycle after copy 7.
  logic [7:0] load_q;

  always_ff @(posedge core_clk) begin
    load_q[0] <= reset || cfg_load;
    for (int k = 1; k < 8; k++) begin
      load_q[k] <= reset || load_q[k-1];
    end
  end

  assign copy_enable[0] = reset || cfg_load;

  for (genvar k = 1; k < 9; k++) begin : g_enable
    assign copy_enable[k] = reset || load_q[k-1];
  end

  assign loading = cfg_load || |load_q;

  // copy 0, with the slicer's effective thresholds, feedback and threshold pair sums worked out from the ports
  // The ports arrive late in the load cycle, so the bounds are finished in the slicer from the pair sums.
  logic [5:0]           tap0_q;
  logic [20:0]          thresh0_q;
  logic [27:0]          target0_q;
  logic [11:0]          shift0_q;
  logic [4:0]           theta0_q;
  logic [2:0]           errshift0_q;
  logic [2:0][3:0][7:0] effective0_q;
  logic [3:0][7:0]      feedback0_q;
  logic [9:0]           pair01_0_q;
  logic [9:0]           pair12_0_q;
  logic [3:0][7:0]      port_feedback;

  assign port_feedback = feedback_of(cfg_tap);

  always_ff @(posedge copy_clk[0]) begin
    tap0_q <= cfg_tap;
    thresh0_q <= cfg_thresh;
    target0_q <= cfg_target;
    shift0_q <= cfg_shift;
    theta0_q <= cfg_theta;
    errshift0_q <= cfg_errshift;
    feedback0_q <= port_feedback;
    pair01_0_q <= pair_sum_of(cfg_thresh[6:0], cfg_thresh[13:7]);
    pair12_0_q <= pair_sum_of(cfg_thresh[13:7], cfg_thresh[20:14]);
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 4; k++) begin
        effective0_q[j][k] <= effective_of(cfg_thresh[7*j +: 7], port_feedback[k]);
      end
    end
  end

  assign s0_effective = effective0_q;
  assign s0_feedback = feedback0_q;
  assign s0_pair01 = pair01_0_q;
  assign s0_pair12 = pair12_0_q;

  // copies 1 to 3
  logic [5:0]  tap1_q;
  logic [20:0] thresh1_q;
  logic [27:0] target1_q;
  logic [11:0] shift1_q;
  logic [4:0]  theta1_q;
  logic [2:0]  errshift1_q;

  always_ff @(posedge copy_clk[1]) begin
    tap1_q <= tap0_q;
    thresh1_q <= thresh0_q;
    target1_q <= target0_q;
    shift1_q <= shift0_q;
    theta1_q <= theta0_q;
    errshift1_q <= errshift0_q;
  end

  assign s1_thresh = thresh1_q;
  assign s1_target = target1_q;
  assign s1_theta = theta1_q;

  logic [5:0]  tap2_q;
  logic [20:0] thresh2_q;
  logic [27:0] target2_q;
  logic [11:0] shift2_q;
  logic [4:0]  theta2_q;
  logic [2:0]  errshift2_q;
  logic [5:0]  tap3_q;
  logic [20:0] thresh3_q;
  logic [27:0] target3_q;
  logic [11:0] shift3_q;
  logic [4:0]  theta3_q;
  logic [2:0]  errshift3_q;
  logic [9:0]  pair01_3_q;
  logic [9:0]  pair12_3_q;

  always_ff @(posedge copy_clk[2]) begin
    tap2_q <= tap1_q;
    thresh2_q <= thresh1_q;
    target2_q <= target1_q;
    shift2_q <= shift1_q;
    theta2_q <= theta1_q;
    errshift2_q <= errshift1_q;
  end

  always_ff @(posedge copy_clk[3]) begin
    tap3_q <= tap2_q;
    thresh3_q <= thresh2_q;
    target3_q <= target2_q;
    shift3_q <= shift2_q;
    theta3_q <= theta2_q;
    errshift3_q <= errshift2_q;
    pair01_3_q <= pair_sum_of(thresh2_q[6:0], thresh2_q[13:7]);
    pair12_3_q <= pair_sum_of(thresh2_q[13:7], thresh2_q[20:14]);
  end

  // the decide stage keeps copy 4 of the feedback and bounds beside its columns, loaded from these
  assign s3_tap = tap3_q;
  assign s3_pair01 = pair01_3_q;
  assign s3_pair12 = pair12_3_q;
  assign s3_theta = theta3_q;

  // copy 4, with the target pair sums whose bounds pick the nearer target of each LLR pair
  logic [5:0]      tap4_q;
  logic [20:0]     thresh4_q;
  logic [27:0]     target4_q;
  logic [11:0]     shift4_q;
  logic [4:0]      theta4_q;
  logic [2:0]      errshift4_q;
  logic [3:0][9:0] target_pair4_q;

  always_ff @(posedge copy_clk[4]) begin
    tap4_q <= tap3_q;
    thresh4_q <= thresh3_q;
    target4_q <= target3_q;
    shift4_q <= shift3_q;
    theta4_q <= theta3_q;
    errshift4_q <= errshift3_q;
    target_pair4_q[0] <= pair_sum_of(target3_q[6:0], target3_q[13:7]);
    target_pair4_q[1] <= pair_sum_of(target3_q[20:14], target3_q[27:21]);
    target_pair4_q[2] <= pair_sum_of(target3_q[6:0], target3_q[27:21]);
    target_pair4_q[3] <= pair_sum_of(target3_q[13:7], target3_q[20:14]);
  end

  // the branch stage keeps copy 5 of its fields beside its columns, loaded from these
  assign s4_thresh = thresh4_q;
  assign s4_target = target4_q;
  assign s4_target_pair = target_pair4_q;
  assign s4_theta = theta4_q;

  // copies 5 to 7
  logic [5:0]  tap5_q;
  logic [20:0] thresh5_q;
  logic [27:0] target5_q;
  logic [11:0] shift5_q;
  logic [2:0]  errshift5_q;
  logic [5:0]  tap6_q;
  logic [20:0] thresh6_q;
  logic [27:0] target6_q;
  logic [11:0] shift6_q;
  logic [2:0]  errshift6_q;
  logic [20:0] thresh7_q;
  logic [27:0] target7_q;
  logic [11:0] shift7_q;

  // Copy 5 of the thresholds and targets repeats the branch stage's own copy, which stands beside the branch
  // columns far north of this band. It is kept so that copy 6 loads over a short wire.
  always_ff @(posedge copy_clk[5]) begin
    tap5_q <= tap4_q;
    thresh5_q <= thresh4_q;
    target5_q <= target4_q;
    shift5_q <= shift4_q;
    errshift5_q <= errshift4_q;
  end

  always_ff @(posedge copy_clk[6]) begin
    tap6_q <= tap5_q;
    thresh6_q <= thresh5_q;
    target6_q <= target5_q;
    shift6_q <= shift5_q;
    errshift6_q <= errshift5_q;
  end

  always_ff @(posedge copy_clk[7]) begin
    thresh7_q <= thresh6_q;
    target7_q <= target6_q;
    shift7_q <= shift6_q;
  end

  assign s6_target = target6_q;
  assign s6_shift = shift6_q;
  assign s6_errshift = errshift6_q;

  // the re-estimation keeps copy 7 of the tap beside the gather, loaded from copy 6
  assign s6_tap = tap6_q;
  assign s7_thresh = thresh7_q;
  assign s7_target = target7_q;
  assign s7_shift = shift7_q;

endmodule
