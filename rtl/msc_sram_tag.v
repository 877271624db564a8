// Tag SRAM of one sub-array: 64 words of {parity, dirty, valid, tag[17:0]}.
module msc_sram_tag (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [5:0]  row,
  input  [20:0] write_data,
  output [20:0] read_data
);

  // The macro is clocked only in cycles that use it. Its own buffer, which
  // the flow adds between the gate and the clock pin, drives the pin.
  wire ram_clk;

  msc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x21 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
