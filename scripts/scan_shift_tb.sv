// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int CHECKED_BITS = 64;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] reg_rdata;
  logic [63:0] acq_data;

  // Hold the functional inputs at 0
  trigger_aligner dut (
    .samp_in_data('0),
    .samp_in_valid(1'b0),
    .samp_in_sync(1'b0),
    .eq_tag('0),
    .eq_tag_valid(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(reg_rdata),
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .acq_data(acq_data),
    .acq_valid(),
    .acq_evt0_valid(),
    .acq_evt0_lane(),
    .acq_evt0_index(),
    .acq_evt0_frac(),
    .acq_evt0_slope(),
    .acq_evt1_valid(),
    .acq_evt1_lane(),
    .acq_evt1_index(),
    .acq_evt1_frac(),
    .acq_evt1_slope(),
    .trig_valid(),
    .trig_lane(),
    .trig_index(),
    .trig_frac(),
    .trig_slope()
  );

  int length [CHAINS];
  int invert [CHAINS];
  int clock [CHAINS];
  logic [15:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int failures = 0;

  // Take the next bit of a chain's pattern
  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // Shift every chain of one clock until each has returned its checked bits
  task automatic shift(input int domain, input string name);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock[chain] == domain && length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
    end
    $display("scan shift: %0d cycles on %s", cycles, name);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock[chain] == domain) begin
          pattern[chain].push_back(next_bit(chain));
          scan_in[chain] = pattern[chain][$];
        end
      end
      #HALF_PERIOD;
      if (domain == 0) clk_core = 1'b1;
      else clk_reg = 1'b1;
      #HALF_PERIOD;
      if (domain == 0) clk_core = 1'b0;
      else clk_reg = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = edge_count - length[chain];
        if (clock[chain] == domain && position >= 0 && position < CHECKED_BITS) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][position] ^ invert[chain][0])) begin
            wrong[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    int chains;

    // Read the chains from the plusargs
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan shift: +chains must be %0d", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || !$value$plusargs($sformatf("clock%0d=%%d", chain), clock[chain])) begin
        $error("scan shift: chain %0d has no length, inversion or clock", chain);
        $finish;
      end
      lfsr[chain] = 16'hACE1 + 16'(chain * 7919);
    end

    // Shift the core chains, then the register chains, each with only its own clock running
    shift(0, "clk_core");
    shift(1, "clk_reg");

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "returned";
      if (clock[chain] > 1 || checked[chain] != CHECKED_BITS || wrong[chain] || unknown[chain]) begin
        verdict = "FAILED";
        failures++;
      end
      $display("scan shift: chain %0d on %s, %0d flops: %0d of %0d bits %s, %0d wrong, %0d unknown",
               chain, clock[chain] == 0 ? "clk_core" : clock[chain] == 1 ? "clk_reg" : "no clock",
               length[chain], checked[chain] - wrong[chain] - unknown[chain], checked[chain], verdict,
               wrong[chain], unknown[chain]);
    end
    if (failures) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
