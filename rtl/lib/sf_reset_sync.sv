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

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage & async_rst_n;
  end

  assign sync_rst_n = test_mode ? async_rst_n : second_stage;

endmodule
