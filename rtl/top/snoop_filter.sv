// Danburite-SF top level: eight core ports, a request crossbar beside each slice, four slices, result
// dispatch, the system snoop queue and the AHB-Lite register block. A core request goes from the pins into
// its port's send register, through the crossbar register, five cycles through its slice, and out through
// the dispatch register and the core's snoop output register, nine cycles in all. Every signal that runs
// between the north, south and east strips leaves a register and is flow-controlled by credits, so no
// handshake makes a round trip across the die in one cycle. Both clock domains reset synchronously from
// their own synchronizers, and every crossing resets when either domain does.
module snoop_filter
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // The top's own chains and the AHB bits that word accesses leave unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                  core0_req_valid,
  output logic                  core0_req_ready,
  input  logic [REQ_W-1:0]      core0_req_data,
  output logic                  core0_snp_valid,
  input  logic                  core0_snp_ready,
  output logic [SNP_W-1:0]      core0_snp_data,

  input  logic                  core1_req_valid,
  output logic                  core1_req_ready,
  input  logic [REQ_W-1:0]      core1_req_data,
  output logic                  core1_snp_valid,
  input  logic                  core1_snp_ready,
  output logic [SNP_W-1:0]      core1_snp_data,

  input  logic                  core2_req_valid,
  output logic                  core2_req_ready,
  input  logic [REQ_W-1:0]      core2_req_data,
  output logic                  core2_snp_valid,
  input  logic                  core2_snp_ready,
  output logic [SNP_W-1:0]      core2_snp_data,

  input  logic                  core3_req_valid,
  output logic                  core3_req_ready,
  input  logic [REQ_W-1:0]      core3_req_data,
  output logic                  core3_snp_valid,
  input  logic                  core3_snp_ready,
  output logic [SNP_W-1:0]      core3_snp_data,

  input  logic                  core4_req_valid,
  output logic                  core4_req_ready,
  input  logic [REQ_W-1:0]      core4_req_data,
  output logic                  core4_snp_valid,
  input  logic                  core4_snp_ready,
  output logic [SNP_W-1:0]      core4_snp_data,

  input  logic                  core5_req_valid,
  output logic                  core5_req_ready,
  input  logic [REQ_W-1:0]      core5_req_data,
  output logic                  core5_snp_valid,
  input  logic                  core5_snp_ready,
  output logic [SNP_W-1:0]      core5_snp_data,

  input  logic                  core6_req_valid,
  output logic                  core6_req_ready,
  input  logic [REQ_W-1:0]      core6_req_data,
  output logic                  core6_snp_valid,
  input  logic                  core6_snp_ready,
  output logic [SNP_W-1:0]      core6_snp_data,

  input  logic                  core7_req_valid,
  output logic                  core7_req_ready,
  input  logic [REQ_W-1:0]      core7_req_data,
  output logic                  core7_snp_valid,
  input  logic                  core7_snp_ready,
  output logic [SNP_W-1:0]      core7_snp_data,

  input  logic                  sys_snp_valid,
  output logic                  sys_snp_ready,
  input  logic [SYS_W-1:0]      sys_snp_data,

  output logic [SLICES-1:0]     result_valid,
  input  logic [SLICES-1:0]     result_ready,
  output logic [SLICES*LANE_W-1:0] result_data,

  input  logic                  ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata
);

  // Buffer depths at the far ends of the long wires, in requests per source
  localparam int LOOKUP_BUFFER = 1;
  localparam int UPDATE_BUFFER = 1;
  localparam int SYSTEM_BUFFER = 3;
  localparam int SNOOP_BUFFER = 1;

  // Resets, each also synchronized into the other domain
  logic core_rst_n;
  logic fabric_domain_rst_n;
  logic core_rst_in_fabric_n;
  logic fabric_rst_in_core_n;
  logic core_crossing_rst_n;
  logic fabric_crossing_rst_n;

  sf_reset_sync core_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  sf_reset_sync fabric_reset_sync (
    .clk(fabric_clk),
    .test_mode(test_mode),
    .async_rst_n(fabric_rst_n),
    .sync_rst_n(fabric_domain_rst_n)
  );

  sf_reset_sync core_reset_in_fabric (
    .clk(fabric_clk),
    .test_mode(test_mode),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_in_fabric_n)
  );

  sf_reset_sync fabric_reset_in_core (
    .clk(clk),
    .test_mode(test_mode),
    .async_rst_n(fabric_rst_n),
    .sync_rst_n(fabric_rst_in_core_n)
  );

  assign core_crossing_rst_n = core_rst_n && fabric_rst_in_core_n;
  assign fabric_crossing_rst_n = fabric_domain_rst_n && core_rst_in_fabric_n;

  // Slices
  logic [SLICES-1:0] lk_valid;
  logic [SLICES-1:0] lk_ready;
  lookup_t [SLICES-1:0] lk_data;
  logic [SLICES-1:0] up_valid;
  logic [SLICES-1:0] up_ready;
  update_t [SLICES-1:0] up_data;
  logic [SLICES-1:0] rs_valid;
  logic [SLICES-1:0] rs_ready;
  slice_result_t [SLICES-1:0] rs_data;
  logic [SLICES-1:0] credit_valid;

  filter_slice slice_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .lk_valid(lk_valid[0]),
    .lk_ready(lk_ready[0]),
    .lk_data(lk_data[0]),
    .up_valid(up_valid[0]),
    .up_ready(up_ready[0]),
    .up_data(up_data[0]),
    .rs_valid(rs_valid[0]),
    .rs_ready(rs_ready[0]),
    .rs_data(rs_data[0]),
    .credit_valid(credit_valid[0])
  );

  filter_slice slice_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .lk_valid(lk_valid[1]),
    .lk_ready(lk_ready[1]),
    .lk_data(lk_data[1]),
    .up_valid(up_valid[1]),
    .up_ready(up_ready[1]),
    .up_data(up_data[1]),
    .rs_valid(rs_valid[1]),
    .rs_ready(rs_ready[1]),
    .rs_data(rs_data[1]),
    .credit_valid(credit_valid[1])
  );

  filter_slice slice_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .lk_valid(lk_valid[2]),
    .lk_ready(lk_ready[2]),
    .lk_data(lk_data[2]),
    .up_valid(up_valid[2]),
    .up_ready(up_ready[2]),
    .up_data(up_data[2]),
    .rs_valid(rs_valid[2]),
    .rs_ready(rs_ready[2]),
    .rs_data(rs_data[2]),
    .credit_valid(credit_valid[2])
  );

  filter_slice slice_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .lk_valid(lk_valid[3]),
    .lk_ready(lk_ready[3]),
    .lk_data(lk_data[3]),
    .up_valid(up_valid[3]),
    .up_ready(up_ready[3]),
    .up_data(up_data[3]),
    .rs_valid(rs_valid[3]),
    .rs_ready(rs_ready[3]),
    .rs_data(rs_data[3]),
    .credit_valid(credit_valid[3])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  // Core domain ready once every slice has finished its sweep
  logic core_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (&up_ready) begin
      core_ready <= 1'b1;
    end
  end

  // Filter enable from the control register
  logic filter_enable_fabric;
  logic filter_enable_seen;
  logic broadcast_hold;
  logic filter_enable;

  sf_sync filter_enable_sync (
    .clk(clk),
    .rst_n(core_crossing_rst_n),
    .async_in(filter_enable_fabric),
    .sync_out(filter_enable_seen)
  );

  // After a core reset the filter stays in broadcast mode until the control bit has been seen at 0 with the
  // sweep done. A reset pulse too short for the fabric domain to sample leaves the bit set, and the copies
  // are empty while the cores still hold their lines. The mode is a register because it also crosses back
  // to the fabric domain as STATUS.FILTER_ACTIVE.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      broadcast_hold <= 1'b1;
    end else if (core_ready && !filter_enable_seen) begin
      broadcast_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n) begin
      filter_enable <= 1'b0;
    end else begin
      filter_enable <= filter_enable_seen && !broadcast_hold;
    end
  end

  // Core port pins
  logic [CORES-1:0] core_req_valid;
  logic [CORES-1:0] core_req_ready;
  logic [CORES-1:0][REQ_W-1:0] core_req_data;
  logic [CORES-1:0] core_snp_valid;
  logic [CORES-1:0] core_snp_ready;
  logic [CORES-1:0][SNP_W-1:0] core_snp_data;

  assign core_req_valid[0] = core0_req_valid;
  assign core0_req_ready = core_req_ready[0];
  assign core_req_data[0] = core0_req_data;
  assign core0_snp_valid = core_snp_valid[0];
  assign core_snp_ready[0] = core0_snp_ready;
  assign core0_snp_data = core_snp_data[0];

  assign core_req_valid[1] = core1_req_valid;
  assign core1_req_ready = core_req_ready[1];
  assign core_req_data[1] = core1_req_data;
  assign core1_snp_valid = core_snp_valid[1];
  assign core_snp_ready[1] = core1_snp_ready;
  assign core1_snp_data = core_snp_data[1];

  assign core_req_valid[2] = core2_req_valid;
  assign core2_req_ready = core_req_ready[2];
  assign core_req_data[2] = core2_req_data;
  assign core2_snp_valid = core_snp_valid[2];
  assign core_snp_ready[2] = core2_snp_ready;
  assign core2_snp_data = core_snp_data[2];

  assign core_req_valid[3] = core3_req_valid;
  assign core3_req_ready = core_req_ready[3];
  assign core_req_data[3] = core3_req_data;
  assign core3_snp_valid = core_snp_valid[3];
  assign core_snp_ready[3] = core3_snp_ready;
  assign core3_snp_data = core_snp_data[3];

  assign core_req_valid[4] = core4_req_valid;
  assign core4_req_ready = core_req_ready[4];
  assign core_req_data[4] = core4_req_data;
  assign core4_snp_valid = core_snp_valid[4];
  assign core_snp_ready[4] = core4_snp_ready;
  assign core4_snp_data = core_snp_data[4];

  assign core_req_valid[5] = core5_req_valid;
  assign core5_req_ready = core_req_ready[5];
  assign core_req_data[5] = core5_req_data;
  assign core5_snp_valid = core_snp_valid[5];
  assign core_snp_ready[5] = core5_snp_ready;
  assign core5_snp_data = core_snp_data[5];

  assign core_req_valid[6] = core6_req_valid;
  assign core6_req_ready = core_req_ready[6];
  assign core_req_data[6] = core6_req_data;
  assign core6_snp_valid = core_snp_valid[6];
  assign core_snp_ready[6] = core6_snp_ready;
  assign core6_snp_data = core_snp_data[6];

  assign core_req_valid[7] = core7_req_valid;
  assign core7_req_ready = core_req_ready[7];
  assign core_req_data[7] = core7_req_data;
  assign core7_snp_valid = core_snp_valid[7];
  assign core_snp_ready[7] = core7_snp_ready;
  assign core7_snp_data = core_snp_data[7];

  // Requests to the crossbars, snoops from the dispatches
  logic [CORES-1:0][SLICES-1:0] lookup_send;
  lookup_t [CORES-1:0] lookup_send_data;
  logic [SLICES-1:0][CORES-1:0] lookup_returned;
  logic [CORES-1:0][SLICES-1:0] update_send;
  update_t [CORES-1:0] update_send_data;
  logic [SLICES-1:0][CORES-1:0] update_returned;
  logic [CORES-1:0] credit_wait;
  logic [CORES-1:0] bad_op;
  logic [SLICES-1:0][CORES-1:0] snoop_send;
  snoop_t [SLICES-1:0][CORES-1:0] snoop_data;
  logic [CORES-1:0][SLICES-1:0] snoop_returned;

  for (genvar core = 0; core < CORES; core++) begin : cores
    logic [SLICES-1:0] port_lookup_returned;
    logic [SLICES-1:0] port_update_returned;
    logic [SLICES-1:0] port_snoop_send;
    snoop_t [SLICES-1:0] port_snoop_data;

    for (genvar slice = 0; slice < SLICES; slice++) begin : slice_wires
      assign port_lookup_returned[slice] = lookup_returned[slice][core];
      assign port_update_returned[slice] = update_returned[slice][core];
      assign port_snoop_send[slice] = snoop_send[slice][core];
      assign port_snoop_data[slice] = snoop_data[slice][core];
    end

    sf_core_port #(
      .CORE(3'(core)),
      .LOOKUP_BUFFER(LOOKUP_BUFFER),
      .UPDATE_BUFFER(UPDATE_BUFFER),
      .SNOOP_BUFFER(SNOOP_BUFFER)
    ) port (
      .clk(clk),
      .rst_n(core_rst_n),
      .core_ready(core_ready),
      .req_valid(core_req_valid[core]),
      .req_ready(core_req_ready[core]),
      .req_data(core_req_data[core]),
      .lookup_send(lookup_send[core]),
      .lookup_send_data(lookup_send_data[core]),
      .lookup_returned(port_lookup_returned),
      .update_send(update_send[core]),
      .update_send_data(update_send_data[core]),
      .update_returned(port_update_returned),
      .credit_wait(credit_wait[core]),
      .bad_op(bad_op[core]),
      .snoop_send(port_snoop_send),
      .snoop_data(port_snoop_data),
      .snoop_returned(snoop_returned[core]),
      .snp_valid(core_snp_valid[core]),
      .snp_ready(core_snp_ready[core]),
      .snp_data(core_snp_data[core])
    );
  end

  // System snoop queue
  logic [SLICES-1:0] system_send;
  lookup_t [1:0] system_send_data;
  logic [SLICES-1:0] system_returned;
  logic [SLICES-1:0] system_backlog;

  sf_snoop_queue #(
    .BUFFER(SYSTEM_BUFFER)
  ) snoop_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .sys_snp_valid(sys_snp_valid),
    .sys_snp_ready(sys_snp_ready),
    .sys_snp_data(sys_snp_data),
    .lookup_send(system_send),
    .lookup_send_data(system_send_data),
    .lookup_returned(system_returned),
    .backlog(system_backlog),
    .credit_valid(credit_valid)
  );

  // Request crossbar of each slice, and its result dispatch
  logic [SLICES-1:0] lookup_accepted;
  logic [SLICES-1:0] update_accepted;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    logic [CORES-1:0] slice_lookup_send;
    logic [CORES-1:0] slice_update_send;
    logic [CORES-1:0] slice_snoop_returned;
    lane_t lane;

    for (genvar core = 0; core < CORES; core++) begin : core_wires
      assign slice_lookup_send[core] = lookup_send[core][slice];
      assign slice_update_send[core] = update_send[core][slice];
      assign slice_snoop_returned[core] = snoop_returned[core][slice];
    end

    sf_request_crossbar #(
      .LOOKUP_BUFFER(LOOKUP_BUFFER),
      .UPDATE_BUFFER(UPDATE_BUFFER),
      .SYSTEM_BUFFER(SYSTEM_BUFFER)
    ) crossbar (
      .clk(clk),
      .rst_n(core_rst_n),
      .lookup_send(slice_lookup_send),
      .lookup_send_data(lookup_send_data),
      .lookup_returned(lookup_returned[slice]),
      .system_send(system_send[slice]),
      .system_send_data(system_send_data[slice / 2]),
      .system_returned(system_returned[slice]),
      .system_backlog(system_backlog[slice]),
      .update_send(slice_update_send),
      .update_send_data(update_send_data),
      .update_returned(update_returned[slice]),
      .lk_valid(lk_valid[slice]),
      .lk_ready(lk_ready[slice]),
      .lk_data(lk_data[slice]),
      .up_valid(up_valid[slice]),
      .up_ready(up_ready[slice]),
      .up_data(up_data[slice]),
      .lookup_accepted(lookup_accepted[slice]),
      .update_accepted(update_accepted[slice])
    );

    assign result_data[slice*LANE_W +: LANE_W] = lane;

    sf_result_dispatch #(
      .SNOOP_BUFFER(SNOOP_BUFFER)
    ) dispatch (
      .clk(clk),
      .rst_n(core_rst_n),
      .filter_enable(filter_enable),
      .rs_valid(rs_valid[slice]),
      .rs_ready(rs_ready[slice]),
      .rs_data(rs_data[slice]),
      .result_valid(result_valid[slice]),
      .result_ready(result_ready[slice]),
      .result_data(lane),
      .snoop_send(snoop_send[slice]),
      .snoop_data(snoop_data[slice]),
      .snoop_returned(slice_snoop_returned)
    );
  end

  // Registers
  logic request_toggle;
  logic [3:0] request_word;
  logic request_write;
  logic [15:0] request_data;
  logic acknowledge_toggle;
  logic [31:0] core_read_data;

  sf_core_registers core_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .crossing_rst_n(core_crossing_rst_n),
    .credit_wait(credit_wait),
    .bad_op(bad_op),
    .lookup_accepted(lookup_accepted),
    .update_accepted(update_accepted),
    .request_toggle(request_toggle),
    .request_word(request_word),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(core_read_data)
  );

  sf_register_block register_block (
    .clk(fabric_clk),
    .rst_n(fabric_domain_rst_n),
    .crossing_rst_n(fabric_crossing_rst_n),
    .core_reset_n(core_rst_in_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_address_word(ahb_haddr[11:2]),
    .ahb_transfer(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata[15:0]),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_ready_async(core_ready),
    .filter_active_async(filter_enable),
    .filter_enable(filter_enable_fabric),
    .request_toggle(request_toggle),
    .request_word(request_word),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .core_read_data(core_read_data)
  );

endmodule
