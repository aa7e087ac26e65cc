// One 64x64 macro with its read and write clocks gated by their enables. In shift both enables are held
// low, so scan never disturbs the contents.
module sf_ram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;
  logic macro_read_enable;
  logic macro_write_enable;

  assign macro_read_enable = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  // Clock gates
  sf_clock_gate read_gate (
    .clk(clk),
    .enable(macro_read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  sf_clock_gate write_gate (
    .clk(clk),
    .enable(macro_write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 macro (
    .rclk(read_clk),
    .ren_in(macro_read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(macro_write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
