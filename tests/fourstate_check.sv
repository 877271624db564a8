`timescale 1ns/1ps
// Runs the testbench on the top RTL and reports any control output that is unknown after reset.
module fourstate_check;

  msc_tb bench ();

  wire clk   = bench.dut.clk;
  wire rst_n = bench.dut.rst_n;

  // CONTROL OUTPUTS
`define MSC_PORT_CONTROLS(i) \
  bench.dut.noc``i``_req_ready, bench.dut.noc``i``_rsp_valid, bench.dut.dram``i``_cmd_valid, \
  bench.dut.dram``i``_wb_valid, bench.dut.dram``i``_fill_ready

`define MSC_COMMAND(i) \
  {bench.dut.dram``i``_cmd_write, bench.dut.dram``i``_cmd_addr, bench.dut.dram``i``_cmd_size, bench.dut.dram``i``_cmd_id}

`define MSC_RESPONSE(i) \
  {bench.dut.noc``i``_rsp_op, bench.dut.noc``i``_rsp_err, bench.dut.noc``i``_rsp_id}

  wire [23:0] handshakes = {
    `MSC_PORT_CONTROLS(0), `MSC_PORT_CONTROLS(1), `MSC_PORT_CONTROLS(2), `MSC_PORT_CONTROLS(3),
    bench.dut.codec_rd_in_ready, bench.dut.codec_rd_out_valid,
    bench.dut.codec_wr_in_ready, bench.dut.codec_wr_out_valid
  };
  wire [3:0]  command_valid  = {bench.dut.dram3_cmd_valid, bench.dut.dram2_cmd_valid,
                                bench.dut.dram1_cmd_valid, bench.dut.dram0_cmd_valid};
  wire [33:0] command [4];
  wire [3:0]  response_valid = {bench.dut.noc3_rsp_valid, bench.dut.noc2_rsp_valid,
                                bench.dut.noc1_rsp_valid, bench.dut.noc0_rsp_valid};
  wire [10:0] response [4];

  assign command[0] = `MSC_COMMAND(0);
  assign command[1] = `MSC_COMMAND(1);
  assign command[2] = `MSC_COMMAND(2);
  assign command[3] = `MSC_COMMAND(3);
  assign response[0] = `MSC_RESPONSE(0);
  assign response[1] = `MSC_RESPONSE(1);
  assign response[2] = `MSC_RESPONSE(2);
  assign response[3] = `MSC_RESPONSE(3);

  // CHECK
  // The subsystem takes rst_n through the reset register and resets at the
  // edge after the first one with rst_n low, so checking starts one edge later
  // still and then never stops, in reset or out of it.
  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  int edges_checked = 0;
  int unknown_edges = 0;

  always @(posedge clk) begin
    if (armed) begin
      bit bad;
      bad = $isunknown(handshakes);
      for (int port = 0; port < 4; port++) begin
        bad |= command_valid[port] === 1'b1 && $isunknown(command[port]);
        bad |= response_valid[port] === 1'b1 && $isunknown(response[port]);
      end
      edges_checked++;
      if (bad) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          $display("FOURSTATE: unknown control output at %t: handshakes %b command valid %b", $time, handshakes,
                   command_valid);
      end
    end
    armed = reset_seen;
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
  end

  final begin
    if (!armed || edges_checked == 0) begin
      $display("FOURSTATE FAIL: the run never reset the design");
      $error("no reset");
    end else if (unknown_edges > 0) begin
      $display("FOURSTATE FAIL: control outputs unknown at %0d of %0d edges after reset", unknown_edges, edges_checked);
      $error("unknown control outputs");
    end else
      $display("FOURSTATE PASS: no control output unknown at %0d edges after reset", edges_checked);
  end

endmodule
