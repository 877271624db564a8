// Round-robin arbiter whose one-hot grant rotates past the last winner.
module msc_rr_arbiter #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] request,
  input              advance,    // grant taken this cycle
  output [WIDTH-1:0] grant
);

  localparam [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

  reg [WIDTH-1:0] above;         // requesters after the last winner

  wire [WIDTH-1:0] masked     = request & above;
  wire [WIDTH-1:0] masked_low = masked & (~masked + ONE);
  wire [WIDTH-1:0] plain_low  = request & (~request + ONE);

  assign grant = (|masked) ? masked_low : plain_low;

  always @(posedge clk) begin
    if (!rst_n)
      above <= {WIDTH{1'b1}};
    else if (advance)
      above <= ~((grant << 1) - ONE);
  end

endmodule
