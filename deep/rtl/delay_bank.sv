// Delay bank wrapper
module delay_bank (
  input  logic clk,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [7:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data
);

  logic access;
  logic macro_clk;

  // Gate the macro clock to its own accesses
  assign access = read_enable | write_enable;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(access),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  // Share the single port
  // The delay line never asks one bank for a read and a write in the same cycle. Were it to, the
  // write would win and the read data would keep the last row read.
  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(access),
    .we_in(write_enable),
    .addr_in(write_enable ? write_address : read_address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
