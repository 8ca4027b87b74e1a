// stands in for the kit's DFFHQN flops, for the same reason as the scan flop model
module dffhqn_model (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule
