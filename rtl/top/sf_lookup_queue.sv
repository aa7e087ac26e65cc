// Lookup queue of a core port, shifting toward the head
module sf_lookup_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [WIDTH-1:0] second,
  output logic             second_valid,
  output logic             full
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] valid;

  assign head = entries[0];
  assign head_valid = valid[0];
  assign second = entries[1];
  assign second_valid = valid[1];
  assign full = valid[DEPTH-1];

  // Valid entries form an unbroken run from the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (pop && !push) begin
      valid <= valid >> 1;
    end else if (push && !pop) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
    end
  end

  // A push lands behind the last valid entry, after the shift when there is a pop
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic last_valid;
      logic first_free;
      last_valid = valid[index] && (index == DEPTH - 1 || !valid[(index + 1) % DEPTH]);
      first_free = !valid[index] && (index == 0 || valid[(index + DEPTH - 1) % DEPTH]);
      if (pop && push && last_valid) begin
        entries[index] <= push_data;
      end else if (pop && index < DEPTH - 1) begin
        entries[index] <= entries[(index + 1) % DEPTH];
      end else if (!pop && push && first_free) begin
        entries[index] <= push_data;
      end
    end
  end

endmodule
