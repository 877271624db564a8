// One cache slice: decode, miss handling, fill, writeback and response paths around eight sub-arrays.
module msc_slice #(
  parameter MISS_ENTRIES = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,
  input  [1:0]   slice_id,

  // NOC REQUEST
  input          noc_req_valid,
  output         noc_req_ready,
  input  [1:0]   noc_req_op,
  input  [7:0]   noc_req_id,
  input  [33:0]  noc_req_addr,
  input  [255:0] noc_req_data,

  // NOC RESPONSE
  output         noc_rsp_valid,
  input          noc_rsp_ready,
  output [1:0]   noc_rsp_op,
  output         noc_rsp_err,
  output [7:0]   noc_rsp_id,
  output [255:0] noc_rsp_data,

  // DRAM COMMAND
  output         dram_cmd_valid,
  input          dram_cmd_ready,
  output         dram_cmd_write,
  output [26:0]  dram_cmd_addr,
  output [1:0]   dram_cmd_size,
  output [3:0]   dram_cmd_id,

  // DRAM WRITEBACK
  output         dram_wb_valid,
  input          dram_wb_ready,
  output [255:0] dram_wb_data,

  // DRAM FILL
  input          dram_fill_valid,
  output         dram_fill_ready,
  input  [3:0]   dram_fill_id,
  input  [255:0] dram_fill_data,

  // CONFIG BROADCAST
  input          cfg_valid,
  input          cfg_write,
  input  [3:0]   cfg_addr,
  input  [7:0]   cfg_data,
  input  [1:0]   cfg_src,
  input  [7:0]   cfg_id,

  // CODEC FEEDTHROUGH
  input          ft_in_valid,
  output         ft_in_ready,
  input  [287:0] ft_in_data,
  output         ft_out_valid,
  input          ft_out_ready,
  output [287:0] ft_out_data
);

  assign scan_out = 4'd0;

  assign noc_req_ready   = 1'b0;
  assign noc_rsp_valid   = 1'b0;
  assign noc_rsp_op      = 2'd0;
  assign noc_rsp_err     = 1'b0;
  assign noc_rsp_id      = 8'd0;
  assign noc_rsp_data    = 256'd0;
  assign dram_cmd_valid  = 1'b0;
  assign dram_cmd_write  = 1'b0;
  assign dram_cmd_addr   = 27'd0;
  assign dram_cmd_size   = 2'd0;
  assign dram_cmd_id     = 4'd0;
  assign dram_wb_valid   = 1'b0;
  assign dram_wb_data    = 256'd0;
  assign dram_fill_ready = 1'b0;
  assign ft_in_ready     = 1'b0;
  assign ft_out_valid    = 1'b0;
  assign ft_out_data     = 288'd0;

endmodule
