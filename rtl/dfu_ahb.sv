// ============================================================================
// dfu_ahb.sv  AHB-Lite slave, fabric clock side
// ============================================================================

module dfu_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_enable,

  // AHB-Lite
  input  logic        hsel,
  input  logic [9:0]  haddr_word,
  // NONSEQ and SEQ are handled alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Crossing, held stable while request is high
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,

  // Crossing, held stable while acknowledge is high
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    FIRST        = 3'd1,
    HOLD         = 3'd2,
    WAIT         = 3'd3,
    ERROR_FIRST  = 3'd4,
    ERROR_SECOND = 3'd5
  } state_t;

  localparam logic [2:0] WORD = 3'b010;

  state_t state;
  state_t state_next;
  logic   accept;
  logic   acknowledge_seen;
  logic   response;

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  // Not reset, so that after hresetn it still shows an acknowledge that is
  // high, and no new request is raised until that one has fallen.
  dfu_sync #(
    .WIDTH (1)
  ) acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Hold-off after hresetn
  // --------------------------------------------------------------------------

  // An acknowledge of the access that hresetn cut may still be on its way,
  // unseen by the synchronizer. Its request fell at the edge T0 that sampled
  // hresetn low, so that acknowledge has fallen at the clk side by T0 plus
  // four clk periods, and the FSM sees it low from one hclk edge after the
  // synchronizer's third. A request is raised no earlier than T0 plus
  // HOLD_OFF hclk periods, which must reach T0 + 4 clk + 4 hclk: six at the
  // slowest permitted ratio (hclk at half the clk rate), and eight leaves
  // margin down to equal clocks.
  localparam int HOLD_OFF = 8;

  logic [2:0] hold_off;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hold_off <= 3'(HOLD_OFF - 1);
    end else if (hold_off != '0) begin
      hold_off <= hold_off - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  assign accept   = hsel & htrans[1] & hready;
  assign response = (state == WAIT) & acknowledge_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (hsize == WORD) begin
          state_next = FIRST;
        end else begin
          state_next = ERROR_FIRST;
        end
      end

      FIRST,
      HOLD: begin
        if (acknowledge_seen || hold_off != '0) begin
          state_next = HOLD;
        end else begin
          state_next = WAIT;
        end
      end

      WAIT: begin
        if (acknowledge_seen && error) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_seen) begin
          state_next = IDLE;
        end
      end

      // ERROR_FIRST
      default: begin
        state_next = ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      request   <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      hresp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
      request   <= (state_next == WAIT);
    end
  end

  // --------------------------------------------------------------------------
  // Address, write data and read data
  // --------------------------------------------------------------------------

  logic write_data_clk;

  // The clk side may still perform the cut access after hresetn, so the
  // address is not taken while hresetn is low
  always_ff @(posedge hclk) begin
    if (hresetn && state_next == FIRST) begin
      address <= haddr_word;
      write   <= hwrite;
    end
  end

  dfu_icg write_data_gate (
    .clk         (hclk),
    .enable      ((state == FIRST) & write),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= hwdata;
  end

  // hrdata is zero outside the OKAY response cycle
  always_ff @(posedge hclk) begin
    hrdata <= {32{response}} & read_data;
  end

endmodule
