module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;
  localparam int PATTERN = 128;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  logic [CHAINS-1:0] sent [PATTERN];
  logic [CHAINS-1:0] received [$];
  int max_length = 4096;
  int flops = -1;
  int intact = 0;
  int flushed = 0;

  // the smallest delay at which the whole pattern comes out, inverted or not
  function automatic int chain_length(input int chain, output bit inverted);
    for (int delay = 1; delay <= max_length; delay++) begin
      bit match;
      inverted = received[delay][chain] ^ sent[0][chain];
      match = 1'b1;
      for (int index = 0; index < PATTERN && match; index++)
        match = (received[index + delay][chain] ^ inverted) == sent[index][chain];
      if (match)
        return delay;
    end
    return 0;
  endfunction

  initial begin : flush
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("flops=%d", flops));
    for (int index = 0; index < PATTERN; index++)
      for (int chain = 0; chain < CHAINS; chain++)
        sent[index][chain] = 1'($urandom_range(1));

    // shift the pattern in, then zeros, and record every scan output before each shift edge
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle <= PATTERN + max_length; cycle++) begin
      received.push_back(scan_out);
      scan_in = cycle < PATTERN ? sent[cycle] : '0;
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = chain_length(chain, inverted);
      if (length > 0) begin
        intact++;
        flushed += length;
        $display("chain %0d: %0d flops, %0s", chain, length, inverted ? "inverting" : "not inverting");
      end
      else begin
        $display("chain %0d: the pattern never came out whole within %0d cycles", chain, max_length);
      end
    end
    $display("FIGURE scan_chains_intact %0d", intact);
    $display("FIGURE scan_flops_flushed %0d", flushed);
    if (intact != CHAINS)
      $error("%0d of %0d chains lost bits", CHAINS - intact, CHAINS);
    if (flushed != flops)
      $error("%0d flops flushed, the netlist holds %0d scan flops", flushed, flops);
    $finish;
  end
endmodule
