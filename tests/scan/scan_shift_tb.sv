// Scan shift testbench for a stitched netlist of bfc_bank, or of bfc_top with SCAN_TOP.
// Every chain is first filled with zeros, then a pseudo-random pattern that
// starts with a one is shifted in. The cycle at which that one reaches
// scan_out is the chain's length, and the rest of the pattern must follow it
// unchanged or inverted, as the chain's count of inverting flops says.
// Functional inputs are left open (unknown), because shift must not depend on them.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int LENGTH_LIMIT = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  bfc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (clk),
    .ring_rst_n (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  bfc_bank dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int expected_length [CHAINS];
  bit expected_inverts [CHAINS];
  int fill_cycles;
  int pattern_cycles;
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] observed [];
  logic [31:0] lfsr [CHAINS];
  int failures;

  // expected chains
  initial begin
    string name;
    int longest;
    int length;
    int inverts;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("SCAN no expected length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      name = $sformatf("inverts_%0d=%%d", chain);
      if (!$value$plusargs(name, inverts)) begin
        $display("SCAN no expected polarity for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      expected_length[chain] = length;
      expected_inverts[chain] = inverts[0];
      if (expected_length[chain] < 1 || expected_length[chain] > LENGTH_LIMIT) begin
        $display("SCAN chain %0d: expected length %0d is out of range", chain, expected_length[chain]);
        $display("SCAN FAIL");
        $finish;
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end

    fill_cycles = longest + 16;
    pattern_cycles = longest + 256;
    driven = new[fill_cycles + pattern_cycles];
    observed = new[fill_cycles + pattern_cycles];
    run();
  end

  // one cycle: sample scan_out after the last edge, then drive the next bit
  task automatic run();
    for (int cycle = 0; cycle < fill_cycles + pattern_cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < fill_cycles) begin
          scan_in[chain] = 1'b0;
        end else if (cycle == fill_cycles) begin
          scan_in[chain] = 1'b1;
        end else begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          scan_in[chain] = lfsr[chain][0];
        end
      end
      driven[cycle] = scan_in;
    end
    judge();
    $finish;
  endtask

  function automatic logic out_bit(int cycle, int chain);
    logic [CHAINS-1:0] word;
    word = observed[cycle];
    return word[chain];
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic logic in_bit(int cycle, int chain);
    logic [CHAINS-1:0] word;
    word = driven[cycle];
    return word[chain];
  endfunction

  // Sample c shows the bit driven at cycle c - length. The zeros come out as
  // the chain's polarity, and the first change after them names the length.
  task automatic judge();
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      int mismatches;
      logic fill;
      bit passed;

      unknown = 0;
      for (int cycle = expected_length[chain]; cycle < fill_cycles + pattern_cycles; cycle++) begin
        if (!known(out_bit(cycle, chain))) unknown++;
      end

      fill = out_bit(fill_cycles, chain);
      length = -1;
      for (int cycle = fill_cycles; cycle < fill_cycles + pattern_cycles; cycle++) begin
        if (length < 0 && known(fill) && out_bit(cycle, chain) === ~fill) length = cycle - fill_cycles;
      end

      mismatches = 0;
      for (int cycle = fill_cycles; cycle < fill_cycles + pattern_cycles; cycle++) begin
        if (out_bit(cycle, chain) !== (in_bit(cycle - expected_length[chain], chain) ^ expected_inverts[chain])) begin
          mismatches++;
        end
      end

      passed = length == expected_length[chain] && fill === expected_inverts[chain] && unknown == 0 && mismatches == 0;
      if (!passed) failures++;
      $display("SCAN chain %0d length %0d expected %0d polarity %s expected %s unknown %0d mismatches %0d %s",
               chain, length, expected_length[chain],
               !known(fill) ? "unknown" : (fill ? "inverted" : "unchanged"),
               expected_inverts[chain] ? "inverted" : "unchanged", unknown, mismatches, passed ? "PASS" : "FAIL");
    end
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
