// Four-state reset check of the slice
`timescale 1ns/1ps

module slice_xcheck;
  import sf_pkg::*;

  localparam real CLOCK_NS = 0.8888;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         lk_ready;
  logic                         up_ready;
  logic                         rs_valid;
  logic [RS_W-1:0]              rs_data;
  logic                         credit_valid;

  always #(CLOCK_NS / 2) clk = !clk;

  // Every input but the clock and reset is held at a known value.
  filter_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .lk_valid(1'b0),
    .lk_ready(lk_ready),
    .lk_data('0),
    .up_valid(1'b0),
    .up_ready(up_ready),
    .up_data('0),
    .rs_valid(rs_valid),
    .rs_ready(1'b1),
    .rs_data(rs_data),
    .credit_valid(credit_valid)
  );

  int unknowns = 0;
  bit ready_seen = 0;

  task automatic check(input string name, input logic [31:0] value, input int width, input int cycle);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        if (width == 1) begin
          $error("cycle %0d: %s is %b", cycle, name, value[bit_index]);
        end else begin
          $error("cycle %0d: %s[%0d] is %b", cycle, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  // The check starts in the last cycle of reset and samples between edges.
  initial begin
    repeat (RESET_CYCLES - 1) @(posedge clk);
    for (int cycle = 0; cycle <= WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle == 0) begin
        rst_n <= 1'b1;
      end
      @(negedge clk);
      check("lk_ready", 32'(lk_ready), 1, cycle);
      check("up_ready", 32'(up_ready), 1, cycle);
      check("rs_valid", 32'(rs_valid), 1, cycle);
      check("credit_valid", 32'(credit_valid), 1, cycle);
      check("scan_out", 32'(scan_out), SLICE_SCAN_CHAINS, cycle);
      if (lk_ready === 1'b1 && up_ready === 1'b1) begin
        ready_seen = 1;
      end
    end

    // The sweep must also end, or the check has watched a slice that never left reset.
    if (!ready_seen) begin
      $error("lk_ready and up_ready never rose within %0d cycles of reset", WATCH_CYCLES);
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
