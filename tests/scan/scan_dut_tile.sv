module scan_dut (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  dfe_tile dut (
    .core_clk     (clk),
    .rst_n        (1'b1),
    .in_valid     (1'b0),
    .in_data      ('0),
    .out_valid    (),
    .out_data     (),
    .cfg_load     (1'b0),
    .cfg_tap      ('0),
    .cfg_thresh   ('0),
    .cfg_target   ('0),
    .cfg_shift    ('0),
    .cfg_theta    ('0),
    .cfg_errshift ('0),
    .hist_valid   (),
    .hist_addr    (),
    .stat_valid   (),
    .stat_flags   (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
