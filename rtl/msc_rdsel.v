// Hit data select, T result buffer and the slice response arbiter.
module msc_rdsel #(
  parameter ENTRIES = 8
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    port_rst_n,

  // T RESULT
  input  [8*256-1:0]       data_read_word,
  input                    t_busy,
  input  [7:0]             t_sub_onehot,
  input                    t_read_data,
  input                    result_push,
  input  [1:0]             result_op,
  input  [7:0]             result_id,
  input                    result_err,
  output                   result_credit,

  // MISS ENTRY RESPONSES
  input  [ENTRIES-1:0]     entry_valid,
  input  [ENTRIES-1:0]     entry_write,
  input  [ENTRIES-1:0]     entry_err,
  input  [ENTRIES*8-1:0]   entry_id,
  input  [ENTRIES*256-1:0] entry_data,
  output [ENTRIES-1:0]     entry_take,

  // CONFIG RESPONSE
  input                    cfg_valid,
  input  [1:0]             cfg_op,
  input                    cfg_err,
  input  [7:0]             cfg_id,
  input  [7:0]             cfg_data,
  output                   cfg_take,

  // NOC RESPONSE PORT
  output                   noc_rsp_valid,
  input                    noc_rsp_ready,
  output [1:0]             noc_rsp_op,
  output                   noc_rsp_err,
  output [7:0]             noc_rsp_id,
  output [255:0]           noc_rsp_data
);

  // 8:1 HIT DATA SELECT
  reg [255:0] hit_data;
  integer s;

  always @(*) begin
    hit_data = 256'd0;
    for (s = 0; s < 8; s = s + 1)
      if (t_sub_onehot[s])
        hit_data = hit_data | data_read_word[s*256 +: 256];
  end

  // T RESULT BUFFER
  // The free slot is written whenever T is busy, and the slot only counts
  // once the result is pushed, so the data path does not wait for the hit.
  wire [266:0] slot0;
  wire [266:0] slot1;
  reg          head;
  reg          tail;
  reg  [1:0]   count;

  wire [266:0] result_word = {result_op, result_err, result_id, t_read_data ? hit_data : 256'd0};

  msc_gated_bank #(
    .WIDTH (267)
  ) u_slot0 (
    .clk     (clk),
    .enable  (t_busy & ~tail),
    .scan_en (scan_en),
    .d       (result_word),
    .q       (slot0)
  );

  msc_gated_bank #(
    .WIDTH (267)
  ) u_slot1 (
    .clk     (clk),
    .enable  (t_busy & tail),
    .scan_en (scan_en),
    .d       (result_word),
    .q       (slot1)
  );

  wire       skid_ready;
  wire [2:0] class_grant;
  wire       skid_valid = rst_n & (|class_grant);
  wire       fire       = skid_ready & skid_valid;
  wire       t_pop      = fire & class_grant[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head  <= 1'b0;
      tail  <= 1'b0;
    end else begin
      count <= count + {1'b0, result_push} - {1'b0, t_pop};
      if (result_push)
        tail <= ~tail;
      if (t_pop)
        head <= ~head;
    end
  end

  assign result_credit = ((count + {1'b0, t_busy}) < 2'd2) | t_pop;

  // RESPONSE ARBITER
  wire [ENTRIES-1:0] entry_grant;

  msc_rr_arbiter #(
    .WIDTH (3)
  ) u_class_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({cfg_valid, |entry_valid, count != 2'd0}),
    .advance (fire),
    .grant   (class_grant)
  );

  msc_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_entry_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (entry_valid),
    .advance (fire & class_grant[1]),
    .grant   (entry_grant)
  );

  assign entry_take = (fire & class_grant[1]) ? entry_grant : {ENTRIES{1'b0}};
  assign cfg_take   = fire & class_grant[2];

  reg [266:0] entry_word;
  integer e;

  always @(*) begin
    entry_word = 267'd0;
    for (e = 0; e < ENTRIES; e = e + 1)
      if (entry_grant[e])
        entry_word = entry_word | {1'b0, entry_write[e], entry_err[e], entry_id[e*8 +: 8],
                                   entry_write[e] ? 256'd0 : entry_data[e*256 +: 256]};
  end

  wire [266:0] cfg_word = {cfg_op, cfg_err, cfg_id, 248'd0, cfg_data};

  wire [266:0] slot_head = head ? slot1 : slot0;

  wire [266:0] response = (class_grant[0] ? slot_head : 267'd0)
                        | (class_grant[1] ? entry_word : 267'd0)
                        | (class_grant[2] ? cfg_word : 267'd0);

  // RESPONSE SKID
  wire [266:0] rsp_word;

  msc_skid #(
    .WIDTH (267)
  ) u_response (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (skid_valid),
    .in_ready  (skid_ready),
    .in_data   (response),
    .out_valid (noc_rsp_valid),
    .out_ready (noc_rsp_ready),
    .out_data  (rsp_word)
  );

  assign noc_rsp_op   = rsp_word[266:265];
  assign noc_rsp_err  = rsp_word[264];
  assign noc_rsp_id   = rsp_word[263:256];
  assign noc_rsp_data = rsp_word[255:0];

endmodule
