// AHB-Lite register slave on the fabric clock. ID, CONTROL and STATUS are held here and answer without
// wait states. The error and counter registers are in the core domain, so an access to them sends a toggle
// request across and holds HREADYOUT low until the acknowledge returns. While the core domain is in reset
// or sweeping they answer ERROR at once, and a waiting access also ends with ERROR if that reset begins.
module sf_register_block
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  crossing_rst_n,
  input  logic                  core_reset_n,

  input  logic                  ahb_hsel,
  input  logic [9:0]            ahb_address_word,
  input  logic                  ahb_transfer,
  input  logic                  ahb_hwrite,
  input  logic [15:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  input  logic                  core_ready_async,
  input  logic                  filter_active_async,
  output logic                  filter_enable,

  output logic                  request_toggle,
  output logic [3:0]            request_word,
  output logic                  request_write,
  output logic [15:0]           request_data,
  input  logic                  acknowledge_toggle,
  input  logic [31:0]           core_read_data
);

  localparam logic [15:0] VERSION = 16'h0001;
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CONTROL = 4'd1;
  localparam logic [3:0] WORD_STATUS = 4'd2;
  localparam logic [3:0] WORD_ERROR = 4'd3;
  localparam logic [3:0] WORD_LAST_CORE = 4'd11;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOCAL,
    PHASE_LAUNCH,
    PHASE_WAIT,
    PHASE_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  // Core domain status, synchronized
  logic core_ready_sync;
  logic core_ready;
  logic filter_active;
  logic acknowledge_seen;

  // The two status bits are levels, not a handshake, so a fabric reset alone leaves their synchronizers
  // running and STATUS is right from the first transfer after it.
  sf_sync core_ready_synchronizer (
    .clk(clk),
    .rst_n(core_reset_n),
    .async_in(core_ready_async),
    .sync_out(core_ready_sync)
  );

  sf_sync filter_active_synchronizer (
    .clk(clk),
    .rst_n(core_reset_n),
    .async_in(filter_active_async),
    .sync_out(filter_active)
  );

  sf_sync acknowledge_synchronizer (
    .clk(clk),
    .rst_n(crossing_rst_n),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_seen)
  );

  // The crossing half resets on the edge after core_reset_n falls, so the state machine must see the
  // core as not ready from that cycle on, or it could take the reset toggles as an acknowledge.
  assign core_ready = core_ready_sync && core_reset_n;

  // Address phase
  phase_t phase;
  logic address_phase;
  logic local_word;
  logic core_word;
  logic [3:0] data_word;
  logic data_write;
  logic data_known;

  assign address_phase = ahb_hsel && ahb_hready && ahb_transfer;
  assign core_word = ahb_address_word >= 10'(WORD_ERROR) && ahb_address_word <= 10'(WORD_LAST_CORE);
  assign local_word = ahb_address_word < 10'(WORD_ERROR);

  // Transfer phases
  phase_t next_phase;

  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_LAUNCH: begin
        next_phase = core_ready ? PHASE_WAIT : PHASE_ERROR_FIRST;
      end
      PHASE_WAIT: begin
        if (!core_ready) begin
          next_phase = PHASE_ERROR_FIRST;
        end else if (acknowledge_seen == request_toggle) begin
          next_phase = PHASE_DONE;
        end
      end
      PHASE_ERROR_FIRST: begin
        next_phase = PHASE_ERROR_SECOND;
      end
      default: begin
        if (!address_phase) begin
          next_phase = PHASE_IDLE;
        end else if (core_word && !core_ready) begin
          next_phase = PHASE_ERROR_FIRST;
        end else if (core_word) begin
          next_phase = PHASE_LAUNCH;
        end else begin
          next_phase = PHASE_LOCAL;
        end
      end
    endcase
  end

  // The synchronized reset is still asserted at the first two edges after fabric_rst_n rises, where an
  // AHB-Lite master may already start a transfer. HREADYOUT can't refuse an address phase, so every transfer
  // sampled in reset is answered with ERROR and has no effect, and error_taken carries the second cycle of
  // that response. It is made from the inputs alone, not from phase, so that phase has a known value after
  // two edges of reset even from an unknown start. The master keeps HTRANS at IDLE while fabric_rst_n is
  // low, so HREADYOUT stays high then.
  phase_t reset_phase;
  logic error_taken;

  always_ff @(posedge clk) begin
    error_taken <= !rst_n && address_phase;
  end

  always_comb begin
    if (error_taken) begin
      reset_phase = PHASE_ERROR_SECOND;
    end else if (address_phase) begin
      reset_phase = PHASE_ERROR_FIRST;
    end else begin
      reset_phase = PHASE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= reset_phase;
    end else begin
      phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hreadyout && address_phase) begin
      data_word <= ahb_address_word[3:0];
      data_write <= ahb_hwrite;
      data_known <= local_word;
    end else if (!rst_n) begin
      data_word <= '0;
      data_write <= 1'b0;
      data_known <= 1'b0;
    end
  end

  // Control register, also cleared by a core-domain reset
  always_ff @(posedge clk) begin
    if (!rst_n || !core_reset_n) begin
      filter_enable <= 1'b0;
    end else if (phase == PHASE_LOCAL && data_write && data_known && data_word == WORD_CONTROL) begin
      filter_enable <= ahb_hwdata[0];
    end
  end

  // Handshake, fabric half
  logic [31:0] core_data;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
    end else if (phase == PHASE_LAUNCH && core_ready) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_LAUNCH) begin
      request_word <= data_word;
      request_write <= data_write;
      request_data <= ahb_hwdata;
    end
    if (phase == PHASE_WAIT && acknowledge_seen == request_toggle) begin
      core_data <= core_read_data;
    end
  end

  // Response
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (data_known) begin
      case (data_word)
        WORD_ID: local_data = {VERSION, 4'(CORES), 4'(SLICES), 8'(PENDING_PER_CORE)};
        WORD_CONTROL: local_data = {31'd0, filter_enable};
        WORD_STATUS: local_data = {30'd0, filter_active, core_ready};
        default: local_data = '0;
      endcase
    end
  end

  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp = 1'b0;
    ahb_hrdata = '0;
    case (phase)
      PHASE_LOCAL: ahb_hrdata = local_data;
      PHASE_LAUNCH: ahb_hreadyout = 1'b0;
      PHASE_WAIT: ahb_hreadyout = 1'b0;
      PHASE_DONE: ahb_hrdata = core_data;
      PHASE_ERROR_FIRST: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b1;
      end
      PHASE_ERROR_SECOND: ahb_hresp = 1'b1;
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
