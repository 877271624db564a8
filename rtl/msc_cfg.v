// Slice configuration registers written from the config broadcast.
module msc_cfg (
  input            clk,
  input            rst_n,
  input            scan_en,

  // BROADCAST AND STRAP PINS
  input            cfg_valid,
  input            cfg_write,
  input      [3:0] cfg_addr,
  input      [7:0] cfg_data,
  input      [1:0] cfg_src,
  input      [7:0] cfg_id,
  input      [1:0] slice_id,

  // SLICE SIDE
  output     [1:0] slice_id_q,
  output     [1:0] line_size,
  output     [7:0] parity_inject,
  input      [7:0] tag_write_mask,  // non-sweep tag writes this cycle
  input      [3:0] parity_count,    // bad tag words found this cycle

  // CONFIG RESPONSE
  output           rsp_valid,
  input            rsp_take,
  output     [1:0] rsp_op,
  output           rsp_err,
  output     [7:0] rsp_id,
  output     [7:0] rsp_data
);

  // INPUT REGISTER STAGE
  reg       in_valid;
  reg       in_write;
  reg [3:0] in_addr;
  reg [7:0] in_data;
  reg [1:0] in_src;
  reg [7:0] in_id;
  reg [1:0] strap;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= cfg_valid;
  end

  always @(posedge clk) begin
    in_write <= cfg_write;
    in_addr  <= cfg_addr;
    in_data  <= cfg_data;
    in_src   <= cfg_src;
    in_id    <= cfg_id;
    strap    <= slice_id;
  end

  assign slice_id_q = strap;

  // ACCESS DECODE
  wire local_access = in_valid & (in_src == strap);
  wire global_write = in_valid & in_write & (in_addr == 4'd0);
  wire unmapped     = (in_addr[3:2] != 2'b00);
  wire read_only    = (in_addr == 4'd3);
  wire access_err   = unmapped | (in_write & read_only);
  wire local_write  = local_access & in_write & ~access_err;

  // LINE_SIZE
  wire [1:0] line_size_q;

  // The gate opens in reset as well, so the reset value is loaded.
  msc_gated_bank #(
    .WIDTH (2)
  ) u_line_size (
    .clk     (clk),
    .enable  (global_write | ~rst_n),
    .scan_en (scan_en),
    .d       (rst_n ? in_data[1:0] : 2'd0),
    .q       (line_size_q)
  );

  assign line_size = line_size_q;

  // PARITY_ERRORS
  // The increment is registered first so that the sort and compare paths
  // end at a flop.
  reg [3:0] count_q;
  reg [7:0] errors_q;
  wire [8:0] errors_sum = {1'b0, errors_q} + {5'd0, count_q};

  always @(posedge clk) begin
    if (!rst_n)
      count_q <= 4'd0;
    else
      count_q <= parity_count;
  end

  always @(posedge clk) begin
    if (!rst_n)
      errors_q <= 8'd0;
    else if (local_write & (in_addr == 4'd1))
      errors_q <= in_data;
    else if (errors_sum[8])
      errors_q <= 8'hff;
    else
      errors_q <= errors_sum[7:0];
  end

  // PARITY_INJECT
  reg [7:0] inject_q;

  always @(posedge clk) begin
    if (!rst_n)
      inject_q <= 8'd0;
    else if (local_write & (in_addr == 4'd2))
      inject_q <= in_data;
    else
      inject_q <= inject_q & ~tag_write_mask;
  end

  assign parity_inject = inject_q;

  // RESPONSE REGISTER
  reg [7:0] value;

  always @(*) begin
    case (in_addr[1:0])
      2'd0:    value = {6'd0, in_write ? in_data[1:0] : line_size_q};
      2'd1:    value = in_write ? in_data : errors_q;
      2'd2:    value = in_write ? in_data : inject_q;
      default: value = {6'd0, strap};
    endcase
  end

  reg        rsp_valid_q;
  wire [1:0] rsp_op_q;
  wire       rsp_err_q;
  wire [7:0] rsp_id_q;
  wire [7:0] rsp_data_q;

  always @(posedge clk) begin
    if (!rst_n)
      rsp_valid_q <= 1'b0;
    else if (local_access)
      rsp_valid_q <= 1'b1;
    else if (rsp_take)
      rsp_valid_q <= 1'b0;
  end

  msc_gated_bank #(
    .WIDTH (19)
  ) u_response (
    .clk     (clk),
    .enable  (local_access),
    .scan_en (scan_en),
    .d       ({1'b1, in_write, access_err, in_id, access_err ? 8'd0 : value}),
    .q       ({rsp_op_q, rsp_err_q, rsp_id_q, rsp_data_q})
  );

  assign rsp_valid = rsp_valid_q;
  assign rsp_op    = rsp_op_q;
  assign rsp_err   = rsp_err_q;
  assign rsp_id    = rsp_id_q;
  assign rsp_data  = rsp_data_q;

endmodule
