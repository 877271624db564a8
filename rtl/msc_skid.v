// Two-entry skid register whose valid, ready and data all leave flops.
module msc_skid #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              hold,       // in_ready falls from the next cycle
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg              main_valid;
  wire [WIDTH-1:0] main_data;
  reg              spare_valid;
  wire [WIDTH-1:0] spare_data;
  reg              ready_q;

  wire in_fire   = in_valid & ready_q;
  wire out_fire  = main_valid & out_ready;
  wire main_load = out_fire | ~main_valid;

  wire spare_valid_next = spare_valid ? ~out_fire : (in_fire & main_valid & ~out_fire);

  // MAIN ENTRY
  always @(posedge clk) begin
    if (!rst_n)
      main_valid <= 1'b0;
    else if (main_load)
      main_valid <= spare_valid | in_fire;
  end

  // The data registers are clocked only when a word can arrive. An entry
  // that would load while nothing is offered keeps its old word, which its
  // valid flag already marks as stale.
  wire main_enable  = main_load & (spare_valid | in_valid);
  wire spare_enable = ready_q & in_valid;

  msc_gated_bank #(
    .WIDTH (WIDTH)
  ) u_main (
    .clk     (clk),
    .enable  (main_enable),
    .scan_en (scan_en),
    .d       (spare_valid ? spare_data : in_data),
    .q       (main_data)
  );

  // SPARE ENTRY
  always @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else
      spare_valid <= spare_valid_next;
  end

  msc_gated_bank #(
    .WIDTH (WIDTH)
  ) u_spare (
    .clk     (clk),
    .enable  (spare_enable),
    .scan_en (scan_en),
    .d       (in_data),
    .q       (spare_data)
  );

  // READY
  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ~spare_valid_next & ~hold;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
