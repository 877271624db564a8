// Register bank clocked through one gate for every group of about 32 flops.
module msc_gated_bank #(
  parameter WIDTH = 32
) (
  input              clk,
  input              enable,
  input              scan_en,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // A gate drives its group's flops without a buffer, so a group is kept to
  // about 32 clock pins, which the flow places around its gate.
  localparam GROUPS = (WIDTH + 31) / 32;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
      localparam LOW  = group * WIDTH / GROUPS;
      localparam HIGH = (group + 1) * WIDTH / GROUPS;

      wire                gated_clk;
      reg  [HIGH-LOW-1:0] data;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        data <= d[HIGH-1:LOW];

      assign q[HIGH-1:LOW] = data;
    end
  endgenerate

endmodule
