`timescale 1ns/1ps
// Shifts a pattern through every scan chain of a placed netlist and checks it at scan_out.
module scan_shift_tb;

`ifndef SCAN_SLICE_MODULE
  `define SCAN_SLICE_MODULE msc_slice
`endif
`ifndef SCAN_TOP_MODULE
  `define SCAN_TOP_MODULE msc_top
`endif

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA_CYCLES = 256;   // compared after the longest chain has filled
  localparam real PERIOD_NS = 5.0;     // shift mode

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input is left open. With scan_en high each flop loads SI only,
  // so the functional inputs and the reset cannot reach a chain.
`ifdef SCAN_TOP
  `SCAN_TOP_MODULE dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_SLICE_MODULE dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  // Reads the lengths from a chain list ("chain K scan_in[K] scan_out[K] LENGTH"
  // per chain, then one member per line) into length[first + K].
  function automatic int read_chains(string path, int first, int count);
    int    file;
    int    found = 0;
    int    chain;
    int    members;
    string line;
    string scan_in_name;
    string scan_out_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open chain list %s", path);
      return 0;
    end
    while ($fgets(line, file)) begin
      if (line.substr(0, 5) != "chain ")
        continue;
      if ($sscanf(line, "chain %d %s %s %d", chain, scan_in_name, scan_out_name, members) != 4 || chain >= count) begin
        $display("SCAN FAIL: unreadable line in %s: %s", path, line);
        $fclose(file);
        return 0;
      end
      length[first + chain] = members;
      found++;
    end
    $fclose(file);
    if (found != count)
      $display("SCAN FAIL: %s lists %0d chains, not %0d", path, found, count);
    return found == count;
  endfunction

  // PATTERN
  // A hashed bit per chain and cycle, so that a swapped or shortened chain
  // cannot repeat its neighbour's sequence.
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] hash;
    hash = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // SHIFT AND COMPARE
  // Each scan flop passes QN on to the next, so the pattern emerges inverted
  // when a chain has an odd number of flops.
  int edges = 0;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];

  always @(posedge clk)
    edges <= edges + 1;

  initial begin
    string slice_list;
    string top_list;
    bit    ready;
    logic  expected;

    if (!$value$plusargs("slice_chains=%s", slice_list)) begin
      $display("SCAN FAIL: no +slice_chains=FILE");
      $fatal(1);
    end
    ready = read_chains(slice_list, 0, 4);
`ifdef SCAN_TOP
    if (!$value$plusargs("top_chains=%s", top_list)) begin
      $display("SCAN FAIL: no +top_chains=FILE");
      $fatal(1);
    end
    // Top chains first, then the slices' chains on bits 4 + 4i + k.
    for (int slice = 0; slice < 4; slice++)
      for (int chain = 0; chain < 4; chain++)
        length[4 + 4 * slice + chain] = length[chain];
    ready = ready && read_chains(top_list, 0, 4);
`endif
    if (!ready)
      $fatal(1);

    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);

    repeat (longest + EXTRA_CYCLES) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern(chain, edges - length[chain]) ^ length[chain][0];
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== expected)
            mismatches[chain]++;
          if (scan_out[chain] !== expected && first_bad[chain] < 0)
            first_bad[chain] = edges;
        end
        scan_in[chain] = pattern(chain, edges);
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d cycles compared, %0d wrong, %0d unknown%s", chain, length[chain],
                 longest + EXTRA_CYCLES - length[chain], mismatches[chain], unknowns[chain],
                 first_bad[chain] < 0 ? "" : $sformatf(", first at edge %0d", first_bad[chain]));
        if (mismatches[chain] + unknowns[chain] > 0)
          failed++;
      end
      if (failed > 0) begin
        $display("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
        $error("scan shift failed");
      end else
        $display("SCAN PASS: %0d chains shift, longest %0d flops", CHAINS, longest);
    end
    $finish;
  end

endmodule
