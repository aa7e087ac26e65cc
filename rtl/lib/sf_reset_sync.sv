// Reset synchronizer. The scan flops have no asynchronous reset, so the pin is sampled like data and the
// output releases two edges after it. In test mode the pin drives the reset directly, for scan control.
module sf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;
  logic bypass;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage & async_rst_n;
  end

  // The bypass is a kit cell of its own, so that synthesis can't merge it into the output gate. Its output is
  // then constant with test_mode at 0, and the case analysis of the functional mode cuts the pin's arc.
  AND2x2_ASAP7_75t_R bypass_gate (
    .A(test_mode),
    .B(async_rst_n),
    .Y(bypass)
  );

  assign sync_rst_n = bypass | (~test_mode & second_stage);

endmodule
