module dfe_seam_scope
  import dfe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  valid,
  input  logic                  other_enable,
  input  logic [4:0]            s3_theta,
  input  logic [3:0][1:0]       s3_first_level,
  input  logic [3:0]            s3_first_low,
  input  logic [5:0][7:0]       s3_first_cost,
  input  logic [3:0][1:0]       seam_level,
  input  logic [3:0][4:0]       seam_margin,
  input  logic [3:0][1:0]       seam_alternate,
  input  logic [3:0][7:0]       seam_delta,
  input  logic [47:1][7:0]      s3_composed,
  input  logic [47:0][6:0]      s3_sample,
  input  logic                  decide_copy_enable,
  input  logic [5:0]            s3_tap,
  input  logic [9:0]            s3_pair01,
  input  logic [9:0]            s3_pair12,
  input  logic                  branch_copy_enable,
  input  logic [20:0]           s4_thresh,
  input  logic [27:0]           s4_target,
  input  logic [3:0][9:0]       s4_target_pair,
  input  logic [4:0]            s4_theta,
  input  logic [11:0]           s6_shift,
  output logic [47:0][1:0]      s5_level,
  output logic [47:0][8:0]      s5_y,
  output logic [47:0][1:0]      s7_level,
  output logic [47:0][1:0]      s7_alternate,
  output logic [47:0][8:0]      s7_y,
  output logic [47:0]           s7_low,
  output logic [47:0][3:0]      s7_weight,
  output logic [46:1][6:0]      s7_level_distance,
  output logic [46:1][6:0]      s7_alternate_distance,
  output logic [47:0][5:0]      s7_llr,
  output logic [47:0]           s7_seam_flag
);

  // The seam state reaches the rest of the tile only through the decide stage's levels and samples, which the
  // error sampler reads, and the LLR stage's outputs, which the re-estimation reads. The configuration is left
  // free, since it is not mutated here.

  // the tile's gate enable: a valid word always opens it, the terms of other units are left free
  logic enable;
  logic middle_clk;
  logic back_clk;
  logic decide_copy_clk;
  logic branch_copy_clk;

  assign enable = reset || valid || other_enable;

  dfe_clock_gate u_gate_middle (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (middle_clk)
  );

  dfe_clock_gate u_gate_back (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (back_clk)
  );

  // copy gates of the decide and branch stages, with free enables
  dfe_clock_gate u_gate_copy4 (
    .clk         (core_clk),
    .enable      (decide_copy_enable),
    .test_enable (1'b0),
    .gated_clk   (decide_copy_clk)
  );

  dfe_clock_gate u_gate_copy5 (
    .clk         (core_clk),
    .enable      (branch_copy_enable),
    .test_enable (1'b0),
    .gated_clk   (branch_copy_clk)
  );

  // S4: seam loop
  logic       take;
  logic [1:0] decided_start;
  logic [1:0] alternate_start;
  logic       follows;
  logic       pick_take;
  logic [7:0] pick_diff;
  logic [1:0] s4_first_pred;
  logic [3:0] s4_first_weight;
  logic       s4_first_follows;
  logic [1:0] s4_first_differs;

  dfe_seam u_seam (
    .core_clk        (core_clk),
    .gated_clk       (middle_clk),
    .reset           (reset),
    .valid           (valid),
    .theta           (s3_theta),
    .first_level     (s3_first_level),
    .first_low       (s3_first_low),
    .first_cost      (s3_first_cost),
    .seam_level      (seam_level),
    .seam_margin     (seam_margin),
    .seam_alternate  (seam_alternate),
    .seam_delta      (seam_delta),
    .take            (take),
    .decided_start   (decided_start),
    .alternate_start (alternate_start),
    .follows         (follows),
    .pick_take       (pick_take),
    .pick_diff       (pick_diff),
    .first_pred      (s4_first_pred),
    .first_weight    (s4_first_weight),
    .first_follows   (s4_first_follows),
    .first_differs   (s4_first_differs)
  );

  // S5: decide
  logic [47:0][1:0] s5_alternate;
  logic             s5_first_take;
  logic [7:0]       s5_first_diff;
  logic [3:0]       s5_first_weight;
  logic             s5_first_follows;
  logic [1:0]       s5_first_differs;

  dfe_decide u_decide (
    .gated_clk       (middle_clk),
    .composed        (s3_composed),
    .sample          (s3_sample),
    .take            (take),
    .decided_start   (decided_start),
    .alternate_start (alternate_start),
    .first_pred      (s4_first_pred),
    .copy_clk        (decide_copy_clk),
    .tap             (s3_tap),
    .pair01          (s3_pair01),
    .pair12          (s3_pair12),
    .seam_take       (pick_take),
    .seam_diff       (pick_diff),
    .seam_weight     (s4_first_weight),
    .seam_follows    (s4_first_follows),
    .seam_differs    (s4_first_differs),
    .level           (s5_level),
    .alternate       (s5_alternate),
    .y               (s5_y),
    .first_take      (s5_first_take),
    .first_diff      (s5_first_diff),
    .first_weight    (s5_first_weight),
    .first_follows   (s5_first_follows),
    .first_differs   (s5_first_differs)
  );

  // S6: branch distances and the seam rewrite
  logic [47:0][1:0]      s6_level;
  logic [47:0][1:0]      s6_alternate;
  logic [47:0][8:0]      s6_y;
  logic [47:0]           s6_low;
  logic [47:0][3:0]      s6_weight;
  logic [46:1][6:0]      s6_level_distance;
  logic [46:1][6:0]      s6_alternate_distance;
  logic [47:0][6:0]      s6_msb_raw;
  logic [47:0][6:0]      s6_lsb_raw;
  logic [1:0]            s6_seam_take;
  logic [1:0][7:0]       s6_seam_diff;
  logic [1:0][1:0]       s6_seam_differs;
  logic [1:0]            s6_seam_flag;

  dfe_branch u_branch (
    .gated_clk          (back_clk),
    .level              (s5_level),
    .alternate          (s5_alternate),
    .y                  (s5_y),
    .copy_clk           (branch_copy_clk),
    .thresh             (s4_thresh),
    .target             (s4_target),
    .target_pair        (s4_target_pair),
    .theta              (s4_theta),
    .pick_take          (pick_take),
    .pick_diff          (pick_diff),
    .follows            (follows),
    .first_take         (s5_first_take),
    .first_diff         (s5_first_diff),
    .first_weight       (s5_first_weight),
    .first_follows      (s5_first_follows),
    .first_differs      (s5_first_differs),
    .branch_level       (s6_level),
    .branch_alternate   (s6_alternate),
    .branch_y           (s6_y),
    .low                (s6_low),
    .weight             (s6_weight),
    .level_distance     (s6_level_distance),
    .alternate_distance (s6_alternate_distance),
    .msb_raw            (s6_msb_raw),
    .lsb_raw            (s6_lsb_raw),
    .seam_take          (s6_seam_take),
    .seam_diff          (s6_seam_diff),
    .seam_differs       (s6_seam_differs),
    .seam_flag          (s6_seam_flag)
  );

  // S7: LLRs
  dfe_llr u_llr (
    .gated_clk              (back_clk),
    .level                  (s6_level),
    .alternate              (s6_alternate),
    .y                      (s6_y),
    .low                    (s6_low),
    .weight                 (s6_weight),
    .level_distance         (s6_level_distance),
    .alternate_distance     (s6_alternate_distance),
    .msb_raw                (s6_msb_raw),
    .lsb_raw                (s6_lsb_raw),
    .seam_take              (s6_seam_take),
    .seam_diff              (s6_seam_diff),
    .seam_differs           (s6_seam_differs),
    .seam_flag              (s6_seam_flag),
    .shift                  (s6_shift),
    .llr_level              (s7_level),
    .llr_alternate          (s7_alternate),
    .llr_y                  (s7_y),
    .llr_low                (s7_low),
    .llr_weight             (s7_weight),
    .llr_level_distance     (s7_level_distance),
    .llr_alternate_distance (s7_alternate_distance),
    .llr                    (s7_llr),
    .llr_seam_flag          (s7_seam_flag)
  );

endmodule
