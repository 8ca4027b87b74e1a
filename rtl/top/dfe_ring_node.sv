module dfe_ring_node
  import dfe_config_pkg::*;
#(
  parameter logic [3:0] LANE = 4'd0
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_s,
  input  logic        in_valid,
  input  logic [47:0] in_frame,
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
  output logic [2:0]  shadow_errshift,
  input  logic        ack,
  input  logic [31:0] result
);

  localparam logic [9:0] ADDRESS_TAP      = 10'h000;
  localparam logic [9:0] ADDRESS_THRESH0  = 10'h001;
  localparam logic [9:0] ADDRESS_THRESH1  = 10'h002;
  localparam logic [9:0] ADDRESS_THRESH2  = 10'h003;
  localparam logic [9:0] ADDRESS_TARGET0  = 10'h004;
  localparam logic [9:0] ADDRESS_TARGET1  = 10'h005;
  localparam logic [9:0] ADDRESS_TARGET2  = 10'h006;
  localparam logic [9:0] ADDRESS_TARGET3  = 10'h007;
  localparam logic [9:0] ADDRESS_SHIFT    = 10'h008;
  localparam logic [9:0] ADDRESS_THETA    = 10'h009;
  localparam logic [9:0] ADDRESS_ERRSHIFT = 10'h00A;
  localparam logic [9:0] ADDRESS_CMD      = 10'h010;
  localparam logic [9:0] ADDRESS_DATA     = 10'h011;
  localparam logic [9:0] ADDRESS_RESULT   = 10'h012;
  localparam logic [9:0] ADDRESS_STATUS   = 10'h013;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RETURN  = 2'd2
  } state_e;

  logic        valid_q;
  logic [47:0] frame_q;
  state_e      state_q;
  logic        req_q;
  logic        done_q;
  logic        error_q;
  logic [7:0]  refused_q;
  logic [2:0]  command_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] result_q;
  logic [5:0]  tap_q;
  logic [20:0] thresh_q;
  logic [27:0] target_q;
  logic [11:0] shift_q;
  logic [4:0]  theta_q;
  logic [2:0]  errshift_q;
  logic        ack_s;

  // frame fields
  logic [1:0]  frame_op;
  logic [3:0]  frame_node;
  logic [9:0]  frame_address;
  logic [31:0] frame_data;

  assign frame_op      = in_frame[47:46];
  assign frame_node    = in_frame[45:42];
  assign frame_address = in_frame[41:32];
  assign frame_data    = in_frame[31:0];

  logic busy;
  logic read_hit;
  logic write_hit;
  logic guarded;
  logic refused;
  logic write_taken;
  logic command_valid;
  logic command_start;
  logic read_command;

  assign busy          = state_q != IDLE;
  assign read_hit      = in_valid && frame_node == LANE && frame_op == 2'd0;
  assign write_hit     = in_valid && frame_node == LANE && frame_op == 2'd1;
  assign guarded       = frame_address <= ADDRESS_ERRSHIFT || frame_address == ADDRESS_CMD || frame_address == ADDRESS_DATA;
  assign refused       = write_hit && busy && guarded;
  assign write_taken   = write_hit && !busy;
  assign command_valid = frame_data[2:0] != 3'd0 && frame_data[2:0] != 3'd7;
  assign command_start = write_taken && frame_address == ADDRESS_CMD && command_valid;
  assign read_command  = command_q == COMMAND_HIST_READ || command_q == COMMAND_FLAG_READ;

  // register reads
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (frame_address)
      ADDRESS_TAP:      read_value[5:0]  = tap_q;
      ADDRESS_THRESH0:  read_value[6:0]  = thresh_q[6:0];
      ADDRESS_THRESH1:  read_value[6:0]  = thresh_q[13:7];
      ADDRESS_THRESH2:  read_value[6:0]  = thresh_q[20:14];
      ADDRESS_TARGET0:  read_value[6:0]  = target_q[6:0];
      ADDRESS_TARGET1:  read_value[6:0]  = target_q[13:7];
      ADDRESS_TARGET2:  read_value[6:0]  = target_q[20:14];
      ADDRESS_TARGET3:  read_value[6:0]  = target_q[27:21];
      ADDRESS_SHIFT:    read_value[11:0] = shift_q;
      ADDRESS_THETA:    read_value[4:0]  = theta_q;
      ADDRESS_ERRSHIFT: read_value[2:0]  = errshift_q;
      ADDRESS_DATA:     read_value       = data_q;
      ADDRESS_RESULT:   read_value       = result_q;
      ADDRESS_STATUS:   read_value[15:0] = {refused_q, 4'd0, core_reset_s, error_q, done_q, busy};
      default:          read_value       = '0;
    endcase
  end

  // frame register
  always_ff @(posedge ring_clk) begin
    valid_q <= !ring_reset && in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (read_hit) begin
      frame_q <= {in_frame[47:32], read_value};
    end
    else begin
      frame_q <= in_frame;
    end
  end

  assign out_valid = valid_q;
  assign out_frame = frame_q;

  // shadow configuration
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tap_q      <= TAP_RESET;
      thresh_q   <= THRESH_RESET;
      target_q   <= TARGET_RESET;
      shift_q    <= SHIFT_RESET;
      theta_q    <= THETA_RESET;
      errshift_q <= ERRSHIFT_RESET;
    end
    else if (write_taken) begin
      case (frame_address)
        ADDRESS_TAP:      tap_q           <= frame_data[5:0];
        ADDRESS_THRESH0:  thresh_q[6:0]   <= frame_data[6:0];
        ADDRESS_THRESH1:  thresh_q[13:7]  <= frame_data[6:0];
        ADDRESS_THRESH2:  thresh_q[20:14] <= frame_data[6:0];
        ADDRESS_TARGET0:  target_q[6:0]   <= frame_data[6:0];
        ADDRESS_TARGET1:  target_q[13:7]  <= frame_data[6:0];
        ADDRESS_TARGET2:  target_q[20:14] <= frame_data[6:0];
        ADDRESS_TARGET3:  target_q[27:21] <= frame_data[6:0];
        ADDRESS_SHIFT:    shift_q         <= frame_data[11:0];
        ADDRESS_THETA:    theta_q         <= frame_data[4:0];
        ADDRESS_ERRSHIFT: errshift_q      <= frame_data[2:0];
        default:          ;
      endcase
    end
  end

  // preload data
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_q <= '0;
    end
    else if (write_taken && frame_address == ADDRESS_DATA) begin
      data_q <= frame_data;
    end
  end

  // latched command
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      command_q <= '0;
      address_q <= '0;
    end
    else if (command_start && !core_reset_s) begin
      command_q <= frame_data[2:0];
      address_q <= frame_data[15:8];
    end
  end

  // refusal count
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      refused_q <= '0;
    end
    else if (write_hit && frame_address == ADDRESS_STATUS) begin
      refused_q <= '0;
    end
    else if (refused && refused_q != 8'hff) begin
      refused_q <= refused_q + 8'd1;
    end
  end

  // handshake
  // cleared by the ring reset; with core_clk within its limit across the reset, a command accepted just after
  // it never sees the cut command's ack
  dfe_sync u_ack_sync (
    .clk      (ring_clk),
    .clear    (ring_reset),
    .async_in (ack),
    .sync_out (ack_s)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state_q <= IDLE;
      req_q   <= 1'b0;
      done_q  <= 1'b0;
      error_q <= 1'b0;
    end
    else begin
      case (state_q)
        IDLE: begin
          if (command_start && core_reset_s) begin
            done_q  <= 1'b1;
            error_q <= 1'b1;
          end
          else if (command_start) begin
            state_q <= REQUEST;
            req_q   <= 1'b1;
            done_q  <= 1'b0;
            error_q <= 1'b0;
          end
        end
        REQUEST: begin
          if (core_reset_s) begin
            state_q <= RETURN;
            req_q   <= 1'b0;
            done_q  <= 1'b1;
            error_q <= 1'b1;
          end
          else if (ack_s) begin
            state_q <= RETURN;
            req_q   <= 1'b0;
          end
        end
        RETURN: begin
          if (!ack_s) begin
            state_q <= IDLE;
            done_q  <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // result of a read command
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      result_q <= '0;
    end
    else if (state_q == REQUEST && !core_reset_s && ack_s && read_command) begin
      result_q <= result;
    end
  end

  assign req             = req_q;
  assign command         = command_q;
  assign address         = address_q;
  assign data            = data_q;
  assign shadow_tap      = tap_q;
  assign shadow_thresh   = thresh_q;
  assign shadow_target   = target_q;
  assign shadow_shift    = shift_q;
  assign shadow_theta    = theta_q;
  assign shadow_errshift = errshift_q;

endmodule
