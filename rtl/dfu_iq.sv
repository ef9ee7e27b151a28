// ============================================================================
// dfu_iq.sv  Issue queue with age-ordered select
// ============================================================================

module dfu_iq #(
  parameter int MUL_GROUPS = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // Issue
  input  logic       iss_valid,
  output logic       iss_ready,
  input  logic       iss_op,
  input  logic [2:0] iss_rm,
  input  logic [7:0] iss_dst,
  input  logic [7:0] iss_src_a,
  input  logic [7:0] iss_src_b,
  input  logic       iss_src_a_ready,
  input  logic       iss_src_b_ready,
  input  logic [5:0] iss_store_id,

  // Wakeup
  input  logic       wk_valid,
  input  logic [7:0] wk_tag,

  // Mode register
  input  logic [2:0] mode_rm,
  input  logic       mode_override,

  // Read launch, grant cycle
  output logic [5:0] read_row_a,
  output logic [3:0] read_bank_a,
  output logic [5:0] read_row_b,
  output logic [3:0] read_bank_b,

  // Grant registers
  output logic       gnt_valid,
  output logic       gnt_op,
  output logic [7:0] gnt_dst,
  output logic [2:0] gnt_rm,
  output logic [5:0] gnt_store_id
);

  localparam int ENTRIES = 8;
  localparam int PASSES  = 12 / MUL_GROUPS;
  localparam int HISTORY = PASSES - 2;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_a_ready;
  logic [ENTRIES-1:0]      entry_b_ready;
  logic [ENTRIES-1:0]      entry_op;
  logic [ENTRIES-1:0][2:0] entry_rm;
  logic [ENTRIES-1:0][7:0] entry_dst;
  logic [ENTRIES-1:0][7:0] entry_src_a;
  logic [ENTRIES-1:0][7:0] entry_src_b;
  logic [ENTRIES-1:0][5:0] entry_store_id;
  logic [ENTRIES-1:0][5:0] entry_row_a;
  logic [ENTRIES-1:0][3:0] entry_bank_a;
  logic [ENTRIES-1:0][5:0] entry_row_b;
  logic [ENTRIES-1:0][3:0] entry_bank_b;

  logic [ENTRIES-1:0]      allocate;
  logic [ENTRIES-1:0]      eligible;
  logic [ENTRIES-1:0]      grant;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // The candidate slots are registers, so that iss_valid meets one AND gate
  // per entry and no slot search. They hold the lowest and the highest entry
  // that was free in the previous cycle, and the highest is used when the
  // lowest went to the previous issue. iss_ready is high only if that cycle
  // had room for two, so the highest is then another free entry. Which entry
  // an issue takes is not seen at the ports, because the age matrix orders
  // the entries.
  logic [ENTRIES-1:0]      lowest_free;
  logic [ENTRIES-1:0]      highest_free;
  logic [ENTRIES-1:0]      low_slot;
  logic [ENTRIES-1:0]      high_slot;
  logic                    low_slot_taken;
  logic [ENTRIES-1:0]      open_slot;

  always_comb begin
    lowest_free  = '0;
    highest_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        lowest_free = ENTRIES'(1) << entry;
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry]) begin
        highest_free = ENTRIES'(1) << entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    low_slot       <= lowest_free;
    high_slot      <= highest_free;
    low_slot_taken <= |(lowest_free & allocate);
  end

  assign open_slot = {ENTRIES{iss_ready}} & (low_slot_taken ? high_slot : low_slot);
  assign allocate  = open_slot & {ENTRIES{iss_valid}};

  // Entry payload, written once at allocation
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : slot
    logic       payload_clk;
    logic       op;
    logic [2:0] rm;
    logic [7:0] dst;
    logic [7:0] src_a;
    logic [7:0] src_b;
    logic [5:0] store_id;

    dfu_icg payload_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (test_enable),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      op       <= iss_op;
      rm       <= iss_rm;
      dst      <= iss_dst;
      src_a    <= iss_src_a;
      src_b    <= iss_src_b;
      store_id <= iss_store_id;
    end

    assign entry_op[entry]       = op;
    assign entry_rm[entry]       = rm;
    assign entry_dst[entry]      = dst;
    assign entry_src_a[entry]    = src_a;
    assign entry_src_b[entry]    = src_b;
    assign entry_store_id[entry] = store_id;

    // Read fields, decoded off the select path. Copy B is read only for a
    // multiply.
    assign entry_row_a[entry]    = src_a[5:0];
    assign entry_bank_a[entry]   = 4'b0001 << src_a[7:6];
    assign entry_row_b[entry]    = src_b[5:0];
    assign entry_bank_b[entry]   = (4'b0001 << src_b[7:6]) & {4{~op}};
  end

  // --------------------------------------------------------------------------
  // Wakeup match
  // --------------------------------------------------------------------------

  // wk_tag arrives late in the cycle, so each compare drives only its ready
  // flop and sits beside it.
  logic [ENTRIES-1:0] wake_a;
  logic [ENTRIES-1:0] wake_b;
  logic               issue_wake_a;
  logic               issue_wake_b;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wake_a[entry] = wk_valid & (wk_tag == entry_src_a[entry]);
      wake_b[entry] = wk_valid & (wk_tag == entry_src_b[entry]);
    end
  end

  assign issue_wake_a = wk_valid & (wk_tag == iss_src_a);
  assign issue_wake_b = wk_valid & (wk_tag == iss_src_b);

  // An issue that waits for iss_ready keeps its payload, so a wakeup of one
  // of its sources in any cycle of the wait, a cycle of rst_n included, is
  // kept here and applies when it is accepted. The core need not fold such a
  // wakeup into its ready bits. The flops are cleared by a cycle without
  // iss_valid, which the core gives during the power-up reset, and not by
  // rst_n, which may fall while an issue is held.
  logic held_wake_a;
  logic held_wake_b;

  always_ff @(posedge clk) begin
    if (!iss_valid || iss_ready) begin
      held_wake_a <= 1'b0;
      held_wake_b <= 1'b0;
    end else begin
      held_wake_a <= held_wake_a | issue_wake_a;
      held_wake_b <= held_wake_b | issue_wake_b;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[entry]) begin
        entry_a_ready[entry] <= iss_src_a_ready | issue_wake_a | held_wake_a;
        entry_b_ready[entry] <= iss_src_b_ready | issue_wake_b | held_wake_b;
      end else begin
        entry_a_ready[entry] <= entry_a_ready[entry] | wake_a[entry];
        entry_b_ready[entry] <= entry_b_ready[entry] | wake_b[entry];
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~grant) | allocate;
    end
  end

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------

  // One flop per pair i < j, set when i was accepted before j. A new entry
  // is younger than every other, whether that one is valid or not. The
  // next value is formed from the open slot, so that iss_valid only
  // enables the flop.
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  for (genvar i = 0; i < ENTRIES; i++) begin : age_row
    assign older[i][i] = 1'b1;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : age_pair
      logic earlier;

      always_ff @(posedge clk) begin
        if (iss_valid) begin
          earlier <= ~open_slot[i] & (open_slot[j] | earlier);
        end
      end

      assign older[i][j] = earlier;
      assign older[j][i] = ~earlier;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier-free timer
  // --------------------------------------------------------------------------

  // mul_history[k] holds a multiply grant of k + 1 cycles ago. A grant made
  // while rst_n is low never reaches gnt_valid, so it does not count.
  logic               mul_free;
  logic               mul_granted;
  logic [HISTORY-1:0] mul_history;

  assign mul_granted = rst_n & (|(grant & ~entry_op));

  always_ff @(posedge clk) begin
    mul_history <= (mul_history << 1) | HISTORY'(mul_granted);
    mul_free    <= ~(mul_granted | (|mul_history));
  end

  // --------------------------------------------------------------------------
  // Select
  // --------------------------------------------------------------------------

  // Critical loop: ready flops, eligibility, age select, read address pins.
  // Kept to flat AND-OR terms.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = entry_valid[entry] & entry_a_ready[entry]
                      & (entry_op[entry] | (entry_b_ready[entry] & mul_free));
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant[entry] = eligible[entry] & (&(~eligible | older[entry]));
    end
  end

  // --------------------------------------------------------------------------
  // Read launch
  // --------------------------------------------------------------------------

  always_comb begin
    read_row_a  = '0;
    read_bank_a = '0;
    read_row_b  = '0;
    read_bank_b = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_row_a  = read_row_a  | ({6{grant[entry]}} & entry_row_a[entry]);
      read_bank_a = read_bank_a | ({4{grant[entry]}} & entry_bank_a[entry]);
      read_row_b  = read_row_b  | ({6{grant[entry]}} & entry_row_b[entry]);
      read_bank_b = read_bank_b | ({4{grant[entry]}} & entry_bank_b[entry]);
    end
  end

  // --------------------------------------------------------------------------
  // Grant registers
  // --------------------------------------------------------------------------

  // Code 7 takes the mode register's code. Each entry's code is resolved
  // beside its flops, so that the grant only selects it.
  logic [ENTRIES-1:0][2:0] entry_effective_rm;
  logic                    selected_op;
  logic [2:0]              selected_rm;
  logic [7:0]              selected_dst;
  logic [5:0]              selected_store_id;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (mode_override || entry_rm[entry] == 3'd7) begin
        entry_effective_rm[entry] = mode_rm;
      end else begin
        entry_effective_rm[entry] = entry_rm[entry];
      end
    end
  end

  always_comb begin
    selected_op       = 1'b0;
    selected_rm       = '0;
    selected_dst      = '0;
    selected_store_id = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      selected_op       = selected_op       | (grant[entry] & entry_op[entry]);
      selected_rm       = selected_rm       | ({3{grant[entry]}} & entry_effective_rm[entry]);
      selected_dst      = selected_dst      | ({8{grant[entry]}} & entry_dst[entry]);
      selected_store_id = selected_store_id | ({6{grant[entry]}} & entry_store_id[entry]);
    end
  end

  // Port fields read zero in every cycle without a grant
  always_ff @(posedge clk) begin
    gnt_valid    <= rst_n & (|eligible);
    gnt_op       <= rst_n & selected_op;
    gnt_dst      <= {8{rst_n}} & selected_dst;
    gnt_rm       <= selected_rm;
    gnt_store_id <= selected_store_id;
  end

  // --------------------------------------------------------------------------
  // Issue ready
  // --------------------------------------------------------------------------

  // The room flags are registers that hold whether one or two entries are
  // free in this cycle, so iss_valid only selects between two register
  // values on its way to iss_ready. Their next value takes out the entry
  // granted in this cycle and adds the one accepted.
  logic [3:0] valid_count;
  logic [3:0] kept_count;
  logic       accept;
  logic       room_for_one;
  logic       room_for_two;

  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      valid_count = valid_count + 4'(entry_valid[entry]);
    end
  end

  assign kept_count = valid_count - 4'(|eligible);
  assign accept     = iss_valid & iss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_for_one <= 1'b1;
      room_for_two <= 1'b1;
    end else if (accept) begin
      room_for_one <= kept_count <= 4'd6;
      room_for_two <= kept_count <= 4'd5;
    end else begin
      room_for_one <= kept_count <= 4'd7;
      room_for_two <= kept_count <= 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      iss_ready <= rst_n & room_for_two;
    end else begin
      iss_ready <= rst_n & room_for_one;
    end
  end

endmodule
