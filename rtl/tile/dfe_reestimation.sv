module dfe_reestimation
  import dfe_pkg::REESTIMATORS;
(
  input  logic          core_clk,
  input  logic          gated_clk,
  input  logic          tap_copy_clk,
  input  logic          copy_clk,
  input  logic          reset,
  input  logic          in_valid,
  input  logic [95:0]   in_level,
  // Symbols 0 and 47 only pass through with their seam flags, and the first symbol of a pair needs no
  // sample, so some bits of the ports below are never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]   in_alt,
  input  logic [431:0]  in_y,
  input  logic [47:0]   in_low,
  input  logic [321:0]  in_level_distance,
  input  logic [321:0]  in_alternate_distance,
  input  logic [191:0]  in_weight,
  input  logic [287:0]  in_llr,
  input  logic [47:0]   in_seam_flag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]    in_tap,
  input  logic [20:0]   in_thresh,
  input  logic [27:0]   in_target,
  input  logic [11:0]   in_shift,
  output logic          out_valid,
  output logic [383:0]  out_data,
  output logic [5:0]    out_flags,
  output logic          active
);

  localparam int SYMBOLS = dfe_pkg::SYMBOLS;
  localparam int PAIRS = 23;

  // valid pipeline
  logic s8_valid_q;
  logic s9_valid_q;

  always_ff @(posedge core_clk) begin
    s8_valid_q <= !reset && in_valid;
    s9_valid_q <= !reset && s8_valid_q;
    out_valid <= !reset && s9_valid_q;
  end

  assign active = s8_valid_q || s9_valid_q;

  // tap copy 7, loaded with the word that enters S7
  logic [5:0] tap_q;

  always_ff @(posedge tap_copy_clk) begin
    tap_q <= in_tap;
  end

  // configuration copy for S9 and S10
  // The second symbol's sample under the first symbol's alternate moves by twice the tap, so the thresholds
  // and targets are held moved the other way, one set for each direction, and no adder precedes the gather.
  logic [1:0][2:0][8:0] threshold_moved_q;
  logic [1:0][3:0][8:0] target_moved_q;
  logic [11:0]          shift_q;
  logic signed [8:0]    tap_twice;

  assign tap_twice = {{2{tap_q[5]}}, tap_q, 1'b0};

  // index 1 serves an alternate below the level, under which the sample moves by plus twice the tap
  always_ff @(posedge copy_clk) begin
    for (int j = 0; j < 3; j++) begin
      threshold_moved_q[0][j] <= 9'(signed'(in_thresh[7*j +: 7])) + tap_twice;
      threshold_moved_q[1][j] <= 9'(signed'(in_thresh[7*j +: 7])) - tap_twice;
    end
    for (int j = 0; j < 4; j++) begin
      target_moved_q[0][j] <= 9'(signed'(in_target[7*j +: 7])) + tap_twice;
      target_moved_q[1][j] <= 9'(signed'(in_target[7*j +: 7])) - tap_twice;
    end
    shift_q <= in_shift;
  end

  // pair selection and gather, S8
  logic [PAIRS*REESTIMATORS-1:0] select;
  logic [PAIRS-1:0]              served;
  logic [REESTIMATORS*5-1:0]     pair_index;
  logic [REESTIMATORS*2-1:0]     level_first;
  logic [REESTIMATORS-1:0]       downward_first;
  logic [REESTIMATORS-1:0]       low_first;
  logic [REESTIMATORS*7-1:0]     distance_first;
  logic [REESTIMATORS*7-1:0]     alternate_distance_first;
  logic [REESTIMATORS*4-1:0]     weight_first;
  logic [REESTIMATORS*2-1:0]     level_second;
  logic [REESTIMATORS-1:0]       downward_second;
  logic [REESTIMATORS-1:0]       low_second;
  logic [REESTIMATORS*7-1:0]     distance_second;
  logic [REESTIMATORS*7-1:0]     alternate_distance_second;
  logic [REESTIMATORS*9-1:0]     y_second_gathered;
  logic [REESTIMATORS*4-1:0]     weight_second;

  dfe_pair_select u_pair_select (
    .low    (in_low[46:1]),
    .select (select),
    .served (served)
  );

  logic [PAIRS*9-1:0] y_second;

  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    assign y_second[q*9 +: 9] = in_y[(2*q+2)*9 +: 9];
  end

  dfe_gather u_gather (
    .select                    (select),
    .level                     (in_level[93:2]),
    .alternate                 (in_alt[93:2]),
    .low                       (in_low[46:1]),
    .y_second                  (y_second),
    .level_distance            (in_level_distance),
    .alternate_distance        (in_alternate_distance),
    .weight                    (in_weight[187:4]),
    .pair_index                (pair_index),
    .level_first               (level_first),
    .downward_first            (downward_first),
    .low_first                 (low_first),
    .distance_first            (distance_first),
    .alternate_distance_first  (alternate_distance_first),
    .weight_first              (weight_first),
    .level_second              (level_second),
    .downward_second           (downward_second),
    .low_second                (low_second),
    .distance_second           (distance_second),
    .alternate_distance_second (alternate_distance_second),
    .y_second_gathered         (y_second_gathered),
    .weight_second             (weight_second)
  );

  // re-estimators, S8 to S10
  logic [REESTIMATORS-1:0]   served_low_first;
  logic [REESTIMATORS-1:0]   served_low_second;
  logic [REESTIMATORS*5-1:0] result_index;
  logic [REESTIMATORS*2-1:0] change_first;
  logic [REESTIMATORS*2-1:0] change_second;
  logic [REESTIMATORS*3-1:0] value_first;
  logic [REESTIMATORS*3-1:0] value_second;

  for (genvar r = 0; r < REESTIMATORS; r++) begin : g_reestimator
    dfe_reestimator u_reestimator (
      .gated_clk                 (gated_clk),
      .pair_index                (pair_index[r*5 +: 5]),
      .level_first               (level_first[r*2 +: 2]),
      .downward_first            (downward_first[r]),
      .low_first                 (low_first[r]),
      .distance_first            (distance_first[r*7 +: 7]),
      .alternate_distance_first  (alternate_distance_first[r*7 +: 7]),
      .weight_first              (weight_first[r*4 +: 4]),
      .level_second              (level_second[r*2 +: 2]),
      .downward_second           (downward_second[r]),
      .low_second                (low_second[r]),
      .distance_second           (distance_second[r*7 +: 7]),
      .alternate_distance_second (alternate_distance_second[r*7 +: 7]),
      .y_second                  (y_second_gathered[r*9 +: 9]),
      .weight_second             (weight_second[r*4 +: 4]),
      .threshold_moved           (threshold_moved_q),
      .target_moved              (target_moved_q),
      .shift                     (shift_q),
      .served_low_first          (served_low_first[r]),
      .served_low_second         (served_low_second[r]),
      .result_index              (result_index[r*5 +: 5]),
      .change_first              (change_first[r*2 +: 2]),
      .change_second             (change_second[r*2 +: 2]),
      .value_first               (value_first[r*3 +: 3]),
      .value_second              (value_second[r*3 +: 3])
    );
  end

  // symbol bytes: flagged symbols lose both LLRs in S8, changed bits are rewritten in S10
  // S9 and S10 hold their bytes inverted, so that each inverting flop output feeds the next stage and the
  // output port without an inverter.
  logic [383:0] s9_data;
  logic [383:0] merged;

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_symbol
    logic       flagged;
    logic [1:0] hard;
    logic [7:0] s8_byte_q;
    logic [7:0] s9_byte_n_q;
    logic [7:0] s10_byte_n_q;

    if (n == 0 || n == SYMBOLS - 1) begin : g_seam
      assign flagged = 1'b0;
    end
    else begin : g_paired
      assign flagged = in_low[n] && !served[(n-1)/2];
    end

    assign hard = dfe_pkg::gray(in_level[n*2 +: 2]);

    always_ff @(posedge gated_clk) begin
      s8_byte_q <= {flagged ? 6'd0 : in_llr[n*6 +: 6], hard};
      s9_byte_n_q <= ~s8_byte_q;
      s10_byte_n_q <= ~merged[n*8 +: 8];
    end

    assign s9_data[n*8 +: 8] = ~s9_byte_n_q;
    assign out_data[n*8 +: 8] = ~s10_byte_n_q;
  end

  dfe_merge u_merge (
    .pair_index    (result_index),
    .change_first  (change_first),
    .change_second (change_second),
    .value_first   (value_first),
    .value_second  (value_second),
    .data          (s9_data),
    .merged        (merged)
  );

  // flag count: every low-margin pair member and seam flag, less the members that reached a re-estimator
  logic [5:0] low_total;
  logic [5:0] low_total_q;
  logic [4:0] low_served;
  logic [5:0] flags_q;

  always_comb begin
    low_total = 6'(in_seam_flag[0]) + 6'(in_seam_flag[SYMBOLS-1]);
    for (int n = 1; n < SYMBOLS - 1; n++) begin
      low_total = low_total + 6'(in_low[n]);
    end
  end

  always_comb begin
    low_served = '0;
    for (int r = 0; r < REESTIMATORS; r++) begin
      low_served = low_served + 5'(served_low_first[r]) + 5'(served_low_second[r]);
    end
  end

  always_ff @(posedge gated_clk) begin
    low_total_q <= low_total;
    flags_q <= low_total_q - 6'(low_served);
    out_flags <= flags_q;
  end

endmodule
