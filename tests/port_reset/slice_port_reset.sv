// Slice ports at the edges that sample rst_n low
//
// We offer a lookup and an update around each reset and check at the rising edge itself, after the inputs
// driven at the falling edge have settled, that neither ready is 1 while rst_n is low. The edge before each
// reset takes both transfers, so a ready that falls one edge late is caught.
`timescale 1ns/1ps

module slice_port_reset;
  import sf_pkg::*;

  localparam real CLOCK_NS = 0.8888;
  localparam int SWEEP_LIMIT = 200;
  localparam int LEAD_CYCLES = 3;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         lk_valid = 1'b0;
  logic                         lk_ready;
  lookup_t                      lk_data = '0;
  logic                         up_valid = 1'b0;
  logic                         up_ready;
  update_t                      up_data = '0;
  logic                         rs_valid;
  logic [RS_W-1:0]              rs_data;
  logic                         credit_valid;

  always #(CLOCK_NS / 2) clk = !clk;

  filter_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .rs_valid(rs_valid),
    .rs_ready(1'b1),
    .rs_data(rs_data),
    .credit_valid(credit_valid)
  );

  // Edge checks
  int low_edges = 0;         // edges that sample rst_n low with both transfers offered
  int taken_at_low = 0;      // transfers that a ready of 1 would take at such an edge
  int live_before = 0;       // resets whose previous edge took both transfers
  int unknown_readies = 0;   // readies unknown at an edge while a transfer is offered
  bit previous_both_taken = 1'b0;
  bit previous_rst_n = 1'b1;
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (lk_valid && $isunknown(lk_ready) || up_valid && $isunknown(up_ready)) begin
      unknown_readies++;
      $display("PORT RESET: edge %0d: a ready is unknown (lk %b/%b up %b/%b)", edge_count, lk_valid, lk_ready,
               up_valid, up_ready);
    end
    if (rst_n === 1'b0) begin
      if (lk_valid && up_valid) begin
        low_edges++;
      end
      if (lk_valid && lk_ready === 1'b1 || up_valid && up_ready === 1'b1) begin
        taken_at_low++;
        $display("PORT RESET: edge %0d: lk %b/%b up %b/%b at an edge that samples rst_n low", edge_count, lk_valid,
                 lk_ready, up_valid, up_ready);
      end
      if (previous_rst_n && previous_both_taken) begin
        live_before++;
      end
    end
    previous_both_taken = lk_valid && lk_ready === 1'b1 && up_valid && up_ready === 1'b1;
    previous_rst_n = rst_n;
  end

  // One system snoop and one SNOOP_ACK in every cycle of the window. The snoops of a window stay within the
  // system credits, and every line is fresh, so nothing waits.
  int serial = 0;

  function automatic void offer();
    serial++;
    lk_valid = 1'b1;
    lk_data = '0;
    lk_data.source = SOURCE_SYSTEM;
    lk_data.id = 8'(serial);
    lk_data.op = LK_SNOOP_SHARED;
    lk_data.line = line_t'(serial * 4099);
    up_valid = 1'b1;
    up_data = '0;
    up_data.core = 3'(serial);
    up_data.op = UP_SNOOP_ACK;
    up_data.line = line_t'(serial * 4099 + 17);
  endfunction

  function automatic void idle();
    lk_valid = 1'b0;
    up_valid = 1'b0;
  endfunction

  task automatic wait_ready(output bit ok);
    ok = 1'b0;
    for (int cycle = 0; cycle < SWEEP_LIMIT; cycle++) begin
      @(negedge clk);
      if (lk_ready === 1'b1 && up_ready === 1'b1) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  int resets = 0;
  int failures = 0;

  initial begin
    bit ok;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_ready(ok);
    if (!ok) begin
      $display("PORT RESET: the ports never became ready after the first reset");
      failures++;
    end

    // Resets of one to six edges, each entered twice with the ports live
    for (int length = 1; length <= 6 && failures == 0; length++) begin
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        // The lead: transfers taken in the cycles before the reset
        for (int cycle = 0; cycle < LEAD_CYCLES; cycle++) begin
          offer();
          @(negedge clk);
        end
        // rst_n low for this many edges, with both ports offered at each
        rst_n = 1'b0;
        resets++;
        for (int cycle = 0; cycle < length; cycle++) begin
          offer();
          @(negedge clk);
        end
        rst_n = 1'b1;
        idle();
        wait_ready(ok);
        if (!ok) begin
          $display("PORT RESET: the ports never became ready after reset %0d", resets);
          failures++;
          break;
        end
        repeat (12) @(negedge clk);
      end
    end

    // Every reset must have met live ports and offered transfers, or the check saw nothing.
    if (live_before != resets) begin
      $display("PORT RESET: only %0d of %0d resets followed an edge that took both transfers", live_before,
               resets);
      failures++;
    end
    if (low_edges < resets) begin
      $display("PORT RESET: transfers offered at only %0d edges with rst_n low", low_edges);
      failures++;
    end
    $display("PORT RESET: %0d resets, %0d edges with rst_n low and both ports offered, %0d transfers at them",
             resets, low_edges, taken_at_low);
    if (failures == 0 && taken_at_low == 0 && unknown_readies == 0) begin
      $display("PORT RESET PASS");
    end else begin
      $display("PORT RESET FAIL");
    end
    $finish;
  end

endmodule
