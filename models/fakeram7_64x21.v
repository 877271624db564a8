// Simulation model of the 64x21 tag SRAM for RTL and netlists.
module fakeram7_64x21 (
  output reg [20:0]  rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [20:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [20:0] mem [0:63];

  // A write overwrites the word. The output is X after a write and after an
  // idle cycle, so that a read taken a cycle late shows up in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {21{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {21{1'bx}};
    end
  end

endmodule
