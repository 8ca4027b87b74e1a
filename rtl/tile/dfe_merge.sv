module dfe_merge
  import dfe_pkg::REESTIMATORS;
(
  input  logic [REESTIMATORS*5-1:0] pair_index,
  input  logic [REESTIMATORS*2-1:0] change_first,
  input  logic [REESTIMATORS*2-1:0] change_second,
  input  logic [REESTIMATORS*3-1:0] value_first,
  input  logic [REESTIMATORS*3-1:0] value_second,
  input  logic [383:0]              data,
  output logic [383:0]              merged
);

  localparam int PAIRS = 23;

  function automatic logic [7:0] rewrite(input logic [7:0] byte_in, input logic [1:0] change, input logic [2:0] value);
    logic [7:0] byte_out;
    byte_out[7:5] = change[1] ? value : byte_in[7:5];
    byte_out[4:2] = change[0] ? value : byte_in[4:2];
    byte_out[1:0] = byte_in[1:0] ^ change;
    return byte_out;
  endfunction

  // symbols 0 and 47 sit in no pair
  assign merged[7:0] = data[7:0];
  assign merged[383:376] = data[383:376];

  // pair q is served by re-estimator r only for r <= q
  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    localparam int FIRST = 2*q+1;
    localparam int SECOND = 2*q+2;
    localparam int SOURCES = (q < REESTIMATORS) ? q + 1 : REESTIMATORS;

    logic [1:0] pair_change_first;
    logic [1:0] pair_change_second;
    logic [2:0] pair_value_first;
    logic [2:0] pair_value_second;

    always_comb begin
      pair_change_first = '0;
      pair_change_second = '0;
      pair_value_first = '0;
      pair_value_second = '0;
      for (int r = 0; r < SOURCES; r++) begin
        if (pair_index[r*5 +: 5] == 5'(q)) begin
          pair_change_first = pair_change_first | change_first[r*2 +: 2];
          pair_change_second = pair_change_second | change_second[r*2 +: 2];
          pair_value_first = pair_value_first | value_first[r*3 +: 3];
          pair_value_second = pair_value_second | value_second[r*3 +: 3];
        end
      end
    end

    assign merged[FIRST*8 +: 8] = rewrite(data[FIRST*8 +: 8], pair_change_first, pair_value_first);
    assign merged[SECOND*8 +: 8] = rewrite(data[SECOND*8 +: 8], pair_change_second, pair_value_second);
  end

endmodule
