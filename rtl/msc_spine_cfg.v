// Spine config unit that takes config requests round robin and broadcasts them to the slices.
module msc_spine_cfg (
  input             clk,
  input             rst_n,
  input             scan_en,

  // REQUEST PORT STAGES
  input      [3:0]  req_valid,      // config op waiting at port i
  input      [3:0]  req_write,
  input      [15:0] req_addr,       // 4 bits a port
  input      [31:0] req_data,       // 8 bits a port
  input      [31:0] req_id,         // 8 bits a port
  output reg [3:0]  req_grant,

  // OUTSTANDING ACCESS PER PORT
  input      [3:0]  rsp_done,       // config response left port i's response stage last cycle
  output     [3:0]  port_hold,

  // BROADCAST
  output reg        cfg_valid,
  output            cfg_write,
  output     [3:0]  cfg_addr,
  output     [7:0]  cfg_data,
  output     [1:0]  cfg_src,
  output     [7:0]  cfg_id
);

  reg  [3:0] pending;
  reg  [1:0] last;                  // port granted last
  reg  [1:0] index;
  reg  [1:0] winner;
  integer    offset;

  wire [3:0] request = req_valid & ~pending;
  wire       grant_any = |request;

  // ROUND ROBIN
  // Scan from the lowest priority (the port granted last) to the highest, so
  // the last match is the winner.
  always @* begin
    req_grant = 4'b0000;
    winner    = 2'd0;
    for (offset = 4; offset >= 1; offset = offset - 1) begin
      index = last + offset[1:0];
      if (request[index]) begin
        req_grant        = 4'b0000;
        req_grant[index] = 1'b1;
        winner           = index;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      last <= 2'd3;
    else if (grant_any)
      last <= winner;
  end

  // PENDING ACCESSES
  always @(posedge clk) begin
    if (!rst_n)
      pending <= 4'b0000;
    else
      pending <= (pending & ~rsp_done) | req_grant;
  end

  assign port_hold = pending;

  // BROADCAST REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= grant_any;
  end

  msc_gated_bank #(
    .WIDTH (23)
  ) u_broadcast (
    .clk     (clk),
    .enable  (grant_any),
    .scan_en (scan_en),
    .d       ({req_write[winner], req_addr[4*winner +: 4], req_data[8*winner +: 8], winner, req_id[8*winner +: 8]}),
    .q       ({cfg_write, cfg_addr, cfg_data, cfg_src, cfg_id})
  );

endmodule
