module dfe_decide_scope
  import dfe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset,
  input  logic                 other_enable,
  input  logic                 cfg_load,
  input  logic [5:0]           cfg_tap,
  input  logic [20:0]          cfg_thresh,
  input  logic [27:0]          cfg_target,
  input  logic [11:0]          cfg_shift,
  input  logic [4:0]           cfg_theta,
  input  logic [2:0]           cfg_errshift,
  output logic                 loading,
  output logic                 s7_load,
  output logic [2:0][3:0][7:0] s0_effective,
  output logic [3:0][7:0]      s0_feedback,
  output logic [9:0]           s0_pair01,
  output logic [9:0]           s0_pair12,
  output logic [20:0]          s1_thresh,
  output logic [27:0]          s1_target,
  output logic [4:0]           s1_theta,
  output logic                 s3_load,
  output logic [5:0]           s3_tap,
  output logic [9:0]           s3_pair01,
  output logic [9:0]           s3_pair12,
  output logic [4:0]           s3_theta,
  output logic                 s4_load,
  output logic [20:0]          s4_thresh,
  output logic [27:0]          s4_target,
  output logic [3:0][9:0]      s4_target_pair,
  output logic [4:0]           s4_theta,
  output logic [27:0]          s6_target,
  output logic [11:0]          s6_shift,
  output logic [2:0]           s6_errshift,
  output logic                 s6_load,
  output logic [5:0]           s6_tap,
  output logic [20:0]          s7_thresh,
  output logic [27:0]          s7_target,
  output logic [11:0]          s7_shift
,
  input  logic [47:1][7:0]     composed,
  input  logic [47:0][6:0]     sample,
  input  logic                 take,
  input  logic [1:0]           decided_start,
  input  logic [1:0]           alternate_start,
  input  logic [1:0]           first_pred,
  input  logic                 seam_take,
  input  logic [7:0]           seam_diff,
  input  logic [3:0]           seam_weight,
  input  logic                 seam_follows,
  input  logic [1:0]           seam_differs,
  output logic [47:0][1:0]     level,
  output logic [47:0][1:0]     alternate,
  output logic [47:0][8:0]     y,
  output logic                 first_take,
  output logic [7:0]           first_diff,
  output logic [3:0]           first_weight,
  output logic                 first_follows,
  output logic [1:0]           first_differs
);

  // The tile's gate enable, with the terms of other units left free. Reset and loading are the only terms that the
  // configuration and the decide stage's copy rely on.
  logic enable;
  logic config_clk;
  logic middle_clk;

  assign enable = reset || loading || other_enable;

  dfe_clock_gate u_gate_config (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (config_clk)
  );

  dfe_clock_gate u_gate_middle (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (middle_clk)
  );

  dfe_tile_config u_config (
    .core_clk       (core_clk),
    .gated_clk      (config_clk),
    .reset          (reset),
    .cfg_load       (cfg_load),
    .cfg_tap        (cfg_tap),
    .cfg_thresh     (cfg_thresh),
    .cfg_target     (cfg_target),
    .cfg_shift      (cfg_shift),
    .cfg_theta      (cfg_theta),
    .cfg_errshift   (cfg_errshift),
    .loading        (loading),
    .s7_load        (s7_load),
    .s0_effective   (s0_effective),
    .s0_feedback    (s0_feedback),
    .s0_pair01      (s0_pair01),
    .s0_pair12      (s0_pair12),
    .s1_thresh      (s1_thresh),
    .s1_target      (s1_target),
    .s1_theta       (s1_theta),
    .s3_load        (s3_load),
    .s3_tap         (s3_tap),
    .s3_pair01      (s3_pair01),
    .s3_pair12      (s3_pair12),
    .s3_theta       (s3_theta),
    .s4_load        (s4_load),
    .s4_thresh      (s4_thresh),
    .s4_target      (s4_target),
    .s4_target_pair (s4_target_pair),
    .s4_theta       (s4_theta),
    .s6_target      (s6_target),
    .s6_shift       (s6_shift),
    .s6_errshift    (s6_errshift),
    .s6_load        (s6_load),
    .s6_tap         (s6_tap),
    .s7_thresh      (s7_thresh),
    .s7_target      (s7_target),
    .s7_shift       (s7_shift)
  );

  dfe_decide u_decide (
    .gated_clk       (middle_clk),
    .composed        (composed),
    .sample          (sample),
    .take            (take),
    .decided_start   (decided_start),
    .alternate_start (alternate_start),
    .first_pred      (first_pred),
    .load            (s3_load),
    .tap             (s3_tap),
    .pair01          (s3_pair01),
    .pair12          (s3_pair12),
    .seam_take       (seam_take),
    .seam_diff       (seam_diff),
    .seam_weight     (seam_weight),
    .seam_follows    (seam_follows),
    .seam_differs    (seam_differs),
    .level           (level),
    .alternate       (alternate),
    .y               (y),
    .first_take      (first_take),
    .first_diff      (first_diff),
    .first_weight    (first_weight),
    .first_follows   (first_follows),
    .first_differs   (first_differs)
  );

endmodule
