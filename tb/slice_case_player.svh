// Cycle-timed stimulus and expected results written by the reference model

  localparam int CASE_DEPTH = 16384;
  localparam int CASE_END = 0;
  localparam int CASE_LOOKUP = 1;
  localparam int CASE_UPDATE = 2;
  localparam int CASE_RESULT_READY = 3;
  localparam int CASE_RESET = 4;

  logic [127:0] case_stimulus [CASE_DEPTH];
  logic [159:0] case_expected [CASE_DEPTH];
  bit case_mode;
  bit case_active;
  bit case_ended;
  int case_index;
  int case_phase;
  longint case_origin;
  longint case_end_cycle;
  lookup_t case_lookups [$];
  update_t case_updates [$];
  bit case_result_ready;

  // Result order that every timing of the reference model agrees on
  bit case_seen [CASE_DEPTH];
  int case_frontier;

  function automatic void player_setup();
    string stimulus_file;
    string expected_file;
    case_mode = 1'b0;
    case_active = 1'b0;
    case_ended = 1'b0;
    case_index = 0;
    case_phase = -1;
    case_origin = NEVER;
    case_end_cycle = NEVER;
    case_result_ready = 1'b1;
    case_frontier = 0;
    case (test_name)
      "ordering", "pending", "system_queue", "backpressure", "reset": case_mode = 1'b1;
      "workload", "random": case_mode = 1'b0;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    orphans_allowed = case_mode;
    if (!case_mode) begin
      return;
    end
    for (int index = 0; index < CASE_DEPTH; index++) begin
      case_stimulus[index] = '0;
      case_expected[index] = '0;
      case_seen[index] = 1'b0;
    end
    stimulus_file = {"tests/cases/slice/", test_name, "_stimulus.hex"};
    expected_file = {"tests/cases/slice/", test_name, "_expected.hex"};
    $readmemh(stimulus_file, case_stimulus);
    $readmemh(expected_file, case_expected);
    if (case_stimulus[0][111:108] == 4'(CASE_END)) begin
      fail($sformatf("case file %s is missing or empty", stimulus_file));
    end
    case_active = 1'b1;
  endfunction

  // Expected results of one phase (the part of a case between resets)
  function automatic void load_expectations(int phase);
    expectation_t expectation;
    int key;
    for (int index = 0; index < CASE_DEPTH; index++) begin
      if (case_expected[index][127:124] == 4'd1 && int'(case_expected[index][123:120]) == phase) begin
        expectation.result = slice_result_t'(case_expected[index][RS_W-1:0]);
        expectation.exact = case_expected[index][112];
        expectation.index = index;
        expectation.prefix = int'(case_expected[index][111:98]);
        expectation.after = int'(case_expected[index][97:84]);
        expectation.shown = int'(case_expected[index][143:128]) - 1;
        key = key_of(expectation.result.source, expectation.result.id);
        expected_by_key[key].push_back(expectation);
        expectations_left++;
      end
    end
  endfunction

  // A result follows the one that the model puts last before it in every timing, and every result that
  // the model puts before it, up to its prefix, in every timing
  function automatic void check_case_order(expectation_t expectation);
    if (expectation.after != 0 && !case_seen[expectation.after - 1]) begin
      fail($sformatf("source %0d id %0d line %h came before the result it must follow (record %0d)",
                     expectation.result.source, expectation.result.id, expectation.result.line,
                     expectation.after - 1));
    end
    if (case_frontier < expectation.prefix) begin
      fail($sformatf("source %0d id %0d line %h came while record %0d, which the model puts before it, is missing",
                     expectation.result.source, expectation.result.id, expectation.result.line, case_frontier));
    end
    case_seen[expectation.index] = 1'b1;
    while (case_frontier < CASE_DEPTH && case_seen[case_frontier]) begin
      case_frontier++;
    end
  endfunction

  function automatic void player_reset();
    if (!case_mode || !case_active) begin
      return;
    end
    if (case_lookups.size() != 0 || case_updates.size() != 0) begin
      fail("case out of step: offers still pending at a reset");
    end
    case_lookups.delete();
    case_updates.delete();
    case_origin = NEVER;
    case_phase++;
    load_expectations(case_phase);
  endfunction

  // Release the records that are due, then present the heads of the queues
  function automatic void player_drive();
    logic [127:0] record;
    int kind;
    if (case_origin == NEVER && !in_reset && !sweeping) begin
      case_origin = cycle;
    end
    while (case_origin != NEVER && !case_ended && !in_reset
           && case_origin + longint'(case_stimulus[case_index][127:112]) <= cycle) begin
      record = case_stimulus[case_index];
      kind = int'(record[111:108]);
      case_index++;
      case (kind)
        CASE_END: begin
          case_ended = 1'b1;
          case_end_cycle = cycle;
          case_index--;
        end
        CASE_LOOKUP: case_lookups.push_back(lookup_t'(record[LK_W-1:0]));
        CASE_UPDATE: case_updates.push_back(update_t'(record[UP_W-1:0]));
        CASE_RESULT_READY: case_result_ready = record[0];
        CASE_RESET: begin
          start_reset(int'(record[7:0]));
        end
        default: fail($sformatf("case record %0d has unknown kind %0d", case_index - 1, kind));
      endcase
    end
    lk_valid = case_lookups.size() > 0;
    if (case_lookups.size() > 0) begin
      lk_data = case_lookups[0];
    end
    up_valid = case_updates.size() > 0;
    if (case_updates.size() > 0) begin
      up_data = case_updates[0];
    end
    rs_ready = case_result_ready;

    // The case is over once everything it started has come back
    if (case_ended && case_lookups.size() == 0 && case_updates.size() == 0 && flight.size() == 0
        && rs_valid !== 1'b1) begin
      case_active = 1'b0;
      if (expectations_left != 0) begin
        fail($sformatf("%0d results of the reference model never appeared", expectations_left));
        expectations_left = 0;
      end
      $display("slice_tb case %s done at cycle %0d, %0d results", test_name, cycle, results_checked);
      if (traffic_enabled) begin
        expected_by_key.delete();
        case_mode = 1'b0;
        orphans_allowed = 1'b0;
        traffic_start();
      end else begin
        finished = 1'b1;
      end
    end else if (case_ended && cycle > case_end_cycle + 5000) begin
      fail("case did not drain");
      finished = 1'b1;
    end
  endfunction

  function automatic void drive_inputs();
    if (case_active) begin
      player_drive();
    end else if (traffic_enabled && !traffic_on && !finished && !in_reset && !sweeping && !traffic_draining) begin
      traffic_start();
      traffic_drive();
    end else if (traffic_on) begin
      traffic_drive();
    end else begin
      lk_valid = 1'b0;
      up_valid = 1'b0;
      rs_ready = 1'b1;
    end
  endfunction

  function automatic void lookup_handshake();
    if (case_active) begin
      void'(case_lookups.pop_front());
    end else begin
      traffic_lookup_taken();
    end
  endfunction

  function automatic void update_handshake();
    if (case_active) begin
      void'(case_updates.pop_front());
    end else begin
      traffic_update_taken();
    end
  endfunction

  function automatic void traffic_done();
    finished = 1'b1;
  endfunction
