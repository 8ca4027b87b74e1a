package dfe_config_pkg;

  // lane configuration at reset, shared by the shadows and the core side
  localparam logic [5:0]  TAP_RESET      = 6'd6;
  localparam logic [20:0] THRESH_RESET   = {7'h20, 7'h00, 7'h60};
  localparam logic [27:0] TARGET_RESET   = {7'h30, 7'h10, 7'h70, 7'h50};
  localparam logic [11:0] SHIFT_RESET    = 12'h924;
  localparam logic [4:0]  THETA_RESET    = 5'd6;
  localparam logic [2:0]  ERRSHIFT_RESET = 3'd1;

  // commands
  localparam logic [2:0] COMMAND_APPLY        = 3'd1;
  localparam logic [2:0] COMMAND_HIST_READ    = 3'd2;
  localparam logic [2:0] COMMAND_HIST_CLEAR   = 3'd3;
  localparam logic [2:0] COMMAND_HIST_PRELOAD = 3'd4;
  localparam logic [2:0] COMMAND_FLAG_READ    = 3'd5;
  localparam logic [2:0] COMMAND_FLAG_PRELOAD = 3'd6;

endpackage
