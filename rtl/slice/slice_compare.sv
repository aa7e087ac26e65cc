// Stage B tag compare over all eight cores
//
// Each core's four ways are compared with the lookup tag after the read words are merged with the two
// latest writes. The write in the update register lands after this compare, and the one before it landed
// on the edge that captured the read, so both replace what the macro returned for their way and set. Each
// write's own tag compare is made once here and shared by the cores.
module slice_compare
  import sf_pkg::*;
(
  input  tag_t        lookup_tag,
  input  set_t        lookup_set,
  input  logic [63:0] read_data [MACROS_PER_SLICE],

  input  logic        current_write,
  input  logic [2:0]  current_core,
  input  logic [1:0]  current_way,
  input  set_t        current_set,
  input  way_entry_t  current_entry,
  input  logic        previous_write,
  input  logic [2:0]  previous_core,
  input  logic [1:0]  previous_way,
  input  set_t        previous_set,
  input  way_entry_t  previous_entry,

  output logic [CORES-1:0][3:0] way_hit,
  output state_t      way_state [CORES][4]
);

  logic current_applies;
  logic previous_applies;
  logic current_hit;
  logic previous_hit;

  // Shared compares of the two writes
  assign current_applies = current_write & current_set == lookup_set;
  assign previous_applies = previous_write & previous_set == lookup_set;
  assign current_hit = current_entry.state != STATE_I && current_entry.tag == lookup_tag;
  assign previous_hit = previous_entry.state != STATE_I && previous_entry.tag == lookup_tag;

  // Per-core compare
  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic [3:0] current_select;
    logic [3:0] previous_select;

    assign current_select = (current_applies && int'(current_core) == core) ? 4'(1) << current_way : 4'd0;
    assign previous_select = (previous_applies && int'(previous_core) == core) ? 4'(1) << previous_way : 4'd0;

    slice_core_compare compare (
      .lookup_tag(lookup_tag),
      .low_word(read_data[2 * core]),
      .high_word(read_data[2 * core + 1]),
      .current_select(current_select),
      .current_hit(current_hit),
      .current_state(current_entry.state),
      .previous_select(previous_select),
      .previous_hit(previous_hit),
      .previous_state(previous_entry.state),
      .way_hit(way_hit[core]),
      .way_state(way_state[core])
    );
  end

endmodule
