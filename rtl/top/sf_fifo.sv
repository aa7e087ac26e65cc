// First-in first-out queue with read and write pointers
module sf_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               empty,
  output logic               full,
  output logic [COUNT_W-1:0] count
);

  assign empty = count == '0;
  assign full = count == COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  if (DEPTH == 1) begin : single

    // The slot takes the wires whenever it is empty, so a push reaches only the count. Credits come back
    // from a register one cycle after the pop, so nothing arrives in the cycle that a full slot empties.
    always_ff @(posedge clk) begin
      if (empty) begin
        head <= push_data;
      end
    end

    push_finds_slot_empty: assert property (@(posedge clk) disable iff (!rst_n) push |-> empty);

  end else begin : pointers
    localparam int POINTER_W = $clog2(DEPTH);

    logic [WIDTH-1:0] entries [DEPTH];
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;

    function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
      if (pointer == POINTER_W'(DEPTH - 1)) begin
        return '0;
      end
      return pointer + 1'b1;
    endfunction

    assign head = entries[read_pointer];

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

    // The slot at the write pointer takes the wires whenever it is free, so a push reaches only the
    // pointer and the count
    always_ff @(posedge clk) begin
      if (!full) begin
        entries[write_pointer] <= push_data;
      end
    end

  end

endmodule
