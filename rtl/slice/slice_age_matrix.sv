// Arrival order of the waiting slots
//
// One bit per pair of entries records which of the two arrived first, and an arriving entry becomes younger
// than every other. When two entries arrive on the same edge the one with the higher index counts as older.
// The oldest eligible entry is the one that no other eligible entry is older than.
module slice_age_matrix #(
  parameter int ENTRIES = 33
) (
  input  logic                              clk,
  input  logic [ENTRIES-1:0]                arrival,
  input  logic [ENTRIES-1:0]                eligible,
  output logic [ENTRIES-1:0]                oldest,
  output logic [ENTRIES-1:0][ENTRIES-1:0]   older
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // One bit for each pair i < j, set when i arrived before j
  logic [PAIRS-1:0] first_of_pair;
  logic             blocked;

  function automatic int pair_index(input int row, input int column);
    return row * ENTRIES - row * (row + 1) / 2 + column - row - 1;
  endfunction

  // The pair bits need no reset, because a bit only counts once both of its entries have arrived.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = row + 1; column < ENTRIES; column++) begin
        if (arrival[row] || arrival[column]) begin
          first_of_pair[pair_index(row, column)] <= arrival[column] & !arrival[row];
        end
      end
    end
  end

  // Full matrix: older[i][j] means i arrived before j
  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = 0; column < ENTRIES; column++) begin
        if (row < column) begin
          older[row][column] = first_of_pair[pair_index(row, column)];
        end else if (row > column) begin
          older[row][column] = !first_of_pair[pair_index(column, row)];
        end else begin
          older[row][column] = 1'b0;
        end
      end
    end
  end

  // Oldest eligible entry
  always_comb begin
    for (int candidate = 0; candidate < ENTRIES; candidate++) begin
      blocked = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        blocked = blocked | (eligible[other] & older[other][candidate]);
      end
      oldest[candidate] = eligible[candidate] & !blocked;
    end
  end

endmodule
