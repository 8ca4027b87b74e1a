module dfe_out_feeder (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         out_valid,
  input  logic [383:0] out_data,
  output logic         fec_valid,
  output logic [383:0] fec_data
);

  logic         valid_q;
  logic [383:0] data_q;
  logic         data_clk;
  logic         accept;

  assign accept = !core_reset && out_valid;

  always_ff @(posedge core_clk) begin
    valid_q <= accept;
  end

  // soft outputs, held while no word is accepted
  dfe_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= out_data;
  end

  assign fec_valid = valid_q;
  assign fec_data  = data_q;

endmodule
