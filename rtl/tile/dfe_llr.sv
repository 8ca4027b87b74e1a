module dfe_llr
  import dfe_pkg::*;
(
  input  logic                   gated_clk,
  input  logic [47:0][1:0]       level,
  input  logic [47:0][1:0]       alternate,
  input  logic [47:0][8:0]       y,
  input  logic [47:0]            low,
  input  logic [47:0][3:0]       weight,
  input  logic [46:1][6:0]       level_distance,
  input  logic [46:1][6:0]       alternate_distance,
  input  logic [47:0][6:0]       msb_raw,
  input  logic [47:0][6:0]       lsb_raw,
  input  logic [1:0]             seam_take,
  input  logic [1:0][7:0]        seam_diff,
  input  logic [1:0][1:0]        seam_differs,
  input  logic [1:0]             seam_flag,
  input  logic [11:0]            shift,
  output logic [47:0][1:0]       llr_level,
  output logic [47:0][1:0]       llr_alternate,
  output logic [47:0][8:0]       llr_y,
  output logic [47:0]            llr_low,
  output logic [47:0][3:0]       llr_weight,
  output logic [46:1][6:0]       llr_level_distance,
  output logic [46:1][6:0]       llr_alternate_distance,
  output logic [47:0][5:0]       llr,
  output logic [47:0]            llr_seam_flag
);

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [2:0] scale;
    logic [7:0] msb_input;
    logic [7:0] lsb_input;
    logic [2:0] msb_llr;
    logic [2:0] lsb_llr;
    logic [1:0] level_n_q;
    logic [1:0] alternate_q;
    logic [8:0] y_q;
    logic       low_n_q;
    logic [3:0] weight_n_q;
    logic [5:0] llr_q;

    assign scale = shift[3*level[n] +: 3];

    // a taken seam pick replaces the bits that it changed by the weighted cost difference
    if (n == 0 || n == 47) begin : g_seam
      localparam int SIDE = n == 0 ? 0 : 1;

      assign msb_input = seam_take[SIDE] && seam_differs[SIDE][1] ? seam_diff[SIDE] : {1'b0, msb_raw[n]};
      assign lsb_input = seam_take[SIDE] && seam_differs[SIDE][0] ? seam_diff[SIDE] : {1'b0, lsb_raw[n]};
    end
    else begin : g_plain
      assign msb_input = {1'b0, msb_raw[n]};
      assign lsb_input = {1'b0, lsb_raw[n]};
    end

    assign msb_llr = weigh(msb_input, weight[n], scale);
    assign lsb_llr = weigh(lsb_input, weight[n], scale);

    // pass-through registers alternate in polarity, so each inverting flop output feeds the next stage directly
    always_ff @(posedge gated_clk) begin
      level_n_q <= ~level[n];
      alternate_q <= alternate[n];
      y_q <= y[n];
      low_n_q <= ~low[n];
      weight_n_q <= ~weight[n];
    end

    // distances of the pair symbols
    if (n >= 1 && n <= 46) begin : g_pair_member
      logic [6:0] level_distance_n_q;
      logic [6:0] alternate_distance_n_q;

      always_ff @(posedge gated_clk) begin
        level_distance_n_q <= ~level_distance[n];
        alternate_distance_n_q <= ~alternate_distance[n];
      end

      assign llr_level_distance[n] = ~level_distance_n_q;
      assign llr_alternate_distance[n] = ~alternate_distance_n_q;
    end

    // seam members that no pick could consider lose both LLRs
    if (n == 0 || n == 47) begin : g_flag
      localparam int SIDE = n == 0 ? 0 : 1;
      logic flag_q;

      always_ff @(posedge gated_clk) begin
        llr_q <= seam_flag[SIDE] ? 6'd0 : {msb_llr, lsb_llr};
        flag_q <= seam_flag[SIDE];
      end

      assign llr_seam_flag[n] = flag_q;
    end
    else begin : g_unflagged
      always_ff @(posedge gated_clk) begin
        llr_q <= {msb_llr, lsb_llr};
      end

      assign llr_seam_flag[n] = 1'b0;
    end

    assign llr_level[n] = ~level_n_q;
    assign llr_alternate[n] = alternate_q;
    assign llr_y[n] = y_q;
    assign llr_low[n] = ~low_n_q;
    assign llr_weight[n] = ~weight_n_q;
    assign llr[n] = llr_q;
  end

endmodule
