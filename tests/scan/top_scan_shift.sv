// Scan shift through every chain of the placed top, slices included
`timescale 1ns/1ps

module top_scan_shift;
  import sf_pkg::*;

  localparam real CLOCK_NS = 10.0;
  localparam real SETTLE_NS = 1.0;
  localparam int PATTERN_BITS = 64;
  localparam int SLICE_CHAINS = SLICES * SLICE_SCAN_CHAINS;
  localparam int FABRIC_CHAIN = SCAN_CHAINS - 1;

  logic                   clk = 1'b0;
  logic                   fabric_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Both clocks run at the shift period, the fabric clock a quarter period behind clk.
  always #(CLOCK_NS / 2) clk = !clk;

  initial begin
    #(CLOCK_NS / 4);
    forever #(CLOCK_NS / 2) fabric_clk = !fabric_clk;
  end

  // Shift mode: test_mode bypasses the reset synchronizers, and both resets are held released.
  snoop_filter dut (
    .clk(clk),
    .rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),

    .core0_req_valid(1'b0),
    .core0_req_ready(),
    .core0_req_data('0),
    .core0_snp_valid(),
    .core0_snp_ready(1'b1),
    .core0_snp_data(),

    .core1_req_valid(1'b0),
    .core1_req_ready(),
    .core1_req_data('0),
    .core1_snp_valid(),
    .core1_snp_ready(1'b1),
    .core1_snp_data(),

    .core2_req_valid(1'b0),
    .core2_req_ready(),
    .core2_req_data('0),
    .core2_snp_valid(),
    .core2_snp_ready(1'b1),
    .core2_snp_data(),

    .core3_req_valid(1'b0),
    .core3_req_ready(),
    .core3_req_data('0),
    .core3_snp_valid(),
    .core3_snp_ready(1'b1),
    .core3_snp_data(),

    .core4_req_valid(1'b0),
    .core4_req_ready(),
    .core4_req_data('0),
    .core4_snp_valid(),
    .core4_snp_ready(1'b1),
    .core4_snp_data(),

    .core5_req_valid(1'b0),
    .core5_req_ready(),
    .core5_req_data('0),
    .core5_snp_valid(),
    .core5_snp_ready(1'b1),
    .core5_snp_data(),

    .core6_req_valid(1'b0),
    .core6_req_ready(),
    .core6_req_data('0),
    .core6_snp_valid(),
    .core6_snp_ready(1'b1),
    .core6_snp_data(),

    .core7_req_valid(1'b0),
    .core7_req_ready(),
    .core7_req_data('0),
    .core7_snp_valid(),
    .core7_snp_ready(1'b1),
    .core7_snp_data(),

    .sys_snp_valid(1'b0),
    .sys_snp_ready(),
    .sys_snp_data('0),

    .result_valid(),
    .result_ready('1),
    .result_data(),

    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata()
  );

  int top_flops;
  int slice_flops;
  int unscanned;
  int longest_possible;
  int errors = 0;
  logic [PATTERN_BITS-1:0] pattern [SCAN_CHAINS];
  logic observed [SCAN_CHAINS][$];
  int length [SCAN_CHAINS];

  // A pattern of its own for every chain, so that two swapped chains fail
  function automatic logic [PATTERN_BITS-1:0] chain_pattern(input int chain);
    logic [31:0] state;
    logic [PATTERN_BITS-1:0] bits;

    state = 32'h9E37_79B9 + 32'(chain) * 32'h0001_0DCD;
    for (int index = 0; index < PATTERN_BITS; index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[index] = state[7];
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  function automatic string clock_name(input int chain);
    return chain == FABRIC_CHAIN ? "fabric_clk" : "clk";
  endfunction

  // Each domain drives its scan inputs just after its own rising edge and samples just before the next,
  // with the other clock's edge in between. A flop of the wrong domain anywhere in a chain then passes a
  // bit on within the same cycle as its neighbour, so the chain looks one flop short and the counts fail.
  task automatic shift(input bit fabric, input int flush_cycles, input int observe_cycles);
    int first = fabric ? FABRIC_CHAIN : 0;
    int last = fabric ? FABRIC_CHAIN : FABRIC_CHAIN - 1;

    for (int cycle = -flush_cycles; cycle < observe_cycles; cycle++) begin
      if (fabric) begin
        @(posedge fabric_clk);
      end else begin
        @(posedge clk);
      end
      #(SETTLE_NS);
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = cycle >= 0 && cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      #(CLOCK_NS - 2 * SETTLE_NS);
      if (cycle >= 0) begin
        for (int chain = first; chain <= last; chain++) begin
          observed[chain].push_back(scan_out[chain]);
        end
      end
    end
  endtask

  // Chain length from the first bit, which is always 1. Every flop drives only QN, so a chain of odd
  // length returns the complement of what goes in, and shows 1 after the zero flush.
  task automatic check_chain(input int chain);
    logic flushed = observed[chain][0];
    logic invert;
    int first_unknown = -1;
    int first_wrong = -1;

    length[chain] = 0;
    for (int sample = 0; sample < observed[chain].size(); sample++) begin
      if (first_unknown < 0 && $isunknown(observed[chain][sample])) begin
        first_unknown = sample;
      end
      if (length[chain] == 0 && observed[chain][sample] !== flushed) begin
        length[chain] = sample;
      end
    end
    if (first_unknown >= 0) begin
      $error("chain %0d: scan_out is unknown from sample %0d after the flush on", chain, first_unknown);
      errors++;
      length[chain] = 0;
      return;
    end
    if (length[chain] == 0 || length[chain] + PATTERN_BITS > observed[chain].size()) begin
      $error("chain %0d: the pattern never arrived within %0d shifts", chain, observed[chain].size());
      errors++;
      length[chain] = 0;
      return;
    end

    invert = length[chain] % 2;
    if (flushed !== invert) begin
      $error("chain %0d: flushed value %b does not fit a chain of %0d flops", chain, flushed, length[chain]);
      errors++;
    end
    for (int index = PATTERN_BITS - 1; index >= 0; index--) begin
      if (observed[chain][length[chain] + index] !== (pattern[chain][index] ^ invert)) begin
        first_wrong = index;
      end
    end
    if (first_wrong >= 0) begin
      $error("chain %0d: bit %0d of the pattern is %b, expected %b", chain, first_wrong,
             observed[chain][length[chain] + first_wrong], pattern[chain][first_wrong] ^ invert);
      errors++;
    end
    $display("chain %0d (%s): %0d flops, pattern %s", chain, clock_name(chain), length[chain],
             invert ? "inverted" : "as sent");
  endtask

  task automatic check_level(input string name, input int first, input int last, input int flops);
    int held = 0;

    for (int chain = first; chain <= last; chain++) begin
      held += length[chain];
    end
    $display("%s: chains %0d to %0d hold %0d flops, its netlist has %0d", name, first, last, held, flops);
    if (held != flops) begin
      $error("%s: chains %0d to %0d hold %0d flops, its netlist has %0d", name, first, last, held, flops);
      errors++;
    end
  endtask

  initial begin
    automatic int total = 0;

    if (!$value$plusargs("top_scan_flops=%d", top_flops) || top_flops <= 0) begin
      $fatal(1, "+top_scan_flops=N (the scan flops of the top's own netlist) is required");
    end
    if (!$value$plusargs("slice_scan_flops=%d", slice_flops) || slice_flops <= 0) begin
      $fatal(1, "+slice_scan_flops=N (the scan flops of the slice netlist) is required");
    end
    if (!$value$plusargs("unscanned_flops=%d", unscanned) || unscanned < 0) begin
      $fatal(1, "+unscanned_flops=N (flops and latches of both netlists outside the chains) is required");
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      pattern[chain] = chain_pattern(chain);
    end

    // Every chain lies within one level, so none is longer than that level's flops. A chain that is
    // longer anyway shows as a pattern that never arrives.
    longest_possible = top_flops > slice_flops ? top_flops : slice_flops;
    fork
      shift(1'b0, longest_possible, longest_possible + PATTERN_BITS + 1);
      shift(1'b1, longest_possible, longest_possible + PATTERN_BITS + 1);
    join

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      check_chain(chain);
      total += length[chain];
    end

    // Flop counts per level
    for (int slice = 0; slice < SLICES; slice++) begin
      check_level($sformatf("slice %0d", slice), slice * SLICE_SCAN_CHAINS,
                  (slice + 1) * SLICE_SCAN_CHAINS - 1, slice_flops);
    end
    check_level("top", SLICE_CHAINS, SCAN_CHAINS - 1, top_flops);
    if (unscanned != 0) begin
      $error("%0d flops or latches of the two netlists are not scan flops", unscanned);
      errors++;
    end
    if (total != top_flops + SLICES * slice_flops) begin
      $error("the chains hold %0d flops, the netlists %0d + %0d x %0d", total, top_flops, SLICES, slice_flops);
      errors++;
    end

    if (errors == 0) begin
      $display("TOP SCAN SHIFT PASS: %0d flops on %0d chains", total, SCAN_CHAINS);
    end else begin
      $display("TOP SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
