// Snoop output register of one core, fed round-robin by the four slices
module sf_snoop_output
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLICES-1:0]     snoop_request,
  input  snoop_t [SLICES-1:0]   snoop_data,
  output logic [SLICES-1:0]     snoop_grant,
  output logic                  snp_valid,
  input  logic                  snp_ready,
  output logic [SNP_W-1:0]      snp_data
);

  // Credits count the free places in the output register and its skid, so the arbitration needs nothing
  // from the core's side but snp_ready, which returns a credit in the cycle a snoop leaves.
  snoop_t skid_data;
  logic skid_valid;
  logic [1:0] credits;
  logic [SLICES-1:0] arbiter_grant;
  snoop_t granted_data;
  logic granted;
  logic output_free;
  logic drained;

  assign snoop_grant = arbiter_grant & {SLICES{credits != 2'd0}};
  assign granted = |snoop_grant;
  assign output_free = !snp_valid || snp_ready;
  assign drained = snp_valid && snp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(granted) + 2'(drained);
    end
  end

  sf_round_robin #(
    .WIDTH(SLICES)
  ) arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(snoop_request),
    .advance(credits != 2'd0),
    .grant(arbiter_grant)
  );

  always_comb begin
    granted_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (arbiter_grant[slice]) begin
        granted_data = granted_data | snoop_data[slice];
      end
    end
  end

  // Output register and skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        snp_valid <= skid_valid || granted;
        skid_valid <= 1'b0;
      end else if (granted) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      snp_data <= skid_data;
    end else if (output_free && granted) begin
      snp_data <= granted_data;
    end
    if (!skid_valid) begin
      skid_data <= granted_data;
    end
  end

endmodule
