// Result queue with its head in the result port register
//
// Results from stage C go straight into the port register when it is free or being taken, and otherwise into
// a small first-in first-out store behind it. Entries are reserved when a lookup enters stage A, so the queue
// never overflows and DEPTH counts the port register too. rs_ready is the only pin that reaches logic
// before a flop here, because the port register has to reload in the cycle it is taken.
module slice_result_queue
  import sf_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,

  input  logic          push,
  input  slice_result_t push_result,

  output logic          rs_valid,
  input  logic          rs_ready,
  output slice_result_t rs_data,
  output logic          pop
);

  localparam int STORE = DEPTH - 1;
  localparam int INDEX_W = $clog2(STORE);

  slice_result_t      store [STORE];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [STORE-1:0]   filled;
  logic [STORE-1:0]   filled_loaded;
  logic [STORE-1:0]   filled_held;
  logic               store_empty;
  logic               port_load;
  logic               store_read;
  logic               store_write;

  assign pop = rs_valid & rs_ready;
  assign port_load = !rs_valid | rs_ready;
  assign store_empty = !filled[0];
  assign store_read = port_load & !store_empty;
  assign store_write = push & !(port_load & store_empty);

  // Store occupancy as a thermometer code (filled[i] when more than i entries are held), with and without
  // a load of the port register. rs_ready then only selects between the two, where a binary count put it
  // in front of an adder.
  assign filled_loaded = (store_empty || push) ? filled : filled >> 1;
  assign filled_held = push ? {filled[STORE-2:0], 1'b1} : filled;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return index == INDEX_W'(STORE - 1) ? '0 : index + 1'b1;
  endfunction

  // Store
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_index] <= push_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      filled <= '0;
    end else begin
      if (store_read) begin
        read_index <= next_index(read_index);
      end
      if (store_write) begin
        write_index <= next_index(write_index);
      end
      filled <= port_load ? filled_loaded : filled_held;
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rs_valid <= 1'b0;
    end else if (port_load) begin
      rs_valid <= !store_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      rs_data <= store_empty ? push_result : store[read_index];
    end
  end

endmodule
