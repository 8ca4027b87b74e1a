module dfe_reestimator (
  input  logic                   gated_clk,
  input  logic [4:0]             pair_index,
  input  logic [1:0]             level_first,
  input  logic                   downward_first,
  input  logic                   low_first,
  input  logic [6:0]             distance_first,
  input  logic [6:0]             alternate_distance_first,
  input  logic [3:0]             weight_first,
  input  logic [1:0]             level_second,
  input  logic                   downward_second,
  input  logic                   low_second,
  input  logic [6:0]             distance_second,
  input  logic [6:0]             alternate_distance_second,
  input  logic [8:0]             y_second,
  input  logic [3:0]             weight_second,
  input  logic [1:0][2:0][8:0]   threshold_moved,
  input  logic [1:0][3:0][8:0]   target_moved,
  input  logic [11:0]            shift,
  output logic                   served_low_first,
  output logic                   served_low_second,
  output logic [4:0]             result_index,
  output logic [1:0]             change_first,
  output logic [1:0]             change_second,
  output logic [2:0]             value_first,
  output logic [2:0]             value_second
);

  // sat((difference * weight + round) >> shift, 7), taken on twice the product so that rounding needs no shift
  function automatic logic [2:0] weigh(
    input logic [7:0] difference,
    input logic [3:0] weight,
    input logic [2:0] shift_amount
  );
    logic [12:0] halves;
    halves = {12'(difference) * 12'(weight), 1'b0} >> shift_amount;
    if (|halves[12:4] || halves[3:0] >= 4'd13) begin
      return 3'd7;
    end
    return halves[3:1] + 3'(halves[0]);
  endfunction

  // operands of the pair, S8
  logic [4:0] pair_index_q;
  logic [1:0] level_first_q;
  logic       downward_first_q;
  logic       low_first_q;
  logic [6:0] distance_first_q;
  logic [6:0] alternate_distance_first_q;
  logic [3:0] weight_first_q;
  logic [1:0] level_second_q;
  logic       downward_second_q;
  logic       low_second_q;
  logic [6:0] distance_second_q;
  logic [6:0] alternate_distance_second_q;
  logic [8:0] y_second_q;
  logic [3:0] weight_second_q;

  always_ff @(posedge gated_clk) begin
    pair_index_q <= pair_index;
    level_first_q <= level_first;
    downward_first_q <= downward_first;
    low_first_q <= low_first;
    distance_first_q <= distance_first;
    alternate_distance_first_q <= alternate_distance_first;
    weight_first_q <= weight_first;
    level_second_q <= level_second;
    downward_second_q <= downward_second;
    low_second_q <= low_second;
    distance_second_q <= distance_second;
    alternate_distance_second_q <= alternate_distance_second;
    y_second_q <= y_second;
    weight_second_q <= weight_second;
  end

  assign served_low_first = low_first_q;
  assign served_low_second = low_second_q;

  logic [1:0] alternate_first;
  logic [1:0] alternate_second;

  assign alternate_first = downward_first_q ? level_first_q - 2'd1 : level_first_q + 2'd1;
  assign alternate_second = downward_second_q ? level_second_q - 2'd1 : level_second_q + 2'd1;

  // second symbol sliced under the first symbol's alternate, against the thresholds and targets moved the
  // other way
  logic signed [9:0] y_plain;
  logic [2:0]        above;
  logic [1:0]        level_moved;
  logic [6:0]        distance_to_target [4];
  logic [6:0]        distance_moved;

  assign y_plain = {y_second_q[8], y_second_q};

  for (genvar j = 0; j < 3; j++) begin : g_threshold
    assign above[j] = y_plain >= 10'(signed'(threshold_moved[downward_first_q][j]));
  end

  assign level_moved = {1'b0, above[0]} + {1'b0, above[1]} + {1'b0, above[2]};

  for (genvar j = 0; j < 4; j++) begin : g_target
    logic signed [9:0] offset;
    logic [9:0]        magnitude;

    assign offset = y_plain - 10'(signed'(target_moved[downward_first_q][j]));
    assign magnitude = offset[9] ? -offset : offset;
    assign distance_to_target[j] = (magnitude > 10'd127) ? 7'd127 : magnitude[6:0];
  end

  assign distance_moved = distance_to_target[level_moved];

  // The first alternate costs BD_a[aa] + distance_moved, so it is compared through bounds that already hold
  // BD_a[aa] and keep the adder off the late distance.
  logic signed [9:0] bound_decided;
  logic signed [9:0] bound_second;
  logic              first_beats_decided;
  logic              first_holds_second;
  logic              second_beats_decided;
  logic              take_first;
  logic              take_second;
  logic [7:0]        gain_first;
  logic [6:0]        gain_second;
  logic [7:0]        difference;

  assign bound_decided = 10'(distance_first_q) + 10'(distance_second_q) - 10'(alternate_distance_first_q);
  assign bound_second = 10'(distance_first_q) + 10'(alternate_distance_second_q) - 10'(alternate_distance_first_q);
  assign first_beats_decided = $signed({3'b000, distance_moved}) < bound_decided;
  assign first_holds_second = $signed({3'b000, distance_moved}) <= bound_second;
  assign second_beats_decided = alternate_distance_second_q < distance_second_q;

  // ties go to the decided pair, then to the first alternate
  assign take_first = low_first_q && first_beats_decided && (!low_second_q || first_holds_second);
  assign take_second = low_second_q && second_beats_decided && (!low_first_q || !first_holds_second);

  assign gain_first = bound_decided[7:0] - {1'b0, distance_moved};
  assign gain_second = distance_second_q - alternate_distance_second_q;

  always_comb begin
    if (take_first) begin
      difference = gain_first;
    end
    else if (take_second) begin
      difference = {1'b0, gain_second};
    end
    else begin
      difference = '0;
    end
  end

  logic [1:0] level_first_new;
  logic [1:0] level_second_new;
  logic [2:0] shift_first;
  logic [2:0] shift_second;

  assign level_first_new = take_first ? alternate_first : level_first_q;
  assign level_second_new = take_first ? level_moved : (take_second ? alternate_second : level_second_q);
  assign shift_first = shift[alternate_first*3 +: 3];
  assign shift_second = take_first ? shift[level_moved*3 +: 3] : shift[alternate_second*3 +: 3];

  // winner, S9; pass-through fields are held inverted to save the inverters of the flop outputs
  logic [4:0] result_index_n_q;
  logic [7:0] difference_q;
  logic [3:0] result_weight_first_n_q;
  logic [3:0] result_weight_second_n_q;
  logic [2:0] shift_first_q;
  logic [2:0] shift_second_q;
  logic [1:0] change_first_q;
  logic [1:0] change_second_q;

  always_ff @(posedge gated_clk) begin
    result_index_n_q <= ~pair_index_q;
    difference_q <= difference;
    result_weight_first_n_q <= ~weight_first_q;
    result_weight_second_n_q <= ~weight_second_q;
    shift_first_q <= shift_first;
    shift_second_q <= shift_second;
    change_first_q <= dfe_pkg::gray(level_first_new) ^ dfe_pkg::gray(level_first_q);
    change_second_q <= dfe_pkg::gray(level_second_new) ^ dfe_pkg::gray(level_second_q);
  end

  // weighting of the changed bits, S10
  assign result_index = ~result_index_n_q;
  assign change_first = change_first_q;
  assign change_second = change_second_q;
  assign value_first = weigh(difference_q, ~result_weight_first_n_q, shift_first_q);
  assign value_second = weigh(difference_q, ~result_weight_second_n_q, shift_second_q);

endmodule
