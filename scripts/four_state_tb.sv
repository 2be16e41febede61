// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF = 0.4445ns;
  localparam realtime REGISTER_HALF = 2ns;
  localparam int ROWS = 3000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [63:0] samp_in_data = '0;
  logic samp_in_valid = 1'b0;
  logic samp_in_sync = 1'b0;
  logic [47:0] eq_tag = '0;
  logic eq_tag_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [9:0] scan_out;
  logic [63:0] acq_data;
  logic acq_valid;
  logic acq_evt0_valid;
  logic acq_evt1_valid;
  logic trig_valid;

  always #CORE_HALF clk_core = ~clk_core;
  always #REGISTER_HALF clk_reg = ~clk_reg;

  trigger_aligner dut (
    .samp_in_data(samp_in_data),
    .samp_in_valid(samp_in_valid),
    .samp_in_sync(samp_in_sync),
    .eq_tag(eq_tag),
    .eq_tag_valid(eq_tag_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .acq_data(acq_data),
    .acq_valid(acq_valid),
    .acq_evt0_valid(acq_evt0_valid),
    .acq_evt0_lane(),
    .acq_evt0_index(),
    .acq_evt0_frac(),
    .acq_evt0_slope(),
    .acq_evt1_valid(acq_evt1_valid),
    .acq_evt1_lane(),
    .acq_evt1_index(),
    .acq_evt1_frac(),
    .acq_evt1_slope(),
    .trig_valid(trig_valid),
    .trig_lane(),
    .trig_index(),
    .trig_frac(),
    .trig_slope()
  );

  bit watching = 1'b0;
  int unknown = 0;
  int core_samples = 0;
  int register_samples = 0;
  int high [string];
  string high_names [5] = '{"trig_valid", "acq_valid", "acq_evt0_valid", "acq_evt1_valid", "reg_ack"};

  // Record an unknown control output
  function automatic void note(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $display("four state: %s unknown at %0.3f ns", name, $realtime);
    end else if (value) begin
      high[name]++;
    end
  endfunction

  // Sample the core outputs mid-cycle
  always @(negedge clk_core) begin
    if (watching) begin
      core_samples++;
      note("trig_valid", trig_valid);
      note("acq_valid", acq_valid);
      note("acq_evt0_valid", acq_evt0_valid);
      note("acq_evt1_valid", acq_evt1_valid);
    end
  end

  // Sample the register acknowledge mid-cycle
  always @(negedge clk_reg) begin
    if (watching) begin
      register_samples++;
      note("reg_ack", reg_ack);
    end
  end

  // One register access, with a bounded wait for the acknowledge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) break;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) $display("four state: no acknowledge at address %h", address);
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // Rows with a few single-cycle gaps, a sync row at the start and a tag every block
  initial begin
    longint own_count = 0;
    @(posedge rst_core_n);
    repeat (20) @(negedge clk_core);
    for (int row = 0; row < ROWS; row++) begin
      @(negedge clk_core);
      samp_in_valid = ($urandom % 16) != 0;
      samp_in_sync = samp_in_valid && own_count == 0;
      samp_in_data = {$urandom, $urandom};
      eq_tag_valid = row % 128 == 100 && own_count > 600;
      eq_tag = own_count - 600;
      if (samp_in_valid) own_count += 8;
    end
    @(negedge clk_core);
    samp_in_valid = 1'b0;
    eq_tag_valid = 1'b0;
  end

  initial begin
    logic [31:0] data;
    foreach (high_names[index]) high[high_names[index]] = 0;
    $display("four state: both resets low from time 0, every register and macro unknown");
    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    watching = 1'b1;
    $display("four state: resets released at %0.3f ns, control outputs watched from here", $realtime);

    // Set a level, a short delay and tracking, then load and select a coefficient set
    access(1'b1, 16'h0008, 32'h0000_0400, data);
    access(1'b1, 16'h000C, 32'd100, data);
    access(1'b1, 16'h0004, 32'd1, data);
    for (int word = 0; word < 16; word++) begin
      access(1'b1, 16'h0040 + 16'(4 * word), $urandom, data);
    end
    access(1'b1, 16'h0014, 32'd3, data);
    repeat (60) @(negedge clk_reg);
    access(1'b1, 16'h0010, 32'd3, data);
    for (int address = 0; address <= 16'h28; address += 4) begin
      access(1'b0, 16'(address), 32'd0, data);
    end

    // Reset the core alone, then the register domain alone, in mid-traffic
    repeat (100) @(negedge clk_reg);
    $display("four state: core reset pulse at %0.3f ns", $realtime);
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (80) @(negedge clk_reg);
    access(1'b0, 16'h0018, 32'd0, data);
    $display("four state: register reset pulse at %0.3f ns", $realtime);
    rst_reg_n = 1'b0;
    repeat (2) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    access(1'b0, 16'h001C, 32'd0, data);
    access(1'b1, 16'h000C, 32'd64, data);
    repeat (300) @(negedge clk_reg);

    // Report
    $display("four state: %0d core and %0d register samples, outputs high: trig_valid %0d, acq_valid %0d, acq_evt0_valid %0d, acq_evt1_valid %0d, reg_ack %0d",
             core_samples, register_samples, high["trig_valid"], high["acq_valid"], high["acq_evt0_valid"],
             high["acq_evt1_valid"], high["reg_ack"]);
    if (unknown) begin
      $error("FOUR STATE FAIL: %0d unknown control output samples", unknown);
    end else begin
      $display("FOUR STATE PASS: no unknown control output after reset");
    end
    $finish;
  end

endmodule
