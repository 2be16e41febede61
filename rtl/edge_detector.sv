// Trigger edge detector
module edge_detector
  import trigger_aligner_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  input  settings_t settings,
  input  logic row_boundary,

  input  logic sum_valid,
  input  logic sum_boundary,
  input  logic [7:0][20:0] sums,

  input  logic filtered_valid,
  input  logic [63:0] filtered_data,
  input  logic [47:3] filtered_index,
  input  logic [12:0] filtered_count,

  output logic trig_valid,
  output logic [2:0] trig_lane,
  output logic [47:0] trig_index,
  output logic [7:0] trig_frac,
  output logic [8:0] trig_slope,

  output logic event_valid,
  output event_t event_data,
  output logic [12:0] event_row_count,

  output logic [15:0] unreported_crossings
);

  // Thresholds T - 1 of the tests y >= T, and their saturation flags
  typedef struct packed {
    logic falling;
    logic signed [7:0] level;
    logic signed [9:0] level_base;
    logic signed [9:0] rearm_base;
    logic level_always;
    logic level_never;
    logic rearm_always;
    logic rearm_never;
  } thresholds_t;

  thresholds_t received;
  thresholds_t history_thresholds_q;
  thresholds_t thresholds_1_q;
  thresholds_t thresholds_2_q;
  thresholds_t thresholds_3_q;
  thresholds_t force_q;
  thresholds_t used;

  // Compare stage
  logic signed [20:0] level_threshold;
  logic signed [20:0] rearm_threshold;
  logic signed [20:0] lane_sum [8];
  logic signed [7:0] previous_output;
  logic previous_beyond;

  logic [7:0] beyond_q;
  logic [7:0] rearm_q;
  logic previous_beyond_q;
  logic falling_4_q;
  logic signed [7:0] level_4_q;
  logic signed [7:0] last_output_q;

  // Arm-and-fire stage
  logic [8:0] beyond_window;
  logic [7:0] crossing;
  logic set_running;
  logic keep_running;
  logic [8:0] set_prefix;
  logic [8:0] keep_prefix;
  logic [7:0] fire;
  logic armed_q;

  logic [7:0] fire_q;
  logic [7:0][7:0] output_5_q;
  logic signed [7:0] previous_5_q;
  logic falling_5_q;
  logic signed [7:0] level_5_q;
  logic [47:3] index_5_q;
  logic [12:0] count_5_q;

  // Select stage
  logic [8:0][7:0] output_window;
  logic [7:0] first;
  logic [7:0] earlier_fire;
  logic fire_seen;
  logic [2:0] first_lane;
  logic [7:0] first_output;
  logic [7:0] first_previous;
  logic [7:0] minuend;
  logic [7:0] subtrahend;
  logic [7:0] level_minuend;
  logic [7:0] level_subtrahend;
  logic [3:0] fire_count;

  logic event_6_q;
  logic [2:0] lane_6_q;
  logic falling_6_q;
  logic [7:0] divisor_6_q;
  logic [7:0] numerator_6_q;
  logic [47:3] index_6_q;
  logic [12:0] count_6_q;
  logic [15:0] unreported_q;

  // Division stages
  logic [10:0] difference_7 [4];
  logic [3:1] at_least_7;
  logic [1:0] digit_7;

  logic event_7_q;
  logic [2:0] lane_7_q;
  logic falling_7_q;
  logic [7:0] divisor_7_q;
  logic [9:0] divisor_3_7_q;
  logic [10:0] divisor_5_7_q;
  logic [10:0] divisor_7_7_q;
  logic [7:0] remainder_7_q;
  logic [1:0] quotient_7_q;
  logic [47:3] index_7_q;
  logic [12:0] count_7_q;

  logic [10:0] multiple_8 [8];
  logic [11:0] difference_8 [8];
  logic [7:1] at_least_8;
  logic [2:0] digit_8;

  logic event_8_q;
  logic [2:0] lane_8_q;
  logic falling_8_q;
  logic [7:0] divisor_8_q;
  logic [9:0] divisor_3_8_q;
  logic [10:0] divisor_5_8_q;
  logic [10:0] divisor_7_8_q;
  logic [7:0] remainder_8_q;
  logic [4:0] quotient_8_q;
  logic [47:3] index_8_q;
  logic [12:0] count_8_q;

  logic [10:0] multiple_9 [8];
  logic [7:1] at_least_9;
  logic [2:0] digit_9;

  logic event_9_q;
  logic [2:0] lane_9_q;
  logic falling_9_q;
  logic [7:0] divisor_9_q;
  logic [7:0] quotient_9_q;
  logic [47:3] index_9_q;
  logic [12:0] count_9_q;

  logic [8:0] slope_9;

  // Prepare thresholds from the received settings
  always_comb begin
    received.falling = settings.falling;
    received.level = settings.level;
    if (settings.falling) begin
      received.level_base = 10'(settings.level);
      received.rearm_base = 10'(settings.level) + 10'(settings.hysteresis);
    end else begin
      received.level_base = 10'(settings.level) - 10'sd1;
      received.rearm_base = 10'(settings.level) - 10'(settings.hysteresis) - 10'sd1;
    end

    // A threshold beyond the saturated range decides the test alone
    received.level_always = received.level_base < -10'sd128;
    received.level_never = received.level_base > 10'sd126;
    received.rearm_always = received.rearm_base < -10'sd128;
    received.rearm_never = received.rearm_base > 10'sd126;
  end

  // Take the thresholds of a block with its boundary row
  // The row waits in the filter's history until the next row arrives, so the thresholds wait
  // beside it and then follow its sums through the three fixed stages to the compare. A transfer
  // taken while the row waits therefore starts at the next boundary row, as the delay does.
  always_ff @(posedge clk) begin
    if (row_boundary) begin
      history_thresholds_q <= received;
    end
  end

  always_ff @(posedge clk) begin
    thresholds_1_q <= history_thresholds_q;
    thresholds_2_q <= thresholds_1_q;
    thresholds_3_q <= thresholds_2_q;
  end

  // Put the thresholds in force with the first sums of a block
  assign used = (sum_valid && sum_boundary) ? thresholds_3_q : force_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      force_q.falling <= SETTINGS_RESET.falling;
      force_q.level <= SETTINGS_RESET.level;
      force_q.level_base <= 10'(SETTINGS_RESET.level) - 10'sd1;
      force_q.rearm_base <= 10'(SETTINGS_RESET.level) - 10'(SETTINGS_RESET.hysteresis) - 10'sd1;
      force_q.level_always <= 1'b0;
      force_q.level_never <= 1'b0;
      force_q.rearm_always <= 1'b0;
      force_q.rearm_never <= 1'b0;
    end else if (sum_valid && sum_boundary) begin
      force_q <= thresholds_3_q;
    end
  end

  assign level_threshold = {{3{used.level_base[9]}}, used.level_base, 8'h80};
  assign rearm_threshold = {{3{used.rearm_base[9]}}, used.rearm_base, 8'h80};

  // Judge the previous output with the settings of this row
  always_comb begin
    if (filtered_valid) begin
      previous_output = filtered_data[63:56];
    end else begin
      previous_output = last_output_q;
    end
    if (used.falling) begin
      previous_beyond = previous_output <= used.level;
    end else begin
      previous_beyond = previous_output >= used.level;
    end
  end

  // Compare the unrounded sums
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum[lane] = sums[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      beyond_q[lane] <= used.falling ^ (used.level_always | (!used.level_never & (lane_sum[lane] >= level_threshold)));
      rearm_q[lane] <= !used.falling ^ (used.rearm_always | (!used.rearm_never & (lane_sum[lane] >= rearm_threshold)));
    end
    previous_beyond_q <= previous_beyond;
    falling_4_q <= used.falling;
    level_4_q <= used.level;
  end

  // Lane 0 of the first row after reset can never fire, so this needs no reset
  always_ff @(posedge clk) begin
    if (filtered_valid) begin
      last_output_q <= filtered_data[63:56];
    end
  end

  // Compose lanes into set and keep terms ahead of the state flop
  always_comb begin
    beyond_window = {beyond_q, previous_beyond_q};
    for (int lane = 0; lane < 8; lane++) begin
      crossing[lane] = filtered_valid & beyond_window[lane + 1] & !beyond_window[lane];
    end
    set_running = 1'b0;
    keep_running = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      set_prefix[lane] = set_running;
      keep_prefix[lane] = keep_running;
      set_running = (filtered_valid & rearm_q[lane]) | (set_running & !crossing[lane]);
      keep_running = keep_running & !crossing[lane] & !(filtered_valid & rearm_q[lane]);
    end
    set_prefix[8] = set_running;
    keep_prefix[8] = keep_running;
    for (int lane = 0; lane < 8; lane++) begin
      fire[lane] = crossing[lane] & (set_prefix[lane] | (armed_q & keep_prefix[lane]));
    end
  end

  // Arm-and-fire loop
  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed_q <= 1'b0;
      fire_q <= '0;
    end else begin
      armed_q <= set_prefix[8] | (armed_q & keep_prefix[8]);
      fire_q <= fire;
    end
  end

  always_ff @(posedge clk) begin
    output_5_q <= filtered_data;
    previous_5_q <= last_output_q;
    falling_5_q <= falling_4_q;
    level_5_q <= level_4_q;
    index_5_q <= filtered_index;
    count_5_q <= filtered_count;
  end

  // Pick the first firing lane
  always_comb begin
    output_window = {output_5_q, previous_5_q};
    fire_seen = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      earlier_fire[lane] = fire_seen;
      fire_seen = fire_seen | fire_q[lane];
    end
    first = fire_q & ~earlier_fire;
    first_lane = '0;
    first_output = '0;
    first_previous = '0;
    for (int lane = 0; lane < 8; lane++) begin
      first_lane = first_lane | ({3{first[lane]}} & 3'(lane));
      first_output = first_output | ({8{first[lane]}} & output_window[lane + 1]);
      first_previous = first_previous | ({8{first[lane]}} & output_window[lane]);
    end
  end

  // Order the operands so that slope and numerator come out positive
  always_comb begin
    if (falling_5_q) begin
      minuend = first_previous;
      subtrahend = first_output;
      level_minuend = level_5_q;
      level_subtrahend = first_output;
    end else begin
      minuend = first_output;
      subtrahend = first_previous;
      level_minuend = first_output;
      level_subtrahend = level_5_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_6_q <= 1'b0;
    end else begin
      event_6_q <= |fire_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_6_q <= first_lane;
    falling_6_q <= falling_5_q;
    divisor_6_q <= minuend - subtrahend;
    numerator_6_q <= level_minuend - level_subtrahend;
    index_6_q <= index_5_q;
    count_6_q <= count_5_q;
  end

  // Count the firings after the first of a row
  always_comb begin
    fire_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      fire_count = fire_count + 4'(fire_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unreported_q <= '0;
    end else if (fire_count > 4'd1) begin
      unreported_q <= unreported_q + 16'(fire_count - 4'd1);
    end
  end

  // Divide, first stage: one radix-4 digit, with 4r - 3d formed without a carried 3d
  always_comb begin
    difference_7[0] = {1'b0, numerator_6_q, 2'b00};
    difference_7[1] = {1'b0, numerator_6_q, 2'b00} - 11'(divisor_6_q);
    difference_7[2] = {1'b0, numerator_6_q, 2'b00} - {2'b00, divisor_6_q, 1'b0};
    difference_7[3] = {1'b0, numerator_6_q, 2'b00} - 11'(divisor_6_q) - {2'b00, divisor_6_q, 1'b0};
    for (int digit = 1; digit < 4; digit++) begin
      at_least_7[digit] = !difference_7[digit][10];
    end
    digit_7[1] = at_least_7[2];
    digit_7[0] = (at_least_7[1] & !at_least_7[2]) | at_least_7[3];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_7_q <= 1'b0;
    end else begin
      event_7_q <= event_6_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_7_q <= lane_6_q;
    falling_7_q <= falling_6_q;
    divisor_7_q <= divisor_6_q;
    divisor_3_7_q <= 10'(divisor_6_q) + {1'b0, divisor_6_q, 1'b0};
    divisor_5_7_q <= 11'(divisor_6_q) + {1'b0, divisor_6_q, 2'b00};
    divisor_7_7_q <= {divisor_6_q, 3'b000} - 11'(divisor_6_q);
    remainder_7_q <= difference_7[digit_7][7:0];
    quotient_7_q <= digit_7;
    index_7_q <= index_6_q;
    count_7_q <= count_6_q;
  end

  // Divide, second stage: one radix-8 digit against the held multiples
  always_comb begin
    multiple_8[0] = '0;
    multiple_8[1] = 11'(divisor_7_q);
    multiple_8[2] = {2'b00, divisor_7_q, 1'b0};
    multiple_8[3] = {1'b0, divisor_3_7_q};
    multiple_8[4] = {1'b0, divisor_7_q, 2'b00};
    multiple_8[5] = divisor_5_7_q;
    multiple_8[6] = {divisor_3_7_q, 1'b0};
    multiple_8[7] = divisor_7_7_q;
    for (int digit = 0; digit < 8; digit++) begin
      difference_8[digit] = {1'b0, remainder_7_q, 3'b000} - {1'b0, multiple_8[digit]};
    end
    for (int digit = 1; digit < 8; digit++) begin
      at_least_8[digit] = !difference_8[digit][11];
    end
    digit_8[2] = at_least_8[4];
    digit_8[1] = (at_least_8[2] & !at_least_8[4]) | at_least_8[6];
    digit_8[0] = (at_least_8[1] & !at_least_8[2]) | (at_least_8[3] & !at_least_8[4]) | (at_least_8[5] & !at_least_8[6]) | at_least_8[7];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_8_q <= 1'b0;
    end else begin
      event_8_q <= event_7_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_8_q <= lane_7_q;
    falling_8_q <= falling_7_q;
    divisor_8_q <= divisor_7_q;
    divisor_3_8_q <= divisor_3_7_q;
    divisor_5_8_q <= divisor_5_7_q;
    divisor_7_8_q <= divisor_7_7_q;
    remainder_8_q <= difference_8[digit_8][7:0];
    quotient_8_q <= {quotient_7_q, digit_8};
    index_8_q <= index_7_q;
    count_8_q <= count_7_q;
  end

  // Divide, third stage: the last digit needs no remainder
  always_comb begin
    multiple_9[0] = '0;
    multiple_9[1] = 11'(divisor_8_q);
    multiple_9[2] = {2'b00, divisor_8_q, 1'b0};
    multiple_9[3] = {1'b0, divisor_3_8_q};
    multiple_9[4] = {1'b0, divisor_8_q, 2'b00};
    multiple_9[5] = divisor_5_8_q;
    multiple_9[6] = {divisor_3_8_q, 1'b0};
    multiple_9[7] = divisor_7_8_q;
    for (int digit = 1; digit < 8; digit++) begin
      at_least_9[digit] = {remainder_8_q, 3'b000} >= multiple_9[digit];
    end
    digit_9[2] = at_least_9[4];
    digit_9[1] = (at_least_9[2] & !at_least_9[4]) | at_least_9[6];
    digit_9[0] = (at_least_9[1] & !at_least_9[2]) | (at_least_9[3] & !at_least_9[4]) | (at_least_9[5] & !at_least_9[6]) | at_least_9[7];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_9_q <= 1'b0;
    end else begin
      event_9_q <= event_8_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_9_q <= lane_8_q;
    falling_9_q <= falling_8_q;
    divisor_9_q <= divisor_8_q;
    quotient_9_q <= {quotient_8_q, digit_9};
    index_9_q <= index_8_q;
    count_9_q <= count_8_q;
  end

  // Restore the sign of the slope
  assign slope_9 = falling_9_q ? -{1'b0, divisor_9_q} : {1'b0, divisor_9_q};

  // South outputs, zero without an event
  always_ff @(posedge clk) begin
    if (core_reset || !event_9_q) begin
      trig_valid <= 1'b0;
      trig_lane <= '0;
      trig_index <= '0;
      trig_frac <= '0;
      trig_slope <= '0;
    end else begin
      trig_valid <= 1'b1;
      trig_lane <= lane_9_q;
      trig_index <= {index_9_q, lane_9_q};
      trig_frac <= quotient_9_q;
      trig_slope <= slope_9;
    end
  end

  // Copy towards the event queue
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_9_q;
    end
  end

  always_ff @(posedge clk) begin
    event_data.lane <= lane_9_q;
    event_data.index <= {index_9_q, lane_9_q};
    event_data.fraction <= quotient_9_q;
    event_data.slope <= slope_9;
    event_row_count <= count_9_q;
  end

  assign unreported_crossings = unreported_q;

endmodule
