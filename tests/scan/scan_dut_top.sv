module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // both clocks shift at the same rate
  dfe_top dut (
    .core_clk            (clk),
    .core_rst_n          (1'b1),
    .ring_clk            (clk),
    .ring_rst_n          (1'b1),
    .rx_valid            ('0),
    .rx_data             ('0),
    .fec_valid           (),
    .fec_data            (),
    .fec_reset_done      (),
    .ring_in_valid       (1'b0),
    .ring_in_data        ('0),
    .ring_out_valid      (),
    .ring_out_data       (),
    .ring_out_reset_done (),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

endmodule
