// Victim data gather into the writeback buffer and the DRAM writeback port.
module msc_wbgather (
  input              clk,
  input              rst_n,

  // VICTIM READ IN FLIGHT
  input              victim_valid,
  input  [7:0]       victim_mask,
  input  [5:0]       victim_row,
  input  [3:0]       victim_entry,
  input  [8*21-1:0]  tag_read_word,
  input  [8*256-1:0] data_read_word,
  output             victim_room,

  // WRITE COMMAND
  output             victim_cmd_valid,
  output [26:0]      victim_cmd_addr,
  output [3:0]       victim_cmd_id,

  // DRAM WRITEBACK PORT
  output             dram_wb_valid,
  input              dram_wb_ready,
  output [255:0]     dram_wb_data
);

  localparam DEPTH = 2;

  // 8:1 VICTIM SELECT
  reg [255:0] victim_data;
  reg [17:0]  victim_tag;
  reg [2:0]   victim_sub;
  integer s;

  always @(*) begin
    victim_data = 256'd0;
    victim_tag  = 18'd0;
    victim_sub  = 3'd0;
    for (s = 0; s < 8; s = s + 1) begin
      if (victim_mask[s]) begin
        victim_data = victim_data | data_read_word[s*256 +: 256];
        victim_tag  = victim_tag | tag_read_word[s*21 +: 18];
        victim_sub  = victim_sub | s[2:0];
      end
    end
  end

  assign victim_cmd_valid = victim_valid;
  assign victim_cmd_addr  = {victim_tag, victim_row, victim_sub};
  assign victim_cmd_id    = victim_entry;

  // WRITEBACK BUFFER
  reg [255:0] buffer [0:DEPTH-1];
  reg         head;
  reg         tail;
  reg [1:0]   count;

  wire skid_ready;
  wire pop = (count != 2'd0) & skid_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head  <= 1'b0;
      tail  <= 1'b0;
    end else begin
      count <= count + {1'b0, victim_valid} - {1'b0, pop};
      if (victim_valid)
        tail <= ~tail;
      if (pop)
        head <= ~head;
    end
  end

  always @(posedge clk) begin
    if (victim_valid)
      buffer[tail] <= victim_data;
  end

  assign victim_room = (count + {1'b0, victim_valid}) < DEPTH;

  // OUTPUT SKID
  msc_skid #(
    .WIDTH (256)
  ) u_wb (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (1'b0),
    .in_valid  (count != 2'd0),
    .in_ready  (skid_ready),
    .in_data   (buffer[head]),
    .out_valid (dram_wb_valid),
    .out_ready (dram_wb_ready),
    .out_data  (dram_wb_data)
  );

endmodule
