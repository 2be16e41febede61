// Bank bus registers and row select
module bank_crossbar (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic [15:0][63:0] bank_read_data,
  input  logic [3:0] first_bank,
  input  logic [2:0] offset,
  input  logic [15:0] position,
  input  logic word_valid,
  output logic [63:0] low_row,
  output logic [63:0] high_row,
  output logic [2:0] select_offset,
  output logic [15:0] select_position,
  output logic select_valid
);

  logic [8:0] fetch_upper_q;
  logic [3:0] fetch_first_bank_q;
  logic [2:0] fetch_offset_q;
  logic fetch_valid_q;

  logic [15:0][63:0] bus;
  logic [8:0] bus_upper_q;
  logic [3:0] bus_first_bank_q;
  logic [2:0] bus_offset_q;
  logic bus_valid_q;

  logic [63:0] low_row_q;
  logic [63:0] high_row_q;
  logic [15:0] select_position_q;
  logic select_valid_q;

  logic [15:0] fetch_first_select;
  logic [15:0] bank_read;
  logic [15:0] bus_clk;
  logic [2:0] even_select;
  logic [2:0] odd_select;
  logic [63:0] even_row;
  logic [63:0] odd_row;

  // Check the position against its fields
  // The bank and the lane offset are taken from their own ports, so the same bits of the
  // position are only compared here.
  assert property (@(posedge clk) word_valid |-> position[6:0] == {first_bank, offset});

  // Follow the bank read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_upper_q <= position[15:7];
    fetch_first_bank_q <= first_bank;
    fetch_offset_q <= offset;
  end

  // Open the bus registers of the two banks read
  always_comb begin
    fetch_first_select = '0;
    fetch_first_select[fetch_first_bank_q] = 1'b1;
  end

  assign bank_read = fetch_valid_q ? fetch_first_select | {fetch_first_select[14:0], fetch_first_select[15]} : '0;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bus
    clock_gate u_bus_gate (
      .clk(clk),
      .enable(bank_read[bank]),
      .test_enable(scan_en),
      .gated_clk(bus_clk[bank])
    );

    logic [63:0] bus_q;

    always_ff @(posedge bus_clk[bank]) begin
      bus_q <= bank_read_data[bank];
    end

    assign bus[bank] = bus_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    bus_upper_q <= fetch_upper_q;
    bus_first_bank_q <= fetch_first_bank_q;
    bus_offset_q <= fetch_offset_q;
  end

  // Select the even and odd rows
  // Rows r and r + 1 always lie in one even and one odd bank, so two 8:1 selections and a swap
  // replace two 16:1 selections.
  assign odd_select = bus_first_bank_q[3:1];
  assign even_select = bus_first_bank_q[3:1] + 3'(bus_first_bank_q[0]);

  always_comb begin
    even_row = bus[{even_select, 1'b0}];
    odd_row = bus[{odd_select, 1'b1}];
  end

  // Order the rows
  always_ff @(posedge clk) begin
    low_row_q <= bus_first_bank_q[0] ? odd_row : even_row;
    high_row_q <= bus_first_bank_q[0] ? even_row : odd_row;
    select_position_q <= {bus_upper_q, bus_first_bank_q, bus_offset_q};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= bus_valid_q;
    end
  end

  assign low_row = low_row_q;
  assign high_row = high_row_q;
  assign select_offset = select_position_q[2:0];
  assign select_position = select_position_q;
  assign select_valid = select_valid_q;

endmodule
