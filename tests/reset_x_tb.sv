module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CONTROLS = 3 * LANES + LANES + 3;
  localparam real CORE_HALF = 0.452;
  localparam real RING_HALF = 5.0;

  // reset timing in cycles of each clock
  localparam int UNKNOWN_START = 4;
  localparam int RING_RESET_CYCLES = 12;
  localparam int CORE_ACTED = 16;
  localparam int RING_ACTED = 4;
  localparam int CORE_AFTER = 120;
  localparam int RING_AFTER = 12;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic [7:0] rx_valid = 'x;
  logic [2687:0] rx_data = 'x;
  logic ring_in_valid = 1'bx;
  logic [47:0] ring_in_data = 'x;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = 'x;
  wire [7:0] fec_valid;
  wire [3071:0] fec_data;
  wire fec_reset_done;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire ring_out_reset_done;
  wire [35:0] scan_out;

  dfe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .fec_reset_done(fec_reset_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_reset_done(ring_out_reset_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // tile control ports, as the top connects them
  wire [LANES-1:0] tile_out_valid;
  wire [LANES-1:0] tile_hist_valid;
  wire [LANES-1:0] tile_stat_valid;
  for (genvar k = 0; k < LANES; k++) begin : g_probe
    assign tile_out_valid[k] = dut.g_lane[k].u_tile.out_valid;
    assign tile_hist_valid[k] = dut.g_lane[k].u_tile.hist_valid;
    assign tile_stat_valid[k] = dut.g_lane[k].u_tile.stat_valid;
  end

  wire [CONTROLS-1:0] controls = {ring_out_reset_done, ring_out_valid, fec_reset_done, fec_valid,
                                  tile_stat_valid, tile_hist_valid, tile_out_valid};

  function automatic string control_name(input int index);
    if (index < LANES)
      return $sformatf("g_lane[%0d].u_tile.out_valid", index);
    if (index < 2 * LANES)
      return $sformatf("g_lane[%0d].u_tile.hist_valid", index - LANES);
    if (index < 3 * LANES)
      return $sformatf("g_lane[%0d].u_tile.stat_valid", index - 2 * LANES);
    if (index < 4 * LANES)
      return $sformatf("fec_valid[%0d]", index - 3 * LANES);
    if (index == 4 * LANES)
      return "fec_reset_done";
    if (index == 4 * LANES + 1)
      return "ring_out_valid";
    return "ring_out_reset_done";
  endfunction

  // a plain run asserts both resets; +no_core_reset leaves the core reset high, which must fail
  bit core_reset_asserted = 1'b1;
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;
  bit [CONTROLS-1:0] unknown = '0;
  int words_in = 0;
  int words_out = 0;

  initial begin : core_clock
    forever begin
      #CORE_HALF core_clk = 1'b1;
      #CORE_HALF core_clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #1.7;
    forever begin
      #RING_HALF ring_clk = 1'b1;
      #RING_HALF ring_clk = 1'b0;
    end
  end

  // ring domain
  initial begin : ring_stimulus
    repeat (UNKNOWN_START) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RING_ACTED) @(negedge ring_clk);
        ring_judged = 1'b1;
      end
    join_none
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_rst_n = 1'b1;

    // one read frame to node 3 once the ring is out of reset
    wait (ring_out_reset_done === 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 4'd3, 10'h013, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (RING_AFTER) @(negedge ring_clk);
    ring_done = 1'b1;
  end

  // core domain
  initial begin : core_stimulus
    core_reset_asserted = !$test$plusargs("no_core_reset");
    repeat (UNKNOWN_START) @(negedge core_clk);
    if (core_reset_asserted)
      core_rst_n = 1'b0;
    else
      core_rst_n = 1'b1;
    fork
      begin
        repeat (CORE_ACTED) @(negedge core_clk);
        core_judged = 1'b1;
      end
    join_none

    // release with the ring, then some valid words and gaps
    wait (ring_rst_n === 1'b1);
    @(negedge core_clk);
    rx_valid = '0;
    rx_data = '0;
    scan_in = '0;
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < CORE_AFTER; cycle++) begin
      @(negedge core_clk);
      if (fec_reset_done === 1'b1 && cycle % 5 < 3) begin
        rx_valid = 8'hff;
        words_in += LANES;
        for (int bit_index = 0; bit_index < 2688; bit_index += 32)
          rx_data[bit_index +: 32] = $urandom;
      end
      else begin
        rx_valid = '0;
      end
    end
    rx_valid = '0;
    repeat (16) @(negedge core_clk);
    core_done = 1'b1;
  end

  // judge every control output at each falling edge once its reset has acted
  function automatic bit core_control(input int index);
    return index <= 4 * LANES;
  endfunction

  task automatic judge(input bit core_side);
    for (int index = 0; index < CONTROLS; index++) begin
      if (core_control(index) == core_side && $isunknown(controls[index]) && !unknown[index]) begin
        unknown[index] = 1'b1;
        $display("unknown at %0t: %s is %b", $realtime, control_name(index), controls[index]);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_judged)
      judge(1'b1);
    if (fec_reset_done === 1'b1)
      words_out += $countones(fec_valid);
  end

  always @(negedge ring_clk)
    if (ring_judged)
      judge(1'b0);

  initial begin : verdict
    int count;
    $timeformat(-9, 3, " ns", 0);
    fork
      wait (core_done && ring_done);
      #20000;
    join_any
    count = $countones(unknown);
    $display("FIGURE reset_unknown_outputs %0d", count);
    if (!(core_done && ring_done))
      $error("the run did not finish within 20 us");
    if (fec_reset_done !== 1'b1 || ring_out_reset_done !== 1'b1)
      $error("reset did not end: fec_reset_done %b, ring_out_reset_done %b", fec_reset_done, ring_out_reset_done);
    if (words_in == 0 || words_out != words_in)
      $error("%0d words presented after reset, %0d left", words_in, words_out);
    if (count > 0)
      $error("%0d of %0d control outputs unknown after reset acted (target 0)", count, CONTROLS);
    else
      $display("reset check: all %0d control outputs known after reset, %0d words carried", CONTROLS, words_out);
    $finish;
  end
endmodule
