// Lookup and update port registers
//
// Both ports are captured straight from the pins every cycle, and a capture counts only when the ready that
// the top saw in that cycle was high. A lookup that stage A does not take moves into a two-entry skid queue,
// which lk_ready protects by counting the capture register as already full. The captured update is the
// update register itself, because updates never stall once the sweep is over.
module slice_input_registers
  import sf_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    port_rst_n,
  input  logic    sweep_done,

  input  logic    lk_valid,
  output logic    lk_ready,
  input  lookup_t lk_data,
  input  logic    up_valid,
  output logic    up_ready,
  input  update_t up_data,

  output logic    lookup_valid,
  output lookup_t lookup,
  input  logic    lookup_take,
  output logic    update_valid,
  output update_t update
);

  logic    lookup_pin_valid;
  lookup_t lookup_pin_data;
  logic    lookup_ready_seen;
  logic    capture_valid;

  logic    update_pin_valid;
  logic    update_ready_seen;

  logic    lookup_ready_q;
  logic    update_ready_q;

  logic [1:0] skid_valid;
  lookup_t    skid_data [2];
  logic [1:0] skid_valid_next;
  lookup_t    skid_data_next [2];

  // Pin registers, no logic in front
  always_ff @(posedge clk) begin
    lookup_pin_valid <= lk_valid;
    lookup_pin_data <= lk_data;
    update_pin_valid <= up_valid;
    update <= up_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ready_seen <= 1'b0;
      update_ready_seen <= 1'b0;
    end else begin
      lookup_ready_seen <= lk_ready;
      update_ready_seen <= up_ready;
    end
  end

  assign capture_valid = lookup_pin_valid & lookup_ready_seen;
  assign update_valid = update_pin_valid & update_ready_seen;

  // Oldest lookup first
  assign lookup_valid = skid_valid[0] | capture_valid;
  assign lookup = skid_valid[0] ? skid_data[0] : lookup_pin_data;

  // Skid queue
  always_comb begin
    skid_valid_next = skid_valid;
    skid_data_next = skid_data;

    if (lookup_take && skid_valid[0]) begin
      skid_valid_next[0] = skid_valid[1] | capture_valid;
      skid_data_next[0] = skid_valid[1] ? skid_data[1] : lookup_pin_data;
      skid_valid_next[1] = skid_valid[1] & capture_valid;
      skid_data_next[1] = lookup_pin_data;
    end else if (!lookup_take && capture_valid) begin
      if (!skid_valid[0]) begin
        skid_valid_next[0] = 1'b1;
        skid_data_next[0] = lookup_pin_data;
      end else begin
        skid_valid_next[1] = 1'b1;
        skid_data_next[1] = lookup_pin_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    skid_data <= skid_data_next;
  end

  // Ready flops
  // lk_ready assumes a lookup arrives in every cycle that it is high, so the skid queue always has room for
  // the capture register and the one lookup that may follow it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lookup_ready_q <= 1'b0;
      update_ready_q <= 1'b0;
    end else begin
      lookup_ready_q <= sweep_done & !skid_valid_next[1] & !(skid_valid_next[0] & lookup_ready_q);
      update_ready_q <= sweep_done;
    end
  end

  // No port takes a transfer at an edge that samples rst_n low: the ready registers fall only one edge after
  // it, so the pin gates them. This is the slice's one path from an input pin to an output pin; its budget is
  // in the slice's constraints.
  assign lk_ready = lookup_ready_q & port_rst_n;
  assign up_ready = update_ready_q & port_rst_n;

endmodule
