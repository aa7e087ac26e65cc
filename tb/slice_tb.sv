// Self-checking testbench of filter_slice
`timescale 1ns / 1ps

module slice_tb;
  import sf_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int SWEEP_CYCLES = SETS_PER_SLICE;
  localparam int READY_AFTER_RESET_MAX = 72;
  localparam int PIPELINE_LATENCY = 5;
  localparam int HISTORY_DEPTH = 64;
  localparam int WATCHDOG_CYCLES = 60000;

  // Clock and ports
  real period_ns;
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  wire [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic lk_valid;
  wire lk_ready;
  lookup_t lk_data;
  logic up_valid;
  wire up_ready;
  update_t up_data;
  wire rs_valid;
  logic rs_ready;
  wire [RS_W-1:0] rs_bits;
  wire credit_valid;
  slice_result_t rs_data;

  assign rs_data = slice_result_t'(rs_bits);

  filter_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_bits),
    .credit_valid(credit_valid)
  );

  // Run state
  string test_name;
  int unsigned seed;
  longint cycle;
  int error_count;
  bit finished;

  // Reset and sweep tracking
  bit in_reset;
  bit sweeping;
  longint reset_first_cycle;
  longint reset_release_cycle;
  int reset_cycles_left;
  int resets_done;
  int sweep_length_seen;

  // Lookups in flight, keyed by {source, id}
  typedef struct {
    lookup_t lookup;
    longint accepted;
    bit processed;
    bit late;
    bit disturbed;
  } lookup_record_t;

  lookup_record_t flight [int];
  int flight_order [$];
  int late_count;
  longint last_stage_b;

  // Tag copies with their history
  typedef struct packed {
    longint effective;
    logic [1:0] state;
    logic [TAG_W-1:0] tag;
  } version_t;

  version_t history [CORES][SETS_PER_SLICE][4][$];

  // Pending entries as the bench sees them
  typedef struct {
    int core;
    line_t line;
    longint created;
    longint retired;
    bit is_fill;
  } entry_t;

  entry_t entries_seen [$];

  // The reference model's cases also send updates that retire nothing, as the specification defines them
  bit orphans_allowed;

  // Credits and result port
  longint credit_cycles [$];
  int system_accepted;
  int credits_returned;
  bit previous_rs_valid;
  bit previous_rs_pop;
  slice_result_t previous_rs_data;
  bit backlog_possible;

  // Figures
  int latency_samples;
  int latency_max;
  int results_checked;
  int windowed_results;
  longint measure_start;
  longint measure_end;
  int measured_lookups;
  int measured_updates;

  // Per-cycle history for the lk_ready check
  localparam int LOOKBACK = 16;
  bit ready_history [LOOKBACK];
  bit quiet_history [LOOKBACK];
  bit calm_history [LOOKBACK];

  // Next-cycle rule, sampled by the assertion below
  logic next_cycle_checked;
  logic next_cycle_held;

  bit trace;

  // Failure reporting
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // Pseudo-random numbers, independent of the simulator's seed
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Line fields
  function automatic int set_of(line_t line);
    return int'(line[SET_W+1:2]);
  endfunction

  function automatic tag_t tag_of(line_t line);
    return line[LINE_W-1:SET_W+2];
  endfunction

  function automatic int key_of(logic [3:0] source, logic [7:0] id);
    return int'({source, id});
  endfunction

  // Tag copies
  function automatic void clear_copies();
    for (int core = 0; core < CORES; core++) begin
      for (int set = 0; set < SETS_PER_SLICE; set++) begin
        for (int way = 0; way < 4; way++) begin
          history[core][set][way].delete();
        end
      end
    end
  endfunction

  function automatic version_t copy_at(int core, int set, int way, longint stage_b);
    version_t found;
    found.effective = 0;
    found.state = STATE_I;
    found.tag = '0;
    for (int index = history[core][set][way].size() - 1; index >= 0; index--) begin
      if (history[core][set][way][index].effective <= stage_b) begin
        return history[core][set][way][index];
      end
    end
    return found;
  endfunction

  function automatic core_result_t compare_at(int core, line_t line, longint stage_b);
    core_result_t outcome;
    version_t version;
    outcome.state = STATE_I;
    outcome.way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      version = copy_at(core, set_of(line), way, stage_b);
      if (version.state != STATE_I && version.tag == tag_of(line)) begin
        outcome.state = state_t'(version.state);
        outcome.way = 2'(way);
      end
    end
    return outcome;
  endfunction

  function automatic bit result_matches(slice_result_t result, longint stage_b);
    core_result_t expected;
    for (int core = 0; core < CORES; core++) begin
      expected = compare_at(core, result.line, stage_b);
      if (result.cores[core].state !== expected.state || result.cores[core].way !== expected.way) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe_expected(line_t line, longint stage_b);
    string text;
    core_result_t expected;
    text = "";
    for (int core = CORES - 1; core >= 0; core--) begin
      expected = compare_at(core, line, stage_b);
      text = {text, $sformatf("%0d:%0d ", expected.state, expected.way)};
    end
    return text;
  endfunction

  function automatic string describe_result(slice_result_t result);
    string text;
    text = "";
    for (int core = CORES - 1; core >= 0; core--) begin
      text = {text, $sformatf("%0d:%0d ", result.cores[core].state, result.cores[core].way)};
    end
    return text;
  endfunction

  // An update accepted in cycle N is seen by stage B from N+1
  function automatic void record_update(update_t update, longint accepted);
    version_t version;
    int set;
    set = set_of(update.line);
    version.effective = accepted + 1;
    version.tag = tag_of(update.line);
    case (update.op)
      UP_FILL: version.state = update.state;
      UP_EVICT: version.state = STATE_I;
      UP_SNOOP_ACK: version.state = update.state;
      default: version.state = 2'b00;
    endcase
    if (update.op != UP_EVICT_DONE) begin
      history[update.core][set][update.way].push_back(version);
      if (history[update.core][set][update.way].size() > HISTORY_DEPTH) begin
        void'(history[update.core][set][update.way].pop_front());
      end
    end
    record_entries(update, accepted);
  endfunction

  // Entries that updates create and retire
  function automatic void record_entries(update_t update, longint accepted);
    entry_t entry;
    bit found;
    found = 1'b0;
    if (update.op == UP_EVICT && update.dirty) begin
      entry.core = int'(update.core);
      entry.line = update.line;
      entry.created = accepted;
      entry.retired = NEVER;
      entry.is_fill = 1'b0;
      entries_seen.push_back(entry);
    end
    if (update.op == UP_FILL || update.op == UP_EVICT_DONE) begin
      foreach (entries_seen[index]) begin
        if (!found && entries_seen[index].retired == NEVER && entries_seen[index].core == int'(update.core)
            && entries_seen[index].line == update.line
            && entries_seen[index].is_fill == (update.op == UP_FILL)) begin
          entries_seen[index].retired = accepted;
          found = 1'b1;
        end
      end
      if (!found && !orphans_allowed) begin
        fail($sformatf("update op %0d core %0d line %h finds no open entry to retire", update.op, update.core,
                       update.line));
      end
    end
    prune_entries();
  endfunction

  // An entry that retired before the oldest lookup in flight was accepted can block no compare
  function automatic void prune_entries();
    longint oldest;
    oldest = flight_order.size() > 0 ? flight[flight_order[0]].accepted : cycle;
    for (int index = entries_seen.size() - 1; index >= 0; index--) begin
      if (entries_seen[index].retired != NEVER && entries_seen[index].retired + 2 < oldest) begin
        entries_seen.delete(index);
      end
    end
  endfunction

  // A lookup whose stage B is in cycle stage_b has its stage A one cycle earlier. It waits on an entry that is
  // present then, counting the update register (accepted one cycle before stage A) as already applied, and on a
  // dirty EVICT accepted in the cycle before stage B, which stage B itself matches.
  function automatic bit entry_blocks(entry_t entry, line_t line, longint stage_b);
    if (entry.line != line) begin
      return 1'b0;
    end
    if (entry.is_fill) begin
      return entry.created < stage_b && entry.retired >= stage_b - 1;
    end
    return entry.created <= stage_b - 1 && entry.retired >= stage_b - 1;
  endfunction

  // A system snoop behind the head of the system queue is not a waiting slot that a core lookup matches, so a
  // core lookup may pass it on the same line
  function automatic bit older_snoop_may_yield(lookup_t older, lookup_t younger);
    return older.source == SOURCE_SYSTEM && younger.source != SOURCE_SYSTEM;
  endfunction

  function automatic bit blocked(int key, longint stage_b);
    lookup_record_t record;
    record = flight[key];
    foreach (entries_seen[index]) begin
      if (entry_blocks(entries_seen[index], record.lookup.line, stage_b)) begin
        return 1'b1;
      end
    end
    foreach (flight_order[index]) begin
      if (flight_order[index] != key && !flight[flight_order[index]].processed
          && flight[flight_order[index]].accepted < record.accepted) begin
        if (flight[flight_order[index]].lookup.line == record.lookup.line
            && !older_snoop_may_yield(flight[flight_order[index]].lookup, record.lookup)) begin
          return 1'b1;
        end
        if (record.lookup.source == SOURCE_SYSTEM && flight[flight_order[index]].lookup.source == SOURCE_SYSTEM) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Expected results from the case files
  typedef struct {
    slice_result_t result;
    bit exact;
    int index;
    int after;
    int prefix;
    int shown;
  } expectation_t;

  expectation_t expected_by_key [int][$];
  int expectations_left;

  `include "slice_traffic.svh"
  `include "slice_case_player.svh"

  // Lookup accepted at the lk_ pins
  function automatic void accept_lookup(lookup_t lookup);
    lookup_record_t record;
    int key;
    key = key_of(lookup.source, lookup.id);
    if (flight.exists(key)) begin
      fail($sformatf("stimulus error: source %0d id %0d already in flight", lookup.source, lookup.id));
    end
    record.lookup = lookup;
    record.accepted = cycle;
    record.processed = 1'b0;
    record.late = 1'b0;
    record.disturbed = late_count > 0 || backlog_possible;
    flight[key] = record;
    flight_order.push_back(key);
    if (lookup.source == SOURCE_SYSTEM) begin
      system_accepted++;
    end
  endfunction

  // A new result at the head of the result queue
  function automatic void check_result(slice_result_t result, bit exact);
    int key;
    lookup_record_t record;
    longint low;
    longint high;
    longint stage_b;
    bit found;
    expectation_t expectation;
    key = key_of(result.source, result.id);
    if (!flight.exists(key) || flight[key].processed) begin
      fail($sformatf("result for source %0d id %0d, which is not in flight", result.source, result.id));
      return;
    end
    record = flight[key];
    if (record.lookup.op !== result.op || record.lookup.line !== result.line) begin
      fail($sformatf("result source %0d id %0d carries op %0d line %h, lookup had op %0d line %h", result.source,
                     result.id, result.op, result.line, record.lookup.op, record.lookup.line));
    end

    // Order: same line, and system snoops among themselves
    foreach (flight_order[index]) begin
      if (flight_order[index] != key && !flight[flight_order[index]].processed
          && flight[flight_order[index]].accepted < record.accepted) begin
        if (flight[flight_order[index]].lookup.line == record.lookup.line
            && !older_snoop_may_yield(flight[flight_order[index]].lookup, record.lookup)) begin
          fail($sformatf("source %0d id %0d accepted %0d passed source %0d id %0d accepted %0d, both to line %h",
                         result.source, result.id, record.accepted, flight[flight_order[index]].lookup.source,
                         flight[flight_order[index]].lookup.id, flight[flight_order[index]].accepted, result.line));
        end
        if (result.source == SOURCE_SYSTEM && flight[flight_order[index]].lookup.source == SOURCE_SYSTEM) begin
          fail($sformatf("system snoop tag %0d passed an older system snoop", result.id));
        end
      end
    end

    // Window of stage B cycles
    low = record.accepted + 3;
    if (last_stage_b + 1 > low) begin
      low = last_stage_b + 1;
    end
    high = cycle - 2;
    if (exact) begin
      if (low < high) begin
        low = high;
      end
    end
    if (result.source == SOURCE_SYSTEM) begin
      if (credit_cycles.size() == 0) begin
        fail($sformatf("system snoop tag %0d reached the result port before its credit", result.id));
        return;
      end
      stage_b = credit_cycles.pop_front() - 1;
      if (stage_b < low || stage_b > high) begin
        fail($sformatf("credit of system snoop tag %0d puts its stage B at %0d, outside %0d to %0d", result.id,
                       stage_b, low, high));
      end
      low = stage_b;
      high = stage_b;
    end

    found = 1'b0;
    stage_b = low;
    while (!found && stage_b <= high) begin
      if (!blocked(key, stage_b) && result_matches(result, stage_b)) begin
        found = 1'b1;
      end else begin
        stage_b++;
      end
    end
    if (!found) begin
      fail($sformatf("source %0d id %0d op %0d line %h accepted %0d: got %s, expected %s for stage B in %0d to %0d%s",
                     result.source, result.id, result.op, result.line, record.accepted, describe_result(result),
                     describe_expected(result.line, high), low, high,
                     blocked(key, high) ? " (the lookup must still wait then)" : ""));
      stage_b = high;
    end
    if (exact) begin
      next_cycle_checked = 1'b1;
      next_cycle_held = found;
    end
    if (low != high) begin
      windowed_results++;
    end
    results_checked++;
    last_stage_b = stage_b;
    flight[key].processed = 1'b1;

    // A READ or READ_UNIQUE holds its FILL entry from here
    if (result.source != SOURCE_SYSTEM) begin
      entries_seen.push_back('{int'(result.source), result.line, stage_b, NEVER, 1'b1});
    end

    // Contention-free latency
    if (!record.disturbed && !record.late && cycle == record.accepted + PIPELINE_LATENCY) begin
      latency_samples++;
      if (cycle - record.accepted > latency_max) begin
        latency_max = int'(cycle - record.accepted);
      end
    end

    // Case file
    if (expected_by_key.exists(key) && expected_by_key[key].size() > 0) begin
      expectation = expected_by_key[key].pop_front();
      expectations_left--;
      if (!same_result(expectation.result, result)) begin
        fail($sformatf("source %0d id %0d line %h: got %s, reference model gives %s", result.source, result.id,
                       result.line, describe_result(result), describe_result(expectation.result)));
      end
      if (expectation.exact && cycle != record.accepted + PIPELINE_LATENCY) begin
        fail($sformatf("source %0d id %0d: result after %0d cycles, reference model gives %0d", result.source,
                       result.id, cycle - record.accepted, PIPELINE_LATENCY));
      end
      if (expectation.shown >= 0 && cycle - case_origin != longint'(expectation.shown)) begin
        fail($sformatf("source %0d id %0d line %h: result in case cycle %0d, reference model gives %0d",
                       result.source, result.id, result.line, cycle - case_origin, expectation.shown));
      end
      check_case_order(expectation);
    end else if (case_mode) begin
      fail($sformatf("source %0d id %0d: result that the reference model does not give", result.source, result.id));
    end
  endfunction

  function automatic bit same_result(slice_result_t expected, slice_result_t actual);
    return expected === actual;
  endfunction

  // Result taken from the port
  function automatic void pop_result(slice_result_t result);
    int key;
    key = key_of(result.source, result.id);
    if (!flight.exists(key)) begin
      return;
    end
    if (flight[key].late) begin
      late_count--;
    end
    flight.delete(key);
    foreach (flight_order[index]) begin
      if (flight_order[index] == key) begin
        flight_order.delete(index);
        break;
      end
    end
    traffic_result(result);
  endfunction

  // A lookup that misses its contention-free slot must have had to wait
  function automatic void check_lateness(bit shown_now, int shown_key, bit popped_now);
    int key;
    foreach (flight_order[index]) begin
      key = flight_order[index];
      if (!flight[key].late && flight[key].accepted + PIPELINE_LATENCY <= cycle) begin
        if (!(shown_now && popped_now && shown_key == key && flight[key].accepted + PIPELINE_LATENCY == cycle)) begin
          if (!flight[key].disturbed && !flight[key].processed
              && !blocked(key, flight[key].accepted + 3)) begin
            fail($sformatf("source %0d id %0d line %h accepted %0d has no result after %0d cycles and no reason to wait",
                           flight[key].lookup.source, flight[key].lookup.id, flight[key].lookup.line,
                           flight[key].accepted, PIPELINE_LATENCY));
          end
          flight[key].late = 1'b1;
          late_count++;
          foreach (flight_order[other]) begin
            if (flight[flight_order[other]].accepted > flight[key].accepted) begin
              flight[flight_order[other]].disturbed = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  // Everything in flight is discarded by a reset
  function automatic void discard_flight();
    flight.delete();
    flight_order.delete();
    entries_seen.delete();
    credit_cycles.delete();
    clear_copies();
    late_count = 0;
    last_stage_b = 0;
    system_accepted = 0;
    credits_returned = 0;
    backlog_possible = 1'b0;
    expected_by_key.delete();
    expectations_left = 0;
  endfunction

  // One cycle, evaluated at the falling edge: sample outputs, drive inputs, take the handshakes
  task automatic step();
    bit new_result;
    bit popped;
    bit lookup_taken;
    bit update_taken;
    int shown_key;
    slice_result_t result;

    next_cycle_checked = 1'b0;
    next_cycle_held = 1'b1;
    result = rs_data;

    // Sweep end
    if (sweeping && cycle > reset_release_cycle) begin
      if (lk_ready === 1'b1 || up_ready === 1'b1) begin
        sweep_length_seen = int'(cycle - reset_release_cycle);
        if (lk_ready !== 1'b1 || up_ready !== 1'b1) begin
          fail($sformatf("lk_ready %b and up_ready %b leave the sweep apart", lk_ready, up_ready));
        end
        if (sweep_length_seen < SWEEP_CYCLES || sweep_length_seen > READY_AFTER_RESET_MAX) begin
          fail($sformatf("ports ready %0d cycles after reset, expected %0d to %0d", sweep_length_seen, SWEEP_CYCLES,
                         READY_AFTER_RESET_MAX));
        end
        sweeping = 1'b0;
      end else if (cycle - reset_release_cycle > READY_AFTER_RESET_MAX) begin
        fail("ports not ready after the sweep");
        sweeping = 1'b0;
      end
    end

    // Ports during reset and sweep
    if (in_reset || sweeping) begin
      if (cycle > reset_first_cycle) begin
        if (lk_ready !== 1'b0 || up_ready !== 1'b0) begin
          fail($sformatf("lk_ready %b up_ready %b during reset or sweep", lk_ready, up_ready));
        end
        if (rs_valid !== 1'b0 || credit_valid !== 1'b0) begin
          fail($sformatf("rs_valid %b credit_valid %b during reset or sweep", rs_valid, credit_valid));
        end
      end
    end

    // Outputs in normal operation
    new_result = 1'b0;
    shown_key = -1;
    if (!in_reset && !sweeping) begin
      if (up_ready !== 1'b1) begin
        fail("up_ready low outside reset and sweep");
      end
      if (credit_valid === 1'b1) begin
        if (credits_returned >= system_accepted) begin
          fail("credit returned with no system snoop in flight");
        end else begin
          credits_returned++;
          credit_cycles.push_back(cycle);
          traffic_credit();
        end
      end else if (credit_valid !== 1'b0) begin
        fail("credit_valid unknown");
      end
      if (rs_valid === 1'b1) begin
        if (previous_rs_valid && !previous_rs_pop) begin
          if (result !== previous_rs_data) begin
            fail("rs_data changed while rs_valid waited for rs_ready");
          end
        end else if ($isunknown(result)) begin
          fail($sformatf("rs_data %h has unknown bits", result));
        end else begin
          new_result = 1'b1;
          shown_key = key_of(result.source, result.id);
          check_result(result, !backlog_possible);
        end
      end else if (rs_valid !== 1'b0) begin
        fail("rs_valid unknown");
      end else if (previous_rs_valid && !previous_rs_pop) begin
        fail("rs_valid dropped before rs_ready");
      end
      if (rs_valid !== 1'b1) begin
        backlog_possible = 1'b0;
      end
    end

    // Drive this cycle's inputs
    drive_inputs();

    // Handshakes
    lookup_taken = lk_valid && lk_ready === 1'b1 && rst_n && !in_reset && !sweeping;
    update_taken = up_valid && up_ready === 1'b1 && rst_n && !in_reset && !sweeping;
    popped = rs_valid === 1'b1 && rs_ready && rst_n && !in_reset && !sweeping;
    if (trace) begin
      if (lookup_taken) $display("%0d lookup source %0d id %0d op %0d line %h", cycle, lk_data.source, lk_data.id,
                                 lk_data.op, lk_data.line);
      if (update_taken) $display("%0d update core %0d op %0d way %0d state %0d dirty %0d line %h", cycle,
                                 up_data.core, up_data.op, up_data.way, up_data.state, up_data.dirty, up_data.line);
      if (new_result) $display("%0d result source %0d id %0d line %h %s", cycle, result.source, result.id,
                               result.line, describe_result(result));
      if (credit_valid === 1'b1) $display("%0d credit", cycle);
      $display("%0d ports lk %b/%b up %b/%b rs %b/%b late %0d", cycle, lk_valid, lk_ready, up_valid, up_ready,
               rs_valid, rs_ready, late_count);
    end
    if (lookup_taken) begin
      accept_lookup(lk_data);
      lookup_handshake();
      if (cycle >= measure_start && cycle < measure_end) begin
        measured_lookups++;
      end
    end
    if (update_taken) begin
      record_update(up_data, cycle);
      update_handshake();
      if (cycle >= measure_start && cycle < measure_end) begin
        measured_updates++;
      end
    end
    if (!in_reset && !sweeping) begin
      check_lateness(new_result, shown_key, popped);
    end
    if (popped) begin
      pop_result(result);
    end
    if (rs_valid === 1'b1 && !rs_ready && !in_reset && !sweeping) begin
      backlog_possible = 1'b1;
    end

    // An uncontended pipeline accepts every cycle
    for (int index = LOOKBACK - 1; index > 0; index--) begin
      ready_history[index] = ready_history[index - 1];
      quiet_history[index] = quiet_history[index - 1];
      calm_history[index] = calm_history[index - 1];
    end
    ready_history[0] = lk_ready === 1'b1;
    quiet_history[0] = late_count == 0 && !in_reset && !sweeping;
    calm_history[0] = !backlog_possible && !(rs_valid === 1'b1 && !rs_ready);
    check_lookup_ready();

    previous_rs_valid = rs_valid === 1'b1 && !in_reset && !sweeping;
    previous_rs_pop = popped;
    previous_rs_data = result;
  endtask

  // lk_ready at the middle of the history must be high if nothing waited around it
  function automatic void check_lookup_ready();
    localparam int MIDDLE = 6;
    for (int index = 0; index < LOOKBACK; index++) begin
      if (!quiet_history[index]) begin
        return;
      end
    end
    for (int index = MIDDLE; index < LOOKBACK; index++) begin
      if (!calm_history[index]) begin
        return;
      end
    end
    if (!ready_history[MIDDLE]) begin
      fail($sformatf("lk_ready low in cycle %0d with no lookup waiting and the result port flowing",
                     cycle - MIDDLE));
    end
  endfunction

  // Next-cycle rule: a result whose stage B is known reflects every update accepted before that cycle, and
  // none accepted in it or later
  next_cycle_rule: assert property (@(posedge clk) next_cycle_checked |-> next_cycle_held)
    else $error("next-cycle rule broken");

  // No transfer at an edge that samples rst_n low
  // The readies are read at the rising edge, after the inputs driven at the falling edge have settled, so a
  // ready that the slice gates with rst_n is judged as the edge sees it.
  always @(posedge clk) begin
    if (!rst_n && ((lk_valid && lk_ready === 1'b1) || (up_valid && up_ready === 1'b1))) begin
      fail($sformatf("lk %b/%b up %b/%b at an edge that samples rst_n low", lk_valid, lk_ready, up_valid, up_ready));
    end
  end

  // Reset pulse from the bench
  function automatic void start_reset(int length);
    if (case_active && expectations_left != 0) begin
      fail($sformatf("%0d results of the reference model missing at a reset", expectations_left));
    end
    in_reset = 1'b1;
    sweeping = 1'b0;
    reset_cycles_left = length;
    reset_first_cycle = cycle;
    rst_n = 1'b0;
    discard_flight();
    traffic_reset();
    player_reset();
  endfunction

  function automatic void drive_reset();
    if (in_reset) begin
      if (reset_cycles_left > 0) begin
        reset_cycles_left--;
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b1;
        in_reset = 1'b0;
        sweeping = 1'b1;
        reset_release_cycle = cycle;
        resets_done++;
      end
    end
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Main loop
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 17) ^ longint'(test_name.len());
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = random_state * 64'd1099511628211 ^ longint'(test_name[index]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    cycle = 0;
    error_count = 0;
    finished = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    lk_valid = 1'b0;
    lk_data = '0;
    up_valid = 1'b0;
    up_data = '0;
    rs_ready = 1'b0;
    in_reset = 1'b0;
    sweeping = 1'b0;
    reset_first_cycle = 0;
    reset_release_cycle = 0;
    reset_cycles_left = 0;
    resets_done = 0;
    sweep_length_seen = 0;
    late_count = 0;
    last_stage_b = 0;
    system_accepted = 0;
    credits_returned = 0;
    previous_rs_valid = 1'b0;
    previous_rs_pop = 1'b0;
    previous_rs_data = '0;
    backlog_possible = 1'b0;
    latency_samples = 0;
    latency_max = 0;
    results_checked = 0;
    windowed_results = 0;
    measure_start = NEVER;
    measure_end = NEVER;
    measured_lookups = 0;
    measured_updates = 0;
    expectations_left = 0;
    next_cycle_checked = 1'b0;
    next_cycle_held = 1'b1;
    for (int index = 0; index < LOOKBACK; index++) begin
      ready_history[index] = 1'b0;
      quiet_history[index] = 1'b0;
      calm_history[index] = 1'b0;
    end
    clear_copies();
    traffic_setup();
    player_setup();

    start_reset(4);
    while (!finished) begin
      @(negedge clk);
      cycle++;
      drive_reset();
      step();
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog: the run did not finish");
        finished = 1'b1;
      end
    end
    finish_run();
  end

  // End of run
  task automatic finish_run();
    foreach (flight_order[index]) begin
      $display("in flight: source %0d id %0d op %0d line %h accepted %0d", flight[flight_order[index]].lookup.source,
               flight[flight_order[index]].lookup.id, flight[flight_order[index]].lookup.op,
               flight[flight_order[index]].lookup.line, flight[flight_order[index]].accepted);
    end
    if (flight.size() != 0) begin
      fail($sformatf("%0d lookups never returned a result", flight.size()));
    end
    if (expectations_left != 0) begin
      fail($sformatf("%0d results of the reference model never appeared", expectations_left));
    end
    if (credit_cycles.size() != 0) begin
      fail($sformatf("%0d credits returned for no system snoop", credit_cycles.size()));
    end
    if (results_checked == 0) begin
      fail("no result was checked");
    end
    if (latency_samples > 0) begin
      $display("FIGURE result_latency_cycles %0d", latency_max);
    end
    if (measure_end != NEVER) begin
      $display("FIGURE lookups_per_kcycle %0d", measured_lookups * 1000 / int'(measure_end - measure_start));
      $display("FIGURE updates_per_kcycle %0d", measured_updates * 1000 / int'(measure_end - measure_start));
    end
    $display("slice_tb %s seed %0d: %0d cycles, %0d results (%0d in a window), %0d contention-free, %0d resets",
             test_name, seed, cycle, results_checked, windowed_results, latency_samples, resets_done);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

endmodule
