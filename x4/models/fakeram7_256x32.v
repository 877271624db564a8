`timescale 1ns/1ps

// Simulation model of the 256x32 tag SRAM for RTL and netlists.
module fakeram7_256x32 (
  output     [31:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [31:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0] mem [0:255];
  reg [31:0] word;
  reg         word_held = 1'b0;
  integer     reads = 0;

  // The word read stays on the output for one clock period. A clock gate
  // takes the macro's idle edges away, so the output also turns X a quarter
  // period after that, edge or not, and a read taken a cycle late fails. At
  // exactly one period it would race the capture that is on time.
  real period_ns = 0.909;
  real expiry_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    expiry_ns = 1.25 * period_ns;
  end

  // A write overwrites the word. The output is X after a write and after an
  // idle edge.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      word_held <= 1'b0;
    end else if (ce_in) begin
      word <= mem[addr_in];
      word_held <= 1'b1;
      reads <= reads + 1;
      fork
        expire(reads + 1);
      join_none
    end else begin
      word_held <= 1'b0;
    end
  end

  task automatic expire(input integer count);
    #(expiry_ns);
    if (reads == count)
      word_held <= 1'b0;
  endtask

  assign rd_out = word_held ? word : {32{1'bx}};

endmodule
