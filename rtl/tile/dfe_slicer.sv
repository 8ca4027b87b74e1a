module dfe_slicer
  import dfe_pkg::*;
(
  input  logic                  gated_clk,
  input  logic [47:0][6:0]      sample,
  input  logic [2:0][3:0][7:0]  effective,
  input  logic [3:0][7:0]       feedback,
  output logic [47:0][7:0]      map,
  output logic [47:0][6:0]      sliced_sample,
  output logic [3:0][8:0]       first_y,
  output logic [3:0][8:0]       last_y
);

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [7:0] candidates;
    logic [7:0] map_q;
    logic [6:0] sample_q;

    // level under each predecessor k: x against t_j + h * L(k)
    for (genvar k = 0; k < 4; k++) begin : g_pred
      logic [2:0] above;

      for (genvar j = 0; j < 3; j++) begin : g_threshold
        assign above[j] = 8'(signed'(sample[n])) >= signed'(effective[j][k]);
      end

      assign candidates[2*k +: 2] = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
    end

    always_ff @(posedge gated_clk) begin
      map_q <= candidates;
      sample_q <= sample[n];
    end

    assign map[n] = map_q;
    assign sliced_sample[n] = sample_q;

    // seam symbols keep y under each predecessor
    if (n == 0 || n == 47) begin : g_seam
      logic [3:0][8:0] y_q;

      always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 4; k++) begin
          y_q[k] <= 9'(signed'(sample[n])) + 9'(signed'(feedback[k]));
        end
      end

      if (n == 0) begin : g_first
        assign first_y = y_q;
      end
      else begin : g_last
        assign last_y = y_q;
      end
    end
  end

endmodule
