// Core-domain registers: the sticky error bits and the per-slice lookup and update counters, read and
// cleared from the register block through a toggle handshake. A new request is seen when the synchronized
// request toggle differs from the acknowledge toggle, and the read data is captured on the same edge that
// flips the acknowledge, so it is stable before the fabric side can see the flip.
module sf_core_registers
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  crossing_rst_n,

  input  logic [CORES-1:0]      credit_wait,
  input  logic [CORES-1:0]      bad_op,
  input  logic [SLICES-1:0]     lookup_accepted,
  input  logic [SLICES-1:0]     update_accepted,

  input  logic                  request_toggle,
  input  logic [3:0]            request_word,
  input  logic                  request_write,
  input  logic [15:0]           request_data,
  output logic                  acknowledge_toggle,
  output logic [31:0]           read_data
);

  localparam logic [3:0] WORD_ERROR = 4'd3;
  localparam logic [3:0] WORD_LOOKUPS = 4'd4;
  localparam logic [3:0] WORD_UPDATES = 4'd8;

  // Handshake, core half
  logic request_seen;
  logic request_new;

  sf_sync request_sync (
    .clk(clk),
    .rst_n(crossing_rst_n),
    .async_in(request_toggle),
    .sync_out(request_seen)
  );

  assign request_new = request_seen != acknowledge_toggle;

  // Error bits, write one to clear
  logic [CORES-1:0] credit_wait_sticky;
  logic [CORES-1:0] bad_op_sticky;
  logic [15:0] error_clear;

  assign error_clear = (request_new && request_write && request_word == WORD_ERROR) ? request_data : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_wait_sticky <= '0;
      bad_op_sticky <= '0;
    end else begin
      credit_wait_sticky <= (credit_wait_sticky & ~error_clear[7:0]) | credit_wait;
      bad_op_sticky <= (bad_op_sticky & ~error_clear[15:8]) | bad_op;
    end
  end

  // Counters
  logic [31:0] lookups [SLICES];
  logic [31:0] updates [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        lookups[slice] <= '0;
        updates[slice] <= '0;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (lookup_accepted[slice]) begin
          lookups[slice] <= lookups[slice] + 1'b1;
        end
        if (update_accepted[slice]) begin
          updates[slice] <= updates[slice] + 1'b1;
        end
      end
    end
  end

  // Read and acknowledge
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    if (request_word == WORD_ERROR) begin
      selected = {16'd0, bad_op_sticky, credit_wait_sticky};
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (request_word == WORD_LOOKUPS + 4'(slice)) begin
        selected = lookups[slice];
      end
      if (request_word == WORD_UPDATES + 4'(slice)) begin
        selected = updates[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      acknowledge_toggle <= 1'b0;
      read_data <= '0;
    end else if (request_new) begin
      acknowledge_toggle <= request_seen;
      read_data <= selected;
    end
  end

endmodule
