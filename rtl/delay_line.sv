// Delay line banks and read control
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
  input  logic [13:0] delay_target,
  output logic [15:0][63:0] bank_read_data,
  output logic [3:0] first_bank,
  output logic [2:0] offset,
  output logic [15:0] position,
  output logic word_valid,
  output logic [13:0] delay_in_force
);

  logic [13:0] delay_q;
  logic full_q;

  logic [63:0] write_data_q;
  logic [6:0] write_address_q;
  logic [15:0] write_enable_q;

  logic [6:0] even_address_q;
  logic [15:0] read_enable_q;
  logic [15:0] position_q;
  logic word_valid_q;

  logic [13:0] delay_used;
  logic [15:0] read_position;
  logic [10:0] read_row;
  logic [6:0] next_row_address;
  logic filled;
  logic read_word;
  logic [15:0] first_select;
  logic [15:0] read_select;

  // Move the delay at boundary rows
  assign delay_used = row_boundary ? delay_target : delay_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      delay_q <= 14'(DELAY_RESET);
    end else if (row_boundary) begin
      delay_q <= delay_target;
    end
  end

  // Find the first sample of the word
  assign read_position = {row_count, 3'b000} - {2'b00, delay_used};
  assign read_row = read_position[13:3];
  assign next_row_address = read_row[10:4] + 7'(read_row[3:0] == 4'hF);

  // Check that every sample of the word was written since reset
  // Below row 2048 the sign of the read position decides, because 8n - D then lies within
  // 16 bits with sign. From row 2048 on every delay in range is filled.
  assign filled = full_q || row_count[11] || !read_position[15];
  assign read_word = row_valid && filled;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      full_q <= 1'b0;
    end else if (row_valid && row_count[11]) begin
      full_q <= 1'b1;
    end
  end

  // Select the banks of rows r and r + 1
  always_comb begin
    first_select = '0;
    first_select[read_row[3:0]] = 1'b1;
  end

  assign read_select = first_select | {first_select[14:0], first_select[15]};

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
    position_q <= read_position;
  end

  // Register the write bus
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_enable_q <= '0;
    end else begin
      for (int bank = 0; bank < 16; bank++) begin
        write_enable_q[bank] <= row_valid && row_count[3:0] == 4'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= row_data;
    write_address_q <= row_count[10:4];
  end

  // Place the banks
  // Whichever of rows r and r + 1 is odd has the address of row r, which the position holds.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    delay_bank u_delay_bank (
      .clk(clk),
      .test_enable(scan_en),
      .read_enable(read_enable_q[bank]),
      .read_address(bank % 2 == 0 ? even_address_q : position_q[13:7]),
      .read_data(bank_read_data[bank]),
      .write_enable(write_enable_q[bank]),
      .write_address(write_address_q),
      .write_data(write_data_q)
    );
  end

  assign first_bank = position_q[6:3];
  assign offset = position_q[2:0];
  assign position = position_q;
  assign word_valid = word_valid_q;
  assign delay_in_force = delay_q;

endmodule
