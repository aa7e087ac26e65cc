// Filter slice: a quarter of the duplicate tags, with its pending table
//
// A lookup passes the input register, stage A (table match and macro read), stage B (merge and tag
// compare) and stage C (result assembly), and reaches the result port five cycles after it was accepted.
// An update sits in the update register for one cycle, in which it writes its macro and changes the table.
// A lookup holds a result queue entry from stage A on, so no stage ever stalls, and it gives the entry back
// when it has to wait.
module filter_slice
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         lk_valid,
  output logic                         lk_ready,
  input  logic [LK_W-1:0]              lk_data,

  input  logic                         up_valid,
  output logic                         up_ready,
  input  logic [UP_W-1:0]              up_data,

  output logic                         rs_valid,
  input  logic                         rs_ready,
  output logic [RS_W-1:0]              rs_data,

  output logic                         credit_valid
);

  // Result queue entries, the port register included. Five keep one lookup entering stage A in every cycle
  // while the result port takes one in every cycle.
  localparam int RESULT_DEPTH = 5;
  localparam int RESERVE_W = $clog2(RESULT_DEPTH + 1);

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // Reset register
  // The pin drives this one flop, and every reset in the slice fans out from it. The port flops also
  // reset from the pin itself, so that the ports still drop at the first edge of a reset, and the pin gates
  // lk_ready and up_ready, so that no transfer is taken at an edge that samples rst_n low.
  logic reset_n;
  logic port_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign port_reset_n = rst_n & reset_n;

  // Input registers
  logic    sweeping;
  logic    lookup_valid;
  lookup_t lookup;
  logic    lookup_take;
  logic    update_valid;
  update_t update;

  slice_input_registers inputs (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(port_reset_n),
    .sweep_done(!sweeping),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .lookup_take(lookup_take),
    .update_valid(update_valid),
    .update(update)
  );

  // Pending table, stages A and B
  logic    reserve_ok;
  logic    enter;
  logic    stage_a_valid;
  set_t    stage_a_set;
  tag_t    stage_a_tag;
  logic    stage_a_release;
  logic    stage_b_valid;
  lookup_t stage_b_lookup;
  logic    stage_b_release;
  logic    credit_return;

  slice_pending_table table_unit (
    .clk(clk),
    .rst_n(reset_n),
    .reserve_ok(reserve_ok),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .lookup_take(lookup_take),
    .update_valid(update_valid),
    .update(update),
    .enter(enter),
    .stage_a_valid(stage_a_valid),
    .stage_a_set(stage_a_set),
    .stage_a_tag(stage_a_tag),
    .stage_a_release(stage_a_release),
    .stage_b_valid(stage_b_valid),
    .stage_b_lookup(stage_b_lookup),
    .stage_b_release(stage_b_release),
    .credit_return(credit_return)
  );

  // Tag macros
  logic [63:0] read_data [MACROS_PER_SLICE];
  logic        current_write;
  logic [2:0]  current_core;
  logic [1:0]  current_way;
  set_t        current_set;
  way_entry_t  current_entry;

  slice_tag_array tags (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .read_valid(stage_a_valid),
    .read_set(stage_a_set),
    .read_data(read_data),
    .update_valid(update_valid),
    .update(update),
    .sweeping(sweeping),
    .current_write(current_write),
    .current_core(current_core),
    .current_way(current_way),
    .current_set(current_set),
    .current_entry(current_entry)
  );

  // Stage B compare
  logic [CORES-1:0][3:0] way_hit;
  state_t                way_state [CORES][4];

  slice_compare compare (
    .clk(clk),
    .next_tag(stage_a_tag),
    .next_set(stage_a_set),
    .lookup_tag(stage_b_lookup.line[LINE_W-1:8]),
    .lookup_set(stage_b_lookup.line[7:2]),
    .read_data(read_data),
    .sweeping(sweeping),
    .current_write(current_write),
    .current_core(current_core),
    .current_way(current_way),
    .current_set(current_set),
    .current_entry(current_entry),
    .way_hit(way_hit),
    .way_state(way_state)
  );

  // Stage C
  logic          result_valid;
  slice_result_t result;

  slice_result_assembly assembly (
    .clk(clk),
    .rst_n(reset_n),
    .lookup_done(stage_b_valid & !stage_b_release),
    .lookup(stage_b_lookup),
    .way_hit(way_hit),
    .way_state(way_state),
    .result_valid(result_valid),
    .result(result)
  );

  // Result queue
  logic          pop;
  slice_result_t port_result;

  slice_result_queue #(
    .DEPTH(RESULT_DEPTH)
  ) results (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(port_reset_n),
    .push(result_valid),
    .push_result(result),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(port_result),
    .pop(pop)
  );

  assign rs_data = port_result;

  // Result reservations
  // Entry checks the registered count, which leaves out this cycle's pop, so rs_ready never reaches the
  // replay and entry logic. Stage A's release and the pop are the latest terms, so they select among
  // sums made without them.
  logic [RESERVE_W-1:0] reserved;
  logic [RESERVE_W-1:0] reserved_early;
  logic [RESERVE_W-1:0] reserved_next;

  assign reserve_ok = reserved < RESERVE_W'(RESULT_DEPTH);
  assign reserved_early = reserved + RESERVE_W'(enter) - RESERVE_W'(stage_b_release);

  always_comb begin
    case ({stage_a_release, pop})
      2'b00: reserved_next = reserved_early;
      2'b11: reserved_next = reserved_early - RESERVE_W'(2);
      default: reserved_next = reserved_early - RESERVE_W'(1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= credit_return;
    end
  end

endmodule
