// Fill input register and the slice write bus into the eight sub-arrays.
module msc_fill (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            port_rst_n,

  // DRAM FILL PORT
  input            dram_fill_valid,
  output           dram_fill_ready,
  input  [3:0]     dram_fill_id,
  input  [255:0]   dram_fill_data,

  // FILL BEAT LOOKUP
  output [3:0]     beat_id,
  output           beat_take,
  input  [2:0]     beat_sub,
  input  [5:0]     beat_row,
  input  [17:0]    beat_tag,
  input            beat_catch,

  // SECTOR WRITES
  input            sector_valid,
  input  [3:0]     sector_entry,
  input  [2:0]     sector_sub,
  input  [5:0]     sector_row,
  input  [17:0]    sector_tag,
  input  [255:0]   sector_data,
  output           sector_take,

  // STAGE STATE
  output [3:0]     stage_entry,
  output [2:0]     stage_sub,
  input            stage_drop,
  output           stage_valid,
  output [7:0]     stage_mask,
  output           bus_write,
  output [5:0]     bus_row,
  output           bus_sector,
  output           bus_catch,
  output [255:0]   bus_data,

  // W STAGE
  input            w_valid,
  input  [7:0]     w_mask,
  input  [17:0]    w_tag,
  input  [255:0]   w_data,
  input            t_write_lookup,

  // SRAM WRITE DATA
  input            sweep,
  input  [7:0]     parity_inject,
  output [7:0]     tag_write_mask,
  output [255:0]   sram_write_data,
  output [8*21-1:0] sram_tag_data
);

  // FILL SKID
  wire         beat_valid;
  wire [259:0] beat_word;

  msc_skid #(
    .WIDTH (260)
  ) u_fill (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (dram_fill_valid),
    .in_ready  (dram_fill_ready),
    .in_data   ({dram_fill_id, dram_fill_data}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  (beat_word)
  );

  assign beat_id = beat_word[259:256];

  // PENDING WRITE
  reg          pending_valid;
  wire         pending_sector;  // write miss sector from an entry buffer
  wire [3:0]   pending_entry;
  wire [2:0]   pending_sub;
  wire [5:0]   pending_row;
  wire [17:0]  pending_tag;
  wire         pending_catch;
  wire [255:0] pending_data;
  reg          favor_sector;

  wire [7:0] pending_mask = 8'b0000_0001 << pending_sub;

  // A beat is checked against its entry again here, because a write into
  // the owned group may have marked the sector after the beat was staged.
  wire drop_now    = pending_valid & ~pending_sector & stage_drop;
  wire catch_block = pending_catch & t_write_lookup;
  wire write_now   = pending_valid & ~drop_now & ~w_valid & ~catch_block;
  wire stage_free  = ~pending_valid | write_now | drop_now;

  wire load_beat   = stage_free & beat_valid & (~sector_valid | ~favor_sector);
  wire load_sector = stage_free & sector_valid & ~load_beat;

  assign beat_take   = load_beat;
  assign sector_take = load_sector;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      favor_sector  <= 1'b0;
    end else begin
      pending_valid <= (pending_valid & ~stage_free) | load_beat | load_sector;
      if (load_beat)
        favor_sector <= 1'b1;
      else if (load_sector)
        favor_sector <= 1'b0;
    end
  end

  wire [288:0] beat_pending   = {1'b0, beat_id, beat_sub, beat_row, beat_tag, beat_catch, beat_word[255:0]};
  wire [288:0] sector_pending = {1'b1, sector_entry, sector_sub, sector_row, sector_tag, 1'b0, sector_data};

  msc_gated_bank #(
    .WIDTH (289)
  ) u_pending (
    .clk     (clk),
    .enable  (load_beat | load_sector),
    .scan_en (scan_en),
    .d       (load_beat ? beat_pending : sector_pending),
    .q       ({pending_sector, pending_entry, pending_sub, pending_row, pending_tag, pending_catch, pending_data})
  );

  assign stage_entry = pending_entry;
  assign stage_sub   = pending_sub;
  assign stage_valid = pending_valid;
  assign stage_mask  = pending_mask;
  assign bus_write   = write_now;
  assign bus_row     = pending_row;
  assign bus_sector  = pending_sector;
  assign bus_catch   = pending_catch;
  assign bus_data    = pending_data;

  // WRITE BUS
  wire [19:0] tag_body = w_valid ? {2'b11, w_tag} : {pending_sector, 1'b1, pending_tag};
  wire        parity   = ^tag_body;

  assign sram_write_data = w_valid ? w_data : pending_data;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_tag
      assign sram_tag_data[g*21 +: 21] = sweep ? 21'd0 : {parity ^ parity_inject[g], tag_body};
    end
  endgenerate

  assign tag_write_mask = sweep     ? 8'd0
                        : w_valid   ? w_mask
                        : write_now ? pending_mask
                        : 8'd0;

endmodule
