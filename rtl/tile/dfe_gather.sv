module dfe_gather
  import dfe_pkg::REESTIMATORS;
(
  input  logic [23*REESTIMATORS-1:0] select,
  input  logic [91:0]                level,
  input  logic [91:0]                alternate,
  input  logic [45:0]                low,
  input  logic [206:0]               y_second,
  input  logic [321:0]               level_distance,
  input  logic [321:0]               alternate_distance,
  input  logic [183:0]               weight,
  output logic [REESTIMATORS*5-1:0]  pair_index,
  output logic [REESTIMATORS*2-1:0]  level_first,
  output logic [REESTIMATORS-1:0]    downward_first,
  output logic [REESTIMATORS-1:0]    low_first,
  output logic [REESTIMATORS*7-1:0]  distance_first,
  output logic [REESTIMATORS*7-1:0]  alternate_distance_first,
  output logic [REESTIMATORS*4-1:0]  weight_first,
  output logic [REESTIMATORS*2-1:0]  level_second,
  output logic [REESTIMATORS-1:0]    downward_second,
  output logic [REESTIMATORS-1:0]    low_second,
  output logic [REESTIMATORS*7-1:0]  distance_second,
  output logic [REESTIMATORS*7-1:0]  alternate_distance_second,
  output logic [REESTIMATORS*9-1:0]  y_second_gathered,
  output logic [REESTIMATORS*4-1:0]  weight_second
);

  localparam int PAIRS = 23;

  typedef struct packed {
    logic [4:0] pair_index;
    logic [1:0] level_first;
    logic       downward_first;
    logic       low_first;
    logic [6:0] distance_first;
    logic [6:0] alternate_distance_first;
    logic [3:0] weight_first;
    logic [1:0] level_second;
    logic       downward_second;
    logic       low_second;
    logic [6:0] distance_second;
    logic [6:0] alternate_distance_second;
    logic [8:0] y_second;
    logic [3:0] weight_second;
  } operands_t;

  localparam int WIDTH = $bits(operands_t);

  // an alternate is always a neighbouring level, so it travels as one bit
  operands_t operands [PAIRS];

  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    localparam int FIRST = 2*q;
    localparam int SECOND = 2*q+1;

    logic downward;

    assign downward = alternate[FIRST*2 +: 2] < level[FIRST*2 +: 2];

    assign operands[q].pair_index = 5'(q);
    assign operands[q].level_first = level[FIRST*2 +: 2];
    assign operands[q].downward_first = downward;
    assign operands[q].low_first = low[FIRST];
    assign operands[q].distance_first = level_distance[FIRST*7 +: 7];
    assign operands[q].alternate_distance_first = alternate_distance[FIRST*7 +: 7];
    assign operands[q].weight_first = weight[FIRST*4 +: 4];
    assign operands[q].level_second = level[SECOND*2 +: 2];
    assign operands[q].downward_second = alternate[SECOND*2 +: 2] < level[SECOND*2 +: 2];
    assign operands[q].low_second = low[SECOND];
    assign operands[q].distance_second = level_distance[SECOND*7 +: 7];
    assign operands[q].alternate_distance_second = alternate_distance[SECOND*7 +: 7];
    assign operands[q].y_second = y_second[q*9 +: 9];
    assign operands[q].weight_second = weight[SECOND*4 +: 4];
  end

  // one-hot crossbar: re-estimator r takes the r-th candidate, which is pair r or later
  for (genvar r = 0; r < REESTIMATORS; r++) begin : g_port
    operands_t gathered;

    always_comb begin
      gathered = '0;
      for (int q = r; q < PAIRS; q++) begin
        gathered = gathered | (operands[q] & {WIDTH{select[q*REESTIMATORS+r]}});
      end
    end

    assign pair_index[r*5 +: 5] = gathered.pair_index;
    assign level_first[r*2 +: 2] = gathered.level_first;
    assign downward_first[r] = gathered.downward_first;
    assign low_first[r] = gathered.low_first;
    assign distance_first[r*7 +: 7] = gathered.distance_first;
    assign alternate_distance_first[r*7 +: 7] = gathered.alternate_distance_first;
    assign weight_first[r*4 +: 4] = gathered.weight_first;
    assign level_second[r*2 +: 2] = gathered.level_second;
    assign downward_second[r] = gathered.downward_second;
    assign low_second[r] = gathered.low_second;
    assign distance_second[r*7 +: 7] = gathered.distance_second;
    assign alternate_distance_second[r*7 +: 7] = gathered.alternate_distance_second;
    assign y_second_gathered[r*9 +: 9] = gathered.y_second;
    assign weight_second[r*4 +: 4] = gathered.weight_second;
  end

endmodule
