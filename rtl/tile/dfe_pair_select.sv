module dfe_pair_select
  import dfe_pkg::REESTIMATORS;
(
  input  logic [45:0]                low,
  output logic [23*REESTIMATORS-1:0] select,
  output logic [22:0]                served
);

  localparam int PAIRS = 23;
  localparam int LEVELS = 5;

  // Counts are thermometer codes saturating at REESTIMATORS: bit k-1 means at least k candidates.
  function automatic logic [REESTIMATORS-1:0] add_counts(
    input logic [REESTIMATORS-1:0] first,
    input logic [REESTIMATORS-1:0] second
  );
    logic [REESTIMATORS:0] first_full;
    logic [REESTIMATORS:0] second_full;
    logic [REESTIMATORS:0] sum;
    first_full = {first, 1'b1};
    second_full = {second, 1'b1};
    sum = '0;
    for (int k = 1; k <= REESTIMATORS; k++) begin
      for (int i = 0; i <= k; i++) begin
        sum[k] = sum[k] | (first_full[i] & second_full[k-i]);
      end
    end
    return sum[REESTIMATORS:1];
  endfunction

  logic [PAIRS-1:0]        candidate;
  logic [REESTIMATORS-1:0] ahead [PAIRS];

  // inclusive prefix counts, sparse tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [REESTIMATORS-1:0] count [PAIRS];

    for (genvar q = 0; q < PAIRS; q++) begin : g_node
      localparam int LOWER = level == 0 ? 0 : ((q >> (level - 1)) << (level - 1)) - 1;

      if (level == 0) begin : g_leaf
        assign candidate[q] = low[2*q] | low[2*q+1];
        assign count[q] = REESTIMATORS'(candidate[q]);
      end
      else if (((q >> (level - 1)) & 1) == 1) begin : g_add
        assign count[q] = add_counts(g_level[level-1].count[q], g_level[level-1].count[LOWER]);
      end
      else begin : g_keep
        assign count[q] = g_level[level-1].count[q];
      end
    end
  end

  // rank of each pair among the candidates
  assign ahead[0] = '0;
  for (genvar q = 1; q < PAIRS; q++) begin : g_ahead
    assign ahead[q] = g_level[LEVELS].count[q-1];
  end

  for (genvar q = 0; q < PAIRS; q++) begin : g_select
    assign served[q] = !ahead[q][REESTIMATORS-1];
    assign select[q*REESTIMATORS] = candidate[q] && !ahead[q][0];
    for (genvar r = 1; r < REESTIMATORS; r++) begin : g_port
      assign select[q*REESTIMATORS+r] = candidate[q] && ahead[q][r-1] && !ahead[q][r];
    end
  end

endmodule
