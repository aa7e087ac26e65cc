// Behavioural model of the 64x64 1R1W register-file macro
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic [63:0] collision;

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The two clocks are gated copies of one clock, so a write enabled at a read edge happens on that edge.
  // Its written bits read as X, as the macro does not define them.
  assign collision = (wen_in && waddr_in == raddr_in) ? wmask_in : 64'd0;

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (collision[bit_index]) begin
          rdata_out[bit_index] <= 1'bx;
        end else begin
          rdata_out[bit_index] <= memory[raddr_in][bit_index];
        end
      end
    end
  end

endmodule
