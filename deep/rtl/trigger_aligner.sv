// Trigger aligner top
module trigger_aligner
  import trigger_aligner_pkg::*;
(
  input  logic [63:0] samp_in_data,
  input  logic samp_in_valid,
  input  logic samp_in_sync,
  input  logic [47:0] eq_tag,
  input  logic eq_tag_valid,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic [63:0] acq_data,
  output logic acq_valid,
  output logic acq_evt0_valid,
  output logic [2:0] acq_evt0_lane,
  output logic [47:0] acq_evt0_index,
  output logic [7:0] acq_evt0_frac,
  output logic [8:0] acq_evt0_slope,
  output logic acq_evt1_valid,
  output logic [2:0] acq_evt1_lane,
  output logic [47:0] acq_evt1_index,
  output logic [7:0] acq_evt1_frac,
  output logic [8:0] acq_evt1_slope,
  output logic trig_valid,
  output logic [2:0] trig_lane,
  output logic [47:0] trig_index,
  output logic [7:0] trig_frac,
  output logic [8:0] trig_slope
);

  // Resets
  logic rst_core_sync_n;
  logic rst_reg_sync_n;
  logic core_reset;

  // Input row
  logic row_valid;
  logic row_sync;
  logic [63:0] row_data;
  logic [47:0] row_index;
  logic [12:0] row_count;
  logic row_boundary;
  logic delay_move;
  logic commit_slot;
  logic read_slot;
  logic [47:0] index_before;
  logic [47:0] gap_index;
  logic synced;

  // Trigger path
  logic [SET_BITS-1:0] coefficients;
  logic sum_valid;
  logic sum_boundary;
  logic [7:0][20:0] sums;
  logic filtered_valid;
  logic [63:0] filtered_data;
  logic [47:3] filtered_index;
  logic filtered_upper_loaded;
  logic [12:0] filtered_count;
  logic event_valid;
  event_t event_data;
  logic [12:0] event_row_count;
  logic [15:0] unreported_crossings;
  logic [5:0] active_set;
  logic active_pass;

  // Delay line
  logic [15:0][63:0] bank_read_data;
  logic [3:0] first_bank;
  logic [2:0] read_offset;
  logic [15:0] read_position;
  logic read_valid;
  logic [14:0] delay_in_force;
  logic [63:0] low_row;
  logic [63:0] high_row;
  logic [2:0] select_offset;
  logic [15:0] select_position;
  logic select_valid;
  logic [63:0] word;
  logic [15:0] word_position;
  logic word_valid;

  // Tracker
  logic [14:0] delay_target;
  logic locked;
  logic tracking;
  logic [14:0] accepted_latency;
  logic [15:0] late_events;
  logic [14:0] overflow_events;
  logic [14:0] rejected_tags;

  // Register port
  settings_t received_settings;
  logic settings_load;
  logic switch_request;
  logic [5:0] switch_set;
  logic switch_pass;
  logic switch_done;
  logic commit_request;
  logic [5:0] commit_set;
  logic commit_done;
  logic [511:0] staging_row;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  reset_synchronizer u_core_reset_sync (
    .clk(clk_core),
    .reset_n_in(rst_core_n),
    .reset_n_out(rst_core_sync_n)
  );

  reset_synchronizer u_reg_reset_sync (
    .clk(clk_reg),
    .reset_n_in(rst_reg_n),
    .reset_n_out(rst_reg_sync_n)
  );

  sample_input u_sample_input (
    .clk(clk_core),
    .rst_core_sync_n(rst_core_sync_n),
    .scan_en(scan_en),
    .samp_in_data(samp_in_data),
    .samp_in_valid(samp_in_valid),
    .samp_in_sync(samp_in_sync),
    .core_reset(core_reset),
    .row_valid(row_valid),
    .row_sync(row_sync),
    .row_data(row_data),
    .row_index(row_index),
    .row_count(row_count),
    .row_boundary(row_boundary),
    .commit_slot(commit_slot),
    .read_slot(read_slot),
    .next_index(),
    .index_before(index_before),
    .gap_index(gap_index),
    .synced(synced)
  );

  trigger_fir u_trigger_fir (
    .clk(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_sync(row_sync),
    .row_data(row_data),
    .row_index(row_index),
    .row_count(row_count),
    .row_boundary(row_boundary),
    .coefficients(coefficients),
    .sum_valid(sum_valid),
    .sum_boundary(sum_boundary),
    .sums(sums),
    .filtered_valid(filtered_valid),
    .filtered_data(filtered_data),
    .filtered_index(filtered_index),
    .filtered_upper_loaded(filtered_upper_loaded),
    .filtered_count(filtered_count)
  );

  tap_store u_tap_store (
    .clk(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .commit_slot(commit_slot),
    .read_slot(read_slot),
    .row_boundary(row_boundary),
    .switch_request(switch_request),
    .switch_set(switch_set),
    .switch_pass(switch_pass),
    .commit_request(commit_request),
    .commit_set(commit_set),
    .staging_row(staging_row),
    .switch_done(switch_done),
    .commit_done(commit_done),
    .coefficients(coefficients),
    .active_set(active_set),
    .active_pass(active_pass)
  );

  edge_detector u_edge_detector (
    .clk(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .settings(received_settings),
    .row_valid(row_valid),
    .row_boundary(row_boundary),
    .sum_valid(sum_valid),
    .sum_boundary(sum_boundary),
    .sums(sums),
    .filtered_valid(filtered_valid),
    .filtered_data(filtered_data),
    .filtered_index(filtered_index),
    .filtered_upper_loaded(filtered_upper_loaded),
    .filtered_count(filtered_count),
    .trig_valid(trig_valid),
    .trig_lane(trig_lane),
    .trig_index(trig_index),
    .trig_frac(trig_frac),
    .trig_slope(trig_slope),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_row_count(event_row_count),
    .unreported_crossings(unreported_crossings)
  );

  delay_line u_delay_line (
    .clk(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_count(row_count),
    .row_boundary(row_boundary),
    .delay_target(delay_target),
    .bank_read_data(bank_read_data),
    .first_bank(first_bank),
    .offset(read_offset),
    .position(read_position),
    .word_valid(read_valid),
    .delay_move(delay_move),
    .delay_in_force(delay_in_force)
  );

  bank_crossbar u_bank_crossbar (
    .clk(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .bank_read_data(bank_read_data),
    .first_bank(first_bank),
    .offset(read_offset),
    .position(read_position),
    .word_valid(read_valid),
    .low_row(low_row),
    .high_row(high_row),
    .select_offset(select_offset),
    .select_position(select_position),
    .select_valid(select_valid)
  );

  lane_rotator u_lane_rotator (
    .clk(clk_core),
    .core_reset(core_reset),
    .low_row(low_row),
    .high_row(high_row),
    .select_offset(select_offset),
    .select_position(select_position),
    .select_valid(select_valid),
    .word(word),
    .word_position(word_position),
    .word_valid(word_valid)
  );

  delay_tracker u_delay_tracker (
    .clk(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .eq_tag(eq_tag),
    .eq_tag_valid(eq_tag_valid),
    .row_sync(row_sync),
    .row_boundary(row_boundary),
    .delay_move(delay_move),
    .synced(synced),
    .index_before(index_before),
    .gap_index(gap_index),
    .track_enable(received_settings.track_enable),
    .manual_delay(received_settings.manual_delay),
    .settings_load(settings_load),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_row_count(event_row_count),
    .word(word),
    .word_position(word_position),
    .word_valid(word_valid),
    .delay_target(delay_target),
    .locked(locked),
    .tracking(tracking),
    .accepted_latency(accepted_latency),
    .late_events(late_events),
    .overflow_events(overflow_events),
    .rejected_tags(rejected_tags),
    .acq_data(acq_data),
    .acq_valid(acq_valid),
    .acq_evt0_valid(acq_evt0_valid),
    .acq_evt0_lane(acq_evt0_lane),
    .acq_evt0_index(acq_evt0_index),
    .acq_evt0_frac(acq_evt0_frac),
    .acq_evt0_slope(acq_evt0_slope),
    .acq_evt1_valid(acq_evt1_valid),
    .acq_evt1_lane(acq_evt1_lane),
    .acq_evt1_index(acq_evt1_index),
    .acq_evt1_frac(acq_evt1_frac),
    .acq_evt1_slope(acq_evt1_slope)
  );

  register_port u_register_port (
    .clk_reg(clk_reg),
    .rst_reg_sync_n(rst_reg_sync_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .received_settings(received_settings),
    .settings_load(settings_load),
    .switch_request(switch_request),
    .switch_set(switch_set),
    .switch_pass(switch_pass),
    .switch_done(switch_done),
    .commit_request(commit_request),
    .commit_set(commit_set),
    .commit_done(commit_done),
    .staging_row(staging_row),
    .status_synced(synced),
    .status_locked(locked),
    .status_tracking(tracking),
    .status_delay(delay_in_force),
    .status_accepted_latency(accepted_latency),
    .status_active_set(active_set),
    .status_active_pass(active_pass),
    .status_late_events(late_events),
    .status_overflow_events(overflow_events),
    .status_unreported_crossings(unreported_crossings),
    .status_rejected_tags(rejected_tags)
  );

endmodule
