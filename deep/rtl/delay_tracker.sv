// Delay tracker and east port
module delay_tracker
  import trigger_aligner_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic [47:0] eq_tag,
  input  logic eq_tag_valid,
  input  logic row_sync,
  input  logic row_boundary,
  input  logic delay_move,
  input  logic synced,
  input  logic [47:0] index_before,
  input  logic [47:0] gap_index,
  input  logic track_enable,
  input  logic [14:0] manual_delay,
  input  logic settings_load,
  input  logic event_valid,
  input  event_t event_data,
  input  logic [12:0] event_row_count,
  input  logic [63:0] word,
  input  logic [15:0] word_position,
  input  logic word_valid,
  output logic [14:0] delay_target,
  output logic locked,
  output logic tracking,
  output logic [14:0] accepted_latency,
  output logic [15:0] late_events,
  output logic [14:0] overflow_events,
  output logic [14:0] rejected_tags,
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
  output logic [8:0] acq_evt1_slope
);

  localparam int QUEUE_DEPTH = 16;
  localparam logic [14:0] LATENCY_MIN = 15'(DELAY_MIN + FIXED_LATENCY);
  localparam logic [14:0] LATENCY_MAX = 15'(DELAY_MAX + FIXED_LATENCY);

  typedef struct packed {
    logic [47:0] index;
    logic [7:0] fraction;
    logic [8:0] slope;
    logic [15:0] position;
  } entry_t;

  typedef struct packed {
    logic [2:0] lane;
    logic [47:0] index;
    logic [7:0] fraction;
    logic [8:0] slope;
  } slot_t;

  // Tag pipeline
  logic [47:0] tag_q;
  logic tag_valid_q;
  logic [14:0] latency_q;
  logic latency_short_q;
  logic tag_used_q;

  // Tracker state
  logic track_enable_q;
  logic [14:0] candidate_q;
  logic [2:0] agreement_q;
  logic locked_q;
  logic [14:0] accepted_q;
  logic [14:0] delay_target_q;
  logic target_from_tracker_q;
  logic tracking_q;

  // Queue state
  logic [QUEUE_DEPTH-1:0] entry_valid_q;
  logic [3:0] tail_q;
  logic [QUEUE_DEPTH-1:0] late_mask_q;

  // Counters
  logic [15:0] late_events_q;
  logic [14:0] overflow_events_q;
  logic [14:0] rejected_tags_q;

  // Merge stage
  logic [63:0] merge_word_q;
  logic merge_valid_q;
  logic merge_slot0_valid_q;
  logic merge_slot1_valid_q;
  slot_t merge_slot0_q;
  slot_t merge_slot1_q;

  // East registers
  logic [63:0] acq_data_q;
  logic acq_valid_q;
  logic acq_evt0_valid_q;
  logic acq_evt1_valid_q;
  slot_t acq_evt0_q;
  slot_t acq_evt1_q;

  logic [47:0] latency;
  logic before_gap;
  logic track_now;
  logic tag_used;
  logic tracker_clear;
  logic [2:0] agreement_base;
  logic locked_base;
  logic latency_in_range;
  logic [2:0] agreement_next;
  logic [14:0] manual_clamped;
  logic [14:0] tracker_delay;
  logic tag_rejected;
  logic tag_in_range;
  logic latency_accepted;
  logic target_inputs_loaded_q;
  logic rejected_clock;
  logic candidate_clock;
  logic accepted_clock;
  logic delay_target_clock;

  entry_t new_entry;
  logic queue_full;
  logic event_accepted;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_late;
  logic [QUEUE_DEPTH-1:0] entry_leaving;
  logic [QUEUE_DEPTH-1:0] slot0_hit;
  logic [QUEUE_DEPTH-1:0] slot1_hit;
  slot_t slot0_part [QUEUE_DEPTH];
  slot_t slot1_part [QUEUE_DEPTH];
  slot_t slot0;
  slot_t slot1;
  logic [4:0] late_count;
  logic late_events_clock;
  logic overflow_clock;
  logic acq_evt0_clock;
  logic acq_evt1_clock;

  // Register the tag at the port
  always_ff @(posedge clk) begin
    tag_q <= eq_tag;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= eq_tag_valid;
    end
  end

  // Form the latency and apply the ignore rules
  // The stage-0 views here describe the tag's own cycle: index_before is N and gap_index is G
  // of that cycle, and row_sync and row_boundary belong to the row that was on the port with it.
  assign latency = index_before - tag_q;
  assign before_gap = tag_q < gap_index;
  assign track_now = row_boundary ? track_enable : track_enable_q;
  assign tag_used = tag_valid_q && synced && !row_sync && track_now && !before_gap;

  always_ff @(posedge clk) begin
    latency_q <= latency[14:0];
    latency_short_q <= latency[47:15] == '0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_used_q <= 1'b0;
    end else begin
      tag_used_q <= tag_used;
    end
  end

  // Load the tracking enable at boundary rows
  always_ff @(posedge clk) begin
    if (core_reset) begin
      track_enable_q <= 1'b0;
    end else if (row_boundary) begin
      track_enable_q <= track_enable;
    end
  end

  // Judge the tag
  // A boundary that turns tracking off clears the tracker first, and a tag judged at the same
  // edge then counts from the cleared state, because that tag came before the boundary.
  assign tracker_clear = row_boundary && !track_enable;
  assign agreement_base = tracker_clear ? 3'd0 : agreement_q;
  assign locked_base = tracker_clear ? 1'b0 : locked_q;
  assign latency_in_range = latency_short_q && latency_q >= LATENCY_MIN && latency_q <= LATENCY_MAX;

  always_comb begin
    if (latency_q != candidate_q) begin
      agreement_next = 3'd1;
    end else if (agreement_base == 3'd4) begin
      agreement_next = 3'd4;
    end else begin
      agreement_next = agreement_base + 3'd1;
    end
  end

  assign tag_rejected = tag_used_q && !latency_in_range;
  assign tag_in_range = tag_used_q && latency_in_range;
  assign latency_accepted = tag_in_range && agreement_next == 3'd4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      agreement_q <= '0;
      locked_q <= 1'b0;
    end else if (tag_rejected) begin
      agreement_q <= '0;
      locked_q <= locked_base;
    end else if (tag_used_q) begin
      agreement_q <= agreement_next;
      locked_q <= locked_base || agreement_next == 3'd4;
    end else begin
      agreement_q <= agreement_base;
      locked_q <= locked_base;
    end
  end

  // Sign-off's power table of release 1.4 shows the rejected-tag count loading unchanged values in
  // the workload, so it is clocked only by its own loads.
  clock_gate u_rejected_gate (
    .clk(clk),
    .enable(core_reset | tag_rejected),
    .test_enable(scan_en),
    .gated_clk(rejected_clock)
  );

  always_ff @(posedge rejected_clock) begin
    if (core_reset) begin
      rejected_tags_q <= '0;
    end else begin
      rejected_tags_q <= rejected_tags_q + 15'd1;
    end
  end

  // Sign-off's power table of release 1.4 shows the candidate latency loading unchanged values in
  // the workload, so it is clocked only by its own loads.
  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(core_reset | tag_in_range),
    .test_enable(scan_en),
    .gated_clk(candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (core_reset) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= latency_q;
    end
  end

  // Sign-off's power table of release 1.4 shows the accepted latency loading unchanged values in
  // the workload, so it is clocked only by its own loads.
  clock_gate u_accepted_gate (
    .clk(clk),
    .enable(core_reset | latency_accepted),
    .test_enable(scan_en),
    .gated_clk(accepted_clock)
  );

  always_ff @(posedge accepted_clock) begin
    if (core_reset) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= latency_q;
    end
  end

  // Choose the delay target
  always_comb begin
    if (manual_delay < 15'(DELAY_MIN)) begin
      manual_clamped = 15'(DELAY_MIN);
    end else if (manual_delay > 15'(DELAY_MAX)) begin
      manual_clamped = 15'(DELAY_MAX);
    end else begin
      manual_clamped = manual_delay;
    end
  end

  assign tracker_delay = accepted_q - 15'(FIXED_LATENCY);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      target_from_tracker_q <= 1'b0;
    end else begin
      target_from_tracker_q <= track_enable && locked_q;
    end
  end

  // The target follows the settings, the lock and the accepted latency. The settings load in reset
  // and at transfers, the lock moves only at a judged tag or a tracker clear, and the accepted
  // latency only at a judged tag, so the target can change only at the edge after one of these.
  always_ff @(posedge clk) begin
    target_inputs_loaded_q <= core_reset || settings_load || tag_used_q || tracker_clear;
  end

  // Sign-off's power table of release 1.4 shows the delay target loading unchanged values in the
  // workload, so it is clocked only after its inputs moved.
  clock_gate u_delay_target_gate (
    .clk(clk),
    .enable(core_reset | target_inputs_loaded_q),
    .test_enable(scan_en),
    .gated_clk(delay_target_clock)
  );

  always_ff @(posedge delay_target_clock) begin
    if (core_reset) begin
      delay_target_q <= 15'(DELAY_RESET);
    end else begin
      delay_target_q <= track_enable && locked_q ? tracker_delay : manual_clamped;
    end
  end

  // Follow the source of the delay in force
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tracking_q <= 1'b0;
    end else if (delay_move) begin
      tracking_q <= target_from_tracker_q;
    end
  end

  // Write events at the tail
  // Events arrive in stream order, so the queued entries always form one run ending below the
  // tail, and the tail entry is free whenever the queue is not full.
  assign queue_full = &entry_valid_q;
  assign event_accepted = event_valid && !queue_full;

  // Judge each accept three edges later. core_reset is three registers behind its pin and is random
  // until a reset reaches it, so the delay lets that reset disable the check of a queue that was
  // never cleared. Shift mode opens the entry gates at every edge, so the check also rests while
  // scan_en is high and for the three edges after it falls.
  assert property (@(posedge clk) disable iff (core_reset || scan_en)
                   !$past(scan_en, 1) && !$past(scan_en, 2) && !$past(scan_en, 3) && $past(event_accepted, 3)
                   |-> !$past(entry_valid_q[tail_q], 3));

  assign new_entry.index = event_data.index;
  assign new_entry.fraction = event_data.fraction;
  assign new_entry.slope = event_data.slope;
  assign new_entry.position = {event_row_count, event_data.lane};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail_q <= '0;
    end else if (event_accepted) begin
      tail_q <= tail_q + 4'd1;
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    entry_t entry_q;
    logic entry_clock;
    logic [15:0] distance;
    logic same_row;
    slot_t leaving_event;

    assign entry_load[slot] = event_accepted && tail_q == 4'(slot);

    // Open the gate in reset too, so the entry takes the cleared event copy
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load[slot] | core_reset),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= new_entry;
    end

    // Classify the entry against the word
    // Positions wrap at 65,536 samples. A queued event lies from 32,735 samples behind its word
    // (after moves between the shortest and the longest delay) to 32,694 ahead of it, so the 16-bit
    // difference read with its sign is exact at every delay up to 32,703.
    assign distance = entry_q.position - word_position;
    assign same_row = entry_q.position[15:3] == word_position[15:3];
    assign entry_late[slot] = entry_valid_q[slot] && word_valid && distance[15];
    assign entry_leaving[slot] = entry_valid_q[slot] && word_valid && distance[15:3] == '0;
    assign slot0_hit[slot] = entry_leaving[slot] && same_row;
    assign slot1_hit[slot] = entry_leaving[slot] && !same_row;

    // Mask the entry into its slot
    assign leaving_event.lane = distance[2:0];
    assign leaving_event.index = entry_q.index;
    assign leaving_event.fraction = entry_q.fraction;
    assign leaving_event.slope = entry_q.slope;
    assign slot0_part[slot] = slot0_hit[slot] ? leaving_event : '0;
    assign slot1_part[slot] = slot1_hit[slot] ? leaving_event : '0;
  end

  // Retire late and leaving entries
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~(entry_late | entry_leaving)) | entry_load;
    end
  end

  // Select the leaving events
  // At most one entry hits each slot, since a row has at most one event, so the selection is an OR.
  always_comb begin
    slot0 = '0;
    slot1 = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      slot0 = slot0 | slot0_part[slot];
      slot1 = slot1 | slot1_part[slot];
    end
  end

  // Count late events a cycle later
  always_comb begin
    late_count = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      late_count = late_count + 5'(late_mask_q[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      late_mask_q <= '0;
    end else begin
      late_mask_q <= entry_late;
    end
  end

  // Sign-off's power table of release 1.4 shows the late-event count loading unchanged values in
  // the workload, so it is clocked only when the mask holds a late entry.
  clock_gate u_late_events_gate (
    .clk(clk),
    .enable(core_reset | (|late_mask_q)),
    .test_enable(scan_en),
    .gated_clk(late_events_clock)
  );

  always_ff @(posedge late_events_clock) begin
    if (core_reset) begin
      late_events_q <= '0;
    end else begin
      late_events_q <= late_events_q + 16'(late_count);
    end
  end

  // Sign-off's power table of release 1.4 shows the overflow count loading unchanged values in the
  // workload, so it is clocked only by its own loads.
  clock_gate u_overflow_gate (
    .clk(clk),
    .enable(core_reset | (event_valid & queue_full)),
    .test_enable(scan_en),
    .gated_clk(overflow_clock)
  );

  always_ff @(posedge overflow_clock) begin
    if (core_reset) begin
      overflow_events_q <= '0;
    end else begin
      overflow_events_q <= overflow_events_q + 15'd1;
    end
  end

  // Merge events with the word
  always_ff @(posedge clk) begin
    merge_word_q <= word & {64{word_valid}};
    merge_slot0_q <= slot0;
    merge_slot1_q <= slot1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_valid_q <= 1'b0;
      merge_slot0_valid_q <= 1'b0;
      merge_slot1_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= word_valid;
      merge_slot0_valid_q <= |slot0_hit;
      merge_slot1_valid_q <= |slot1_hit;
    end
  end

  // Register the east port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acq_data_q <= '0;
      acq_valid_q <= 1'b0;
      acq_evt0_valid_q <= 1'b0;
      acq_evt1_valid_q <= 1'b0;
    end else begin
      acq_data_q <= merge_word_q;
      acq_valid_q <= merge_valid_q;
      acq_evt0_valid_q <= merge_slot0_valid_q;
      acq_evt1_valid_q <= merge_slot1_valid_q;
    end
  end

  // Sign-off's power table of release 1.4 shows the upper index bits of the east slot 0 event
  // loading unchanged values in the workload, so the slot is clocked only when an event arrives or
  // leaves it.
  clock_gate u_acq_evt0_gate (
    .clk(clk),
    .enable(core_reset | merge_slot0_valid_q | acq_evt0_valid_q),
    .test_enable(scan_en),
    .gated_clk(acq_evt0_clock)
  );

  always_ff @(posedge acq_evt0_clock) begin
    if (core_reset) begin
      acq_evt0_q <= '0;
    end else begin
      acq_evt0_q <= merge_slot0_q;
    end
  end

  // Sign-off's power table of release 1.4 shows the upper index bits of the east slot 1 event
  // loading unchanged values in the workload, so the slot is clocked only when an event arrives or
  // leaves it.
  clock_gate u_acq_evt1_gate (
    .clk(clk),
    .enable(core_reset | merge_slot1_valid_q | acq_evt1_valid_q),
    .test_enable(scan_en),
    .gated_clk(acq_evt1_clock)
  );

  always_ff @(posedge acq_evt1_clock) begin
    if (core_reset) begin
      acq_evt1_q <= '0;
    end else begin
      acq_evt1_q <= merge_slot1_q;
    end
  end

  assign delay_target = delay_target_q;
  assign locked = locked_q;
  assign tracking = tracking_q;
  assign accepted_latency = accepted_q;
  assign late_events = late_events_q;
  assign overflow_events = overflow_events_q;
  assign rejected_tags = rejected_tags_q;

  assign acq_data = acq_data_q;
  assign acq_valid = acq_valid_q;
  assign acq_evt0_valid = acq_evt0_valid_q;
  assign acq_evt0_lane = acq_evt0_q.lane;
  assign acq_evt0_index = acq_evt0_q.index;
  assign acq_evt0_frac = acq_evt0_q.fraction;
  assign acq_evt0_slope = acq_evt0_q.slope;
  assign acq_evt1_valid = acq_evt1_valid_q;
  assign acq_evt1_lane = acq_evt1_q.lane;
  assign acq_evt1_index = acq_evt1_q.index;
  assign acq_evt1_frac = acq_evt1_q.fraction;
  assign acq_evt1_slope = acq_evt1_q.slope;

endmodule
