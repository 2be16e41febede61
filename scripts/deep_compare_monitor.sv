// Settings that release 1.6 takes differently from release 1.5
module deep_compare_monitor;

  // Manual delays that both releases hold as written: bit 14 clear, and inside both clamps
  localparam int DELAY_LOW = 33;
  localparam int DELAY_HIGH = 16376;

  // Tag latencies that one release accepts and the other rejects
  localparam longint LOW_FROM = 73;
  localparam longint LOW_TO = 96;
  localparam longint HIGH_FROM = 16441;
  localparam longint HIGH_TO = 32767;

  logic [31:0] value;
  longint latency;

  // Report a DELAY write outside the common range in the cycle that the port samples it
  always @(posedge trigger_aligner_tb.clk_reg) begin
    if (trigger_aligner_tb.reg_req === 1'b1 && trigger_aligner_tb.reg_write === 1'b1
        && trigger_aligner_tb.reg_addr === 16'h000c) begin
      value = trigger_aligner_tb.reg_wdata;
      if (value[14] || value[13:0] < DELAY_LOW || value[13:0] > DELAY_HIGH) begin
        $display("COMPARE window ends: DELAY write of %08h", value);
      end
    end
  end

  // Report a tag in a range that the releases judge differently, once the bench has driven it.
  // The bench forms each tag from the model's next sample index, so that index minus the tag is
  // the latency that the tracker judges. Its cases at 72, 73, 16,440 and 16,441 pass on release
  // 1.5, which holds this to the sample.
  always @(negedge trigger_aligner_tb.clk_core) begin
    #0.1;
    if (trigger_aligner_tb.eq_tag_valid === 1'b1 && trigger_aligner_tb.model != null) begin
      latency = longint'($signed(48'(trigger_aligner_tb.model.next_index - longint'(trigger_aligner_tb.eq_tag))));
      if ((latency >= LOW_FROM && latency <= LOW_TO) || (latency >= HIGH_FROM && latency <= HIGH_TO)) begin
        $display("COMPARE window ends: tag at latency %0d", latency);
      end
    end
  end

endmodule

bind trigger_aligner_tb deep_compare_monitor deep_compare_monitor ();
