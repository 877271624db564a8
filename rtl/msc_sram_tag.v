// Tag SRAM of one sub-array: 64 words of {parity, dirty, valid, tag[17:0]}.
module msc_sram_tag (
  input         clk,
  input         enable,
  input         write,
  input  [5:0]  row,
  input  [20:0] write_data,
  output [20:0] read_data
);

  fakeram7_64x21 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
