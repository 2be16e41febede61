// Lane rotator
module lane_rotator (
  input  logic clk,
  input  logic core_reset,
  input  logic [63:0] low_row,
  input  logic [63:0] high_row,
  input  logic [2:0] select_offset,
  input  logic [15:0] select_position,
  input  logic select_valid,
  output logic [63:0] word,
  output logic [15:0] word_position,
  output logic word_valid
);

  logic [63:0] word_q;
  logic [15:0] word_position_q;
  logic word_valid_q;

  logic [127:0] both_rows;

  // Check the position against the lane offset
  assert property (@(posedge clk) select_valid |-> select_position[2:0] == select_offset);

  // Take eight lanes from the offset on
  assign both_rows = {high_row, low_row};

  always_ff @(posedge clk) begin
    word_q <= both_rows[{1'b0, select_offset, 3'b000} +: 64];
    word_position_q <= {select_position[15:3], select_offset};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= select_valid;
    end
  end

  assign word = word_q;
  assign word_position = word_position_q;
  assign word_valid = word_valid_q;

endmodule
