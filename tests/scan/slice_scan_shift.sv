// Scan shift through every chain of the placed slice
`timescale 1ns/1ps

module slice_scan_shift;
  import sf_pkg::*;

  localparam real CLOCK_NS = 10.0;
  localparam int PATTERN_BITS = 64;
  localparam int CHAINS = SLICE_SCAN_CHAINS;

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(CLOCK_NS / 2) clk = !clk;

  filter_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_valid(1'b0),
    .lk_ready(),
    .lk_data('0),
    .up_valid(1'b0),
    .up_ready(),
    .up_data('0),
    .rs_valid(),
    .rs_ready(1'b0),
    .rs_data(),
    .credit_valid()
  );

  int scan_flops;
  int errors = 0;
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] observed [$];

  // One pattern per chain, so that swapped chains show
  function automatic logic [PATTERN_BITS-1:0] make_pattern(input int chain);
    logic [15:0] lfsr;
    logic [PATTERN_BITS-1:0] bits;

    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int index = 0; index < PATTERN_BITS; index++) begin
      bits[index] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  initial begin
    automatic int total = 0;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $fatal(1, "+scan_flops=N (the netlist's scan flop count) is required");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = make_pattern(chain);
    end

    // Flush with zeros: no chain is longer than all the flops together
    repeat (scan_flops) @(negedge clk);

    // Pattern in, bit 0 first, then zeros until the longest possible chain has emptied. The bit
    // driven before edge t is seen after edge t + length - 1, so sample t + length holds it.
    for (int cycle = 0; cycle <= scan_flops + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      observed.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Every flop drives only QN, so a chain of odd length returns the complement.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic flushed = observed[0][chain];
      automatic int first_unknown = -1;
      automatic int length = 0;
      automatic int first_wrong = -1;
      automatic logic invert;

      for (int cycle = 0; cycle < observed.size(); cycle++) begin
        if (first_unknown < 0 && $isunknown(observed[cycle][chain])) begin
          first_unknown = cycle;
        end
        if (length == 0 && observed[cycle][chain] !== flushed) begin
          length = cycle;
        end
      end
      if (first_unknown >= 0) begin
        $error("chain %0d: scan_out is unknown from shift %0d on", chain, first_unknown);
        errors++;
        continue;
      end
      if (length == 0 || length + PATTERN_BITS > observed.size()) begin
        $error("chain %0d: the pattern never arrived", chain);
        errors++;
        continue;
      end

      invert = length % 2;
      if (flushed !== invert) begin
        $error("chain %0d: flushed value %b does not fit a chain of %0d flops", chain, flushed, length);
        errors++;
      end
      for (int index = PATTERN_BITS - 1; index >= 0; index--) begin
        if (observed[length + index][chain] !== (pattern[chain][index] ^ invert)) begin
          first_wrong = index;
        end
      end
      if (first_wrong >= 0) begin
        $error("chain %0d: bit %0d of the pattern is %b, expected %b", chain, first_wrong,
               observed[length + first_wrong][chain], pattern[chain][first_wrong] ^ invert);
        errors++;
      end
      $display("chain %0d: %0d flops, pattern %s", chain, length, invert ? "inverted" : "as sent");
      total += length;
    end

    // Together the chains must hold every scan flop of the netlist.
    if (total != scan_flops) begin
      $error("the chains hold %0d flops, the netlist %0d", total, scan_flops);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d flops on %0d chains", total, CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
