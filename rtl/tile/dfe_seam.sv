module dfe_seam
  import dfe_pkg::*;
(
  input  logic            core_clk,
  input  logic            gated_clk,
  input  logic            reset,
  input  logic            valid,
  input  logic [4:0]      theta,
  input  logic [3:0][1:0] first_level,
  input  logic [3:0]      first_low,
  input  logic [5:0][7:0] first_cost,
  input  logic [3:0][1:0] seam_level,
  input  logic [3:0][4:0] seam_margin,
  input  logic [3:0][1:0] seam_alternate,
  input  logic [3:0][7:0] seam_delta,
  output logic            take,
  output logic [1:0]      decided_start,
  output logic [1:0]      alternate_start,
  output logic            follows,
  output logic            pick_take,
  output logic [7:0]      pick_diff,
  output logic [1:0]      first_pred,
  output logic [3:0]      first_weight,
  output logic            first_follows,
  output logic [1:0]      first_differs
);

  // S3: seam tables, kept beside the state
  logic [3:0][1:0] table_level_q;
  logic [3:0][4:0] table_margin_q;
  logic [3:0][1:0] table_alternate_q;
  logic [3:0][7:0] table_delta_q;

  always_ff @(posedge gated_clk) begin
    table_level_q <= seam_level;
    table_margin_q <= seam_margin;
    table_alternate_q <= seam_alternate;
    table_delta_q <= seam_delta;
  end

  // state of the previous valid word's symbol 47; delta is dp - dq
  logic [1:0] lp_q;
  logic [4:0] mp_q;
  logic [1:0] ap_q;
  logic [7:0] delta_q;
  logic       follows_q;

  // pick
  logic       consider;
  logic [7:0] cost;
  logic [8:0] sum;

  assign decided_start = first_level[lp_q];
  assign alternate_start = first_level[ap_q];
  assign consider = follows_q && (mp_q < theta || first_low[lp_q]);

  // cost = e0[lp] - e0[ap] - 1, stored for the six adjacent (lp, ap) pairs
  always_comb begin
    case ({lp_q, ap_q})
      4'b00_01: cost = first_cost[0];
      4'b01_00: cost = first_cost[1];
      4'b01_10: cost = first_cost[2];
      4'b10_01: cost = first_cost[3];
      4'b10_11: cost = first_cost[4];
      4'b11_10: cost = first_cost[5];
      default: cost = first_cost[0];
    endcase
  end

  // take when (dp + e0[lp]) - (dq + e0[ap]) > 0
  assign sum = {delta_q[7], delta_q} + {cost[7], cost};
  assign take = valid && consider && !sum[8];

  // next state from the tables, both candidates muxed ahead of take
  logic [1:0] decided_level;
  logic [4:0] decided_margin;
  logic [1:0] decided_alternate;
  logic [7:0] decided_delta;
  logic [1:0] alternate_level;
  logic [4:0] alternate_margin;
  logic [1:0] alternate_alternate;
  logic [7:0] alternate_delta;

  assign decided_level = table_level_q[decided_start];
  assign decided_margin = table_margin_q[decided_start];
  assign decided_alternate = table_alternate_q[decided_start];
  assign decided_delta = table_delta_q[decided_start];
  assign alternate_level = table_level_q[alternate_start];
  assign alternate_margin = table_margin_q[alternate_start];
  assign alternate_alternate = table_alternate_q[alternate_start];
  assign alternate_delta = table_delta_q[alternate_start];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lp_q <= 2'd1;
      mp_q <= 5'd0;
      ap_q <= 2'd2;
      delta_q <= 8'd0;
    end
    else if (valid) begin
      lp_q <= take ? alternate_level : decided_level;
      mp_q <= take ? alternate_margin : decided_margin;
      ap_q <= take ? alternate_alternate : decided_alternate;
      delta_q <= take ? alternate_delta : decided_delta;
    end
  end

  always_ff @(posedge core_clk) begin
    follows_q <= !reset && valid;
  end

  assign follows = follows_q;

  // pick outputs, registered with the word
  logic       pick_take_q;
  logic [7:0] pick_diff_q;
  logic [1:0] first_pred_q;
  logic [3:0] first_weight_q;
  logic       first_follows_q;
  logic [1:0] first_differs_q;

  always_ff @(posedge gated_clk) begin
    pick_take_q <= take;
    pick_diff_q <= sum[7:0] + 8'd1;
    first_pred_q <= take ? ap_q : lp_q;
    first_weight_q <= mp_q > 5'(WEIGHT_LIMIT) ? 4'(WEIGHT_LIMIT) : mp_q[3:0];
    first_follows_q <= follows_q;
    first_differs_q <= gray(decided_start) ^ gray(alternate_start);
  end

  assign pick_take = pick_take_q;
  assign pick_diff = pick_diff_q;
  assign first_pred = first_pred_q;
  assign first_weight = first_weight_q;
  assign first_follows = first_follows_q;
  assign first_differs = first_differs_q;

endmodule
