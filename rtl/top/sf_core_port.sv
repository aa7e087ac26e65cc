// Core port: takes one core's requests, checks credits and order, and offers them to the crossbar.
// Lookups wait in an 8-entry queue and updates in an update register, so SNOOP_ACKs and FILLs are never
// held behind lookups that wait for a credit, and both are bypassed when empty. A core has at most one
// request per slice between the crossbar and the slice, and no lookup goes ahead of an older update for
// its slice. The port also holds the core's snoop output register.
module sf_core_port
  import sf_pkg::*;
#(
  parameter logic [2:0] CORE = 3'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_W-1:0]      req_data,

  output logic [SLICES-1:0]     lookup_request,
  output lookup_t               lookup_data,
  input  logic [SLICES-1:0]     lookup_grant,
  output logic [SLICES-1:0]     update_request,
  output update_t               update_data,
  input  logic [SLICES-1:0]     update_grant,
  input  logic [SLICES-1:0]     slice_accepted,

  output logic                  credit_wait,
  output logic                  bad_op,

  input  logic [SLICES-1:0]     snoop_request,
  input  snoop_t [SLICES-1:0]   snoop_data,
  output logic [SLICES-1:0]     snoop_grant,
  output logic                  snp_valid,
  input  logic                  snp_ready,
  output logic [SNP_W-1:0]      snp_data
);

  localparam int CREDIT_W = $clog2(PENDING_PER_CORE + 1);
  localparam int QUEUED_W = LINE_W + 4;

  typedef struct packed {
    line_t line;
    logic unique_read;
    logic [2:0] id;
  } queued_lookup_t;

  // Request register and skid. The skid takes the request pins whenever it is empty, and req_ready is a
  // register output.
  logic port_valid;
  logic [REQ_W-1:0] port_data;
  logic skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic request_accepted;
  logic port_leaves;
  logic port_free;
  logic skid_valid_next;

  assign request_accepted = req_valid && req_ready;
  assign port_free = !port_valid || port_leaves;
  assign skid_valid_next = port_free ? 1'b0 : (skid_valid || request_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || request_accepted;
      end
      skid_valid <= skid_valid_next;
      req_ready <= core_ready && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid) begin
      port_data <= skid_data;
    end else if (port_free) begin
      port_data <= req_data;
    end
    if (!skid_valid) begin
      skid_data <= req_data;
    end
  end

  // Op decode
  req_op_t port_op;
  line_t port_line;
  logic port_is_lookup;
  logic port_is_update;
  queued_lookup_t port_lookup;
  update_t port_update;

  assign port_op = req_op_t'(port_data[REQ_OP_LSB +: 3]);
  assign port_line = port_data[REQ_LINE_LSB +: LINE_W];
  assign port_is_lookup = port_op inside {REQ_READ, REQ_READ_UNIQUE};
  assign port_is_update = port_op inside {REQ_FILL, REQ_EVICT, REQ_EVICT_DONE, REQ_SNOOP_ACK};
  assign bad_op = port_valid && !port_is_lookup && !port_is_update;

  assign port_lookup.line = port_line;
  assign port_lookup.unique_read = port_op == REQ_READ_UNIQUE;
  assign port_lookup.id = port_data[REQ_ID_LSB +: 3];

  assign port_update.line = port_line;
  assign port_update.dirty = port_op == REQ_EVICT && port_data[REQ_DIRTY_BIT];
  assign port_update.state = port_op inside {REQ_FILL, REQ_SNOOP_ACK} ? state_t'(port_data[REQ_STATE_LSB +: 2]) : STATE_I;
  assign port_update.way = port_data[REQ_WAY_LSB +: 2];
  assign port_update.core = CORE;

  always_comb begin
    case (port_op)
      REQ_FILL: port_update.op = UP_FILL;
      REQ_EVICT: port_update.op = UP_EVICT;
      REQ_EVICT_DONE: port_update.op = UP_EVICT_DONE;
      default: port_update.op = UP_SNOOP_ACK;
    endcase
  end

  // Grants come back registered, which keeps the round trip to the arbiters out of one period. In the
  // cycle after a grant the port offers the request behind the granted one, and the granted one leaves.
  logic [SLICES-1:0] lookup_granted;
  logic [SLICES-1:0] update_granted;
  logic lookup_resolved;
  logic update_resolved;

  assign lookup_resolved = |lookup_granted;
  assign update_resolved = |update_granted;

  // Per-slice state
  logic [SLICES-1:0] in_flight;
  logic [SLICES-1:0] busy;
  logic [CREDIT_W-1:0] credits [SLICES];
  logic [SLICES-1:0] credit_available;

  assign busy = in_flight | lookup_granted | update_granted;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_available[slice] = credits[slice] != '0;
    end
  end

  // Update register, loaded from the port register whenever its own update has been granted
  update_t update_register;
  logic update_valid;
  logic update_pending;
  logic update_load;

  assign update_pending = update_valid && !update_resolved;
  assign update_load = !update_pending && port_valid && port_is_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (!update_pending) begin
      update_valid <= update_load;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_register <= port_update;
    end
  end

  // Lookup queue. A port lookup is pushed even in the cycle it is offered, so the queue head is always the
  // lookup whose grant is awaited.
  queued_lookup_t queue_head;
  queued_lookup_t queue_second;
  logic [QUEUED_W-1:0] queue_head_bits;
  logic [QUEUED_W-1:0] queue_second_bits;
  logic queue_push;
  logic queue_pop;
  logic queue_head_valid;
  logic queue_second_valid;
  logic queue_full;

  assign queue_push = port_valid && port_is_lookup && !queue_full;
  assign queue_pop = lookup_resolved;

  sf_lookup_queue #(
    .DEPTH(8),
    .WIDTH(QUEUED_W)
  ) lookup_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data(port_lookup),
    .pop(queue_pop),
    .head(queue_head_bits),
    .head_valid(queue_head_valid),
    .second(queue_second_bits),
    .second_valid(queue_second_valid),
    .full(queue_full)
  );

  assign queue_head = queued_lookup_t'(queue_head_bits);
  assign queue_second = queued_lookup_t'(queue_second_bits);

  // Lookup candidate: the queue head, the entry behind it while the head is granted, or the port register
  // where the queue has nothing older
  queued_lookup_t candidate;
  logic candidate_valid;
  logic [1:0] candidate_slice;
  logic candidate_offered;
  logic port_lookup_valid;

  assign port_lookup_valid = port_valid && port_is_lookup;

  always_comb begin
    if (queue_head_valid && !lookup_resolved) begin
      candidate = queue_head;
      candidate_valid = 1'b1;
    end else if (queue_head_valid && queue_second_valid) begin
      candidate = queue_second;
      candidate_valid = 1'b1;
    end else begin
      candidate = port_lookup;
      candidate_valid = port_lookup_valid;
    end
  end

  // A lookup never goes ahead of an update for its slice that waits in the update register
  assign candidate_slice = candidate.line[1:0];
  assign candidate_offered = candidate_valid
                             && credit_available[candidate_slice]
                             && !busy[candidate_slice]
                             && !(update_pending && update_register.line[1:0] == candidate_slice);

  always_comb begin
    lookup_request = '0;
    lookup_request[candidate_slice] = candidate_offered;
  end

  assign lookup_data.line = candidate.line;
  assign lookup_data.op = candidate.unique_read ? LK_READ_UNIQUE : LK_READ;
  assign lookup_data.id = {5'd0, candidate.id};
  assign lookup_data.source = {1'b0, CORE};

  // Update candidate: the waiting update, else the one in the port register. An older lookup for the same
  // slice goes first, to keep one request per slice in flight.
  update_t update_candidate;
  logic update_candidate_valid;
  logic [1:0] update_slice;
  logic update_offered;

  assign update_candidate = update_pending ? update_register : port_update;
  assign update_candidate_valid = update_pending || (port_valid && port_is_update);
  assign update_slice = update_candidate.line[1:0];
  assign update_offered = update_candidate_valid
                          && !busy[update_slice]
                          && (!update_candidate.dirty || credit_available[update_slice])
                          && !(candidate_offered && candidate_slice == update_slice);

  always_comb begin
    update_request = '0;
    update_request[update_slice] = update_offered;
  end

  assign update_data = update_candidate;

  // Port register leaves
  assign port_leaves = bad_op || queue_push || update_load;

  // A core within its credits never waits for one
  assign credit_wait = (candidate_valid && !credit_available[candidate_slice])
                       || (update_candidate_valid && update_candidate.dirty && !credit_available[update_slice]);

  // Grants, credits and in-flight requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_granted <= '0;
      update_granted <= '0;
      in_flight <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        credits[slice] <= CREDIT_W'(PENDING_PER_CORE);
      end
    end else begin
      lookup_granted <= lookup_grant;
      update_granted <= update_grant;
      in_flight <= busy & ~slice_accepted;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (lookup_granted[slice] || (update_granted[slice] && update_register.dirty)) begin
          credits[slice] <= credits[slice] - 1'b1;
        end else if (update_granted[slice]
                     && update_register.op inside {UP_FILL, UP_EVICT_DONE}
                     && credits[slice] != CREDIT_W'(PENDING_PER_CORE)) begin
          credits[slice] <= credits[slice] + 1'b1;
        end
      end
    end
  end

  // Snoop output
  sf_snoop_output snoop_output (
    .clk(clk),
    .rst_n(rst_n),
    .snoop_request(snoop_request),
    .snoop_data(snoop_data),
    .snoop_grant(snoop_grant),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_data(snp_data)
  );

endmodule
