module dfe_tile
  import dfe_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [335:0] in_data,
  output logic         out_valid,
  output logic [383:0] out_data,
  input  logic         cfg_load,
  input  logic [5:0]   cfg_tap,
  input  logic [20:0]  cfg_thresh,
  input  logic [27:0]  cfg_target,
  input  logic [11:0]  cfg_shift,
  input  logic [4:0]   cfg_theta,
  input  logic [2:0]   cfg_errshift,
  output logic         hist_valid,
  output logic [7:0]   hist_addr,
  output logic         stat_valid,
  output logic [5:0]   stat_flags,
  input  logic         scan_en,
  // the chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // reset register and valid pipeline, on the free clock
  logic       rst_q;
  logic [7:0] valid_q;

  always_ff @(posedge core_clk) begin
    rst_q <= !rst_n;
    valid_q[0] <= !rst_q && in_valid;
    for (int k = 1; k < 8; k++) begin
      valid_q[k] <= !rst_q && valid_q[k-1];
    end
  end

  // root clock gates, open while anything is in flight or the tile is in reset
  logic loading;
  logic reestimation_active;
  logic enable;
  logic front_clk;
  logic middle_clk;
  logic back_clk;
  logic reestimation_clk;

  assign enable = rst_q || in_valid || |valid_q || loading || reestimation_active;

  dfe_clock_gate u_gate_front (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  dfe_clock_gate u_gate_middle (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  dfe_clock_gate u_gate_back (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  dfe_clock_gate u_gate_reestimation (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (reestimation_clk)
  );

  // configuration wavefront
  logic [8:0]           copy_enable;
  logic [8:0]           copy_clk;
  logic [2:0][3:0][7:0] s0_effective;
  logic [3:0][7:0]      s0_feedback;
  logic [9:0]           s0_pair01;
  logic [9:0]           s0_pair12;
  logic [20:0]          s1_thresh;
  logic [27:0]          s1_target;
  logic [4:0]           s1_theta;
  logic [5:0]           s3_tap;
  logic [9:0]           s3_pair01;
  logic [9:0]           s3_pair12;
  logic [4:0]           s3_theta;
  logic [20:0]          s4_thresh;
  logic [27:0]          s4_target;
  logic [3:0][9:0]      s4_target_pair;
  logic [4:0]           s4_theta;
  logic [27:0]          s6_target;
  logic [11:0]          s6_shift;
  logic [2:0]           s6_errshift;
  logic [5:0]           s6_tap;
  logic [20:0]          s7_thresh;
  logic [27:0]          s7_target;
  logic [11:0]          s7_shift;

  dfe_tile_config u_config (
    .core_clk        (core_clk),
    .copy_clk        (copy_clk[7:0]),
    .reset           (rst_q),
    .cfg_load        (cfg_load),
    .cfg_tap         (cfg_tap),
    .cfg_thresh      (cfg_thresh),
    .cfg_target      (cfg_target),
    .cfg_shift       (cfg_shift),
    .cfg_theta       (cfg_theta),
    .cfg_errshift    (cfg_errshift),
    .loading         (loading),
    .copy_enable     (copy_enable),
    .s0_effective    (s0_effective),
    .s0_feedback     (s0_feedback),
    .s0_pair01       (s0_pair01),
    .s0_pair12       (s0_pair12),
    .s1_thresh       (s1_thresh),
    .s1_target       (s1_target),
    .s1_theta        (s1_theta),
    .s3_tap          (s3_tap),
    .s3_pair01       (s3_pair01),
    .s3_pair12       (s3_pair12),
    .s3_theta        (s3_theta),
    .s4_thresh       (s4_thresh),
    .s4_target       (s4_target),
    .s4_target_pair  (s4_target_pair),
    .s4_theta        (s4_theta),
    .s6_target       (s6_target),
    .s6_shift        (s6_shift),
    .s6_errshift     (s6_errshift),
    .s6_tap          (s6_tap),
    .s7_thresh       (s7_thresh),
    .s7_target       (s7_target),
    .s7_shift        (s7_shift)
  );

  // copy gates, one a load index, open exactly in the cycles in which its copies load
  // on the free clock, since each copy enable implies the root gates' enable and a cascade would only add a stage
  dfe_clock_gate u_gate_copy0 (
    .clk         (core_clk),
    .enable      (copy_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[0])
  );

  dfe_clock_gate u_gate_copy1 (
    .clk         (core_clk),
    .enable      (copy_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[1])
  );

  dfe_clock_gate u_gate_copy2 (
    .clk         (core_clk),
    .enable      (copy_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[2])
  );

  dfe_clock_gate u_gate_copy3 (
    .clk         (core_clk),
    .enable      (copy_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[3])
  );

  dfe_clock_gate u_gate_copy4 (
    .clk         (core_clk),
    .enable      (copy_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[4])
  );

  dfe_clock_gate u_gate_copy5 (
    .clk         (core_clk),
    .enable      (copy_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[5])
  );

  dfe_clock_gate u_gate_copy6 (
    .clk         (core_clk),
    .enable      (copy_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[6])
  );

  dfe_clock_gate u_gate_copy7 (
    .clk         (core_clk),
    .enable      (copy_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[7])
  );

  dfe_clock_gate u_gate_copy8 (
    .clk         (core_clk),
    .enable      (copy_enable[8]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk[8])
  );

  // S0: input registers
  logic [47:0][6:0] s0_sample;

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_symbol
    logic [6:0] sample_q;

    always_ff @(posedge front_clk) begin
      sample_q <= in_data[n*7 +: 7];
    end

    assign s0_sample[n] = sample_q;
  end

  // S1: slicer
  logic [47:0][7:0] s1_map;
  logic [47:0][6:0] s1_sample;
  logic [3:0][8:0]  s1_first_y;
  logic [3:0][1:0]  s1_first_alternate;
  logic [3:0][8:0]  s1_last_y;
  logic [3:0][1:0]  s1_last_alternate;

  dfe_slicer u_slicer (
    .gated_clk       (front_clk),
    .sample          (s0_sample),
    .effective       (s0_effective),
    .feedback        (s0_feedback),
    .pair01          (s0_pair01),
    .pair12          (s0_pair12),
    .map             (s1_map),
    .sliced_sample   (s1_sample),
    .first_y         (s1_first_y),
    .first_alternate (s1_first_alternate),
    .last_y          (s1_last_y),
    .last_alternate  (s1_last_alternate)
  );

  // S2 and S3: resolve and seam tables
  logic [47:1][7:0] s3_composed;
  logic [47:0][6:0] s3_sample;
  logic [3:0][1:0]  s3_first_level;
  logic [3:0]       s3_first_low;
  logic [5:0][7:0]  s3_first_cost;
  logic [3:0][1:0]  seam_level;
  logic [3:0][4:0]  seam_margin;
  logic [3:0][1:0]  seam_alternate;
  logic [3:0][7:0]  seam_delta;

  dfe_resolve u_resolve (
    .gated_clk       (front_clk),
    .map             (s1_map),
    .sample          (s1_sample),
    .first_y         (s1_first_y),
    .first_alternate (s1_first_alternate),
    .last_y          (s1_last_y),
    .last_alternate  (s1_last_alternate),
    .thresh          (s1_thresh),
    .target          (s1_target),
    .theta           (s1_theta),
    .composed        (s3_composed),
    .resolved_sample (s3_sample),
    .first_level     (s3_first_level),
    .first_low       (s3_first_low),
    .first_cost      (s3_first_cost),
    .seam_level      (seam_level),
    .seam_margin     (seam_margin),
    .seam_alternate  (seam_alternate),
    .seam_delta      (seam_delta)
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
    .reset           (rst_q),
    .valid           (valid_q[3]),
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

  // S4 levels and S5: decide
  logic [47:0][1:0] s5_level;
  logic [47:0][1:0] s5_alternate;
  logic [47:0][8:0] s5_y;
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
    .copy_clk        (copy_clk[4]),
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

  // error sampler, S5 to S7
  dfe_sampler u_sampler (
    .core_clk   (core_clk),
    .gated_clk  (middle_clk),
    .reset      (rst_q),
    .valid      (valid_q[5]),
    .level      (s5_level),
    .y          (s5_y),
    .target     (s6_target),
    .errshift   (s6_errshift),
    .hist_valid (hist_valid),
    .hist_addr  (hist_addr)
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
    .copy_clk           (copy_clk[5]),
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
  logic [47:0][1:0]      s7_level;
  logic [47:0][1:0]      s7_alternate;
  logic [47:0][8:0]      s7_y;
  logic [47:0]           s7_low;
  logic [47:0][3:0]      s7_weight;
  logic [46:1][6:0]      s7_level_distance;
  logic [46:1][6:0]      s7_alternate_distance;
  logic [47:0][5:0]      s7_llr;
  logic [47:0]           s7_seam_flag;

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

  // S8 to S10: re-estimation, merge and output registers
  dfe_reestimation u_reestimation (
    .core_clk              (core_clk),
    .gated_clk             (reestimation_clk),
    .tap_copy_clk          (copy_clk[7]),
    .copy_clk              (copy_clk[8]),
    .reset                 (rst_q),
    .in_valid              (valid_q[7]),
    .in_level              (s7_level),
    .in_alt                (s7_alternate),
    .in_y                  (s7_y),
    .in_low                (s7_low),
    .in_level_distance     (s7_level_distance),
    .in_alternate_distance (s7_alternate_distance),
    .in_weight             (s7_weight),
    .in_llr                (s7_llr),
    .in_seam_flag          (s7_seam_flag),
    .in_tap                (s6_tap),
    .in_thresh             (s7_thresh),
    .in_target             (s7_target),
    .in_shift              (s7_shift),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .out_flags             (stat_flags),
    .active                (reestimation_active)
  );

  assign stat_valid = out_valid;
  assign scan_out = 4'd0;

endmodule
