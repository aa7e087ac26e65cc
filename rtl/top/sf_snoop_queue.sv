// System snoop queue: 128 entries in two 64x64 macros, kept as one 32-entry ring per slice, so that
// snoops to a busy slice never hold back those to the others. Order is kept within each slice, which is
// all that the results show. Each macro holds the rings of one strip's two slices (0 and 1 north, 2 and 3
// south) and reads one word per cycle into their read-ahead queues. Each strip has its own send register,
// which takes the head of one of its slices per cycle, alternating among those with a system credit and
// room in their crossbar buffer.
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
  output lookup_t [1:0]         lookup_send_data,
  input  logic [SLICES-1:0]     lookup_returned,
  output logic [SLICES-1:0]     backlog,
  input  logic [SLICES-1:0]     credit_valid
);

  localparam int ENTRIES = 128;
  localparam int RING = ENTRIES / SLICES;
  localparam int POINTER_W = $clog2(RING);
  localparam int ENTRY_W = LINE_W + 9;
  localparam int AHEAD = 3;
  localparam int BACKLOG_LEVEL = RING * 3 / 4;
  localparam int CREDIT_W = $clog2(SYSTEM_CREDITS + 1);
  localparam int BUFFER_W = $clog2(BUFFER + 1);

  typedef struct packed {
    line_t line;
    logic [7:0] tag;
    logic invalidate;
  } entry_t;

  // Port register
  logic port_ready;
  logic input_valid;
  entry_t input_entry;
  logic input_accepted;
  logic [1:0] input_slice;

  // Gated by the reset like the core ports' ready, so that no snoop is taken on the edge that resets it
  assign sys_snp_ready = port_ready && rst_n;
  assign input_accepted = sys_snp_valid && sys_snp_ready;
  assign input_slice = input_entry.line[1:0];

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

  // Rings. Slice s keeps its words in bank s[1] at word {s[0], pointer}. A word is counted as stored on
  // the edge that writes it, so it is read one edge later at the earliest, because the macro gives X for
  // a word read on the edge that writes it.
  logic [POINTER_W-1:0] write_pointer [SLICES];
  logic [POINTER_W-1:0] read_pointer [SLICES];
  logic [POINTER_W:0] stored [SLICES];
  logic [POINTER_W:0] stored_next [SLICES];
  logic [1:0] ahead_count [SLICES];
  logic [SLICES-1:0] read_pending;
  logic [SLICES-1:0] read_wanted;
  logic [SLICES-1:0] read_issue;
  logic [SLICES-1:0] ring_room;
  logic [SLICES-1:0] pop;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      read_wanted[slice] = stored[slice] != '0
                           && ({1'b0, ahead_count[slice]} + {2'b0, read_pending[slice]}) < 3'(AHEAD);
    end
  end

  // One read per bank and cycle, alternating between its two slices when both want one
  logic [1:0] bank_turn;

  for (genvar bank = 0; bank < 2; bank++) begin : read_arbiters
    logic low_wanted;
    logic high_wanted;

    assign low_wanted = read_wanted[2 * bank];
    assign high_wanted = read_wanted[2 * bank + 1];
    assign read_issue[2 * bank] = low_wanted && (!high_wanted || !bank_turn[bank]);
    assign read_issue[2 * bank + 1] = high_wanted && (!low_wanted || bank_turn[bank]);
  end

  // Ready is set only while every ring has room for the word in the port register, the one accepted in
  // this cycle and one more in the next. The slice of the arriving word is not known in time, and the
  // count leaves out this cycle's reads, so that the ready register sees only the stored counts.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      stored_next[slice] = stored[slice]
                           + (POINTER_W + 1)'(input_valid && input_slice == 2'(slice))
                           - (POINTER_W + 1)'(read_issue[slice]);
      ring_room[slice] = stored[slice] <= (POINTER_W + 1)'(RING - 3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        write_pointer[slice] <= '0;
        read_pointer[slice] <= '0;
        stored[slice] <= '0;
      end
      read_pending <= '0;
      bank_turn <= '0;
      backlog <= '0;
      port_ready <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (input_valid && input_slice == 2'(slice)) begin
          write_pointer[slice] <= write_pointer[slice] + 1'b1;
        end
        if (read_issue[slice]) begin
          read_pointer[slice] <= read_pointer[slice] + 1'b1;
        end
        stored[slice] <= stored_next[slice];
        backlog[slice] <= stored_next[slice] >= (POINTER_W + 1)'(BACKLOG_LEVEL);
      end
      read_pending <= read_issue;
      for (int bank = 0; bank < 2; bank++) begin
        if (read_issue[2 * bank]) begin
          bank_turn[bank] <= 1'b1;
        end else if (read_issue[2 * bank + 1]) begin
          bank_turn[bank] <= 1'b0;
        end
      end
      port_ready <= core_ready && &ring_room;
    end
  end

  // Macros
  logic [63:0] read_word [2];
  logic [63:0] write_word;

  assign write_word = {{(64 - ENTRY_W){1'b0}}, input_entry};

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic read_high;
    logic [POINTER_W-1:0] read_row;

    assign read_high = read_issue[2 * bank + 1];
    assign read_row = read_high ? read_pointer[2 * bank + 1] : read_pointer[2 * bank];

    sf_ram_64x64 ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_issue[2 * bank] || read_issue[2 * bank + 1]),
      .read_address({read_high, read_row}),
      .read_data(read_word[bank]),
      .write_enable(input_valid && input_slice[1] == 1'(bank)),
      .write_address({input_slice[0], write_pointer[input_slice]}),
      .write_data(write_word),
      .write_mask('1)
    );
  end

  // Read-ahead queues, head in entry 0
  entry_t ahead [SLICES][AHEAD];

  for (genvar slice = 0; slice < SLICES; slice++) begin : ahead_queues
    entry_t read_entry;
    logic [1:0] fill_index;

    assign read_entry = entry_t'(read_word[slice / 2][ENTRY_W-1:0]);
    assign fill_index = ahead_count[slice] - 2'(pop[slice]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead_count[slice] <= '0;
      end else begin
        ahead_count[slice] <= ahead_count[slice] + 2'(read_pending[slice]) - 2'(pop[slice]);
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < AHEAD; index++) begin
        if (read_pending[slice] && fill_index == 2'(index)) begin
          ahead[slice][index] <= read_entry;
        end else if (pop[slice] && index < AHEAD - 1) begin
          ahead[slice][index] <= ahead[slice][index + 1];
        end
      end
    end
  end

  // Credits per slice: system slots, and free places in the crossbar's buffer. A credit that returns in
  // this cycle can be spent at once.
  logic [CREDIT_W-1:0] credits [SLICES];
  logic [BUFFER_W-1:0] buffer_space [SLICES];
  logic [SLICES-1:0] offer;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      offer[slice] = ahead_count[slice] != '0
                     && (credits[slice] != '0 || credit_valid[slice])
                     && (buffer_space[slice] != '0 || lookup_returned[slice]);
    end
  end

  // Send registers, one per strip
  for (genvar bank = 0; bank < 2; bank++) begin : senders
    logic [1:0] bank_offer;
    logic [1:0] bank_grant;
    entry_t send_entry;

    assign bank_offer = offer[2 * bank +: 2];
    assign pop[2 * bank +: 2] = bank_grant;

    sf_round_robin #(
      .WIDTH(2)
    ) send_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(bank_offer),
      .advance(1'b1),
      .grant(bank_grant)
    );

    always_ff @(posedge clk) begin
      if (bank_grant[1]) begin
        send_entry <= ahead[2 * bank + 1][0];
      end else if (bank_grant[0]) begin
        send_entry <= ahead[2 * bank][0];
      end
    end

    assign lookup_send_data[bank].line = send_entry.line;
    assign lookup_send_data[bank].op = send_entry.invalidate ? LK_SNOOP_INVALIDATE : LK_SNOOP_SHARED;
    assign lookup_send_data[bank].id = send_entry.tag;
    assign lookup_send_data[bank].source = SOURCE_SYSTEM;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_send <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        credits[slice] <= CREDIT_W'(SYSTEM_CREDITS);
        buffer_space[slice] <= BUFFER_W'(BUFFER);
      end
    end else begin
      lookup_send <= pop;
      for (int slice = 0; slice < SLICES; slice++) begin
        credits[slice] <= credits[slice] - CREDIT_W'(pop[slice]) + CREDIT_W'(credit_valid[slice]);
        buffer_space[slice] <= buffer_space[slice] - BUFFER_W'(pop[slice]) + BUFFER_W'(lookup_returned[slice]);
      end
    end
  end

endmodule
