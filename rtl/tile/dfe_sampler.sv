module dfe_sampler
  import dfe_pkg::*;
(
  input  logic              core_clk,
  input  logic              gated_clk,
  input  logic              reset,
  input  logic              valid,
  input  logic [47:0][1:0]  level,
  input  logic [47:0][8:0]  y,
  input  logic [27:0]       target,
  input  logic [2:0]        errshift,
  output logic              hist_valid,
  output logic [7:0]        hist_addr
);

  // every fourth cycle, one symbol of the word in S5
  logic [1:0] phase_q;
  logic [5:0] index_q;
  logic       sample;

  assign sample = valid && phase_q == 2'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      phase_q <= 2'd0;
    end
    else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      index_q <= 6'd0;
    end
    else if (sample) begin
      index_q <= index_q >= 6'(SYMBOLS - SAMPLE_STEP) ? index_q - 6'(SYMBOLS - SAMPLE_STEP) : index_q + 6'(SAMPLE_STEP);
    end
  end

  // S6: the sampled symbol
  logic [1:0] selected_level;
  logic [8:0] selected_y;
  logic       sample_valid_q;
  logic [1:0] sample_level_q;
  logic [8:0] sample_y_q;

  always_comb begin
    selected_level = 2'd0;
    selected_y = 9'd0;
    for (int n = 0; n < SYMBOLS; n++) begin
      if (index_q == 6'(n)) begin
        selected_level = level[n];
        selected_y = y[n];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    sample_valid_q <= !reset && sample;
  end

  always_ff @(posedge gated_clk) begin
    sample_level_q <= selected_level;
    sample_y_q <= selected_y;
  end

  // S7: error bin, histogram address
  logic signed [9:0] error;
  logic signed [9:0] scaled;
  logic [5:0]        bin;
  logic              hist_valid_q;
  logic [7:0]        hist_addr_q;

  assign error = 10'(signed'(sample_y_q)) - 10'(signed'(target[7*sample_level_q +: 7]));
  assign scaled = (error >>> errshift) + 10'sd32;
  assign bin = scaled < 10'sd0 ? 6'd0 : scaled > 10'sd63 ? 6'd63 : scaled[5:0];

  always_ff @(posedge core_clk) begin
    hist_valid_q <= !reset && sample_valid_q;
  end

  always_ff @(posedge gated_clk) begin
    hist_addr_q <= {sample_level_q, bin};
  end

  assign hist_valid = hist_valid_q;
  assign hist_addr = hist_addr_q;

endmodule
