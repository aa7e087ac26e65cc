// Pending table behind the top's system credits: at most SYSTEM_CREDITS system snoops between being taken
// and returning their credit
module pending_table_system_credits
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

  localparam int COUNT_W = $clog2(SYSTEM_CREDITS + 1);

  logic [COUNT_W-1:0] in_flight;
  logic               system_lookup;
  logic               bounded_valid;

  assign system_lookup = lookup.source[3];
  assign bounded_valid = lookup_valid & !(system_lookup & in_flight == COUNT_W'(SYSTEM_CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + COUNT_W'(lookup_take & system_lookup) - COUNT_W'(credit_return);
    end
  end

  slice_pending_table table_unit (
    .clk(clk),
    .rst_n(rst_n),
    .reserve_ok(reserve_ok),
    .lookup_valid(bounded_valid),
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

endmodule
