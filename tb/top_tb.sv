// Self-checking testbench of the snoop_filter top
`timescale 1ns / 1ps

module top_tb;

  import sf_pkg::*;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.8888;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int LOOKUP_AGE_LIMIT = 4000;
  localparam int SNOOP_LATENCY_LIMIT = 12;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_LOOKUPS = 12'h010;
  localparam logic [11:0] REG_UPDATES = 12'h020;
  localparam logic [31:0] ID_VALUE = {16'h0001, 4'(CORES), 4'(SLICES), 8'(PENDING_PER_CORE)};

  // Clocks and resets
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an odd phase so that its edges wander against the core clock.
  initial begin
    #0.377;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports
  logic [CORES-1:0] req_valid = '0;
  logic [CORES-1:0] req_ready;
  logic [REQ_W-1:0] req_data [CORES];
  logic [CORES-1:0] snp_valid;
  logic [CORES-1:0] snp_ready = '0;
  logic [SNP_W-1:0] snp_data [CORES];
  logic sys_valid = 1'b0;
  logic sys_ready;
  logic [SYS_W-1:0] sys_data = '0;
  logic [SLICES-1:0] result_valid;
  logic [SLICES-1:0] result_ready = '0;
  logic [SLICES*LANE_W-1:0] result_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic hready_hold_low = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // A single slave, so HREADY is its own HREADYOUT unless the bench holds it low.
  assign ahb_hready = ahb_hreadyout & ~hready_hold_low;

  snoop_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core0_req_valid(req_valid[0]), .core0_req_ready(req_ready[0]), .core0_req_data(req_data[0]),
    .core0_snp_valid(snp_valid[0]), .core0_snp_ready(snp_ready[0]), .core0_snp_data(snp_data[0]),
    .core1_req_valid(req_valid[1]), .core1_req_ready(req_ready[1]), .core1_req_data(req_data[1]),
    .core1_snp_valid(snp_valid[1]), .core1_snp_ready(snp_ready[1]), .core1_snp_data(snp_data[1]),
    .core2_req_valid(req_valid[2]), .core2_req_ready(req_ready[2]), .core2_req_data(req_data[2]),
    .core2_snp_valid(snp_valid[2]), .core2_snp_ready(snp_ready[2]), .core2_snp_data(snp_data[2]),
    .core3_req_valid(req_valid[3]), .core3_req_ready(req_ready[3]), .core3_req_data(req_data[3]),
    .core3_snp_valid(snp_valid[3]), .core3_snp_ready(snp_ready[3]), .core3_snp_data(snp_data[3]),
    .core4_req_valid(req_valid[4]), .core4_req_ready(req_ready[4]), .core4_req_data(req_data[4]),
    .core4_snp_valid(snp_valid[4]), .core4_snp_ready(snp_ready[4]), .core4_snp_data(snp_data[4]),
    .core5_req_valid(req_valid[5]), .core5_req_ready(req_ready[5]), .core5_req_data(req_data[5]),
    .core5_snp_valid(snp_valid[5]), .core5_snp_ready(snp_ready[5]), .core5_snp_data(snp_data[5]),
    .core6_req_valid(req_valid[6]), .core6_req_ready(req_ready[6]), .core6_req_data(req_data[6]),
    .core6_snp_valid(snp_valid[6]), .core6_snp_ready(snp_ready[6]), .core6_snp_data(snp_data[6]),
    .core7_req_valid(req_valid[7]), .core7_req_ready(req_ready[7]), .core7_req_data(req_data[7]),
    .core7_snp_valid(snp_valid[7]), .core7_snp_ready(snp_ready[7]), .core7_snp_data(snp_data[7]),
    .sys_snp_valid(sys_valid),
    .sys_snp_ready(sys_ready),
    .sys_snp_data(sys_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // Failure reporting
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    if (error_count >= 5) begin
      return;
    end
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    error_count++;
    if (error_count >= 5) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  // Random numbers, xorshift so that a seed gives the same run on every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Field functions
  function automatic logic [REQ_W-1:0] make_request(logic [2:0] op, line_t line, logic [2:0] ident_or_way,
                                                    logic [1:0] state, logic dirty);
    logic [REQ_W-1:0] word;
    word = '0;
    word[2:0] = op;
    word[40:3] = line;
    word[43:41] = {1'b0, ident_or_way[1:0]};
    if (op == REQ_READ || op == REQ_READ_UNIQUE) begin
      word[43:41] = ident_or_way;
    end
    if (op == REQ_EVICT) begin
      word[43] = dirty;
    end
    if (op == REQ_FILL || op == REQ_SNOOP_ACK) begin
      word[44:43] = state;
    end
    return word;
  endfunction

  function automatic logic [SYS_W-1:0] make_system(logic invalidate, logic [7:0] tag, line_t line);
    logic [SYS_W-1:0] word;
    word = '0;
    word[0] = invalidate;
    word[8:1] = tag;
    word[46:9] = line;
    return word;
  endfunction

  function automatic int slice_of(line_t line);
    return int'(line[1:0]);
  endfunction

  // Duplicate-tag copies as the bench expects them. Each core's updates to a line form a history, and a
  // result may show any entry from the oldest one not yet known to be applied up to the newest.
  class CopyHistory;
    logic [3:0] values[$];
    int floor;
    function new();
      values.push_back(4'b0000);
      floor = 0;
    endfunction
  endclass

  CopyHistory copies [bit [40:0]];

  function automatic CopyHistory history_of(int core, line_t line);
    bit [40:0] key;
    key = {3'(core), line};
    if (!copies.exists(key)) begin
      copies[key] = new();
    end
    return copies[key];
  endfunction

  function automatic void append_copy(int core, line_t line, logic [1:0] state, logic [1:0] way);
    CopyHistory history;
    history = history_of(core, line);
    if (state == STATE_I) begin
      history.values.push_back(4'b0000);
    end else begin
      history.values.push_back({state, way});
    end
  endfunction

  // Scoreboard state
  bit lookup_open [4096];
  line_t lookup_line [4096];
  logic [1:0] lookup_op [4096];
  longint lookup_cycle [4096];
  int lookup_own_floor [4096];
  int open_lookups = 0;
  bit [7:0] fill_wait [bit [37:0]];
  int evict_index [bit [40:0]];
  logic [SNP_W-1:0] snoop_expected [CORES][SLICES][$];
  longint snoop_expected_cycle [CORES][SLICES][$];
  logic [SNP_W-1:0] snoop_observed [CORES][SLICES][$];
  logic [7:0] system_order [SLICES][$];
  longint lookups_seen [SLICES];
  longint updates_seen [SLICES];
  logic [15:0] error_expected = '0;
  int broadcast_expected = 1;
  longint total_lanes = 0;
  longint total_snoops = 0;
  longint total_requests = 0;
  longint total_acks = 0;
  longint snoop_stall_cycles = 0;
  int lanes_in_window = 0;
  int window_lanes_by_source [9];
  int window_lanes_by_slice [SLICES];
  int window_idle_offers = 0;
  int window_stalled_offers = 0;
  int window_system_idle = 0;
  int window_system_stalled = 0;
  int window_stalled_by_core [CORES];
  int window_stalled_by_slice [SLICES];
  int window_system_stalled_by_slice [SLICES];
  int window_lane_gaps [SLICES];
  int window_accepted_by_op [8];
  int window_stalled_by_op [8];
  int window_system_accepted = 0;
  bit counting_lanes = 1'b0;

  // Per core and slice, the ids of accepted lookups, checked against the lanes where no lookup can wait
  bit order_checks = 1'b0;
  logic [2:0] order_ids [CORES][SLICES][$];

  // System priority on one lane
  localparam int PRIORITY_SLACK = 16;
  int priority_lane = -1;
  int system_run = 0;
  int system_run_waited = 0;
  longint system_run_start = 0;
  int longest_system_run = 0;
  int priority_system_lanes = 0;
  int priority_core_lanes = 0;
  int system_accepted_count [SLICES];
  longint system_ready_high_cycle = 0;
  int system_ready_low_cycles = 0;

  // Directed-case collection
  logic [LANE_W-1:0] step_lanes [SLICES][$];
  logic [SNP_W-1:0] step_snoops [CORES][$];

  // Latency of isolated core requests
  bit latency_armed = 1'b0;
  bit latency_running = 1'b0;
  longint latency_start = 0;
  int latency_worst = 0;
  int latency_samples = 0;

  // Core models
  typedef struct packed {
    logic valid;
    logic [1:0] state;
    line_t line;
  } cache_way_t;

  cache_way_t cache [CORES][256][4];
  bit way_reserved [CORES][256][4];
  int entries [CORES][SLICES];
  bit id_busy [CORES][8];
  line_t id_line [CORES][8];
  logic [1:0] id_way [CORES][8];
  bit id_unique [CORES][8];
  bit core_line_busy [bit [40:0]];
  logic [REQ_W-1:0] ack_queue [CORES][$];
  logic [REQ_W-1:0] script_queue [CORES][$];
  logic [REQ_W-1:0] later_queue [CORES][$];
  longint later_time [CORES][$];
  logic [SYS_W-1:0] system_script [$];
  bit system_tag_busy [256];
  line_t filled_lines [$];
  bit line_lock [bit [37:0]];
  int line_counter [CORES];

  // Traffic knobs
  bit core_traffic [CORES];
  bit system_traffic = 1'b0;
  int traffic_kind = 0;
  int lookup_percent = 100;
  int unique_percent = 30;
  int evict_percent = 10;
  int dirty_percent = 50;
  int invalidate_percent = 30;
  int fill_delay_max = 0;
  int done_delay_max = 20;
  bit auto_ack = 1'b1;
  bit auto_fill = 1'b1;
  bit hold_fills [CORES];
  int result_ready_percent = 100;
  int snoop_ready_percent = 100;
  bit snoop_stall_on_acks = 1'b0;
  bit result_hold = 1'b0;
  bit [SLICES-1:0] lane_hold = '0;
  bit hold_acks [CORES];
  int focus_slice = 0;
  bit system_all_slices = 1'b0;
  line_t pool [$];

  // Handshake state. A reset withdraws every offer unless the run keeps them to probe the ports.
  bit keep_offers_in_reset = 1'b0;
  longint request_taken_cycle [CORES];
  longint system_taken_cycle = 0;
  bit offer_valid [CORES];
  bit offer_is_ack [CORES];
  bit system_offer_valid = 1'b0;
  bit lane_stalled [SLICES];
  logic [LANE_W-1:0] lane_held [SLICES];
  bit snoop_stalled [CORES];
  logic [SNP_W-1:0] snoop_held [CORES];

  // Core-domain reset tracking
  longint reset_low_cycles = 0;
  longint reset_high_cycles = 0;
  bit sweep_done = 1'b0;
  longint sweep_done_cycle = 0;
  bit checks_on = 1'b0;
  bit core_down_definite;
  bit core_up_definite;

  assign core_down_definite = (!rst_n && reset_low_cycles >= 12) || (rst_n && !sweep_done && reset_high_cycles < 56);
  assign core_up_definite = rst_n && sweep_done && (cycle - sweep_done_cycle >= 16);

  function automatic void clear_core_state();
    copies.delete();
    fill_wait.delete();
    evict_index.delete();
    core_line_busy.delete();
    line_lock.delete();
    filled_lines.delete();
    system_script.delete();
    open_lookups = 0;
    for (int index = 0; index < 4096; index++) begin
      lookup_open[index] = 1'b0;
    end
    for (int index = 0; index < 256; index++) begin
      system_tag_busy[index] = 1'b0;
    end
    for (int core = 0; core < CORES; core++) begin
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 4; way++) begin
          cache[core][set][way] = '0;
          way_reserved[core][set][way] = 1'b0;
        end
      end
      for (int index = 0; index < SLICES; index++) begin
        entries[core][index] = 0;
        order_ids[core][index].delete();
        snoop_expected[core][index].delete();
        snoop_expected_cycle[core][index].delete();
        snoop_observed[core][index].delete();
      end
      for (int ident = 0; ident < 8; ident++) begin
        id_busy[core][ident] = 1'b0;
      end
      ack_queue[core].delete();
      script_queue[core].delete();
      later_queue[core].delete();
      later_time[core].delete();
      step_snoops[core].delete();
      offer_valid[core] = 1'b0;
      snoop_stalled[core] = 1'b0;
    end
    for (int index = 0; index < SLICES; index++) begin
      lookups_seen[index] = 0;
      updates_seen[index] = 0;
      lane_stalled[index] = 1'b0;
      system_accepted_count[index] = 0;
      step_lanes[index].delete();
      system_order[index].delete();
    end
    system_offer_valid = 1'b0;
    error_expected = '0;
    latency_armed = 1'b0;
    latency_running = 1'b0;
  endfunction

  // Request accepted at a core port
  function automatic void request_accepted(int core, logic [REQ_W-1:0] request);
    logic [2:0] op;
    line_t line;
    int index;
    CopyHistory history;
    op = request[2:0];
    line = request[40:3];
    total_requests++;
    if (counting_lanes) begin
      window_accepted_by_op[op]++;
    end
    if (op == REQ_SNOOP_ACK) begin
      total_acks++;
    end
    if (op == REQ_NONE || op == REQ_RESERVED) begin
      error_expected[8 + core] = 1'b1;
      return;
    end
    if (op == REQ_READ || op == REQ_READ_UNIQUE) begin
      index = core * 256 + int'(request[43:41]);
      if (lookup_open[index]) begin
        fail($sformatf("bench reused core %0d id %0d", core, request[43:41]));
      end
      history = history_of(core, line);
      lookup_open[index] = 1'b1;
      lookup_line[index] = line;
      lookup_op[index] = (op == REQ_READ) ? LK_READ : LK_READ_UNIQUE;
      lookup_cycle[index] = cycle;
      lookup_own_floor[index] = history.values.size() - 1;
      open_lookups++;
      if (order_checks) begin
        order_ids[core][slice_of(line)].push_back(request[43:41]);
      end
      if (latency_armed) begin
        latency_armed = 1'b0;
        latency_running = 1'b1;
        latency_start = cycle;
      end
      return;
    end
    updates_seen[slice_of(line)]++;
    if (op == REQ_FILL) begin
      append_copy(core, line, request[44:43], request[42:41]);
      history = history_of(core, line);
      if (fill_wait.exists(line) && fill_wait[line][core]) begin
        fill_wait[line][core] = 1'b0;
        history.floor = history.values.size() - 1;
      end
    end else if (op == REQ_EVICT) begin
      append_copy(core, line, STATE_I, request[42:41]);
      if (request[43]) begin
        evict_index[{3'(core), line}] = history_of(core, line).values.size() - 1;
      end
    end else if (op == REQ_EVICT_DONE) begin
      evict_index.delete({3'(core), line});
    end else begin
      append_copy(core, line, request[44:43], request[42:41]);
    end
  endfunction

  function automatic void system_accepted(logic [SYS_W-1:0] request);
    int index;
    index = 8 * 256 + int'(request[8:1]);
    if (lookup_open[index]) begin
      fail($sformatf("bench reused system tag %0d", request[8:1]));
    end
    lookup_open[index] = 1'b1;
    lookup_line[index] = request[46:9];
    lookup_op[index] = request[0] ? LK_SNOOP_INVALIDATE : LK_SNOOP_SHARED;
    lookup_cycle[index] = cycle;
    lookup_own_floor[index] = 0;
    open_lookups++;
    system_order[slice_of(request[46:9])].push_back(request[8:1]);
    system_accepted_count[slice_of(request[46:9])]++;
    if (counting_lanes) begin
      window_system_accepted++;
    end
  endfunction

  // Result lane accepted
  function automatic void lane_accepted(int slice_index, logic [LANE_W-1:0] word);
    lane_t lane;
    int index;
    line_t line;
    int source;
    logic invalidate;
    logic [SNP_W-1:0] snoop;
    CopyHistory history;
    int low;
    int chosen;
    bit other_holder;

    lane = lane_t'(word);
    source = int'(lane.source);
    total_lanes++;
    step_lanes[slice_index].push_back(word);
    if (counting_lanes) begin
      lanes_in_window++;
      window_lanes_by_slice[slice_index]++;
      if (int'(lane.source) <= 8) begin
        window_lanes_by_source[lane.source]++;
      end
    end
    if (source > 8 || (source < 8 && lane.id[7:3] != 5'd0)) begin
      fail($sformatf("lane %0d has source %0d id %0h", slice_index, source, lane.id));
      return;
    end
    index = source * 256 + int'(lane.id);
    if (!lookup_open[index]) begin
      fail($sformatf("lane %0d: result for source %0d id %0h with no lookup outstanding", slice_index, source,
                     lane.id));
      return;
    end
    line = lookup_line[index];
    lookup_open[index] = 1'b0;
    open_lookups--;
    lookups_seen[slice_index]++;
    priority_watch(slice_index, source);

    if (slice_of(line) != slice_index) begin
      fail($sformatf("line %h came out of lane %0d", line, slice_index));
    end
    if (order_checks && source < 8 && order_ids[source][slice_index].size() > 0) begin
      if (order_ids[source][slice_index][0] != lane.id[2:0]) begin
        fail($sformatf("lane %0d: core %0d id %0d came before id %0d, which the core sent first", slice_index,
                       source, lane.id[2:0], order_ids[source][slice_index][0]));
      end
      void'(order_ids[source][slice_index].pop_front());
    end
    if (lane.op != lookup_op[index]) begin
      fail($sformatf("lane %0d source %0d: op %0d, expected %0d", slice_index, source, lane.op, lookup_op[index]));
    end
    if (lane.reserved != 1'b0) begin
      fail($sformatf("lane %0d: reserved bit set", slice_index));
    end
    if (broadcast_expected != 2 && lane.broadcast != 1'(broadcast_expected)) begin
      fail($sformatf("lane %0d source %0d: broadcast %0b, expected %0d", slice_index, source, lane.broadcast,
                     broadcast_expected));
    end
    if (fill_wait.exists(line) && fill_wait[line] != 8'd0) begin
      fail($sformatf("line %h: source %0d compared while cores %b had a FILL entry", line, source, fill_wait[line]));
    end

    // Per-core state against the copy histories
    for (int core = 0; core < CORES; core++) begin
      history = history_of(core, line);
      low = history.floor;
      if (core == source && lookup_own_floor[index] > low) begin
        low = lookup_own_floor[index];
      end
      chosen = -1;
      for (int position = low; position < history.values.size(); position++) begin
        if (history.values[position] == {lane.cores[core].state, lane.cores[core].way}) begin
          chosen = position;
          break;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("line %h source %0d: core %0d shows state %0d way %0d, expected %s", line, source, core,
                       lane.cores[core].state, lane.cores[core].way, describe_history(history, low)));
        continue;
      end
      history.floor = chosen;
      if (evict_index.exists({3'(core), line})) begin
        if (core == source) begin
          fail($sformatf("line %h: core %0d lookup passed its own EVICT entry", line, core));
        end else if (chosen >= evict_index[{3'(core), line}]) begin
          fail($sformatf("line %h: source %0d compared past core %0d EVICT entry", line, source, core));
        end
      end
    end

    // Filtered snoops
    invalidate = (lane.op == LK_READ_UNIQUE || lane.op == LK_SNOOP_INVALIDATE);
    other_holder = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      if (core == source) begin
        continue;
      end
      if (lane.cores[core].state != STATE_I) begin
        other_holder = 1'b1;
      end
      if (lane.broadcast || (lane.cores[core].state != STATE_I && (invalidate || lane.cores[core].state != STATE_S))) begin
        snoop = {line, lane.cores[core].state, lane.cores[core].way, lane.broadcast, invalidate};
        snoop_expected[core][slice_index].push_back(snoop);
        snoop_expected_cycle[core][slice_index].push_back(cycle);
        match_snoops(core, slice_index);
      end
    end

    // Requester side
    if (source == 8) begin
      if (system_order[slice_index].size() == 0 || system_order[slice_index][0] != lane.id) begin
        fail($sformatf("lane %0d: system snoop tag %0h out of order", slice_index, lane.id));
      end else begin
        void'(system_order[slice_index].pop_front());
      end
      system_tag_busy[lane.id] = 1'b0;
      line_lock.delete(line);
    end else begin
      if (!fill_wait.exists(line)) begin
        fill_wait[line] = 8'd0;
      end
      fill_wait[line][source] = 1'b1;
      core_result(source, int'(lane.id[2:0]), lane.op == LK_READ_UNIQUE || other_holder == 1'b0);
    end
  endfunction

  // A run of system results on the watched lane, counted while a core lookup to that slice has been open long
  // enough to be at the slice's arbiter. No waits happen in the cases that use it, so the lane shows the
  // arbiter's order.
  function automatic longint oldest_core_lookup(int slice_index);
    longint oldest;
    oldest = -1;
    for (int index = 0; index < CORES * 256; index++) begin
      if (lookup_open[index] && slice_of(lookup_line[index]) == slice_index &&
          (oldest < 0 || lookup_cycle[index] < oldest)) begin
        oldest = lookup_cycle[index];
      end
    end
    return oldest;
  endfunction

  function automatic void priority_watch(int slice_index, int source);
    longint oldest;
    if (slice_index != priority_lane) begin
      return;
    end
    if (source != 8) begin
      priority_core_lanes++;
      if (system_run_waited > CORES) begin
        fail($sformatf("lane %0d: %0d system results in a row from cycle %0d while a core lookup waited",
                       slice_index, system_run_waited, system_run_start));
      end
      system_run = 0;
      system_run_waited = 0;
      return;
    end
    priority_system_lanes++;
    if (system_run == 0) begin
      system_run_start = cycle;
    end
    system_run++;
    oldest = oldest_core_lookup(slice_index);
    if (oldest >= 0 && oldest <= system_run_start - PRIORITY_SLACK) begin
      system_run_waited = system_run;
      if (system_run > longest_system_run) begin
        longest_system_run = system_run;
      end
    end
  endfunction

  function automatic string describe_history(CopyHistory history, int low);
    string text;
    text = "";
    for (int position = low; position < history.values.size(); position++) begin
      text = {text, $sformatf(" %0d/%0d", history.values[position][3:2], history.values[position][1:0])};
    end
    return text;
  endfunction

  function automatic void match_snoops(int core, int slice_index);
    while (snoop_expected[core][slice_index].size() > 0 && snoop_observed[core][slice_index].size() > 0) begin
      if (snoop_expected[core][slice_index][0] !== snoop_observed[core][slice_index][0]) begin
        fail($sformatf("core %0d snoop from slice %0d: got %h, expected %h", core, slice_index,
                       snoop_observed[core][slice_index][0], snoop_expected[core][slice_index][0]));
      end
      void'(snoop_expected[core][slice_index].pop_front());
      void'(snoop_expected_cycle[core][slice_index].pop_front());
      void'(snoop_observed[core][slice_index].pop_front());
    end
  endfunction

  // Filtered snoop accepted by a core
  function automatic void snoop_accepted(int core, logic [SNP_W-1:0] word);
    snoop_t snoop;
    int slice_index;
    int set;
    snoop = snoop_t'(word);
    slice_index = slice_of(snoop.line);
    total_snoops++;
    snoop_observed[core][slice_index].push_back(word);
    step_snoops[core].push_back(word);
    match_snoops(core, slice_index);
    if (snoop_observed[core][slice_index].size() > 64) begin
      fail($sformatf("core %0d: snoops from slice %0d with no result behind them", core, slice_index));
    end

    // The core answers from its cache
    if (!auto_ack) begin
      return;
    end
    set = int'(snoop.line[7:0]);
    for (int way = 0; way < 4; way++) begin
      if (cache[core][set][way].valid && cache[core][set][way].line == snoop.line) begin
        if (snoop.invalidate) begin
          cache[core][set][way].valid = 1'b0;
          ack_queue[core].push_back(make_request(REQ_SNOOP_ACK, snoop.line, 3'(way), STATE_I, 1'b0));
        end else if (cache[core][set][way].state == STATE_EM) begin
          cache[core][set][way].state = STATE_S;
          ack_queue[core].push_back(make_request(REQ_SNOOP_ACK, snoop.line, 3'(way), STATE_S, 1'b0));
        end
      end
    end
  endfunction

  // The core received the result of its own lookup, so the fill can follow
  function automatic void core_result(int core, int ident, bit exclusive);
    line_t line;
    logic [1:0] grant;
    if (!id_busy[core][ident]) begin
      return;
    end
    if (!auto_fill) begin
      id_busy[core][ident] = 1'b0;
      return;
    end
    line = id_line[core][ident];
    grant = (exclusive || id_unique[core][ident]) ? STATE_EM : STATE_S;
    later_queue[core].push_back(make_request(REQ_FILL, line, {1'b0, id_way[core][ident]}, grant, 1'b0));
    later_time[core].push_back(cycle + longint'(random_below(fill_delay_max + 1)));
  endfunction

  // Bookkeeping when a core commits to sending a request
  function automatic void core_commit(int core, logic [REQ_W-1:0] request);
    logic [2:0] op;
    line_t line;
    int set;
    int way;
    op = request[2:0];
    line = request[40:3];
    set = int'(line[7:0]);
    way = int'(request[42:41]);
    case (op)
      REQ_READ, REQ_READ_UNIQUE: begin
        entries[core][slice_of(line)]++;
        check_entries(core, line, request);
      end
      REQ_FILL: begin
        if (cache[core][set][way].valid && cache[core][set][way].line != line) begin
          fail($sformatf("bench: core %0d filled line %h over line %h without an EVICT", core, line,
                         cache[core][set][way].line));
        end
        entries[core][slice_of(line)]--;
        for (int ident = 0; ident < 8; ident++) begin
          if (id_busy[core][ident] && id_line[core][ident] == line) begin
            id_busy[core][ident] = 1'b0;
          end
        end
        cache[core][set][way] = {1'b1, request[44:43], line};
        way_reserved[core][set][way] = 1'b0;
        core_line_busy.delete({3'(core), line});
        line_lock.delete(line);
        if (traffic_kind == 0) begin
          filled_lines.push_back(line);
        end
      end
      REQ_EVICT: begin
        if (request[43]) begin
          entries[core][slice_of(line)]++;
          check_entries(core, line, request);
        end
      end
      REQ_EVICT_DONE: begin
        entries[core][slice_of(line)]--;
      end
      default: begin
      end
    endcase
  endfunction

  // The bench keeps the credit contract except where a run breaks it on purpose
  bit contract_breaks_allowed = 1'b0;

  function automatic void check_entries(int core, line_t line, logic [REQ_W-1:0] request);
    if (!contract_breaks_allowed && entries[core][slice_of(line)] > PENDING_PER_CORE) begin
      fail($sformatf("bench: core %0d has %0d entries on slice %0d after %h", core, entries[core][slice_of(line)],
                     slice_of(line), request));
    end
  endfunction

  // Next line for a core's own traffic
  function automatic line_t next_line(int core);
    line_t line;
    int count;
    if (traffic_kind == 0) begin
      count = line_counter[core];
      line_counter[core]++;
      line = {8'(core + 1), 22'(count / 256), 8'(count % 256)};
      return line;
    end
    if (traffic_kind == 2) begin
      count = line_counter[core];
      line_counter[core]++;
      return {8'(core + 1), 22'(count / 64), 6'(count % 64), 2'(focus_slice)};
    end
    return pool[random_below(pool.size())];
  endfunction

  // The line that next_line gave is tried again next time. Without this, a core short of ids would skip
  // lines, its sets would fill unevenly, and evictions would start long before its cache is full.
  function automatic void keep_line(int core);
    if (traffic_kind == 0 || traffic_kind == 2) begin
      line_counter[core]--;
    end
  endfunction

  // A core chooses its next request when it has nothing else to send
  function automatic bit core_generate(int core, output logic [REQ_W-1:0] request);
    line_t line;
    int set;
    int held_way;
    int free_way;
    int victim;
    int ident;
    int slice_index;
    bit unique_request;

    line = next_line(core);
    set = int'(line[7:0]);
    slice_index = slice_of(line);
    if (core_line_busy.exists({3'(core), line}) || (traffic_kind == 0 && line_lock.exists(line))) begin
      return 1'b0;
    end
    held_way = -1;
    free_way = -1;
    victim = -1;
    for (int way = 0; way < 4; way++) begin
      if (cache[core][set][way].valid && cache[core][set][way].line == line) begin
        held_way = way;
      end
      if (!cache[core][set][way].valid && !way_reserved[core][set][way] && free_way < 0) begin
        free_way = way;
      end
    end
    ident = -1;
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (!id_busy[core][candidate] && ident < 0) begin
        ident = candidate;
      end
    end

    // Held line: upgrade or evict
    if (held_way >= 0) begin
      if (way_reserved[core][set][held_way]) begin
        return 1'b0;
      end
      if (cache[core][set][held_way].state == STATE_S && chance(unique_percent) && ident >= 0 &&
          entries[core][slice_index] < PENDING_PER_CORE) begin
        way_reserved[core][set][held_way] = 1'b1;
        request = make_request(REQ_READ_UNIQUE, line, 3'(ident), STATE_I, 1'b0);
        take_id(core, ident, line, held_way, 1'b1);
        return 1'b1;
      end
      if (chance(evict_percent)) begin
        return core_evict(core, set, held_way, request);
      end
      return 1'b0;
    end

    // Miss: make room first, so that the miss counts as one entry
    if (free_way < 0) begin
      for (int way = 0; way < 4; way++) begin
        if (cache[core][set][way].valid && !way_reserved[core][set][way] && victim < 0) begin
          victim = way;
        end
      end
      if (victim < 0) begin
        return 1'b0;
      end
      keep_line(core);
      return core_evict(core, set, victim, request);
    end
    if (ident < 0) begin
      keep_line(core);
      return 1'b0;
    end
    if (entries[core][slice_index] >= PENDING_PER_CORE) begin
      return 1'b0;
    end
    way_reserved[core][set][free_way] = 1'b1;
    unique_request = chance(unique_percent);
    request = make_request(unique_request ? REQ_READ_UNIQUE : REQ_READ, line, 3'(ident), STATE_I, 1'b0);
    take_id(core, ident, line, free_way, unique_request);
    if (traffic_kind == 0) begin
      line_lock[line] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic void take_id(int core, int ident, line_t line, int way, bit unique_request);
    id_busy[core][ident] = 1'b1;
    id_line[core][ident] = line;
    id_way[core][ident] = 2'(way);
    id_unique[core][ident] = unique_request;
    core_line_busy[{3'(core), line}] = 1'b1;
  endfunction

  function automatic bit core_evict(int core, int set, int way, output logic [REQ_W-1:0] request);
    line_t line;
    bit dirty;
    line = cache[core][set][way].line;
    dirty = cache[core][set][way].state == STATE_EM && chance(dirty_percent);
    if (dirty && entries[core][slice_of(line)] >= PENDING_PER_CORE) begin
      dirty = 1'b0;
    end
    cache[core][set][way].valid = 1'b0;
    request = make_request(REQ_EVICT, line, 3'(way), STATE_I, dirty);
    if (dirty) begin
      later_queue[core].push_back(make_request(REQ_EVICT_DONE, line, 3'(way), STATE_I, 1'b0));
      later_time[core].push_back(cycle + 2 + longint'(random_below(done_delay_max + 1)));
    end
    return 1'b1;
  endfunction

  // System port traffic
  function automatic bit system_generate(output logic [SYS_W-1:0] request);
    int tag;
    line_t line;
    tag = -1;
    for (int attempt = 0; attempt < 4 && tag < 0; attempt++) begin
      tag = random_below(256);
      if (system_tag_busy[tag]) begin
        tag = -1;
      end
    end
    if (tag < 0) begin
      return 1'b0;
    end
    if (traffic_kind == 0) begin
      line = {8'hE0, 22'(random_word()), 8'(random_word())};
      if (filled_lines.size() > 0 && chance(30)) begin
        if (line_lock.exists(filled_lines[0])) begin
          filled_lines.push_back(filled_lines.pop_front());
        end else begin
          line = filled_lines.pop_front();
        end
      end
      line_lock[line] = 1'b1;
    end else if (traffic_kind == 2) begin
      line = {8'hE0, 22'(random_word()), 6'(random_word()), 2'(focus_slice)};
      if (system_all_slices) begin
        line[1:0] = 2'(random_word());
      end
    end else begin
      line = pool[random_below(pool.size())];
    end
    system_tag_busy[tag] = 1'b1;
    request = make_system(chance(invalidate_percent), 8'(tag), line);
    return 1'b1;
  endfunction

  function automatic bit system_tag_free(logic [7:0] tag);
    return !system_tag_busy[tag];
  endfunction

  // Per-cycle engine: handshakes, checks and the next drive
  logic [REQ_W-1:0] next_request;
  logic [SYS_W-1:0] next_system;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
      reset_high_cycles <= 0;
      sweep_done <= 1'b0;
    end else begin
      reset_low_cycles <= 0;
      reset_high_cycles <= reset_high_cycles + 1;
      if (!sweep_done && (req_ready != '0 || sys_ready)) begin
        sweep_done <= 1'b1;
        sweep_done_cycle <= cycle;
        if (checks_on && reset_high_cycles < 64) begin
          fail($sformatf("ports ready %0d cycles after the core reset, before the sweep can end", reset_high_cycles));
        end
      end
    end
    if (checks_on) begin
      engine_checks();
    end
    engine_drive();
  end

  function automatic void engine_checks();
    bit in_reset;
    in_reset = (!rst_n && reset_low_cycles >= 4) || (rst_n && !sweep_done && req_ready == '0 && !sys_ready);

    // Nothing moves while the core domain is in reset or sweeping. The first ready ends the sweep, and the
    // sweep tracking above fails it when it comes too early.
    if (in_reset) begin
      if (!rst_n && (req_ready != '0 || sys_ready !== 1'b0)) begin
        fail($sformatf("ready during core reset: cores %b system %b", req_ready, sys_ready));
      end
      if (result_valid != '0 || snp_valid != '0) begin
        fail($sformatf("valid during core reset or sweep: results %b snoops %b", result_valid, snp_valid));
      end
      return;
    end
    if (!rst_n) begin
      return;
    end

    // Known values on control outputs
    if ($isunknown(req_ready) || $isunknown(sys_ready) || $isunknown(result_valid) || $isunknown(snp_valid)) begin
      fail("unknown value on a ready or valid output");
    end

    if (sys_ready) begin
      system_ready_high_cycle = cycle;
    end else begin
      system_ready_low_cycles++;
    end

    if (counting_lanes) begin
      count_offers();
    end

    // Handshakes
    for (int core = 0; core < CORES; core++) begin
      if (req_valid[core] && req_ready[core]) begin
        request_accepted(core, req_data[core]);
        offer_valid[core] = 1'b0;
        request_taken_cycle[core] = cycle;
      end
    end
    if (sys_valid && sys_ready) begin
      system_accepted(sys_data);
      system_offer_valid = 1'b0;
      system_taken_cycle = cycle;
    end
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      if (lane_stalled[slice_index] && (!result_valid[slice_index] ||
          result_data[LANE_W*slice_index+:LANE_W] !== lane_held[slice_index])) begin
        fail($sformatf("lane %0d dropped or changed a result before it was accepted", slice_index));
      end
      if (result_valid[slice_index] && $isunknown(result_data[LANE_W*slice_index+:LANE_W])) begin
        fail($sformatf("lane %0d valid with unknown bits", slice_index));
      end
      if (result_valid[slice_index] && result_ready[slice_index]) begin
        lane_accepted(slice_index, result_data[LANE_W*slice_index+:LANE_W]);
      end
      lane_stalled[slice_index] = result_valid[slice_index] && !result_ready[slice_index];
      lane_held[slice_index] = result_data[LANE_W*slice_index+:LANE_W];
    end
    for (int core = 0; core < CORES; core++) begin
      if (snoop_stalled[core] && (!snp_valid[core] || snp_data[core] !== snoop_held[core])) begin
        fail($sformatf("core %0d snoop dropped or changed before it was accepted", core));
      end
      if (snp_valid[core] && $isunknown(snp_data[core])) begin
        fail($sformatf("core %0d snoop valid with unknown bits", core));
      end
      if (snp_valid[core] && latency_running) begin
        latency_running = 1'b0;
        latency_samples++;
        if (int'(cycle - latency_start) > latency_worst) begin
          latency_worst = int'(cycle - latency_start);
        end
        if (cycle - latency_start > SNOOP_LATENCY_LIMIT) begin
          fail($sformatf("snoop %0d cycles after an isolated core request", cycle - latency_start));
        end
      end
      if (snp_valid[core] && snp_ready[core]) begin
        snoop_accepted(core, snp_data[core]);
      end
      snoop_stalled[core] = snp_valid[core] && !snp_ready[core];
      if (snoop_stalled[core]) begin
        snoop_stall_cycles++;
      end
      snoop_held[core] = snp_data[core];
    end

    // Ages
    if (cycle % 256 == 0) begin
      check_ages();
    end
  endfunction

  // Measured window: offers as the pins show them, and lane cycles without a result although the lane was
  // ready, each of which is a lookup that the slice did not get
  function automatic void count_offers();
    for (int core = 0; core < CORES; core++) begin
      if (!req_valid[core]) begin
        window_idle_offers++;
      end else if (!req_ready[core]) begin
        window_stalled_offers++;
        window_stalled_by_core[core]++;
        window_stalled_by_slice[slice_of(req_data[core][40:3])]++;
        window_stalled_by_op[req_data[core][2:0]]++;
      end
    end
    if (!sys_valid) begin
      window_system_idle++;
    end else if (!sys_ready) begin
      window_system_stalled++;
      window_system_stalled_by_slice[slice_of(sys_data[46:9])]++;
    end
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      if (!result_valid[slice_index] && result_ready[slice_index]) begin
        window_lane_gaps[slice_index]++;
      end
    end
  endfunction

  function automatic string decimal_list(int values[]);
    string text;
    text = "";
    foreach (values[index]) begin
      text = {text, $sformatf(" %0d", values[index])};
    end
    return text;
  endfunction

  function automatic void check_ages();
    for (int index = 0; index < 4096; index++) begin
      if (lookup_open[index] && cycle - lookup_cycle[index] > LOOKUP_AGE_LIMIT) begin
        if (error_count == 0) begin
          report_open();
        end
        fail($sformatf("lookup of source %0d id %0h (line %h) has no result after %0d cycles", index / 256,
                       index % 256, lookup_line[index], cycle - lookup_cycle[index]));
        lookup_open[index] = 1'b0;
      end
    end
    for (int core = 0; core < CORES; core++) begin
      for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
        if (snoop_expected_cycle[core][slice_index].size() > 0 &&
            cycle - snoop_expected_cycle[core][slice_index][0] > LOOKUP_AGE_LIMIT) begin
          fail($sformatf("core %0d never received snoop %h", core, snoop_expected[core][slice_index][0]));
          void'(snoop_expected[core][slice_index].pop_front());
          void'(snoop_expected_cycle[core][slice_index].pop_front());
        end
      end
    end
  endfunction

  function automatic void engine_drive();
    bit found;
    bit ack_waiting;

    // Core requests
    for (int core = 0; core < CORES; core++) begin
      if (!rst_n && !keep_offers_in_reset) begin
        offer_valid[core] = 1'b0;
      end else if (!offer_valid[core]) begin
        found = 1'b0;
        if (ack_queue[core].size() > 0 && !hold_acks[core]) begin
          next_request = ack_queue[core].pop_front();
          found = 1'b1;
        end else if (script_queue[core].size() > 0) begin
          next_request = script_queue[core].pop_front();
          found = 1'b1;
        end else if (!hold_fills[core]) begin
          for (int position = 0; position < later_queue[core].size() && !found; position++) begin
            if (later_time[core][position] <= cycle) begin
              next_request = later_queue[core][position];
              later_queue[core].delete(position);
              later_time[core].delete(position);
              found = 1'b1;
            end
          end
        end
        if (!found && core_traffic[core] && chance(lookup_percent)) begin
          found = core_generate(core, next_request);
        end
        if (found) begin
          core_commit(core, next_request);
          offer_valid[core] = 1'b1;
          offer_is_ack[core] = next_request[2:0] == REQ_SNOOP_ACK;
          req_data[core] <= next_request;
        end
      end
      req_valid[core] <= offer_valid[core];
    end

    // System snoops
    if (!rst_n && !keep_offers_in_reset) begin
      system_offer_valid = 1'b0;
    end else if (!system_offer_valid) begin
      found = 1'b0;
      if (system_script.size() > 0 && system_tag_free(system_script[0][8:1])) begin
        next_system = system_script.pop_front();
        system_tag_busy[next_system[8:1]] = 1'b1;
        found = 1'b1;
      end else if (system_traffic) begin
        found = system_generate(next_system);
      end
      if (found) begin
        system_offer_valid = 1'b1;
        sys_data <= next_system;
      end
    end
    sys_valid <= system_offer_valid;

    // Output readiness
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      result_ready[slice_index] <= !result_hold && !lane_hold[slice_index] && chance(result_ready_percent);
    end
    for (int core = 0; core < CORES; core++) begin
      ack_waiting = snoop_stall_on_acks && (ack_queue[core].size() > 0 || (offer_valid[core] && offer_is_ack[core]));
      snp_ready[core] <= !ack_waiting && chance(snoop_ready_percent);
    end
  endfunction

  // Quiet: nothing outstanding anywhere
  function automatic bit quiet();
    if (open_lookups != 0 || system_offer_valid || system_script.size() != 0) begin
      return 1'b0;
    end
    for (int core = 0; core < CORES; core++) begin
      if (offer_valid[core] || ack_queue[core].size() != 0 || script_queue[core].size() != 0 ||
          (later_queue[core].size() != 0 && !hold_fills[core])) begin
        return 1'b0;
      end
      for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
        if (snoop_expected[core][slice_index].size() != 0 || snoop_observed[core][slice_index].size() != 0) begin
          return 1'b0;
        end
      end
    end
    return result_valid == '0 && snp_valid == '0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit = 20000);
    int quiet_cycles;
    int waited;
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < 24) begin
      @(posedge clk);
      waited++;
      quiet_cycles = quiet() ? quiet_cycles + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d lookups open", limit, open_lookups));
        report_open();
        finish_run();
      end
    end
  endtask

  function automatic void report_open();
    for (int index = 0; index < 4096; index++) begin
      if (lookup_open[index]) begin
        $display("  open lookup: source %0d id %0h line %h since %0d", index / 256, index % 256, lookup_line[index],
                 lookup_cycle[index]);
      end
    end
    for (int core = 0; core < CORES; core++) begin
      $display("  core %0d: offer %0b %h ready %0b acks %0d script %0d later %0d entries %0d %0d %0d %0d snp %0b/%0b",
               core, offer_valid[core], req_data[core], req_ready[core], ack_queue[core].size(),
               script_queue[core].size(), later_queue[core].size(), entries[core][0], entries[core][1],
               entries[core][2], entries[core][3], snp_valid[core], snp_ready[core]);
    end
    $display("  system: offer %0b ready %0b, results valid %b ready %b", system_offer_valid, sys_ready, result_valid,
             result_ready);
  endfunction

  task automatic stop_traffic();
    for (int core = 0; core < CORES; core++) begin
      core_traffic[core] = 1'b0;
    end
    system_traffic = 1'b0;
  endtask

  task automatic start_traffic();
    for (int core = 0; core < CORES; core++) begin
      core_traffic[core] = 1'b1;
    end
    system_traffic = 1'b1;
  endtask

  // Send one scripted request and wait for its handshake
  task automatic send_request(int core, logic [REQ_W-1:0] request);
    script_queue[core].push_back(request);
    wait_until_sent(core);
  endtask

  task automatic wait_until_sent(int core);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("core %0d request never accepted", core));
        finish_run();
      end
    end while (script_queue[core].size() != 0 || offer_valid[core]);
  endtask

  task automatic send_system(logic [SYS_W-1:0] request);
    int waited;
    system_script.push_back(request);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("system snoop never accepted");
        finish_run();
      end
    end while (system_script.size() != 0 || system_offer_valid);
  endtask

  // AHB-Lite master
  logic [31:0] ahb_read_data;
  logic ahb_error;
  bit ahb_phase_data = 1'b0;
  bit ahb_phase_core = 1'b0;
  bit ahb_phase_must_error = 1'b0;
  bit ahb_phase_must_okay = 1'b0;
  bit ahb_phase_fabric = 1'b0;
  bit ahb_error_first = 1'b0;
  int ahb_phase_waits = 0;
  int ahb_accepted = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_last_data;
  logic [31:0] ahb_data_log [$];
  logic ahb_last_error;
  logic ahb_hwrite_data_phase = 1'b0;
  logic [32:0] ahb_responses [$];

  function automatic bit core_register(logic [11:0] address);
    return address >= REG_ERROR && address < 12'h030;
  endfunction

  // The master drives a quarter cycle after the edge, and the monitor samples the bus for it, so that no
  // value depends on the order of processes at an edge.
  task automatic ahb_settle();
    #(FABRIC_PERIOD_NS / 4.0);
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                            bit at_once = 1'b0);
    int accepted;
    int completed;
    if (!at_once) begin
      @(posedge fabric_clk);
      ahb_settle();
    end
    accepted = ahb_accepted;
    completed = ahb_completed;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_wait_accepted(accepted);
    ahb_settle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    ahb_wait_completed(completed);
    ahb_read_data = ahb_last_data;
    ahb_error = ahb_last_error;
  endtask



  task automatic ahb_wait_accepted(int previous);
    int waited;
    waited = 0;
    while (ahb_accepted == previous) begin
      @(ahb_accepted or posedge fabric_clk);
      waited++;
      if (waited > 400) begin
        fail("AHB address phase never accepted");
        finish_run();
      end
    end
  endtask

  task automatic ahb_wait_completed(int previous);
    int waited;
    waited = 0;
    while (ahb_completed == previous) begin
      @(ahb_completed or posedge fabric_clk);
      waited++;
      if (waited > 400) begin
        fail("AHB transfer never completed");
        finish_run();
      end
    end
  endtask

  // Back-to-back transfers from now on, each address phase put on the bus as soon as the one before it is
  // taken, so the first is sampled at the next edge
  task automatic ahb_burst(int count, bit write [4], logic [11:0] address [4], logic [31:0] value [4]);
    int accepted;
    int completed;
    accepted = ahb_accepted;
    completed = ahb_completed;
    ahb_responses.delete();
    for (int index = 0; index < count; index++) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write[index];
      ahb_haddr = address[index];
      ahb_hsize = 3'd2;
      ahb_wait_accepted(accepted + index);
      ahb_settle();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = value[index];
    end
    while (ahb_completed != completed + count) begin
      ahb_wait_completed(ahb_completed);
    end
    if (ahb_responses.size() != count) begin
      fail($sformatf("AHB burst of %0d gave %0d responses", count, ahb_responses.size()));
    end
  endtask

  function automatic void expect_response(int position, bit error, bit check_data, logic [31:0] data,
                                           string name);
    if (position >= ahb_responses.size()) begin
      return;
    end
    if (ahb_responses[position][32] != error) begin
      fail($sformatf("%s answered %s", name, ahb_responses[position][32] ? "ERROR" : "OKAY"));
    end else if (!error && check_data && ahb_responses[position][31:0] !== data) begin
      fail($sformatf("%s read %h, expected %h", name, ahb_responses[position][31:0], data));
    end
  endfunction

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_access(1'b0, address, 32'd0);
    data = ahb_read_data;
    error = ahb_error;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output logic error);
    ahb_access(1'b1, address, data);
    error = ahb_error;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    logic error;
    ahb_read(address, data, error);
    if (error) begin
      fail($sformatf("%s read answered ERROR", name));
    end else if (data !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, data, expected));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string name);
    logic error;
    ahb_write(address, data, error);
    if (error) begin
      fail($sformatf("%s write answered ERROR", name));
    end
  endtask

  // Wait for STATUS to show the given filter state
  task automatic wait_filter_active(bit active);
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ahb_read(REG_STATUS, data, error);
      if (!error && data[1] == active) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed FILTER_ACTIVE %0b", active));
  endtask

  task automatic set_filter(bit enable);
    broadcast_expected = 2;
    write_register(REG_CONTROL, {31'd0, enable}, "CONTROL");
    wait_filter_active(enable);
    broadcast_expected = enable ? 0 : 1;
  endtask

  // AHB protocol monitor, every fabric cycle
  int fabric_reset_cycles = 0;
  int fabric_edges_high = 0;

  // fabric_edges_high is 0 at E1, the first edge that samples fabric_rst_n high, 1 at E2 and so on. The
  // bench moves the pin only near the middle of a fabric cycle, so E1 is never in doubt.
  always @(posedge fabric_clk) begin
    fabric_reset_cycles <= fabric_rst_n ? 0 : fabric_reset_cycles + 1;
    fabric_edges_high <= fabric_rst_n ? fabric_edges_high + 1 : 0;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n || !checks_on) begin
      ahb_phase_data <= 1'b0;
      ahb_error_first <= 1'b0;
      if (checks_on && fabric_reset_cycles >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("HREADYOUT low or HRESP set during the fabric reset");
      end
    end else begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        fail("unknown HREADYOUT or HRESP");
      end
      if (ahb_error_first) begin
        if (!ahb_hreadyout || !ahb_hresp) begin
          fail("ERROR response not completed in its second cycle");
        end
        ahb_error_first <= 1'b0;
        ahb_phase_data <= 1'b0;
        ahb_last_error <= 1'b1;
        ahb_last_data <= ahb_hrdata;
        ahb_responses.push_back({1'b1, ahb_hrdata});
        ahb_completed <= ahb_completed + 1;
      end else if (ahb_phase_data) begin
        if (!ahb_hreadyout && ahb_hresp) begin
          ahb_error_first <= 1'b1;
          if (ahb_phase_must_okay || ahb_phase_fabric) begin
            fail("ERROR response where OKAY was due");
          end
        end else if (ahb_hreadyout) begin
          if (ahb_hresp) begin
            fail("ERROR response without its first cycle");
          end
          if (ahb_phase_must_error) begin
            fail("OKAY from a register in reset or behind the core domain in reset or sweep");
          end
          if (!ahb_hwrite_data_phase && $isunknown(ahb_hrdata)) begin
            fail("unknown read data");
          end
          ahb_phase_data <= 1'b0;
          ahb_last_error <= 1'b0;
          ahb_last_data <= ahb_hrdata;
          ahb_data_log.push_back(ahb_hrdata);
          ahb_responses.push_back({1'b0, ahb_hrdata});
          ahb_completed <= ahb_completed + 1;
        end else begin
          if (ahb_phase_fabric) begin
            fail("wait state on a fabric-domain register");
          end
          if (ahb_phase_must_error) begin
            fail("HREADYOUT held low for a core-domain register during core reset or sweep");
          end
          ahb_phase_waits <= ahb_phase_waits + 1;
          if (ahb_phase_waits >= 8) begin
            fail("HREADYOUT low for more than 8 fabric cycles");
          end
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("HREADYOUT low or HRESP set with no transfer in its data phase");
      end

      // Address phase
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        ahb_accepted <= ahb_accepted + 1;
        ahb_phase_data <= 1'b1;
        ahb_phase_waits <= 0;
        ahb_phase_core <= core_register(ahb_haddr);
        ahb_phase_fabric <= !core_register(ahb_haddr) && fabric_edges_high >= 2;
        ahb_phase_must_error <= fabric_edges_high < 2 || (core_register(ahb_haddr) && core_down_definite);
        ahb_phase_must_okay <= fabric_edges_high >= 2 && (!core_register(ahb_haddr) || core_up_definite);
        ahb_hwrite_data_phase <= ahb_hwrite;
      end
    end
  end

  // Counters against the bench's counts
  task automatic check_counters();
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      expect_register(REG_LOOKUPS + 12'(4 * slice_index), 32'(lookups_seen[slice_index]),
                      $sformatf("LOOKUPS[%0d]", slice_index));
      expect_register(REG_UPDATES + 12'(4 * slice_index), 32'(updates_seen[slice_index]),
                      $sformatf("UPDATES[%0d]", slice_index));
    end
  endtask

  task automatic check_error_register();
    expect_register(REG_ERROR, {16'd0, error_expected}, "ERROR");
  endtask

  // Resets
  task automatic reset_both();
    checks_on = 1'b0;
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    stop_traffic();
    clear_core_state();
    wait_cycles(12);
    #(0.31);
    fabric_rst_n = 1'b1;
    #(0.53);
    rst_n = 1'b1;
    checks_on = 1'b1;
    broadcast_expected = 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(req_ready == '1 && sys_ready)) begin
      @(posedge clk);
      waited++;
      if (rst_n && reset_high_cycles > 80) begin
        fail($sformatf("ports not ready %0d cycles after reset: cores %b system %b", reset_high_cycles, req_ready,
                       sys_ready));
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    $display("summary: %0d cycles, %0d requests (%0d SNOOP_ACK), %0d results, %0d snoops, %0d snoop stall cycles",
             cycle, total_requests, total_acks, total_lanes, total_snoops, snoop_stall_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Traffic profiles
  task automatic use_pool(int lines, int sets);
    pool.delete();
    for (int index = 0; index < lines; index++) begin
      pool.push_back({8'hA5, 22'(index / sets + 1), 8'((index % sets) * 37)});
    end
  endtask

  task automatic random_profile();
    traffic_kind = 1;
    lookup_percent = 60;
    unique_percent = 30;
    evict_percent = 20;
    dirty_percent = 60;
    invalidate_percent = 40;
    fill_delay_max = 12;
    done_delay_max = 30;
    result_ready_percent = 70;
    snoop_ready_percent = 100;
    snoop_stall_on_acks = 1'b1;
  endtask

  task automatic plain_outputs();
    result_ready_percent = 100;
    snoop_ready_percent = 100;
    snoop_stall_on_acks = 1'b0;
    result_hold = 1'b0;
  endtask

  // Isolated core READ to a line that one other core holds in EM: measures request to snoop
  task automatic measure_snoop_latency(int requester, int holder, line_t line);
    latency_armed = 1'b0;
    id_busy[holder][0] = 1'b1;
    id_line[holder][0] = line;
    id_way[holder][0] = 2'd0;
    id_unique[holder][0] = 1'b1;
    way_reserved[holder][int'(line[7:0])][0] = 1'b1;
    send_request(holder, make_request(REQ_READ_UNIQUE, line, 3'd0, STATE_I, 1'b0));
    drain();
    id_busy[requester][1] = 1'b1;
    id_line[requester][1] = line;
    id_way[requester][1] = 2'd1;
    id_unique[requester][1] = 1'b0;
    way_reserved[requester][int'(line[7:0])][1] = 1'b1;
    latency_armed = 1'b1;
    send_request(requester, make_request(REQ_READ, line, 3'd1, STATE_I, 1'b0));
    drain();
    if (latency_armed || latency_running) begin
      fail($sformatf("no snoop for core %0d READ of a line that core %0d holds", requester, holder));
      latency_armed = 1'b0;
      latency_running = 1'b0;
    end
  endtask

  // Sustained workload. The figure is the mean of several windows, each of which starts from empty caches
  // after a core reset. Once a core's cache is full every new line costs a FILL and an EVICT, and the four
  // update ports, not the lookup ports, then set the rate, so every window must end before any EVICT.
  localparam int WORKLOAD_WINDOWS = 8;
  localparam int WORKLOAD_WINDOW_CYCLES = 2000;
  localparam int WORKLOAD_WARMUP_CYCLES = 300;

  function automatic void clear_window_counts();
    window_idle_offers = 0;
    window_stalled_offers = 0;
    window_system_idle = 0;
    window_system_stalled = 0;
    window_system_accepted = 0;
    foreach (window_lanes_by_source[source]) begin
      window_lanes_by_source[source] = 0;
    end
    foreach (window_lanes_by_slice[slice_index]) begin
      window_lanes_by_slice[slice_index] = 0;
      window_stalled_by_slice[slice_index] = 0;
      window_system_stalled_by_slice[slice_index] = 0;
      window_lane_gaps[slice_index] = 0;
    end
    foreach (window_stalled_by_core[core]) begin
      window_stalled_by_core[core] = 0;
    end
    foreach (window_accepted_by_op[op]) begin
      window_accepted_by_op[op] = 0;
      window_stalled_by_op[op] = 0;
    end
  endfunction

  // Core reset alone with nothing in flight. The cores invalidate their caches, as they must after a core
  // reset, and software enables the filter again.
  task automatic cold_restart();
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(1);
    clear_core_state();
    broadcast_expected = 1;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_ready();
    set_filter(1'b1);
  endtask

  // Counts of one interval as rates per 1,000 cycles
  function automatic string kind_rates(int lanes, int system, int ops [8], int cycles);
    return {$sformatf("%0d lookups out, %0d system snoops, ", lanes * 1000 / cycles, system * 1000 / cycles),
            $sformatf("%0d READ, %0d READ_UNIQUE, %0d FILL, %0d EVICT, %0d SNOOP_ACK", ops[REQ_READ] * 1000 / cycles,
                      ops[REQ_READ_UNIQUE] * 1000 / cycles, ops[REQ_FILL] * 1000 / cycles,
                      ops[REQ_EVICT] * 1000 / cycles, ops[REQ_SNOOP_ACK] * 1000 / cycles)};
  endfunction

  // One measured window. With +profile=N the rates are printed every N cycles.
  task automatic measure_window(int window, int profile, output int lanes, output int evictions);
    int step;
    int lanes_before;
    int system_before;
    int ops_before [8];
    int ops_step [8];
    lanes_in_window = 0;
    evictions = window_accepted_by_op[REQ_EVICT];
    counting_lanes = 1'b1;
    for (int elapsed = 0; elapsed < window; elapsed += step) begin
      step = (profile > 0 && profile < window - elapsed) ? profile : window - elapsed;
      lanes_before = lanes_in_window;
      system_before = window_system_accepted;
      ops_before = window_accepted_by_op;
      wait_cycles(step);
      if (profile > 0) begin
        foreach (ops_step[op]) begin
          ops_step[op] = window_accepted_by_op[op] - ops_before[op];
        end
        $display("workload: cycles %0d to %0d per 1,000 cycles: %s", elapsed, elapsed + step,
                 kind_rates(lanes_in_window - lanes_before, window_system_accepted - system_before, ops_step, step));
      end
    end
    counting_lanes = 1'b0;
    lanes = lanes_in_window;
    evictions = window_accepted_by_op[REQ_EVICT] - evictions;
  endtask

  // Runs
  task automatic run_workload();
    int warmup;
    int window;
    int windows;
    int profile;
    int lanes;
    int evictions;
    longint lanes_total;
    plain_outputs();
    order_checks = 1'b1;

    // Contention-free latency, every requester to every slice
    set_filter(1'b1);
    traffic_kind = 0;
    for (int requester = 0; requester < CORES; requester++) begin
      for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
        measure_snoop_latency(requester, (requester + 1 + slice_index) % CORES,
                              {8'hD0, 22'(requester), 6'(slice_index * 5), 2'(slice_index)});
      end
    end

    // Sustained load
    lookup_percent = 100;
    unique_percent = 10;
    evict_percent = 0;
    dirty_percent = 0;
    invalidate_percent = 25;
    fill_delay_max = 0;
    warmup = WORKLOAD_WARMUP_CYCLES;
    window = WORKLOAD_WINDOW_CYCLES;
    windows = WORKLOAD_WINDOWS;
    profile = 0;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("profile=%d", profile));
    clear_window_counts();
    lanes_total = 0;
    for (int sample = 0; sample < windows; sample++) begin
      cold_restart();
      start_traffic();
      wait_cycles(warmup);
      measure_window(window, profile, lanes, evictions);
      stop_traffic();
      drain();
      check_counters();
      check_error_register();
      lanes_total += lanes;
      $display("workload: window %0d of %0d, %0d lookups per 1,000 cycles, %0d EVICTs", sample + 1, windows,
               lanes * 1000 / window, evictions);
      if (evictions != 0) begin
        fail($sformatf("window %0d: %0d EVICTs accepted, so a cache was full and the update ports set the rate",
                       sample + 1, evictions));
      end
    end

    // Where lanes were lost, over all windows
    window = window * windows;
    $display("workload: per 1,000 cycles, %s", kind_rates(int'(lanes_total), window_system_accepted,
             window_accepted_by_op, window));
    $display("workload: results by source%s, by slice%s", decimal_list(window_lanes_by_source),
             decimal_list(window_lanes_by_slice));
    $display("workload: core cycles with no request offered %0d, offered but not accepted %0d, of %0d",
             window_idle_offers, window_stalled_offers, CORES * window);
    $display("workload: offered but not accepted by core%s, by slice of the request%s, by op%s",
             decimal_list(window_stalled_by_core), decimal_list(window_stalled_by_slice),
             decimal_list(window_stalled_by_op));
    $display("workload: system port cycles with no snoop offered %0d, offered but not accepted %0d, of %0d",
             window_system_idle, window_system_stalled, window);
    $display("workload: system snoops offered but not accepted by slice%s",
             decimal_list(window_system_stalled_by_slice));
    $display("workload: lane cycles ready but without a result by slice%s", decimal_list(window_lane_gaps));
    $display("FIGURE total_lookups_per_kcycle %0d", lanes_total * 1000 / window);
    $display("FIGURE snoop_latency_cycles %0d", latency_worst);
  endtask

  // Directed cases from the reference model
  localparam int CASE_DEPTH = 4096;
  logic [79:0] cases [CASE_DEPTH];

  task automatic run_filter();
    logic [LANE_W-1:0] lanes_expected [SLICES][$];
    logic [SNP_W-1:0] snoops_expected [CORES][$];
    logic [3:0] kind;
    logic [3:0] port;
    logic [63:0] payload;
    int steps;

    // Replay order on every slice first, because the cases start from empty copies in broadcast mode
    set_filter(1'b1);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      replay_order_case(slice_index);
    end
    set_filter(1'b0);
    for (int index = 0; index < SLICES; index++) begin
      step_lanes[index].delete();
    end
    for (int core = 0; core < CORES; core++) begin
      step_snoops[core].delete();
    end

    for (int index = 0; index < CASE_DEPTH; index++) begin
      cases[index] = '1;
    end
    $readmemh("tests/cases/top/filter.hex", cases);
    auto_ack = 1'b0;
    auto_fill = 1'b0;
    plain_outputs();
    steps = 0;
    for (int index = 0; index < CASE_DEPTH; index++) begin
      kind = cases[index][79:76];
      port = cases[index][75:72];
      payload = cases[index][63:0];
      if (kind == 4'hF) begin
        fail("case file ends without its end record");
        break;
      end
      if (kind == 4'd0) begin
        break;
      end
      case (kind)
        4'd1: begin
          latency_armed = (payload[2:0] == REQ_READ || payload[2:0] == REQ_READ_UNIQUE);
          send_request(int'(port), payload[REQ_W-1:0]);
        end
        4'd2: begin
          latency_armed = 1'b0;
          send_system(payload);
        end
        4'd3: begin
          drain();
          latency_armed = 1'b0;
          latency_running = 1'b0;
          steps++;
          for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
            if (step_lanes[slice_index].size() != lanes_expected[slice_index].size()) begin
              fail($sformatf("case step %0d: lane %0d gave %0d results, the model %0d", steps, slice_index,
                             step_lanes[slice_index].size(), lanes_expected[slice_index].size()));
            end else begin
              foreach (lanes_expected[slice_index][position]) begin
                if (step_lanes[slice_index][position] !== lanes_expected[slice_index][position]) begin
                  fail($sformatf("case step %0d: lane %0d gave %h, the model %h", steps, slice_index,
                                 step_lanes[slice_index][position], lanes_expected[slice_index][position]));
                end
              end
            end
            step_lanes[slice_index].delete();
            lanes_expected[slice_index].delete();
          end
          for (int core = 0; core < CORES; core++) begin
            if (step_snoops[core].size() != snoops_expected[core].size()) begin
              fail($sformatf("case step %0d: core %0d got %0d snoops, the model %0d", steps, core,
                             step_snoops[core].size(), snoops_expected[core].size()));
            end else begin
              foreach (snoops_expected[core][position]) begin
                if (step_snoops[core][position] !== snoops_expected[core][position]) begin
                  fail($sformatf("case step %0d: core %0d got snoop %h, the model %h", steps, core,
                                 step_snoops[core][position], snoops_expected[core][position]));
                end
              end
            end
            step_snoops[core].delete();
            snoops_expected[core].delete();
          end
        end
        4'd4: lanes_expected[port[1:0]].push_back(payload[LANE_W-1:0]);
        4'd5: snoops_expected[port[2:0]].push_back(payload[SNP_W-1:0]);
        4'd6: set_filter(payload[0]);
        default: fail($sformatf("case record %0d has kind %0d", index, kind));
      endcase
    end
    if (steps < 40) begin
      fail($sformatf("only %0d case steps ran", steps));
    end
    $display("filter: %0d case steps, %0d snoop latencies measured", steps, latency_samples);
    $display("FIGURE snoop_latency_cycles %0d", latency_worst);
    check_counters();
    check_error_register();
  endtask

  // Scripted READ or READ_UNIQUE whose FILL the core model sends after the result
  task automatic script_lookup(int core, int ident, line_t line, int way, bit unique_request);
    id_busy[core][ident] = 1'b1;
    id_line[core][ident] = line;
    id_way[core][ident] = 2'(way);
    id_unique[core][ident] = unique_request;
    way_reserved[core][int'(line[7:0])][way] = 1'b1;
    core_line_busy[{3'(core), line}] = 1'b1;
    send_request(core, make_request(unique_request ? REQ_READ_UNIQUE : REQ_READ, line, 3'(ident), STATE_I, 1'b0));
  endtask

  // System priority: every core and the system port load one slice, so its snoop ring fills. The ring
  // then wins most of the slice's lookups, and the cores still get one in every nine.
  task automatic system_priority_case(int slice_index);
    int total;
    plain_outputs();
    auto_ack = 1'b1;
    auto_fill = 1'b1;
    traffic_kind = 2;
    focus_slice = slice_index;
    lookup_percent = 100;
    unique_percent = 0;
    evict_percent = 0;
    invalidate_percent = 0;
    dirty_percent = 0;
    fill_delay_max = 0;
    start_traffic();
    wait_cycles(300);
    priority_lane = slice_index;
    priority_system_lanes = 0;
    priority_core_lanes = 0;
    longest_system_run = 0;
    system_run = 0;
    system_run_waited = 0;
    system_ready_low_cycles = 0;
    wait_cycles(1500);
    stop_traffic();
    drain();
    priority_lane = -1;
    total = priority_system_lanes + priority_core_lanes;
    $display("system_priority: lane %0d took %0d system and %0d core results, longest system run %0d",
             slice_index, priority_system_lanes, priority_core_lanes, longest_system_run);
    $display("system_priority: sys_snp_ready low in %0d cycles", system_ready_low_cycles);
    if (priority_system_lanes * 100 < total * 75) begin
      fail($sformatf("a full snoop ring got only %0d of %0d lookups on slice %0d", priority_system_lanes, total,
                     slice_index));
    end
    if (priority_core_lanes * 10 < total) begin
      fail($sformatf("cores got only %0d of %0d lookups on slice %0d behind a full ring", priority_core_lanes, total,
                     slice_index));
    end
    if (longest_system_run < CORES) begin
      fail($sformatf("the longest system run behind waiting cores was %0d", longest_system_run));
    end
    if (system_ready_low_cycles == 0) begin
      fail("sys_snp_ready never fell with a ring kept full");
    end
  endtask

  // A held slice takes at least a full ring, four results in its result queue and two in the dispatch. The
  // upper bound only catches an overflow early, since lost or reordered results fail anyway.
  localparam int SNOOP_RING = 32;

  // Snoop rings: a held lane fills its own slice's ring only. Snoops for another slice keep flowing until
  // that ring is full, and then sys_snp_ready stays low.
  task automatic snoop_ring_case();
    line_t line;
    int held_before;
    int held_count;
    int tag;
    plain_outputs();
    held_before = system_accepted_count[0];
    lane_hold[0] = 1'b1;
    tag = 0;
    for (int index = 0; index < 72; index++) begin
      line = {8'hE4, 22'(index + 1), 6'(index), 2'd0};
      system_script.push_back(make_system(1'(index % 3 == 0), 8'(tag), line));
      tag++;
      if (index % 6 == 5 && index < 30) begin
        system_script.push_back(make_system(1'b0, 8'(tag), {8'hE5, 22'(index), 6'(index), 2'd1}));
        tag++;
      end
    end
    wait_cycles(400);
    held_count = system_accepted_count[0] - held_before;
    $display("credits: %0d system snoops taken for a held slice, sys_snp_ready last high at cycle %0d of %0d",
             held_count, system_ready_high_cycle, cycle);
    for (int index = 0; index < tag; index++) begin
      if (lookup_open[8 * 256 + index] && slice_of(lookup_line[8 * 256 + index]) == 1) begin
        fail($sformatf("system snoop %0d for slice 1 was held up by slice 0", index));
      end
    end
    if (held_count < SNOOP_RING + 6) begin
      fail($sformatf("only %0d system snoops were taken for a held slice", held_count));
    end
    if (held_count > SNOOP_RING + SYSTEM_CREDITS + 16) begin
      fail($sformatf("%0d system snoops were taken for a held slice", held_count));
    end
    if (system_script.size() == 0 || cycle - system_ready_high_cycle < 200) begin
      fail("sys_snp_ready did not stay low with a full ring");
    end
    lane_hold[0] = 1'b0;
    drain();
  endtask

  // Design review S2: core 3 stalls its snoops until its SNOOP_ACK is taken, and sends a READ ahead of that
  // ACK while the READ's slice can't take it because its results wait for core 3's snoops. The ACK must
  // pass the READ. With hold_lane the lane is held too, so the block outlasts the ACK and the slice's
  // update count shows that the ACK got through.
  task automatic ack_behind_lookup_case(bit hold_lane);
    line_t held [6];
    line_t blocked;
    longint acks_before;
    int waited;
    plain_outputs();
    auto_ack = 1'b1;
    auto_fill = 1'b1;
    fill_delay_max = 0;
    for (int index = 0; index < 6; index++) begin
      held[index] = {8'hA3, 22'(index + 1), 6'(index + (hold_lane ? 16 : 8)), 2'd2};
      script_lookup(3, index % 4, held[index], 0, 1'b1);
      if (index % 4 == 3) begin
        drain();
      end
    end
    drain();

    // Snoops for core 3 first, then snoops that find nobody
    snoop_stall_on_acks = 1'b1;
    hold_acks[3] = 1'b1;
    lane_hold[2] = hold_lane;
    for (int index = 0; index < 6; index++) begin
      system_script.push_back(make_system(1'b1, 8'(200 + index), held[index]));
    end
    for (int index = 0; index < 16; index++) begin
      system_script.push_back(make_system(1'b0, 8'(210 + index), {8'hE6, 22'(index + (hold_lane ? 32 : 0)),
                                                                    6'(index), 2'd2}));
    end
    wait_cycles(80);
    if (ack_queue[3].size() != 1 || !snp_valid[3] || snp_ready[3]) begin
      fail($sformatf("core 3 is not stalling a snoop behind its own SNOOP_ACK (%0d acks owed)", ack_queue[3].size()));
    end

    // Two READs are taken at the port but can't reach slice 2. The second waits in the port's own queue.
    for (int index = 0; index < 2; index++) begin
      blocked = {8'hA3, 22'd40, 6'((hold_lane ? 34 : 30) + index), 2'd2};
      script_lookup(3, 5 + index, blocked, 1, 1'b0);
    end
    wait_cycles(20);
    if (!lookup_open[3 * 256 + 5] || !lookup_open[3 * 256 + 6]) begin
      fail("a READ behind stalled snoops was not held at its slice");
    end

    // Now the ACK
    acks_before = total_acks;
    hold_acks[3] = 1'b0;
    waited = 0;
    while (total_acks == acks_before) begin
      @(posedge clk);
      waited++;
      if (waited > 40) begin
        fail("a SNOOP_ACK behind a held READ was not taken");
        report_open();
        finish_run();
      end
    end
    if (hold_lane) begin
      wait_cycles(20);
      if (!lookup_open[3 * 256 + 5] || !lookup_open[3 * 256 + 6]) begin
        fail("a READ behind a held lane got its result");
      end
      expect_register(REG_UPDATES + 12'd8, 32'(updates_seen[2]), "UPDATES[2] with the READ held");
      lane_hold[2] = 1'b0;
    end
    drain();
    snoop_stall_on_acks = 1'b0;
  endtask

  // Fabric reset alone, released near the middle of a fabric cycle. It returns before E1.
  task automatic fabric_reset_pulse();
    @(posedge fabric_clk);
    #(0.7);
    fabric_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    #(0.9);
    fabric_rst_n = 1'b1;
    #(0.3);
  endtask

  // Transfers at E1, E2 and E3 after a fabric reset. The register block is still in reset at E1 and E2, so
  // every register answers ERROR there with no effect, and all of them serve from E3.
  task automatic fabric_reset_edges();
    bit writes [4];
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    send_request(5, make_request(REQ_NONE, {8'hC5, 30'd9}, 3'd0, STATE_I, 1'b0));
    error_expected[13] = 1'b1;
    drain();
    check_error_register();

    // CONTROL write at E1, ID read at E3 after the error
    broadcast_expected = 2;
    fabric_reset_pulse();
    writes = '{1'b1, 1'b0, 1'b0, 1'b0};
    addresses = '{REG_CONTROL, REG_ID, REG_ID, REG_ID};
    values = '{32'd1, 32'd0, 32'd0, 32'd0};
    ahb_burst(2, writes, addresses, values);
    expect_response(0, 1'b1, 1'b0, 32'd0, "CONTROL write at E1");
    expect_response(1, 1'b0, 1'b1, ID_VALUE, "ID read at E3");
    expect_register(REG_CONTROL, 32'd0, "CONTROL after a write at E1");
    wait_filter_active(1'b0);
    broadcast_expected = 1;
    check_error_register();

    // ERROR clear at E1, ERROR read at E3
    fabric_reset_pulse();
    writes = '{1'b1, 1'b0, 1'b0, 1'b0};
    addresses = '{REG_ERROR, REG_ERROR, REG_ID, REG_ID};
    values = '{32'h0000_FFFF, 32'd0, 32'd0, 32'd0};
    ahb_burst(2, writes, addresses, values);
    expect_response(0, 1'b1, 1'b0, 32'd0, "ERROR write at E1");
    expect_response(1, 1'b0, 1'b1, {16'd0, error_expected}, "ERROR read at E3");

    // Nothing at E1, CONTROL write at E2, the same write again after the error
    fabric_reset_pulse();
    @(posedge fabric_clk);
    ahb_settle();
    writes = '{1'b1, 1'b1, 1'b0, 1'b0};
    addresses = '{REG_CONTROL, REG_CONTROL, REG_ID, REG_ID};
    values = '{32'd1, 32'd1, 32'd0, 32'd0};
    broadcast_expected = 2;
    ahb_burst(2, writes, addresses, values);
    expect_response(0, 1'b1, 1'b0, 32'd0, "CONTROL write at E2");
    expect_response(1, 1'b0, 1'b0, 32'd0, "CONTROL write after the error");
    expect_register(REG_CONTROL, 32'd1, "CONTROL written after the error");
    wait_filter_active(1'b1);
    broadcast_expected = 0;
    write_register(REG_ERROR, 32'h0000_2000, "ERROR");
    error_expected[13] = 1'b0;
    check_error_register();
    check_counters();
  endtask

  // Replay order: seven cores wait on one line behind core 0's FILL entry, arriving in an order that is not
  // their slot order, and core 3 waits in its fourth slot. Each FILL wakes them all, and the oldest must take
  // the line next, so the results come out in arrival order.
  task automatic replay_order_case(int slice_index);
    int arrival_order [7] = '{1, 7, 3, 5, 2, 6, 4};
    line_t line;
    int position;
    lane_t lane;
    auto_ack = 1'b1;
    auto_fill = 1'b1;
    fill_delay_max = 0;
    plain_outputs();
    line = {8'h9A, 22'(slice_index + 1), 6'd12, 2'(slice_index)};
    hold_fills[0] = 1'b1;
    hold_fills[3] = 1'b1;
    script_lookup(0, 0, line, 0, 1'b0);
    for (int ident = 1; ident < 4; ident++) begin
      script_lookup(3, ident, {8'h9B, 22'(slice_index + 1), 6'(ident + 12), 2'(slice_index)}, 0, 1'b0);
    end
    wait_cycles(20);
    for (int index = 0; index < SLICES; index++) begin
      step_lanes[index].delete();
    end
    foreach (arrival_order[index]) begin
      script_lookup(arrival_order[index], 0, line, 1 + (arrival_order[index] % 3), 1'b0);
      wait_cycles(4);
    end
    wait_cycles(20);
    if (step_lanes[slice_index].size() != 0) begin
      fail($sformatf("slice %0d: a lookup did not wait on core 0's FILL entry", slice_index));
    end
    hold_fills[3] = 1'b0;
    wait_cycles(20);
    hold_fills[0] = 1'b0;
    drain();
    position = 0;
    foreach (step_lanes[slice_index][index]) begin
      lane = lane_t'(step_lanes[slice_index][index]);
      if (lane.source == 4'd0 || lane.source == 4'd3 && lane.id != 8'd0 || position >= 7) begin
        continue;
      end
      if (int'(lane.source) != arrival_order[position]) begin
        fail($sformatf("slice %0d: replay %0d went to core %0d, expected core %0d", slice_index, position,
                       lane.source, arrival_order[position]));
      end
      position++;
    end
    if (position != 7) begin
      fail($sformatf("slice %0d: %0d of 7 waiting lookups were replayed", slice_index, position));
    end
  endtask

  task automatic run_credits();
    line_t line;
    line_t held;
    line_t other;
    logic error;
    contract_breaks_allowed = 1'b1;
    set_filter(1'b1);
    auto_fill = 1'b1;
    plain_outputs();

    // Core 2 fills its credits on slice 1, then asks once more
    hold_fills[2] = 1'b1;
    for (int ident = 0; ident <= PENDING_PER_CORE; ident++) begin
      line = {8'hC2, 22'(ident + 1), 6'(ident), 2'd1};
      id_busy[2][ident] = 1'b1;
      id_line[2][ident] = line;
      id_way[2][ident] = 2'(ident & 3);
      id_unique[2][ident] = 1'b0;
      send_request(2, make_request(REQ_READ, line, 3'(ident), STATE_I, 1'b0));
    end
    wait_cycles(60);
    if (!lookup_open[2 * 256 + PENDING_PER_CORE]) begin
      fail("a READ beyond the credits was forwarded");
    end
    if (lookup_open[2 * 256 + 0]) begin
      fail("a READ within the credits got no result");
    end

    // Other cores are not held up
    line = {8'hC3, 22'd9, 6'd3, 2'd1};
    id_busy[3][0] = 1'b1;
    id_line[3][0] = line;
    id_way[3][0] = 2'd0;
    id_unique[3][0] = 1'b0;
    send_request(3, make_request(REQ_READ, line, 3'd0, STATE_I, 1'b0));
    wait_cycles(40);
    if (lookup_open[3 * 256]) begin
      fail("core 3 was held up by core 2's credit wait");
    end
    error_expected[2] = 1'b1;
    check_error_register();

    // One FILL returns one credit
    hold_fills[2] = 1'b0;
    drain();
    check_error_register();

    // Write one to clear
    write_register(REG_ERROR, 32'h0000_0000, "ERROR");
    check_error_register();
    write_register(REG_ERROR, 32'h0000_0004, "ERROR");
    error_expected[2] = 1'b0;
    check_error_register();

    // A dirty EVICT takes a credit, a clean one does not
    held = {8'hC4, 22'd1, 6'd9, 2'd2};
    other = {8'hC4, 22'd1, 6'd10, 2'd2};
    script_lookup(4, 7, held, 1, 1'b1);
    script_lookup(4, 6, other, 2, 1'b0);
    drain();
    hold_fills[4] = 1'b1;
    for (int ident = 0; ident < PENDING_PER_CORE - 1; ident++) begin
      script_lookup(4, ident, {8'hC4, 22'(ident + 2), 6'(ident), 2'd2}, ident & 3, 1'b0);
    end
    send_request(4, make_request(REQ_EVICT, other, 3'd2, STATE_I, 1'b0));
    send_request(4, make_request(REQ_EVICT, held, 3'd1, STATE_I, 1'b1));
    wait_cycles(30);
    check_error_register();
    script_lookup(4, 6, {8'hC4, 22'd40, 6'd33, 2'd2}, 2, 1'b0);
    wait_cycles(60);
    if (!lookup_open[4 * 256 + 6]) begin
      fail("a READ beyond the credits left by a dirty EVICT was forwarded");
    end
    error_expected[4] = 1'b1;
    check_error_register();
    send_request(4, make_request(REQ_EVICT_DONE, held, 3'd1, STATE_I, 1'b0));
    wait_cycles(40);
    if (lookup_open[4 * 256 + 6]) begin
      fail("EVICT_DONE did not return its credit");
    end
    hold_fills[4] = 1'b0;
    drain();

    // Invalid ops are dropped
    send_request(6, make_request(REQ_NONE, {8'hC6, 30'd5}, 3'd0, STATE_I, 1'b0));
    send_request(7, make_request(REQ_RESERVED, {8'hC7, 30'd6}, 3'd0, STATE_I, 1'b0));
    drain();
    check_error_register();
    check_counters();
    write_register(REG_ERROR, 32'h0000_4010, "ERROR");
    error_expected[14] = 1'b0;
    error_expected[4] = 1'b0;
    check_error_register();
    write_register(REG_ERROR, 32'hFFFF_FFFF, "ERROR");
    error_expected = '0;
    check_error_register();

    // Within the credits: a READ straight after the FILL that frees its credit must not wait
    hold_fills[1] = 1'b1;
    for (int ident = 0; ident < PENDING_PER_CORE; ident++) begin
      script_lookup(1, ident, {8'hC1, 22'(ident + 1), 6'(ident), 2'd0}, ident & 3, 1'b0);
    end
    wait_cycles(40);
    later_queue[1].delete();
    later_time[1].delete();
    hold_fills[1] = 1'b0;
    script_queue[1].push_back(make_request(REQ_FILL, {8'hC1, 22'd1, 6'd0, 2'd0}, 3'd0, STATE_EM, 1'b0));
    id_busy[1][7] = 1'b1;
    id_line[1][7] = {8'hC1, 22'd9, 6'd9, 2'd0};
    id_way[1][7] = 2'd1;
    id_unique[1][7] = 1'b0;
    core_line_busy[{3'd1, id_line[1][7]}] = 1'b1;
    send_request(1, make_request(REQ_READ, id_line[1][7], 3'd7, STATE_I, 1'b0));
    for (int ident = 1; ident < PENDING_PER_CORE; ident++) begin
      send_request(1, make_request(REQ_FILL, {8'hC1, 22'(ident + 1), 6'(ident), 2'd0}, 3'(ident & 3), STATE_EM,
                                   1'b0));
    end
    drain();
    check_error_register();

    // Ordinary traffic afterwards
    contract_breaks_allowed = 1'b0;
    random_profile();
    use_pool(32, 8);
    start_traffic();
    wait_cycles(1500);
    stop_traffic();
    drain();
    check_error_register();
    check_counters();

    // System snoop rings
    snoop_ring_case();
    check_error_register();
    check_counters();
  endtask

  task automatic run_system_priority();
    set_filter(1'b1);
    system_priority_case(1);
    check_error_register();
    check_counters();
  endtask

  // System snoop rate beside one busy core. Core 0 sends READs to slice 1 as fast as its credits allow,
  // while the system port offers a snoop in every cycle, to lines that no core holds.
  localparam int RATE_WINDOW = 2000;

  function automatic int system_total();
    int total;
    total = 0;
    foreach (system_accepted_count[slice_index]) begin
      total += system_accepted_count[slice_index];
    end
    return total;
  endfunction

  task automatic snoop_rate_window(string name, bit core_busy, bit all_slices, output int rate, output int ready_low);
    int accepted_before;
    plain_outputs();
    traffic_kind = 2;
    focus_slice = 1;
    lookup_percent = 100;
    unique_percent = 0;
    evict_percent = 0;
    invalidate_percent = 0;
    dirty_percent = 0;
    fill_delay_max = 0;
    system_all_slices = all_slices;
    core_traffic[0] = core_busy;
    system_traffic = 1'b1;
    wait_cycles(300);

    accepted_before = system_total();
    window_lanes_by_source[0] = 0;
    system_ready_low_cycles = 0;
    counting_lanes = 1'b1;
    wait_cycles(RATE_WINDOW);
    counting_lanes = 1'b0;
    rate = (system_total() - accepted_before) * 1000 / RATE_WINDOW;
    ready_low = system_ready_low_cycles;
    $display("snoop_rate: %s: %0d system snoops and %0d core 0 results per 1,000 cycles, sys_snp_ready low in %0d of %0d cycles",
             name, rate, window_lanes_by_source[0] * 1000 / RATE_WINDOW, system_ready_low_cycles, RATE_WINDOW);

    stop_traffic();
    drain();
    system_all_slices = 1'b0;
  endtask

  // A system snoop that waits on one of core 0's entries holds every later snoop of its slice behind it, and
  // once that slice's ring is full the port stops for all slices until the entry retires. The entry is a
  // FILL entry or, with write_back, the EVICT entry of a write-back whose EVICT_DONE is held back.
  task automatic held_entry_window(bit write_back, output int rate, output int ready_low);
    line_t line;
    int accepted_before;
    string name;
    plain_outputs();
    traffic_kind = 2;
    focus_slice = 1;
    invalidate_percent = 0;
    fill_delay_max = 0;
    if (write_back) begin
      name = "core 0 EVICT_DONE held";
      line = {8'hC8, 22'd1, 6'd6, 2'd2};
      script_lookup(0, 1, line, 0, 1'b1);
      drain();
      hold_fills[0] = 1'b1;
      cache[0][int'(line[7:0])][0].valid = 1'b0;
      later_queue[0].push_back(make_request(REQ_EVICT_DONE, line, 3'd0, STATE_I, 1'b0));
      later_time[0].push_back(cycle);
      send_request(0, make_request(REQ_EVICT, line, 3'd0, STATE_I, 1'b1));
    end else begin
      name = "core 0 FILL held";
      line = {8'hC7, 22'd1, 6'd5, 2'd2};
      hold_fills[0] = 1'b1;
      script_lookup(0, 0, line, 0, 1'b0);
    end
    wait_cycles(20);

    system_script.push_back(make_system(1'b0, 8'd255, line));
    system_all_slices = 1'b1;
    system_traffic = 1'b1;
    accepted_before = system_total();
    system_ready_low_cycles = 0;
    wait_cycles(RATE_WINDOW / 2);
    rate = (system_total() - accepted_before) * 1000 / (RATE_WINDOW / 2);
    ready_low = system_ready_low_cycles;
    $display("snoop_rate: %s, a snoop waiting on it in slice 2, snoops to every slice: %0d system snoops per 1,000 cycles, sys_snp_ready low in %0d of %0d cycles",
             name, rate, ready_low, RATE_WINDOW / 2);

    system_traffic = 1'b0;
    hold_fills[0] = 1'b0;
    drain();
    system_all_slices = 1'b0;
  endtask

  // Against a busy slice the crossbar gives the system 8 loads in 9 once the ring holds 24 snoops, so the
  // port keeps 888 per 1,000 cycles. The floor leaves a few loads for the edges of the window.
  localparam int BUSY_SLICE_FLOOR = 880;
  localparam int FREE_PORT_FLOOR = 990;

  task automatic run_snoop_rate();
    int alone;
    int spread;
    int same_slice;
    int alone_low;
    int spread_low;
    int same_slice_low;
    int fill_held;
    int fill_held_low;
    int write_back_held;
    int write_back_held_low;
    set_filter(1'b1);
    snoop_rate_window("no core traffic, snoops to slice 1", 1'b0, 1'b0, alone, alone_low);
    snoop_rate_window("core 0 busy on slice 1, snoops to every slice", 1'b1, 1'b1, spread, spread_low);
    snoop_rate_window("core 0 busy on slice 1, snoops to slice 1", 1'b1, 1'b0, same_slice, same_slice_low);
    held_entry_window(1'b0, fill_held, fill_held_low);
    held_entry_window(1'b1, write_back_held, write_back_held_low);
    $display("FIGURE system_snoops_per_kcycle_alone %0d", alone);
    $display("FIGURE system_snoops_per_kcycle_busy_core_every_slice %0d", spread);
    $display("FIGURE system_snoops_per_kcycle_busy_core_same_slice %0d", same_slice);
    $display("FIGURE system_snoops_per_kcycle_fill_held %0d", fill_held);
    $display("FIGURE system_snoops_per_kcycle_write_back_held %0d", write_back_held);
    if (alone < FREE_PORT_FLOOR || alone_low != 0) begin
      fail($sformatf("%0d system snoops per 1,000 cycles to an idle slice, ready low in %0d cycles", alone,
                     alone_low));
    end
    if (spread < FREE_PORT_FLOOR || spread_low != 0) begin
      fail($sformatf("%0d system snoops per 1,000 cycles over all slices beside one busy core, ready low in %0d cycles",
                     spread, spread_low));
    end
    if (same_slice < BUSY_SLICE_FLOOR) begin
      fail($sformatf("%0d system snoops per 1,000 cycles to the slice of one busy core", same_slice));
    end
    if (same_slice_low == 0) begin
      fail("sys_snp_ready never fell with every snoop for one busy slice");
    end
    check_counters();
    check_error_register();
  endtask

  task automatic run_ack_flood();
    line_t lines [32];
    line_t blocked;
    logic [7:0] tag;
    set_filter(1'b1);
    plain_outputs();
    traffic_kind = 1;
    fill_delay_max = 0;

    // Every core shares the lines, all in slice 0
    for (int index = 0; index < 32; index++) begin
      lines[index] = {8'hF1, 22'd7, 6'(index), 2'd0};
    end
    for (int round = 0; round < 32; round += PENDING_PER_CORE) begin
      for (int core = 0; core < CORES; core++) begin
        for (int index = round; index < round + PENDING_PER_CORE && index < 32; index++) begin
          id_busy[core][index - round] = 1'b1;
          id_line[core][index - round] = lines[index];
          id_way[core][index - round] = 2'(core & 3);
          id_unique[core][index - round] = 1'b0;
          way_reserved[core][int'(lines[index][7:0])][core & 3] = 1'b1;
          core_line_busy[{3'(core), lines[index]}] = 1'b1;
          script_queue[core].push_back(make_request(REQ_READ, lines[index], 3'(index - round), STATE_I, 1'b0));
        end
      end
      drain();
    end

    // Flood: cores hold snoops while their acks wait. While the results are held back, every core puts
    // its full credit of READs for slice 0 into its request path, so that slice 0 stops taking lookups.
    snoop_stall_on_acks = 1'b1;
    result_hold = 1'b1;
    for (int index = 0; index < 32; index++) begin
      tag = 8'(index + 16);
      system_script.push_back(make_system(1'b1, tag, lines[index]));
    end
    wait_cycles(20);
    for (int core = 0; core < CORES; core++) begin
      for (int ident = 0; ident < PENDING_PER_CORE; ident++) begin
        blocked = {8'hF2, 22'(core), 6'(40 + ident), 2'd0};
        id_busy[core][ident] = 1'b1;
        id_line[core][ident] = blocked;
        id_way[core][ident] = 2'd3;
        id_unique[core][ident] = 1'b0;
        way_reserved[core][int'(blocked[7:0])][3] = 1'b1;
        core_line_busy[{3'(core), blocked}] = 1'b1;
        script_queue[core].push_back(make_request(REQ_READ, blocked, 3'(ident), STATE_I, 1'b0));
      end
    end
    wait_cycles(60);
    result_hold = 1'b0;
    drain(40000);

    // Every copy is I again
    snoop_stall_on_acks = 1'b0;
    for (int index = 0; index < 32; index++) begin
      system_script.push_back(make_system(1'b0, 8'(index + 64), lines[index]));
    end
    drain();
    check_counters();
    check_error_register();

    ack_behind_lookup_case(1'b0);
    ack_behind_lookup_case(1'b1);
    check_counters();
    check_error_register();
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic error;
    line_t line;
    set_filter(1'b1);
    random_profile();
    use_pool(48, 12);
    start_traffic();
    fork
      begin
        repeat (40) begin
          ahb_read(REG_LOOKUPS + 12'(4 * random_below(4)), data, error);
          if (error) begin
            fail("counter read answered ERROR before the reset");
          end
        end
      end
      wait_cycles(1200);
    join

    // Core reset alone, in mid-traffic, off the clock edge
    #(period_ns * 0.37);
    rst_n = 1'b0;
    stop_traffic();
    wait_cycles(1);
    clear_core_state();
    broadcast_expected = 1;
    fork
      wait_cycles(24);
      begin
        repeat (8) @(posedge fabric_clk);
        ahb_read(REG_UPDATES, data, error);
        if (!error) begin
          fail("UPDATES read during core reset answered OKAY");
        end
        expect_register(REG_STATUS, 32'd0, "STATUS in core reset");
        expect_register(REG_ID, ID_VALUE, "ID in core reset");
        write_register(REG_CONTROL, 32'd1, "CONTROL in core reset");
        expect_register(REG_CONTROL, 32'd0, "CONTROL held clear in core reset");
      end
    join

    // A request and a register access in the first cycle after the reset
    line = {8'hB1, 22'd3, 8'd17};
    id_busy[1][0] = 1'b1;
    id_line[1][0] = line;
    id_way[1][0] = 2'd0;
    id_unique[1][0] = 1'b0;
    way_reserved[1][17][0] = 1'b1;
    script_queue[1].push_back(make_request(REQ_READ, line, 3'd0, STATE_I, 1'b0));
    @(posedge fabric_clk);
    #(0.6);
    rst_n = 1'b1;
    #(0.3);
    ahb_access(1'b0, REG_LOOKUPS, 32'd0, 3'd2, 1'b1);
    if (!ahb_error) begin
      fail("LOOKUPS read in the first cycle after the core reset answered OKAY");
    end
    wait_ready();
    drain();

    // Broadcast mode until software enables the filter again
    expect_register(REG_CONTROL, 32'd0, "CONTROL after core reset");
    expect_register(REG_STATUS, 32'd1, "STATUS after core reset");
    check_counters();
    check_error_register();
    random_profile();
    start_traffic();
    wait_cycles(600);
    stop_traffic();
    drain();
    set_filter(1'b1);
    start_traffic();
    wait_cycles(600);
    stop_traffic();
    drain();
    check_counters();
    check_error_register();
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    logic error;
    set_filter(1'b1);
    random_profile();
    use_pool(48, 12);

    // A sticky error that must survive a fabric reset
    send_request(6, make_request(REQ_RESERVED, {8'hC6, 30'd7}, 3'd0, STATE_I, 1'b0));
    start_traffic();
    wait_cycles(400);
    check_error_register();

    // Fabric reset alone, in the middle of a write-one-to-clear crossing
    fork
      begin
        @(posedge fabric_clk);
        ahb_settle();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = REG_ERROR;
        @(posedge fabric_clk);
        ahb_settle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0000_4000;
        @(posedge fabric_clk);
        #(0.7);
        fabric_rst_n = 1'b0;
      end
    join
    broadcast_expected = 2;

    // A new bad op lands while the fabric side is held in reset. A crossing that repeated the clear
    // afterwards would lose it.
    wait_cycles(10);
    send_request(6, make_request(REQ_RESERVED, {8'hC6, 30'd8}, 3'd0, STATE_I, 1'b0));
    error_expected[14] = 1'b1;
    @(posedge fabric_clk);
    #(0.9);
    fabric_rst_n = 1'b1;
    #(0.3);

    // An access in the first cycle after it is sampled at E1, while the register block is still in reset,
    // and answers ERROR. The next one is served. ID reads non-zero, so a lost transfer cannot pass.
    ahb_access(1'b0, REG_ID, 32'd0, 3'd2, 1'b1);
    if (!ahb_error) begin
      fail("ID read at E1 after fabric reset answered OKAY");
    end
    expect_register(REG_ID, ID_VALUE, "ID after the error at E1");
    expect_register(REG_CONTROL, 32'd0, "CONTROL after fabric reset");
    check_error_register();
    wait_filter_active(1'b0);
    wait_cycles(8);
    broadcast_expected = 1;
    write_register(REG_ERROR, 32'h0000_4000, "ERROR");
    error_expected[14] = 1'b0;
    check_error_register();

    // The filter comes back through the crossing
    wait_cycles(300);
    stop_traffic();
    drain();
    set_filter(1'b1);
    start_traffic();
    wait_cycles(500);
    stop_traffic();
    drain();
    check_counters();
    check_error_register();

    fabric_reset_edges();
  endtask

  // Offers that are first seen at the edge after rst_n is sampled low, the first edge at which the core
  // domain's synchronized reset is asserted. A READ and a SNOOP_ACK at two core ports, a system snoop and an
  // AHB-Lite read of a core-domain register must not be taken there. The three port offers stay up through
  // the reset and the sweep, and must be taken in the first cycle of ready with their usual outcome.
  task automatic run_reset_edges();
    line_t read_line;
    line_t ack_line;
    line_t snoop_line;
    set_filter(1'b1);
    random_profile();
    use_pool(48, 12);
    start_traffic();
    wait_cycles(400);
    stop_traffic();
    drain();

    // rst_n falls well inside a cycle, so the synchronizer samples it at the next edge (A1) and the
    // synchronized reset is asserted from there. The offers go up after A1 and are first seen at A2.
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    clear_core_state();
    broadcast_expected = 1;
    keep_offers_in_reset = 1'b1;

    read_line = {8'hB4, 22'd5, 8'd41};
    id_busy[1][2] = 1'b1;
    id_line[1][2] = read_line;
    id_way[1][2] = 2'd3;
    id_unique[1][2] = 1'b0;
    way_reserved[1][41][3] = 1'b1;
    core_line_busy[{3'd1, read_line}] = 1'b1;
    script_queue[1].push_back(make_request(REQ_READ, read_line, 3'd2, STATE_I, 1'b0));

    // Core 2 keeps its lines through the reset, and answers a snoop after it with a SNOOP_ACK
    ack_line = {8'hB4, 22'd6, 8'd42};
    cache[2][42][1] = {1'b1, STATE_S, ack_line};
    script_queue[2].push_back(make_request(REQ_SNOOP_ACK, ack_line, 3'd1, STATE_S, 1'b0));

    snoop_line = {8'hB4, 22'd7, 8'd43};
    system_script.push_back(make_system(1'b1, 8'd77, snoop_line));

    fork
      begin
        @(posedge clk);
        repeat (6) begin
          @(posedge clk);
          if (req_ready[1] !== 1'b0 || req_ready[2] !== 1'b0 || sys_ready !== 1'b0) begin
            fail($sformatf("ready while the synchronized reset is asserted: cores %b system %b", req_ready,
                           sys_ready));
          end
          if (req_valid[1] !== 1'b1 || req_valid[2] !== 1'b1 || sys_valid !== 1'b1) begin
            fail("bench: an offer is not up in the core reset");
          end
        end
      end
      begin
        // Sampled at the first fabric edge after the fall, at which the fabric domain's view of the core
        // reset is asserted
        ahb_access(1'b0, REG_LOOKUPS, 32'd0, 3'd2, 1'b1);
        if (!ahb_error) begin
          fail("LOOKUPS read at the first fabric edge of the core reset answered OKAY");
        end
      end
    join
    wait_cycles(24);
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    wait_ready();
    wait_cycles(2);
    keep_offers_in_reset = 1'b0;
    if (offer_valid[1] || offer_valid[2] || system_offer_valid) begin
      fail("an offer held through the core reset was not taken");
    end else if (request_taken_cycle[1] != sweep_done_cycle || request_taken_cycle[2] != sweep_done_cycle ||
                 system_taken_cycle != sweep_done_cycle) begin
      fail($sformatf("offers taken in cycles %0d, %0d and %0d, ready from cycle %0d", request_taken_cycle[1],
                     request_taken_cycle[2], system_taken_cycle, sweep_done_cycle));
    end
    drain();

    // The SNOOP_ACK reached the copy, and the counters show exactly the accesses after the reset
    script_lookup(3, 0, ack_line, 2, 1'b0);
    drain();
    check_counters();
    check_error_register();
    set_filter(1'b1);
    random_profile();
    start_traffic();
    wait_cycles(400);
    stop_traffic();
    drain();
    check_counters();
  endtask

  // The last fabric_clk edge, for placing pulses between two of them
  realtime fabric_edge_time = 0.0;

  always @(posedge fabric_clk) begin
    fabric_edge_time = $realtime;
  end

  // rst_n low across one core edge and between two fabric edges, so that the fabric domain never samples it
  task automatic short_core_pulse();
    do begin
      @(posedge clk);
    end while ($realtime - fabric_edge_time > 2.0 - 1.45 * period_ns);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns);
    rst_n = 1'b1;
  endtask

  // Reset pulses below the minimum low time, and what the interface specifies for them
  task automatic run_short_resets();
    set_filter(1'b1);
    random_profile();
    use_pool(48, 12);
    start_traffic();
    wait_cycles(500);

    // A core reset that the fabric domain misses. CONTROL keeps its 1, and the core domain stays in
    // broadcast mode until it has seen the bit at 0.
    stop_traffic();
    drain();
    short_core_pulse();
    clear_core_state();
    broadcast_expected = 1;
    wait_ready();
    drain();
    expect_register(REG_CONTROL, 32'd1, "CONTROL after a short core reset");
    expect_register(REG_STATUS, 32'd1, "STATUS after a short core reset");
    start_traffic();
    wait_cycles(300);
    write_register(REG_CONTROL, 32'd1, "CONTROL");
    wait_cycles(300);
    expect_register(REG_STATUS, 32'd1, "STATUS after writing 1 over 1");
    stop_traffic();
    drain();
    set_filter(1'b0);
    set_filter(1'b1);
    start_traffic();
    wait_cycles(300);
    stop_traffic();
    drain();
    check_counters();

    // A fabric reset that no fabric edge samples. The core half of the crossings resets, so lanes may show
    // broadcast for a few cycles, and nothing else changes. The last register access was a read, so its
    // repeat on the core side is not seen.
    start_traffic();
    broadcast_expected = 2;
    @(posedge fabric_clk);
    #(0.3);
    fabric_rst_n = 1'b0;
    #(1.4);
    fabric_rst_n = 1'b1;
    wait_cycles(40);
    broadcast_expected = 0;
    expect_register(REG_CONTROL, 32'd1, "CONTROL after a fabric pulse between edges");
    expect_register(REG_STATUS, 32'd3, "STATUS after a fabric pulse between edges");
    wait_cycles(200);
    stop_traffic();
    drain();
    check_counters();
    check_error_register();

    // A fabric reset sampled by one edge only. It is a whole fabric reset, with ERROR at E1.
    start_traffic();
    broadcast_expected = 2;
    @(posedge fabric_clk);
    #(1.3);
    fabric_rst_n = 1'b0;
    #(1.6);
    fabric_rst_n = 1'b1;
    #(0.3);
    ahb_access(1'b1, REG_CONTROL, 32'd1, 3'd2, 1'b1);
    if (!ahb_error) begin
      fail("CONTROL write at E1 after a one-edge fabric reset answered OKAY");
    end
    expect_register(REG_CONTROL, 32'd0, "CONTROL after a one-edge fabric reset");
    wait_filter_active(1'b0);
    wait_cycles(8);
    broadcast_expected = 1;
    wait_cycles(200);
    stop_traffic();
    drain();
    check_counters();
    check_error_register();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic error;
    logic [2:0] size;
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_STATUS, 32'd1, "STATUS");
    check_error_register();
    check_counters();

    // Read-only and unmapped offsets
    write_register(REG_ID, 32'hFFFF_FFFF, "ID");
    expect_register(REG_ID, ID_VALUE, "ID after write");
    write_register(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_register(REG_STATUS, 32'd1, "STATUS after write");
    for (int offset = 'h030; offset < 'h1000; offset += 'h1F4) begin
      write_register(12'(offset & 12'hFFC), 32'hA5A5_A5A5, "unmapped");
      expect_register(12'(offset & 12'hFFC), 32'd0, $sformatf("unmapped %h", offset & 12'hFFC));
    end
    expect_register(12'hFFC, 32'd0, "unmapped FFC");

    // CONTROL holds bit 0 only
    write_register(REG_CONTROL, 32'hFFFF_FFFF, "CONTROL");
    expect_register(REG_CONTROL, 32'd1, "CONTROL");
    wait_filter_active(1'b1);
    expect_register(REG_STATUS, 32'd3, "STATUS with the filter on");
    broadcast_expected = 0;

    // Narrow sizes behave as word accesses
    for (int size_index = 0; size_index < 2; size_index++) begin
      size = 3'(size_index);
      ahb_access(1'b0, REG_ID, 32'd0, size);
      if (ahb_error || ahb_read_data !== ID_VALUE) begin
        fail($sformatf("ID read with size %0d gave %h", size, ahb_read_data));
      end
    end

    // Back-to-back fabric-register reads, zero wait states
    begin
      int accepted;
      int completed;
      @(posedge fabric_clk);
      ahb_settle();
      accepted = ahb_accepted;
      completed = ahb_completed;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_haddr = REG_ID;
      ahb_wait_accepted(accepted);
      ahb_settle();
      ahb_haddr = REG_CONTROL;
      ahb_wait_accepted(accepted + 1);
      ahb_settle();
      ahb_haddr = REG_STATUS;
      ahb_wait_accepted(accepted + 2);
      ahb_settle();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_wait_completed(completed + 2);
      if (ahb_data_log.size() < 3 || ahb_data_log[$-2] !== ID_VALUE || ahb_data_log[$-1] !== 32'd1 ||
          ahb_data_log[$] !== 32'd3) begin
        fail("pipelined reads of ID, CONTROL and STATUS gave wrong data");
      end
    end

    // A transfer is ignored while HREADY is low, or without HSEL, or when IDLE
    @(posedge fabric_clk);
    ahb_settle();
    hready_hold_low = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_CONTROL;
    @(posedge fabric_clk);
    ahb_settle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd0;
    hready_hold_low = 1'b0;
    @(posedge fabric_clk);
    ahb_settle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CONTROL;
    @(posedge fabric_clk);
    ahb_settle();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    @(posedge fabric_clk);
    ahb_settle();
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    @(posedge fabric_clk);
    expect_register(REG_CONTROL, 32'd1, "CONTROL after ignored writes");

    // Counters and sticky errors with known traffic
    random_profile();
    use_pool(40, 10);
    start_traffic();
    for (int core = 0; core < CORES; core++) begin
      send_request(core, make_request(core[0] ? REQ_NONE : REQ_RESERVED, {8'hBB, 30'(core)}, 3'd0, STATE_I, 1'b0));
    end
    wait_cycles(800);
    stop_traffic();
    drain();
    check_counters();
    error_expected[15:8] = 8'hFF;
    check_error_register();
    write_register(REG_ERROR, 32'h0000_0100, "ERROR");
    error_expected[8] = 1'b0;
    check_error_register();
    write_register(REG_ERROR, 32'h0000_FE00, "ERROR");
    error_expected = '0;
    check_error_register();

    // Filter off again
    write_register(REG_CONTROL, 32'd0, "CONTROL");
    broadcast_expected = 2;
    wait_filter_active(1'b0);
    broadcast_expected = 1;
    expect_register(REG_STATUS, 32'd1, "STATUS with the filter off");
  endtask

  task automatic run_random();
    set_filter(1'b1);
    random_profile();
    use_pool(64, 8);
    start_traffic();
    wait_cycles(6000);

    // Filter off and on again under traffic
    broadcast_expected = 2;
    write_register(REG_CONTROL, 32'd0, "CONTROL");
    wait_filter_active(1'b0);
    stop_traffic();
    drain();
    broadcast_expected = 1;
    start_traffic();
    wait_cycles(2000);
    broadcast_expected = 2;
    write_register(REG_CONTROL, 32'd1, "CONTROL");
    wait_filter_active(1'b1);
    stop_traffic();
    drain();
    broadcast_expected = 0;

    // Write-back heavy phase with a small pool
    use_pool(24, 4);
    evict_percent = 40;
    dirty_percent = 90;
    start_traffic();
    wait_cycles(5000);
    stop_traffic();
    drain();
    check_counters();
    check_error_register();
  endtask

  // Watchdog
  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    fail("watchdog expired");
    finish_run();
  end

  // Main. Each test runs in a process of its own once both resets are done. The simulator inlines every
  // task into its caller, and a single process that called all twelve compiled for about four minutes.
  bit reset_done = 1'b0;

  initial begin
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int core = 0; core < CORES; core++) begin
      core_traffic[core] = 1'b0;
      hold_fills[core] = 1'b0;
      hold_acks[core] = 1'b0;
      line_counter[core] = core;
    end
    reset_both();
    reset_done = 1'b1;
    if (!(test_name inside {"workload", "filter", "credits", "ack_flood", "core_reset", "fabric_reset",
                            "registers", "random", "system_priority", "snoop_rate", "reset_edges",
                            "short_resets"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "filter") begin
      run_filter();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "credits") begin
      run_credits();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "ack_flood") begin
      run_ack_flood();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "fabric_reset") begin
      run_fabric_reset();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "system_priority") begin
      run_system_priority();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "snoop_rate") begin
      run_snoop_rate();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "reset_edges") begin
      run_reset_edges();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "short_resets") begin
      run_short_resets();
      finish_run();
    end
  end

endmodule
