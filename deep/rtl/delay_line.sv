// Delay line banks, write buffer and read control
module delay_line
  import trigger_aligner_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic row_valid,
  input  logic [63:0] row_data,
  input  logic [12:0] row_count,
  input  logic row_boundary,
  input  logic [14:0] delay_target,
  output logic [15:0][63:0] bank_read_data,
  output logic [3:0] first_bank,
  output logic [2:0] offset,
  output logic [15:0] position,
  output logic word_valid,
  output logic delay_move,
  output logic [14:0] delay_in_force
);

  logic [14:0] delay_q;
  logic [1:0] rows_since_move_q;
  logic delay_clock;
  logic full_q;

  logic [7:0] even_address_q;
  logic [15:0] read_enable_q;
  logic [15:0] position_q;
  logic word_valid_q;

  logic [3:0][63:0] write_data_q;
  logic [3:0][7:0] write_address_q;
  logic [3:0] write_data_clock;
  logic [15:0] write_enable_q;

  logic [14:0] delay_used;
  logic [16:0] read_position;
  logic [11:0] read_row;
  logic [7:0] next_row_address;
  logic filled;
  logic read_word;
  logic [15:0] first_select;
  logic [15:0] read_select;

  logic [1:0][10:0] read_bus_row;
  logic [1:0] chosen_valid;
  logic [1:0][10:0] chosen_row;
  logic [1:0][63:0] chosen_data;
  logic [15:0] write_enable;
  logic [1:0] overflow;
  logic [1:0] waiting_read;

  // Move the delay at boundary rows
  // A move must come at least four rows after the one before, because the write schedule keeps
  // its wait and buffer bounds only then. Sync rows can make boundaries closer, and a move there
  // waits for the next boundary.
  assign delay_move = row_boundary && rows_since_move_q == 2'd3;
  assign delay_used = delay_move ? delay_target : delay_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_since_move_q <= 2'd3;
    end else if (delay_move) begin
      rows_since_move_q <= 2'd0;
    end else if (row_valid && rows_since_move_q != 2'd3) begin
      rows_since_move_q <= rows_since_move_q + 2'd1;
    end
  end

  // Sign-off's power table of release 1.4 shows the delay in force loading unchanged values in the
  // workload, so it is clocked only by its own loads at boundary rows.
  clock_gate u_delay_gate (
    .clk(clk),
    .enable(core_reset | delay_move),
    .test_enable(scan_en),
    .gated_clk(delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (core_reset) begin
      delay_q <= 15'(DELAY_RESET);
    end else begin
      delay_q <= delay_target;
    end
  end

  // Find the first sample of the word
  assign read_position = {1'b0, row_count, 3'b000} - {2'b00, delay_used};
  assign read_row = read_position[14:3];
  assign next_row_address = read_row[11:4] + 8'(read_row[3:0] == 4'hF);

  // Check that every sample of the word was written since reset
  // Below row 4,096 the sign of the read position decides, because 8n - D then lies within
  // 17 bits with sign. From row 4,096 on every delay in range is filled.
  assign filled = full_q || row_count[12] || !read_position[16];
  assign read_word = row_valid && filled;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      full_q <= 1'b0;
    end else if (row_valid && row_count[12]) begin
      full_q <= 1'b1;
    end
  end

  // Select the banks of rows r and r + 1
  always_comb begin
    first_select = '0;
    first_select[read_row[3:0]] = 1'b1;
  end

  assign read_select = first_select | {first_select[14:0], first_select[15]};

  // Find the even and the odd row read, by row number halved
  assign read_bus_row[0] = 11'((read_row + 12'(read_row[0])) >> 1);
  assign read_bus_row[1] = read_row[11:1];

  // Launch the read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_enable_q <= '0;
      word_valid_q <= 1'b0;
    end else begin
      read_enable_q <= read_word ? read_select : '0;
      word_valid_q <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    even_address_q <= next_row_address;
    position_q <= read_position[15:0];
  end

  // Buffer and choose the writes of each bus
  // The north bus takes the even rows and the south bus the odd ones. A slot holds its row until
  // the row is written, so each row is loaded once. The oldest row goes first unless the read of
  // this cycle takes its bank, and then the younger one may go.
  for (genvar bus = 0; bus < 2; bus++) begin : g_write_bus
    logic [1:0] slot_valid_q;
    logic older_q;

    logic [1:0][10:0] slot_row;
    logic [1:0][63:0] slot_data;
    logic arriving;
    logic oldest;
    logic chosen_slot;
    logic [1:0] ready;
    logic [1:0] leaving;
    logic [1:0] staying;
    logic [1:0] slot_load;
    logic [1:0] slot_read;

    assign arriving = row_valid && row_count[0] == 1'(bus);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic [63:0] data_q;
      logic [10:0] row_q;
      logic slot_clock;

      // Load the arriving row
      clock_gate u_slot_gate (
        .clk(clk),
        .enable(core_reset | slot_load[slot]),
        .test_enable(scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        data_q <= row_data;
        row_q <= row_count[11:1];
      end

      assign slot_data[slot] = data_q;
      assign slot_row[slot] = row_q;

      // Keep reads ahead of writes
      // Every valid row holds back the banks of its two rows, whether its word is filled or not, so
      // the choice needs only the low bits of the read position and not the sign that decides filling.
      assign ready[slot] = slot_valid_q[slot] && !(row_valid && row_q[2:0] == read_bus_row[bus][2:0]);
      assign slot_read[slot] = slot_valid_q[slot] && read_word && row_q == read_bus_row[bus];
    end

    // Choose the row
    assign oldest = &slot_valid_q ? older_q : slot_valid_q[1];
    assign chosen_slot = ready[oldest] ? oldest : !oldest;
    assign chosen_valid[bus] = |ready;
    assign chosen_row[bus] = slot_row[chosen_slot];
    assign chosen_data[bus] = slot_data[chosen_slot];
    assign leaving = chosen_valid[bus] ? 2'(1) << chosen_slot : 2'b00;

    // Put the arriving row into a free slot
    // A row that stays is older than the one arriving, so the pointer moves to it.
    assign staying = slot_valid_q & ~leaving;
    assign slot_load[0] = arriving && !staying[0];
    assign slot_load[1] = arriving && staying[0];
    assign overflow[bus] = arriving && &staying;
    assign waiting_read[bus] = |slot_read;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_valid_q <= '0;
        older_q <= 1'b0;
      end else begin
        slot_valid_q <= staying | slot_load;
        if (arriving) begin
          older_q <= !staying[0];
        end
      end
    end

    // Decode the bank written
    for (genvar half = 0; half < 8; half++) begin : g_write_enable
      assign write_enable[2 * half + bus] = chosen_valid[bus] && chosen_row[bus][2:0] == 3'(half);
    end
  end

  // Register the bank writes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  // Register the write data and address
  // Each bus feeds its banks through two copies, one for each group of four banks, and a copy
  // loads only when a row goes to one of its banks, so that the other group's pins hold still.
  // Group g serves the banks b with b[3] = g[1] and b[0] = g[0].
  for (genvar group = 0; group < 4; group++) begin : g_write_group
    clock_gate u_write_data_gate (
      .clk(clk),
      .enable(core_reset | (chosen_valid[group % 2] && chosen_row[group % 2][2] == 1'(group / 2))),
      .test_enable(scan_en),
      .gated_clk(write_data_clock[group])
    );

    always_ff @(posedge write_data_clock[group]) begin
      write_data_q[group] <= chosen_data[group % 2];
      write_address_q[group] <= chosen_row[group % 2][10:3];
    end
  end

  // Check the schedule
  // Each check looks three edges back and only outside reset, because core_reset is three
  // registers behind its pin and the state is random until a reset reaches it. Shift mode opens
  // the write buffer's gates at every edge, so the checks also rest while scan_en is high and for
  // the three edges after it falls.
  always_ff @(posedge clk) begin
    if (!core_reset && !scan_en && !$past(scan_en, 1) && !$past(scan_en, 2) && !$past(scan_en, 3)) begin
      assert (($past(read_enable_q, 3) & $past(write_enable_q, 3)) == '0)
        else $error("delay line: a bank was asked for a read and a write in one cycle");
      assert (!$past(overflow[0], 3))
        else $error("delay line: a row arrived at the full write buffer of the north bus");
      assert (!$past(overflow[1], 3))
        else $error("delay line: a row arrived at the full write buffer of the south bus");
      assert (!$past(|waiting_read, 3))
        else $error("delay line: a row was read while it still waited in the write buffer");
    end
  end

  // Place the banks
  // Whichever of rows r and r + 1 is odd has the address of row r, which the position holds.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    delay_bank u_delay_bank (
      .clk(clk),
      .test_enable(scan_en),
      .read_enable(read_enable_q[bank]),
      .read_address(bank % 2 == 0 ? even_address_q : position_q[14:7]),
      .read_data(bank_read_data[bank]),
      .write_enable(write_enable_q[bank]),
      .write_address(write_address_q[2 * (bank / 8) + bank % 2]),
      .write_data(write_data_q[2 * (bank / 8) + bank % 2])
    );
  end

  assign first_bank = position_q[6:3];
  assign offset = position_q[2:0];
  assign position = position_q;
  assign word_valid = word_valid_q;
  assign delay_in_force = delay_q;

endmodule
