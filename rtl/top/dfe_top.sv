module dfe_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [7:0]    rx_valid,
  input  logic [2687:0] rx_data,
  output logic [7:0]    fec_valid,
  output logic [3071:0] fec_data,
  output logic          fec_reset_done,
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,
  output logic          ring_out_reset_done,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int LANES = 8;

  logic core_reset;
  logic ring_reset;
  logic core_reset_s;
  logic tile_rst_n;

  dfe_reset_ctrl u_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .core_reset          (core_reset),
    .fec_reset_done      (fec_reset_done),
    .ring_reset          (ring_reset),
    .ring_out_reset_done (ring_out_reset_done),
    .core_reset_s        (core_reset_s)
  );

  assign tile_rst_n = !core_reset;

  // ring, west to east
  logic        ring_valid [LANES + 1];
  logic [47:0] ring_frame [LANES + 1];

  assign ring_valid[0]  = ring_in_valid;
  assign ring_frame[0]  = ring_in_data;
  assign ring_out_valid = ring_valid[LANES];
  assign ring_out_data  = ring_frame[LANES];

  // top chains are stitched after placement
  assign scan_out[3:0] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane

    logic         in_valid;
    logic [335:0] in_data;
    logic         out_valid;
    logic [383:0] out_data;
    logic         hist_valid;
    logic [7:0]   hist_addr;
    logic         stat_valid;
    logic [5:0]   stat_flags;
    logic         cfg_load;
    logic [5:0]   cfg_tap;
    logic [20:0]  cfg_thresh;
    logic [27:0]  cfg_target;
    logic [11:0]  cfg_shift;
    logic [4:0]   cfg_theta;
    logic [2:0]   cfg_errshift;
    logic         req;
    logic [2:0]   command;
    logic [7:0]   address;
    logic [31:0]  data;
    logic [5:0]   shadow_tap;
    logic [20:0]  shadow_thresh;
    logic [27:0]  shadow_target;
    logic [11:0]  shadow_shift;
    logic [4:0]   shadow_theta;
    logic [2:0]   shadow_errshift;
    logic         ack;
    logic [31:0]  result;
    logic         access_start;
    logic         access_write;
    logic [7:0]   access_address;
    logic [31:0]  access_data;
    logic         access_done;
    logic         read_done;
    logic [31:0]  read_data;

    dfe_in_feeder u_in_feeder (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .rx_valid   (rx_valid[k]),
      .rx_data    (rx_data[k*336 +: 336]),
      .in_valid   (in_valid),
      .in_data    (in_data)
    );

    dfe_tile u_tile (
      .core_clk     (core_clk),
      .rst_n        (tile_rst_n),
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
      .scan_en      (scan_en),
      .scan_in      (scan_in[4*k+4 +: 4]),
      .scan_out     (scan_out[4*k+4 +: 4])
    );

    dfe_out_feeder u_out_feeder (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .out_valid  (out_valid),
      .out_data   (out_data),
      .fec_valid  (fec_valid[k]),
      .fec_data   (fec_data[k*384 +: 384])
    );

    dfe_ring_node #(
      .LANE (k)
    ) u_node (
      .ring_clk        (ring_clk),
      .ring_reset      (ring_reset),
      .core_reset_s    (core_reset_s),
      .in_valid        (ring_valid[k]),
      .in_frame        (ring_frame[k]),
      .out_valid       (ring_valid[k+1]),
      .out_frame       (ring_frame[k+1]),
      .req             (req),
      .command         (command),
      .address         (address),
      .data            (data),
      .shadow_tap      (shadow_tap),
      .shadow_thresh   (shadow_thresh),
      .shadow_target   (shadow_target),
      .shadow_shift    (shadow_shift),
      .shadow_theta    (shadow_theta),
      .shadow_errshift (shadow_errshift),
      .ack             (ack),
      .result          (result)
    );

    dfe_lane_ctrl u_ctrl (
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .req             (req),
      .command         (command),
      .address         (address),
      .data            (data),
      .shadow_tap      (shadow_tap),
      .shadow_thresh   (shadow_thresh),
      .shadow_target   (shadow_target),
      .shadow_shift    (shadow_shift),
      .shadow_theta    (shadow_theta),
      .shadow_errshift (shadow_errshift),
      .ack             (ack),
      .result          (result),
      .cfg_load        (cfg_load),
      .cfg_tap         (cfg_tap),
      .cfg_thresh      (cfg_thresh),
      .cfg_target      (cfg_target),
      .cfg_shift       (cfg_shift),
      .cfg_theta       (cfg_theta),
      .cfg_errshift    (cfg_errshift),
      .stat_valid      (stat_valid),
      .stat_flags      (stat_flags),
      .access_start    (access_start),
      .access_write    (access_write),
      .access_address  (access_address),
      .access_data     (access_data),
      .access_done     (access_done),
      .read_done       (read_done),
      .read_data       (read_data)
    );

    dfe_hist u_hist (
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .hist_valid     (hist_valid),
      .hist_addr      (hist_addr),
      .access_start   (access_start),
      .access_write   (access_write),
      .access_address (access_address),
      .access_data    (access_data),
      .access_done    (access_done),
      .read_done      (read_done),
      .read_data      (read_data)
    );

  end

endmodule
