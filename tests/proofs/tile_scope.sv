module dfe_tile_scope (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [335:0] in_data,
  input  logic         cfg_load,
  input  logic [5:0]   cfg_tap,
  input  logic [20:0]  cfg_thresh,
  input  logic [27:0]  cfg_target,
  input  logic [11:0]  cfg_shift,
  input  logic [4:0]   cfg_theta,
  input  logic [2:0]   cfg_errshift,
  output logic         out_valid,
  output logic [383:0] out_word,
  output logic         stat_valid,
  output logic [5:0]   stat_word,
  output logic         hist_valid,
  output logic [7:0]   hist_word
);

  // The whole lane tile, with each output compared only while its valid bit is high. The top reads out_data,
  // stat_flags and hist_addr only with their valid bits, and the output feeder holds the last word otherwise.
  logic [383:0] out_data;
  logic [5:0]   stat_flags;
  logic [7:0]   hist_addr;
  logic [3:0]   scan_out;

  dfe_tile u_tile (
    .core_clk     (core_clk),
    .rst_n        (!reset),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .cfg_load     (cfg_load),
    .cfg_tap      (cfg_tap),
    .cfg_thresh   (cfg_thresh),
    .cfg_target   (cfg_target),
    .cfg_shift    (cfg_shift),
    .cfg_theta    (cfg_theta),
    .cfg_errshift (cfg_errshift),
    .hist_valid   (hist_valid),
    .hist_addr    (hist_addr),
    .stat_valid   (stat_valid),
    .stat_flags   (stat_flags),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  assign out_word = out_valid ? out_data : '0;
  assign stat_word = stat_valid ? stat_flags : '0;
  assign hist_word = hist_valid ? hist_addr : '0;

endmodule
