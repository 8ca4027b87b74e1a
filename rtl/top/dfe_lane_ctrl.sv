module dfe_lane_ctrl
  import dfe_config_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        req,
  input  logic [2:0]  command,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  input  logic [5:0]  shadow_tap,
  input  logic [20:0] shadow_thresh,
  input  logic [27:0] shadow_target,
  input  logic [11:0] shadow_shift,
  input  logic [4:0]  shadow_theta,
  input  logic [2:0]  shadow_errshift,
  output logic        ack,
  output logic [31:0] result,
  output logic        cfg_load,
  output logic [5:0]  cfg_tap,
  output logic [20:0] cfg_thresh,
  output logic [27:0] cfg_target,
  output logic [11:0] cfg_shift,
  output logic [4:0]  cfg_theta,
  output logic [2:0]  cfg_errshift,
  input  logic        stat_valid,
  input  logic [5:0]  stat_flags,
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  logic        req_s;
  logic        req_seen_q;
  logic        ack_q;
  logic        load_q;
  logic [31:0] result_q;
  logic [31:0] flag_count_q;
  logic [5:0]  tap_q;
  logic [20:0] thresh_q;
  logic [27:0] target_q;
  logic [11:0] shift_q;
  logic [4:0]  theta_q;
  logic [2:0]  errshift_q;

  // request edge
  dfe_sync u_req_sync (
    .clk      (core_clk),
    .clear    (1'b0),
    .async_in (req),
    .sync_out (req_s)
  );

  always_ff @(posedge core_clk) begin
    req_seen_q <= core_reset || req_s;
  end

  logic act;
  logic apply;
  logic flag_read;
  logic flag_preload;

  assign act          = req_s && !req_seen_q;
  assign apply        = act && command == COMMAND_APPLY;
  assign flag_read    = act && command == COMMAND_FLAG_READ;
  assign flag_preload = act && command == COMMAND_FLAG_PRELOAD;

  // histogram accesses
  assign access_start   = act && (command == COMMAND_HIST_READ || command == COMMAND_HIST_CLEAR || command == COMMAND_HIST_PRELOAD);
  assign access_write   = command != COMMAND_HIST_READ;
  assign access_address = address;
  assign access_data    = command == COMMAND_HIST_PRELOAD ? data : '0;

  // lane configuration
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tap_q      <= TAP_RESET;
      thresh_q   <= THRESH_RESET;
      target_q   <= TARGET_RESET;
      shift_q    <= SHIFT_RESET;
      theta_q    <= THETA_RESET;
      errshift_q <= ERRSHIFT_RESET;
    end
    else if (apply) begin
      tap_q      <= shadow_tap;
      thresh_q   <= shadow_thresh;
      target_q   <= shadow_target;
      shift_q    <= shadow_shift;
      theta_q    <= shadow_theta;
      errshift_q <= shadow_errshift;
    end
  end

  always_ff @(posedge core_clk) begin
    load_q <= !core_reset && apply;
  end

  // flag counter
  // The word's flags are registered first and added one edge later, so the count is the sum of both registers.
  logic [5:0]  word_flags_q;
  logic [32:0] flag_sum;
  logic [31:0] flag_total;

  assign flag_sum   = {1'b0, flag_count_q} + {27'd0, word_flags_q};
  assign flag_total = flag_sum[32] ? '1 : flag_sum[31:0];

  always_ff @(posedge core_clk) begin
    if (core_reset || !stat_valid) begin
      word_flags_q <= '0;
    end
    else begin
      word_flags_q <= stat_flags;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flag_count_q <= '0;
    end
    else if (flag_preload) begin
      flag_count_q <= data;
    end
    else begin
      flag_count_q <= flag_total;
    end
  end

  // result for the ring
  always_ff @(posedge core_clk) begin
    if (flag_read) begin
      result_q <= flag_total;
    end
    else if (read_done) begin
      result_q <= read_data;
    end
  end

  // acknowledge
  always_ff @(posedge core_clk) begin
    if (core_reset || !req_s) begin
      ack_q <= 1'b0;
    end
    else if (apply || flag_read || flag_preload || access_done) begin
      ack_q <= 1'b1;
    end
  end

  assign ack          = ack_q;
  assign result       = result_q;
  assign cfg_load     = load_q;
  assign cfg_tap      = tap_q;
  assign cfg_thresh   = thresh_q;
  assign cfg_target   = target_q;
  assign cfg_shift    = shift_q;
  assign cfg_theta    = theta_q;
  assign cfg_errshift = errshift_q;

endmodule
