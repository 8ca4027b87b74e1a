module dfe_config_scope
  import dfe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset,
  input  logic                 cfg_load,
  input  logic [5:0]           cfg_tap,
  input  logic [20:0]          cfg_thresh,
  input  logic [27:0]          cfg_target,
  input  logic [11:0]          cfg_shift,
  input  logic [4:0]           cfg_theta,
  input  logic [2:0]           cfg_errshift,
  output logic                 loading,
  output logic [3:0]           outer_enable,
  output logic [2:0][3:0][7:0] s0_effective,
  output logic [3:0][7:0]      s0_feedback,
  output logic [9:0]           s0_pair01,
  output logic [9:0]           s0_pair12,
  output logic [20:0]          s1_thresh,
  output logic [27:0]          s1_target,
  output logic [4:0]           s1_theta,
  output logic [5:0]           s3_tap,
  output logic [9:0]           s3_pair01,
  output logic [9:0]           s3_pair12,
  output logic [4:0]           s3_theta,
  output logic [20:0]          s4_thresh,
  output logic [27:0]          s4_target,
  output logic [3:0][9:0]      s4_target_pair,
  output logic [4:0]           s4_theta,
  output logic [27:0]          s6_target,
  output logic [11:0]          s6_shift,
  output logic [2:0]           s6_errshift,
  output logic [5:0]           s6_tap,
  output logic [20:0]          s7_thresh,
  output logic [27:0]          s7_target,
  output logic [11:0]          s7_shift
);

  // The copy gates of the unit, on the free clock as in the tile. Only the gates of indices 4, 5, 7 and 8 clock
  // copies outside the unit (decide, branch, re-estimation), so only their enables are compared.
  logic [8:0] copy_enable;
  logic [7:0] copy_clk;

  assign outer_enable = {copy_enable[8:7], copy_enable[5:4]};

  for (genvar k = 0; k < 8; k++) begin : g_copy
    dfe_clock_gate u_gate_copy (
      .clk         (core_clk),
      .enable      (copy_enable[k]),
      .test_enable (1'b0),
      .gated_clk   (copy_clk[k])
    );
  end

  dfe_tile_config u_config (
    .core_clk       (core_clk),
    .copy_clk       (copy_clk),
    .reset          (reset),
    .cfg_load       (cfg_load),
    .cfg_tap        (cfg_tap),
    .cfg_thresh     (cfg_thresh),
    .cfg_target     (cfg_target),
    .cfg_shift      (cfg_shift),
    .cfg_theta      (cfg_theta),
    .cfg_errshift   (cfg_errshift),
    .loading        (loading),
    .copy_enable    (copy_enable),
    .s0_effective   (s0_effective),
    .s0_feedback    (s0_feedback),
    .s0_pair01      (s0_pair01),
    .s0_pair12      (s0_pair12),
    .s1_thresh      (s1_thresh),
    .s1_target      (s1_target),
    .s1_theta       (s1_theta),
    .s3_tap         (s3_tap),
    .s3_pair01      (s3_pair01),
    .s3_pair12      (s3_pair12),
    .s3_theta       (s3_theta),
    .s4_thresh      (s4_thresh),
    .s4_target      (s4_target),
    .s4_target_pair (s4_target_pair),
    .s4_theta       (s4_theta),
    .s6_target      (s6_target),
    .s6_shift       (s6_shift),
    .s6_errshift    (s6_errshift),
    .s6_tap         (s6_tap),
    .s7_thresh      (s7_thresh),
    .s7_target      (s7_target),
    .s7_shift       (s7_shift)
  );

endmodule
