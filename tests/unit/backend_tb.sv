// ============================================================================
// backend_tb.sv  Normalize, round and pack chain against vectors
// ============================================================================

module backend_tb;

  localparam int VECTOR_BITS = 1548;
  localparam int MAX_VECTORS = 100000;
  localparam int DEPTH       = 10;
  localparam int NORM_STAGES = 3;
  localparam int ROUND_AT    = 7;
  localparam int TRAP_AT     = 8;
  localparam int RESULT_AT   = 9;
  localparam int SHOW_LIMIT  = 20;

  // ==========================================================================
  // Vector fields
  // ==========================================================================

  typedef struct packed {
    logic [22:0][23:0] col_sum;
    logic [22:0][23:0] col_carry;
    logic              sign;
    logic [1:0]        cls;
    logic              invalid;
    logic [15:0]       exp_sum;
    logic [3:0]        rm;
    logic [3:0]        trap_en;
    logic [67:0][3:0]  digits;
    logic [7:0]        digit_count;
    logic [127:0]      result;
    logic [3:0]        flags;
    logic [3:0]        trap;
  } vector_t;

  vector_t vectors [MAX_VECTORS];
  int      vector_count;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic              clk;
  logic              rst_n;
  logic              valid_in;
  logic [22:0][23:0] col_sum;
  logic [22:0][23:0] col_carry;
  logic              sign_in;
  logic [14:0]       exp_sum_in;
  logic [1:0]        cls_in;
  logic              invalid_in;
  logic [2:0]        rm;
  logic [3:0]        trap_en;

  logic              norm_valid;
  logic [67:0][3:0]  norm_digits;
  logic [6:0]        norm_digit_count;
  logic              norm_sign;
  logic [14:0]       norm_exp_sum;
  logic [1:0]        norm_cls;
  logic              norm_invalid;

  logic              round_valid;
  logic [33:0][3:0]  round_coeff;
  logic [13:0]       round_exponent;
  logic              round_sign;
  logic [1:0]        round_cls;
  logic [3:0]        round_flags;

  logic [127:0]      res_data;
  logic [3:0]        res_flags;
  logic              res_trap;
  logic [127:0]      wr_data_a;
  logic [127:0]      wr_data_b;

  dfu_norm norm (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .valid_in    (valid_in),
    .col_sum     (col_sum),
    .col_carry   (col_carry),
    .sign_in     (sign_in),
    .exp_sum_in  (exp_sum_in),
    .cls_in      (cls_in),
    .invalid_in  (invalid_in),
    .valid_out   (norm_valid),
    .digits      (norm_digits),
    .digit_count (norm_digit_count),
    .sign_out    (norm_sign),
    .exp_sum_out (norm_exp_sum),
    .cls_out     (norm_cls),
    .invalid_out (norm_invalid)
  );

  dfu_round round (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .valid_in    (norm_valid),
    .digits      (norm_digits),
    .digit_count (norm_digit_count),
    .sign_in     (norm_sign),
    .exp_sum     (norm_exp_sum),
    .cls_in      (norm_cls),
    .invalid     (norm_invalid),
    .rm          (rm),
    .valid_out   (round_valid),
    .coeff       (round_coeff),
    .exponent    (round_exponent),
    .sign_out    (round_sign),
    .cls_out     (round_cls),
    .flags       (round_flags)
  );

  dfu_pack pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .valid_in    (round_valid),
    .coeff       (round_coeff),
    .exponent    (round_exponent),
    .sign        (round_sign),
    .cls         (round_cls),
    .flags       (round_flags),
    .trap_en     (trap_en),
    .res_data    (res_data),
    .res_flags   (res_flags),
    .res_trap    (res_trap),
    .wr_data_a   (wr_data_a),
    .wr_data_b   (wr_data_b)
  );

  // ==========================================================================
  // Vector file
  // ==========================================================================

  task automatic load_vectors(input string path);
    int    file;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    vector_count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        if (vector_count == MAX_VECTORS) begin
          $fatal(1, "more than %0d vectors", MAX_VECTORS);
        end
        void'($sscanf(line, "%h", vectors[vector_count]));
        vector_count++;
      end
    end
    $fclose(file);

    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int in_flight [DEPTH];
  int passed;
  int failed;
  int dropped;
  int results;
  int shown;
  int issued;
  int cycle;
  int reset_cycles;

  task automatic report(input int index, input string what);
    failed++;
    if (shown < SHOW_LIMIT) begin
      shown++;
      $display("FAIL vector %0d cycle %0d: %s", index, cycle, what);
    end
  endtask

  task automatic drive_idle();
    valid_in   = 1'b0;
    col_sum    = {23{24'($urandom)}};
    col_carry  = {23{24'($urandom)}};
    sign_in    = 1'($urandom);
    exp_sum_in = 15'($urandom);
    cls_in     = 2'($urandom);
    invalid_in = 1'($urandom);
  endtask

  task automatic drive_vector(input int index);
    valid_in   = 1'b1;
    col_sum    = vectors[index].col_sum;
    col_carry  = vectors[index].col_carry;
    sign_in    = vectors[index].sign;
    exp_sum_in = vectors[index].exp_sum[14:0];
    cls_in     = vectors[index].cls;
    invalid_in = vectors[index].invalid;
  endtask

  // norm outputs, three cycles after issue
  task automatic check_norm();
    int index;

    index = in_flight[NORM_STAGES];
    if (norm_valid !== (index >= 0)) begin
      report(index, $sformatf("norm valid_out %b", norm_valid));
    end else if (index >= 0) begin
      if (norm_digits !== vectors[index].digits
          || 8'(norm_digit_count) !== vectors[index].digit_count) begin
        report(index, $sformatf("digits %h count %0d, expected %h count %0d",
                                norm_digits, norm_digit_count,
                                vectors[index].digits, vectors[index].digit_count));
      end
    end
  endtask

  // round valid, seven cycles after issue
  task automatic check_round();
    int index;

    index = in_flight[ROUND_AT];
    if (round_valid !== (index >= 0)) begin
      report(index, $sformatf("round valid_out %b", round_valid));
    end
  endtask

  // pack outputs, nine cycles after issue
  task automatic check_result();
    int index;

    index = in_flight[RESULT_AT];
    if (index < 0) begin
      if (res_flags !== 4'd0 || res_trap !== 1'b0) begin
        report(index, $sformatf("flags %b trap %b outside a result", res_flags, res_trap));
      end
      return;
    end

    results++;
    if (res_data !== vectors[index].result
        || res_flags !== vectors[index].flags
        || res_trap !== vectors[index].trap[0]
        || wr_data_a !== vectors[index].result
        || wr_data_b !== vectors[index].result) begin
      report(index, $sformatf("result %h flags %b trap %b (copies %h %h), expected %h flags %b trap %b",
                              res_data, res_flags, res_trap, wr_data_a, wr_data_b,
                              vectors[index].result, vectors[index].flags, vectors[index].trap[0]));
    end else begin
      passed++;
    end
  endtask

  initial begin
    string path;
    int    busy_percent;
    int    reset_at;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=<file>");
    end
    if (!$value$plusargs("busy=%d", busy_percent)) begin
      busy_percent = 80;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 1000;
    end
    load_vectors(path);

    passed       = 0;
    failed       = 0;
    dropped      = 0;
    results      = 0;
    shown        = 0;
    issued       = 0;
    cycle        = 0;
    reset_cycles = 0;
    for (int k = 0; k < DEPTH; k++) begin
      in_flight[k] = -1;
    end

    // power-up reset
    rst_n   = 1'b0;
    rm      = 3'($urandom);
    trap_en = 4'($urandom);
    drive_idle();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (issued < vector_count || in_flight_busy()) begin
      int index;

      // mid-stream reset drops every operation in flight
      if (cycle == reset_at) begin
        rst_n        = 1'b0;
        reset_cycles = 2;
      end

      index = -1;
      if (rst_n && issued < vector_count && $urandom_range(99) < busy_percent) begin
        index = issued;
        issued++;
        drive_vector(index);
      end else begin
        drive_idle();
      end
      in_flight[0] = index;

      rm      = in_flight[NORM_STAGES] >= 0 ? vectors[in_flight[NORM_STAGES]].rm[2:0] : 3'($urandom);
      trap_en = in_flight[TRAP_AT] >= 0 ? vectors[in_flight[TRAP_AT]].trap_en : 4'($urandom);

      @(posedge clk);
      #1;
      cycle++;

      for (int k = DEPTH - 1; k > 0; k--) begin
        in_flight[k] = in_flight[k-1];
      end
      in_flight[0] = -1;

      if (!rst_n) begin
        for (int k = 0; k < DEPTH; k++) begin
          if (in_flight[k] >= 0) begin
            dropped++;
          end
          in_flight[k] = -1;
        end
        reset_cycles--;
        if (reset_cycles == 0) begin
          rst_n = 1'b1;
        end
      end

      check_norm();
      check_round();
      check_result();
    end

    $display("backend_tb: %0d vectors, %0d dropped by reset, %0d cycles", vector_count, dropped, cycle);
    if (results + dropped != vector_count) begin
      report(-1, $sformatf("%0d results and %0d dropped for %0d vectors", results, dropped, vector_count));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "backend_tb failed");
    end
    $finish;
  end

  function automatic logic in_flight_busy();
    for (int k = 0; k < DEPTH; k++) begin
      if (in_flight[k] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endmodule
