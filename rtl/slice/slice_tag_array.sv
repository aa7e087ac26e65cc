// Tag macros, write decode and reset sweep
//
// Sixteen macros hold the tags, core k in macro 2k (ways 0 and 1) and 2k+1 (ways 2 and 3), with the even
// way in the low half of each word. An update's {state, tag} goes to every write port at once, and only the
// macro of its core and way is enabled, with the mask picking the half. After reset a sweep writes I into
// all 64 sets of every macro, and lk_ready and up_ready stay low until it ends.
module slice_tag_array
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              read_valid,
  input  set_t              read_set,
  output logic [63:0]       read_data [MACROS_PER_SLICE],

  input  logic              update_valid,
  input  update_t           update,

  output logic              sweeping,
  output logic              current_write,
  output logic [2:0]        current_core,
  output logic [1:0]        current_way,
  output set_t              current_set,
  output way_entry_t        current_entry
);

  set_t        sweep_set;
  logic        write_enable [MACROS_PER_SLICE];
  set_t        write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == set_t'(SETS_PER_SLICE - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Update write
  assign current_write = update_valid & update.op != UP_EVICT_DONE;
  assign current_core = update.core;
  assign current_way = update.way;
  assign current_set = update.line[7:2];
  assign current_entry.state = update.op == UP_EVICT ? STATE_I : update.state;
  assign current_entry.tag = update.line[LINE_W-1:8];

  // Write bus
  always_comb begin
    if (sweeping) begin
      write_address = sweep_set;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_address = current_set;
      write_data = {current_entry, current_entry};
      write_mask = current_way[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end

    for (int macro = 0; macro < MACROS_PER_SLICE; macro++) begin
      write_enable[macro] = sweeping
                            || (current_write && int'(current_core) == macro / 2 && int'(current_way[1]) == macro % 2);
    end
  end

  // Macros
  for (genvar macro = 0; macro < MACROS_PER_SLICE; macro++) begin : g_macro
    sf_ram_64x64 ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_valid),
      .read_address(read_set),
      .read_data(read_data[macro]),
      .write_enable(write_enable[macro]),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

endmodule
