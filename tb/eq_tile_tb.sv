// ----------------------------------------------------------------------------
// eq_tile_tb.sv: tile testbench, case replay and bus checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module eq_tile_tb;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int TAPS = eq_pkg::TAPS;
  localparam int W = TAPS + 3;
  localparam int K = 4 * TAPS + 3;
  localparam int SAMPLE_BITS = 32 * W;
  localparam int RAIL_BITS = 8 * W;
  localparam int FIELD_BITS = 512;
  localparam int STAGES = 6;
  localparam int MAX_CORE = 16384;
  localparam int MAX_REPORTS = 20;
  localparam int CHAINS = 8;

  typedef struct packed {
    logic                   rst;
    logic [1:0]             tile_row;
    logic [1:0]             tile_col;
    logic                   sample_valid_in;
    logic [SAMPLE_BITS-1:0] sample_in;
    logic                   coef_wr_in;
    logic [4:0]             coef_index_in;
    logic [9:0]             coef_value_in;
    logic                   grad_rd_in;
    logic [4:0]             grad_index_in;
    logic                   grad_en_in;
    logic [17:0]            grad_sum_in;
    logic                   grad_seen_in;
    logic [47:0]            result_in;
  } tile_in_t;

  typedef struct packed {
    logic                   sample_valid_out;
    logic [SAMPLE_BITS-1:0] sample_out;
    logic                   coef_wr_out;
    logic [4:0]             coef_index_out;
    logic [9:0]             coef_value_out;
    logic                   grad_rd_out;
    logic [4:0]             grad_index_out;
    logic                   grad_en_out;
    logic [17:0]            grad_sum_out;
    logic                   grad_seen_out;
    logic                   result_valid_out;
    logic [47:0]            result_out;
  } tile_out_t;

  // One hex digit wider than the file's words: see the slice testbench.
  localparam int TILE_IN_WORD = 4 * (($bits(tile_in_t) + 3) / 4) + 4;
  localparam int TILE_OUT_WORD = 4 * (($bits(tile_out_t) + 3) / 4) + 4;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                   clk;
  logic                   rst;
  logic                   scan_en;
  logic [CHAINS-1:0]      scan_in;
  wire  [CHAINS-1:0]      scan_out;
  logic [1:0]             tile_row;
  logic [1:0]             tile_col;
  logic                   sample_valid_in;
  logic [SAMPLE_BITS-1:0] sample_in;
  wire                    sample_valid_out;
  wire  [SAMPLE_BITS-1:0] sample_out;
  logic                   coef_wr_in;
  logic [4:0]             coef_index_in;
  logic [9:0]             coef_value_in;
  wire                    coef_wr_out;
  wire  [4:0]             coef_index_out;
  wire  [9:0]             coef_value_out;
  logic                   grad_rd_in;
  logic [4:0]             grad_index_in;
  logic                   grad_en_in;
  logic [17:0]            grad_sum_in;
  logic                   grad_seen_in;
  wire                    grad_rd_out;
  wire  [4:0]             grad_index_out;
  wire                    grad_en_out;
  wire  [17:0]            grad_sum_out;
  wire                    grad_seen_out;
  logic [47:0]            result_in;
  wire                    result_valid_out;
  wire  [47:0]            result_out;

  eq_tile dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tile_row         (tile_row),
    .tile_col         (tile_col),
    .sample_valid_in  (sample_valid_in),
    .sample_in        (sample_in),
    .sample_valid_out (sample_valid_out),
    .sample_out       (sample_out),
    .coef_wr_in       (coef_wr_in),
    .coef_index_in    (coef_index_in),
    .coef_value_in    (coef_value_in),
    .coef_wr_out      (coef_wr_out),
    .coef_index_out   (coef_index_out),
    .coef_value_out   (coef_value_out),
    .grad_rd_in       (grad_rd_in),
    .grad_index_in    (grad_index_in),
    .grad_en_in       (grad_en_in),
    .grad_sum_in      (grad_sum_in),
    .grad_seen_in     (grad_seen_in),
    .grad_rd_out      (grad_rd_out),
    .grad_index_out   (grad_index_out),
    .grad_en_out      (grad_en_out),
    .grad_sum_out     (grad_sum_out),
    .grad_seen_out    (grad_seen_out),
    .result_in        (result_in),
    .result_valid_out (result_valid_out),
    .result_out       (result_out)
  );

  tile_out_t observed;

  assign observed = {sample_valid_out, sample_out,
                     coef_wr_out, coef_index_out, coef_value_out,
                     grad_rd_out, grad_index_out, grad_en_out,
                     grad_sum_out, grad_seen_out,
                     result_valid_out, result_out};

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [31:0]              info [0:3];
  logic [TILE_IN_WORD-1:0]  tile_in_mem [0:MAX_CORE-1];
  logic [TILE_OUT_WORD-1:0] tile_out_mem [0:MAX_CORE-1];
  logic [TILE_OUT_WORD-1:0] tile_mask_mem [0:MAX_CORE-1];

  string case_dir;
  string case_name;
  string case_path;
  real   period_ns;
  int    core_cycles;
  int    period_ps;
  int    first_reset;
  bit    clocks_ready = 0;
  bit    running = 1;
  int    errors;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  task automatic report(input string text);
    if (errors < MAX_REPORTS) begin
      $display("MISMATCH %s", text);
    end
    if (errors == MAX_REPORTS) begin
      $display("further mismatches are counted but not shown");
    end
    errors++;
  endtask

  task automatic abort(input string text);
    $display("%s", text);
    $display("BENCH FAIL");
    $fatal(1, "%s", text);
  endtask

  // Bits that the case does not compare are shown as x.
  task automatic compare_field(input int cycle,
                               input string field,
                               input int width,
                               input logic [FIELD_BITS-1:0] expected,
                               input logic [FIELD_BITS-1:0] care,
                               input logic [FIELD_BITS-1:0] got);
    logic [FIELD_BITS-1:0] shown;
    if (((expected ^ got) & care) !== '0) begin
      for (int i = 0; i < FIELD_BITS; i++) begin
        shown[i] = care[i] || i >= width ? expected[i] : 1'bx;
      end
      report($sformatf("cycle %0d %s expected %0h got %0h", cycle, field, shown, got));
    end
  endtask

  // an own check compares every bit of the field
  task automatic check_equal(input int cycle,
                             input string check,
                             input logic [FIELD_BITS-1:0] expected,
                             input logic [FIELD_BITS-1:0] got);
    if (got !== expected) begin
      report($sformatf("cycle %0d %s expected %0h got %0h", cycle, check, expected, got));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------
  function automatic tile_in_t tile_line(input int n);
    return tile_in_t'(tile_in_mem[n][$bits(tile_in_t)-1:0]);
  endfunction

  task automatic load_case();
    int period_from_plusarg;

    if (!$value$plusargs("case=%s", case_name)) begin
      abort("no +case=<name> given");
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    case_path = {case_dir, "/", case_name};

    for (int i = 0; i < 4; i++) begin
      info[i] = '1;
    end
    $readmemh({case_path, "/info.hex"}, info);
    if (info[3] === '1) begin
      abort({"cannot read ", case_path, "/info.hex"});
    end
    core_cycles = info[0];
    period_ps = info[2];
    if (core_cycles < 1 || core_cycles > MAX_CORE) begin
      abort($sformatf("N = %0d cycles is outside 1 to %0d", core_cycles, MAX_CORE));
    end

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_from_plusarg = 4 * $rtoi(period_ns * 250.0 + 0.5);
      if (period_from_plusarg != period_ps) begin
        abort($sformatf("+period_ns=%f gives %0d ps, the case was made for %0d ps",
                        period_ns, period_from_plusarg, period_ps));
      end
    end
    if (period_ps <= 0 || period_ps % 4 != 0) begin
      abort($sformatf("core period %0d ps is not a positive multiple of 4", period_ps));
    end

    tile_in_mem[core_cycles-1] = '1;
    tile_out_mem[core_cycles-1] = '1;
    tile_mask_mem[core_cycles-1] = '1;
    $readmemh({case_path, "/tile_in.hex"}, tile_in_mem);
    $readmemh({case_path, "/tile_out.hex"}, tile_out_mem);
    $readmemh({case_path, "/tile_mask.hex"}, tile_mask_mem);
    if (tile_in_mem[core_cycles-1] === '1 || tile_out_mem[core_cycles-1] === '1 ||
        tile_mask_mem[core_cycles-1] === '1) begin
      abort($sformatf("%s: a tile file is missing or has fewer than %0d lines", case_path, core_cycles));
    end

    first_reset = -1;
    for (int n = 0; n < core_cycles; n++) begin
      tile_in_t line;
      line = tile_line(n);
      if (first_reset < 0 && line.rst === 1'b1) begin
        first_reset = n;
      end
    end
    if (first_reset < 0) begin
      $display("note: the case never asserts rst, so the bus checks are off");
      first_reset = MAX_CORE;
    end

    $display("case %s: %0d cycles, core period %0d ps", case_name, core_cycles, period_ps);
  endtask

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  // The run ends when the clock stops: see the slice testbench.
  initial begin
    longint edges;
    clk = 1'b0;
    wait (clocks_ready);
    edges = 0;
    while (running) begin
      #((period_ps / 2) * 1ps);
      clk = ~clk;
      edges++;
      if (edges > 2 * (core_cycles + 64)) begin
        abort($sformatf("watchdog: case %s still running after %0d cycles", case_name, core_cycles + 64));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------
  task automatic apply_tile(input int n);
    tile_in_t line;
    line = tile_line(n);
    rst <= line.rst;
    tile_row <= line.tile_row;
    tile_col <= line.tile_col;
    sample_valid_in <= line.sample_valid_in;
    sample_in <= line.sample_in;
    coef_wr_in <= line.coef_wr_in;
    coef_index_in <= line.coef_index_in;
    coef_value_in <= line.coef_value_in;
    grad_rd_in <= line.grad_rd_in;
    grad_index_in <= line.grad_index_in;
    grad_en_in <= line.grad_en_in;
    grad_sum_in <= line.grad_sum_in;
    grad_seen_in <= line.grad_seen_in;
    result_in <= line.result_in;
  endtask

  task automatic compare_tile(input int n);
    tile_out_t expected;
    tile_out_t care;
    expected = tile_out_t'(tile_out_mem[n][$bits(tile_out_t)-1:0]);
    care = tile_out_t'(tile_mask_mem[n][$bits(tile_out_t)-1:0]);
    compare_field(n, "sample_valid_out", $bits(expected.sample_valid_out), expected.sample_valid_out, care.sample_valid_out, observed.sample_valid_out);
    compare_field(n, "sample_out", $bits(expected.sample_out), expected.sample_out, care.sample_out, observed.sample_out);
    compare_field(n, "coef_wr_out", $bits(expected.coef_wr_out), expected.coef_wr_out, care.coef_wr_out, observed.coef_wr_out);
    compare_field(n, "coef_index_out", $bits(expected.coef_index_out), expected.coef_index_out, care.coef_index_out, observed.coef_index_out);
    compare_field(n, "coef_value_out", $bits(expected.coef_value_out), expected.coef_value_out, care.coef_value_out, observed.coef_value_out);
    compare_field(n, "grad_rd_out", $bits(expected.grad_rd_out), expected.grad_rd_out, care.grad_rd_out, observed.grad_rd_out);
    compare_field(n, "grad_index_out", $bits(expected.grad_index_out), expected.grad_index_out, care.grad_index_out, observed.grad_index_out);
    compare_field(n, "grad_en_out", $bits(expected.grad_en_out), expected.grad_en_out, care.grad_en_out, observed.grad_en_out);
    compare_field(n, "grad_sum_out", $bits(expected.grad_sum_out), expected.grad_sum_out, care.grad_sum_out, observed.grad_sum_out);
    compare_field(n, "grad_seen_out", $bits(expected.grad_seen_out), expected.grad_seen_out, care.grad_seen_out, observed.grad_seen_out);
    compare_field(n, "result_valid_out", $bits(expected.result_valid_out), expected.result_valid_out, care.result_valid_out, observed.result_valid_out);
    compare_field(n, "result_out", $bits(expected.result_out), expected.result_out, care.result_out, observed.result_out);
  endtask

  // ---------------------------------------------------------------------------
  // Tile arithmetic for the accumulator shadow
  // ---------------------------------------------------------------------------
  function automatic integer sample_of(input logic [SAMPLE_BITS-1:0] word,
                                       input int rail,
                                       input int index);
    logic signed [7:0] sample;
    sample = word[rail*RAIL_BITS + 8*index +: 8];
    return sample;
  endfunction

  function automatic integer operand_of(input logic [SAMPLE_BITS-1:0] word,
                                        input int row,
                                        input int phase,
                                        input int k);
    integer sample;
    if (k < 4 * TAPS) begin
      return sample_of(word, k / TAPS, phase + TAPS - 1 - k % TAPS);
    end
    sample = sample_of(word, row, phase + TAPS - 1 - (TAPS - 1) / 2 - 1 + (k - 4 * TAPS));
    return (sample * sample * sample + 8192) >>> 14;
  endfunction

  function automatic integer level_of(input integer y);
    if (y >= 192) begin
      return 288;
    end
    if (y >= 0) begin
      return 96;
    end
    if (y >= -192) begin
      return -96;
    end
    return -288;
  endfunction

  function automatic logic [1:0] decision_of(input integer y);
    case (level_of(y))
      288: return 2'b10;
      96: return 2'b11;
      -96: return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  function automatic integer error_of(input integer y);
    integer error;
    error = (y - level_of(y) + 8) >>> 4;
    if (error > 7) begin
      return 7;
    end
    if (error < -8) begin
      return -8;
    end
    return error;
  endfunction

  function automatic integer saturate16(input integer value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus checks
  // ---------------------------------------------------------------------------
  // The stage valids, the words in the stages and the accumulators are
  // rebuilt from the ports. The error of the word in S5 comes from the y that
  // the tile itself put in its result slot, so the accumulators are checked
  // without a model of the FIR.
  bit                     stage_valid [STAGES];
  logic [SAMPLE_BITS-1:0] stage_word [STAGES];
  integer                 accumulator [K];
  bit                     seen [K];
  tile_out_t              previous_observed;

  task automatic check_buses(input int n);
    tile_in_t line;
    bit       held_known;
    bit       accumulate;
    bit       read;
    integer   index;
    integer   y;
    integer   error;
    integer   expected_sum;
    logic     expected_seen;
    integer   slot;

    line = tile_line(n);
    if (n < first_reset) begin
      previous_observed = observed;
      return;
    end
    held_known = n > first_reset;
    slot = line.tile_col;

    // valids
    check_equal(n, "sample_valid_out", line.rst ? 1'b0 : line.sample_valid_in, observed.sample_valid_out);
    check_equal(n, "coef_wr_out", line.rst ? 1'b0 : line.coef_wr_in, observed.coef_wr_out);
    check_equal(n, "grad_rd_out", line.rst ? 1'b0 : line.grad_rd_in, observed.grad_rd_out);
    check_equal(n, "grad_en_out", line.rst ? 1'b0 : line.grad_en_in, observed.grad_en_out);

    // forwarded words
    if (line.sample_valid_in === 1'b1) begin
      check_equal(n, "sample_out loaded", line.sample_in, observed.sample_out);
    end else if (held_known) begin
      check_equal(n, "sample_out held", previous_observed.sample_out, observed.sample_out);
    end
    if (line.coef_wr_in === 1'b1) begin
      check_equal(n, "{coef_index_out, coef_value_out} loaded",
                  {line.coef_index_in, line.coef_value_in},
                  {observed.coef_index_out, observed.coef_value_out});
    end else if (held_known) begin
      check_equal(n, "{coef_index_out, coef_value_out} held",
                  {previous_observed.coef_index_out, previous_observed.coef_value_out},
                  {observed.coef_index_out, observed.coef_value_out});
    end
    if (line.grad_rd_in === 1'b1) begin
      check_equal(n, "grad_index_out loaded", line.grad_index_in, observed.grad_index_out);
    end else if (held_known) begin
      check_equal(n, "grad_index_out held", previous_observed.grad_index_out, observed.grad_index_out);
    end

    // gradient sum, from the accumulators before the edge
    read = line.grad_rd_in === 1'b1;
    index = line.grad_index_in;
    if (line.rst === 1'b1) begin
      check_equal(n, "{grad_sum_out, grad_seen_out} in reset", 0, {observed.grad_sum_out, observed.grad_seen_out});
    end else if (read) begin
      expected_sum = $signed(line.grad_sum_in);
      expected_seen = line.grad_seen_in;
      if (index < K) begin
        expected_sum = expected_sum + accumulator[index];
        expected_seen = expected_seen | seen[index];
      end
      check_equal(n, $sformatf("grad_seen_out reading %0d", index), expected_seen, observed.grad_seen_out);
      if (!$isunknown(expected_sum)) begin
        check_equal(n, $sformatf("grad_sum_out reading %0d", index), expected_sum[17:0], observed.grad_sum_out);
      end
    end else if (held_known) begin
      check_equal(n, "{grad_sum_out, grad_seen_out} held",
                  {previous_observed.grad_sum_out, previous_observed.grad_seen_out},
                  {observed.grad_sum_out, observed.grad_seen_out});
    end

    // accumulators take the word in S5
    y = $signed(previous_observed.result_out[12*slot +: 10]);
    error = error_of(y);
    accumulate = line.grad_en_in === 1'b1 && stage_valid[STAGES-1];
    for (int k = 0; k < K; k++) begin
      integer product;
      product = error * operand_of(stage_word[STAGES-1], line.tile_row, line.tile_col, k);
      if (line.rst === 1'b1) begin
        accumulator[k] = 0;
        seen[k] = 0;
      end else if (read && index == k) begin
        accumulator[k] = accumulate ? product : 0;
        seen[k] = accumulate;
      end else if (accumulate) begin
        accumulator[k] = saturate16(accumulator[k] + product);
        seen[k] = 1;
      end
    end

    // stage valids and words
    for (int stage = STAGES - 1; stage > 0; stage--) begin
      stage_valid[stage] = line.rst !== 1'b1 && stage_valid[stage-1];
      stage_word[stage] = stage_word[stage-1];
    end
    stage_valid[0] = line.rst !== 1'b1 && line.sample_valid_in === 1'b1;
    stage_word[0] = line.sample_in;
    check_equal(n, "result_valid_out", stage_valid[STAGES-1], observed.result_valid_out);

    // result bus
    if (line.rst !== 1'b1 && held_known) begin
      if (observed.result_valid_out === 1'b1) begin
        for (int other = 0; other < 4; other++) begin
          if (other != slot) begin
            check_equal(n, $sformatf("result_out slot %0d forwarded", other),
                        line.result_in[12*other +: 12], observed.result_out[12*other +: 12]);
          end
        end
        y = $signed(observed.result_out[12*slot +: 10]);
        if (!$isunknown(y)) begin
          check_equal(n, $sformatf("result_out slot %0d decision of y = %0d", slot, y),
                      decision_of(y), observed.result_out[12*slot+10 +: 2]);
        end
      end else begin
        check_equal(n, "result_out held", previous_observed.result_out, observed.result_out);
      end
    end

    previous_observed = observed;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    errors = 0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_valid[stage] = 0;
      stage_word[stage] = '0;
    end
    for (int k = 0; k < K; k++) begin
      accumulator[k] = 0;
      seen[k] = 0;
    end

    load_case();
    apply_tile(0);
    clocks_ready = 1;

    for (int n = 1; n <= core_cycles; n++) begin
      #(period_ps * 1ps);
      compare_tile(n - 1);
      check_buses(n - 1);
      if (n < core_cycles) begin
        apply_tile(n);
      end
    end

    if (errors > 0) begin
      $display("%0d mismatches in case %s", errors, case_name);
      $display("BENCH FAIL");
      $fatal(1, "case %s failed", case_name);
    end
    $display("BENCH PASS");
    running = 0;
  end

endmodule
