// stands in for the kit's SDFH scan flops, whose table models update in the active region: behind a clock gate a
// flop then takes its neighbour's new value in a zero-delay run, so this one updates with nonblocking assignments
module sdfh_model (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule
