package dfe_pkg;

  localparam int REESTIMATORS = 4;
  localparam int SYMBOLS = 48;

  localparam int MARGIN_LIMIT = 31;
  localparam int WEIGHT_LIMIT = 15;
  localparam int DISTANCE_LIMIT = 127;
  localparam int LLR_LIMIT = 7;
  localparam int SAMPLE_STEP = 13;

  // hard bits {msb, lsb} of a level
  function automatic logic [1:0] gray(input logic [1:0] level);
    return {level[1], level[1] ^ level[0]};
  endfunction

  // -h * L(k) for k = 0 to 3, so that y(k) = x + feedback[k]
  function automatic logic [3:0][7:0] feedback_of(input logic [5:0] tap);
    logic signed [7:0] single;
    logic signed [7:0] triple;
    single = 8'(signed'(tap));
    triple = single + (single <<< 1);
    feedback_of[0] = triple;
    feedback_of[1] = single;
    feedback_of[2] = -single;
    feedback_of[3] = -triple;
  endfunction

  // t + h * L(k) + 64, clamped to 0..128, so that a sample x is at or above the threshold exactly when its
  // offset binary x + 64 is at or above this value
  function automatic logic [7:0] effective_of(input logic [6:0] threshold, input logic [7:0] feedback);
    logic signed [8:0] sum;
    sum = 9'(signed'(threshold)) - 9'(signed'(feedback)) + 9'sd64;
    if (sum < 9'sd0) begin
      effective_of = 8'd0;
    end
    else if (sum > 9'sd128) begin
      effective_of = 8'd128;
    end
    else begin
      effective_of = sum[7:0];
    end
  endfunction

  // |y - ta| <= |y - tb| reduces to one compare of y with a bound: {equal, ascending, bound}
  // The bound is built in two steps, so that no adder waits for a compare: the pair sum
  // {equal, ascending, ta + tb + 1}, then the sum plus ascending, halved.
  function automatic logic [9:0] pair_sum_of(input logic [6:0] first, input logic [6:0] second);
    logic [7:0] sum;
    sum = 8'(signed'(first)) + 8'(signed'(second)) + 8'sd1;
    pair_sum_of = {first == second, signed'(first) < signed'(second), sum};
  endfunction

  // floor(sum / 2) + 1 when ascending, else ceil(sum / 2)
  function automatic logic [8:0] bound_of_sum(input logic [9:0] pair_sum);
    logic signed [7:0] sum;
    sum = signed'(pair_sum[7:0] + 8'(pair_sum[8]));
    bound_of_sum = {pair_sum[9:8], 7'(sum >>> 1)};
  endfunction

  function automatic logic [8:0] bound_of(input logic [6:0] first, input logic [6:0] second);
    bound_of = bound_of_sum(pair_sum_of(first, second));
  endfunction

  // nearer threshold is the lower one, given y >= bound as above
  function automatic logic nearer_lower(input logic [1:0] flags, input logic above);
    nearer_lower = flags[1] || (flags[0] ? !above : above);
  endfunction

  function automatic logic keeps_lower(input logic [8:0] y, input logic [8:0] bound);
    keeps_lower = nearer_lower(bound[8:7], signed'(y) >= 9'(signed'(bound[6:0])));
  endfunction

  // alternate of a level, given whether the lower threshold of a middle level is the nearer
  function automatic logic [1:0] alternate_by(input logic [1:0] level, input logic lower);
    case (level)
      2'd0: alternate_by = 2'd1;
      2'd1: alternate_by = lower ? 2'd0 : 2'd2;
      2'd2: alternate_by = lower ? 2'd1 : 2'd3;
      default: alternate_by = 2'd2;
    endcase
  endfunction

  // both compares run ahead of the level
  function automatic logic [1:0] alternate_of(input logic [1:0] level, input logic [8:0] y,
                                              input logic [8:0] bound01, input logic [8:0] bound12);
    logic lower01;
    logic lower12;
    lower01 = keeps_lower(y, bound01);
    lower12 = keeps_lower(y, bound12);
    alternate_of = alternate_by(level, level[1] ? lower12 : lower01);
  endfunction

  // the threshold between a level and its alternate, whose distance is the margin
  function automatic logic [6:0] threshold_of(input logic [1:0] level, input logic [1:0] alternate, input logic [20:0] thresh);
    if (level == 2'd0 || alternate == 2'd0) begin
      threshold_of = thresh[6:0];
    end
    else if (level == 2'd3 || alternate == 2'd3) begin
      threshold_of = thresh[20:14];
    end
    else begin
      threshold_of = thresh[13:7];
    end
  endfunction

  // min(|a - b|, limit) for a 9-bit y and a 7-bit threshold or target
  function automatic logic [7:0] distance_of(input logic [8:0] y, input logic [6:0] reference, input logic [7:0] limit);
    logic signed [9:0] difference;
    logic [9:0] magnitude;
    difference = 10'(signed'(y)) - 10'(signed'(reference));
    magnitude = difference[9] ? 10'(-difference) : 10'(difference);
    distance_of = magnitude > 10'(limit) ? limit : magnitude[7:0];
  endfunction

  // sat((raw * weight + round) >> shift, 7): the rounding bit is the product's bit shift - 1
  function automatic logic [2:0] weigh(input logic [7:0] raw, input logic [3:0] weight, input logic [2:0] shift);
    logic [11:0] product;
    logic [12:0] padded;
    logic [3:0]  window;
    logic        high;
    logic [3:0]  rounded;
    product = 12'(raw) * 12'(weight);
    padded = {product, 1'b0};
    window = 4'(padded >> shift);
    high = |(product >> (4'(shift) + 4'd3));
    rounded = {1'b0, window[3:1]} + 4'(window[0]);
    weigh = high || rounded[3] ? 3'(LLR_LIMIT) : rounded[2:0];
  endfunction

endpackage
