// West sample input and core reset
module sample_input (
  input  logic clk,
  input  logic rst_core_sync_n,
  input  logic [63:0] samp_in_data,
  input  logic samp_in_valid,
  input  logic samp_in_sync,
  output logic core_reset,
  output logic row_valid,
  output logic row_sync,
  output logic [63:0] row_data,
  output logic [47:0] row_index,
  output logic [12:0] row_count,
  output logic row_boundary,
  output logic commit_slot,
  output logic read_slot,
  output logic [47:0] next_index,
  output logic [47:0] index_before,
  output logic [47:0] gap_index,
  output logic synced
);

  localparam logic [6:0] COMMIT_POSITION = 7'd64;
  localparam logic [6:0] READ_POSITION = 7'd124;

  logic [3:0] stretch_q;
  logic core_reset_q;

  logic row_valid_q;
  logic row_sync_q;
  logic [63:0] row_data_q;
  logic [47:3] row_index_q;
  logic [12:0] row_count_q;
  logic row_boundary_q;
  logic commit_slot_q;
  logic read_slot_q;
  logic [47:3] next_index_q;
  logic [47:3] index_before_q;
  logic [47:3] gap_index_q;
  logic synced_q;
  logic [6:0] slot_position_q;

  logic sync_row;
  logic [47:3] index;

  // Stretch the core reset to 16 cycles after release
  always_ff @(posedge clk) begin
    if (!rst_core_sync_n) begin
      stretch_q <= '0;
    end else if (stretch_q != 4'd15) begin
      stretch_q <= stretch_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_q <= !rst_core_sync_n || stretch_q != 4'd15;
  end

  // Form the own count of the incoming row
  assign sync_row = samp_in_valid && samp_in_sync;
  assign index = sync_row ? '0 : next_index_q;

  // Count the slot positions
  // The first cycle out of reset has position 0, and every later cycle adds one whatever arrives,
  // so markers and gaps never hold the slots off.
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      slot_position_q <= '0;
    end else begin
      slot_position_q <= slot_position_q + 7'd1;
    end
  end

  // Capture the row
  // The row count starts one below zero, so that the first row after reset gets 0.
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      row_valid_q <= 1'b0;
      row_sync_q <= 1'b0;
      row_data_q <= '0;
      row_index_q <= '0;
      row_count_q <= '1;
      row_boundary_q <= 1'b0;
      commit_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
    end else begin
      row_valid_q <= samp_in_valid;
      row_sync_q <= sync_row;
      row_data_q <= samp_in_valid ? samp_in_data : '0;
      row_index_q <= index;
      if (samp_in_valid) begin
        row_count_q <= row_count_q + 13'd1;
      end
      row_boundary_q <= samp_in_valid && index[9:3] == 7'd0;
      commit_slot_q <= slot_position_q == COMMIT_POSITION;
      read_slot_q <= slot_position_q == READ_POSITION;
    end
  end

  // Keep the own count state
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      next_index_q <= '0;
      index_before_q <= '0;
      gap_index_q <= '0;
      synced_q <= 1'b0;
    end else begin
      if (samp_in_valid) begin
        next_index_q <= index + 45'd1;
      end
      index_before_q <= next_index_q;
      if (!samp_in_valid) begin
        gap_index_q <= next_index_q;
      end else if (samp_in_sync) begin
        gap_index_q <= '0;
      end
      if (sync_row) begin
        synced_q <= 1'b1;
      end
    end
  end

  assign core_reset = core_reset_q;
  assign row_valid = row_valid_q;
  assign row_sync = row_sync_q;
  assign row_data = row_data_q;
  assign row_index = {row_index_q, 3'b000};
  assign row_count = row_count_q;
  assign row_boundary = row_boundary_q;
  assign commit_slot = commit_slot_q;
  assign read_slot = read_slot_q;
  assign next_index = {next_index_q, 3'b000};
  assign index_before = {index_before_q, 3'b000};
  assign gap_index = {gap_index_q, 3'b000};
  assign synced = synced_q;

endmodule
