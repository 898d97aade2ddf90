// ----------------------------------------------------------------------------
// shamal_eq_tb.sv: slice testbench, case replay and port checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module shamal_eq_tb;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int TAPS = eq_pkg::TAPS;
  localparam int W = TAPS + 3;
  localparam int K = 4 * TAPS + 3;
  localparam int RAIL_BITS = 8 * W;
  localparam int LATENCY = 10;
  localparam int REFRESH_EDGES = 4 + K + 6;
  localparam int MAX_CORE = 32768;
  localparam int MAX_RING = 1024;
  localparam int MAX_REPORTS = 20;
  localparam int CHAINS = 35;

  typedef struct packed {
    logic                 rst_n;
    logic                 strap_follower;
    logic                 din_valid;
    logic [RAIL_BITS-1:0] din_yq;
    logic [RAIL_BITS-1:0] din_yi;
    logic [RAIL_BITS-1:0] din_xq;
    logic [RAIL_BITS-1:0] din_xi;
    logic [3:0]           bc_in_valid;
    logic [19:0]          bc_in_index;
    logic [39:0]          bc_in_coef;
  } core_in_t;

  typedef struct packed {
    logic        dout_valid;
    logic [39:0] dout_yq;
    logic [39:0] dout_yi;
    logic [39:0] dout_xq;
    logic [39:0] dout_xi;
    logic [7:0]  dout_dec_yq;
    logic [7:0]  dout_dec_yi;
    logic [7:0]  dout_dec_xq;
    logic [7:0]  dout_dec_xi;
    logic [3:0]  bc_out_valid;
    logic [19:0] bc_out_index;
    logic [39:0] bc_out_coef;
  } core_out_t;

  // Memory words are one hex digit wider than the file's padded words, so the
  // top digit of every line read is zero and an all-ones sentinel marks a
  // line the file did not have.
  localparam int CORE_IN_WORD = 4 * (($bits(core_in_t) + 3) / 4) + 4;
  localparam int CORE_OUT_WORD = 4 * (($bits(core_out_t) + 3) / 4) + 4;
  localparam int RING_WORD = 8;

  // reset state of a core edge
  localparam byte RUNNING = 0;
  localparam byte ASSERTING = 1;
  localparam byte RESETTING = 2;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // Both resets start deasserted, so that a reset in the first line of a case
  // is a falling edge at time 0 even where variables start at random values.
  logic                 clk;
  logic                 rst_n = 1'b1;
  logic                 strap_follower;
  logic                 din_valid;
  logic [RAIL_BITS-1:0] din_xi;
  logic [RAIL_BITS-1:0] din_xq;
  logic [RAIL_BITS-1:0] din_yi;
  logic [RAIL_BITS-1:0] din_yq;
  wire                  dout_valid;
  wire  [39:0]          dout_xi;
  wire  [39:0]          dout_xq;
  wire  [39:0]          dout_yi;
  wire  [39:0]          dout_yq;
  wire  [7:0]           dout_dec_xi;
  wire  [7:0]           dout_dec_xq;
  wire  [7:0]           dout_dec_yi;
  wire  [7:0]           dout_dec_yq;
  logic [3:0]           bc_in_valid;
  logic [19:0]          bc_in_index;
  logic [39:0]          bc_in_coef;
  wire  [3:0]           bc_out_valid;
  wire  [19:0]          bc_out_index;
  wire  [39:0]          bc_out_coef;
  logic                 ring_clk;
  logic                 ring_rst_n = 1'b1;
  logic                 ring_in;
  logic                 ring_frame;
  wire                  ring_out;
  logic                 scan_en;
  logic [CHAINS-1:0]    scan_in;
  wire  [CHAINS-1:0]    scan_out;

  shamal_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .strap_follower (strap_follower),
    .din_valid      (din_valid),
    .din_xi         (din_xi),
    .din_xq         (din_xq),
    .din_yi         (din_yi),
    .din_yq         (din_yq),
    .dout_valid     (dout_valid),
    .dout_xi        (dout_xi),
    .dout_xq        (dout_xq),
    .dout_yi        (dout_yi),
    .dout_yq        (dout_yq),
    .dout_dec_xi    (dout_dec_xi),
    .dout_dec_xq    (dout_dec_xq),
    .dout_dec_yi    (dout_dec_yi),
    .dout_dec_yq    (dout_dec_yq),
    .bc_in_valid    (bc_in_valid),
    .bc_in_index    (bc_in_index),
    .bc_in_coef     (bc_in_coef),
    .bc_out_valid   (bc_out_valid),
    .bc_out_index   (bc_out_index),
    .bc_out_coef    (bc_out_coef),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_frame     (ring_frame),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  core_out_t observed;

  assign observed = {dout_valid,
                     dout_yq, dout_yi, dout_xq, dout_xi,
                     dout_dec_yq, dout_dec_yi, dout_dec_xq, dout_dec_xi,
                     bc_out_valid, bc_out_index, bc_out_coef};

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [31:0]              info [0:3];
  logic [CORE_IN_WORD-1:0]  core_in_mem [0:MAX_CORE-1];
  logic [CORE_OUT_WORD-1:0] core_out_mem [0:MAX_CORE-1];
  logic [CORE_OUT_WORD-1:0] core_mask_mem [0:MAX_CORE-1];
  logic [RING_WORD-1:0]     ring_in_mem [0:MAX_RING-1];
  logic [RING_WORD-1:0]     ring_out_mem [0:MAX_RING-1];

  byte reset_state [0:MAX_CORE-1];
  bit  input_enabled [0:MAX_CORE-1];

  string case_dir;
  string case_name;
  string case_path;
  real   period_ns;
  int    core_cycles;
  int    ring_cycles;
  int    period_ps;
  bit    workload;
  bit    follower_run;
  bit    leader_run;
  int    first_live;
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
                               input logic [255:0] expected,
                               input logic [255:0] care,
                               input logic [255:0] got);
    logic [255:0] shown;
    if (((expected ^ got) & care) !== '0) begin
      for (int i = 0; i < 256; i++) begin
        shown[i] = care[i] || i >= width ? expected[i] : 1'bx;
      end
      report($sformatf("cycle %0d %s expected %0h got %0h", cycle, field, shown, got));
    end
  endtask

  task automatic own_check(input int cycle,
                           input string check,
                           input logic [255:0] expected,
                           input logic [255:0] got);
    report($sformatf("cycle %0d %s expected %0h got %0h", cycle, check, expected, got));
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------
  function automatic core_in_t core_line(input int n);
    return core_in_t'(core_in_mem[n][$bits(core_in_t)-1:0]);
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
    ring_cycles = info[1];
    period_ps = info[2];
    workload = info[3] == 1;
    if (core_cycles < 1 || core_cycles > MAX_CORE) begin
      abort($sformatf("N = %0d core cycles is outside 1 to %0d", core_cycles, MAX_CORE));
    end
    if (ring_cycles > MAX_RING) begin
      abort($sformatf("M = %0d ring cycles is above %0d", ring_cycles, MAX_RING));
    end

    // period from the run, checked against the case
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

    core_in_mem[core_cycles-1] = '1;
    core_out_mem[core_cycles-1] = '1;
    core_mask_mem[core_cycles-1] = '1;
    $readmemh({case_path, "/core_in.hex"}, core_in_mem);
    $readmemh({case_path, "/core_out.hex"}, core_out_mem);
    $readmemh({case_path, "/core_mask.hex"}, core_mask_mem);
    if (core_in_mem[core_cycles-1] === '1 || core_out_mem[core_cycles-1] === '1 ||
        core_mask_mem[core_cycles-1] === '1) begin
      abort($sformatf("%s: a core file is missing or has fewer than %0d lines", case_path, core_cycles));
    end

    if (ring_cycles > 0) begin
      ring_in_mem[ring_cycles-1] = '1;
      ring_out_mem[ring_cycles-1] = '1;
      $readmemh({case_path, "/ring_in.hex"}, ring_in_mem);
      $readmemh({case_path, "/ring_out.hex"}, ring_out_mem);
      if (ring_in_mem[ring_cycles-1] === '1 || ring_out_mem[ring_cycles-1] === '1) begin
        abort($sformatf("%s: a ring file is missing or has fewer than %0d lines", case_path, ring_cycles));
      end
    end

    $display("case %s: %0d core cycles, %0d ring cycles, core period %0d ps%s",
             case_name, core_cycles, ring_cycles, period_ps, workload ? ", workload" : "");
  endtask

  // ---------------------------------------------------------------------------
  // Reset windows and input enable from the stimulus
  // ---------------------------------------------------------------------------
  // A is the first edge after rst_n falls and R the first edge that samples it
  // high again. Edges A and A + 1 still run, A + 2 to R + 3 are in reset, and
  // input is enabled from R + 4 + K + 6 on.
  task automatic plan_resets();
    int  enable_from;
    int  release_edge;
    bit  previous_high;

    follower_run = 1;
    leader_run = 1;
    first_live = -1;
    for (int n = 0; n < core_cycles; n++) begin
      reset_state[n] = RUNNING;
      input_enabled[n] = 0;
    end

    // reset windows
    previous_high = 0;
    for (int n = 0; n < core_cycles; n++) begin
      core_in_t line;
      line = core_line(n);
      if (line.strap_follower !== 1'b1) begin
        follower_run = 0;
      end
      if (line.strap_follower !== 1'b0) begin
        leader_run = 0;
      end
      if (line.rst_n === 1'b0 && (n == 0 || previous_high)) begin
        release_edge = core_cycles + 8;
        for (int m = n + 1; m < core_cycles; m++) begin
          core_in_t later;
          later = core_line(m);
          if (later.rst_n === 1'b1) begin
            release_edge = m;
            break;
          end
        end
        for (int m = n; m < core_cycles && m <= release_edge + 3; m++) begin
          if (m >= n + 2) begin
            reset_state[m] = RESETTING;
          end else if (reset_state[m] == RUNNING) begin
            reset_state[m] = ASSERTING;
          end
        end
        if (first_live < 0) begin
          first_live = n + 2;
        end
      end
      previous_high = line.rst_n === 1'b1;
    end

    // input enable after each release
    enable_from = MAX_CORE;
    previous_high = 1;
    for (int n = 0; n < core_cycles; n++) begin
      core_in_t line;
      line = core_line(n);
      if (line.rst_n === 1'b1 && !previous_high) begin
        enable_from = n + REFRESH_EDGES;
      end
      input_enabled[n] = reset_state[n] == RUNNING && n >= enable_from;
      previous_high = line.rst_n === 1'b1;
    end

    if (first_live < 0) begin
      $display("note: the case never asserts rst_n, so the port checks are off");
      first_live = MAX_CORE;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------
  // The run ends when the clocks stop, not with $finish, so that BENCH PASS
  // stays the last line printed. The core clock also counts its edges and
  // ends a run that outlives its case.
  initial begin
    longint limit_ps;
    longint edges;
    clk = 1'b0;
    wait (clocks_ready);
    limit_ps = longint'(core_cycles + 64) * period_ps;
    if (longint'(ring_cycles + 2) * period_ps * 45 / 2 > limit_ps) begin
      limit_ps = longint'(ring_cycles + 2) * period_ps * 45 / 2;
    end
    edges = 0;
    while (running) begin
      #((period_ps / 2) * 1ps);
      clk = ~clk;
      edges++;
      if (edges * (period_ps / 2) > limit_ps) begin
        abort($sformatf("watchdog: case %s still running at %0d ps", case_name, limit_ps));
      end
    end
  end

  // ring edges fall at 22.5 m Pc and rise 11.25 Pc later
  initial begin
    ring_clk = 1'b0;
    wait (clocks_ready);
    while (running) begin
      #((period_ps * 45 / 4) * 1ps);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Core replay
  // ---------------------------------------------------------------------------
  // Stimulus is applied with nonblocking assignments, so a reset that is low
  // from time 0 reaches every process as a falling edge, whatever order the
  // processes start in.
  task automatic apply_core(input int n);
    core_in_t line;
    line = core_line(n);
    rst_n <= line.rst_n;
    strap_follower <= line.strap_follower;
    din_valid <= line.din_valid;
    din_yq <= line.din_yq;
    din_yi <= line.din_yi;
    din_xq <= line.din_xq;
    din_xi <= line.din_xi;
    bc_in_valid <= line.bc_in_valid;
    bc_in_index <= line.bc_in_index;
    bc_in_coef <= line.bc_in_coef;
  endtask

  task automatic compare_core(input int n);
    core_out_t expected;
    core_out_t care;
    expected = core_out_t'(core_out_mem[n][$bits(core_out_t)-1:0]);
    care = core_out_t'(core_mask_mem[n][$bits(core_out_t)-1:0]);
    compare_field(n, "dout_valid", $bits(expected.dout_valid), expected.dout_valid, care.dout_valid, observed.dout_valid);
    compare_field(n, "dout_yq", $bits(expected.dout_yq), expected.dout_yq, care.dout_yq, observed.dout_yq);
    compare_field(n, "dout_yi", $bits(expected.dout_yi), expected.dout_yi, care.dout_yi, observed.dout_yi);
    compare_field(n, "dout_xq", $bits(expected.dout_xq), expected.dout_xq, care.dout_xq, observed.dout_xq);
    compare_field(n, "dout_xi", $bits(expected.dout_xi), expected.dout_xi, care.dout_xi, observed.dout_xi);
    compare_field(n, "dout_dec_yq", $bits(expected.dout_dec_yq), expected.dout_dec_yq, care.dout_dec_yq, observed.dout_dec_yq);
    compare_field(n, "dout_dec_yi", $bits(expected.dout_dec_yi), expected.dout_dec_yi, care.dout_dec_yi, observed.dout_dec_yi);
    compare_field(n, "dout_dec_xq", $bits(expected.dout_dec_xq), expected.dout_dec_xq, care.dout_dec_xq, observed.dout_dec_xq);
    compare_field(n, "dout_dec_xi", $bits(expected.dout_dec_xi), expected.dout_dec_xi, care.dout_dec_xi, observed.dout_dec_xi);
    compare_field(n, "bc_out_valid", $bits(expected.bc_out_valid), expected.bc_out_valid, care.bc_out_valid, observed.bc_out_valid);
    compare_field(n, "bc_out_index", $bits(expected.bc_out_index), expected.bc_out_index, care.bc_out_index, observed.bc_out_index);
    compare_field(n, "bc_out_coef", $bits(expected.bc_out_coef), expected.bc_out_coef, care.bc_out_coef, observed.bc_out_coef);
  endtask

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] decision_of(input logic signed [9:0] sample);
    if (sample >= 192) begin
      return 2'b10;
    end
    if (sample >= 0) begin
      return 2'b11;
    end
    if (sample >= -192) begin
      return 2'b01;
    end
    return 2'b00;
  endfunction

  logic [191:0] held_dout;
  bit           held_dout_known;
  core_out_t    previous_observed;
  int           offers;
  int           words;
  int           first_word_edge;
  int           last_word_edge;
  int           first_input_edge;
  int           first_output_edge;

  task automatic check_ports(input int n);
    core_in_t     line;
    core_in_t     previous_line;
    logic [191:0] dout_now;
    logic [39:0]  samples [4];
    logic [7:0]   decisions [4];
    string        rails [4];
    bit           steady;

    line = core_line(n);
    dout_now = {observed.dout_yq, observed.dout_yi, observed.dout_xq, observed.dout_xi,
                observed.dout_dec_yq, observed.dout_dec_yi, observed.dout_dec_xq, observed.dout_dec_xi};
    samples = '{observed.dout_xi, observed.dout_xq, observed.dout_yi, observed.dout_yq};
    decisions = '{observed.dout_dec_xi, observed.dout_dec_xq, observed.dout_dec_yi, observed.dout_dec_yq};
    rails = '{"xi", "xq", "yi", "yq"};

    if (n < first_live) begin
      previous_observed = observed;
      return;
    end

    // control outputs known after reset
    if ($isunknown(observed.dout_valid) || $isunknown(observed.bc_out_valid)) begin
      own_check(n, "dout_valid/bc_out_valid known", 0, {observed.dout_valid, observed.bc_out_valid});
    end

    // valids low in reset
    if (reset_state[n] == RESETTING && {observed.dout_valid, observed.bc_out_valid} !== 5'b0) begin
      own_check(n, "dout_valid/bc_out_valid low in reset", 0, {observed.dout_valid, observed.bc_out_valid});
    end

    // every output word was accepted LATENCY edges before
    if (observed.dout_valid === 1'b1) begin
      int  source;
      bit  accepted;
      source = n - LATENCY;
      accepted = source >= 0;
      if (accepted) begin
        core_in_t source_line;
        source_line = core_line(source);
        accepted = source_line.din_valid === 1'b1 && input_enabled[source];
        for (int m = source; m <= n; m++) begin
          if (reset_state[m] == RESETTING) begin
            accepted = 0;
          end
        end
      end
      if (!accepted) begin
        own_check(n, $sformatf("dout_valid without a word accepted at edge %0d", source), 0, 1);
      end
    end

    // no more words out than offered
    if (line.din_valid === 1'b1) begin
      offers++;
    end
    if (observed.dout_valid === 1'b1) begin
      words++;
    end
    if (words > offers) begin
      own_check(n, "dout words within din offers", offers, words);
    end

    // decisions match the samples
    if (observed.dout_valid === 1'b1) begin
      for (int rail = 0; rail < 4; rail++) begin
        for (int phase = 0; phase < 4; phase++) begin
          logic [9:0] sample;
          logic [1:0] decision;
          sample = samples[rail][10*phase +: 10];
          decision = decisions[rail][2*phase +: 2];
          if (!$isunknown(sample) && decision !== decision_of(sample)) begin
            own_check(n, $sformatf("dout_dec_%s phase %0d for sample %0h", rails[rail], phase, sample),
                      decision_of(sample), decision);
          end
        end
      end
    end

    // data held while dout_valid is low
    if (observed.dout_valid === 1'b1) begin
      held_dout = dout_now;
      held_dout_known = 1;
    end else if (observed.dout_valid === 1'b0) begin
      if (held_dout_known && dout_now !== held_dout) begin
        own_check(n, "dout_* held while dout_valid is low", held_dout, dout_now);
        held_dout = dout_now;
      end
    end else begin
      held_dout_known = 0;
    end

    steady = n > first_live && reset_state[n] == RUNNING && reset_state[n-1] == RUNNING;

    // follower repeats the broadcast one cycle later
    if (follower_run && steady) begin
      previous_line = core_line(n - 1);
      for (int lane = 0; lane < 4; lane++) begin
        if (previous_line.bc_in_valid[lane] === 1'b1) begin
          if (observed.bc_out_valid[lane] !== 1'b1 ||
              observed.bc_out_index[5*lane +: 5] !== previous_line.bc_in_index[5*lane +: 5] ||
              observed.bc_out_coef[10*lane +: 10] !== previous_line.bc_in_coef[10*lane +: 10]) begin
            own_check(n, $sformatf("follower bc_out lane %0d {valid, index, coef}", lane),
                      {1'b1, previous_line.bc_in_index[5*lane +: 5], previous_line.bc_in_coef[10*lane +: 10]},
                      {observed.bc_out_valid[lane], observed.bc_out_index[5*lane +: 5],
                       observed.bc_out_coef[10*lane +: 10]});
          end
        end else if (observed.bc_out_valid[lane] !== 1'b0) begin
          own_check(n, $sformatf("follower bc_out_valid lane %0d", lane), 0, observed.bc_out_valid[lane]);
        end
      end
    end

    // leader lanes hold while low and carry indices below K
    if (leader_run && steady) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (observed.bc_out_valid[lane] === 1'b0 &&
            {observed.bc_out_index[5*lane +: 5], observed.bc_out_coef[10*lane +: 10]} !==
            {previous_observed.bc_out_index[5*lane +: 5], previous_observed.bc_out_coef[10*lane +: 10]}) begin
          own_check(n, $sformatf("leader bc_out lane %0d {index, coef} held", lane),
                    {previous_observed.bc_out_index[5*lane +: 5], previous_observed.bc_out_coef[10*lane +: 10]},
                    {observed.bc_out_index[5*lane +: 5], observed.bc_out_coef[10*lane +: 10]});
        end
        if (observed.bc_out_valid[lane] === 1'b1 && observed.bc_out_index[5*lane +: 5] >= K) begin
          own_check(n, $sformatf("leader bc_out_index lane %0d below K", lane),
                    K - 1, observed.bc_out_index[5*lane +: 5]);
        end
      end
    end

    // figures
    if (first_input_edge < 0 && line.din_valid === 1'b1 && input_enabled[n]) begin
      first_input_edge = n;
    end
    if (observed.dout_valid === 1'b1) begin
      if (first_word_edge < 0) begin
        first_word_edge = n;
      end
      last_word_edge = n;
      if (first_input_edge >= 0 && first_output_edge < 0) begin
        first_output_edge = n;
      end
    end

    previous_observed = observed;
  endtask

  // ---------------------------------------------------------------------------
  // Ring replay
  // ---------------------------------------------------------------------------
  task automatic apply_ring(input int m);
    {ring_rst_n, ring_frame, ring_in} <= ring_in_mem[m][2:0];
  endtask

  task automatic compare_ring(input int m);
    logic [1:0] expected;
    expected = ring_out_mem[m][1:0];
    if (expected[1] && ring_out !== expected[0]) begin
      report($sformatf("ring edge %0d ring_out expected %b got %b", m, expected[0], ring_out));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // Core and ring drivers, one process each. Two initial blocks rather than
  // fork and join, which the sign-off tool's Verilator build options break.
  logic core_done = 1'b0;
  logic ring_done = 1'b0;

  initial begin
    wait (clocks_ready);
    for (int n = 1; n <= core_cycles; n++) begin
      #(period_ps * 1ps);
      compare_core(n - 1);
      check_ports(n - 1);
      if (n < core_cycles) begin
        apply_core(n);
      end
    end
    core_done = 1'b1;
  end

  initial begin
    wait (clocks_ready);
    for (int m = 1; m <= ring_cycles; m++) begin
      #((period_ps * 45 / 2) * 1ps);
      compare_ring(m - 1);
      if (m < ring_cycles) begin
        apply_ring(m);
      end
    end
    ring_done = 1'b1;
  end

  initial begin
    errors = 0;
    offers = 0;
    words = 0;
    first_word_edge = -1;
    last_word_edge = -1;
    first_input_edge = -1;
    first_output_edge = -1;
    held_dout_known = 0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_frame <= 1'b0;
    ring_in <= 1'b0;

    load_case();
    plan_resets();
    apply_core(0);
    if (ring_cycles > 0) begin
      apply_ring(0);
    end else begin
      ring_rst_n <= 1'b0;
    end
    clocks_ready = 1;

    wait (core_done && ring_done);

    if (workload) begin
      real samples_per_cycle;
      int  latency;
      samples_per_cycle = 0.0;
      latency = -1;
      if (first_word_edge >= 0) begin
        samples_per_cycle = 16.0 * words / (last_word_edge - first_word_edge + 1);
      end else begin
        report("workload run gave no output word");
      end
      if (first_output_edge >= 0) begin
        latency = first_output_edge - first_input_edge;
      end
      $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
      $display("FIGURE latency_cycles %0d", latency);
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
