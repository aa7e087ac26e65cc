// Four-state reset check of the top, slices included
`timescale 1ns/1ps

module top_xcheck;
  import sf_pkg::*;

  localparam real CLOCK_NS = 0.8888;
  localparam real FABRIC_CLOCK_NS = 2.0;
  localparam int RESET_FABRIC_CYCLES = 8;
  localparam int WATCH_CYCLES = 300;

  logic                   clk = 1'b0;
  logic                   fabric_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [CORES-1:0]       req_ready;
  logic [CORES-1:0]       snp_valid;
  logic                   sys_snp_ready;
  logic [SLICES-1:0]      result_valid;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  always #(CLOCK_NS / 2) clk = !clk;
  always #(FABRIC_CLOCK_NS / 2) fabric_clk = !fabric_clk;

  // Every input but the clocks and resets is held at a known value.
  snoop_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),

    .core0_req_valid(1'b0),
    .core0_req_ready(req_ready[0]),
    .core0_req_data('0),
    .core0_snp_valid(snp_valid[0]),
    .core0_snp_ready(1'b1),
    .core0_snp_data(),

    .core1_req_valid(1'b0),
    .core1_req_ready(req_ready[1]),
    .core1_req_data('0),
    .core1_snp_valid(snp_valid[1]),
    .core1_snp_ready(1'b1),
    .core1_snp_data(),

    .core2_req_valid(1'b0),
    .core2_req_ready(req_ready[2]),
    .core2_req_data('0),
    .core2_snp_valid(snp_valid[2]),
    .core2_snp_ready(1'b1),
    .core2_snp_data(),

    .core3_req_valid(1'b0),
    .core3_req_ready(req_ready[3]),
    .core3_req_data('0),
    .core3_snp_valid(snp_valid[3]),
    .core3_snp_ready(1'b1),
    .core3_snp_data(),

    .core4_req_valid(1'b0),
    .core4_req_ready(req_ready[4]),
    .core4_req_data('0),
    .core4_snp_valid(snp_valid[4]),
    .core4_snp_ready(1'b1),
    .core4_snp_data(),

    .core5_req_valid(1'b0),
    .core5_req_ready(req_ready[5]),
    .core5_req_data('0),
    .core5_snp_valid(snp_valid[5]),
    .core5_snp_ready(1'b1),
    .core5_snp_data(),

    .core6_req_valid(1'b0),
    .core6_req_ready(req_ready[6]),
    .core6_req_data('0),
    .core6_snp_valid(snp_valid[6]),
    .core6_snp_ready(1'b1),
    .core6_snp_data(),

    .core7_req_valid(1'b0),
    .core7_req_ready(req_ready[7]),
    .core7_req_data('0),
    .core7_snp_valid(snp_valid[7]),
    .core7_snp_ready(1'b1),
    .core7_snp_data(),

    .sys_snp_valid(1'b0),
    .sys_snp_ready(sys_snp_ready),
    .sys_snp_data('0),

    .result_valid(result_valid),
    .result_ready('1),
    .result_data(),

    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata()
  );

  int unknowns = 0;
  bit watching = 0;
  bit core_ready_seen = 0;
  bit fabric_ready_seen = 0;

  task automatic check(input string name, input logic [31:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        if (width == 1) begin
          $error("%s is %b", name, value[bit_index]);
        end else begin
          $error("%s[%0d] is %b", name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  // Core domain, sampled between its edges
  always @(negedge clk) begin
    if (watching) begin
      check("coreN_req_ready", 32'(req_ready), CORES);
      check("coreN_snp_valid", 32'(snp_valid), CORES);
      check("sys_snp_ready", 32'(sys_snp_ready), 1);
      check("result_valid", 32'(result_valid), SLICES);
      check("scan_out", 32'(scan_out), SCAN_CHAINS);
      if (&req_ready && sys_snp_ready) begin
        core_ready_seen = 1;
      end
    end
  end

  // Fabric domain
  always @(negedge fabric_clk) begin
    if (watching) begin
      check("ahb_hreadyout", 32'(ahb_hreadyout), 1);
      check("ahb_hresp", 32'(ahb_hresp), 1);
      if (ahb_hreadyout === 1'b1) begin
        fabric_ready_seen = 1;
      end
    end
  end

  // Both resets are held for the same time and released together. The check starts in the last
  // fabric cycle of reset, when both synchronizers and their crossings have acted.
  initial begin
    repeat (RESET_FABRIC_CYCLES - 1) @(posedge fabric_clk);
    watching = 1;
    @(posedge fabric_clk);
    rst_n <= 1'b1;
    fabric_rst_n <= 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);

    // The ports must also open, or the check has watched a design that never left reset.
    if (!core_ready_seen) begin
      $error("the core and system ports never became ready within %0d cycles of reset", WATCH_CYCLES);
      unknowns++;
    end
    if (!fabric_ready_seen) begin
      $error("ahb_hreadyout never rose after reset");
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control bits", unknowns);
    end
    $finish;
  end

endmodule
