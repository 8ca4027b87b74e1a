module dfe_hist_scope (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        hist_valid,
  input  logic [7:0]  hist_addr,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic        access_done,
  output logic        read_done,
  output logic [31:0] read_data
);

  // one lane's histogram with its SRAM, whose contents are part of the compared state
  dfe_hist u_hist (
    .core_clk       (core_clk),
    .core_reset     (reset),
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

endmodule

// The SRAM as registers, so that both copies start from one content. After an idle edge the macro's read data
// is unknown and here it holds, which no register of the histogram takes.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0][31:0] word_q;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        word_q[addr_in] <= wd_in;
      end
      rd_out <= word_q[addr_in];
    end
  end

endmodule
