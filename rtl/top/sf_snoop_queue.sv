// System snoop queue: 128 entries in two 64x64 macros, kept in order. Words are written from the port
// register and read ahead into a three-entry output queue. Its head goes to the send register, which drives
// the wires to the crossbars, when its slice has a system credit and room in its crossbar buffer. A word is
// read one edge after it was written at the earliest, because the macro gives X for a word read on the
// edge that writes it.
module sf_snoop_queue
  import sf_pkg::*;
#(
  parameter int BUFFER = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,

  input  logic                  sys_snp_valid,
  output logic                  sys_snp_ready,
  input  logic [SYS_W-1:0]      sys_snp_data,

  output logic [SLICES-1:0]     lookup_send,
  output lookup_t               lookup_send_data,
  input  logic [SLICES-1:0]     lookup_returned,
  input  logic [SLICES-1:0]     credit_valid
);

  localparam int ENTRIES = 128;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int ENTRY_W = LINE_W + 9;
  localparam int AHEAD = 3;
  localparam int CREDIT_W = $clog2(SYSTEM_CREDITS + 1);
  localparam int BUFFER_W = $clog2(BUFFER + 1);

  typedef struct packed {
    line_t line;
    logic [7:0] tag;
    logic invalidate;
  } entry_t;

  // Port register
  logic input_valid;
  entry_t input_entry;
  logic input_accepted;

  assign input_accepted = sys_snp_valid && sys_snp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (input_accepted) begin
      input_entry.line <= sys_snp_data[SYS_LINE_LSB +: LINE_W];
      input_entry.tag <= sys_snp_data[SYS_TAG_LSB +: 8];
      input_entry.invalidate <= sys_snp_data[SYS_INVALIDATE_BIT];
    end
  end

  // Stored words
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] stored;
  logic read_issue;
  logic read_pending;
  logic read_bank;
  logic [1:0] ahead_count;
  logic [POINTER_W:0] stored_next;

  assign read_issue = stored != '0 && ({1'b0, ahead_count} + {1'b0, read_pending}) < 3'(AHEAD);
  assign stored_next = stored + (POINTER_W + 1)'(input_valid) - (POINTER_W + 1)'(read_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      sys_snp_ready <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored_next;
      read_pending <= read_issue;
      read_bank <= read_pointer[POINTER_W-1];
      sys_snp_ready <= core_ready && (stored_next + (POINTER_W + 1)'(input_accepted)) < (POINTER_W + 1)'(ENTRIES);
    end
  end

  // Macros, entries 0 to 63 in the first and 64 to 127 in the second
  logic [63:0] read_word [2];
  logic [63:0] write_word;

  assign write_word = {{(64 - ENTRY_W){1'b0}}, input_entry};

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    sf_ram_64x64 ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_issue && read_pointer[POINTER_W-1] == 1'(bank)),
      .read_address(read_pointer[5:0]),
      .read_data(read_word[bank]),
      .write_enable(input_valid && write_pointer[POINTER_W-1] == 1'(bank)),
      .write_address(write_pointer[5:0]),
      .write_data(write_word),
      .write_mask('1)
    );
  end

  // Output queue, head in entry 0
  entry_t ahead [AHEAD];
  entry_t read_entry;
  entry_t offer;
  logic offer_valid;
  logic [1:0] offer_slice;
  logic pop;
  logic [1:0] fill_index;

  assign read_entry = entry_t'(read_word[read_bank][ENTRY_W-1:0]);
  assign fill_index = ahead_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_count <= '0;
    end else begin
      ahead_count <= ahead_count + 2'(read_pending) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < AHEAD; index++) begin
      if (read_pending && fill_index == 2'(index)) begin
        ahead[index] <= read_entry;
      end else if (pop && index < AHEAD - 1) begin
        ahead[index] <= ahead[index + 1];
      end
    end
  end

  // Credits per slice: system slots, and free places in the crossbar's buffer. A credit that returns in
  // this cycle can be spent at once.
  logic [CREDIT_W-1:0] credits [SLICES];
  logic [BUFFER_W-1:0] buffer_space [SLICES];
  logic [SLICES-1:0] credit_ok;
  logic [SLICES-1:0] buffer_ok;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_ok[slice] = credits[slice] != '0 || credit_valid[slice];
      buffer_ok[slice] = buffer_space[slice] != '0 || lookup_returned[slice];
    end
  end

  // Send register. The head goes when its slice has both credits, and the one behind it is offered in the
  // next cycle.
  assign offer = ahead[0];
  assign offer_valid = ahead_count != '0;
  assign offer_slice = offer.line[1:0];
  assign pop = offer_valid && credit_ok[offer_slice] && buffer_ok[offer_slice];

  entry_t send_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_send <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        credits[slice] <= CREDIT_W'(SYSTEM_CREDITS);
        buffer_space[slice] <= BUFFER_W'(BUFFER);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic sent;
        sent = pop && offer_slice == 2'(slice);
        lookup_send[slice] <= sent;
        credits[slice] <= credits[slice] - CREDIT_W'(sent) + CREDIT_W'(credit_valid[slice]);
        buffer_space[slice] <= buffer_space[slice] - BUFFER_W'(sent) + BUFFER_W'(lookup_returned[slice]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      send_entry <= offer;
    end
  end

  assign lookup_send_data.line = send_entry.line;
  assign lookup_send_data.op = send_entry.invalidate ? LK_SNOOP_INVALIDATE : LK_SNOOP_SHARED;
  assign lookup_send_data.id = send_entry.tag;
  assign lookup_send_data.source = SOURCE_SYSTEM;

endmodule
