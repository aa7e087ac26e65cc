// Result dispatch of one slice: turns each slice result into its result-port lane and the filtered
// snoops. A core is snooped when it is not the requester and its state is not I, and either the lookup
// invalidates or the state is not S. With the filter disabled every core but the requester is snooped and
// the lane and snoops are marked broadcast. Lanes go to the result register and its skid, and snoops to a
// two-entry queue whose head register drives the wires to the core ports, with a send bit per core that is
// set only against a credit for that core's buffer. rs_ready is a register, set while both have room.
module sf_result_dispatch
  import sf_pkg::*;
#(
  parameter int SNOOP_BUFFER = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  filter_enable,

  input  logic                  rs_valid,
  output logic                  rs_ready,
  input  slice_result_t         rs_data,

  output logic                  result_valid,
  input  logic                  result_ready,
  output lane_t                 result_data,

  output logic [CORES-1:0]      snoop_send,
  output snoop_t [CORES-1:0]    snoop_data,
  input  logic [CORES-1:0]      snoop_returned
);

  localparam int CREDIT_W = $clog2(SNOOP_BUFFER + 1);

  typedef struct packed {
    line_t line;
    core_result_t [CORES-1:0] cores;
    logic broadcast;
    logic invalidate;
    logic [CORES-1:0] targets;
  } snoop_entry_t;

  // Lane and snoop targets of a new result
  lane_t incoming_lane;
  snoop_entry_t incoming_snoops;
  logic incoming_accepted;
  logic incoming_invalidates;
  logic incoming_snoops_written;

  assign incoming_accepted = rs_valid && rs_ready;

  assign incoming_lane.reserved = 1'b0;
  assign incoming_lane.broadcast = !filter_enable;
  assign incoming_lane.cores = rs_data.cores;
  assign incoming_lane.op = rs_data.op;
  assign incoming_lane.id = rs_data.id;
  assign incoming_lane.source = rs_data.source;

  assign incoming_snoops.line = rs_data.line;
  assign incoming_snoops.cores = rs_data.cores;
  assign incoming_snoops.broadcast = !filter_enable;
  assign incoming_invalidates = rs_data.op inside {LK_READ_UNIQUE, LK_SNOOP_INVALIDATE};
  assign incoming_snoops.invalidate = incoming_invalidates;

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      logic requester;
      state_t state;
      requester = rs_data.source == 4'(core);
      state = rs_data.cores[core].state;
      if (!filter_enable) begin
        incoming_snoops.targets[core] = !requester;
      end else begin
        incoming_snoops.targets[core] = !requester
                                        && state != STATE_I
                                        && (incoming_invalidates || state != STATE_S);
      end
    end
  end

  assign incoming_snoops_written = incoming_accepted && incoming_snoops.targets != '0;

  // Result register and skid. rs_ready is set only while they hold at most one lane between them, so the
  // skid is always empty when a lane arrives.
  lane_t lane_skid;
  logic lane_skid_valid;
  logic result_free;
  logic [1:0] lanes_next;

  assign result_free = !result_valid || result_ready;
  assign lanes_next = 2'(result_valid) + 2'(lane_skid_valid) + 2'(incoming_accepted)
                      - 2'(result_valid && result_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      lane_skid_valid <= 1'b0;
    end else begin
      if (result_free) begin
        result_valid <= lane_skid_valid || incoming_accepted;
        lane_skid_valid <= 1'b0;
      end else if (incoming_accepted) begin
        lane_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_free && lane_skid_valid) begin
      result_data <= lane_skid;
    end else if (result_free && incoming_accepted) begin
      result_data <= incoming_lane;
    end
    if (!lane_skid_valid) begin
      lane_skid <= incoming_lane;
    end
  end

  // Snoop queue of two entries. The head leaves when its last targets are sent, and the next head's send
  // bits are set on the same edge, for each target that has a credit.
  snoop_entry_t head;
  snoop_entry_t second;
  logic head_valid;
  logic second_valid;
  logic [CORES-1:0] head_send;
  logic [CORES-1:0] head_left;
  logic head_moves;
  snoop_entry_t head_next;
  logic head_valid_next;
  logic second_valid_next;
  logic [CORES-1:0] credit_ok;
  logic [CREDIT_W-1:0] credits [CORES];

  assign head_left = head.targets & ~head_send;
  assign head_moves = !head_valid || head_left == '0;

  always_comb begin
    if (!head_moves) begin
      head_next = head;
      head_next.targets = head_left;
      head_valid_next = 1'b1;
      second_valid_next = second_valid || incoming_snoops_written;
    end else if (second_valid) begin
      head_next = second;
      head_valid_next = 1'b1;
      second_valid_next = incoming_snoops_written;
    end else begin
      head_next = incoming_snoops;
      head_valid_next = incoming_snoops_written;
      second_valid_next = 1'b0;
    end
  end

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      credit_ok[core] = credits[core] != '0 || snoop_returned[core];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head_send <= '0;
      rs_ready <= 1'b0;
      for (int core = 0; core < CORES; core++) begin
        credits[core] <= CREDIT_W'(SNOOP_BUFFER);
      end
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      head_send <= head_next.targets & credit_ok & {CORES{head_valid_next}};
      rs_ready <= lanes_next < 2'd2 && !(head_valid_next && second_valid_next);
      for (int core = 0; core < CORES; core++) begin
        credits[core] <= credits[core]
                         - CREDIT_W'(head_valid_next && head_next.targets[core] && credit_ok[core])
                         + CREDIT_W'(snoop_returned[core]);
      end
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    if (incoming_snoops_written && (!head_moves || second_valid)) begin
      second <= incoming_snoops;
    end
  end

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      snoop_data[core].line = head.line;
      snoop_data[core].state = head.cores[core].state;
      snoop_data[core].way = head.cores[core].way;
      snoop_data[core].broadcast = head.broadcast;
      snoop_data[core].invalidate = head.invalidate;
    end
  end

  assign snoop_send = head_send;

endmodule
