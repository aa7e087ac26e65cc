// Result dispatch of one slice: turns each slice result into its result-port lane and the filtered
// snoops. A core is snooped when it is not the requester and its state is not I, and either the lookup
// invalidates or the state is not S. With the filter disabled every core but the requester is snooped and
// the lane and snoops are marked broadcast. The lane goes to the result register and the snoops to a
// two-entry snoop buffer, and the slice result is taken when both have room.
module sf_result_dispatch
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  filter_enable,

  input  logic                  rs_valid,
  output logic                  rs_ready,
  input  slice_result_t         rs_data,

  output logic                  result_valid,
  input  logic                  result_ready,
  output lane_t                 result_data,

  output logic [CORES-1:0]      snoop_request,
  output snoop_t [CORES-1:0]    snoop_data,
  input  logic [CORES-1:0]      snoop_grant
);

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
  logic incoming_has_snoops;
  logic incoming_invalidates;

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

  assign incoming_has_snoops = incoming_snoops.targets != '0;

  // Result register and skid. The skid takes the incoming lane whenever it is empty, so result_ready only
  // steers the result register.
  lane_t lane_skid;
  logic lane_skid_valid;
  logic result_free;

  assign result_free = !result_valid || result_ready;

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

  // Snoop buffer of two entries, the head in entry 0. Grants come back registered, so in the cycle after a
  // grant the granted targets are masked off, and a head left with none hands the requests to the entry
  // behind it. This keeps the snoop arbiters out of the buffer's own control.
  snoop_entry_t entries [2];
  logic [1:0] entry_valid;
  logic [CORES-1:0] granted;
  logic [CORES-1:0] targets_left;
  logic head_done;
  logic shift;
  snoop_entry_t current;
  logic current_valid;
  logic incoming_snoops_written;

  assign targets_left = entries[0].targets & ~granted;
  assign head_done = entry_valid[0] && targets_left == '0;
  assign shift = head_done || !entry_valid[0];
  assign incoming_snoops_written = incoming_accepted && incoming_has_snoops;

  always_comb begin
    if (head_done) begin
      current = entries[1];
      current_valid = entry_valid[1];
    end else begin
      current = entries[0];
      current.targets = targets_left;
      current_valid = entry_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      granted <= '0;
    end else begin
      granted <= snoop_grant;
      if (shift) begin
        entry_valid[0] <= entry_valid[1] || incoming_snoops_written;
        entry_valid[1] <= entry_valid[1] && incoming_snoops_written;
      end else if (incoming_snoops_written) begin
        entry_valid[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift && entry_valid[1]) begin
      entries[0] <= entries[1];
    end else if (shift) begin
      entries[0] <= incoming_snoops;
    end else begin
      entries[0].targets <= targets_left;
    end
    if ((shift && entry_valid[1]) || !entry_valid[1]) begin
      entries[1] <= incoming_snoops;
    end
  end

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      snoop_request[core] = current_valid && current.targets[core];
      snoop_data[core].line = current.line;
      snoop_data[core].state = current.cores[core].state;
      snoop_data[core].way = current.cores[core].way;
      snoop_data[core].broadcast = current.broadcast;
      snoop_data[core].invalidate = current.invalidate;
    end
  end

  // Slice result taken when the lane and its snoops both have room
  assign rs_ready = !lane_skid_valid && entry_valid != 2'b11;
  assign incoming_accepted = rs_valid && rs_ready;

endmodule
