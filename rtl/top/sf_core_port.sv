// Core port: takes one core's requests, keeps its credits and order, and sends them to the slices'
// crossbars from two registers, one for lookups and one for updates, which drive the long wires with
// nothing between. A request is sent only against a pending-entry credit where it needs one and a credit
// for the crossbar's buffer, so a sent request always lands. Lookups that can't go wait in an 8-entry queue,
// so updates, which never wait behind them, can pass; a request goes straight from the pins to its send
// register when nothing is queued. The port also holds the core's snoop output.
module sf_core_port
  import sf_pkg::*;
#(
  parameter logic [2:0] CORE = 3'd0,
  parameter int LOOKUP_BUFFER = 1,
  parameter int UPDATE_BUFFER = 1,
  parameter int SNOOP_BUFFER = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_W-1:0]      req_data,

  output logic [SLICES-1:0]     lookup_send,
  output lookup_t               lookup_send_data,
  input  logic [SLICES-1:0]     lookup_returned,
  output logic [SLICES-1:0]     update_send,
  output update_t               update_send_data,
  input  logic [SLICES-1:0]     update_returned,

  output logic                  credit_wait,
  output logic                  bad_op,

  input  logic [SLICES-1:0]     snoop_send,
  input  snoop_t [SLICES-1:0]   snoop_data,
  output logic [SLICES-1:0]     snoop_returned,
  output logic                  snp_valid,
  input  logic                  snp_ready,
  output logic [SNP_W-1:0]      snp_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam int CREDIT_W = $clog2(PENDING_PER_CORE + 1);
  localparam int LOOKUP_SPACE_W = $clog2(LOOKUP_BUFFER + 1);
  localparam int UPDATE_SPACE_W = $clog2(UPDATE_BUFFER + 1);
  localparam int QUEUE_POINTER_W = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    line_t line;
    logic unique_read;
    logic [2:0] id;
  } queued_lookup_t;

  // Skid. It takes the pins whenever it is empty and holds a request that found no place, and req_ready
  // comes from a register.
  logic ready_register;
  logic skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic incoming_valid;
  logic [REQ_W-1:0] incoming;
  logic incoming_placed;
  logic skid_valid_next;

  assign incoming_valid = skid_valid || (req_valid && req_ready);
  assign incoming = skid_valid ? skid_data : req_data;
  assign skid_valid_next = incoming_valid && !incoming_placed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_register <= core_ready && !skid_valid_next;
    end
  end

  // The ready register falls one edge after the synchronized reset, so the reset also gates it, and no
  // request is taken on the edge that resets the port.
  assign req_ready = ready_register && rst_n;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= req_data;
    end
  end

  // Op decode
  req_op_t incoming_op;
  line_t incoming_line;
  logic [1:0] incoming_slice;
  logic incoming_lookup;
  logic incoming_update;
  logic incoming_bad;
  logic takes_credit;
  logic gives_credit;
  queued_lookup_t arriving_lookup;
  state_t arriving_state;
  up_op_t arriving_op;

  assign incoming_op = req_op_t'(incoming[REQ_OP_LSB +: 3]);
  assign incoming_line = incoming[REQ_LINE_LSB +: LINE_W];
  assign incoming_slice = incoming_line[1:0];
  assign incoming_lookup = incoming_op inside {REQ_READ, REQ_READ_UNIQUE};
  assign incoming_update = incoming_op inside {REQ_FILL, REQ_EVICT, REQ_EVICT_DONE, REQ_SNOOP_ACK};
  assign incoming_bad = !incoming_lookup && !incoming_update;
  assign takes_credit = incoming_op == REQ_EVICT && incoming[REQ_DIRTY_BIT];
  assign gives_credit = incoming_op inside {REQ_FILL, REQ_EVICT_DONE};

  assign arriving_lookup.line = incoming_line;
  assign arriving_lookup.unique_read = incoming_op == REQ_READ_UNIQUE;
  assign arriving_lookup.id = incoming[REQ_ID_LSB +: 3];

  assign arriving_state = incoming_op inside {REQ_FILL, REQ_SNOOP_ACK}
                          ? state_t'(incoming[REQ_STATE_LSB +: 2])
                          : STATE_I;

  always_comb begin
    case (incoming_op)
      REQ_FILL: arriving_op = UP_FILL;
      REQ_EVICT: arriving_op = UP_EVICT;
      REQ_EVICT_DONE: arriving_op = UP_EVICT_DONE;
      default: arriving_op = UP_SNOOP_ACK;
    endcase
  end

  // Credits per slice: pending entries, and free places in the crossbar's buffers. The counts take in the
  // sends of the last cycle one cycle late, so the pins' path to the send registers sees only flags made
  // from registers.
  logic [CREDIT_W-1:0] pending_credits [SLICES];
  logic [LOOKUP_SPACE_W-1:0] lookup_space [SLICES];
  logic [UPDATE_SPACE_W-1:0] update_space [SLICES];
  logic [SLICES-1:0] took_credit;
  logic [SLICES-1:0] gave_credit;
  logic [CREDIT_W-1:0] pending_now [SLICES];
  logic [LOOKUP_SPACE_W-1:0] lookup_space_now [SLICES];
  logic [UPDATE_SPACE_W-1:0] update_space_now [SLICES];
  logic [SLICES-1:0] lookup_credit_ok;
  logic [SLICES-1:0] lookup_space_ok;
  logic [SLICES-1:0] update_space_ok;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [CREDIT_W:0] pending_sum;
      pending_sum = {1'b0, pending_credits[slice]} + (CREDIT_W + 1)'(gave_credit[slice])
                    - (CREDIT_W + 1)'(lookup_send[slice]) - (CREDIT_W + 1)'(took_credit[slice]);
      if (pending_sum > (CREDIT_W + 1)'(PENDING_PER_CORE)) begin
        pending_now[slice] = CREDIT_W'(PENDING_PER_CORE);
      end else begin
        pending_now[slice] = pending_sum[CREDIT_W-1:0];
      end
      lookup_space_now[slice] = lookup_space[slice] - LOOKUP_SPACE_W'(lookup_send[slice])
                                + LOOKUP_SPACE_W'(lookup_returned[slice]);
      update_space_now[slice] = update_space[slice] - UPDATE_SPACE_W'(update_send[slice])
                                + UPDATE_SPACE_W'(update_returned[slice]);
      lookup_credit_ok[slice] = pending_now[slice] != '0;
      lookup_space_ok[slice] = lookup_space_now[slice] != '0;
      update_space_ok[slice] = update_space_now[slice] != '0;
    end
  end

  // Lookup queue, with a wrap bit on each pointer in place of a count
  queued_lookup_t queue [QUEUE_DEPTH];
  logic [QUEUE_POINTER_W:0] queue_read;
  logic [QUEUE_POINTER_W:0] queue_write;
  logic queue_empty;
  logic queue_full;
  logic queue_push;
  queued_lookup_t queue_head;
  logic [1:0] head_slice;
  logic head_dispatch;

  assign queue_empty = queue_read == queue_write;
  assign queue_full = queue_read == {!queue_write[QUEUE_POINTER_W], queue_write[QUEUE_POINTER_W-1:0]};
  assign queue_head = queue[queue_read[QUEUE_POINTER_W-1:0]];
  assign head_slice = queue_head.line[1:0];
  assign head_dispatch = !queue_empty && lookup_space_ok[head_slice] && lookup_credit_ok[head_slice];

  // Update: sent when its buffer has room and, for a dirty EVICT, a pending credit is left beside the one
  // that the queue head may take in the same cycle. Otherwise it stays in the skid, and no later request
  // can pass it.
  logic [SLICES-1:0] dirty_ok;
  logic update_dispatch;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      dirty_ok[slice] = pending_now[slice] > CREDIT_W'(1)
                        || (pending_now[slice] != '0 && (queue_empty || head_slice != 2'(slice)));
    end
  end

  assign update_dispatch = incoming_valid && incoming_update && update_space_ok[incoming_slice]
                           && (!takes_credit || dirty_ok[incoming_slice]);

  // Lookup: the queue head, or the arriving lookup straight from the pins when nothing is queued
  logic bypass;

  assign bypass = queue_empty && incoming_valid && incoming_lookup
                  && lookup_space_ok[incoming_slice] && lookup_credit_ok[incoming_slice];
  assign queue_push = incoming_valid && incoming_lookup && !bypass && !queue_full;
  assign incoming_placed = incoming_bad || update_dispatch || bypass || queue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      if (head_dispatch) begin
        queue_read <= queue_read + 1'b1;
      end
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
    end
  end

  // The free slot at the write pointer takes whatever arrives, so the pins reach only the pointer and not
  // the slot's enable. A lookup that goes straight to the send register leaves the pointer where it was.
  always_ff @(posedge clk) begin
    if (!queue_full) begin
      queue[queue_write[QUEUE_POINTER_W-1:0]] <= arriving_lookup;
    end
  end

  // Send registers
  line_t send_line;
  logic send_unique;
  logic [2:0] send_id;
  line_t send_update_line;
  logic send_dirty;
  state_t send_state;
  logic [1:0] send_way;
  up_op_t send_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_send <= '0;
      update_send <= '0;
      took_credit <= '0;
      gave_credit <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        lookup_send[slice] <= (head_dispatch && head_slice == 2'(slice))
                              || (bypass && incoming_slice == 2'(slice));
        update_send[slice] <= update_dispatch && incoming_slice == 2'(slice);
        took_credit[slice] <= update_dispatch && takes_credit && incoming_slice == 2'(slice);
        gave_credit[slice] <= update_dispatch && gives_credit && incoming_slice == 2'(slice);
      end
    end
  end

  // The data registers load in every cycle, since a send lasts one cycle and only the send bits say
  // whether there is one. This keeps the dispatch decisions off their enables.
  always_ff @(posedge clk) begin
    if (queue_empty) begin
      send_line <= arriving_lookup.line;
      send_unique <= arriving_lookup.unique_read;
      send_id <= arriving_lookup.id;
    end else begin
      send_line <= queue_head.line;
      send_unique <= queue_head.unique_read;
      send_id <= queue_head.id;
    end
    send_update_line <= incoming_line;
    send_dirty <= takes_credit;
    send_state <= arriving_state;
    send_way <= incoming[REQ_WAY_LSB +: 2];
    send_op <= arriving_op;
  end

  assign lookup_send_data.line = send_line;
  assign lookup_send_data.op = send_unique ? LK_READ_UNIQUE : LK_READ;
  assign lookup_send_data.id = {5'd0, send_id};
  assign lookup_send_data.source = {1'b0, CORE};

  assign update_send_data.line = send_update_line;
  assign update_send_data.dirty = send_dirty;
  assign update_send_data.state = send_state;
  assign update_send_data.way = send_way;
  assign update_send_data.op = send_op;
  assign update_send_data.core = CORE;

  // Credit counts. Pending credits saturate at their start value, to guard against an update of a lookup
  // lost in a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pending_credits[slice] <= CREDIT_W'(PENDING_PER_CORE);
        lookup_space[slice] <= LOOKUP_SPACE_W'(LOOKUP_BUFFER);
        update_space[slice] <= UPDATE_SPACE_W'(UPDATE_BUFFER);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pending_credits[slice] <= pending_now[slice];
        lookup_space[slice] <= lookup_space_now[slice];
        update_space[slice] <= update_space_now[slice];
      end
    end
  end

  // Errors. A core within its credits never waits for one.
  logic lookup_waiting;
  logic [1:0] waiting_slice;

  assign lookup_waiting = !queue_empty || (incoming_valid && incoming_lookup);
  assign waiting_slice = queue_empty ? incoming_slice : head_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_wait <= 1'b0;
      bad_op <= 1'b0;
    end else begin
      credit_wait <= (lookup_waiting && !lookup_credit_ok[waiting_slice])
                     || (incoming_valid && takes_credit && !dirty_ok[incoming_slice]);
      bad_op <= incoming_valid && incoming_bad;
    end
  end

  // Snoop output
  sf_snoop_output #(
    .BUFFER(SNOOP_BUFFER)
  ) snoop_output (
    .clk(clk),
    .rst_n(rst_n),
    .snoop_send(snoop_send),
    .snoop_data(snoop_data),
    .snoop_returned(snoop_returned),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_data(snp_data)
  );

endmodule
