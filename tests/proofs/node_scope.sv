module dfe_node_scope (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_s,
  input  logic        in_valid,
  input  logic [47:0] in_frame,
  input  logic        ack,
  input  logic [31:0] result,
  output logic        out_valid,
  output logic [47:0] out_frame,
  output logic        req,
  output logic [2:0]  command,
  output logic [7:0]  address,
  output logic [31:0] data,
  output logic [5:0]  shadow_tap,
  output logic [20:0] shadow_thresh,
  output logic [27:0] shadow_target,
  output logic [11:0] shadow_shift,
  output logic [4:0]  shadow_theta,
  output logic [2:0]  shadow_errshift
);

  // Lane 5's node, on the ring clock without a clock gate. The inputs from the core domain are left free in
  // every cycle.
  dfe_ring_node #(
    .LANE (4'd5)
  ) u_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_s    (core_reset_s),
    .in_valid        (in_valid),
    .in_frame        (in_frame),
    .out_valid       (out_valid),
    .out_frame       (out_frame),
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

endmodule
