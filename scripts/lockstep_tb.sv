// Lockstep testbench of two releases
`timescale 1ns / 1ps
module lockstep_tb;
  import trigger_aligner_pkg::*;

  localparam real CORE_PERIOD = 0.889;
  localparam real REG_PERIOD = 4.0;
  localparam int MAX_MISMATCHES = 10;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] DELAY_STATUS = 16'h001c;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic [63:0] samp_in_data = '0;
  logic samp_in_valid = 0;
  logic samp_in_sync = 0;
  logic [47:0] eq_tag = '0;
  logic eq_tag_valid = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs of the older release (older_*) and the newer one (newer_*)
  logic older_reg_ack, newer_reg_ack;
  logic [31:0] older_reg_rdata, newer_reg_rdata;
  logic [SCAN_CHAINS-1:0] older_scan_out, newer_scan_out;
  logic [63:0] older_acq_data, newer_acq_data;
  logic older_acq_valid, newer_acq_valid;
  logic older_acq_evt0_valid, newer_acq_evt0_valid, older_acq_evt1_valid, newer_acq_evt1_valid;
  logic [2:0] older_acq_evt0_lane, newer_acq_evt0_lane, older_acq_evt1_lane, newer_acq_evt1_lane;
  logic [47:0] older_acq_evt0_index, newer_acq_evt0_index, older_acq_evt1_index, newer_acq_evt1_index;
  logic [7:0] older_acq_evt0_frac, newer_acq_evt0_frac, older_acq_evt1_frac, newer_acq_evt1_frac;
  logic [8:0] older_acq_evt0_slope, newer_acq_evt0_slope, older_acq_evt1_slope, newer_acq_evt1_slope;
  logic older_trig_valid, newer_trig_valid;
  logic [2:0] older_trig_lane, newer_trig_lane;
  logic [47:0] older_trig_index, newer_trig_index;
  logic [7:0] older_trig_frac, newer_trig_frac;
  logic [8:0] older_trig_slope, newer_trig_slope;

  older_trigger_aligner older (
    .samp_in_data, .samp_in_valid, .samp_in_sync, .eq_tag, .eq_tag_valid,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack(older_reg_ack), .reg_rdata(older_reg_rdata),
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n, .scan_en, .scan_in, .scan_out(older_scan_out),
    .acq_data(older_acq_data), .acq_valid(older_acq_valid),
    .acq_evt0_valid(older_acq_evt0_valid), .acq_evt0_lane(older_acq_evt0_lane),
    .acq_evt0_index(older_acq_evt0_index), .acq_evt0_frac(older_acq_evt0_frac),
    .acq_evt0_slope(older_acq_evt0_slope),
    .acq_evt1_valid(older_acq_evt1_valid), .acq_evt1_lane(older_acq_evt1_lane),
    .acq_evt1_index(older_acq_evt1_index), .acq_evt1_frac(older_acq_evt1_frac),
    .acq_evt1_slope(older_acq_evt1_slope),
    .trig_valid(older_trig_valid), .trig_lane(older_trig_lane), .trig_index(older_trig_index),
    .trig_frac(older_trig_frac), .trig_slope(older_trig_slope)
  );

  trigger_aligner newer (
    .samp_in_data, .samp_in_valid, .samp_in_sync, .eq_tag, .eq_tag_valid,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack(newer_reg_ack), .reg_rdata(newer_reg_rdata),
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n, .scan_en, .scan_in, .scan_out(newer_scan_out),
    .acq_data(newer_acq_data), .acq_valid(newer_acq_valid),
    .acq_evt0_valid(newer_acq_evt0_valid), .acq_evt0_lane(newer_acq_evt0_lane),
    .acq_evt0_index(newer_acq_evt0_index), .acq_evt0_frac(newer_acq_evt0_frac),
    .acq_evt0_slope(newer_acq_evt0_slope),
    .acq_evt1_valid(newer_acq_evt1_valid), .acq_evt1_lane(newer_acq_evt1_lane),
    .acq_evt1_index(newer_acq_evt1_index), .acq_evt1_frac(newer_acq_evt1_frac),
    .acq_evt1_slope(newer_acq_evt1_slope),
    .trig_valid(newer_trig_valid), .trig_lane(newer_trig_lane), .trig_index(newer_trig_index),
    .trig_frac(newer_trig_frac), .trig_slope(newer_trig_slope)
  );

  // Every output but the read data, flattened
  localparam int OTHER_BITS = 1 + SCAN_CHAINS + 64 + 1 + 3 * (1 + 3 + 48 + 8 + 9);
  logic [OTHER_BITS-1:0] older_other, newer_other;
  assign older_other = {older_reg_ack, older_scan_out, older_acq_data, older_acq_valid,
                        older_acq_evt0_valid, older_acq_evt0_lane, older_acq_evt0_index, older_acq_evt0_frac,
                        older_acq_evt0_slope, older_acq_evt1_valid, older_acq_evt1_lane, older_acq_evt1_index,
                        older_acq_evt1_frac, older_acq_evt1_slope, older_trig_valid, older_trig_lane,
                        older_trig_index, older_trig_frac, older_trig_slope};
  assign newer_other = {newer_reg_ack, newer_scan_out, newer_acq_data, newer_acq_valid,
                        newer_acq_evt0_valid, newer_acq_evt0_lane, newer_acq_evt0_index, newer_acq_evt0_frac,
                        newer_acq_evt0_slope, newer_acq_evt1_valid, newer_acq_evt1_lane, newer_acq_evt1_index,
                        newer_acq_evt1_frac, newer_acq_evt1_slope, newer_trig_valid, newer_trig_lane,
                        newer_trig_index, newer_trig_frac, newer_trig_slope};

  // Clocks
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #1.313;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  longint cycles = 0;
  longint cycle_limit = 400000;
  logic [31:0] older_id = 32'h5445_0006;
  logic [31:0] newer_id = 32'h5445_0007;
  bit comparing = 0;
  int mismatches = 0;
  longint id_reads = 0;
  longint status_reads = 0;
  longint south_events = 0;
  longint east_event_cycles = 0;
  longint tags_sent = 0;
  int core_resets = 0;
  int reg_resets = 0;

  // The access in progress, for telling an ID read from other reads
  bit reading_id = 0;

  // Compare at every falling edge of either clock, once both resets have acted. An ID read may
  // differ in its data alone, and only by the two releases' IDs.
  task automatic compare(string clock);
    if (!comparing || (older_other === newer_other && older_reg_rdata === newer_reg_rdata)) return;
    if (reading_id && older_reg_ack && older_other === newer_other
        && older_reg_rdata === older_id && newer_reg_rdata === newer_id) begin
      id_reads++;
      return;
    end
    mismatches++;
    $display("lockstep: MISMATCH on %s at %0.3f ns, core cycle %0d", clock, $realtime, cycles);
    $display("lockstep:   trig older v%b l%0d i%0h f%0h s%0h, newer v%b l%0d i%0h f%0h s%0h", older_trig_valid,
             older_trig_lane, older_trig_index, older_trig_frac, older_trig_slope, newer_trig_valid, newer_trig_lane,
             newer_trig_index, newer_trig_frac, newer_trig_slope);
    $display("lockstep:   acq older v%b %016h e%b%b, newer v%b %016h e%b%b; reg ack %b %b data %08h %08h",
             older_acq_valid, older_acq_data, older_acq_evt0_valid, older_acq_evt1_valid, newer_acq_valid,
             newer_acq_data, newer_acq_evt0_valid, newer_acq_evt1_valid, older_reg_ack, newer_reg_ack,
             older_reg_rdata, newer_reg_rdata);
    if (mismatches >= MAX_MISMATCHES) finish_run();
  endtask

  always @(negedge clk_core) compare("clk_core");
  always @(negedge clk_reg) compare("clk_reg");

  // Conditions reached, counted on the older release
  longint locked_cycles = 0;
  longint tracking_cycles = 0;
  longint late_cycles = 0;
  longint overflow_cycles = 0;
  longint held_cycles = 0;
  always @(posedge clk_core) begin
    if (comparing) begin
      if (older.u_delay_tracker.locked_q) locked_cycles++;
      if (older.u_delay_tracker.tracking_q) tracking_cycles++;
      if (|older.u_delay_tracker.late_mask_q) late_cycles++;
      if (older.u_delay_tracker.event_valid && &older.u_delay_tracker.entry_valid_q) overflow_cycles++;
      if (older.u_edge_detector.held) held_cycles++;
      if (older_trig_valid) south_events++;
      if (older_acq_evt0_valid || older_acq_evt1_valid) east_event_cycles++;
    end
  end

  // Samples: a triangle of random period and height around zero, with noise
  int phase = 0;
  int period = 40;
  int height = 60;
  int offset = 0;
  longint own = 0;
  longint latency = 700;
  int valid_mode = 0;
  int tag_rate = 40;
  int quiet_cycles = 0;
  bit status_wanted = 0;

  // Ranges of the manual delay and the tag latency, and tags far from any latency, where two
  // releases take some settings differently
  int delay_low = 0;
  int delay_high = 16383;
  int latency_low = 40;
  int latency_high = 17000;
  bit far_tags = 0;

  function automatic logic [7:0] sample_at(int position);
    int place;
    int value;
    place = position % period;
    value = (place < period / 2) ? (-height + (4 * height * place) / period) : (3 * height - (4 * height * place) / period);
    value = value + offset + $urandom_range(6) - 3;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      cycles++;

      // Change the signal, the gaps, the latency and the tag rate now and then
      if ($urandom_range(3000) == 0) begin
        period = $urandom_range(8, 400);
        height = $urandom_range(2, 120);
        offset = $urandom_range(60) - 30;
      end
      if ($urandom_range(5000) == 0) valid_mode = $urandom_range(3);
      if ($urandom_range(20000) == 0) latency = $urandom_range(latency_low, latency_high);
      if ($urandom_range(7000) == 0) tag_rate = $urandom_range(2, 200);

      // Drive a row, or a gap
      if (quiet_cycles > 0) begin
        quiet_cycles--;
        samp_in_valid = 0;
      end else begin
        case (valid_mode)
          0: samp_in_valid = 1;
          1: samp_in_valid = $urandom_range(99) < 97;
          2: samp_in_valid = $urandom_range(99) < 60;
          default: samp_in_valid = $urandom_range(99) < 99;
        endcase
      end
      samp_in_sync = samp_in_valid && $urandom_range(6000) == 0;
      for (int lane = 0; lane < 8; lane++) samp_in_data[8 * lane +: 8] = sample_at(phase + lane);
      if (samp_in_valid) begin
        phase += 8;
        if (samp_in_sync) own = 0;
        own += 8;
      end else begin
        samp_in_data = 64'($urandom) << 32 | 64'($urandom);
      end

      // Tags at the latency, and now and then a random one
      eq_tag_valid = $urandom_range(tag_rate) == 0;
      if ($urandom_range(20) == 0) begin
        eq_tag = {16'($urandom), 32'($urandom)};
        if (far_tags) eq_tag = 48'(own + 1) + {1'b0, eq_tag[46:0]};
      end else begin
        eq_tag = 48'(own - latency);
      end
      if (eq_tag_valid) tags_sent++;
    end
  end

  // Core resets of random length. After half of them the samples stop for 300 cycles and the
  // register side reads DELAY_STATUS, because the delay in force is seen at no other port until
  // the first boundary row.
  initial begin
    forever begin
      repeat ($urandom_range(10000, 60000)) @(negedge clk_core);
      rst_core_n = 0;
      core_resets++;
      repeat ($urandom_range(1, 30)) @(negedge clk_core);
      rst_core_n = 1;
      if ($urandom_range(1) == 1) begin
        quiet_cycles = 300;
        status_wanted = 1;
      end
    end
  end

  // Register resets of random length
  initial begin
    forever begin
      repeat ($urandom_range(3000, 20000)) @(negedge clk_reg);
      rst_reg_n = 0;
      reg_resets++;
      repeat ($urandom_range(1, 5)) @(negedge clk_reg);
      rst_reg_n = 1;
    end
  end

  // One access, with random bus values while idle
  task automatic access(bit write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reading_id = !write && address == ID;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (older_reg_ack !== 1'b1 && waited < 20);
    @(negedge clk_reg);
    reg_req = 0;
    reading_id = 0;
    reg_write = 1'($urandom_range(1));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  // Register traffic: settings, tap selects and commits, staging words, status clears, any address
  initial begin
    int choice;
    int idle;
    logic [15:0] address;
    logic [31:0] value;
    forever begin
      idle = $urandom_range(0, 60);
      for (int wait_cycle = 0; wait_cycle < idle && !status_wanted; wait_cycle++) @(negedge clk_reg);
      choice = $urandom_range(99);
      if (status_wanted) begin
        status_wanted = 0;
        repeat (20) @(negedge clk_reg);
        access(0, DELAY_STATUS, $urandom);
        status_reads++;
      end else if (choice < 8) begin
        value = {29'd0, 1'($urandom_range(9) == 0), 1'($urandom_range(3) == 0), 1'($urandom_range(1))};
        access(1, 16'h0004, value);
      end else if (choice < 14) begin
        value = {16'($urandom), 8'($urandom_range(40)), 8'($urandom_range(40) - 20)};
        access(1, 16'h0008, value);
      end else if (choice < 18) begin
        access(1, 16'h000c, 32'($urandom_range(delay_high, delay_low)));
      end else if (choice < 21) begin
        value = $urandom_range(3) == 0 ? 32'($urandom_range(30)) : 32'd0;
        access(1, 16'h002c, value);
      end else if (choice < 25) begin
        access(1, 16'h0010, {23'd0, 1'($urandom_range(1)), 2'd0, 6'($urandom_range(3))});
      end else if (choice < 28) begin
        access(1, 16'h0014, 32'($urandom_range(3)));
      end else if (choice < 40) begin
        // Staging words with small coefficients
        value = 32'($urandom) & 32'h1f3e_07ff;
        access(1, 16'h0040 + 16'(4 * $urandom_range(15)), value);
      end else if (choice < 43) begin
        access(1, 16'h0018, $urandom);
      end else if (choice < 46) begin
        // A random write to DELAY would leave a narrowed delay range
        address = 16'($urandom);
        if (address == 16'h000c && (delay_low > 0 || delay_high < 16383)) address = 16'h0030;
        access(1, address, $urandom);
      end else begin
        access(0, 16'(4 * $urandom_range(31)), $urandom);
      end
    end
  end

  // Print the figures and exactly one verdict
  task automatic finish_run();
    bit passed;
    $display("lockstep: %0d core cycles, %0d core and %0d register resets, %0d tags, %0d south events, %0d east event cycles",
             cycles, core_resets, reg_resets, tags_sent, south_events, east_event_cycles);
    $display("lockstep: locked %0d, tracking %0d, late %0d, overflow %0d, held %0d cycles",
             locked_cycles, tracking_cycles, late_cycles, overflow_cycles, held_cycles);
    $display("lockstep: %0d ID reads differ as expected, %0d status reads after a core reset, %0d mismatches",
             id_reads, status_reads, mismatches);
    passed = mismatches == 0 && id_reads > 0 && south_events > 0 && status_reads > 0;
    $display("LOCKSTEP %s", passed ? "PASS" : "FAIL");
    $finish;
  endtask

  // Report the start state, then hold both resets, release them and compare
  logic [31:0] unset;
  initial begin
    if ($value$plusargs("cycles=%d", cycle_limit)) begin end
    if ($value$plusargs("older_id=%h", older_id)) begin end
    if ($value$plusargs("newer_id=%h", newer_id)) begin end
    if ($value$plusargs("delay_low=%d", delay_low)) begin end
    if ($value$plusargs("delay_high=%d", delay_high)) begin end
    if ($value$plusargs("latency_low=%d", latency_low)) begin end
    if ($value$plusargs("latency_high=%d", latency_high)) begin end
    far_tags = $test$plusargs("far_tags");
    $display("lockstep: IDs %08h and %08h, variables without a value start at %08h", older_id, newer_id, unset);
    rst_core_n = 0;
    rst_reg_n = 0;
    repeat (30) @(negedge clk_core);
    rst_core_n = 1;
    rst_reg_n = 1;
    repeat (30) @(negedge clk_core);
    comparing = 1;
    wait (cycles >= cycle_limit);
    finish_run();
  end

endmodule
