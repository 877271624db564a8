// Miss entries and the DRAM command queue of one slice.
module msc_miss #(
  parameter ENTRIES = 8
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input                     port_rst_n,

  // ALLOCATION FROM T
  input                     alloc_valid,
  input                     alloc_write,
  input  [7:0]              alloc_id,
  input  [17:0]             alloc_tag,
  input  [5:0]              alloc_row,
  input  [2:0]              alloc_sub,
  input  [7:0]              alloc_mask,
  input  [1:0]              alloc_size,
  input                     alloc_err,
  input                     t_lookup_busy,
  input                     t_write_lookup,
  input  [255:0]            t_write_data,

  // HAND-OFF FROM D
  input                     join_valid,
  input  [ENTRIES-1:0]      join_entry,
  input  [7:0]              join_id,
  input  [2:0]              join_sub,
  input                     case2_valid,
  input  [ENTRIES-1:0]      case2_entry,
  input  [2:0]              case2_sub,

  // ENTRY TABLE FOR D
  output [ENTRIES-1:0]      entry_valid,
  output [ENTRIES*6-1:0]    entry_row,
  output [ENTRIES*18-1:0]   entry_tag,
  output [ENTRIES*8-1:0]    entry_mask,
  output [ENTRIES-1:0]      entry_case2_ok,
  output [ENTRIES-1:0]      entry_list_full,
  output [ENTRIES*8-1:0]    entry_write_block,
  output                    tag_read_wait,
  output                    sector_write_wait,

  // STAGED REPLAY
  output                    replay_valid,
  output [7:0]              replay_id,
  output [2:0]              replay_sub,
  output [5:0]              replay_row,
  input                     replay_take,

  // TAG AND VICTIM READS
  output                    entry_read_valid,
  output [7:0]              entry_read_mask,
  output [5:0]              entry_read_row,
  output                    entry_read_data,
  input                     entry_read_grant,
  input  [8*21-1:0]         tag_read_word,
  output [3:0]              sort_parity_count,

  // VICTIM CATCH
  output                    victim_valid,
  output [7:0]              victim_mask,
  output [5:0]              victim_row,
  output [3:0]              victim_entry,
  input                     victim_room,     // writeback buffer space
  input                     victim_cmd_valid,
  input  [26:0]             victim_cmd_addr,
  input  [3:0]              victim_cmd_id,

  // SECTOR WRITES
  output                    sector_valid,
  output [3:0]              sector_entry,
  output [2:0]              sector_sub,
  output [5:0]              sector_row,
  output [17:0]             sector_tag,
  output [255:0]            sector_data,
  input                     sector_take,

  // FILL BEATS
  input  [3:0]              beat_id,
  input                     beat_take,
  output [2:0]              beat_sub,
  output [5:0]              beat_row,
  output [17:0]             beat_tag,
  output                    beat_catch,
  input  [3:0]              stage_entry,
  input  [2:0]              stage_sub,
  output                    stage_drop,
  input                     bus_done,
  input  [3:0]              bus_entry,
  input  [2:0]              bus_sub,
  input                     bus_sector,
  input                     bus_catch,
  input  [255:0]            bus_data,

  // RESPONSES
  output [ENTRIES-1:0]      rsp_valid,
  output [ENTRIES-1:0]      rsp_write,
  output [ENTRIES-1:0]      rsp_err,
  output [ENTRIES*8-1:0]    rsp_id,
  output [ENTRIES*256-1:0]  rsp_data,
  input  [ENTRIES-1:0]      rsp_take,

  // DRAM COMMAND PORT
  output                    dram_cmd_valid,
  input                     dram_cmd_ready,
  output                    dram_cmd_write,
  output [26:0]             dram_cmd_addr,
  output [1:0]              dram_cmd_size,
  output [3:0]              dram_cmd_id
);

  localparam LIST = 7;   // waiting reads per entry

  function [2:0] group_base;
    input [2:0] sub;
    input [1:0] size;
    begin
      case (size)
        2'd0:    group_base = sub;
        2'd1:    group_base = {sub[2:1], 1'b0};
        2'd2:    group_base = {sub[2], 2'b00};
        default: group_base = 3'd0;
      endcase
    end
  endfunction

  function [3:0] onehot_index;
    input [ENTRIES-1:0] onehot;
    integer i;
    begin
      onehot_index = 4'd0;
      for (i = 0; i < ENTRIES; i = i + 1)
        if (onehot[i])
          onehot_index = onehot_index | i[3:0];
    end
  endfunction

  // ALLOCATION CHOICE
  wire [ENTRIES-1:0] free_entries = ~entry_valid;
  wire [ENTRIES-1:0] alloc_pick   = free_entries & (~free_entries + {{(ENTRIES-1){1'b0}}, 1'b1});

  // SHARED BUFFER INPUT
  // The fill path never catches a beat while T holds a write lookup, so the
  // preload for a write miss and a catch never meet on this bus.
  wire [255:0] buffer_in = bus_done & bus_catch ? bus_data : t_write_data;

  // ARBITRATION RESULTS
  wire [ENTRIES-1:0] victim_request;
  wire [ENTRIES-1:0] victim_pick;
  wire [ENTRIES-1:0] tag_pick;
  wire               tag_grant;
  wire               victim_grant;
  wire [ENTRIES-1:0] cmd_request;
  wire [ENTRIES-1:0] cmd_pick;
  wire [ENTRIES-1:0] sector_request;
  wire [ENTRIES-1:0] sector_pick;
  wire [ENTRIES-1:0] replay_request;
  wire [ENTRIES-1:0] replay_pick;
  wire               replay_load;
  wire               cmd_take;

  // SORT STAGE
  reg                sort_valid;
  wire [ENTRIES-1:0] sort_entry;
  wire [17:0]        sort_tag;
  wire [7:0]         sort_mask;
  wire [7:0]         sort_own;
  wire               sort_write;
  wire [1:0]         sort_size;

  reg [7:0] sort_keep;
  reg [7:0] sort_victim;
  reg [7:0] sort_bad;
  integer s;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      sort_bad[s]    = sort_mask[s] & (^tag_read_word[s*21 +: 21]);
      sort_keep[s]   = sort_mask[s] & ~sort_own[s] & ~sort_bad[s] & tag_read_word[s*21 + 18]
                     & (tag_read_word[s*21 +: 18] == sort_tag);
      sort_victim[s] = sort_mask[s] & ~sort_bad[s] & tag_read_word[s*21 + 18] & tag_read_word[s*21 + 19]
                     & (tag_read_word[s*21 +: 18] != sort_tag);
    end
  end

  wire [7:0] sort_drop  = sort_keep | (sort_write ? sort_own : 8'd0);
  wire       sort_fetch = |(sort_mask & ~sort_drop);
  wire [3:0] sort_beats = sort_fetch ? (4'd1 << sort_size) : 4'd0;

  reg [3:0] bad_count;

  always @(*) begin
    bad_count = 4'd0;
    for (s = 0; s < 8; s = s + 1)
      bad_count = bad_count + {3'd0, sort_valid & sort_bad[s]};
  end

  assign sort_parity_count = bad_count;

  // VICTIM READ IN FLIGHT
  reg                victim_valid_q;
  wire [ENTRIES-1:0] victim_entry_q;
  wire [7:0]         victim_mask_q;
  wire [5:0]         victim_row_q;

  // STAGED REPLAY
  reg                replay_valid_q;
  wire [ENTRIES-1:0] replay_entry_q;
  wire [7:0]         replay_id_q;
  wire [2:0]         replay_sub_q;
  wire [5:0]         replay_row_q;

  // COMMAND QUEUE LEVEL
  reg [1:0] cmd_level;
  wire      read_room = victim_room & ((cmd_level + {1'b0, victim_valid_q}) <= 2'd1);

  // PER-ENTRY STATE
  wire [ENTRIES-1:0]     entry_tag_pending;
  wire [ENTRIES-1:0]     entry_sector_wait;
  wire [ENTRIES*8-1:0]   entry_victim_low;
  wire [ENTRIES*3-1:0]   entry_sub;
  wire [ENTRIES*2-1:0]   entry_size;
  wire [ENTRIES-1:0]     entry_write;
  wire [ENTRIES*256-1:0] entry_buffer;
  wire [ENTRIES*3-1:0]   entry_next_sector;
  wire [ENTRIES-1:0]     entry_catch_open;
  wire [ENTRIES*8-1:0]   entry_drop;
  wire [ENTRIES*8-1:0]   entry_replay_id;
  wire [ENTRIES*3-1:0]   entry_replay_sub;

  genvar g;
  genvar j;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : gen_entry

      reg          valid;
      wire         write;
      wire         err;
      wire [7:0]   id;
      wire [17:0]  tag;
      wire [5:0]   row;
      wire [2:0]   sub;
      wire [7:0]   mask;
      wire [1:0]   size;
      wire [255:0] buffer;

      reg          tag_pending;     // group tag read not yet issued
      reg          sorted;
      reg  [7:0]   victim;          // victims not yet read
      reg  [7:0]   drop;            // fill beats to drop
      reg  [7:0]   ready;           // sectors holding the block
      reg          sector_pending;  // write miss sector not yet staged
      reg          sector_done;
      reg          cmd_pending;
      reg  [3:0]   beats_left;
      reg  [2:0]   next_sector;
      reg          rsp_pending;
      reg          caught;

      reg  [LIST-1:0]   slot_valid;
      wire [LIST*8-1:0] slot_id;
      wire [LIST*3-1:0] slot_sub;

      wire [3:0] index = g;
      wire [7:0] own_bit = 8'b0000_0001 << sub;

      // EVENTS
      wire allocate    = alloc_valid & alloc_pick[g];
      wire sort_here   = sort_valid & sort_entry[g];
      wire beat_here   = beat_take & (beat_id == index);
      wire bus_here    = bus_done & (bus_entry == index);
      wire case2_here  = case2_valid & case2_entry[g];
      wire join_here   = join_valid & join_entry[g];
      wire replay_here = replay_load & replay_pick[g];
      wire staged_here = replay_valid_q & replay_entry_q[g];
      wire [7:0] bus_bit   = 8'b0000_0001 << bus_sub;
      wire [7:0] case2_bit = 8'b0000_0001 << case2_sub;

      // DERIVED STATE
      wire victims_done = sorted & (victim == 8'd0) & ~(victim_valid_q & victim_entry_q[g]);
      wire [7:0] victim_low = victim & (~victim + 8'd1);

      reg [7:0] list_sectors;
      reg [LIST-1:0] slot_ready;
      integer k;

      always @(*) begin
        list_sectors = 8'd0;
        for (k = 0; k < LIST; k = k + 1) begin
          list_sectors  = list_sectors | (slot_valid[k] ? (8'b0000_0001 << slot_sub[k*3 +: 3]) : 8'd0);
          slot_ready[k] = slot_valid[k] & ready[slot_sub[k*3 +: 3]];
        end
      end

      wire [LIST-1:0] slot_free = ~slot_valid;
      wire [LIST-1:0] push_slot = slot_free & (~slot_free + {{(LIST-1){1'b0}}, 1'b1});
      wire [LIST-1:0] pop_slot  = slot_ready & (~slot_ready + {{(LIST-1){1'b0}}, 1'b1});

      wire done = valid & victims_done & ~sector_pending & ~cmd_pending & (beats_left == 4'd0)
                & ((ready & mask) == mask) & ~rsp_pending & (slot_valid == {LIST{1'b0}}) & ~staged_here;

      // CONTROL REGISTERS
      always @(posedge clk) begin
        if (!rst_n) begin
          valid          <= 1'b0;
          tag_pending    <= 1'b0;
          sorted         <= 1'b0;
          victim         <= 8'd0;
          drop           <= 8'd0;
          ready          <= 8'd0;
          sector_pending <= 1'b0;
          sector_done    <= 1'b0;
          cmd_pending    <= 1'b0;
          beats_left     <= 4'd0;
          next_sector    <= 3'd0;
          rsp_pending    <= 1'b0;
          caught         <= 1'b0;
          slot_valid     <= {LIST{1'b0}};
        end else if (allocate) begin
          valid          <= 1'b1;
          tag_pending    <= 1'b1;
          sorted         <= 1'b0;
          victim         <= 8'd0;
          drop           <= 8'd0;
          ready          <= 8'd0;
          sector_pending <= alloc_write;
          sector_done    <= 1'b0;
          cmd_pending    <= 1'b0;
          beats_left     <= 4'd0;
          next_sector    <= 3'd0;
          rsp_pending    <= 1'b1;
          caught         <= 1'b0;
          slot_valid     <= {LIST{1'b0}};
        end else begin
          if (done & ~join_here)
            valid <= 1'b0;

          if (tag_grant & tag_pick[g])
            tag_pending <= 1'b0;

          if (sort_here) begin
            sorted      <= 1'b1;
            victim      <= sort_victim;
            drop        <= sort_drop;
            ready       <= sort_keep;
            cmd_pending <= sort_fetch;
            beats_left  <= sort_beats;
            next_sector <= group_base(sub, size);
          end else begin
            if (victim_grant & victim_pick[g])
              victim <= victim & ~victim_low;
            if (case2_here)
              drop <= drop | case2_bit;
            if (beat_here) begin
              beats_left  <= beats_left - 4'd1;
              next_sector <= next_sector + 3'd1;
            end
            ready <= ready | (bus_here ? bus_bit : 8'd0) | (case2_here ? case2_bit : 8'd0);
            if (cmd_take & cmd_pick[g])
              cmd_pending <= 1'b0;
          end

          if (sector_take & sector_pick[g])
            sector_pending <= 1'b0;
          if (bus_here & bus_sector)
            sector_done <= 1'b1;
          if (bus_here & bus_catch)
            caught <= 1'b1;
          if (rsp_take[g])
            rsp_pending <= 1'b0;

          slot_valid <= (slot_valid & ~(replay_here ? pop_slot : {LIST{1'b0}}))
                      | (join_here ? push_slot : {LIST{1'b0}});
        end
      end

      // DATAPATH REGISTERS
      // The fields of the next free entry load whenever T holds a lookup, so
      // that only the valid bits wait for the hit.
      msc_gated_bank #(
        .WIDTH (47)
      ) u_fields (
        .clk     (clk),
        .enable  (t_lookup_busy & alloc_pick[g]),
        .scan_en (scan_en),
        .d       ({alloc_write, alloc_err, alloc_id, alloc_tag, alloc_row, alloc_sub, alloc_mask, alloc_size}),
        .q       ({write, err, id, tag, row, sub, mask, size})
      );

      msc_gated_bank #(
        .WIDTH (256)
      ) u_buffer (
        .clk     (clk),
        .enable  ((t_write_lookup & alloc_pick[g]) | (bus_here & bus_catch)),
        .scan_en (scan_en),
        .d       (buffer_in),
        .q       (buffer)
      );

      // WAITING READ LIST
      for (j = 0; j < LIST; j = j + 1) begin : gen_slot
        msc_gated_bank #(
          .WIDTH (11)
        ) u_slot (
          .clk     (clk),
          .enable  (join_here & push_slot[j]),
          .scan_en (scan_en),
          .d       ({join_id, join_sub}),
          .q       ({slot_id[j*8 +: 8], slot_sub[j*3 +: 3]})
        );
      end

      // REPLAY CANDIDATE
      reg [7:0] pick_id;
      reg [2:0] pick_sub;

      always @(*) begin
        pick_id  = 8'd0;
        pick_sub = 3'd0;
        for (k = 0; k < LIST; k = k + 1) begin
          pick_id  = pick_id  | (pop_slot[k] ? slot_id[k*8 +: 8]  : 8'd0);
          pick_sub = pick_sub | (pop_slot[k] ? slot_sub[k*3 +: 3] : 3'd0);
        end
      end

      // OUTPUTS
      assign entry_valid[g]               = valid;
      assign entry_write[g]               = write;
      assign entry_row[g*6 +: 6]          = row;
      assign entry_tag[g*18 +: 18]        = tag;
      assign entry_mask[g*8 +: 8]         = mask;
      assign entry_sub[g*3 +: 3]          = sub;
      assign entry_size[g*2 +: 2]         = size;
      assign entry_buffer[g*256 +: 256]   = buffer;
      assign entry_next_sector[g*3 +: 3]  = next_sector;
      assign entry_catch_open[g]          = ~write & ~caught;
      assign entry_drop[g*8 +: 8]         = drop;
      assign entry_victim_low[g*8 +: 8]   = victim_low;
      assign entry_tag_pending[g]         = valid & tag_pending;
      assign entry_sector_wait[g]         = valid & victims_done & sector_pending;
      assign entry_replay_id[g*8 +: 8]    = pick_id;
      assign entry_replay_sub[g*3 +: 3]   = pick_sub;
      assign entry_case2_ok[g]            = valid & victims_done;
      assign entry_list_full[g]           = &slot_valid;
      assign entry_write_block[g*8 +: 8]  = list_sectors
                                          | (staged_here ? (8'b0000_0001 << replay_sub_q) : 8'd0)
                                          | ((write ? ~sector_done : ~caught) ? own_bit : 8'd0);

      assign victim_request[g] = valid & sorted & (victim != 8'd0);
      assign cmd_request[g]    = valid & victims_done & cmd_pending;
      assign sector_request[g] = valid & victims_done & sector_pending;
      assign replay_request[g] = valid & (slot_ready != {LIST{1'b0}});

      assign rsp_valid[g]           = valid & rsp_pending & (write ? sector_done : caught);
      assign rsp_write[g]           = write;
      assign rsp_err[g]             = err;
      assign rsp_id[g*8 +: 8]       = id;
      assign rsp_data[g*256 +: 256] = buffer;
    end
  endgenerate

  assign tag_read_wait     = |entry_tag_pending;
  assign sector_write_wait = |entry_sector_wait;

  // TAG AND VICTIM READ ARBITRATION
  // Group tag reads go ahead of victim reads. The two are picked apart so
  // that the writeback room only gates the final choice.
  msc_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_tag_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (entry_tag_pending),
    .advance (tag_grant),
    .grant   (tag_pick)
  );

  msc_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_victim_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (victim_request),
    .advance (victim_grant),
    .grant   (victim_pick)
  );

  reg [7:0]  tag_mask_sel;
  reg [5:0]  tag_row_sel;
  reg [17:0] tag_value_sel;
  reg [7:0]  tag_own_sel;
  reg        tag_write_sel;
  reg [1:0]  tag_size_sel;
  reg [7:0]  victim_mask_sel;
  reg [5:0]  victim_row_sel;
  integer e;

  always @(*) begin
    tag_mask_sel    = 8'd0;
    tag_row_sel     = 6'd0;
    tag_value_sel   = 18'd0;
    tag_own_sel     = 8'd0;
    tag_write_sel   = 1'b0;
    tag_size_sel    = 2'd0;
    victim_mask_sel = 8'd0;
    victim_row_sel  = 6'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (tag_pick[e]) begin
        tag_mask_sel  = tag_mask_sel | entry_mask[e*8 +: 8];
        tag_row_sel   = tag_row_sel | entry_row[e*6 +: 6];
        tag_value_sel = tag_value_sel | entry_tag[e*18 +: 18];
        tag_own_sel   = tag_own_sel | (8'b0000_0001 << entry_sub[e*3 +: 3]);
        tag_write_sel = tag_write_sel | entry_write[e];
        tag_size_sel  = tag_size_sel | entry_size[e*2 +: 2];
      end
      if (victim_pick[e]) begin
        victim_mask_sel = victim_mask_sel | entry_victim_low[e*8 +: 8];
        victim_row_sel  = victim_row_sel | entry_row[e*6 +: 6];
      end
    end
  end

  wire any_tag   = |entry_tag_pending;
  wire victim_go = ~any_tag & (|victim_request) & read_room;

  assign tag_grant    = entry_read_grant & any_tag;
  assign victim_grant = entry_read_grant & ~any_tag;

  assign entry_read_valid = any_tag | victim_go;
  assign entry_read_mask  = any_tag ? tag_mask_sel : victim_mask_sel;
  assign entry_read_row   = any_tag ? tag_row_sel : victim_row_sel;
  assign entry_read_data  = ~any_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      sort_valid     <= 1'b0;
      victim_valid_q <= 1'b0;
    end else begin
      sort_valid     <= tag_grant;
      victim_valid_q <= victim_grant;
    end
  end

  msc_gated_bank #(
    .WIDTH (ENTRIES + 37)
  ) u_sort (
    .clk     (clk),
    .enable  (tag_grant),
    .scan_en (scan_en),
    .d       ({tag_pick, tag_value_sel, tag_mask_sel, tag_own_sel, tag_write_sel, tag_size_sel}),
    .q       ({sort_entry, sort_tag, sort_mask, sort_own, sort_write, sort_size})
  );

  msc_gated_bank #(
    .WIDTH (ENTRIES + 14)
  ) u_victim (
    .clk     (clk),
    .enable  (victim_grant),
    .scan_en (scan_en),
    .d       ({victim_pick, victim_mask_sel, victim_row_sel}),
    .q       ({victim_entry_q, victim_mask_q, victim_row_q})
  );

  assign victim_valid = victim_valid_q;
  assign victim_mask  = victim_mask_q;
  assign victim_row   = victim_row_q;
  assign victim_entry = onehot_index(victim_entry_q);

  // SECTOR WRITE STAGING
  msc_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_sector_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (sector_request),
    .advance (sector_take),
    .grant   (sector_pick)
  );

  reg [2:0]   sector_sub_sel;
  reg [5:0]   sector_row_sel;
  reg [17:0]  sector_tag_sel;
  reg [255:0] sector_data_sel;

  always @(*) begin
    sector_sub_sel  = 3'd0;
    sector_row_sel  = 6'd0;
    sector_tag_sel  = 18'd0;
    sector_data_sel = 256'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (sector_pick[e]) begin
        sector_sub_sel  = sector_sub_sel | entry_sub[e*3 +: 3];
        sector_row_sel  = sector_row_sel | entry_row[e*6 +: 6];
        sector_tag_sel  = sector_tag_sel | entry_tag[e*18 +: 18];
        sector_data_sel = sector_data_sel | entry_buffer[e*256 +: 256];
      end
    end
  end

  assign sector_valid = |sector_request;
  assign sector_entry = onehot_index(sector_pick);
  assign sector_sub   = sector_sub_sel;
  assign sector_row   = sector_row_sel;
  assign sector_tag   = sector_tag_sel;
  assign sector_data  = sector_data_sel;

  // FILL BEAT LOOKUP
  reg [2:0]  beat_sub_sel;
  reg [5:0]  beat_row_sel;
  reg [17:0] beat_tag_sel;
  reg        beat_catch_sel;
  reg        stage_drop_sel;

  always @(*) begin
    beat_sub_sel   = 3'd0;
    beat_row_sel   = 6'd0;
    beat_tag_sel   = 18'd0;
    beat_catch_sel = 1'b0;
    stage_drop_sel = 1'b0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (beat_id == e[3:0]) begin
        beat_sub_sel   = entry_next_sector[e*3 +: 3];
        beat_row_sel   = entry_row[e*6 +: 6];
        beat_tag_sel   = entry_tag[e*18 +: 18];
        beat_catch_sel = entry_catch_open[e] & (entry_next_sector[e*3 +: 3] == entry_sub[e*3 +: 3]);
      end
      if (stage_entry == e[3:0])
        stage_drop_sel = entry_drop[e*8 + {29'd0, stage_sub}];
    end
  end

  assign beat_sub   = beat_sub_sel;
  assign beat_row   = beat_row_sel;
  assign beat_tag   = beat_tag_sel;
  assign beat_catch = beat_catch_sel;
  assign stage_drop = stage_drop_sel;

  // REPLAY STAGING
  msc_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_replay_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (replay_request),
    .advance (replay_load),
    .grant   (replay_pick)
  );

  assign replay_load = (~replay_valid_q | replay_take) & (|replay_request);

  reg [7:0] replay_id_sel;
  reg [2:0] replay_sub_sel;
  reg [5:0] replay_row_sel;

  always @(*) begin
    replay_id_sel  = 8'd0;
    replay_sub_sel = 3'd0;
    replay_row_sel = 6'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (replay_pick[e]) begin
        replay_id_sel  = replay_id_sel | entry_replay_id[e*8 +: 8];
        replay_sub_sel = replay_sub_sel | entry_replay_sub[e*3 +: 3];
        replay_row_sel = replay_row_sel | entry_row[e*6 +: 6];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      replay_valid_q <= 1'b0;
    else if (replay_load)
      replay_valid_q <= 1'b1;
    else if (replay_take)
      replay_valid_q <= 1'b0;
  end

  msc_gated_bank #(
    .WIDTH (ENTRIES + 17)
  ) u_replay (
    .clk     (clk),
    .enable  (replay_load),
    .scan_en (scan_en),
    .d       ({replay_pick, replay_id_sel, replay_sub_sel, replay_row_sel}),
    .q       ({replay_entry_q, replay_id_q, replay_sub_q, replay_row_q})
  );

  assign replay_valid = replay_valid_q;
  assign replay_id    = replay_id_q;
  assign replay_sub   = replay_sub_q;
  assign replay_row   = replay_row_q;

  // DRAM COMMAND QUEUE
  // The output skid is the queue. A victim write command enters it in the
  // cycle that its beat enters the writeback skid, and fill reads take the
  // cycles left over. A read also waits while a victim read may be issued,
  // so that the victim's command finds room one cycle later.
  msc_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_cmd_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (cmd_request),
    .advance (cmd_take),
    .grant   (cmd_pick)
  );

  wire skid_ready;

  assign cmd_take = (|cmd_request) & skid_ready & ~victim_cmd_valid & ~victim_go;

  reg [17:0] cmd_tag_sel;
  reg [5:0]  cmd_row_sel;
  reg [2:0]  cmd_base_sel;
  reg [1:0]  cmd_size_sel;

  always @(*) begin
    cmd_tag_sel  = 18'd0;
    cmd_row_sel  = 6'd0;
    cmd_base_sel = 3'd0;
    cmd_size_sel = 2'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (cmd_pick[e]) begin
        cmd_tag_sel  = cmd_tag_sel | entry_tag[e*18 +: 18];
        cmd_row_sel  = cmd_row_sel | entry_row[e*6 +: 6];
        cmd_base_sel = cmd_base_sel | group_base(entry_sub[e*3 +: 3], entry_size[e*2 +: 2]);
        cmd_size_sel = cmd_size_sel | entry_size[e*2 +: 2];
      end
    end
  end

  wire        cmd_push = victim_cmd_valid | cmd_take;
  wire        cmd_pop  = dram_cmd_valid & dram_cmd_ready;
  wire [33:0] cmd_word = victim_cmd_valid
                       ? {1'b1, victim_cmd_addr, 2'd0, victim_cmd_id}
                       : {1'b0, cmd_tag_sel, cmd_row_sel, cmd_base_sel, cmd_size_sel, onehot_index(cmd_pick)};

  wire [1:0] cmd_level_kept    = cmd_level + {1'b0, cmd_push};
  wire [1:0] cmd_level_drained = cmd_level_kept - 2'd1;

  always @(posedge clk) begin
    if (!rst_n)
      cmd_level <= 2'd0;
    else if (cmd_pop)
      cmd_level <= cmd_level_drained;
    else
      cmd_level <= cmd_level_kept;
  end

  wire [33:0] skid_out;

  msc_skid #(
    .WIDTH (34)
  ) u_cmd_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (cmd_push & rst_n),
    .in_ready  (skid_ready),
    .in_data   (cmd_word),
    .out_valid (dram_cmd_valid),
    .out_ready (dram_cmd_ready),
    .out_data  (skid_out)
  );

  assign dram_cmd_write = skid_out[33];
  assign dram_cmd_addr  = skid_out[32:6];
  assign dram_cmd_size  = skid_out[5:4];
  assign dram_cmd_id    = skid_out[3:0];

endmodule
