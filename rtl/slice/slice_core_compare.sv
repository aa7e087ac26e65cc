// Tag compare for the four ways of one core, with the two latest writes merged in
module slice_core_compare
  import sf_pkg::*;
(
  input  tag_t        lookup_tag,
  input  logic [63:0] low_word,
  input  logic [63:0] high_word,
  input  logic [3:0]  current_select,
  input  logic        current_hit,
  input  state_t      current_state,
  input  logic [3:0]  previous_select,
  input  logic        previous_hit,
  input  state_t      previous_state,
  output logic [3:0]  way_hit,
  output state_t      way_state [4]
);

  way_entry_t stored [4];

  assign stored[0] = low_word[31:0];
  assign stored[1] = low_word[63:32];
  assign stored[2] = high_word[31:0];
  assign stored[3] = high_word[63:32];

  // The previous write landed on the edge that captured the read, so its bits may be unknown and must come
  // from the write itself. The current write lands only after this compare.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (current_select[way]) begin
        way_hit[way] = current_hit;
        way_state[way] = current_state;
      end else if (previous_select[way]) begin
        way_hit[way] = previous_hit;
        way_state[way] = previous_state;
      end else begin
        way_hit[way] = stored[way].state != STATE_I && stored[way].tag == lookup_tag;
        way_state[way] = stored[way].state;
      end
    end
  end

endmodule
