// Register port and domain crossings
module register_port
  import trigger_aligner_pkg::*;
(
  input  logic clk_reg,
  input  logic rst_reg_sync_n,
  input  logic scan_en,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic clk_core,
  input  logic core_reset,
  output settings_t received_settings,
  output logic switch_request,
  output logic [5:0] switch_set,
  output logic switch_pass,
  input  logic switch_done,
  output logic commit_request,
  output logic [5:0] commit_set,
  input  logic commit_done,
  output logic [511:0] staging_row,
  input  logic status_synced,
  input  logic status_locked,
  input  logic status_tracking,
  input  logic [13:0] status_delay,
  input  logic [14:0] status_accepted_latency,
  input  logic [5:0] status_active_set,
  input  logic status_active_pass,
  input  logic [15:0] status_late_events,
  input  logic [14:0] status_overflow_events,
  input  logic [15:0] status_unreported_crossings,
  input  logic [14:0] status_rejected_tags
);

  localparam logic [31:0] BLOCK_ID = 32'h5445_0001;

  // Register word addresses
  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_LEVEL = 4'h2;
  localparam logic [3:0] ADDRESS_DELAY = 4'h3;
  localparam logic [3:0] ADDRESS_TAP_SELECT = 4'h4;
  localparam logic [3:0] ADDRESS_TAP_COMMIT = 4'h5;
  localparam logic [3:0] ADDRESS_STATUS = 4'h6;
  localparam logic [3:0] ADDRESS_DELAY_STATUS = 4'h7;
  localparam logic [3:0] ADDRESS_ACTIVE_SET = 4'h8;
  localparam logic [3:0] ADDRESS_EVENT_COUNT = 4'h9;
  localparam logic [3:0] ADDRESS_OTHER_COUNT = 4'hA;

  logic reg_reset;

  // Access and read data
  logic reg_ack_q;
  logic [31:0] reg_rdata_q;

  // Master settings
  logic [1:0] control_q;
  logic [15:0] level_q;
  logic [13:0] delay_q;
  logic [5:0] select_set_q;
  logic select_pass_q;
  logic [5:0] commit_number_q;

  // Sticky status
  logic reset_seen_q;
  logic refused_q;

  // Handshake control, register side
  logic settings_pending_q;
  logic settings_request_q;
  logic switch_pending_q;
  logic switch_request_q;
  logic commit_pending_q;
  logic commit_request_q;
  logic status_acknowledge_q;

  // Acknowledges cut off by a register reset
  logic [2:0] reset_history_q;
  logic settings_acknowledge_wait_q;
  logic switch_acknowledge_wait_q;
  logic commit_acknowledge_wait_q;
  logic status_stale_q;

  // Handshake data, register side
  settings_t settings_transfer_q;
  logic [5:0] switch_set_transfer_q;
  logic switch_pass_transfer_q;
  logic [5:0] commit_set_transfer_q;
  status_t status_copy_q;

  // Core side
  logic settings_acknowledge_q;
  logic switch_acknowledge_q;
  logic commit_acknowledge_q;
  logic status_request_q;
  logic [1:0] status_reset_history_q;
  settings_t received_q;
  status_t status_transfer_q;

  logic core_in_reset;
  logic settings_acknowledged;
  logic switch_acknowledged;
  logic commit_acknowledged;
  logic status_requested;
  logic settings_requested;
  logic switch_requested;
  logic commit_requested;
  logic status_acknowledged;

  logic access;
  logic write_access;
  logic address_valid;
  logic [3:0] register_address;
  logic staging_address;
  logic [15:0] staging_write;
  logic control_write;
  logic level_write;
  logic delay_write;
  logic select_write;
  logic commit_write;
  logic status_write;
  logic commit_busy;
  logic refusal;
  logic settings_idle;
  logic settings_send;
  logic switch_idle;
  logic switch_send;
  logic commit_start;
  logic commit_idle;
  logic commit_send;
  logic reset_settled;
  logic status_capture;
  logic core_hidden;
  logic [31:0] status_word;
  logic [31:0] read_data;

  logic control_clock;
  logic level_clock;
  logic delay_clock;
  logic select_clock;
  logic commit_number_clock;
  logic settings_transfer_clock;
  logic switch_transfer_clock;
  logic commit_transfer_clock;
  logic status_copy_clock;
  logic received_clock;
  logic status_transfer_clock;
  logic settings_take;
  logic status_load;

  status_t status_snapshot;

  assign reg_reset = !rst_reg_sync_n;

  // Bring the core's signals into the register domain
  synchronizer u_core_in_reset_sync (
    .clk(clk_reg),
    .data_in(core_reset),
    .data_out(core_in_reset)
  );

  synchronizer u_settings_acknowledge_sync (
    .clk(clk_reg),
    .data_in(settings_acknowledge_q),
    .data_out(settings_acknowledged)
  );

  synchronizer u_switch_acknowledge_sync (
    .clk(clk_reg),
    .data_in(switch_acknowledge_q),
    .data_out(switch_acknowledged)
  );

  synchronizer u_commit_acknowledge_sync (
    .clk(clk_reg),
    .data_in(commit_acknowledge_q),
    .data_out(commit_acknowledged)
  );

  synchronizer u_status_request_sync (
    .clk(clk_reg),
    .data_in(status_request_q),
    .data_out(status_requested)
  );

  // Decode the access
  // A request counts once per acknowledge, so a request still high after the acknowledge is a new one.
  // A request presented in reset is never taken, because the staging row has no reset to undo it.
  assign access = reg_req && !reg_ack_q && !reg_reset;
  assign write_access = access && reg_write;
  assign address_valid = reg_addr[15:7] == '0 && reg_addr[1:0] == 2'b00;
  assign register_address = reg_addr[5:2];
  assign staging_address = address_valid && reg_addr[6];

  assign control_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_CONTROL;
  assign level_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_LEVEL;
  assign delay_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_DELAY;
  assign select_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_TAP_SELECT;
  assign commit_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_TAP_COMMIT;
  assign status_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_STATUS;

  // Refuse staging and commit writes while a commit is pending
  // An acknowledge left over from a commit that a register reset cancelled does not count.
  assign commit_busy = commit_pending_q || commit_request_q || (commit_acknowledged && !commit_acknowledge_wait_q);
  assign refusal = commit_busy && (commit_write || (write_access && staging_address));
  assign commit_start = commit_write && !commit_busy;

  for (genvar word = 0; word < 16; word++) begin : g_staging
    logic [31:0] staging_q;
    logic staging_clock;

    assign staging_write[word] = write_access && staging_address && register_address == 4'(word) && !commit_busy;

    clock_gate u_clock_gate (
      .clk(clk_reg),
      .enable(staging_write[word]),
      .test_enable(scan_en),
      .gated_clk(staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      staging_q <= reg_wdata;
    end

    assign staging_row[32 * word +: 32] = staging_q;
  end

  // Acknowledge every request
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= access;
    end
  end

  // Store the master settings
  clock_gate u_control_gate (
    .clk(clk_reg),
    .enable(control_write | reg_reset),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reg_reset) begin
      control_q <= '0;
    end else begin
      control_q <= reg_wdata[1:0];
    end
  end

  clock_gate u_level_gate (
    .clk(clk_reg),
    .enable(level_write | reg_reset),
    .test_enable(scan_en),
    .gated_clk(level_clock)
  );

  always_ff @(posedge level_clock) begin
    if (reg_reset) begin
      level_q <= {SETTINGS_RESET.hysteresis, SETTINGS_RESET.level};
    end else begin
      level_q <= reg_wdata[15:0];
    end
  end

  clock_gate u_delay_gate (
    .clk(clk_reg),
    .enable(delay_write | reg_reset),
    .test_enable(scan_en),
    .gated_clk(delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (reg_reset) begin
      delay_q <= SETTINGS_RESET.manual_delay;
    end else begin
      delay_q <= reg_wdata[13:0];
    end
  end

  clock_gate u_select_gate (
    .clk(clk_reg),
    .enable(select_write | reg_reset),
    .test_enable(scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (reg_reset) begin
      select_set_q <= '0;
      select_pass_q <= 1'b1;
    end else begin
      select_set_q <= reg_wdata[5:0];
      select_pass_q <= reg_wdata[8];
    end
  end

  // Keep a refused commit number out of the register
  clock_gate u_commit_number_gate (
    .clk(clk_reg),
    .enable(commit_start | reg_reset),
    .test_enable(scan_en),
    .gated_clk(commit_number_clock)
  );

  always_ff @(posedge commit_number_clock) begin
    if (reg_reset) begin
      commit_number_q <= '0;
    end else begin
      commit_number_q <= reg_wdata[5:0];
    end
  end

  // Keep the sticky status bits
  // Setting wins over a clear in the same cycle, so a reset or refusal is never lost.
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reset_seen_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (core_in_reset) begin
        reset_seen_q <= 1'b1;
      end else if (status_write && reg_wdata[1]) begin
        reset_seen_q <= 1'b0;
      end
      if (refusal) begin
        refused_q <= 1'b1;
      end else if (status_write && reg_wdata[5]) begin
        refused_q <= 1'b0;
      end
    end
  end

  // Wait out the acknowledges of requests that a register reset cut off
  // Such an acknowledge can still be high in the core, or on its way through the synchronizer, when
  // the reset ends. Each handshake therefore raises no request until its synchronized acknowledge is
  // seen low three register cycles or more after the reset, which covers the core's reply to the
  // fallen request and both crossings at their 889 ps bound.
  always_ff @(posedge clk_reg) begin
    reset_history_q <= {reset_history_q[1:0], reg_reset};
  end

  assign reset_settled = !reg_reset && reset_history_q == '0;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      settings_acknowledge_wait_q <= 1'b1;
      switch_acknowledge_wait_q <= 1'b1;
      commit_acknowledge_wait_q <= 1'b1;
    end else begin
      if (reset_settled && !settings_acknowledged) begin
        settings_acknowledge_wait_q <= 1'b0;
      end
      if (reset_settled && !switch_acknowledged) begin
        switch_acknowledge_wait_q <= 1'b0;
      end
      if (reset_settled && !commit_acknowledged) begin
        commit_acknowledge_wait_q <= 1'b0;
      end
    end
  end

  // Send the settings group
  // Every settings write marks the group, so the last values written always arrive. The group is
  // marked again while the core is in reset and sent once the core is seen out of it.
  assign settings_idle = !settings_request_q && !settings_acknowledged && !settings_acknowledge_wait_q;
  assign settings_send = settings_idle && settings_pending_q && !core_in_reset;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      settings_pending_q <= 1'b1;
      settings_request_q <= 1'b0;
    end else begin
      if (control_write || level_write || delay_write || core_in_reset) begin
        settings_pending_q <= 1'b1;
      end else if (settings_send) begin
        settings_pending_q <= 1'b0;
      end
      if (settings_send) begin
        settings_request_q <= 1'b1;
      end else if (settings_acknowledged) begin
        settings_request_q <= 1'b0;
      end
    end
  end

  clock_gate u_settings_transfer_gate (
    .clk(clk_reg),
    .enable(settings_send),
    .test_enable(scan_en),
    .gated_clk(settings_transfer_clock)
  );

  always_ff @(posedge settings_transfer_clock) begin
    settings_transfer_q.track_enable <= control_q[0];
    settings_transfer_q.falling <= control_q[1];
    settings_transfer_q.level <= level_q[7:0];
    settings_transfer_q.hysteresis <= level_q[15:8];
    settings_transfer_q.manual_delay <= delay_q;
  end

  // Send the selected set
  assign switch_idle = !switch_request_q && !switch_acknowledged && !switch_acknowledge_wait_q;
  assign switch_send = switch_idle && switch_pending_q && !core_in_reset;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      switch_pending_q <= 1'b1;
      switch_request_q <= 1'b0;
    end else begin
      if (select_write || core_in_reset) begin
        switch_pending_q <= 1'b1;
      end else if (switch_send) begin
        switch_pending_q <= 1'b0;
      end
      if (switch_send) begin
        switch_request_q <= 1'b1;
      end else if (switch_acknowledged) begin
        switch_request_q <= 1'b0;
      end
    end
  end

  clock_gate u_switch_transfer_gate (
    .clk(clk_reg),
    .enable(switch_send),
    .test_enable(scan_en),
    .gated_clk(switch_transfer_clock)
  );

  always_ff @(posedge switch_transfer_clock) begin
    switch_set_transfer_q <= select_set_q;
    switch_pass_transfer_q <= select_pass_q;
  end

  // Start a commit
  // A commit is started even while the core is in reset, and the core carries it out afterwards.
  // A commit accepted while an old acknowledge is waited out is held and sent after it.
  assign commit_idle = !commit_request_q && !commit_acknowledged && !commit_acknowledge_wait_q;
  assign commit_send = commit_idle && (commit_start || commit_pending_q);

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      commit_pending_q <= 1'b0;
      commit_request_q <= 1'b0;
    end else begin
      if (commit_send) begin
        commit_pending_q <= 1'b0;
      end else if (commit_start) begin
        commit_pending_q <= 1'b1;
      end
      if (commit_send) begin
        commit_request_q <= 1'b1;
      end else if (commit_acknowledged) begin
        commit_request_q <= 1'b0;
      end
    end
  end

  clock_gate u_commit_transfer_gate (
    .clk(clk_reg),
    .enable(commit_send),
    .test_enable(scan_en),
    .gated_clk(commit_transfer_clock)
  );

  always_ff @(posedge commit_transfer_clock) begin
    commit_set_transfer_q <= commit_pending_q ? commit_number_q : reg_wdata[5:0];
  end

  // Receive the status snapshot
  // The copy is marked stale while the core is in reset, so that no value from before the reset
  // is shown. The core reset seen here is what clears the mark, not the register reset.
  // A request answered just before a register reset can still be in the synchronizer while the
  // core loads the next snapshot, so none is taken or acknowledged until three cycles after the
  // reset. Waiting for the request to fall instead would stall a request not yet answered.
  assign status_capture = status_requested && !status_acknowledge_q && reset_settled;

  always_ff @(posedge clk_reg) begin
    if (!reset_settled) begin
      status_acknowledge_q <= 1'b0;
    end else begin
      status_acknowledge_q <= status_requested;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (core_in_reset) begin
      status_stale_q <= 1'b1;
    end else if (status_capture) begin
      status_stale_q <= 1'b0;
    end
  end

  clock_gate u_status_copy_gate (
    .clk(clk_reg),
    .enable(status_capture),
    .test_enable(scan_en),
    .gated_clk(status_copy_clock)
  );

  always_ff @(posedge status_copy_clock) begin
    status_copy_q <= status_transfer_q;
  end

  // Assemble the read data
  assign core_hidden = core_in_reset || status_stale_q;

  assign status_word = {
    21'd0,
    status_copy_q.tracking && !core_hidden,
    status_copy_q.locked && !core_hidden,
    status_copy_q.synced && !core_hidden,
    2'd0,
    refused_q,
    settings_pending_q || !settings_idle,
    switch_pending_q || !switch_idle,
    commit_busy,
    reset_seen_q,
    core_in_reset
  };

  always_comb begin
    read_data = '0;
    if (address_valid && reg_addr[6]) begin
      read_data = staging_row[32 * register_address +: 32];
    end else if (address_valid) begin
      case (register_address)
        ADDRESS_ID: read_data = BLOCK_ID;
        ADDRESS_CONTROL: read_data = {30'd0, control_q};
        ADDRESS_LEVEL: read_data = {16'd0, level_q};
        ADDRESS_DELAY: read_data = {18'd0, delay_q};
        ADDRESS_TAP_SELECT: read_data = {23'd0, select_pass_q, 2'd0, select_set_q};
        ADDRESS_TAP_COMMIT: read_data = {26'd0, commit_number_q};
        ADDRESS_STATUS: read_data = status_word;
        ADDRESS_DELAY_STATUS: read_data = core_hidden ? 32'h8000_0000 : {1'b0, status_copy_q.accepted_latency, 2'd0, status_copy_q.delay};
        ADDRESS_ACTIVE_SET: read_data = core_hidden ? 32'h8000_0000 : {23'd0, status_copy_q.active_pass, 2'd0, status_copy_q.active_set};
        ADDRESS_EVENT_COUNT: read_data = core_hidden ? 32'h8000_0000 : {1'b0, status_copy_q.overflow_events, status_copy_q.late_events};
        ADDRESS_OTHER_COUNT: read_data = core_hidden ? 32'h8000_0000 : {1'b0, status_copy_q.rejected_tags, status_copy_q.unreported_crossings};
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_rdata_q <= '0;
    end else if (access && !reg_write) begin
      reg_rdata_q <= read_data;
    end else begin
      reg_rdata_q <= '0;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // Bring the register domain's requests into the core
  synchronizer u_settings_request_sync (
    .clk(clk_core),
    .data_in(settings_request_q),
    .data_out(settings_requested)
  );

  synchronizer u_switch_request_sync (
    .clk(clk_core),
    .data_in(switch_request_q),
    .data_out(switch_requested)
  );

  synchronizer u_commit_request_sync (
    .clk(clk_core),
    .data_in(commit_request_q),
    .data_out(commit_requested)
  );

  synchronizer u_status_acknowledge_sync (
    .clk(clk_core),
    .data_in(status_acknowledge_q),
    .data_out(status_acknowledged)
  );

  // Take the settings at a new request
  assign settings_take = settings_requested && !settings_acknowledge_q && !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      settings_acknowledge_q <= 1'b0;
    end else begin
      settings_acknowledge_q <= settings_requested;
    end
  end

  clock_gate u_received_gate (
    .clk(clk_core),
    .enable(settings_take | core_reset),
    .test_enable(scan_en),
    .gated_clk(received_clock)
  );

  always_ff @(posedge received_clock) begin
    if (core_reset) begin
      received_q <= SETTINGS_RESET;
    end else begin
      received_q <= settings_transfer_q;
    end
  end

  // Acknowledge switches and commits when the tap store has done them
  // The acknowledge stays high until the request falls, and hides the request from the tap store
  // meanwhile, so a slot that comes round before the request falls does not repeat the command.
  always_ff @(posedge clk_core) begin
    if (core_reset || !switch_requested) begin
      switch_acknowledge_q <= 1'b0;
    end else if (switch_done) begin
      switch_acknowledge_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || !commit_requested) begin
      commit_acknowledge_q <= 1'b0;
    end else if (commit_done) begin
      commit_acknowledge_q <= 1'b1;
    end
  end

  assign switch_request = switch_requested && !switch_acknowledge_q;
  assign commit_request = commit_requested && !commit_acknowledge_q;

  // Send status snapshots over and over
  assign status_snapshot.synced = status_synced;
  assign status_snapshot.locked = status_locked;
  assign status_snapshot.tracking = status_tracking;
  assign status_snapshot.delay = status_delay;
  assign status_snapshot.accepted_latency = status_accepted_latency;
  assign status_snapshot.active_set = status_active_set;
  assign status_snapshot.active_pass = status_active_pass;
  assign status_snapshot.late_events = status_late_events;
  assign status_snapshot.overflow_events = status_overflow_events;
  assign status_snapshot.unreported_crossings = status_unreported_crossings;
  assign status_snapshot.rejected_tags = status_rejected_tags;

  // Hold the first status request until two cycles after a core reset
  // Request down at reset entry, answer seen at core edge 18 (889 ps, 3 clk_reg, 889 ps, 2 clk_core)
  always_ff @(posedge clk_core) begin
    status_reset_history_q <= {status_reset_history_q[0], core_reset};
  end

  assign status_load = !status_request_q && !status_acknowledged && !core_reset && status_reset_history_q == '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      status_request_q <= 1'b0;
    end else if (status_load) begin
      status_request_q <= 1'b1;
    end else if (status_acknowledged) begin
      status_request_q <= 1'b0;
    end
  end

  clock_gate u_status_transfer_gate (
    .clk(clk_core),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_transfer_clock)
  );

  always_ff @(posedge status_transfer_clock) begin
    status_transfer_q <= status_snapshot;
  end

  assign received_settings = received_q;
  assign switch_set = switch_set_transfer_q;
  assign switch_pass = switch_pass_transfer_q;
  assign commit_set = commit_set_transfer_q;

endmodule
