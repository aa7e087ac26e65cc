// Crossbar buffer for one core's lookups to one slice. Each entry counts the updates of the same core and
// slice that arrived before it and have not yet moved into the slice's update register, and the head is
// offered only when its count is zero, so a lookup never passes an older update.
module sf_lookup_buffer #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 8,
  parameter int WAIT_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic [WAIT_W-1:0] push_wait,
  input  logic              pop,
  input  logic              update_left,
  output logic [WIDTH-1:0]  head,
  output logic              head_ready,
  output logic              empty
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;
  logic [WAIT_W-1:0] head_wait;

  assign empty = count == '0;
  assign head_ready = !empty && head_wait == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  if (DEPTH == 1) begin : single

    // The slot takes the wires whenever it is empty, so a push reaches only the count. Credits come back
    // from a register one cycle after the pop, so nothing arrives in the cycle that a full slot empties. An
    // update that leaves releases the waiting entry by one.
    always_ff @(posedge clk) begin
      if (empty) begin
        head <= push_data;
        head_wait <= push_wait;
      end else if (update_left && head_wait != '0) begin
        head_wait <= head_wait - 1'b1;
      end
    end

    push_finds_slot_empty: assert property (@(posedge clk) disable iff (!rst_n) push |-> empty);

  end else begin : pointers
    localparam int POINTER_W = $clog2(DEPTH);

    logic [WIDTH-1:0] entries [DEPTH];
    logic [WAIT_W-1:0] waits [DEPTH];
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;

    function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
      if (pointer == POINTER_W'(DEPTH - 1)) begin
        return '0;
      end
      return pointer + 1'b1;
    endfunction

    assign head = entries[read_pointer];
    assign head_wait = waits[read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= next_pointer(write_pointer);
        end
        if (pop) begin
          read_pointer <= next_pointer(read_pointer);
        end
      end
    end

    // An update that leaves releases every waiting entry by one
    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (count != COUNT_W'(DEPTH) && write_pointer == POINTER_W'(index)) begin
          entries[index] <= push_data;
          waits[index] <= push_wait;
        end else if (update_left && waits[index] != '0) begin
          waits[index] <= waits[index] - 1'b1;
        end
      end
    end

  end

endmodule
