// Reactive traffic of eight cores and the system snoop port, kept within the slice's contracts

  typedef struct {
    bit valid;
    bit reserved;
    logic [1:0] state;
    tag_t tag;
    bit dirty;
  } cache_way_t;

  typedef struct {
    bit active;
    line_t line;
    lk_op_t op;
    int way;
    bit fill_queued;
  } core_read_t;

  typedef struct {
    update_t update;
    longint due;
  } queued_update_t;

  typedef struct {
    line_t line;
    logic [1:0] way;
    longint due;
    bit evict_accepted;
  } evict_done_t;

  cache_way_t cache [CORES][SETS_PER_SLICE][4];
  core_read_t reads [CORES][8];
  int core_entries [CORES];
  queued_update_t update_queue [CORES][$];
  evict_done_t evict_done_queue [CORES][$];
  int line_busy [longint];

  // Traffic settings
  bit traffic_enabled;
  bit traffic_on;
  bit traffic_draining;
  longint traffic_cycles;
  longint traffic_end;
  longint drain_start;
  int lookup_percent;
  int system_percent;
  int unique_percent;
  int evict_percent;
  int backpressure_percent;
  int backpressure_burst;
  int fill_delay;
  int ack_delay;
  int evict_done_delay;
  int reset_count_planned;
  longint next_reset_cycle;
  bit spread_lines;
  logic [1:0] slice_index;
  int pool_sets [$];
  tag_t pool_tags [$];

  // Offers at the ports
  int system_credits;
  int system_tag;
  bit lookup_offered;
  bit update_offered;
  bit update_offer_done;
  int update_offer_core;
  int update_offer_index;
  int update_round_robin;
  int lookup_round_robin;
  int ready_low_left;

  function automatic void traffic_setup();
    traffic_enabled = 1'b0;
    traffic_on = 1'b0;
    traffic_draining = 1'b0;
    traffic_cycles = 0;
    traffic_end = NEVER;
    drain_start = NEVER;
    lookup_percent = 60;
    system_percent = 25;
    unique_percent = 50;
    evict_percent = 0;
    backpressure_percent = 0;
    backpressure_burst = 1;
    fill_delay = 8;
    ack_delay = 4;
    evict_done_delay = 40;
    reset_count_planned = 0;
    next_reset_cycle = NEVER;
    spread_lines = 1'b0;
    slice_index = 2'(seed % 4);
    update_round_robin = 0;
    lookup_round_robin = 0;
    ready_low_left = 0;
    pool_sets.delete();
    pool_tags.delete();
    case (test_name)
      "workload": begin
        traffic_enabled = 1'b1;
        traffic_cycles = 2400;
        lookup_percent = 100;
        fill_delay = 0;
        ack_delay = 0;
        evict_done_delay = 16;
        spread_lines = 1'b1;
        for (int set = 0; set < SETS_PER_SLICE; set++) begin
          pool_sets.push_back(set);
        end
        for (int index = 0; index < 12; index++) begin
          pool_tags.push_back(tag_t'(next_random()));
        end
      end
      "random", "backpressure", "reset": begin
        traffic_enabled = 1'b1;
        traffic_cycles = 5000;
        unique_percent = 25;
        evict_percent = 15;
        if (test_name == "backpressure") begin
          traffic_cycles = 3000;
          backpressure_percent = 30;
          backpressure_burst = 40;
          lookup_percent = 80;
        end else if (test_name == "reset") begin
          traffic_cycles = 3000;
          reset_count_planned = 2;
          backpressure_percent = 4;
          backpressure_burst = 8;
        end else begin
          backpressure_percent = 6;
          backpressure_burst = 12;
        end
        for (int index = 0; index < 4; index++) begin
          pool_sets.push_back(32 + random_below(32));
        end
        for (int index = 0; index < 6; index++) begin
          pool_tags.push_back(tag_t'(next_random()));
        end
      end
      default: begin
      end
    endcase
    traffic_reset();
  endfunction

  function automatic void traffic_reset();
    for (int core = 0; core < CORES; core++) begin
      for (int set = 0; set < SETS_PER_SLICE; set++) begin
        for (int way = 0; way < 4; way++) begin
          cache[core][set][way] = '{1'b0, 1'b0, STATE_I, '0, 1'b0};
        end
      end
      for (int id = 0; id < 8; id++) begin
        reads[core][id] = '{1'b0, '0, LK_READ, 0, 1'b0};
      end
      core_entries[core] = 0;
      update_queue[core].delete();
      evict_done_queue[core].delete();
    end
    line_busy.delete();
    system_credits = SYSTEM_CREDITS;
    system_tag = 0;
    lookup_offered = 1'b0;
    update_offered = 1'b0;
    update_offer_done = 1'b0;
    update_offer_core = 0;
    update_offer_index = 0;
  endfunction

  function automatic void traffic_start();
    traffic_on = 1'b1;
    traffic_draining = 1'b0;
    traffic_end = cycle + traffic_cycles;
    if (test_name == "workload") begin
      measure_start = cycle + 200;
      measure_end = cycle + 2200;
    end
    if (reset_count_planned > 0) begin
      next_reset_cycle = cycle + 400 + random_below(600);
    end
  endfunction

  function automatic void busy_change(line_t line, int amount);
    longint key;
    key = longint'(line);
    if (!line_busy.exists(key)) begin
      line_busy[key] = 0;
    end
    line_busy[key] += amount;
    if (line_busy[key] <= 0) begin
      line_busy.delete(key);
    end
  endfunction

  function automatic bit busy(line_t line);
    return line_busy.exists(longint'(line));
  endfunction

  function automatic line_t pick_line();
    int set;
    tag_t tag;
    set = pool_sets[random_below(pool_sets.size())];
    tag = pool_tags[random_below(pool_tags.size())];
    return {tag, 6'(set), slice_index};
  endfunction

  function automatic line_t line_of(int set, tag_t tag);
    return {tag, 6'(set), slice_index};
  endfunction

  function automatic void queue_update(int core, up_op_t op, line_t line, int way, logic [1:0] state, bit dirty,
                                       int delay);
    queued_update_t entry;
    entry.update.line = line;
    entry.update.dirty = dirty;
    entry.update.state = state_t'(state);

    // Fields that the op does not use carry noise, which the slice must ignore
    if (op == UP_EVICT) begin
      entry.update.state = state_t'(random_below(4));
    end else begin
      entry.update.dirty = 1'(random_below(2));
    end
    entry.update.way = 2'(way);
    entry.update.op = op;
    entry.update.core = 3'(core);
    entry.due = cycle + delay;
    update_queue[core].push_back(entry);
  endfunction

  // A READ or READ_UNIQUE from one core, with its victim's EVICT sent at once
  function automatic bit try_core_lookup(int core);
    int id;
    line_t line;
    int set;
    int held;
    int victim;
    int need;
    cache_way_t way_state;
    id = -1;
    for (int index = 0; index < 8; index++) begin
      if (id < 0 && !reads[core][index].active) begin
        id = index;
      end
    end
    if (id < 0) begin
      return 1'b0;
    end
    line = pick_line();
    if (spread_lines && busy(line)) begin
      return 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      if (reads[core][index].active && reads[core][index].line == line) begin
        return 1'b0;
      end
    end
    set = set_of(line);
    held = -1;
    for (int way = 0; way < 4; way++) begin
      if (cache[core][set][way].valid && cache[core][set][way].tag == tag_of(line)) begin
        held = way;
      end
    end

    // Upgrade of a shared line
    if (held >= 0) begin
      if (cache[core][set][held].state != STATE_S || cache[core][set][held].reserved) begin
        return 1'b0;
      end
      if (core_entries[core] + 1 > PENDING_PER_CORE) begin
        return 1'b0;
      end
      cache[core][set][held].reserved = 1'b1;
      reads[core][id] = '{1'b1, line, LK_READ_UNIQUE, held, 1'b0};
      core_entries[core]++;
    end else begin

      // Miss: an invalid way, else a valid one that is not waiting for a fill
      victim = -1;
      for (int way = 0; way < 4; way++) begin
        if (victim < 0 && !cache[core][set][way].valid && !cache[core][set][way].reserved) begin
          victim = way;
        end
      end
      if (victim < 0) begin
        held = random_below(4);
        for (int step = 0; step < 4; step++) begin
          if (victim < 0 && !cache[core][set][(held + step) % 4].reserved) begin
            victim = (held + step) % 4;
          end
        end
      end
      if (victim < 0) begin
        return 1'b0;
      end
      way_state = cache[core][set][victim];
      need = 1;
      if (way_state.valid && way_state.dirty) begin
        need = 2;
      end
      if (core_entries[core] + need > PENDING_PER_CORE) begin
        return 1'b0;
      end
      if (way_state.valid) begin
        queue_update(core, UP_EVICT, line_of(set, way_state.tag), victim, STATE_I, way_state.dirty, 0);
        if (way_state.dirty) begin
          evict_done_queue[core].push_back('{line_of(set, way_state.tag), 2'(victim), NEVER, 1'b0});
          core_entries[core]++;
          busy_change(line_of(set, way_state.tag), 1);
        end
      end
      cache[core][set][victim] = '{1'b0, 1'b1, STATE_I, tag_of(line), 1'b0};
      reads[core][id] = '{1'b1, line, chance(unique_percent) ? LK_READ_UNIQUE : LK_READ, victim, 1'b0};
      core_entries[core]++;
    end
    lk_data.line = line;
    lk_data.op = reads[core][id].op;
    lk_data.id = 8'(id);
    lk_data.source = 4'(core);
    busy_change(line, 2);
    return 1'b1;
  endfunction

  function automatic bit try_system_lookup();
    line_t line;
    if (system_credits == 0) begin
      return 1'b0;
    end
    line = pick_line();
    if (spread_lines && busy(line)) begin
      return 1'b0;
    end
    lk_data.line = line;
    lk_data.op = chance(unique_percent) ? LK_SNOOP_INVALIDATE : LK_SNOOP_SHARED;
    lk_data.id = 8'(system_tag);
    lk_data.source = SOURCE_SYSTEM;
    system_tag = (system_tag + 1) % 256;
    system_credits--;
    busy_change(line, 1);
    return 1'b1;
  endfunction

  // A line leaves a core's cache without a miss behind it
  function automatic void try_evict(int core);
    int set;
    int way;
    cache_way_t way_state;
    set = pool_sets[random_below(pool_sets.size())];
    way = random_below(4);
    way_state = cache[core][set][way];
    if (!way_state.valid || way_state.reserved) begin
      return;
    end
    if (way_state.dirty) begin
      if (core_entries[core] + 1 > PENDING_PER_CORE) begin
        return;
      end
      evict_done_queue[core].push_back('{line_of(set, way_state.tag), 2'(way), NEVER, 1'b0});
      core_entries[core]++;
      busy_change(line_of(set, way_state.tag), 1);
    end
    queue_update(core, UP_EVICT, line_of(set, way_state.tag), way, STATE_I, way_state.dirty, 0);
    cache[core][set][way] = '{1'b0, 1'b0, STATE_I, '0, 1'b0};
  endfunction

  // Offer a new lookup
  function automatic void offer_lookup();
    bit offered;
    int core;
    offered = 1'b0;
    if (!chance(lookup_percent)) begin
      return;
    end
    if (spread_lines) begin
      for (int attempt = 0; attempt < 27 && !offered; attempt++) begin
        core = (lookup_round_robin + attempt) % 9;
        if (core == 8) begin
          offered = try_system_lookup();
        end else begin
          offered = try_core_lookup(core);
        end
      end
      lookup_round_robin = (lookup_round_robin + 1) % 9;
    end else if (chance(system_percent)) begin
      offered = try_system_lookup();
    end else begin
      offered = try_core_lookup(random_below(CORES));
    end
    lookup_offered = offered;
  endfunction

  // Offer the next update of some core, round-robin
  function automatic void offer_update();
    int core;
    for (int attempt = 0; attempt < CORES && !update_offered; attempt++) begin
      core = (update_round_robin + attempt) % CORES;
      for (int index = 0; index < evict_done_queue[core].size(); index++) begin
        if (!update_offered && evict_done_queue[core][index].evict_accepted
            && evict_done_queue[core][index].due <= cycle) begin
          up_data.line = evict_done_queue[core][index].line;
          up_data.dirty = 1'(random_below(2));
          up_data.state = state_t'(random_below(4));
          up_data.way = evict_done_queue[core][index].way;
          up_data.op = UP_EVICT_DONE;
          up_data.core = 3'(core);
          update_offered = 1'b1;
          update_offer_done = 1'b1;
          update_offer_core = core;
          update_offer_index = index;
        end
      end
      if (!update_offered && update_queue[core].size() > 0 && update_queue[core][0].due <= cycle) begin
        up_data = update_queue[core][0].update;
        update_offered = 1'b1;
        update_offer_done = 1'b0;
        update_offer_core = core;
      end
    end
    update_round_robin = (update_round_robin + 1) % CORES;
  endfunction

  function automatic void traffic_drive();
    // Result port
    if (ready_low_left > 0) begin
      ready_low_left--;
      rs_ready = 1'b0;
    end else if (chance(backpressure_percent)) begin
      ready_low_left = random_below(backpressure_burst);
      rs_ready = 1'b0;
    end else begin
      rs_ready = 1'b1;
    end

    // A reset in mid-traffic
    if (!in_reset && !sweeping && cycle >= next_reset_cycle) begin
      reset_count_planned--;
      next_reset_cycle = reset_count_planned > 0 ? cycle + 500 + random_below(600) : NEVER;
      start_reset(1 + random_below(6));

      // Offer a READ and a dirty EVICT on pool lines from the first edge that samples rst_n low to the end
      // of the reset. Either one, if the slice kept it, would leave an entry that a later lookup waits on.
      lk_valid = 1'b1;
      lk_data.source = 4'(random_below(CORES));
      lk_data.id = 8'(random_below(8));
      lk_data.op = LK_READ;
      lk_data.line = pick_line();
      up_valid = 1'b1;
      up_data.core = 3'(random_below(CORES));
      up_data.op = UP_EVICT;
      up_data.way = 2'(random_below(4));
      up_data.state = STATE_I;
      up_data.dirty = 1'b1;
      up_data.line = pick_line();
      return;
    end

    if (!lookup_offered && !traffic_draining && !in_reset) begin
      offer_lookup();
    end
    if (!traffic_draining && !in_reset && chance(evict_percent)) begin
      try_evict(random_below(CORES));
    end
    if (!update_offered && !in_reset && !sweeping) begin
      offer_update();
    end
    lk_valid = lookup_offered;
    up_valid = update_offered;
    if (in_reset) begin
      // Keep offering through reset to show that nothing is taken
      lk_valid = 1'b1;
      up_valid = 1'b1;
    end

    if (!traffic_draining && cycle >= traffic_end) begin
      traffic_draining = 1'b1;
      drain_start = cycle;
    end
    if (traffic_draining && !lookup_offered && !update_offered && traffic_idle()) begin
      traffic_on = 1'b0;
      traffic_done();
    end else if (traffic_draining && cycle > drain_start + 5000) begin
      fail("traffic did not drain");
      traffic_on = 1'b0;
      traffic_done();
    end
  endfunction

  function automatic bit traffic_idle();
    if (flight.size() != 0 || system_credits != SYSTEM_CREDITS || rs_valid === 1'b1) begin
      return 1'b0;
    end
    for (int core = 0; core < CORES; core++) begin
      if (core_entries[core] != 0 || update_queue[core].size() != 0 || evict_done_queue[core].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void traffic_lookup_taken();
    lookup_offered = 1'b0;
  endfunction

  function automatic void traffic_update_taken();
    update_t update;
    update = up_data;
    update_offered = 1'b0;
    if (update_offer_done) begin
      evict_done_queue[update_offer_core].delete(update_offer_index);
      core_entries[update_offer_core]--;
      busy_change(update.line, -1);
      return;
    end
    void'(update_queue[update_offer_core].pop_front());
    if (update.op == UP_EVICT && update.dirty) begin
      for (int index = 0; index < evict_done_queue[update_offer_core].size(); index++) begin
        if (evict_done_queue[update_offer_core][index].line == update.line
            && !evict_done_queue[update_offer_core][index].evict_accepted) begin
          evict_done_queue[update_offer_core][index].evict_accepted = 1'b1;
          evict_done_queue[update_offer_core][index].due = cycle + 1 + random_below(evict_done_delay);
          break;
        end
      end
    end
    if (update.op == UP_FILL) begin
      for (int id = 0; id < 8; id++) begin
        if (reads[update_offer_core][id].active && reads[update_offer_core][id].fill_queued
            && reads[update_offer_core][id].line == update.line) begin
          reads[update_offer_core][id].active = 1'b0;
          core_entries[update_offer_core]--;
          busy_change(update.line, -1);
        end
      end
    end
  endfunction

  function automatic void traffic_credit();
    if (traffic_on) begin
      system_credits++;
    end
  endfunction

  // A core's reaction to a result: the requester fills, and every snooped core acknowledges a change
  function automatic void traffic_result(slice_result_t result);
    int set;
    int way;
    logic [1:0] fill_state;
    bit invalidate;
    bit others;
    if (!traffic_on) begin
      return;
    end
    set = set_of(result.line);
    busy_change(result.line, -1);
    invalidate = result.op == LK_READ_UNIQUE || result.op == LK_SNOOP_INVALIDATE;
    others = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      if (core != int'(result.source) && result.cores[core].state != STATE_I) begin
        others = 1'b1;
      end
    end
    if (result.source != SOURCE_SYSTEM) begin
      if (reads[result.source][result.id].active && reads[result.source][result.id].line == result.line) begin
        way = reads[result.source][result.id].way;
        fill_state = (result.op == LK_READ_UNIQUE || !others) ? STATE_EM : STATE_S;
        queue_update(int'(result.source), UP_FILL, result.line, way, fill_state, 1'b0, random_below(fill_delay + 1));
        cache[result.source][set][way] = '{1'b1, 1'b0, fill_state, tag_of(result.line),
                                           fill_state == STATE_EM && chance(75)};
        reads[result.source][result.id].fill_queued = 1'b1;
      end
    end
    for (int core = 0; core < CORES; core++) begin
      if (core != int'(result.source) && result.cores[core].state != STATE_I
          && (invalidate || result.cores[core].state != STATE_S)) begin
        snooped(core, result.line, invalidate);
      end
    end
  endfunction

  function automatic void snooped(int core, line_t line, bit invalidate);
    int set;
    set = set_of(line);
    for (int way = 0; way < 4; way++) begin
      if (cache[core][set][way].valid && cache[core][set][way].tag == tag_of(line)) begin
        if (invalidate) begin
          queue_update(core, UP_SNOOP_ACK, line, way, STATE_I, 1'b0, random_below(ack_delay + 1));
          cache[core][set][way].valid = 1'b0;
          cache[core][set][way].dirty = 1'b0;
        end else if (cache[core][set][way].state != STATE_S) begin
          queue_update(core, UP_SNOOP_ACK, line, way, STATE_S, 1'b0, random_below(ack_delay + 1));
          cache[core][set][way].state = STATE_S;
          cache[core][set][way].dirty = 1'b0;
        end
      end
    end
  endfunction
