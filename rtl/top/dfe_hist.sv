module dfe_hist (
  input  logic        core_clk,
  input  logic        core_reset,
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

  logic        sample_q;
  logic [7:0]  sample_address_q;
  logic        slot1_q;
  logic        slot2_q;
  logic        slot3_q;
  logic [31:0] count_q;
  logic        pending_q;
  logic        pending_write_q;
  logic [7:0]  pending_address_q;
  logic [31:0] pending_data_q;
  logic        reading_q;
  logic [31:0] sram_read_data;

  // update slots
  always_ff @(posedge core_clk) begin
    sample_q <= !core_reset && hist_valid;
    slot1_q  <= !core_reset && sample_q;
    slot2_q  <= !core_reset && slot1_q;
    slot3_q  <= !core_reset && slot2_q;
  end

  // the bin is held for the four slots, as samples come at most once every four cycles
  always_ff @(posedge core_clk) begin
    if (hist_valid) begin
      sample_address_q <= hist_addr;
    end
  end

  // ring access, handed over at the end of the acting cycle, issued in a cycle with no update in slot 0, 2 or 3
  logic request;
  logic issue;
  logic bypass;

  assign request = pending_q && !sample_q && !slot2_q && !slot3_q;
  assign issue   = request && !core_reset;
  assign bypass  = request && pending_write_q && slot1_q && pending_address_q == sample_address_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending_q <= 1'b0;
    end
    else if (access_start) begin
      pending_q <= 1'b1;
    end
    else if (issue) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_start) begin
      pending_write_q   <= access_write;
      pending_address_q <= access_address;
      pending_data_q    <= access_data;
    end
  end

  always_ff @(posedge core_clk) begin
    reading_q <= issue && !pending_write_q;
  end

  // capture and saturating increment
  logic [31:0] incremented;

  assign incremented = &count_q ? count_q : count_q + 32'd1;

  always_ff @(posedge core_clk) begin
    if (slot1_q) begin
      count_q <= bypass ? pending_data_q : sram_read_data;
    end
    else if (slot2_q) begin
      count_q <= incremented;
    end
  end

  // histogram memory
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;

  // the reset reaches only the chip enable, to keep it off the address and data muxes
  assign chip_enable     = !core_reset && (request || sample_q || slot3_q);
  assign write_enable    = request ? pending_write_q : slot3_q;
  assign sram_address    = request ? pending_address_q : sample_address_q;
  assign sram_write_data = request ? pending_data_q : count_q;

  dfe_sram u_sram (
    .clk          (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  assign access_done = (issue && pending_write_q) || reading_q;
  assign read_done   = reading_q;
  assign read_data   = sram_read_data;

endmodule
