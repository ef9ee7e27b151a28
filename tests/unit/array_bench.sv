// ============================================================================
// array_bench.sv  Unit testbench for dfu_unpack and dfu_array
// ============================================================================

module array_bench #(
    parameter int MUL_GROUPS = 3
);

  localparam int PASSES    = 12 / MUL_GROUPS;
  localparam int LINE_BITS = 1108;
  localparam int MAX_CASES = 8192;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic                rst_n;
  logic                unpack_enable;
  logic                start;
  logic [127:0]        operand_a;
  logic [127:0]        operand_b;

  logic [11:0][9:0]    a_groups;
  logic [13:0]         a_exponent;
  logic                a_sign;
  logic                a_is_zero;
  logic                a_is_inf;
  logic                a_is_nan;
  logic                a_is_snan;

  logic [11:0][9:0]    b_groups;
  logic [13:0]         b_exponent;
  logic                b_sign;
  logic                b_is_zero;
  logic                b_is_inf;
  logic                b_is_nan;
  logic                b_is_snan;

  logic [22:0][23:0]   col_sum;
  logic [22:0][23:0]   col_carry;
  logic                sign;
  logic [14:0]         exp_sum;
  logic [1:0]          cls;
  logic                invalid;

  dfu_unpack unpack_a (
      .clk         (clk),
      .test_enable (1'b0),
      .enable      (unpack_enable),
      .operand     (operand_a),
      .groups      (a_groups),
      .exponent    (a_exponent),
      .sign        (a_sign),
      .is_zero     (a_is_zero),
      .is_inf      (a_is_inf),
      .is_nan      (a_is_nan),
      .is_snan     (a_is_snan)
  );

  dfu_unpack unpack_b (
      .clk         (clk),
      .test_enable (1'b0),
      .enable      (unpack_enable),
      .operand     (operand_b),
      .groups      (b_groups),
      .exponent    (b_exponent),
      .sign        (b_sign),
      .is_zero     (b_is_zero),
      .is_inf      (b_is_inf),
      .is_nan      (b_is_nan),
      .is_snan     (b_is_snan)
  );

  dfu_array #(
      .MUL_GROUPS (MUL_GROUPS)
  ) array (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .start       (start),
      .a_groups    (a_groups),
      .a_exponent  (a_exponent),
      .a_sign      (a_sign),
      .a_is_zero   (a_is_zero),
      .a_is_inf    (a_is_inf),
      .a_is_nan    (a_is_nan),
      .a_is_snan   (a_is_snan),
      .b_groups    (b_groups),
      .b_exponent  (b_exponent),
      .b_sign      (b_sign),
      .b_is_zero   (b_is_zero),
      .b_is_inf    (b_is_inf),
      .b_is_nan    (b_is_nan),
      .b_is_snan   (b_is_snan),
      .col_sum     (col_sum),
      .col_carry   (col_carry),
      .sign        (sign),
      .exp_sum     (exp_sum),
      .cls         (cls),
      .invalid     (invalid)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  typedef struct packed {
    logic [2:0]        pad;
    logic [127:0]      a;
    logic [127:0]      b;
    logic [138:0]      unpack_a;
    logic [138:0]      unpack_b;
    logic [22:0][23:0] columns;
    logic              sign;
    logic [14:0]       exp_sum;
    logic [1:0]        cls;
    logic              invalid;
  } vector_t;

  typedef struct packed {
    logic [11:0][9:0] groups;
    logic [13:0]      exponent;
    logic             sign;
    logic             is_zero;
    logic             is_inf;
    logic             is_nan;
    logic             is_snan;
  } unpacked_t;

  logic [LINE_BITS-1:0] lines [MAX_CASES];
  int                   case_count;
  string                vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    // Unread lines keep their pad bits set
    foreach (lines[index]) begin
      lines[index] = '1;
    end
    $readmemh(vector_file, lines);

    case_count = 0;
    while (case_count < MAX_CASES && lines[case_count][LINE_BITS-1 -: 3] == 3'd0) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases read from %s", vector_file);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors       = 0;
  int unpack_count = 0;
  int array_count  = 0;

  task automatic check_unpack(input string name, input int index, input unpacked_t expected,
                              input unpacked_t actual);
    logic finite;

    finite = !expected.is_inf && !expected.is_nan;

    if ((!expected.is_inf && actual.groups !== expected.groups)
        || (finite && actual.exponent !== expected.exponent)
        || actual.sign !== expected.sign
        || actual.is_zero !== expected.is_zero
        || actual.is_inf !== expected.is_inf
        || actual.is_nan !== expected.is_nan
        || actual.is_snan !== expected.is_snan) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR case %0d unpack %s: got %h expected %h", index, name, actual, expected);
      end
    end
    unpack_count++;
  endtask

  task automatic check_array(input int index, input vector_t expected);
    logic [23:0] total;
    logic        mismatch;

    mismatch = sign !== expected.sign || cls !== expected.cls || invalid !== expected.invalid;
    if (expected.cls == 2'd0 && exp_sum !== expected.exp_sum) begin
      mismatch = 1'b1;
    end

    if (expected.cls != 2'd1) begin
      for (int column = 0; column < 23; column++) begin
        total = col_sum[column] + col_carry[column];
        if (total !== expected.columns[column]) begin
          mismatch = 1'b1;
          if (errors < 20) begin
            $display("ERROR case %0d column %0d: got %0d expected %0d", index, column, total,
                     expected.columns[column]);
          end
        end
      end
    end

    if (mismatch) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR case %0d a %h b %h: sign %b/%b cls %0d/%0d invalid %b/%b exp_sum %0d/%0d",
                 index, expected.a, expected.b, sign, expected.sign, cls, expected.cls, invalid,
                 expected.invalid, exp_sum, expected.exp_sum);
      end
    end
    array_count++;
  endtask

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // The first half of the cases runs back to back, one multiply every PASSES
  // cycles, the rest with random gaps. A reset lands in the middle of a
  // multiply in each half, and the checks of operations it cuts are dropped.
  typedef struct {
    int      index;
    longint  unpack_check;
    longint  array_check;
  } pending_t;

  pending_t pending [$];
  longint   cycle;
  longint   next_launch;
  longint   last_launch;
  longint   reset_until;
  int       launched;
  int       reset_count;
  int       dropped;

  initial begin
    rst_n         = 1'b0;
    unpack_enable = 1'b0;
    start         = 1'b0;
    operand_a     = '0;
    operand_b     = '0;
    cycle         = 0;
    next_launch   = 4;
    last_launch   = 0;
    reset_until   = 3;
    launched      = 0;
    reset_count   = 0;
    dropped       = 0;
  end

  always @(posedge clk) begin
    vector_t   expected;
    unpacked_t actual_a;
    unpacked_t actual_b;

    // Sample this cycle
    actual_a = {a_groups, a_exponent, a_sign, a_is_zero, a_is_inf, a_is_nan, a_is_snan};
    actual_b = {b_groups, b_exponent, b_sign, b_is_zero, b_is_inf, b_is_nan, b_is_snan};

    foreach (pending[slot]) begin
      expected = vector_t'(lines[pending[slot].index]);
      if (pending[slot].unpack_check == cycle) begin
        check_unpack("a", pending[slot].index, unpacked_t'(expected.unpack_a), actual_a);
        check_unpack("b", pending[slot].index, unpacked_t'(expected.unpack_b), actual_b);
      end
      if (pending[slot].array_check == cycle) begin
        check_array(pending[slot].index, expected);
      end
    end
    while (pending.size() > 0 && pending[0].array_check <= cycle) begin
      void'(pending.pop_front());
    end

    // Mid-run resets, one in each half, in pass 1 of a multiply. The next
    // multiply starts in the first cycle after the reset.
    if (reset_count < 2 && launched == (reset_count + 1) * case_count / 3
        && cycle == last_launch + 2) begin
      reset_until = cycle + 3;
      reset_count++;
      foreach (pending[slot]) begin
        if (pending[slot].array_check > cycle) begin
          pending[slot].array_check  = -1;
          pending[slot].unpack_check = -1;
          dropped++;
        end
      end
      next_launch = reset_until - 1;
    end
    rst_n <= cycle + 1 >= reset_until;

    // Next cycle inputs
    if (cycle + 1 == next_launch && launched < case_count) begin
      expected = vector_t'(lines[launched]);
      operand_a     <= expected.a;
      operand_b     <= expected.b;
      unpack_enable <= 1'b1;
      pending.push_back('{launched, cycle + 2, cycle + 3 + longint'(PASSES)});
      launched++;
      last_launch = cycle;
      next_launch = next_launch + longint'(PASSES);
      if (launched > case_count / 2) begin
        next_launch = next_launch + longint'($urandom_range(0, 3));
      end
    end else begin
      operand_a     <= {$urandom, $urandom, $urandom, $urandom};
      operand_b     <= {$urandom, $urandom, $urandom, $urandom};
      unpack_enable <= 1'b0;
    end
    start <= unpack_enable;

    cycle++;

    // Finish
    if (launched == case_count && pending.size() == 0) begin
      $display("MUL_GROUPS %0d: %0d cases, %0d unpack checks, %0d array checks, %0d dropped by %0d resets, %0d errors",
               MUL_GROUPS, case_count, unpack_count, array_count, dropped, reset_count, errors);
      if (errors != 0 || reset_count != 2 || array_count + dropped != case_count) begin
        $fatal(1, "FAIL");
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
