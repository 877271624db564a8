// Spine of the memory-side cache: port stages, config unit and the four slices.
module msc_top (
  input            clk,
  input            rst_n,

  // NOC PORT 0
  input            noc0_req_valid,
  output           noc0_req_ready,
  input  [1:0]     noc0_req_op,
  input  [7:0]     noc0_req_id,
  input  [33:0]    noc0_req_addr,
  input  [255:0]   noc0_req_data,
  output           noc0_rsp_valid,
  input            noc0_rsp_ready,
  output [1:0]     noc0_rsp_op,
  output           noc0_rsp_err,
  output [7:0]     noc0_rsp_id,
  output [255:0]   noc0_rsp_data,

  // NOC PORT 1
  input            noc1_req_valid,
  output           noc1_req_ready,
  input  [1:0]     noc1_req_op,
  input  [7:0]     noc1_req_id,
  input  [33:0]    noc1_req_addr,
  input  [255:0]   noc1_req_data,
  output           noc1_rsp_valid,
  input            noc1_rsp_ready,
  output [1:0]     noc1_rsp_op,
  output           noc1_rsp_err,
  output [7:0]     noc1_rsp_id,
  output [255:0]   noc1_rsp_data,

  // NOC PORT 2
  input            noc2_req_valid,
  output           noc2_req_ready,
  input  [1:0]     noc2_req_op,
  input  [7:0]     noc2_req_id,
  input  [33:0]    noc2_req_addr,
  input  [255:0]   noc2_req_data,
  output           noc2_rsp_valid,
  input            noc2_rsp_ready,
  output [1:0]     noc2_rsp_op,
  output           noc2_rsp_err,
  output [7:0]     noc2_rsp_id,
  output [255:0]   noc2_rsp_data,

  // NOC PORT 3
  input            noc3_req_valid,
  output           noc3_req_ready,
  input  [1:0]     noc3_req_op,
  input  [7:0]     noc3_req_id,
  input  [33:0]    noc3_req_addr,
  input  [255:0]   noc3_req_data,
  output           noc3_rsp_valid,
  input            noc3_rsp_ready,
  output [1:0]     noc3_rsp_op,
  output           noc3_rsp_err,
  output [7:0]     noc3_rsp_id,
  output [255:0]   noc3_rsp_data,

  // DRAM CHANNEL 0
  output           dram0_cmd_valid,
  input            dram0_cmd_ready,
  output           dram0_cmd_write,
  output [26:0]    dram0_cmd_addr,
  output [1:0]     dram0_cmd_size,
  output [3:0]     dram0_cmd_id,
  output           dram0_wb_valid,
  input            dram0_wb_ready,
  output [255:0]   dram0_wb_data,
  input            dram0_fill_valid,
  output           dram0_fill_ready,
  input  [3:0]     dram0_fill_id,
  input  [255:0]   dram0_fill_data,

  // DRAM CHANNEL 1
  output           dram1_cmd_valid,
  input            dram1_cmd_ready,
  output           dram1_cmd_write,
  output [26:0]    dram1_cmd_addr,
  output [1:0]     dram1_cmd_size,
  output [3:0]     dram1_cmd_id,
  output           dram1_wb_valid,
  input            dram1_wb_ready,
  output [255:0]   dram1_wb_data,
  input            dram1_fill_valid,
  output           dram1_fill_ready,
  input  [3:0]     dram1_fill_id,
  input  [255:0]   dram1_fill_data,

  // DRAM CHANNEL 2
  output           dram2_cmd_valid,
  input            dram2_cmd_ready,
  output           dram2_cmd_write,
  output [26:0]    dram2_cmd_addr,
  output [1:0]     dram2_cmd_size,
  output [3:0]     dram2_cmd_id,
  output           dram2_wb_valid,
  input            dram2_wb_ready,
  output [255:0]   dram2_wb_data,
  input            dram2_fill_valid,
  output           dram2_fill_ready,
  input  [3:0]     dram2_fill_id,
  input  [255:0]   dram2_fill_data,

  // DRAM CHANNEL 3
  output           dram3_cmd_valid,
  input            dram3_cmd_ready,
  output           dram3_cmd_write,
  output [26:0]    dram3_cmd_addr,
  output [1:0]     dram3_cmd_size,
  output [3:0]     dram3_cmd_id,
  output           dram3_wb_valid,
  input            dram3_wb_ready,
  output [255:0]   dram3_wb_data,
  input            dram3_fill_valid,
  output           dram3_fill_ready,
  input  [3:0]     dram3_fill_id,
  input  [255:0]   dram3_fill_data,

  // CODEC STREAMS
  input            codec_rd_in_valid,
  output           codec_rd_in_ready,
  input  [287:0]   codec_rd_in_data,
  output           codec_rd_out_valid,
  input            codec_rd_out_ready,
  output [287:0]   codec_rd_out_data,
  input            codec_wr_in_valid,
  output           codec_wr_in_ready,
  input  [287:0]   codec_wr_in_data,
  output           codec_wr_out_valid,
  input            codec_wr_out_ready,
  output [287:0]   codec_wr_out_data,

  // SCAN
  input            scan_en,
  input  [19:0]    scan_in,
  output [19:0]    scan_out
);

  // REQUEST PORT STAGE OUTPUTS
  wire         req0_valid;
  wire         req0_ready;
  wire [1:0]   req0_op;
  wire [7:0]   req0_id;
  wire [33:0]  req0_addr;
  wire [255:0] req0_data;
  wire         req1_valid;
  wire         req1_ready;
  wire [1:0]   req1_op;
  wire [7:0]   req1_id;
  wire [33:0]  req1_addr;
  wire [255:0] req1_data;
  wire         req2_valid;
  wire         req2_ready;
  wire [1:0]   req2_op;
  wire [7:0]   req2_id;
  wire [33:0]  req2_addr;
  wire [255:0] req2_data;
  wire         req3_valid;
  wire         req3_ready;
  wire [1:0]   req3_op;
  wire [7:0]   req3_id;
  wire [33:0]  req3_addr;
  wire [255:0] req3_data;

  // SLICE REQUEST AND RESPONSE LINKS
  wire         slice0_req_valid;
  wire         slice0_req_ready;
  wire         slice0_rsp_valid;
  wire         slice0_rsp_ready;
  wire [1:0]   slice0_rsp_op;
  wire         slice0_rsp_err;
  wire [7:0]   slice0_rsp_id;
  wire [255:0] slice0_rsp_data;
  wire         slice1_req_valid;
  wire         slice1_req_ready;
  wire         slice1_rsp_valid;
  wire         slice1_rsp_ready;
  wire [1:0]   slice1_rsp_op;
  wire         slice1_rsp_err;
  wire [7:0]   slice1_rsp_id;
  wire [255:0] slice1_rsp_data;
  wire         slice2_req_valid;
  wire         slice2_req_ready;
  wire         slice2_rsp_valid;
  wire         slice2_rsp_ready;
  wire [1:0]   slice2_rsp_op;
  wire         slice2_rsp_err;
  wire [7:0]   slice2_rsp_id;
  wire [255:0] slice2_rsp_data;
  wire         slice3_req_valid;
  wire         slice3_req_ready;
  wire         slice3_rsp_valid;
  wire         slice3_rsp_ready;
  wire [1:0]   slice3_rsp_op;
  wire         slice3_rsp_err;
  wire [7:0]   slice3_rsp_id;
  wire [255:0] slice3_rsp_data;

  // SLICE DRAM LINKS
  wire         slice0_cmd_valid;
  wire         slice0_cmd_ready;
  wire         slice0_cmd_write;
  wire [26:0]  slice0_cmd_addr;
  wire [1:0]   slice0_cmd_size;
  wire [3:0]   slice0_cmd_id;
  wire         slice0_wb_valid;
  wire         slice0_wb_ready;
  wire [255:0] slice0_wb_data;
  wire         slice0_fill_valid;
  wire         slice0_fill_ready;
  wire [3:0]   slice0_fill_id;
  wire [255:0] slice0_fill_data;
  wire         slice1_cmd_valid;
  wire         slice1_cmd_ready;
  wire         slice1_cmd_write;
  wire [26:0]  slice1_cmd_addr;
  wire [1:0]   slice1_cmd_size;
  wire [3:0]   slice1_cmd_id;
  wire         slice1_wb_valid;
  wire         slice1_wb_ready;
  wire [255:0] slice1_wb_data;
  wire         slice1_fill_valid;
  wire         slice1_fill_ready;
  wire [3:0]   slice1_fill_id;
  wire [255:0] slice1_fill_data;
  wire         slice2_cmd_valid;
  wire         slice2_cmd_ready;
  wire         slice2_cmd_write;
  wire [26:0]  slice2_cmd_addr;
  wire [1:0]   slice2_cmd_size;
  wire [3:0]   slice2_cmd_id;
  wire         slice2_wb_valid;
  wire         slice2_wb_ready;
  wire [255:0] slice2_wb_data;
  wire         slice2_fill_valid;
  wire         slice2_fill_ready;
  wire [3:0]   slice2_fill_id;
  wire [255:0] slice2_fill_data;
  wire         slice3_cmd_valid;
  wire         slice3_cmd_ready;
  wire         slice3_cmd_write;
  wire [26:0]  slice3_cmd_addr;
  wire [1:0]   slice3_cmd_size;
  wire [3:0]   slice3_cmd_id;
  wire         slice3_wb_valid;
  wire         slice3_wb_ready;
  wire [255:0] slice3_wb_data;
  wire         slice3_fill_valid;
  wire         slice3_fill_ready;
  wire [3:0]   slice3_fill_id;
  wire [255:0] slice3_fill_data;

  // CONFIG BROADCAST
  wire         cfg_valid;
  wire         cfg_write;
  wire [3:0]   cfg_addr;
  wire [7:0]   cfg_data;
  wire [1:0]   cfg_src;
  wire [7:0]   cfg_id;
  wire [3:0]   cfg_grant;
  wire [3:0]   cfg_hold;
  reg  [3:0]   cfg_rsp_done;            // config response taken at port i last cycle

  // CODEC STREAM LINKS
  wire         rd_link_valid;           // u_slice0 south to u_slice2 north
  wire         rd_link_ready;
  wire [287:0] rd_link_data;
  wire         wr_link_valid;           // u_slice1 south to u_slice3 north
  wire         wr_link_ready;
  wire [287:0] wr_link_data;

  wire [3:0]   slice0_scan_out;
  wire [3:0]   slice1_scan_out;
  wire [3:0]   slice2_scan_out;
  wire [3:0]   slice3_scan_out;

  // RESET STAGE
  // rst_n is registered once, at the north end of the spine beside its pin,
  // so that the pin takes the NoC's budget like the other north-edge inputs.
  // The spine's port stages, the config unit and the four slices all take the
  // registered reset, and so enter and leave reset one edge after the pin.
  // The NoC and the DRAM controller reset at the pin's edge and hold their
  // valids and readys low, so no transfer completes into a stage in reset.
  reg          spine_reset_n;

  always @(posedge clk)
    spine_reset_n <= rst_n;

  // INIT GATING
  // A port's request ready stays low until its slice has shown noc_req_ready
  // once after reset, which marks the end of the slice's tag sweep.
  reg  [3:0]   init_done;

  always @(posedge clk) begin
    if (!spine_reset_n)
      init_done <= 4'b0000;
    else
      init_done <= init_done | {slice3_req_ready, slice2_req_ready, slice1_req_ready, slice0_req_ready};
  end

  // REQUEST PORT STAGE 0
  msc_skid #(.WIDTH(300)) u_req0 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (~init_done[0]),
    .in_valid  (noc0_req_valid),
    .in_ready  (noc0_req_ready),
    .in_data   ({noc0_req_op, noc0_req_id, noc0_req_addr, noc0_req_data}),
    .out_valid (req0_valid),
    .out_ready (req0_ready),
    .out_data  ({req0_op, req0_id, req0_addr, req0_data})
  );

  // Config ops go to the config unit, reads and writes to the slice. Both wait
  // while a config access of this port is outstanding.
  assign slice0_req_valid = req0_valid & ~req0_op[1] & ~cfg_hold[0];
  assign req0_ready       = req0_op[1] ? cfg_grant[0] : (slice0_req_ready & ~cfg_hold[0]);

  // RESPONSE PORT STAGE 0
  msc_skid #(.WIDTH(267)) u_rsp0 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice0_rsp_valid),
    .in_ready  (slice0_rsp_ready),
    .in_data   ({slice0_rsp_op, slice0_rsp_err, slice0_rsp_id, slice0_rsp_data}),
    .out_valid (noc0_rsp_valid),
    .out_ready (noc0_rsp_ready),
    .out_data  ({noc0_rsp_op, noc0_rsp_err, noc0_rsp_id, noc0_rsp_data})
  );

  // noc{i}_rsp_ready arrives late from its pin, so a config response's transfer
  // is registered here and the config unit sees it one cycle later.
  always @(posedge clk) begin
    if (!spine_reset_n)
      cfg_rsp_done[0] <= 1'b0;
    else
      cfg_rsp_done[0] <= noc0_rsp_valid & noc0_rsp_ready & noc0_rsp_op[1];
  end

  // REQUEST PORT STAGE 1
  msc_skid #(.WIDTH(300)) u_req1 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (~init_done[1]),
    .in_valid  (noc1_req_valid),
    .in_ready  (noc1_req_ready),
    .in_data   ({noc1_req_op, noc1_req_id, noc1_req_addr, noc1_req_data}),
    .out_valid (req1_valid),
    .out_ready (req1_ready),
    .out_data  ({req1_op, req1_id, req1_addr, req1_data})
  );

  assign slice1_req_valid = req1_valid & ~req1_op[1] & ~cfg_hold[1];
  assign req1_ready       = req1_op[1] ? cfg_grant[1] : (slice1_req_ready & ~cfg_hold[1]);

  // RESPONSE PORT STAGE 1
  msc_skid #(.WIDTH(267)) u_rsp1 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice1_rsp_valid),
    .in_ready  (slice1_rsp_ready),
    .in_data   ({slice1_rsp_op, slice1_rsp_err, slice1_rsp_id, slice1_rsp_data}),
    .out_valid (noc1_rsp_valid),
    .out_ready (noc1_rsp_ready),
    .out_data  ({noc1_rsp_op, noc1_rsp_err, noc1_rsp_id, noc1_rsp_data})
  );

  always @(posedge clk) begin
    if (!spine_reset_n)
      cfg_rsp_done[1] <= 1'b0;
    else
      cfg_rsp_done[1] <= noc1_rsp_valid & noc1_rsp_ready & noc1_rsp_op[1];
  end

  // REQUEST PORT STAGE 2
  msc_skid #(.WIDTH(300)) u_req2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (~init_done[2]),
    .in_valid  (noc2_req_valid),
    .in_ready  (noc2_req_ready),
    .in_data   ({noc2_req_op, noc2_req_id, noc2_req_addr, noc2_req_data}),
    .out_valid (req2_valid),
    .out_ready (req2_ready),
    .out_data  ({req2_op, req2_id, req2_addr, req2_data})
  );

  assign slice2_req_valid = req2_valid & ~req2_op[1] & ~cfg_hold[2];
  assign req2_ready       = req2_op[1] ? cfg_grant[2] : (slice2_req_ready & ~cfg_hold[2]);

  // RESPONSE PORT STAGE 2
  msc_skid #(.WIDTH(267)) u_rsp2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice2_rsp_valid),
    .in_ready  (slice2_rsp_ready),
    .in_data   ({slice2_rsp_op, slice2_rsp_err, slice2_rsp_id, slice2_rsp_data}),
    .out_valid (noc2_rsp_valid),
    .out_ready (noc2_rsp_ready),
    .out_data  ({noc2_rsp_op, noc2_rsp_err, noc2_rsp_id, noc2_rsp_data})
  );

  always @(posedge clk) begin
    if (!spine_reset_n)
      cfg_rsp_done[2] <= 1'b0;
    else
      cfg_rsp_done[2] <= noc2_rsp_valid & noc2_rsp_ready & noc2_rsp_op[1];
  end

  // REQUEST PORT STAGE 3
  msc_skid #(.WIDTH(300)) u_req3 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (~init_done[3]),
    .in_valid  (noc3_req_valid),
    .in_ready  (noc3_req_ready),
    .in_data   ({noc3_req_op, noc3_req_id, noc3_req_addr, noc3_req_data}),
    .out_valid (req3_valid),
    .out_ready (req3_ready),
    .out_data  ({req3_op, req3_id, req3_addr, req3_data})
  );

  assign slice3_req_valid = req3_valid & ~req3_op[1] & ~cfg_hold[3];
  assign req3_ready       = req3_op[1] ? cfg_grant[3] : (slice3_req_ready & ~cfg_hold[3]);

  // RESPONSE PORT STAGE 3
  msc_skid #(.WIDTH(267)) u_rsp3 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice3_rsp_valid),
    .in_ready  (slice3_rsp_ready),
    .in_data   ({slice3_rsp_op, slice3_rsp_err, slice3_rsp_id, slice3_rsp_data}),
    .out_valid (noc3_rsp_valid),
    .out_ready (noc3_rsp_ready),
    .out_data  ({noc3_rsp_op, noc3_rsp_err, noc3_rsp_id, noc3_rsp_data})
  );

  always @(posedge clk) begin
    if (!spine_reset_n)
      cfg_rsp_done[3] <= 1'b0;
    else
      cfg_rsp_done[3] <= noc3_rsp_valid & noc3_rsp_ready & noc3_rsp_op[1];
  end

  // CONFIG UNIT
  msc_spine_cfg u_cfg (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .req_valid ({req3_valid & req3_op[1], req2_valid & req2_op[1], req1_valid & req1_op[1], req0_valid & req0_op[1]}),
    .req_write ({req3_op[0], req2_op[0], req1_op[0], req0_op[0]}),
    .req_addr  ({req3_addr[3:0], req2_addr[3:0], req1_addr[3:0], req0_addr[3:0]}),
    .req_data  ({req3_data[7:0], req2_data[7:0], req1_data[7:0], req0_data[7:0]}),
    .req_id    ({req3_id, req2_id, req1_id, req0_id}),
    .req_grant (cfg_grant),
    .rsp_done  (cfg_rsp_done),
    .port_hold (cfg_hold),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .cfg_src   (cfg_src),
    .cfg_id    (cfg_id)
  );

  // DRAM CHANNEL STAGES 0
  msc_skid #(.WIDTH(34)) u_cmd0 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice0_cmd_valid),
    .in_ready  (slice0_cmd_ready),
    .in_data   ({slice0_cmd_write, slice0_cmd_addr, slice0_cmd_size, slice0_cmd_id}),
    .out_valid (dram0_cmd_valid),
    .out_ready (dram0_cmd_ready),
    .out_data  ({dram0_cmd_write, dram0_cmd_addr, dram0_cmd_size, dram0_cmd_id})
  );

  msc_skid #(.WIDTH(256)) u_wb0 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice0_wb_valid),
    .in_ready  (slice0_wb_ready),
    .in_data   (slice0_wb_data),
    .out_valid (dram0_wb_valid),
    .out_ready (dram0_wb_ready),
    .out_data  (dram0_wb_data)
  );

  msc_skid #(.WIDTH(260)) u_fill0 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (dram0_fill_valid),
    .in_ready  (dram0_fill_ready),
    .in_data   ({dram0_fill_id, dram0_fill_data}),
    .out_valid (slice0_fill_valid),
    .out_ready (slice0_fill_ready),
    .out_data  ({slice0_fill_id, slice0_fill_data})
  );

  // DRAM CHANNEL STAGES 1
  msc_skid #(.WIDTH(34)) u_cmd1 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice1_cmd_valid),
    .in_ready  (slice1_cmd_ready),
    .in_data   ({slice1_cmd_write, slice1_cmd_addr, slice1_cmd_size, slice1_cmd_id}),
    .out_valid (dram1_cmd_valid),
    .out_ready (dram1_cmd_ready),
    .out_data  ({dram1_cmd_write, dram1_cmd_addr, dram1_cmd_size, dram1_cmd_id})
  );

  msc_skid #(.WIDTH(256)) u_wb1 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice1_wb_valid),
    .in_ready  (slice1_wb_ready),
    .in_data   (slice1_wb_data),
    .out_valid (dram1_wb_valid),
    .out_ready (dram1_wb_ready),
    .out_data  (dram1_wb_data)
  );

  msc_skid #(.WIDTH(260)) u_fill1 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (dram1_fill_valid),
    .in_ready  (dram1_fill_ready),
    .in_data   ({dram1_fill_id, dram1_fill_data}),
    .out_valid (slice1_fill_valid),
    .out_ready (slice1_fill_ready),
    .out_data  ({slice1_fill_id, slice1_fill_data})
  );

  // DRAM CHANNEL STAGES 2
  msc_skid #(.WIDTH(34)) u_cmd2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice2_cmd_valid),
    .in_ready  (slice2_cmd_ready),
    .in_data   ({slice2_cmd_write, slice2_cmd_addr, slice2_cmd_size, slice2_cmd_id}),
    .out_valid (dram2_cmd_valid),
    .out_ready (dram2_cmd_ready),
    .out_data  ({dram2_cmd_write, dram2_cmd_addr, dram2_cmd_size, dram2_cmd_id})
  );

  msc_skid #(.WIDTH(256)) u_wb2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice2_wb_valid),
    .in_ready  (slice2_wb_ready),
    .in_data   (slice2_wb_data),
    .out_valid (dram2_wb_valid),
    .out_ready (dram2_wb_ready),
    .out_data  (dram2_wb_data)
  );

  msc_skid #(.WIDTH(260)) u_fill2 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (dram2_fill_valid),
    .in_ready  (dram2_fill_ready),
    .in_data   ({dram2_fill_id, dram2_fill_data}),
    .out_valid (slice2_fill_valid),
    .out_ready (slice2_fill_ready),
    .out_data  ({slice2_fill_id, slice2_fill_data})
  );

  // DRAM CHANNEL STAGES 3
  msc_skid #(.WIDTH(34)) u_cmd3 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice3_cmd_valid),
    .in_ready  (slice3_cmd_ready),
    .in_data   ({slice3_cmd_write, slice3_cmd_addr, slice3_cmd_size, slice3_cmd_id}),
    .out_valid (dram3_cmd_valid),
    .out_ready (dram3_cmd_ready),
    .out_data  ({dram3_cmd_write, dram3_cmd_addr, dram3_cmd_size, dram3_cmd_id})
  );

  msc_skid #(.WIDTH(256)) u_wb3 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (slice3_wb_valid),
    .in_ready  (slice3_wb_ready),
    .in_data   (slice3_wb_data),
    .out_valid (dram3_wb_valid),
    .out_ready (dram3_wb_ready),
    .out_data  (dram3_wb_data)
  );

  msc_skid #(.WIDTH(260)) u_fill3 (
    .clk       (clk),
    .rst_n     (spine_reset_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (dram3_fill_valid),
    .in_ready  (dram3_fill_ready),
    .in_data   ({dram3_fill_id, dram3_fill_data}),
    .out_valid (slice3_fill_valid),
    .out_ready (slice3_fill_ready),
    .out_data  ({slice3_fill_id, slice3_fill_data})
  );

  // SLICE 0
  msc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (spine_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice0_scan_out),
    .slice_id       (2'd0),
    .noc_req_valid  (slice0_req_valid),
    .noc_req_ready  (slice0_req_ready),
    .noc_req_op     (req0_op),
    .noc_req_id     (req0_id),
    .noc_req_addr   (req0_addr),
    .noc_req_data   (req0_data),
    .noc_rsp_valid  (slice0_rsp_valid),
    .noc_rsp_ready  (slice0_rsp_ready),
    .noc_rsp_op     (slice0_rsp_op),
    .noc_rsp_err    (slice0_rsp_err),
    .noc_rsp_id     (slice0_rsp_id),
    .noc_rsp_data   (slice0_rsp_data),
    .dram_cmd_valid (slice0_cmd_valid),
    .dram_cmd_ready (slice0_cmd_ready),
    .dram_cmd_write (slice0_cmd_write),
    .dram_cmd_addr  (slice0_cmd_addr),
    .dram_cmd_size  (slice0_cmd_size),
    .dram_cmd_id    (slice0_cmd_id),
    .dram_wb_valid  (slice0_wb_valid),
    .dram_wb_ready  (slice0_wb_ready),
    .dram_wb_data   (slice0_wb_data),
    .dram_fill_valid(slice0_fill_valid),
    .dram_fill_ready(slice0_fill_ready),
    .dram_fill_id   (slice0_fill_id),
    .dram_fill_data (slice0_fill_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_src        (cfg_src),
    .cfg_id         (cfg_id),
    .ft_in_valid    (codec_rd_in_valid),
    .ft_in_ready    (codec_rd_in_ready),
    .ft_in_data     (codec_rd_in_data),
    .ft_out_valid   (rd_link_valid),
    .ft_out_ready   (rd_link_ready),
    .ft_out_data    (rd_link_data)
  );

  // SLICE 1
  msc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (spine_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice1_scan_out),
    .slice_id       (2'd1),
    .noc_req_valid  (slice1_req_valid),
    .noc_req_ready  (slice1_req_ready),
    .noc_req_op     (req1_op),
    .noc_req_id     (req1_id),
    .noc_req_addr   (req1_addr),
    .noc_req_data   (req1_data),
    .noc_rsp_valid  (slice1_rsp_valid),
    .noc_rsp_ready  (slice1_rsp_ready),
    .noc_rsp_op     (slice1_rsp_op),
    .noc_rsp_err    (slice1_rsp_err),
    .noc_rsp_id     (slice1_rsp_id),
    .noc_rsp_data   (slice1_rsp_data),
    .dram_cmd_valid (slice1_cmd_valid),
    .dram_cmd_ready (slice1_cmd_ready),
    .dram_cmd_write (slice1_cmd_write),
    .dram_cmd_addr  (slice1_cmd_addr),
    .dram_cmd_size  (slice1_cmd_size),
    .dram_cmd_id    (slice1_cmd_id),
    .dram_wb_valid  (slice1_wb_valid),
    .dram_wb_ready  (slice1_wb_ready),
    .dram_wb_data   (slice1_wb_data),
    .dram_fill_valid(slice1_fill_valid),
    .dram_fill_ready(slice1_fill_ready),
    .dram_fill_id   (slice1_fill_id),
    .dram_fill_data (slice1_fill_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_src        (cfg_src),
    .cfg_id         (cfg_id),
    .ft_in_valid    (codec_wr_in_valid),
    .ft_in_ready    (codec_wr_in_ready),
    .ft_in_data     (codec_wr_in_data),
    .ft_out_valid   (wr_link_valid),
    .ft_out_ready   (wr_link_ready),
    .ft_out_data    (wr_link_data)
  );

  // SLICE 2
  msc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (spine_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice2_scan_out),
    .slice_id       (2'd2),
    .noc_req_valid  (slice2_req_valid),
    .noc_req_ready  (slice2_req_ready),
    .noc_req_op     (req2_op),
    .noc_req_id     (req2_id),
    .noc_req_addr   (req2_addr),
    .noc_req_data   (req2_data),
    .noc_rsp_valid  (slice2_rsp_valid),
    .noc_rsp_ready  (slice2_rsp_ready),
    .noc_rsp_op     (slice2_rsp_op),
    .noc_rsp_err    (slice2_rsp_err),
    .noc_rsp_id     (slice2_rsp_id),
    .noc_rsp_data   (slice2_rsp_data),
    .dram_cmd_valid (slice2_cmd_valid),
    .dram_cmd_ready (slice2_cmd_ready),
    .dram_cmd_write (slice2_cmd_write),
    .dram_cmd_addr  (slice2_cmd_addr),
    .dram_cmd_size  (slice2_cmd_size),
    .dram_cmd_id    (slice2_cmd_id),
    .dram_wb_valid  (slice2_wb_valid),
    .dram_wb_ready  (slice2_wb_ready),
    .dram_wb_data   (slice2_wb_data),
    .dram_fill_valid(slice2_fill_valid),
    .dram_fill_ready(slice2_fill_ready),
    .dram_fill_id   (slice2_fill_id),
    .dram_fill_data (slice2_fill_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_src        (cfg_src),
    .cfg_id         (cfg_id),
    .ft_in_valid    (rd_link_valid),
    .ft_in_ready    (rd_link_ready),
    .ft_in_data     (rd_link_data),
    .ft_out_valid   (codec_rd_out_valid),
    .ft_out_ready   (codec_rd_out_ready),
    .ft_out_data    (codec_rd_out_data)
  );

  // SLICE 3
  msc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (spine_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (slice3_scan_out),
    .slice_id       (2'd3),
    .noc_req_valid  (slice3_req_valid),
    .noc_req_ready  (slice3_req_ready),
    .noc_req_op     (req3_op),
    .noc_req_id     (req3_id),
    .noc_req_addr   (req3_addr),
    .noc_req_data   (req3_data),
    .noc_rsp_valid  (slice3_rsp_valid),
    .noc_rsp_ready  (slice3_rsp_ready),
    .noc_rsp_op     (slice3_rsp_op),
    .noc_rsp_err    (slice3_rsp_err),
    .noc_rsp_id     (slice3_rsp_id),
    .noc_rsp_data   (slice3_rsp_data),
    .dram_cmd_valid (slice3_cmd_valid),
    .dram_cmd_ready (slice3_cmd_ready),
    .dram_cmd_write (slice3_cmd_write),
    .dram_cmd_addr  (slice3_cmd_addr),
    .dram_cmd_size  (slice3_cmd_size),
    .dram_cmd_id    (slice3_cmd_id),
    .dram_wb_valid  (slice3_wb_valid),
    .dram_wb_ready  (slice3_wb_ready),
    .dram_wb_data   (slice3_wb_data),
    .dram_fill_valid(slice3_fill_valid),
    .dram_fill_ready(slice3_fill_ready),
    .dram_fill_id   (slice3_fill_id),
    .dram_fill_data (slice3_fill_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_src        (cfg_src),
    .cfg_id         (cfg_id),
    .ft_in_valid    (wr_link_valid),
    .ft_in_ready    (wr_link_ready),
    .ft_in_data     (wr_link_data),
    .ft_out_valid   (codec_wr_out_valid),
    .ft_out_ready   (codec_wr_out_ready),
    .ft_out_data    (codec_wr_out_data)
  );

  // SCAN OUTPUTS
  // The top's own chains (bits 3:0) are stitched by the flow, so they read 0 here.
  assign scan_out = {slice3_scan_out, slice2_scan_out, slice1_scan_out, slice0_scan_out, 4'b0000};

endmodule
