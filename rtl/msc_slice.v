// One cache slice with its eight sub-arrays.
module msc_slice #(
  parameter MISS_ENTRIES = 4
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,
  input  [1:0]   slice_id,

  // NOC REQUEST
  input          noc_req_valid,
  output         noc_req_ready,
  input  [1:0]   noc_req_op,
  input  [7:0]   noc_req_id,
  input  [33:0]  noc_req_addr,
  input  [255:0] noc_req_data,

  // NOC RESPONSE
  output         noc_rsp_valid,
  input          noc_rsp_ready,
  output [1:0]   noc_rsp_op,
  output         noc_rsp_err,
  output [7:0]   noc_rsp_id,
  output [255:0] noc_rsp_data,

  // DRAM COMMAND
  output         dram_cmd_valid,
  input          dram_cmd_ready,
  output         dram_cmd_write,
  output [26:0]  dram_cmd_addr,
  output [1:0]   dram_cmd_size,
  output [3:0]   dram_cmd_id,

  // DRAM WRITEBACK
  output         dram_wb_valid,
  input          dram_wb_ready,
  output [255:0] dram_wb_data,

  // DRAM FILL
  input          dram_fill_valid,
  output         dram_fill_ready,
  input  [3:0]   dram_fill_id,
  input  [255:0] dram_fill_data,

  // CONFIG BROADCAST
  input          cfg_valid,
  input          cfg_write,
  input  [3:0]   cfg_addr,
  input  [7:0]   cfg_data,
  input  [1:0]   cfg_src,
  input  [7:0]   cfg_id,

  // CODEC FEEDTHROUGH
  input          ft_in_valid,
  output         ft_in_ready,
  input  [287:0] ft_in_data,
  output         ft_out_valid,
  input          ft_out_ready,
  output [287:0] ft_out_data
);

  localparam N = MISS_ENTRIES;

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  // RESET REGISTER
  // The inner logic takes rst_n through this register because the pin
  // leaves no time for its fanout. The port registers take rst_n itself, so
  // their readys and valids drop with the pin, and the inner logic leaves
  // reset one cycle later, before a transfer can reach it.
  reg reset_n;

  always @(posedge clk)
    reset_n <= rst_n;

  // CONFIG
  wire [1:0] slice_id_q;
  wire [1:0] line_size;
  wire [7:0] parity_inject;
  wire [7:0] tag_write_mask;
  wire [3:0] sort_parity_count;
  wire       replay_parity_error;
  wire [3:0] parity_count = sort_parity_count + {3'd0, replay_parity_error};
  wire       cfg_rsp_valid;
  wire       cfg_rsp_take;
  wire [1:0] cfg_rsp_op;
  wire       cfg_rsp_err;
  wire [7:0] cfg_rsp_id;
  wire [7:0] cfg_rsp_data;

  msc_cfg u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_src        (cfg_src),
    .cfg_id         (cfg_id),
    .slice_id       (slice_id),
    .slice_id_q     (slice_id_q),
    .line_size      (line_size),
    .parity_inject  (parity_inject),
    .tag_write_mask (tag_write_mask),
    .parity_count   (parity_count),
    .rsp_valid      (cfg_rsp_valid),
    .rsp_take       (cfg_rsp_take),
    .rsp_op         (cfg_rsp_op),
    .rsp_err        (cfg_rsp_err),
    .rsp_id         (cfg_rsp_id),
    .rsp_data       (cfg_rsp_data)
  );

  // SUB-ARRAYS
  wire [7:0]       tag_enable;
  wire [7:0]       data_enable;
  wire [7:0]       sram_write;
  wire [8*6-1:0]   sram_row;
  wire [255:0]     sram_write_data;
  wire [8*21-1:0]  sram_tag_data;
  wire [8*256-1:0] data_read_word;
  wire [8*21-1:0]  tag_read_word;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_sub
      msc_sram_data u_data (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (data_enable[g]),
        .write      (sram_write[g]),
        .row        (sram_row[g*6 +: 6]),
        .write_data (sram_write_data),
        .read_data  (data_read_word[g*256 +: 256])
      );

      msc_sram_tag u_tag (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (tag_enable[g]),
        .write      (sram_write[g]),
        .row        (sram_row[g*6 +: 6]),
        .write_data (sram_tag_data[g*21 +: 21]),
        .read_data  (tag_read_word[g*21 +: 21])
      );
    end
  endgenerate

  // LOOKUP TO MISS HANDLING
  wire [N-1:0]    entry_valid;
  wire [N*6-1:0]  entry_row;
  wire [N*18-1:0] entry_tag;
  wire [N*8-1:0]  entry_mask;
  wire [N-1:0]    entry_case2_ok;
  wire [N-1:0]    entry_list_full;
  wire [N*8-1:0]  entry_write_block;
  wire            tag_read_wait;
  wire            sector_write_wait;
  wire            replay_valid;
  wire [7:0]      replay_id;
  wire [2:0]      replay_sub;
  wire [5:0]      replay_row;
  wire            replay_take;
  wire            entry_read_valid;
  wire [7:0]      entry_read_mask;
  wire [5:0]      entry_read_row;
  wire            entry_read_data;
  wire            entry_read_grant;
  wire            join_valid;
  wire [N-1:0]    join_entry;
  wire [7:0]      join_id;
  wire [2:0]      join_sub;
  wire            case2_valid;
  wire [N-1:0]    case2_entry;
  wire [2:0]      case2_sub;
  wire            alloc_valid;
  wire            alloc_write;
  wire [7:0]      alloc_id;
  wire [17:0]     alloc_tag;
  wire [5:0]      alloc_row;
  wire [2:0]      alloc_sub;
  wire [7:0]      alloc_mask;
  wire [1:0]      alloc_size;
  wire            alloc_err;
  wire            t_lookup_busy;
  wire            t_write_lookup;
  wire [255:0]    t_write_data;

  // LOOKUP TO RESPONSE PATH
  wire            result_credit;
  wire            t_busy;
  wire [7:0]      t_sub_onehot;
  wire            t_read_data;
  wire            result_push;
  wire [1:0]      result_op;
  wire [7:0]      result_id;
  wire            result_err;

  // WRITE BUS
  wire            stage_valid;
  wire [7:0]      stage_mask;
  wire            bus_write;
  wire [5:0]      bus_row;
  wire            w_valid;
  wire [7:0]      w_mask;
  wire [17:0]     w_tag;
  wire [255:0]    w_data;
  wire            sweep;

  msc_lookup #(
    .ENTRIES (N)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .port_rst_n          (rst_n),
    .req_valid           (noc_req_valid),
    .req_ready           (noc_req_ready),
    .req_op              (noc_req_op),
    .req_id              (noc_req_id),
    .req_addr            (noc_req_addr),
    .req_data            (noc_req_data),
    .slice_id            (slice_id_q),
    .line_size           (line_size),
    .entry_valid           (entry_valid),
    .entry_row             (entry_row),
    .entry_tag             (entry_tag),
    .entry_mask            (entry_mask),
    .entry_case2_ok        (entry_case2_ok),
    .entry_list_full       (entry_list_full),
    .entry_write_block     (entry_write_block),
    .tag_read_wait       (tag_read_wait),
    .sector_write_wait   (sector_write_wait),
    .replay_valid        (replay_valid),
    .replay_id           (replay_id),
    .replay_sub          (replay_sub),
    .replay_row          (replay_row),
    .replay_take         (replay_take),
    .entry_read_valid    (entry_read_valid),
    .entry_read_mask     (entry_read_mask),
    .entry_read_row      (entry_read_row),
    .entry_read_data     (entry_read_data),
    .entry_read_grant    (entry_read_grant),
    .stage_valid         (stage_valid),
    .stage_mask          (stage_mask),
    .bus_write           (bus_write),
    .bus_row             (bus_row),
    .join_valid          (join_valid),
    .join_entry          (join_entry),
    .join_id             (join_id),
    .join_sub            (join_sub),
    .case2_valid         (case2_valid),
    .case2_entry         (case2_entry),
    .case2_sub           (case2_sub),
    .alloc_valid         (alloc_valid),
    .alloc_write         (alloc_write),
    .alloc_id            (alloc_id),
    .alloc_tag           (alloc_tag),
    .alloc_row           (alloc_row),
    .alloc_sub           (alloc_sub),
    .alloc_mask          (alloc_mask),
    .alloc_size          (alloc_size),
    .alloc_err           (alloc_err),
    .t_lookup_busy       (t_lookup_busy),
    .t_write_lookup      (t_write_lookup),
    .t_write_data        (t_write_data),
    .replay_parity_error (replay_parity_error),
    .result_credit       (result_credit),
    .t_busy              (t_busy),
    .t_sub_onehot        (t_sub_onehot),
    .t_read_data         (t_read_data),
    .result_push         (result_push),
    .result_op           (result_op),
    .result_id           (result_id),
    .result_err          (result_err),
    .w_valid             (w_valid),
    .w_mask              (w_mask),
    .w_tag               (w_tag),
    .w_data              (w_data),
    .sweep               (sweep),
    .tag_read_word       (tag_read_word),
    .tag_enable          (tag_enable),
    .data_enable         (data_enable),
    .sram_write          (sram_write),
    .sram_row            (sram_row)
  );

  // MISS HANDLING
  wire            victim_valid;
  wire [7:0]      victim_mask;
  wire [5:0]      victim_row;
  wire [3:0]      victim_entry;
  wire            victim_room;
  wire            victim_cmd_valid;
  wire [26:0]     victim_cmd_addr;
  wire [3:0]      victim_cmd_id;
  wire            sector_valid;
  wire [3:0]      sector_entry;
  wire [2:0]      sector_sub;
  wire [5:0]      sector_row;
  wire [17:0]     sector_tag;
  wire [255:0]    sector_data;
  wire            sector_take;
  wire [3:0]      beat_id;
  wire            beat_take;
  wire [2:0]      beat_sub;
  wire [5:0]      beat_row;
  wire [17:0]     beat_tag;
  wire            beat_catch;
  wire [3:0]      stage_entry;
  wire [2:0]      stage_sub;
  wire            stage_drop;
  wire            bus_sector;
  wire            bus_catch;
  wire [255:0]    bus_data;
  wire [N-1:0]    entry_rsp_valid;
  wire [N-1:0]    entry_rsp_write;
  wire [N-1:0]    entry_rsp_err;
  wire [N*8-1:0]  entry_rsp_id;
  wire [N*256-1:0] entry_rsp_data;
  wire [N-1:0]    entry_rsp_take;

  msc_miss #(
    .ENTRIES (N)
  ) u_miss (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .port_rst_n        (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_write       (alloc_write),
    .alloc_id          (alloc_id),
    .alloc_tag         (alloc_tag),
    .alloc_row         (alloc_row),
    .alloc_sub         (alloc_sub),
    .alloc_mask        (alloc_mask),
    .alloc_size        (alloc_size),
    .alloc_err         (alloc_err),
    .t_lookup_busy     (t_lookup_busy),
    .t_write_lookup    (t_write_lookup),
    .t_write_data      (t_write_data),
    .join_valid        (join_valid),
    .join_entry        (join_entry),
    .join_id           (join_id),
    .join_sub          (join_sub),
    .case2_valid       (case2_valid),
    .case2_entry       (case2_entry),
    .case2_sub         (case2_sub),
    .entry_valid         (entry_valid),
    .entry_row           (entry_row),
    .entry_tag           (entry_tag),
    .entry_mask          (entry_mask),
    .entry_case2_ok      (entry_case2_ok),
    .entry_list_full     (entry_list_full),
    .entry_write_block   (entry_write_block),
    .tag_read_wait     (tag_read_wait),
    .sector_write_wait (sector_write_wait),
    .replay_valid      (replay_valid),
    .replay_id         (replay_id),
    .replay_sub        (replay_sub),
    .replay_row        (replay_row),
    .replay_take       (replay_take),
    .entry_read_valid  (entry_read_valid),
    .entry_read_mask   (entry_read_mask),
    .entry_read_row    (entry_read_row),
    .entry_read_data   (entry_read_data),
    .entry_read_grant  (entry_read_grant),
    .tag_read_word     (tag_read_word),
    .sort_parity_count (sort_parity_count),
    .victim_valid      (victim_valid),
    .victim_mask       (victim_mask),
    .victim_row        (victim_row),
    .victim_entry      (victim_entry),
    .victim_room       (victim_room),
    .victim_cmd_valid  (victim_cmd_valid),
    .victim_cmd_addr   (victim_cmd_addr),
    .victim_cmd_id     (victim_cmd_id),
    .sector_valid      (sector_valid),
    .sector_entry      (sector_entry),
    .sector_sub        (sector_sub),
    .sector_row        (sector_row),
    .sector_tag        (sector_tag),
    .sector_data       (sector_data),
    .sector_take       (sector_take),
    .beat_id           (beat_id),
    .beat_take         (beat_take),
    .beat_sub          (beat_sub),
    .beat_row          (beat_row),
    .beat_tag          (beat_tag),
    .beat_catch        (beat_catch),
    .stage_entry       (stage_entry),
    .stage_sub         (stage_sub),
    .stage_drop        (stage_drop),
    .bus_done          (bus_write),
    .bus_entry         (stage_entry),
    .bus_sub           (stage_sub),
    .bus_sector        (bus_sector),
    .bus_catch         (bus_catch),
    .bus_data          (bus_data),
    .rsp_valid         (entry_rsp_valid),
    .rsp_write         (entry_rsp_write),
    .rsp_err           (entry_rsp_err),
    .rsp_id            (entry_rsp_id),
    .rsp_data          (entry_rsp_data),
    .rsp_take          (entry_rsp_take),
    .dram_cmd_valid    (dram_cmd_valid),
    .dram_cmd_ready    (dram_cmd_ready),
    .dram_cmd_write    (dram_cmd_write),
    .dram_cmd_addr     (dram_cmd_addr),
    .dram_cmd_size     (dram_cmd_size),
    .dram_cmd_id       (dram_cmd_id)
  );

  // FILL CROSSBAR
  msc_fill u_fill (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .port_rst_n      (rst_n),
    .dram_fill_valid (dram_fill_valid),
    .dram_fill_ready (dram_fill_ready),
    .dram_fill_id    (dram_fill_id),
    .dram_fill_data  (dram_fill_data),
    .beat_id         (beat_id),
    .beat_take       (beat_take),
    .beat_sub        (beat_sub),
    .beat_row        (beat_row),
    .beat_tag        (beat_tag),
    .beat_catch      (beat_catch),
    .sector_valid    (sector_valid),
    .sector_entry    (sector_entry),
    .sector_sub      (sector_sub),
    .sector_row      (sector_row),
    .sector_tag      (sector_tag),
    .sector_data     (sector_data),
    .sector_take     (sector_take),
    .stage_entry     (stage_entry),
    .stage_sub       (stage_sub),
    .stage_drop      (stage_drop),
    .stage_valid     (stage_valid),
    .stage_mask      (stage_mask),
    .bus_write       (bus_write),
    .bus_row         (bus_row),
    .bus_sector      (bus_sector),
    .bus_catch       (bus_catch),
    .bus_data        (bus_data),
    .w_valid         (w_valid),
    .w_mask          (w_mask),
    .w_tag           (w_tag),
    .w_data          (w_data),
    .t_write_lookup  (t_write_lookup),
    .sweep           (sweep),
    .parity_inject   (parity_inject),
    .tag_write_mask  (tag_write_mask),
    .sram_write_data (sram_write_data),
    .sram_tag_data   (sram_tag_data)
  );

  // WRITEBACK GATHER
  msc_wbgather u_wbgather (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .port_rst_n       (rst_n),
    .victim_valid     (victim_valid),
    .victim_mask      (victim_mask),
    .victim_row       (victim_row),
    .victim_entry     (victim_entry),
    .tag_read_word    (tag_read_word),
    .data_read_word   (data_read_word),
    .victim_room      (victim_room),
    .victim_cmd_valid (victim_cmd_valid),
    .victim_cmd_addr  (victim_cmd_addr),
    .victim_cmd_id    (victim_cmd_id),
    .dram_wb_valid    (dram_wb_valid),
    .dram_wb_ready    (dram_wb_ready),
    .dram_wb_data     (dram_wb_data)
  );

  // READ-DATA SELECT AND RESPONSES
  msc_rdsel #(
    .ENTRIES (N)
  ) u_rdsel (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .port_rst_n     (rst_n),
    .data_read_word (data_read_word),
    .t_busy         (t_busy),
    .t_sub_onehot   (t_sub_onehot),
    .t_read_data    (t_read_data),
    .result_push    (result_push),
    .result_op      (result_op),
    .result_id      (result_id),
    .result_err     (result_err),
    .result_credit  (result_credit),
    .entry_valid    (entry_rsp_valid),
    .entry_write    (entry_rsp_write),
    .entry_err      (entry_rsp_err),
    .entry_id       (entry_rsp_id),
    .entry_data     (entry_rsp_data),
    .entry_take     (entry_rsp_take),
    .cfg_valid      (cfg_rsp_valid),
    .cfg_op         (cfg_rsp_op),
    .cfg_err        (cfg_rsp_err),
    .cfg_id         (cfg_rsp_id),
    .cfg_data       (cfg_rsp_data),
    .cfg_take       (cfg_rsp_take),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_ready  (noc_rsp_ready),
    .noc_rsp_op     (noc_rsp_op),
    .noc_rsp_err    (noc_rsp_err),
    .noc_rsp_id     (noc_rsp_id),
    .noc_rsp_data   (noc_rsp_data)
  );

  // CODEC FEEDTHROUGH
  msc_feedthrough u_feedthrough (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ft_in_valid),
    .in_ready  (ft_in_ready),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_ready (ft_out_ready),
    .out_data  (ft_out_data)
  );

endmodule
