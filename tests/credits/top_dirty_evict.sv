// Dirty EVICT against the pending credits, at the ports of snoop_filter
//
// A dirty EVICT is sent only while a pending credit is left beside the one that the lookup at the head of
// the port's lookup queue may need for the same slice (Danburite-SF snoop filter, section Core credits).
// Otherwise it stays in the port's skid: coreN_req_ready stays 0, and the core's ERROR.CREDIT_WAIT bit is
// set. A core that keeps its credit contract never meets that case, so each case below breaks the contract
// on purpose, one core per case, and checks the outcome at the ports:
//
//   core  credits left for the slice   lookup queue              dirty EVICT to that slice
//   0     0                            empty                     held
//   1     1                            head for the same slice   held
//   2     1                            head for another slice    sent
//   2     0                            head for another slice    held
//   3     2                            head for the same slice   sent
//   4     1                            empty                     sent
//
// A held EVICT is seen as req_ready at 0 for HOLD_CYCLES cycles while the bench offers the next request.
// A sent one is seen as req_ready at 1 again and the next request accepted within SEND_CYCLES. ERROR is
// read after each case and must show exactly the cores that have waited for a credit so far, and the
// result port must return exactly one result for each READ that had a credit. The bench also counts, from
// inside the core ports, the cycles in which each case's EVICT met its credit condition, so that a case
// whose timing no longer reaches its condition fails instead of passing without testing it.
`timescale 1ns / 1ps

module top_dirty_evict;
  import sf_pkg::*;

  localparam real CLOCK_NS = 0.8888;
  localparam real FABRIC_NS = 2.0;
  localparam int HOLD_CYCLES = 64;
  localparam int SEND_CYCLES = 8;
  localparam int SETTLE_CYCLES = 24;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CLOCK_NS / 2.0) clk = !clk;

  initial begin
    #0.377;
    forever #(FABRIC_NS / 2.0) fabric_clk = !fabric_clk;
  end

  logic [CORES-1:0] req_valid = '0;
  logic [CORES-1:0] req_ready;
  logic [REQ_W-1:0] req_data [CORES];
  logic [CORES-1:0] snp_valid;
  logic [SNP_W-1:0] snp_data [CORES];
  logic sys_ready;
  logic [SLICES-1:0] result_valid;
  logic [SLICES*LANE_W-1:0] result_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int core = 0; core < CORES; core++) begin
      req_data[core] = '0;
    end
  end

  snoop_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .core0_req_valid(req_valid[0]), .core0_req_ready(req_ready[0]), .core0_req_data(req_data[0]),
    .core0_snp_valid(snp_valid[0]), .core0_snp_ready(1'b1), .core0_snp_data(snp_data[0]),
    .core1_req_valid(req_valid[1]), .core1_req_ready(req_ready[1]), .core1_req_data(req_data[1]),
    .core1_snp_valid(snp_valid[1]), .core1_snp_ready(1'b1), .core1_snp_data(snp_data[1]),
    .core2_req_valid(req_valid[2]), .core2_req_ready(req_ready[2]), .core2_req_data(req_data[2]),
    .core2_snp_valid(snp_valid[2]), .core2_snp_ready(1'b1), .core2_snp_data(snp_data[2]),
    .core3_req_valid(req_valid[3]), .core3_req_ready(req_ready[3]), .core3_req_data(req_data[3]),
    .core3_snp_valid(snp_valid[3]), .core3_snp_ready(1'b1), .core3_snp_data(snp_data[3]),
    .core4_req_valid(req_valid[4]), .core4_req_ready(req_ready[4]), .core4_req_data(req_data[4]),
    .core4_snp_valid(snp_valid[4]), .core4_snp_ready(1'b1), .core4_snp_data(snp_data[4]),
    .core5_req_valid(req_valid[5]), .core5_req_ready(req_ready[5]), .core5_req_data(req_data[5]),
    .core5_snp_valid(snp_valid[5]), .core5_snp_ready(1'b1), .core5_snp_data(snp_data[5]),
    .core6_req_valid(req_valid[6]), .core6_req_ready(req_ready[6]), .core6_req_data(req_data[6]),
    .core6_snp_valid(snp_valid[6]), .core6_snp_ready(1'b1), .core6_snp_data(snp_data[6]),
    .core7_req_valid(req_valid[7]), .core7_req_ready(req_ready[7]), .core7_req_data(req_data[7]),
    .core7_snp_valid(snp_valid[7]), .core7_snp_ready(1'b1), .core7_snp_data(snp_data[7]),
    .sys_snp_valid(1'b0),
    .sys_snp_ready(sys_ready),
    .sys_snp_data('0),
    .result_valid(result_valid),
    .result_ready('1),
    .result_data(result_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // Failures
  int error_count = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish();
    end
  end

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  task automatic finish();
    if (error_count == 0) begin
      $display("DIRTY EVICT PASS");
    end else begin
      $display("DIRTY EVICT FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Requests
  function automatic logic [REQ_W-1:0] read_request(line_t line, logic [2:0] ident);
    logic [REQ_W-1:0] word;
    word = '0;
    word[REQ_OP_LSB +: 3] = REQ_READ;
    word[REQ_LINE_LSB +: LINE_W] = line;
    word[REQ_ID_LSB +: 3] = ident;
    return word;
  endfunction

  function automatic logic [REQ_W-1:0] evict_request(line_t line, logic dirty);
    logic [REQ_W-1:0] word;
    word = '0;
    word[REQ_OP_LSB +: 3] = REQ_EVICT;
    word[REQ_LINE_LSB +: LINE_W] = line;
    word[REQ_DIRTY_BIT] = dirty;
    return word;
  endfunction

  // A line of a core in a slice: {core tag, number, set, slice}
  function automatic line_t core_line(int core, int number, int slice);
    return {8'(8'hD0 + core), 22'(number + 1), 6'(number), 2'(slice)};
  endfunction

  // Offer one request from the falling edge and wait for the rising edge that takes it. The next call
  // offers its request at the following falling edge, so calls in a row keep req_valid high.
  task automatic send(int core, logic [REQ_W-1:0] request, string name);
    int waited;
    @(negedge clk);
    req_valid[core] = 1'b1;
    req_data[core] = request;
    waited = 0;
    while (req_ready[core] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("core %0d: %s never accepted", core, name));
        finish();
      end
    end
    @(posedge clk);
  endtask

  task automatic idle(int core);
    @(negedge clk);
    req_valid[core] = 1'b0;
  endtask

  // After a dirty EVICT: offer the next request and see whether the port holds the EVICT or sent it
  task automatic expect_held(int core, string name);
    @(negedge clk);
    req_valid[core] = 1'b1;
    req_data[core] = evict_request(core_line(core, 60, 3), 1'b0);
    for (int index = 0; index < HOLD_CYCLES; index++) begin
      if (req_ready[core] !== 1'b0) begin
        fail($sformatf("%s: the EVICT was sent, req_ready %b %0d cycles after it", name, req_ready[core],
                       index + 1));
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic expect_sent(int core, string name);
    bit taken;
    @(negedge clk);
    req_valid[core] = 1'b1;
    req_data[core] = evict_request(core_line(core, 61, 3), 1'b0);
    taken = 1'b0;
    for (int index = 0; index < SEND_CYCLES; index++) begin
      if (req_ready[core] === 1'b1) begin
        taken = 1'b1;
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    if (!taken) begin
      fail($sformatf("%s: the EVICT was held, the next request not accepted in %0d cycles", name,
                     SEND_CYCLES));
    end
    idle(core);
  endtask

  // Results: one for each READ with a credit, none for any other
  int results [CORES][8];
  int expected_results [CORES][8];

  initial begin
    for (int core = 0; core < CORES; core++) begin
      for (int ident = 0; ident < 8; ident++) begin
        results[core][ident] = 0;
        expected_results[core][ident] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (result_valid[slice] === 1'b1) begin
          lane_t lane;
          lane = result_data[slice * LANE_W +: LANE_W];
          if (lane.source < 4'(CORES)) begin
            results[lane.source][lane.id[2:0]]++;
          end else begin
            fail($sformatf("result with source %0d", lane.source));
          end
        end
      end
    end
  end

  task automatic check_results();
    for (int core = 0; core < CORES; core++) begin
      for (int ident = 0; ident < 8; ident++) begin
        if (results[core][ident] != expected_results[core][ident]) begin
          fail($sformatf("core %0d id %0d: %0d results, expected %0d", core, ident, results[core][ident],
                         expected_results[core][ident]));
        end
      end
    end
  endtask

  // AHB-Lite: one transfer at a time, inputs driven at falling edges and outputs read there too, which
  // the rising edge that follows samples unchanged
  task automatic ahb(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                     output logic error);
    int waited;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 16) begin
        fail("AHB transfer not completed");
        finish();
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  logic [7:0] credit_wait_expected = '0;

  task automatic check_error(string after);
    logic [31:0] data;
    logic error;
    ahb(1'b0, REG_ERROR, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("ERROR read answered ERROR after %s", after));
    end else if (data[7:0] !== credit_wait_expected) begin
      fail($sformatf("ERROR.CREDIT_WAIT %b after %s, expected %b", data[7:0], after, credit_wait_expected));
    end
  endtask

  // Credit conditions met by each case's EVICT, counted inside the core ports
  int condition_cycles [6];

  initial begin
    for (int index = 0; index < 6; index++) begin
      condition_cycles[index] = 0;
    end
  end

`define DIRTY_EVICT_PROBE(CORE_INDEX, CASE_INDEX, PENDING, EMPTY, SAME) \
  always @(posedge clk) begin \
    if (rst_n && dut.cores[CORE_INDEX].port.incoming_valid \
        && dut.cores[CORE_INDEX].port.takes_credit \
        && dut.cores[CORE_INDEX].port.incoming_slice == 2'd0 \
        && dut.cores[CORE_INDEX].port.pending_now[2'd0] == PENDING \
        && dut.cores[CORE_INDEX].port.queue_empty == EMPTY \
        && (EMPTY || (dut.cores[CORE_INDEX].port.head_slice == 2'd0) == SAME)) begin \
      condition_cycles[CASE_INDEX]++; \
    end \
  end

  `DIRTY_EVICT_PROBE(0, 0, 0, 1'b1, 1'b0)
  `DIRTY_EVICT_PROBE(1, 1, 1, 1'b0, 1'b1)
  `DIRTY_EVICT_PROBE(2, 2, 1, 1'b0, 1'b0)
  `DIRTY_EVICT_PROBE(2, 3, 0, 1'b0, 1'b0)
  `DIRTY_EVICT_PROBE(3, 4, 2, 1'b0, 1'b1)
  `DIRTY_EVICT_PROBE(4, 5, 1, 1'b1, 1'b0)

  string case_name [6] = '{"core 0: no credit, queue empty", "core 1: one credit, head for the same slice",
                           "core 2: one credit, head for another slice", "core 2: no credit, head for another slice",
                           "core 3: two credits, head for the same slice", "core 4: one credit, queue empty"};

  // Sequence
  initial begin
    logic [31:0] data;
    logic error;

    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #0.31;
    fabric_rst_n = 1'b1;
    #0.53;
    rst_n = 1'b1;
    while (!(req_ready === '1 && sys_ready === 1'b1)) begin
      @(posedge clk);
    end
    ahb(1'b1, REG_CONTROL, 32'd1, data, error);
    do begin
      ahb(1'b0, REG_STATUS, '0, data, error);
    end while (error || !data[1]);
    check_error("reset");

    // Core 0: five READs take every credit of slice 0, then a dirty EVICT with the queue empty
    for (int ident = 0; ident < PENDING_PER_CORE; ident++) begin
      send(0, read_request(core_line(0, ident, 0), 3'(ident)), "READ");
      expected_results[0][ident] = 1;
    end
    idle(0);
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_error("core 0's five READs");
    send(0, evict_request(core_line(0, 40, 0), 1'b1), "dirty EVICT");
    expect_held(0, case_name[0]);
    credit_wait_expected[0] = 1'b1;
    check_error(case_name[0]);

    // Core 1: three READs, then two READs and a dirty EVICT in a row. The fourth READ is sent at once, the
    // fifth waits in the queue for the crossbar's buffer, and the EVICT arrives with one credit left and
    // the fifth READ at the head.
    for (int ident = 0; ident < 3; ident++) begin
      send(1, read_request(core_line(1, ident, 0), 3'(ident)), "READ");
      expected_results[1][ident] = 1;
    end
    idle(1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    send(1, read_request(core_line(1, 3, 0), 3'd3), "READ");
    send(1, read_request(core_line(1, 4, 0), 3'd4), "READ");
    expected_results[1][3] = 1;
    expected_results[1][4] = 1;
    send(1, evict_request(core_line(1, 40, 0), 1'b1), "dirty EVICT");
    expect_held(1, case_name[1]);
    credit_wait_expected[1] = 1'b1;
    check_error(case_name[1]);

    // Core 2: four dirty EVICTs leave one credit of slice 0, five READs take every credit of slice 1, and a
    // sixth READ of slice 1 waits at the head of the queue. A dirty EVICT to slice 0 is then sent, and a
    // second one is held.
    for (int number = 0; number < PENDING_PER_CORE - 1; number++) begin
      send(2, evict_request(core_line(2, 40 + number, 0), 1'b1), "dirty EVICT");
    end
    for (int ident = 0; ident < PENDING_PER_CORE; ident++) begin
      send(2, read_request(core_line(2, ident, 1), 3'(ident)), "READ");
      expected_results[2][ident] = 1;
    end
    idle(2);
    repeat (SETTLE_CYCLES) @(posedge clk);
    send(2, read_request(core_line(2, 5, 1), 3'd5), "READ");
    idle(2);
    repeat (SETTLE_CYCLES) @(posedge clk);
    credit_wait_expected[2] = 1'b1;
    check_error("core 2's sixth READ of slice 1");
    send(2, evict_request(core_line(2, 50, 0), 1'b1), "dirty EVICT");
    expect_sent(2, case_name[2]);
    repeat (SETTLE_CYCLES) @(posedge clk);
    send(2, evict_request(core_line(2, 51, 0), 1'b1), "dirty EVICT");
    expect_held(2, case_name[3]);
    check_error(case_name[3]);

    // Core 3: two READs, then two READs and a dirty EVICT in a row. The third READ is sent at once, the
    // fourth waits in the queue for the crossbar's buffer, and the EVICT arrives with two credits left
    // and the fourth READ at the head.
    for (int ident = 0; ident < 2; ident++) begin
      send(3, read_request(core_line(3, ident, 0), 3'(ident)), "READ");
      expected_results[3][ident] = 1;
    end
    idle(3);
    repeat (SETTLE_CYCLES) @(posedge clk);
    send(3, read_request(core_line(3, 2, 0), 3'd2), "READ");
    send(3, read_request(core_line(3, 3, 0), 3'd3), "READ");
    expected_results[3][2] = 1;
    expected_results[3][3] = 1;
    send(3, evict_request(core_line(3, 40, 0), 1'b1), "dirty EVICT");
    expect_sent(3, case_name[4]);
    check_error(case_name[4]);

    // Core 4: four READs, then a dirty EVICT with the queue empty and one credit left
    for (int ident = 0; ident < PENDING_PER_CORE - 1; ident++) begin
      send(4, read_request(core_line(4, ident, 0), 3'(ident)), "READ");
      expected_results[4][ident] = 1;
    end
    idle(4);
    repeat (SETTLE_CYCLES) @(posedge clk);
    send(4, evict_request(core_line(4, 40, 0), 1'b1), "dirty EVICT");
    expect_sent(4, case_name[5]);
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_error(case_name[5]);

    check_results();
    for (int index = 0; index < 6; index++) begin
      $display("case %0d, %s: condition met in %0d cycles", index, case_name[index], condition_cycles[index]);
      if (condition_cycles[index] == 0) begin
        fail($sformatf("the EVICT of case %0d never met its condition", index));
      end
    end
    finish();
  end

endmodule
