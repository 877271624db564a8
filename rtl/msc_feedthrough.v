// Codec stream register stage carried through the slice.
module msc_feedthrough (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  output         in_ready,
  input  [287:0] in_data,
  output         out_valid,
  input          out_ready,
  output [287:0] out_data
);

  msc_skid #(
    .WIDTH (288)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
