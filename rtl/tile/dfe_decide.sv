module dfe_decide
  import dfe_pkg::*;
(
  input  logic                  gated_clk,
  input  logic [47:1][7:0]      composed,
  input  logic [47:0][6:0]      sample,
  input  logic                  take,
  input  logic [1:0]            decided_start,
  input  logic [1:0]            alternate_start,
  input  logic [1:0]            first_pred,
  input  logic                  copy_clk,
  input  logic [5:0]            tap,
  input  logic [9:0]            pair01,
  input  logic [9:0]            pair12,
  input  logic                  seam_take,
  input  logic [7:0]            seam_diff,
  input  logic [3:0]            seam_weight,
  input  logic                  seam_follows,
  input  logic [1:0]            seam_differs,
  output logic [47:0][1:0]      level,
  output logic [47:0][1:0]      alternate,
  output logic [47:0][8:0]      y,
  output logic                  first_take,
  output logic [7:0]            first_diff,
  output logic [3:0]            first_weight,
  output logic                  first_follows,
  output logic [1:0]            first_differs
);

  // configuration copy 4, kept beside the columns that it feeds
  // Each alternate bound is held as an offset-binary compare value under every predecessor, so that no adder
  // waits for the predecessor's level.
  logic [3:0][7:0]      tap_feedback;
  logic [8:0]           bound01;
  logic [8:0]           bound12;
  logic [3:0][7:0]      feedback_q;
  logic [1:0][3:0][7:0] bound_offset_q;
  logic [1:0][1:0]      bound_flags_q;

  assign tap_feedback = feedback_of(tap);
  assign bound01 = bound_of_sum(pair01);
  assign bound12 = bound_of_sum(pair12);

  always_ff @(posedge copy_clk) begin
    feedback_q <= tap_feedback;
    bound_flags_q[0] <= bound01[8:7];
    bound_flags_q[1] <= bound12[8:7];
    for (int k = 0; k < 4; k++) begin
      bound_offset_q[0][k] <= effective_of(bound01[6:0], tap_feedback[k]);
      bound_offset_q[1][k] <= effective_of(bound12[6:0], tap_feedback[k]);
    end
  end

  logic [46:0][1:0] resolved;

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [1:0] decided;
    logic [1:0] picked;
    logic [1:0] pred;
    logic [3:0][8:0] equalized;
    logic [7:0] offset;
    logic [7:0] bound_offset;
    logic       lower;
    logic [1:0] resolved_q;
    logic [6:0] sample_q;
    logic [1:0] level_n_q;
    logic [1:0] alternate_q;
    logic [8:0] y_q;

    // S4: F_n(l0), both starts resolved ahead of take
    if (n == 0) begin : g_first
      logic       take_q;
      logic [7:0] diff_q;
      logic [3:0] weight_q;
      logic       follows_q;
      logic [1:0] differs_q;

      assign decided = decided_start;
      assign picked = alternate_start;
      assign pred = first_pred;

      // seam pick of this word, on to S5
      always_ff @(posedge gated_clk) begin
        take_q <= seam_take;
        diff_q <= seam_diff;
        weight_q <= seam_weight;
        follows_q <= seam_follows;
        differs_q <= seam_differs;
      end

      assign first_take = take_q;
      assign first_diff = diff_q;
      assign first_weight = weight_q;
      assign first_follows = follows_q;
      assign first_differs = differs_q;
    end
    else begin : g_rest
      assign decided = composed[n][2*decided_start +: 2];
      assign picked = composed[n][2*alternate_start +: 2];
      assign pred = resolved[n-1];
    end

    always_ff @(posedge gated_clk) begin
      resolved_q <= take ? picked : decided;
      sample_q <= sample[n];
    end

    if (n < 47) begin : g_pred_out
      assign resolved[n] = resolved_q;
    end

    // S5: y under every predecessor, then picked by the decided one; the level passes through inverted
    for (genvar k = 0; k < 4; k++) begin : g_equalized
      assign equalized[k] = 9'(signed'(sample_q)) + 9'(signed'(feedback_q[k]));
    end

    // alternate: one compare of the sample with the level's bound under the predecessor
    assign offset = {1'b0, ~sample_q[6], sample_q[5:0]};
    assign bound_offset = bound_offset_q[resolved_q[1]][pred];
    assign lower = nearer_lower(bound_flags_q[resolved_q[1]], offset >= bound_offset);

    always_ff @(posedge gated_clk) begin
      level_n_q <= ~resolved_q;
      alternate_q <= alternate_by(resolved_q, lower);
      y_q <= equalized[pred];
    end

    assign level[n] = ~level_n_q;
    assign alternate[n] = alternate_q;
    assign y[n] = y_q;
  end

endmodule
