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
  input  logic [3:0][7:0]       feedback,
  input  logic [8:0]            bound01,
  input  logic [8:0]            bound12,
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

  logic [46:0][1:0] resolved;

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [1:0] decided;
    logic [1:0] picked;
    logic [1:0] pred;
    logic [8:0] equalized;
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

    // S5: y under the decided predecessor, alternate; the level passes through inverted
    assign equalized = 9'(signed'(sample_q)) + 9'(signed'(feedback[pred]));

    always_ff @(posedge gated_clk) begin
      level_n_q <= ~resolved_q;
      alternate_q <= alternate_of(resolved_q, equalized, bound01, bound12);
      y_q <= equalized;
    end

    assign level[n] = ~level_n_q;
    assign alternate[n] = alternate_q;
    assign y[n] = y_q;
  end

endmodule
