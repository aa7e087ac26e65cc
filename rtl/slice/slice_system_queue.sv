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

  line_t                   slot_line [SYSTEM_SLOTS];
  logic [SYSTEM_SLOTS-1:0] slot_invalidate;
  logic [7:0]              slot_tag [SYSTEM_SLOTS];

  logic [INDEX_W-1:0] tail;
  logic [INDEX_W-1:0] second_tail;
  logic [COUNT_W-1:0] count_without_a;
  logic [COUNT_W-1:0] count_next;
  logic               second_tail_free;
  logic               head_line_match;

  // Slot positions
  assign tail = head + INDEX_W'(count);
  assign second_tail = tail + INDEX_W'(append_from_b);

  // Occupancy
  // Stage A's append is the latest signal here, so it selects between two sums.
  assign count_without_a = count + COUNT_W'(append_from_b) - COUNT_W'(head_leaves);
  assign count_next = append_from_a ? count_without_a + 1'b1 : count_without_a;

  assign occupied = count != '0;

  // Head
  assign head_lookup.line = slot_line[head];
  assign head_lookup.op = slot_invalidate[head] ? LK_SNOOP_INVALIDATE : LK_SNOOP_SHARED;
  assign head_lookup.id = slot_tag[head];
  assign head_lookup.source = SOURCE_SYSTEM;

  assign head_eligible = occupied & head_woken & !head_in_flight & !head_arrived;
  assign head_arrival = (!occupied & (append_from_b | append_from_a))
                        | (head_leaves & (count > COUNT_W'(1) | append_from_a));
  assign head_line_match = slot_line[head][LINE_W-1:2] == wake_line[LINE_W-1:2];

  // Slot contents
  // Stage A's snoop is written into the free slot behind the tail whether or not it waits, because its wait
  // decision comes too late for the write enables. The slot counts only once the append is made.
  assign second_tail_free = count_without_a < COUNT_W'(SYSTEM_SLOTS);

  always_ff @(posedge clk) begin
    if (append_from_b) begin
      slot_line[tail] <= append_from_b_lookup.line;
      slot_invalidate[tail] <= append_from_b_lookup.op == LK_SNOOP_INVALIDATE;
      slot_tag[tail] <= append_from_b_lookup.id;
    end
    if (offer_from_a && second_tail_free) begin
      slot_line[second_tail] <= append_from_a_lookup.line;
      slot_invalidate[second_tail] <= append_from_a_lookup.op == LK_SNOOP_INVALIDATE;
      slot_tag[second_tail] <= append_from_a_lookup.id;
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
