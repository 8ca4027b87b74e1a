module dfe_branch
  import dfe_pkg::*;
(
  input  logic                   gated_clk,
  input  logic [47:0][1:0]       level,
  input  logic [47:0][1:0]       alternate,
  input  logic [47:0][8:0]       y,
  input  logic                   copy_clk,
  input  logic [20:0]            thresh,
  input  logic [27:0]            target,
  input  logic [3:0][9:0]        target_pair,
  input  logic [4:0]             theta,
  input  logic                   pick_take,
  input  logic [7:0]             pick_diff,
  input  logic                   follows,
  input  logic                   first_take,
  input  logic [7:0]             first_diff,
  input  logic [3:0]             first_weight,
  input  logic                   first_follows,
  input  logic [1:0]             first_differs,
  output logic [47:0][1:0]       branch_level,
  output logic [47:0][1:0]       branch_alternate,
  output logic [47:0][8:0]       branch_y,
  output logic [47:0]            low,
  output logic [47:0][3:0]       weight,
  output logic [46:1][6:0]       level_distance,
  output logic [46:1][6:0]       alternate_distance,
  output logic [47:0][6:0]       msb_raw,
  output logic [47:0][6:0]       lsb_raw,
  output logic [1:0]             seam_take,
  output logic [1:0][7:0]        seam_diff,
  output logic [1:0][1:0]        seam_differs,
  output logic [1:0]             seam_flag
);

  // configuration copy 5, kept beside the columns that it feeds
  logic [20:0]     thresh_q;
  logic [27:0]     target_q;
  logic [3:0][8:0] target_bound_q;
  logic [4:0]      theta_q;

  always_ff @(posedge copy_clk) begin
    thresh_q <= thresh;
    target_q <= target;
    theta_q <= theta;
    for (int j = 0; j < 4; j++) begin
      target_bound_q[j] <= bound_of_sum(target_pair[j]);
    end
  end

  logic [47:0][4:0] margin;
  logic [47:0]      low_margin;

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [6:0]      threshold;
    logic [1:0]      final_level;
    logic [1:0]      hard;
    logic [3:0][6:0] bd;
    logic [6:0]      min01;
    logic [6:0]      min23;
    logic [6:0]      min03;
    logic [6:0]      min12;
    logic [6:0]      msb_other;
    logic [6:0]      msb_own;
    logic [6:0]      lsb_other;
    logic [6:0]      lsb_own;
    logic [1:0]      level_q;
    logic [1:0]      alternate_n_q;
    logic [8:0]      y_n_q;
    logic            low_q;
    logic [3:0]      weight_q;
    logic [6:0]      msb_raw_q;
    logic [6:0]      lsb_raw_q;

    // margin: distance to the threshold between the level and its alternate
    assign threshold = threshold_of(level[n], alternate[n], thresh_q);
    assign margin[n] = 5'(distance_of(y[n], threshold, MARGIN_LIMIT));
    assign low_margin[n] = margin[n] < theta_q;

    // level, with the seam rewrite: a pick of the next word takes symbol 47 to its alternate
    if (n == 47) begin : g_rewrite
      assign final_level = pick_take ? alternate[n] : level[n];
    end
    else begin : g_level
      assign final_level = level[n];
    end

    assign hard = gray(final_level);

    // branch distances
    for (genvar j = 0; j < 4; j++) begin : g_target
      assign bd[j] = 7'(distance_of(y[n], target_q[7*j +: 7], DISTANCE_LIMIT));
    end

    // nearer target of each pair, by a compare of y with the pair's bound
    assign min01 = keeps_lower(y[n], target_bound_q[0]) ? bd[0] : bd[1];
    assign min23 = keeps_lower(y[n], target_bound_q[1]) ? bd[2] : bd[3];
    assign min03 = keeps_lower(y[n], target_bound_q[2]) ? bd[0] : bd[3];
    assign min12 = keeps_lower(y[n], target_bound_q[3]) ? bd[1] : bd[2];

    // raw LLR: the levels that disagree with the hard bit against those that agree
    assign msb_other = hard[1] ? min01 : min23;
    assign msb_own = hard[1] ? min23 : min01;
    assign lsb_other = hard[0] ? min03 : min12;
    assign lsb_own = hard[0] ? min12 : min03;

    // pass-through registers alternate in polarity, so each inverting flop output feeds the next stage directly
    always_ff @(posedge gated_clk) begin
      level_q <= final_level;
      alternate_n_q <= ~alternate[n];
      y_n_q <= ~y[n];
      low_q <= low_margin[n];
      msb_raw_q <= msb_other > msb_own ? msb_other - msb_own : 7'd0;
      lsb_raw_q <= lsb_other > lsb_own ? lsb_other - lsb_own : 7'd0;
    end

    // distances at the level and the alternate, read only by the re-estimation of the pair symbols
    if (n >= 1 && n <= 46) begin : g_pair_member
      logic [6:0] level_pick;
      logic [6:0] alternate_pick;
      logic [6:0] level_distance_q;
      logic [6:0] alternate_distance_q;

      // one-hot AND-OR picks
      always_comb begin
        level_pick = '0;
        alternate_pick = '0;
        for (int j = 0; j < 4; j++) begin
          level_pick = level_pick | (bd[j] & {7{final_level == 2'(j)}});
          alternate_pick = alternate_pick | (bd[j] & {7{alternate[n] == 2'(j)}});
        end
      end

      always_ff @(posedge gated_clk) begin
        level_distance_q <= level_pick;
        alternate_distance_q <= alternate_pick;
      end

      assign level_distance[n] = level_distance_q;
      assign alternate_distance[n] = alternate_distance_q;
    end

    // weight: the predecessor's margin, for symbol 0 the seam state's
    if (n == 0) begin : g_first_weight
      always_ff @(posedge gated_clk) begin
        weight_q <= first_weight;
      end
    end
    else begin : g_weight
      always_ff @(posedge gated_clk) begin
        weight_q <= margin[n-1] > 5'(WEIGHT_LIMIT) ? 4'(WEIGHT_LIMIT) : margin[n-1][3:0];
      end
    end

    // seam pick and flag of symbol 0
    if (n == 0) begin : g_first
      logic       take_q;
      logic [7:0] diff_q;
      logic [1:0] differs_q;
      logic       flag_q;

      always_ff @(posedge gated_clk) begin
        take_q <= first_take;
        diff_q <= first_diff;
        differs_q <= first_differs;
        flag_q <= low_margin[n] && !first_follows;
      end

      assign seam_take[0] = take_q;
      assign seam_diff[0] = diff_q;
      assign seam_differs[0] = differs_q;
      assign seam_flag[0] = flag_q;
    end

    // seam pick and flag of symbol 47
    if (n == 47) begin : g_last
      logic       take_q;
      logic [7:0] diff_q;
      logic [1:0] differs_q;
      logic       flag_q;

      always_ff @(posedge gated_clk) begin
        take_q <= pick_take;
        diff_q <= pick_diff;
        differs_q <= gray(level[n]) ^ gray(alternate[n]);
        flag_q <= low_margin[n] && !follows;
      end

      assign seam_take[1] = take_q;
      assign seam_diff[1] = diff_q;
      assign seam_differs[1] = differs_q;
      assign seam_flag[1] = flag_q;
    end

    assign branch_level[n] = level_q;
    assign branch_alternate[n] = ~alternate_n_q;
    assign branch_y[n] = ~y_n_q;
    assign low[n] = low_q;
    assign weight[n] = weight_q;
    assign msb_raw[n] = msb_raw_q;
    assign lsb_raw[n] = lsb_raw_q;
  end

endmodule
