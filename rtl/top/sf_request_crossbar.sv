// Request crossbar of one slice, placed beside the slice's pins. Every core port and the snoop queue send
// their requests here from registers, one per cycle at most, against credits for a small buffer per source.
// A round-robin lookup arbiter over the eight cores and the snoop queue and a round-robin update arbiter
// over the eight cores load the registers that drive the slice's pins, taking a buffer's head or, when the
// buffer is empty, the request that arrives in that cycle. Each source gets its credit back from a register.
module sf_request_crossbar
  import sf_pkg::*;
#(
  parameter int LOOKUP_BUFFER = 1,
  parameter int UPDATE_BUFFER = 1,
  parameter int SYSTEM_BUFFER = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Only the line, the op and the low id bits of a core lookup, and no core field of an update, are
  // carried, since the buffer tells the source.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CORES-1:0]      lookup_send,
  input  lookup_t [CORES-1:0]   lookup_send_data,
  output logic [CORES-1:0]      lookup_returned,
  input  logic                  system_send,
  input  lookup_t               system_send_data,
  output logic                  system_returned,
  input  logic                  system_backlog,
  input  logic [CORES-1:0]      update_send,
  input  update_t [CORES-1:0]   update_send_data,
  output logic [CORES-1:0]      update_returned,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  lk_valid,
  input  logic                  lk_ready,
  output lookup_t               lk_data,
  output logic                  up_valid,
  input  logic                  up_ready,
  output update_t               up_data,

  output logic                  lookup_accepted,
  output logic                  update_accepted
);

  localparam int SOURCES = CORES + 1;
  localparam int CORE_ENTRY_W = LINE_W + 4;
  localparam int SYSTEM_ENTRY_W = LINE_W + 9;
  localparam int UPDATE_ENTRY_W = UP_W - 3;
  localparam int WAIT_W = $clog2(UPDATE_BUFFER + 1);

  logic lookup_load;
  logic update_load;
  logic [SOURCES-1:0] lookup_candidate;
  logic [SOURCES-1:0] lookup_grant;
  lookup_t [SOURCES-1:0] lookup_candidate_data;
  logic [CORES-1:0] update_candidate;
  logic [CORES-1:0] update_grant;
  update_t [CORES-1:0] update_candidate_data;

  assign lookup_load = !lk_valid || lk_ready;
  assign update_load = !up_valid || up_ready;

  for (genvar core = 0; core < CORES; core++) begin : cores

    // Updates
    logic update_taken;
    logic update_empty;
    logic update_left;
    logic [WAIT_W-1:0] update_count;
    logic [UPDATE_ENTRY_W-1:0] update_head;
    update_t buffered_update;

    assign update_taken = update_grant[core] && update_load;
    assign update_left = update_taken && !update_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    sf_fifo #(
      .DEPTH(UPDATE_BUFFER),
      .WIDTH(UPDATE_ENTRY_W)
    ) update_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(update_send[core] && !(update_empty && update_taken)),
      .push_data(update_send_data[core][UP_W-1:3]),
      .pop(update_left),
      .head(update_head),
      .empty(update_empty),
      .full(),
      .count(update_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign buffered_update = {update_head, 3'(core)};
    assign update_candidate[core] = !update_empty || update_send[core];
    assign update_candidate_data[core] = update_empty ? update_send_data[core] : buffered_update;

    // Lookups, held behind the older updates of the same core
    logic lookup_taken;
    logic lookup_empty;
    logic lookup_head_ready;
    logic [CORE_ENTRY_W-1:0] arriving_lookup;
    logic [CORE_ENTRY_W-1:0] lookup_head;
    lookup_t buffered_lookup;

    assign lookup_taken = lookup_grant[core] && lookup_load;
    assign arriving_lookup = {lookup_send_data[core].line,
                              lookup_send_data[core].op[0],
                              lookup_send_data[core].id[2:0]};

    sf_lookup_buffer #(
      .DEPTH(LOOKUP_BUFFER),
      .WIDTH(CORE_ENTRY_W),
      .WAIT_W(WAIT_W)
    ) lookup_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(lookup_send[core] && !(lookup_empty && lookup_taken)),
      .push_data(arriving_lookup),
      .push_wait(update_count - WAIT_W'(update_left)),
      .pop(lookup_taken && !lookup_empty),
      .update_left(update_left),
      .head(lookup_head),
      .head_ready(lookup_head_ready),
      .empty(lookup_empty)
    );

    assign buffered_lookup.line = lookup_head[CORE_ENTRY_W-1:4];
    assign buffered_lookup.op = lookup_head[3] ? LK_READ_UNIQUE : LK_READ;
    assign buffered_lookup.id = {5'd0, lookup_head[2:0]};
    assign buffered_lookup.source = 4'(core);

    assign lookup_candidate[core] = lookup_empty ? (lookup_send[core] && update_empty) : lookup_head_ready;
    assign lookup_candidate_data[core] = lookup_empty ? lookup_send_data[core] : buffered_lookup;
  end

  // System snoops
  logic system_taken;
  logic system_empty;
  logic [SYSTEM_ENTRY_W-1:0] system_head;
  lookup_t buffered_system;

  assign system_taken = lookup_grant[CORES] && lookup_load;

  /* verilator lint_off PINCONNECTEMPTY */
  sf_fifo #(
    .DEPTH(SYSTEM_BUFFER),
    .WIDTH(SYSTEM_ENTRY_W)
  ) system_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(system_send && !(system_empty && system_taken)),
    .push_data({system_send_data.line, system_send_data.op[0], system_send_data.id}),
    .pop(system_taken && !system_empty),
    .head(system_head),
    .empty(system_empty),
    .full(),
    .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign buffered_system.line = system_head[SYSTEM_ENTRY_W-1:9];
  assign buffered_system.op = system_head[8] ? LK_SNOOP_INVALIDATE : LK_SNOOP_SHARED;
  assign buffered_system.id = system_head[7:0];
  assign buffered_system.source = SOURCE_SYSTEM;

  assign lookup_candidate[CORES] = !system_empty || system_send;
  assign lookup_candidate_data[CORES] = system_empty ? system_send_data : buffered_system;

  // Lookup arbiter and register. While the snoop queue holds a backlog for this slice, a system snoop
  // wins over the cores, so that no slice's ring fills and holds up the system port for the others. After
  // CORES such wins in a row the round-robin choice is taken once, so the cores still get one cycle in
  // nine.
  localparam int STREAK_W = $clog2(CORES + 1);

  lookup_t lookup_selected;
  logic [SOURCES-1:0] fair_request;
  logic [SOURCES-1:0] fair_grant;
  logic system_first;
  logic streak_done;
  logic [STREAK_W-1:0] system_streak;

  assign streak_done = system_streak == STREAK_W'(CORES);
  assign system_first = system_backlog && lookup_candidate[CORES] && !streak_done;
  assign lookup_grant = system_first ? {1'b1, {CORES{1'b0}}} : fair_grant;

  // The turn after a streak must go to a core when one waits, or the system would win it too
  assign fair_request = (streak_done && |lookup_candidate[CORES-1:0]) ?
                        {1'b0, lookup_candidate[CORES-1:0]} :
                        lookup_candidate;

  sf_round_robin #(
    .WIDTH(SOURCES)
  ) lookup_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(fair_request),
    .advance(lookup_load && !system_first),
    .grant(fair_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      system_streak <= '0;
    end else if (lookup_load && system_first) begin
      system_streak <= system_streak + 1'b1;
    end else if (lookup_load) begin
      system_streak <= '0;
    end
  end

  always_comb begin
    lookup_selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (lookup_grant[source]) begin
        lookup_selected = lookup_selected | lookup_candidate_data[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else if (lookup_load) begin
      lk_valid <= |lookup_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load && |lookup_candidate) begin
      lk_data <= lookup_selected;
    end
  end

  // Update arbiter and register
  update_t update_selected;

  sf_round_robin #(
    .WIDTH(CORES)
  ) update_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(update_candidate),
    .advance(update_load),
    .grant(update_grant)
  );

  always_comb begin
    update_selected = '0;
    for (int core = 0; core < CORES; core++) begin
      if (update_grant[core]) begin
        update_selected = update_selected | update_candidate_data[core];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else if (update_load) begin
      up_valid <= |update_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load && |update_candidate) begin
      up_data <= update_selected;
    end
  end

  // Credits back to the sources, and accepted requests for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_returned <= '0;
      system_returned <= 1'b0;
      update_returned <= '0;
      lookup_accepted <= 1'b0;
      update_accepted <= 1'b0;
    end else begin
      lookup_returned <= lookup_grant[CORES-1:0] & {CORES{lookup_load}};
      system_returned <= system_taken;
      update_returned <= update_grant & {CORES{update_load}};
      lookup_accepted <= lk_valid && lk_ready;
      update_accepted <= up_valid && up_ready;
    end
  end

endmodule
