// Request crossbar: for each slice, a round-robin lookup arbiter over the eight cores and the system
// snoop queue and a round-robin update arbiter over the eight cores, each loading a register that drives
// the slice's pins. A register loads when it is empty or the slice takes its content in that cycle. The
// crossbar tells each core which of its requests a slice accepted, so the core can send the next one.
module sf_request_crossbar
  import sf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [CORES-1:0][SLICES-1:0]      core_lookup_request,
  input  lookup_t [CORES-1:0]               core_lookup_data,
  output logic [CORES-1:0][SLICES-1:0]      core_lookup_grant,
  input  logic [SLICES-1:0]                 system_lookup_request,
  input  lookup_t                           system_lookup_data,
  output logic [SLICES-1:0]                 system_lookup_grant,
  input  logic [CORES-1:0][SLICES-1:0]      core_update_request,
  input  update_t [CORES-1:0]               core_update_data,
  output logic [CORES-1:0][SLICES-1:0]      core_update_grant,
  output logic [CORES-1:0][SLICES-1:0]      core_accepted,

  output logic [SLICES-1:0]                 lk_valid,
  input  logic [SLICES-1:0]                 lk_ready,
  output lookup_t [SLICES-1:0]              lk_data,
  output logic [SLICES-1:0]                 up_valid,
  input  logic [SLICES-1:0]                 up_ready,
  output update_t [SLICES-1:0]              up_data,
  output logic [SLICES-1:0]                 lookup_accepted,
  output logic [SLICES-1:0]                 update_accepted
);

  localparam int LOOKUP_SOURCES = CORES + 1;

  logic [CORES-1:0][SLICES-1:0] lookup_owned;
  logic [CORES-1:0][SLICES-1:0] update_owned;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices

    // Lookup arbiter, the system snoop queue in the top position
    logic [LOOKUP_SOURCES-1:0] lookup_request;
    logic [LOOKUP_SOURCES-1:0] lookup_grant;
    logic [CORES-1:0] lookup_owner;
    logic lookup_load;
    lookup_t lookup_selected;
    logic lookup_valid;
    lookup_t lookup_register;

    assign lk_valid[slice] = lookup_valid;
    assign lk_data[slice] = lookup_register;
    assign lookup_load = !lookup_valid || lk_ready[slice];
    assign lookup_accepted[slice] = lk_valid[slice] && lk_ready[slice];

    for (genvar core = 0; core < CORES; core++) begin : lookup_sources
      assign lookup_request[core] = core_lookup_request[core][slice];
      assign core_lookup_grant[core][slice] = lookup_grant[core] && lookup_load;
      assign lookup_owned[core][slice] = lookup_owner[core];
    end
    assign lookup_request[CORES] = system_lookup_request[slice];
    assign system_lookup_grant[slice] = lookup_grant[CORES] && lookup_load;

    sf_round_robin #(
      .WIDTH(LOOKUP_SOURCES)
    ) lookup_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(lookup_request),
      .advance(lookup_load),
      .grant(lookup_grant)
    );

    always_comb begin
      lookup_selected = lookup_grant[CORES] ? system_lookup_data : '0;
      for (int core = 0; core < CORES; core++) begin
        if (lookup_grant[core]) begin
          lookup_selected = lookup_selected | core_lookup_data[core];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid <= 1'b0;
        lookup_owner <= '0;
      end else if (lookup_load) begin
        lookup_valid <= |lookup_request;
        lookup_owner <= lookup_grant[CORES-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (lookup_load && |lookup_request) begin
        lookup_register <= lookup_selected;
      end
    end

    // Update arbiter
    logic [CORES-1:0] update_request;
    logic [CORES-1:0] update_grant;
    logic [CORES-1:0] update_owner;
    logic update_load;
    update_t update_selected;
    logic update_valid;
    update_t update_register;

    assign up_valid[slice] = update_valid;
    assign up_data[slice] = update_register;
    assign update_load = !update_valid || up_ready[slice];
    assign update_accepted[slice] = up_valid[slice] && up_ready[slice];

    for (genvar core = 0; core < CORES; core++) begin : update_sources
      assign update_request[core] = core_update_request[core][slice];
      assign core_update_grant[core][slice] = update_grant[core] && update_load;
      assign update_owned[core][slice] = update_owner[core];
    end

    sf_round_robin #(
      .WIDTH(CORES)
    ) update_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(update_request),
      .advance(update_load),
      .grant(update_grant)
    );

    always_comb begin
      update_selected = '0;
      for (int core = 0; core < CORES; core++) begin
        if (update_grant[core]) begin
          update_selected = update_selected | core_update_data[core];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid <= 1'b0;
        update_owner <= '0;
      end else if (update_load) begin
        update_valid <= |update_request;
        update_owner <= update_grant;
      end
    end

    always_ff @(posedge clk) begin
      if (update_load && |update_request) begin
        update_register <= update_selected;
      end
    end

  end

  // Accepted requests, per core and slice
  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        core_accepted[core][slice] = (lookup_owned[core][slice] && lookup_accepted[slice])
                                     || (update_owned[core][slice] && update_accepted[slice]);
      end
    end
  end

endmodule
