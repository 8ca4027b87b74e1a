module dfe_branch
  import dfe_pkg::*;
(
  input  logic                   gated_clk,
  input  logic [47:0][1:0]       level,
  input  logic [47:0][1:0]       alternate,
  input  logic [47:0][8:0]       y,
  input  logic [20:0]            thresh,
  input  logic [27:0]            target,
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
  output logic [47:0][3:0][6:0]  distance,
  output logic [47:0][7:0]       msb_delta,
  output logic [47:0][7:0]       lsb_delta,
  output logic [1:0]             seam_take,
  output logic [1:0][7:0]        seam_diff,
  output logic [1:0][1:0]        seam_differs,
  output logic [1:0]             seam_flag
);

  logic [47:0][4:0] margin;
  logic [47:0]      low_margin;

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [6:0]      threshold;
    logic [3:0][6:0] bd;
    logic [6:0]      min01;
    logic [6:0]      min23;
    logic [6:0]      min03;
    logic [6:0]      min12;
    logic [1:0]      level_q;
    logic [1:0]      alternate_q;
    logic [8:0]      y_q;
    logic            low_q;
    logic [3:0]      weight_q;
    logic [3:0][6:0] distance_q;
    logic [7:0]      msb_delta_q;
    logic [7:0]      lsb_delta_q;

    // margin: distance to the threshold between the level and its alternate
    assign threshold = level[n] == 2'd0 || alternate[n] == 2'd0 ? thresh[6:0] : level[n] == 2'd3 || alternate[n] == 2'd3 ? thresh[20:14] : thresh[13:7];
    assign margin[n] = 5'(distance_of(y[n], threshold, MARGIN_LIMIT));
    assign low_margin[n] = margin[n] < theta;

    // branch distances and the two min differences of the LLR
    for (genvar j = 0; j < 4; j++) begin : g_target
      assign bd[j] = 7'(distance_of(y[n], target[7*j +: 7], DISTANCE_LIMIT));
    end

    assign min01 = bd[0] < bd[1] ? bd[0] : bd[1];
    assign min23 = bd[2] < bd[3] ? bd[2] : bd[3];
    assign min03 = bd[0] < bd[3] ? bd[0] : bd[3];
    assign min12 = bd[1] < bd[2] ? bd[1] : bd[2];

    always_ff @(posedge gated_clk) begin
      alternate_q <= alternate[n];
      y_q <= y[n];
      low_q <= low_margin[n];
      distance_q <= bd;
      msb_delta_q <= {1'b0, min01} - {1'b0, min23};
      lsb_delta_q <= {1'b0, min03} - {1'b0, min12};
    end

    // level, with the seam rewrite: a pick of the next word takes symbol 47 to its alternate
    if (n == 47) begin : g_rewrite
      always_ff @(posedge gated_clk) begin
        level_q <= pick_take ? alternate[n] : level[n];
      end
    end
    else begin : g_level
      always_ff @(posedge gated_clk) begin
        level_q <= level[n];
      end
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
    assign branch_alternate[n] = alternate_q;
    assign branch_y[n] = y_q;
    assign low[n] = low_q;
    assign weight[n] = weight_q;
    assign distance[n] = distance_q;
    assign msb_delta[n] = msb_delta_q;
    assign lsb_delta[n] = lsb_delta_q;
  end

endmodule
