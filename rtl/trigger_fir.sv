// Trigger path FIR filter
module trigger_fir
  import trigger_aligner_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  input  logic row_valid,
  input  logic [63:0] row_data,
  input  logic [47:0] row_index,
  input  logic [12:0] row_count,
  input  logic row_boundary,

  input  logic [SET_BITS-1:0] coefficients,

  output logic sum_valid,
  output logic sum_boundary,
  output logic [7:0][20:0] sums,

  output logic filtered_valid,
  output logic [63:0] filtered_data,
  output logic [47:3] filtered_index,
  output logic [12:0] filtered_count
);

  // Taps behind and ahead of the centre tap
  localparam int BEHIND = TAPS - 1 - CENTER;
  localparam int WINDOW = BEHIND + 8 + CENTER;

  // Twenty bits hold up to seven full-scale products, and the port keeps the planned 21
  localparam int SUM_BITS = 20;

  logic [7:0][7:0] history_q;
  logic [BEHIND-1:0][7:0] older_q;
  logic history_valid_q;
  logic history_boundary_q;
  logic [47:3] history_index_q;
  logic [12:0] history_count_q;

  logic signed [7:0] window [WINDOW];
  logic signed [5:0] coefficient_low [8][TAPS];
  logic signed [4:0] coefficient_high [8][TAPS];

  logic signed [12:0] product_low_q [8][TAPS];
  logic signed [12:0] product_high_q [8][TAPS];
  logic signed [17:0] product_q [8][TAPS];
  logic signed [SUM_BITS-1:0] lane_sum [8];
  logic signed [SUM_BITS-1:0] sum_q [8];
  logic signed [SUM_BITS-1:0] rounded_sum [8];
  logic signed [SUM_BITS-9:0] rounded [8];
  logic [7:0][7:0] filtered_q;

  logic [4:1] valid_q;
  logic [3:1] boundary_q;
  logic [47:3] index_1_q;
  logic [47:3] index_2_q;
  logic [47:3] index_3_q;
  logic [47:3] index_4_q;
  logic [12:0] count_1_q;
  logic [12:0] count_2_q;
  logic [12:0] count_3_q;
  logic [12:0] count_4_q;

  // Keep the current row and the tail of the row before it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      history_q <= '0;
      older_q <= '0;
      history_valid_q <= 1'b0;
      history_boundary_q <= 1'b0;
    end else if (row_valid) begin
      history_q <= row_data;
      older_q <= history_q[7:8-BEHIND];
      history_valid_q <= 1'b1;
      history_boundary_q <= row_boundary;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      history_index_q <= row_index[47:3];
      history_count_q <= row_count;
    end
  end

  // Own count moves in whole rows
  always_ff @(posedge clk) begin
    if (!core_reset && row_valid) begin
      assert (row_index[2:0] == 3'b000);
    end
  end

  // Gather samples m - BEHIND to m + 7 + CENTER of the held row
  always_comb begin
    for (int j = 0; j < BEHIND; j++) begin
      window[j] = older_q[j];
    end
    for (int j = 0; j < 8; j++) begin
      window[BEHIND + j] = history_q[j];
    end
    for (int j = 0; j < CENTER; j++) begin
      window[BEHIND + 8 + j] = row_data[8 * j +: 8];
    end
  end

  // Split each coefficient into an unsigned low and a signed high half
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        coefficient_low[lane][tap] = {1'b0, coefficients[(lane >= 4 ? HALF_SET_BITS : 0) + COEF_BITS * (TAPS * (lane % 4) + tap) +: 5]};
        coefficient_high[lane][tap] = coefficients[(lane >= 4 ? HALF_SET_BITS : 0) + COEF_BITS * (TAPS * (lane % 4) + tap) + 5 +: 5];
      end
    end
  end

  // Multiply, first stage
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        product_low_q[lane][tap] <= window[lane + TAPS - 1 - tap] * coefficient_low[lane][tap];
        product_high_q[lane][tap] <= window[lane + TAPS - 1 - tap] * coefficient_high[lane][tap];
      end
    end
  end

  // Multiply, second stage
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        product_q[lane][tap] <= (18'(product_high_q[lane][tap]) <<< 5) + 18'(product_low_q[lane][tap]);
      end
    end
  end

  // Add the products of each lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum[lane] = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        lane_sum[lane] = lane_sum[lane] + SUM_BITS'(product_q[lane][tap]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      sum_q[lane] <= lane_sum[lane];
    end
  end

  // Round and saturate to eight bits
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rounded_sum[lane] = sum_q[lane] + SUM_BITS'(128);
      rounded[lane] = rounded_sum[lane][SUM_BITS-1:8];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rounded[lane] > 127) begin
        filtered_q[lane] <= 8'h7f;
      end else if (rounded[lane] < -128) begin
        filtered_q[lane] <= 8'h80;
      end else begin
        filtered_q[lane] <= rounded[lane][7:0];
      end
    end
  end

  // Row flags along the pipeline
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= '0;
      boundary_q <= '0;
    end else begin
      valid_q <= {valid_q[3:1], row_valid & history_valid_q};
      boundary_q <= {boundary_q[2:1], history_boundary_q};
    end
  end

  always_ff @(posedge clk) begin
    index_1_q <= history_index_q;
    index_2_q <= index_1_q;
    index_3_q <= index_2_q;
    index_4_q <= index_3_q;
    count_1_q <= history_count_q;
    count_2_q <= count_1_q;
    count_3_q <= count_2_q;
    count_4_q <= count_3_q;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sums[lane] = 21'(sum_q[lane]);
    end
  end

  assign sum_valid = valid_q[3];
  assign sum_boundary = boundary_q[3];
  assign filtered_valid = valid_q[4];
  assign filtered_data = filtered_q;
  assign filtered_index = index_4_q;
  assign filtered_count = count_4_q;

endmodule
