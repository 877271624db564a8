// Data SRAM of one sub-array: 64 rows of one 32 B sector.
module msc_sram_data (
  input          clk,
  input          scan_en,
  input          enable,
  input          write,
  input  [5:0]   row,
  input  [255:0] write_data,
  output [255:0] read_data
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

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
