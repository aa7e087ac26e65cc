// Stage C: per-core hit, way and state, and the result word
module slice_result_assembly
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lookup_done,
  input  lookup_t               lookup,
  input  logic [CORES-1:0][3:0] way_hit,
  input  state_t                way_state [CORES][4],

  output logic                  result_valid,
  output slice_result_t         result
);

  lookup_t               stage_c_lookup;
  logic [CORES-1:0][3:0] stage_c_hit;
  state_t                stage_c_state [CORES][4];

  // Stage C register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    stage_c_lookup <= lookup;
    stage_c_hit <= way_hit;
    stage_c_state <= way_state;
  end

  // Lowest hitting way of each core, or I in way 0 on a miss
  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      result.cores[core].state = STATE_I;
      result.cores[core].way = 2'd0;
      for (int way = 3; way >= 0; way--) begin
        if (stage_c_hit[core][way]) begin
          result.cores[core].state = stage_c_state[core][way];
          result.cores[core].way = 2'(way);
        end
      end
    end
  end

  assign result.line = stage_c_lookup.line;
  assign result.op = stage_c_lookup.op;
  assign result.id = stage_c_lookup.id;
  assign result.source = stage_c_lookup.source;

endmodule
