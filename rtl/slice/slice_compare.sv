// Stage B tag compare over all eight cores
//
// Each core's four ways are compared with the lookup tag after the read words are merged with the two
// latest writes. The write in the update register lands after this compare, and the one before it landed
// on the edge that captured the read, so both replace what the macro returned for their way and set. The
// earlier write is already in the update register while the lookup is in stage A, so its compare is made
// there. Each strip gets its own stage B copy of the lookup tag and of that result, because one copy
// driving all 32 ways had to cross the slice.
module slice_compare
  import sf_pkg::*;
(
  input  logic        clk,

  input  tag_t        next_tag,
  input  set_t        next_set,
  input  tag_t        lookup_tag,
  input  set_t        lookup_set,
  input  logic [63:0] read_data [MACROS_PER_SLICE],

  input  logic        sweeping,
  input  logic        current_write,
  input  logic [2:0]  current_core,
  input  logic [1:0]  current_way,
  input  set_t        current_set,
  input  way_entry_t  current_entry,

  output logic [CORES-1:0][3:0] way_hit,
  output state_t      way_state [CORES][4]
);

  localparam int STRIPS = 2;
  localparam int CORES_PER_STRIP = CORES / STRIPS;

  // Previous write, from the update register during stage A
  logic previous_applies_next;
  logic previous_hit_next;

  logic [3:0] previous_select [CORES];
  tag_t       strip_tag [STRIPS];
  logic       strip_previous_hit [STRIPS];
  state_t     strip_previous_state [STRIPS];

  assign previous_applies_next = current_write & !sweeping & current_set == next_set;
  assign previous_hit_next = current_entry.state != STATE_I && current_entry.tag == next_tag;

  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES; core++) begin
      previous_select[core] <= (previous_applies_next && int'(current_core) == core) ? 4'(1) << current_way : 4'd0;
    end
    for (int strip = 0; strip < STRIPS; strip++) begin
      strip_tag[strip] <= next_tag;
      strip_previous_hit[strip] <= previous_hit_next;
      strip_previous_state[strip] <= current_entry.state;
    end
  end

  // Current write, from the update register during stage B
  logic current_applies;
  logic current_hit;

  assign current_applies = current_write & current_set == lookup_set;
  assign current_hit = current_entry.state != STATE_I && current_entry.tag == lookup_tag;

  // Per-core compare
  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic [3:0] current_select;

    assign current_select = (current_applies && int'(current_core) == core) ? 4'(1) << current_way : 4'd0;

    slice_core_compare compare (
      .lookup_tag(strip_tag[core / CORES_PER_STRIP]),
      .low_word(read_data[2 * core]),
      .high_word(read_data[2 * core + 1]),
      .current_select(current_select),
      .current_hit(current_hit),
      .current_state(current_entry.state),
      .previous_select(previous_select[core]),
      .previous_hit(strip_previous_hit[core / CORES_PER_STRIP]),
      .previous_state(strip_previous_state[core / CORES_PER_STRIP]),
      .way_hit(way_hit[core]),
      .way_state(way_state[core])
    );
  end

endmodule
