// Victim data gather into the writeback buffer and the DRAM writeback port.
module msc_wbgather (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              port_rst_n,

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
  // The output skid is the writeback buffer. Its fill level is counted here
  // because a victim read is issued only when its beat is sure to be taken
  // in the next cycle.
  // Both next levels are formed ahead of dram_wb_ready, which only picks
  // one, to keep the pin's path short.
  reg [1:0] level;

  wire [1:0] level_kept    = level + {1'b0, victim_valid};
  wire [1:0] level_drained = level_kept - 2'd1;

  always @(posedge clk) begin
    if (!rst_n)
      level <= 2'd0;
    else if (dram_wb_valid & dram_wb_ready)
      level <= level_drained;
    else
      level <= level_kept;
  end

  wire skid_ready;

  assign victim_room = skid_ready & ((level + {1'b0, victim_valid}) <= 2'd1);

  msc_skid #(
    .WIDTH (256)
  ) u_wb (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (victim_valid & rst_n),
    .in_ready  (skid_ready),
    .in_data   (victim_data),
    .out_valid (dram_wb_valid),
    .out_ready (dram_wb_ready),
    .out_data  (dram_wb_data)
  );

endmodule
