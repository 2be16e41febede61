// Coefficient store and shadow register
module tap_store
  import trigger_aligner_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,

  input  logic commit_slot,
  input  logic read_slot,
  input  logic row_boundary,

  input  logic switch_request,
  input  logic [5:0] switch_set,
  input  logic switch_pass,
  input  logic commit_request,
  input  logic [5:0] commit_set,
  input  logic [511:0] staging_row,

  output logic switch_done,
  output logic commit_done,
  output logic [SET_BITS-1:0] coefficients,
  output logic [5:0] active_set,
  output logic active_pass
);

  logic commit_taken_q;
  logic switch_taken_q;
  logic commit_accept;
  logic switch_accept;
  logic staging_match;

  logic memory_enable_q;
  logic memory_write_q;
  logic [5:0] memory_address_q;
  logic [255:0] read_data [2];

  logic switch_command_q;
  logic switch_load_q;
  logic source_pass_q;
  logic source_staging_q;
  logic commit_done_q;
  logic switch_done_q;

  logic next_clk;
  logic [SET_BITS-1:0] next_set_q;
  logic [5:0] next_number_q;
  logic next_pass_q;
  logic next_pending_q;

  logic shadow_load;
  logic shadow_clk;
  logic [SET_BITS-1:0] shadow_q;
  logic [5:0] active_set_q;
  logic active_pass_q;

  // Take each request once, at its slot
  assign commit_accept = commit_slot & commit_request & !commit_taken_q;
  assign switch_accept = read_slot & switch_request & !switch_taken_q;

  // A pending commit of the same set supplies the new contents
  assign staging_match = commit_request & (commit_set == switch_set);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_taken_q <= 1'b0;
      switch_taken_q <= 1'b0;
    end else begin
      commit_taken_q <= commit_request & (commit_taken_q | commit_accept);
      switch_taken_q <= switch_request & (switch_taken_q | switch_accept);
    end
  end

  // Memory command, one cycle after the slot
  always_ff @(posedge clk) begin
    if (core_reset) begin
      memory_enable_q <= 1'b0;
      memory_write_q <= 1'b0;
    end else begin
      memory_enable_q <= commit_accept | (switch_accept & !switch_pass & !staging_match);
      memory_write_q <= commit_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_accept) begin
      memory_address_q <= commit_set;
    end else begin
      memory_address_q <= switch_set;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    tap_memory u_tap_memory (
      .clk(clk),
      .test_enable(scan_en),
      .enable(memory_enable_q),
      .write(memory_write_q),
      .address(memory_address_q),
      .write_data(staging_row[256 * memory +: 256]),
      .read_data(read_data[memory])
    );
  end

  // Switch and commit progress
  always_ff @(posedge clk) begin
    if (core_reset) begin
      switch_command_q <= 1'b0;
      switch_load_q <= 1'b0;
      source_pass_q <= 1'b0;
      source_staging_q <= 1'b0;
      commit_done_q <= 1'b0;
      switch_done_q <= 1'b0;
    end else begin
      switch_command_q <= switch_accept;
      switch_load_q <= switch_command_q;
      if (switch_accept) begin
        source_pass_q <= switch_pass;
        source_staging_q <= staging_match;
      end
      commit_done_q <= memory_enable_q & memory_write_q;
      switch_done_q <= switch_load_q;
    end
  end

  // Next-set register
  clock_gate u_next_gate (
    .clk(clk),
    .enable(switch_load_q | core_reset),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (core_reset || source_pass_q) begin
      next_set_q <= pass_through_set();
    end else if (source_staging_q) begin
      next_set_q <= {staging_row[256 +: HALF_SET_BITS], staging_row[0 +: HALF_SET_BITS]};
    end else begin
      next_set_q <= {read_data[1][HALF_SET_BITS-1:0], read_data[0][HALF_SET_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_number_q <= '0;
      next_pass_q <= 1'b1;
      next_pending_q <= 1'b0;
    end else if (switch_load_q) begin
      next_number_q <= switch_set;
      next_pass_q <= switch_pass;
      next_pending_q <= 1'b1;
    end else if (shadow_load) begin
      next_pending_q <= 1'b0;
    end
  end

  // Shadow register, loaded at a block boundary
  assign shadow_load = row_boundary & next_pending_q;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load | core_reset),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (core_reset) begin
      shadow_q <= pass_through_set();
    end else begin
      shadow_q <= next_set_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_set_q <= '0;
      active_pass_q <= 1'b1;
    end else if (shadow_load) begin
      active_set_q <= next_number_q;
      active_pass_q <= next_pass_q;
    end
  end

  assign switch_done = switch_done_q;
  assign commit_done = commit_done_q;
  assign coefficients = shadow_q;
  assign active_set = active_set_q;
  assign active_pass = active_pass_q;

endmodule
