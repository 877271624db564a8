// Request decode, sub-array arbitration and tag compare for one slice.
module msc_lookup #(
  parameter ENTRIES = 8
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    port_rst_n,

  // REQUEST PORT
  input                    req_valid,
  output                   req_ready,
  input  [1:0]             req_op,
  input  [7:0]             req_id,
  input  [33:0]            req_addr,
  input  [255:0]           req_data,

  input  [1:0]             slice_id,
  input  [1:0]             line_size,

  // MISS ENTRY TABLE
  input  [ENTRIES-1:0]     entry_valid,
  input  [ENTRIES*6-1:0]   entry_row,
  input  [ENTRIES*18-1:0]  entry_tag,
  input  [ENTRIES*8-1:0]   entry_mask,        // owned group
  input  [ENTRIES-1:0]     entry_case2_ok,    // group victims all read
  input  [ENTRIES-1:0]     entry_list_full,
  input  [ENTRIES*8-1:0]   entry_write_block, // sectors a write must not pass yet
  input                    tag_read_wait,
  input                    sector_write_wait,

  // STAGED REPLAY
  input                    replay_valid,
  input  [7:0]             replay_id,
  input  [2:0]             replay_sub,
  input  [5:0]             replay_row,
  output                   replay_take,

  // ENTRY TAG AND VICTIM READS
  input                    entry_read_valid,
  input  [7:0]             entry_read_mask,
  input  [5:0]             entry_read_row,
  input                    entry_read_data,
  output                   entry_read_grant,

  // WRITE BUS
  input                    stage_valid,
  input  [7:0]             stage_mask,
  input                    bus_write,
  input  [5:0]             bus_row,

  // HAND-OFF TO MISS ENTRIES
  output                   join_valid,
  output [ENTRIES-1:0]     join_entry,
  output [7:0]             join_id,
  output [2:0]             join_sub,
  output                   case2_valid,
  output [ENTRIES-1:0]     case2_entry,
  output [2:0]             case2_sub,

  // ALLOCATION
  output                   alloc_valid,
  output                   alloc_write,
  output [7:0]             alloc_id,
  output [17:0]            alloc_tag,
  output [5:0]             alloc_row,
  output [2:0]             alloc_sub,
  output [7:0]             alloc_mask,
  output [1:0]             alloc_size,
  output                   alloc_err,
  output                   t_lookup_busy,   // entry fields may load
  output                   t_write_lookup,
  output [255:0]           t_write_data,
  output                   replay_parity_error,

  // T RESULT
  input                    result_credit,
  output                   t_busy,
  output [7:0]             t_sub_onehot,
  output                   t_read_data,
  output                   result_push,
  output [1:0]             result_op,
  output [7:0]             result_id,
  output                   result_err,

  // W STAGE
  output                   w_valid,
  output [7:0]             w_mask,
  output [17:0]            w_tag,
  output [255:0]           w_data,

  // SRAM CONTROL
  output                   sweep,
  input  [8*21-1:0]        tag_read_word,
  output [7:0]             tag_enable,
  output [7:0]             data_enable,
  output [7:0]             sram_write,
  output [8*6-1:0]         sram_row
);

  function [7:0] group_mask;
    input [2:0] sub;
    input [1:0] size;
    begin
      case (size)
        2'd0:    group_mask = 8'b0000_0001 << sub;
        2'd1:    group_mask = 8'b0000_0011 << {sub[2:1], 1'b0};
        2'd2:    group_mask = 8'b0000_1111 << {sub[2], 2'b00};
        default: group_mask = 8'b1111_1111;
      endcase
    end
  endfunction

  // TAG SWEEP AFTER RESET
  reg       sweep_active;
  reg [5:0] sweep_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row    <= 6'd0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63)
        sweep_active <= 1'b0;
    end
  end

  assign sweep = sweep_active;

  // REQUEST SKID (Q)
  wire         q_valid;
  wire         q_pop;
  wire [299:0] q_word;

  msc_skid #(
    .WIDTH (300)
  ) u_request (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .hold      (sweep_active | ~rst_n),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_op, req_id, req_addr, req_data}),
    .out_valid (q_valid),
    .out_ready (q_pop),
    .out_data  (q_word)
  );

  wire [1:0]   q_op   = q_word[299:298];
  wire [7:0]   q_id   = q_word[297:290];
  wire [33:0]  q_addr = q_word[289:256];
  wire [255:0] q_data = q_word[255:0];

  // T STAGE REGISTERS
  reg          t_lookup;    // tag compare, may allocate
  reg          t_case2;     // write into an owned group, always written
  reg          t_replay;    // read replayed from a miss entry list
  reg          t_error;     // error response, no SRAM access
  reg  [1:0]   t_op;
  reg  [7:0]   t_id;
  reg  [17:0]  t_tag;
  reg  [5:0]   t_row;
  reg  [7:0]   t_sub_mask;
  reg  [7:0]   t_group;
  reg  [1:0]   t_size;
  reg          t_overlap;   // group meets the group of the lookup ahead
  reg          t_data_read;
  wire [255:0] t_write_data_q;
  reg          alloc_q;     // lookup in T allocated last cycle

  wire t_valid = t_lookup | t_case2 | t_replay | t_error;
  wire t_write = (t_op == 2'd1);
  wire cancel  = t_lookup & t_overlap & alloc_q;

  // REDO REGISTER FOR A CANCELLED LOOKUP
  reg         redo_valid;
  wire [1:0]  redo_op;
  wire [7:0]  redo_id;
  wire [17:0] redo_tag;
  wire [5:0]  redo_row;
  wire [2:0]  redo_sub;

  // W STAGE REGISTERS
  reg          w_valid_q;
  wire [7:0]   w_mask_q;
  wire [5:0]   w_row_q;
  wire [17:0]  w_tag_q;
  wire [255:0] w_data_q;

  // D: HEAD OF THE REQUEST ORDER
  wire        head_valid = redo_valid | q_valid;
  wire [1:0]  head_op    = redo_valid ? redo_op  : q_op;
  wire [7:0]  head_id    = redo_valid ? redo_id  : q_id;
  wire [17:0] head_tag   = redo_valid ? redo_tag : q_addr[33:16];
  wire [5:0]  head_row   = redo_valid ? redo_row : q_addr[15:10];
  wire [2:0]  head_sub   = redo_valid ? redo_sub : q_addr[7:5];

  wire q_bad     = q_op[1] | (q_addr[4:0] != 5'd0) | (q_addr[9:8] != slice_id);
  wire head_bad  = ~redo_valid & q_bad;
  wire head_read = (head_op == 2'd0);

  wire [7:0] head_sub_mask = 8'b0000_0001 << head_sub;
  wire [7:0] head_group  = group_mask(head_sub, line_size);

  // D: OWNERSHIP CHECK
  reg [ENTRIES-1:0] overlap;
  reg [ENTRIES-1:0] own;
  integer e;

  always @(*) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      overlap[e] = entry_valid[e] & (entry_row[e*6 +: 6] == head_row) & (|(entry_mask[e*8 +: 8] & head_group));
      own[e]     = entry_valid[e] & (entry_row[e*6 +: 6] == head_row) & (entry_tag[e*18 +: 18] == head_tag)
                 & (|(entry_mask[e*8 +: 8] & head_sub_mask));
    end
  end

  reg [ENTRIES-1:0] own_write_free;

  always @(*) begin
    for (e = 0; e < ENTRIES; e = e + 1)
      own_write_free[e] = entry_case2_ok[e] & ~(|(entry_write_block[e*8 +: 8] & head_sub_mask));
  end

  wire any_overlap  = |overlap;
  wire any_own      = |own;
  wire own_full     = |(own & entry_list_full);
  wire own_writable = |(own & own_write_free);

  // D: FREE ENTRIES NOT RESERVED
  wire [ENTRIES-1:0] free_entries = ~entry_valid;
  wire [ENTRIES-1:0] free_rest    = free_entries & (free_entries - {{(ENTRIES-1){1'b0}}, 1'b1});
  wire free_one = |free_entries;
  wire free_two = |free_rest;
  wire reserve_ok = t_lookup ? free_two : free_one;

  // D: SUB-ARRAY AVAILABILITY
  wire [7:0] t_write_mask = ((t_lookup & t_write) | t_case2) ? t_sub_mask : 8'd0;
  wire [7:0] busy = (w_valid_q ? w_mask_q : 8'd0)
                  | (stage_valid ? stage_mask : 8'd0)
                  | (entry_read_valid ? entry_read_mask : 8'd0)
                  | t_write_mask;
  wire write_ok = ~stage_valid & ~sector_write_wait & ~tag_read_wait;
  wire stall    = sweep_active | cancel;

  // D: DECISION
  wire [7:0] replay_sub_mask = 8'b0000_0001 << replay_sub;
  wire replay_go = replay_valid & ~stall & result_credit & ~(|(replay_sub_mask & busy));

  wire head_ok     = head_valid & ~head_bad;
  wire head_free   = ~(|(head_sub_mask & busy));
  wire head_join   = head_ok & head_read & any_own & ~own_full;
  wire head_case2  = head_ok & ~head_read & any_own & own_writable & write_ok & result_credit;
  wire head_lookup = head_ok & ~any_overlap & head_free & result_credit & reserve_ok & (head_read | write_ok);
  wire head_error  = head_valid & head_bad & result_credit;
  wire head_go     = ~stall & ~replay_valid & (head_join | head_case2 | head_lookup | head_error);

  wire go_lookup = head_go & head_lookup;
  wire go_case2  = head_go & head_case2;
  wire go_error  = head_go & head_error;
  wire go_join   = head_go & head_join;

  assign q_pop       = head_go & ~redo_valid;
  assign replay_take = replay_go;

  assign join_valid  = go_join;
  assign join_entry  = own;
  assign join_id     = head_id;
  assign join_sub    = head_sub;
  assign case2_valid = go_case2;
  assign case2_entry = own;
  assign case2_sub   = head_sub;

  wire       d_sram      = replay_go | go_lookup;
  wire [7:0] d_sub_mask    = replay_valid ? replay_sub_mask : head_sub_mask;
  wire [5:0] d_row       = replay_valid ? replay_row : head_row;
  wire       d_data_read = replay_valid | head_read;

  // T STAGE LOAD
  always @(posedge clk) begin
    if (!rst_n) begin
      t_lookup <= 1'b0;
      t_case2  <= 1'b0;
      t_replay <= 1'b0;
      t_error  <= 1'b0;
    end else begin
      t_lookup <= go_lookup;
      t_case2  <= go_case2;
      t_replay <= replay_go;
      t_error  <= go_error;
    end
  end

  always @(posedge clk) begin
    if (replay_go) begin
      t_op        <= 2'd0;
      t_id        <= replay_id;
      t_row       <= replay_row;
      t_sub_mask    <= replay_sub_mask;
      t_data_read <= 1'b1;
    end else begin
      t_op        <= head_op;
      t_id        <= head_id;
      t_row       <= head_row;
      t_sub_mask    <= head_sub_mask;
      t_data_read <= head_read & ~head_bad;
    end
    t_tag   <= head_tag;
    t_group <= head_group;
    t_size  <= line_size;
  end

  always @(posedge clk) begin
    if (!rst_n)
      t_overlap <= 1'b0;
    else
      t_overlap <= t_lookup & (t_row == head_row) & (|(t_group & head_group));
  end

  // Write data is taken from Q only. A cancelled write keeps its data here
  // while it waits in the redo register, because nothing else loads it.
  msc_gated_bank #(
    .WIDTH (256)
  ) u_write_data (
    .clk     (clk),
    .enable  ((go_lookup | go_case2) & ~redo_valid),
    .scan_en (scan_en),
    .d       (q_data),
    .q       (t_write_data_q)
  );

  // T: TAG COMPARE AND HIT
  reg [20:0] tag_word;
  integer s;

  always @(*) begin
    tag_word = 21'd0;
    for (s = 0; s < 8; s = s + 1)
      tag_word = tag_word | (t_sub_mask[s] ? tag_read_word[s*21 +: 21] : 21'd0);
  end

  wire parity_bad = ^tag_word;
  wire tag_hit    = tag_word[18] & (tag_word[17:0] == t_tag) & ~parity_bad;
  wire lookup_ok  = t_lookup & ~cancel;
  wire allocate   = lookup_ok & ~tag_hit;
  wire w_load     = t_case2 | (lookup_ok & tag_hit & t_write);

  always @(posedge clk) begin
    if (!rst_n)
      alloc_q <= 1'b0;
    else
      alloc_q <= allocate;
  end

  assign result_push = t_error | t_replay | t_case2 | (lookup_ok & tag_hit);
  assign result_op   = t_op;
  assign result_id   = t_id;
  assign result_err  = t_error | (t_replay & parity_bad);

  assign t_busy       = t_valid;
  assign t_sub_onehot = t_sub_mask;
  assign t_read_data  = t_data_read;

  reg [2:0] t_sub;

  always @(*) begin
    t_sub = 3'd0;
    for (s = 0; s < 8; s = s + 1)
      if (t_sub_mask[s])
        t_sub = s[2:0];
  end

  assign alloc_valid    = allocate;
  assign alloc_write    = t_write;
  assign alloc_id       = t_id;
  assign alloc_tag      = t_tag;
  assign alloc_row      = t_row;
  assign alloc_sub      = t_sub;
  assign alloc_mask     = t_group;
  assign alloc_size     = t_size;
  assign alloc_err      = parity_bad;
  assign t_lookup_busy  = t_lookup;
  assign t_write_lookup = t_lookup & t_write;
  assign t_write_data   = t_write_data_q;

  assign replay_parity_error = t_replay & parity_bad;

  // REDO
  always @(posedge clk) begin
    if (!rst_n)
      redo_valid <= 1'b0;
    else if (cancel)
      redo_valid <= 1'b1;
    else if (head_go)
      redo_valid <= 1'b0;
  end

  msc_gated_bank #(
    .WIDTH (37)
  ) u_redo (
    .clk     (clk),
    .enable  (cancel),
    .scan_en (scan_en),
    .d       ({t_op, t_id, t_tag, t_row, t_sub}),
    .q       ({redo_op, redo_id, redo_tag, redo_row, redo_sub})
  );

  // W STAGE
  always @(posedge clk) begin
    if (!rst_n)
      w_valid_q <= 1'b0;
    else
      w_valid_q <= w_load;
  end

  // The W registers load for every write in T, hit or not. The hit comes
  // after the tag compare, too late for the gates' enable, and w_valid_q
  // marks the words that count.
  wire w_enable = t_case2 | (t_lookup & t_write);

  msc_gated_bank #(
    .WIDTH (288)
  ) u_w_stage (
    .clk     (clk),
    .enable  (w_enable),
    .scan_en (scan_en),
    .d       ({t_sub_mask, t_row, t_tag, t_write_data_q}),
    .q       ({w_mask_q, w_row_q, w_tag_q, w_data_q})
  );

  assign w_valid = w_valid_q;
  assign w_mask  = w_mask_q;
  assign w_tag   = w_tag_q;
  assign w_data  = w_data_q;

  // SUB-ARRAY PORTS
  wire [7:0] w_use     = w_valid_q ? w_mask_q : 8'd0;
  wire [7:0] bus_use   = bus_write ? stage_mask : 8'd0;
  wire       read_free = ~(|(entry_read_mask & (w_use | (stage_valid ? stage_mask : 8'd0))));

  assign entry_read_grant = entry_read_valid & ~sweep_active & read_free;

  wire [7:0] entry_use = entry_read_grant ? entry_read_mask : 8'd0;
  wire [7:0] d_use     = d_sram ? d_sub_mask : 8'd0;

  assign tag_enable  = {8{sweep_active}} | w_use | bus_use | entry_use | d_use;
  assign data_enable = w_use | bus_use | (entry_read_data ? entry_use : 8'd0) | (d_data_read ? d_use : 8'd0);
  assign sram_write  = {8{sweep_active}} | w_use | bus_use;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_row
      assign sram_row[g*6 +: 6] = sweep_active ? sweep_row
                                : w_use[g]     ? w_row_q
                                : bus_use[g]   ? bus_row
                                : entry_use[g] ? entry_read_row
                                : d_row;
    end
  endgenerate

endmodule
