module dfe_slicer
  import dfe_pkg::*;
(
  input  logic                  gated_clk,
  input  logic [47:0][6:0]      sample,
  input  logic [2:0][3:0][7:0]  effective,
  input  logic [3:0][7:0]       feedback,
  input  logic [9:0]            pair01,
  input  logic [9:0]            pair12,
  output logic [47:0][7:0]      map,
  output logic [47:0][6:0]      sliced_sample,
  output logic [3:0][8:0]       first_y,
  output logic [3:0][1:0]       first_alternate,
  output logic [3:0][8:0]       last_y,
  output logic [3:0][1:0]       last_alternate
);

  // alternate bounds of the seam symbols, finished beside the sample adders
  logic [8:0] bound01;
  logic [8:0] bound12;

  assign bound01 = bound_of_sum(pair01);
  assign bound12 = bound_of_sum(pair12);

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [7:0] offset;
    logic [7:0] candidates;
    logic [7:0] map_q;
    logic [6:0] sample_n_q;

    // level under each predecessor k: x against t_j + h * L(k), both in offset binary
    assign offset = {1'b0, ~sample[n][6], sample[n][5:0]};

    for (genvar k = 0; k < 4; k++) begin : g_pred
      logic [2:0] above;

      for (genvar j = 0; j < 3; j++) begin : g_threshold
        assign above[j] = offset >= effective[j][k];
      end

      assign candidates[2*k +: 2] = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
    end

    // pass-through registers alternate in polarity, so each inverting flop output feeds the next stage directly
    always_ff @(posedge gated_clk) begin
      map_q <= candidates;
      sample_n_q <= ~sample[n];
    end

    assign map[n] = map_q;
    assign sliced_sample[n] = ~sample_n_q;

    // seam symbols keep y and the alternate under each predecessor
    if (n == 0 || n == 47) begin : g_seam
      logic [3:0][8:0] y;
      logic [3:0][8:0] y_q;
      logic [3:0][1:0] alternate_q;

      for (genvar k = 0; k < 4; k++) begin : g_seam_pred
        assign y[k] = 9'(signed'(sample[n])) + 9'(signed'(feedback[k]));
      end

      always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 4; k++) begin
          y_q[k] <= y[k];
          alternate_q[k] <= alternate_of(candidates[2*k +: 2], y[k], bound01, bound12);
        end
      end

      if (n == 0) begin : g_first
        assign first_y = y_q;
        assign first_alternate = alternate_q;
      end
      else begin : g_last
        assign last_y = y_q;
        assign last_alternate = alternate_q;
      end
    end
  end

endmodule
