module dfe_resolve
  import dfe_pkg::*;
(
  input  logic                   gated_clk,
  input  logic [47:0][7:0]       map,
  input  logic [47:0][6:0]       sample,
  input  logic [3:0][8:0]        first_y,
  input  logic [3:0][1:0]        first_alternate,
  input  logic [3:0][8:0]        last_y,
  input  logic [3:0][1:0]        last_alternate,
  input  logic [20:0]            thresh,
  input  logic [27:0]            target,
  input  logic [4:0]             theta,
  output logic [47:1][7:0]       composed,
  output logic [47:0][6:0]       resolved_sample,
  output logic [3:0][1:0]        first_level,
  output logic [3:0]             first_low,
  output logic [5:0][7:0]        first_cost,
  output logic [3:0][1:0]        seam_level,
  output logic [3:0][4:0]        seam_margin,
  output logic [3:0][1:0]        seam_alternate,
  output logic [3:0][7:0]        seam_delta
);

  // (later o earlier)(k) = later(earlier(k))
  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    for (int k = 0; k < 4; k++) begin
      compose[2*k +: 2] = later[2*earlier[2*k +: 2] +: 2];
    end
  endfunction

  // node m holds symbol m+1; level j joins each node whose bit j is set with the last node of the lower half
  function automatic int source_of(input int m, input int j);
    return ((m >> (j + 1)) << (j + 1)) + (1 << j) - 1;
  endfunction

  // S2: prefix levels 0 to 2
  logic [7:0] early [4][47];

  always_comb begin
    for (int m = 0; m < 47; m++) begin
      early[0][m] = map[m+1];
    end
    for (int j = 0; j < 3; j++) begin
      for (int m = 0; m < 47; m++) begin
        if (((m >> j) & 1) == 1) begin
          early[j+1][m] = compose(early[j][m], early[j][source_of(m, j)]);
        end
        else begin
          early[j+1][m] = early[j][m];
        end
      end
    end
  end

  logic [47:1][7:0] prefix;

  // S3: prefix levels 3 to 5
  logic [7:0] late [4][47];

  always_comb begin
    for (int m = 0; m < 47; m++) begin
      late[0][m] = prefix[m+1];
    end
    for (int j = 0; j < 3; j++) begin
      for (int m = 0; m < 47; m++) begin
        if (((m >> (j + 3)) & 1) == 1) begin
          late[j+1][m] = compose(late[j][m], late[j][source_of(m, j + 3)]);
        end
        else begin
          late[j+1][m] = late[j][m];
        end
      end
    end
  end

  for (genvar n = 0; n < 48; n++) begin : g_symbol
    logic [6:0] middle_sample_q;
    logic [6:0] late_sample_n_q;

    // pass-through registers alternate in polarity, so each inverting flop output feeds the next stage directly
    always_ff @(posedge gated_clk) begin
      middle_sample_q <= sample[n];
      late_sample_n_q <= ~middle_sample_q;
    end

    assign resolved_sample[n] = ~late_sample_n_q;

    if (n >= 1) begin : g_prefix
      logic [7:0] prefix_q;
      logic [7:0] composed_q;

      always_ff @(posedge gated_clk) begin
        prefix_q <= early[3][n-1];
        composed_q <= late[3][n-1];
      end

      assign prefix[n] = prefix_q;
      assign composed[n] = composed_q;
    end

    if (n == 0) begin : g_first
      // S2
      logic [3:0][1:0] level_q;
      logic [3:0]      low_q;
      logic [3:0][6:0] distance_q;

      for (genvar k = 0; k < 4; k++) begin : g_pred
        logic [1:0] level;
        logic [4:0] margin;

        assign level = map[0][2*k +: 2];
        assign margin = 5'(distance_of(first_y[k], threshold_of(level, first_alternate[k], thresh), MARGIN_LIMIT));

        always_ff @(posedge gated_clk) begin
          level_q[k] <= level;
          low_q[k] <= margin < theta;
          distance_q[k] <= 7'(distance_of(first_y[k], target[7*level +: 7], DISTANCE_LIMIT));
        end
      end


      // S3: cost = e0[lp] - e0[ap] - 1 for (lp, ap) = (0,1) (1,0) (1,2) (2,1) (2,3) (3,2)
      logic [3:0][1:0] late_level_q;
      logic [3:0]      late_low_q;
      logic [5:0][7:0] cost_q;

      always_ff @(posedge gated_clk) begin
        late_level_q <= level_q;
        late_low_q <= low_q;
        cost_q[0] <= {1'b0, distance_q[0]} - {1'b0, distance_q[1]} - 8'd1;
        cost_q[1] <= {1'b0, distance_q[1]} - {1'b0, distance_q[0]} - 8'd1;
        cost_q[2] <= {1'b0, distance_q[1]} - {1'b0, distance_q[2]} - 8'd1;
        cost_q[3] <= {1'b0, distance_q[2]} - {1'b0, distance_q[1]} - 8'd1;
        cost_q[4] <= {1'b0, distance_q[2]} - {1'b0, distance_q[3]} - 8'd1;
        cost_q[5] <= {1'b0, distance_q[3]} - {1'b0, distance_q[2]} - 8'd1;
      end

      assign first_level = late_level_q;
      assign first_low = late_low_q;
      assign first_cost = cost_q;
    end

    if (n == 47) begin : g_last
      // S2
      logic [3:0][4:0] margin_q;
      logic [3:0][1:0] alternate_q;
      logic [3:0][6:0] distance_q;
      logic [3:0][6:0] alternate_distance_q;

      for (genvar k = 0; k < 4; k++) begin : g_pred
        logic [1:0] level;
        logic [1:0] alternate;

        assign level = map[47][2*k +: 2];
        assign alternate = last_alternate[k];

        always_ff @(posedge gated_clk) begin
          margin_q[k] <= 5'(distance_of(last_y[k], threshold_of(level, alternate, thresh), MARGIN_LIMIT));
          alternate_q[k] <= alternate;
          distance_q[k] <= 7'(distance_of(last_y[k], target[7*level +: 7], DISTANCE_LIMIT));
          alternate_distance_q[k] <= 7'(distance_of(last_y[k], target[7*alternate +: 7], DISTANCE_LIMIT));
        end
      end


      // S3: seam tables indexed by symbol 0's level, through F_46 and F_47; the seam registers them
      logic [3:0][7:0] delta;

      for (genvar k = 0; k < 4; k++) begin : g_pred_delta
        assign delta[k] = {1'b0, distance_q[k]} - {1'b0, alternate_distance_q[k]};
      end

      for (genvar start = 0; start < 4; start++) begin : g_start
        logic [1:0] pred;

        assign pred = late[3][45][2*start +: 2];
        assign seam_level[start] = late[3][46][2*start +: 2];
        assign seam_margin[start] = margin_q[pred];
        assign seam_alternate[start] = alternate_q[pred];
        assign seam_delta[start] = delta[pred];
      end
    end
  end

endmodule
