// Pending table, replay and the control of stages A and B
//
// Each core owns PENDING_PER_CORE slots, which hold its FILL and EVICT entries and its waiting lookups, and
// system snoops wait in their own in-order queue. A lookup enters stage A from the input registers or, ahead
// of them, as the oldest woken waiter, and stage A matches its line against every slot and the update
// register to decide whether it goes on or waits. Stage B sends it to wait once more when the update register
// holds a dirty EVICT of its line, because that entry did not exist when stage A looked.
module slice_pending_table
  import sf_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  input  logic    reserve_ok,
  input  logic    lookup_valid,
  input  lookup_t lookup,
  output logic    lookup_take,
  input  logic    update_valid,
  input  update_t update,

  output logic    enter,
  output logic    stage_a_valid,
  output set_t    stage_a_set,
  output tag_t    stage_a_tag,
  output logic    stage_a_release,
  output logic    stage_b_valid,
  output lookup_t stage_b_lookup,
  output logic    stage_b_release,
  output logic    credit_return
);

  localparam int SLOTS = CORES * PENDING_PER_CORE;
  localparam int AGE_ENTRIES = SLOTS + 1;
  localparam int HEAD = SLOTS;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILL,
    SLOT_EVICT,
    SLOT_WAIT
  } slot_status_t;

  // Line bits 1:0 select the slice, so they are equal for every line held here. The table stores only
  // the bits above them and a replay takes bits 1:0 from the last new lookup.
  typedef logic [LINE_W-1:2] stored_line_t;

  function automatic logic same_line(input stored_line_t first, input stored_line_t second);
    return first == second;
  endfunction

  // Core slots
  slot_status_t     slot_status [SLOTS];
  logic [SLOTS-1:0] slot_woken;
  stored_line_t     slot_line [SLOTS];
  logic [1:0]       line_slice;
  logic [SLOTS-1:0] slot_unique;
  logic [7:0]       slot_id [SLOTS];
  // The way of an EVICT entry is stored with it, although nothing in the slice reads it yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       slot_way [SLOTS];
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage registers
  lookup_t                stage_a_lookup;
  stored_line_t           stage_a_compare_line;
  lookup_t                stage_a_lookup_next;
  logic                   stage_a_replay;
  logic                   stage_a_head;
  logic [SLOTS-1:0]       stage_a_replay_slot;
  logic [AGE_ENTRIES-1:0] stage_a_older;
  logic [SLOTS-1:0]       stage_b_slot;
  logic                   stage_b_head;

  // Update decode
  logic update_fill;
  logic update_evict_done;
  logic update_creates;
  logic update_wakes;

  assign update_fill = update_valid & update.op == UP_FILL;
  assign update_evict_done = update_valid & update.op == UP_EVICT_DONE;
  assign update_creates = update_valid & update.op == UP_EVICT & update.dirty;
  assign update_wakes = update_fill | update_evict_done;

  // Slot matches
  logic [SLOTS-1:0] lookup_match;
  logic [SLOTS-1:0] update_match;
  logic [SLOTS-1:0] retire;
  logic [SLOTS-1:0] wake;
  logic [SLOTS-1:0] entry_hit;
  logic [SLOTS-1:0] waiter_hit;

  // An entry that matches the lookup matches the update exactly when the update matches the lookup, so
  // the stage A decision uses that one compare in place of the table's update matches, which come late.
  logic             update_same_line;
  logic [SLOTS-1:0] retire_kind;

  assign update_same_line = same_line(update.line[LINE_W-1:2], stage_a_compare_line);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_match[slot] = same_line(slot_line[slot], stage_a_compare_line);
      update_match[slot] = same_line(slot_line[slot], update.line[LINE_W-1:2]);

      retire_kind[slot] = int'(update.core) == slot / PENDING_PER_CORE
                          && ((update_fill && slot_status[slot] == SLOT_FILL)
                              || (update_evict_done && slot_status[slot] == SLOT_EVICT));
      retire[slot] = update_match[slot] & retire_kind[slot];
      wake[slot] = update_wakes & update_match[slot] & slot_status[slot] == SLOT_WAIT;

      entry_hit[slot] = lookup_match[slot] & !(update_same_line & retire_kind[slot])
                        & (slot_status[slot] == SLOT_FILL || slot_status[slot] == SLOT_EVICT);
      waiter_hit[slot] = lookup_match[slot] & stage_a_older[slot] & slot_status[slot] == SLOT_WAIT;
    end
  end

  // System queue head match
  // Only the head counts as an older waiter. The snoops behind it cannot be replayed, so a lookup that
  // waited for them could spin until the queue moved and keep the head itself from being replayed.
  // A head that arrived on the edge that selected this replay is younger than it, though the age matrix
  // does not know yet.
  logic    queue_occupied;
  logic    head_eligible;
  logic    head_arrived;
  lookup_t head_lookup;
  logic    head_older;
  logic    head_hit;

  assign head_older = stage_a_older[HEAD] & !(stage_a_replay & head_arrived);
  assign head_hit = queue_occupied & head_older
                    & same_line(head_lookup.line[LINE_W-1:2], stage_a_compare_line);

  // Slot allocation
  // A dirty EVICT takes the highest free slot of its core and a new lookup the lowest, so that both can
  // allocate in one cycle whenever the core has two free slots.
  logic [2:0]       stage_a_core;
  logic [SLOTS-1:0] evict_slot;
  logic [SLOTS-1:0] allocate_slot;
  logic [SLOTS-1:0] stage_a_slot;

  assign stage_a_core = stage_a_lookup.source[2:0];

  always_comb begin
    evict_slot = '0;
    for (int core = 0; core < CORES; core++) begin
      for (int index = 0; index < PENDING_PER_CORE; index++) begin
        if (int'(update.core) == core && slot_status[core * PENDING_PER_CORE + index] == SLOT_FREE) begin
          evict_slot = '0;
          evict_slot[core * PENDING_PER_CORE + index] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    allocate_slot = '0;
    for (int core = 0; core < CORES; core++) begin
      for (int index = PENDING_PER_CORE - 1; index >= 0; index--) begin
        if (int'(stage_a_core) == core && slot_status[core * PENDING_PER_CORE + index] == SLOT_FREE
            && !(update_creates && evict_slot[core * PENDING_PER_CORE + index])) begin
          allocate_slot = '0;
          allocate_slot[core * PENDING_PER_CORE + index] = 1'b1;
        end
      end
    end
  end

  assign stage_a_slot = stage_a_replay ? stage_a_replay_slot : allocate_slot;

  // Stage A decision
  // A core lookup that finds no free slot of its own core is beyond the credit contract. It cannot wait, so
  // it goes on and leaves no entry.
  logic stage_a_system;
  logic stage_a_has_slot;
  logic entry_present;
  logic older_waiting;
  logic order_wait;
  logic stage_a_wait;
  logic stage_a_woken;
  logic stage_a_new_core;
  logic stage_b_system;
  logic stage_b_wait;

  assign stage_a_system = stage_a_lookup.source[3];
  assign stage_a_has_slot = |stage_a_slot;
  assign stage_a_new_core = stage_a_valid & !stage_a_system & !stage_a_replay;

  assign entry_present = |entry_hit | (update_creates & update_same_line);
  assign older_waiting = |waiter_hit | head_hit;
  assign order_wait = stage_a_system & !stage_a_replay & (queue_occupied | (stage_b_wait & stage_b_system));

  assign stage_a_wait = stage_a_valid & (stage_a_system | stage_a_has_slot)
                        & (entry_present | older_waiting | order_wait);
  assign stage_a_woken = !entry_present;
  assign stage_a_release = stage_a_wait;

  // Stage B decision
  assign stage_b_system = stage_b_lookup.source[3];
  assign stage_b_wait = stage_b_valid & update_creates
                        & same_line(update.line[LINE_W-1:2], stage_b_lookup.line[LINE_W-1:2])
                        & (stage_b_system | |stage_b_slot);
  assign stage_b_release = stage_b_wait;
  assign credit_return = stage_b_valid & stage_b_system & !stage_b_wait;

  // Replay selection
  logic [AGE_ENTRIES-1:0]                  eligible;
  logic [AGE_ENTRIES-1:0]                  oldest;
  logic [AGE_ENTRIES-1:0]                  arrival;
  logic [AGE_ENTRIES-1:0][AGE_ENTRIES-1:0] older;
  logic [AGE_ENTRIES-1:0]                  selected_older;
  logic                                    replay_any;
  logic                                    enter_replay;
  lookup_t                                 replay_lookup;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = slot_status[slot] == SLOT_WAIT && slot_woken[slot];
    end
    eligible[HEAD] = head_eligible;
  end

  assign arrival[SLOTS-1:0] = stage_a_new_core ? allocate_slot : '0;
  assign arrival[HEAD] = head_arrived;

  slice_age_matrix #(
    .ENTRIES(AGE_ENTRIES)
  ) age (
    .clk(clk),
    .arrival(arrival),
    .eligible(eligible),
    .oldest(oldest),
    .older(older)
  );

  assign replay_any = |eligible;
  assign enter_replay = reserve_ok & replay_any;
  assign lookup_take = reserve_ok & !replay_any & lookup_valid;
  assign enter = enter_replay | lookup_take;

  // Replayed lookup and the entries older than it
  always_comb begin
    replay_lookup = head_lookup & {LK_W{oldest[HEAD]}};
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_t slot_lookup;
      slot_lookup.line = {slot_line[slot], line_slice};
      slot_lookup.op = slot_unique[slot] ? LK_READ_UNIQUE : LK_READ;
      slot_lookup.id = slot_id[slot];
      slot_lookup.source = 4'(slot / PENDING_PER_CORE);
      replay_lookup = replay_lookup | (slot_lookup & {LK_W{oldest[slot]}});
    end

    for (int entry = 0; entry < AGE_ENTRIES; entry++) begin
      selected_older[entry] = |(older[entry] & oldest) & !arrival[entry];
    end
  end

  // Stage A register
  assign stage_a_set = stage_a_lookup.line[7:2];
  assign stage_a_tag = stage_a_lookup.line[LINE_W-1:8];
  assign stage_a_lookup_next = enter_replay ? replay_lookup : lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= enter;
    end
  end

  // The compares take their own copy of the line, because the line starts the longest path in the slice
  // and its other readers would double the load.
  always_ff @(posedge clk) begin
    stage_a_lookup <= stage_a_lookup_next;
    stage_a_compare_line <= stage_a_lookup_next.line[LINE_W-1:2];
    stage_a_replay <= enter_replay;
    stage_a_head <= enter_replay & oldest[HEAD];
    stage_a_replay_slot <= enter_replay ? oldest[SLOTS-1:0] : '0;
    stage_a_older <= enter_replay ? selected_older : '1;
  end

  // Slice bits of the line for replays, from any new lookup
  always_ff @(posedge clk) begin
    if (stage_a_valid && !stage_a_replay) begin
      line_slice <= stage_a_lookup.line[1:0];
    end
  end

  // Stage B register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid & !stage_a_wait;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_lookup <= stage_a_lookup;
    stage_b_slot <= stage_a_system ? '0 : stage_a_slot;
    stage_b_head <= stage_a_head;
  end

  // Core slot state
  // Stage A writes the slot of its own lookup with a decision that already counts this cycle's retirement,
  // so it wins over a wake. A replay selection also wins over a wake, because the replay sees the retirement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_status[slot] <= SLOT_FREE;
      end
      slot_woken <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (stage_a_valid && !stage_a_system && stage_a_slot[slot]) begin
          slot_status[slot] <= stage_a_wait ? SLOT_WAIT : SLOT_FILL;
          slot_woken[slot] <= stage_a_wait & stage_a_woken;
        end else if (retire[slot]) begin
          slot_status[slot] <= SLOT_FREE;
        end else if (stage_b_wait && stage_b_slot[slot]) begin
          slot_status[slot] <= SLOT_WAIT;
          slot_woken[slot] <= 1'b0;
        end else if (update_creates && evict_slot[slot]) begin
          slot_status[slot] <= SLOT_EVICT;
        end else if (enter_replay && oldest[slot]) begin
          slot_woken[slot] <= 1'b0;
        end else if (wake[slot]) begin
          slot_woken[slot] <= 1'b1;
        end
      end
    end
  end

  // Core slot contents
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (stage_a_new_core && allocate_slot[slot]) begin
        slot_line[slot] <= stage_a_lookup.line[LINE_W-1:2];
        slot_unique[slot] <= stage_a_lookup.op == LK_READ_UNIQUE;
        slot_id[slot] <= stage_a_lookup.id;
      end else if (update_creates && evict_slot[slot]) begin
        slot_line[slot] <= update.line[LINE_W-1:2];
        slot_way[slot] <= update.way;
      end
    end
  end

  // System queue
  slice_system_queue system_queue (
    .clk(clk),
    .rst_n(rst_n),
    .append_from_b(stage_b_wait & stage_b_system & !stage_b_head),
    .append_from_b_lookup(stage_b_lookup),
    .offer_from_a(stage_a_valid & stage_a_system & !stage_a_head),
    .append_from_a(stage_a_wait & stage_a_system & !stage_a_head),
    .append_from_a_lookup(stage_a_lookup),
    .append_from_a_woken(stage_a_woken),
    .head_selected(enter_replay & oldest[HEAD]),
    .head_rewait((stage_a_wait & stage_a_head) | (stage_b_wait & stage_b_head)),
    .head_rewait_woken(stage_a_head & stage_a_woken),
    .head_leaves(stage_b_valid & stage_b_head & !stage_b_wait),
    .wake_valid(update_wakes),
    .wake_line(update.line),
    .line_slice(line_slice),
    .occupied(queue_occupied),
    .head_eligible(head_eligible),
    .head_arrived(head_arrived),
    .head_lookup(head_lookup)
  );

endmodule
