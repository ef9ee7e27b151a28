// ============================================================================
// csr_link.sv  Register block against its link-flop mutant
// ============================================================================

module csr_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        result_valid,
  input  logic [3:0]  result_flags,
  input  logic        result_trap,
  input  logic        store_valid,
  input  logic        load_accept
);

  logic        acknowledge   [2];
  logic [31:0] read_data     [2];
  logic        error         [2];
  logic [2:0]  mode_rm       [2];
  logic        mode_override [2];
  logic [3:0]  trap_enable   [2];

  // Both copies see the same inputs, with scan_en and scan_mode at 0 as in
  // functional operation
  dfu_csr original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .request       (request),
    .address       (address),
    .write         (write),
    .write_data    (write_data),
    .acknowledge   (acknowledge[0]),
    .read_data     (read_data[0]),
    .error         (error[0]),
    .result_valid  (result_valid),
    .result_flags  (result_flags),
    .result_trap   (result_trap),
    .store_valid   (store_valid),
    .load_accept   (load_accept),
    .mode_rm       (mode_rm[0]),
    .mode_override (mode_override[0]),
    .trap_enable   (trap_enable[0])
  );

  dfu_csr_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .request       (request),
    .address       (address),
    .write         (write),
    .write_data    (write_data),
    .acknowledge   (acknowledge[1]),
    .read_data     (read_data[1]),
    .error         (error[1]),
    .result_valid  (result_valid),
    .result_flags  (result_flags),
    .result_trap   (result_trap),
    .store_valid   (store_valid),
    .load_accept   (load_accept),
    .mode_rm       (mode_rm[1]),
    .mode_override (mode_override[1]),
    .trap_enable   (trap_enable[1])
  );

  // ==========================================================================
  // Common start
  // ==========================================================================

  // The two copies stand for one block, so they start from one state,
  // whatever it is. No reset is assumed.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic state_equal;

  assign state_equal = original.request_sync.stage1 == mutant.request_sync.stage1
                    && original.request_sync.stage2 == mutant.request_sync.stage2
                    && original.acknowledge == mutant.acknowledge
                    && original.mode_rm == mutant.mode_rm
                    && original.mode_override == mutant.mode_override
                    && original.trap_enable == mutant.trap_enable
                    && original.flags == mutant.flags
                    && original.count[0].value == mutant.count[0].value
                    && original.count[1].value == mutant.count[1].value
                    && original.count[2].value == mutant.count[2].value
                    && original.count[3].value == mutant.count[3].value
                    && original.read_data == mutant.read_data
                    && original.error == mutant.error;

  always_comb begin
    if (first) begin
      assume (state_equal);
      assume (original.link == mutant.link);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Ports first. The state and the link rule make the property inductive:
  // the links differ only while the acknowledge is high, when neither copy
  // performs an access or loads its response. PORTS_ONLY leaves the ports
  // alone, so that a failure shows at a port.
  always_comb begin
    assert (acknowledge[0] == acknowledge[1]);
    assert (read_data[0] == read_data[1]);
    assert (error[0] == error[1]);
    assert (mode_rm[0] == mode_rm[1]);
    assert (mode_override[0] == mode_override[1]);
    assert (trap_enable[0] == trap_enable[1]);
`ifndef PORTS_ONLY
    assert (state_equal);
    assert (original.link == mutant.link || !original.link && mutant.link && original.acknowledge);
`endif
  end

endmodule
