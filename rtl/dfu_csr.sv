// ============================================================================
// dfu_csr.sv  Mode, trap and counter registers, core clock side
// ============================================================================

module dfu_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Crossing from the AHB side, held stable while request is high
  input  logic        request,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,

  // Crossing to the AHB side, held stable while acknowledge is high
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,

  // Events
  input  logic        result_valid,
  input  logic [3:0]  result_flags,
  input  logic        result_trap,
  input  logic        store_valid,
  input  logic        load_accept,

  // Register outputs
  output logic [2:0]  mode_rm,
  output logic        mode_override,
  output logic [3:0]  trap_enable
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0]  MODE_ADDRESS        = 10'd0;
  localparam logic [9:0]  TRAP_ADDRESS        = 10'd1;
  localparam logic [9:0]  FLAGS_ADDRESS       = 10'd2;
  localparam logic [9:0]  MUL_COUNT_ADDRESS   = 10'd3;
  localparam logic [9:0]  STORE_COUNT_ADDRESS = 10'd4;
  localparam logic [9:0]  LOAD_COUNT_ADDRESS  = 10'd5;
  localparam logic [9:0]  TRAP_COUNT_ADDRESS  = 10'd6;
  localparam logic [9:0]  ID_ADDRESS          = 10'd7;
  localparam logic [31:0] ID_VALUE            = 32'h4446_5531;

  localparam int COUNTERS = 4;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic request_seen;
  logic link;
  logic new_request;
  logic perform;

  dfu_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A request that was already high when the link was cleared by rst_n gets
  // an error acknowledge and is not performed, so a core reset never repeats
  // an access and never performs one behind an ERROR response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link <= 1'b0;
    end else begin
      link <= link | ~request_seen;
    end
  end

  assign new_request = request_seen & ~acknowledge;
  assign perform     = new_request & link;

  // The acknowledge is not reset, and falls only with the request, so a core
  // reset cannot cut it short while the AHB side samples the response. It
  // rises out of reset, or in reset once the link is clear, when the response
  // registers hold the error bit: a request in reset is answered at once.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen & (acknowledge | rst_n | ~link);
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic                         write_mode;
  logic                         write_trap;
  logic                         write_flags;
  logic [COUNTERS-1:0]          write_counter;
  logic [COUNTERS-1:0]          counter_event;
  logic [31:0]                  counter [COUNTERS];
  logic [3:0]                   flags;
  logic [3:0]                   flags_clear;

  assign write_mode  = perform & write & (address == MODE_ADDRESS);
  assign write_trap  = perform & write & (address == TRAP_ADDRESS);
  assign write_flags = perform & write & (address == FLAGS_ADDRESS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_rm       <= '0;
      mode_override <= 1'b0;
    end else if (write_mode) begin
      mode_rm       <= write_data[2:0];
      mode_override <= write_data[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trap_enable <= '0;
    end else if (write_trap) begin
      trap_enable <= write_data[3:0];
    end
  end

  // A flag set in the same cycle as its clear stays set
  assign flags_clear = {4{write_flags}} & write_data[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | ({4{result_valid}} & result_flags);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A write in the cycle of an event stores the written value
  assign counter_event[0] = result_valid;
  assign counter_event[1] = store_valid;
  assign counter_event[2] = load_accept;
  assign counter_event[3] = result_valid & result_trap;

  // Counters take consecutive addresses from MUL_COUNT
  for (genvar index = 0; index < COUNTERS; index++) begin : count
    localparam logic [9:0] ADDRESS = MUL_COUNT_ADDRESS + 10'(index);

    logic        counter_clk;
    logic [31:0] value;

    assign write_counter[index] = perform & write & (address == ADDRESS);

    dfu_icg counter_gate (
      .clk         (clk),
      .enable      (~rst_n | counter_event[index] | write_counter[index]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (write_counter[index]) begin
        value <= write_data;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[index] = value;
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic [31:0] register_value;
  logic        response_clk;

  always_comb begin
    case (address)
      MODE_ADDRESS:        register_value = {23'd0, mode_override, 5'd0, mode_rm};
      TRAP_ADDRESS:        register_value = {28'd0, trap_enable};
      FLAGS_ADDRESS:       register_value = {28'd0, flags};
      MUL_COUNT_ADDRESS:   register_value = counter[0];
      STORE_COUNT_ADDRESS: register_value = counter[1];
      LOAD_COUNT_ADDRESS:  register_value = counter[2];
      TRAP_COUNT_ADDRESS:  register_value = counter[3];
      ID_ADDRESS:          register_value = ID_VALUE;
      default:             register_value = '0;
    endcase
  end

  dfu_icg response_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data <= register_value;
    error     <= ~link;
  end

endmodule
