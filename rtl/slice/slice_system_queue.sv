// In-order wait queue for system snoops
//
// System snoops that have to wait join this queue at its tail and leave it only from the head, so they keep
// their order. Only the head is replayed, when it has just become head or when a retirement on its line
// wakes it, and it keeps its slot until its replay passes stage B. Stage B and stage A can both append in one
// cycle, the snoop from stage B first because it is the older one.
module slice_system_queue
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         append_from_b,
  input  lookup_t                      append_from_b_lookup,
  input  logic                         offer_from_a,
  input  logic                         append_from_a,
  input  lookup_t                      append_from_a_lookup,
  input  logic                         append_from_a_woken,

  input  logic                         head_selected,
  input  logic                         head_rewait,
  input  logic                         head_rewait_woken,
  input  logic                         head_leaves,

  input  logic                         wake_valid,
  input  line_t                        wake_line,
  input  logic [1:0]                   line_slice,

  output logic                         occupied,
  output logic                         head_eligible,
  output logic                         head_arrived,
  output lookup_t                      head_lookup
);

  localparam int INDEX_W = $clog2(SYSTEM_SLOTS);
  localparam int COUNT_W = $clog2(SYSTEM_SLOTS + 1);

  logic [INDEX_W-1:0] head;
  logic [COUNT_W-1:0] count;
  logic               head_woken;
  logic               head_in_flight;
  logic               head_arrival;

  // Line bits 1:0 are the slice's own, so only the bits above them are stored.
  logic [LINE_W-1:2]       slot_line [SYSTEM_SLOTS];
  logic [SYSTEM_SLOTS-1:0] slot_invalidate;
  logic [7:0]              slot_tag [SYSTEM_SLOTS];

  logic [INDEX_W-1:0]      tail;
  logic [SYSTEM_SLOTS-1:0] at_tail;
  logic [SYSTEM_SLOTS-1:0] after_tail;
  logic [SYSTEM_SLOTS-1:0] write_from_b;
  logic [SYSTEM_SLOTS-1:0] write_from_a;
  logic [COUNT_W-1:0]      count_without_a;
  logic [COUNT_W-1:0]      count_next;
  logic                    head_line_match;

  // Slot positions
  assign tail = head + INDEX_W'(count);

  always_comb begin
    for (int slot = 0; slot < SYSTEM_SLOTS; slot++) begin
      at_tail[slot] = tail == INDEX_W'(slot);
      after_tail[slot] = tail + 1'b1 == INDEX_W'(slot);
    end
  end

  // Occupancy
  // Stage A's append is the latest signal here, so it selects between two sums.
  assign count_without_a = count + COUNT_W'(append_from_b) - COUNT_W'(head_leaves);
  assign count_next = append_from_a ? count_without_a + 1'b1 : count_without_a;

  assign occupied = count != '0;

  // Head
  assign head_lookup.line = {slot_line[head], line_slice};
  assign head_lookup.op = slot_invalidate[head] ? LK_SNOOP_INVALIDATE : LK_SNOOP_SHARED;
  assign head_lookup.id = slot_tag[head];
  assign head_lookup.source = SOURCE_SYSTEM;

  assign head_eligible = occupied & head_woken & !head_in_flight & !head_arrived;
  assign head_arrival = (!occupied & (append_from_b | append_from_a))
                        | (head_leaves & (count > COUNT_W'(1) | append_from_a));
  assign head_line_match = slot_line[head] == wake_line[LINE_W-1:2];

  // Slot contents
  // Stage A's snoop is written into the free slot behind the tail whether or not it waits, because its wait
  // decision comes too late for the write enables. The slot counts only once the append is made. Stage B's
  // wait decision is also late, so it only picks between the two positions, which come from registers.
  // The slot behind the tail is free unless the queue is full and its head stays.
  always_comb begin
    for (int slot = 0; slot < SYSTEM_SLOTS; slot++) begin
      write_from_b[slot] = append_from_b & at_tail[slot];
      if (append_from_b) begin
        write_from_a[slot] = offer_from_a & after_tail[slot] & count < COUNT_W'(SYSTEM_SLOTS - 1);
      end else begin
        write_from_a[slot] = offer_from_a & at_tail[slot] & (count < COUNT_W'(SYSTEM_SLOTS) | head_leaves);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SYSTEM_SLOTS; slot++) begin
      if (write_from_b[slot]) begin
        slot_line[slot] <= append_from_b_lookup.line[LINE_W-1:2];
        slot_invalidate[slot] <= append_from_b_lookup.op == LK_SNOOP_INVALIDATE;
        slot_tag[slot] <= append_from_b_lookup.id;
      end else if (write_from_a[slot]) begin
        slot_line[slot] <= append_from_a_lookup.line[LINE_W-1:2];
        slot_invalidate[slot] <= append_from_a_lookup.op == LK_SNOOP_INVALIDATE;
        slot_tag[slot] <= append_from_a_lookup.id;
      end
    end
  end

  // Queue state
  // A head that follows one that left is woken at once, because nothing could wake it while it was not at the
  // head. A head that stage B sends back to wait waits for the eviction that caused it. The arrival of a new
  // head reaches the age matrix one cycle late, to keep it off the stage A decision, and the head cannot be
  // replayed in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      head_woken <= 1'b0;
      head_in_flight <= 1'b0;
      head_arrived <= 1'b0;
    end else begin
      count <= count_next;
      head_arrived <= head_arrival;

      if (head_leaves) begin
        head <= head + 1'b1;
      end

      if (head_arrival) begin
        head_woken <= head_leaves | (!append_from_b & append_from_a_woken);
      end else if (head_rewait) begin
        head_woken <= head_rewait_woken;
      end else if (head_selected) begin
        head_woken <= 1'b0;
      end else if (wake_valid && head_line_match) begin
        head_woken <= 1'b1;
      end

      if (head_selected) begin
        head_in_flight <= 1'b1;
      end else if (head_rewait || head_leaves) begin
        head_in_flight <= 1'b0;
      end
    end
  end

endmodule
