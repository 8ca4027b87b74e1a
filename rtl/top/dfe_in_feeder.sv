module dfe_in_feeder (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic [335:0] rx_data,
  output logic         in_valid,
  output logic [335:0] in_data
);

  logic         valid_q;
  logic [335:0] data_q;
  logic         data_clk;

  always_ff @(posedge core_clk) begin
    valid_q <= !core_reset && rx_valid;
  end

  // samples, clocked only for a valid word
  dfe_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= rx_data;
  end

  assign in_valid = valid_q;
  assign in_data  = data_q;

endmodule
