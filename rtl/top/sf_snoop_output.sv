// Snoop output of one core. The four result dispatches send snoops here from their registers against
// credits for a small buffer per slice, and the output register takes them round-robin, each slice's
// buffer head first or, when the buffer is empty, the snoop that arrives in that cycle.
module sf_snoop_output
  import sf_pkg::*;
#(
  parameter int BUFFER = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLICES-1:0]     snoop_send,
  input  snoop_t [SLICES-1:0]   snoop_data,
  output logic [SLICES-1:0]     snoop_returned,
  output logic                  snp_valid,
  input  logic                  snp_ready,
  output logic [SNP_W-1:0]      snp_data
);

  logic output_free;
  logic [SLICES-1:0] candidate;
  snoop_t [SLICES-1:0] candidate_data;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] taken;
  snoop_t selected;

  assign output_free = !snp_valid || snp_ready;
  assign taken = grant & {SLICES{output_free}};

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    logic empty;
    logic [SNP_W-1:0] head;

    /* verilator lint_off PINCONNECTEMPTY */
    sf_fifo #(
      .DEPTH(BUFFER),
      .WIDTH(SNP_W)
    ) buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(snoop_send[slice] && !(empty && taken[slice])),
      .push_data(snoop_data[slice]),
      .pop(taken[slice] && !empty),
      .head(head),
      .empty(empty),
      .full(),
      .count()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign candidate[slice] = !empty || snoop_send[slice];
    assign candidate_data[slice] = empty ? snoop_data[slice] : snoop_t'(head);
  end

  sf_round_robin #(
    .WIDTH(SLICES)
  ) arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidate),
    .advance(output_free),
    .grant(grant)
  );

  always_comb begin
    selected = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant[slice]) begin
        selected = selected | candidate_data[slice];
      end
    end
  end

  // Output register, and a credit back to the dispatch for every snoop taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      snoop_returned <= '0;
    end else begin
      if (output_free) begin
        snp_valid <= |candidate;
      end
      snoop_returned <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && |candidate) begin
      snp_data <= selected;
    end
  end

endmodule
