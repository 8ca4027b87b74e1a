module dfe_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_reset,
  output logic fec_reset_done,
  output logic ring_reset,
  output logic ring_out_reset_done,
  output logic core_reset_s
);

  localparam logic [5:0] STRETCH = 6'd48;

  logic       core_port_high;
  logic       ring_port_high;
  logic [5:0] count_q;
  logic       core_reset_q;
  logic       reset_done_q;

  // core reset stretch
  dfe_sync u_core_sync (
    .clk      (core_clk),
    .clear    (1'b0),
    .async_in (core_rst_n),
    .sync_out (core_port_high)
  );

  always_ff @(posedge core_clk) begin
    if (!core_port_high) begin
      count_q <= '0;
    end
    else if (count_q < STRETCH) begin
      count_q <= count_q + 6'd1;
    end
    else begin
      count_q <= STRETCH;
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset_q <= !core_port_high || (count_q != STRETCH);
    reset_done_q <= core_port_high && (count_q == STRETCH);
  end

  assign core_reset     = core_reset_q;
  assign fec_reset_done = reset_done_q;

  // ring reset, the synchronizer's output without a stretch
  dfe_sync u_ring_sync (
    .clk      (ring_clk),
    .clear    (1'b0),
    .async_in (ring_rst_n),
    .sync_out (ring_port_high)
  );

  assign ring_reset          = !ring_port_high;
  assign ring_out_reset_done = ring_port_high;

  // core reset seen by the ring
  dfe_sync u_core_reset_sync (
    .clk      (ring_clk),
    .clear    (1'b0),
    .async_in (core_reset_q),
    .sync_out (core_reset_s)
  );

endmodule
