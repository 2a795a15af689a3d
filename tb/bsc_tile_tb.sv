// Self-checking testbench of one lane tile at its own ports
module bsc_tile_tb;
  import bsc_model_pkg::phase_offset;
  import bsc_model_pkg::gain;
  import bsc_model_pkg::attenuator_code;
  import bsc_model_pkg::quantize;
  import bsc_model_pkg::row_seed;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAMS = 4;
  localparam int POLARIZATIONS = 2;
  localparam int CODE_WIDTH = 11;
  localparam int CODE_BITS = 88;
  localparam int LATENCY = 4;
  localparam int COL_INC_READ = 2;
  localparam int TEMPERATURE_LEAD = 5;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_STREAMS = 1024;
  localparam int MAX_ROWS = 4096;
  localparam int PLAN_CYCLES = 40000;
  localparam int FAIL_LIMIT = 8;

  // The top starts a refresh every 266 cycles at most, so 10 idle cycles
  // separate its bursts of 256 steps.
  localparam int REFRESH_GAP = 10;
  localparam int WORKLOAD_REFRESHES = 32;

  // The top's synchronized reset lasts at least 23 cycles.
  localparam int RESET_MIN_CYCLES = 23;
  localparam int RESET_SCENARIOS = 40;

  // The codes of a step use the temperature of edge i + 1, and the tile
  // asserts it stable until they are out, so we hold it to edge i + 4 of the
  // last step.
  localparam int TEMPERATURE_TAIL = 4;

  // The seed of a row start is read at edge i + 2, as col_inc is, so the
  // next row_start comes three cycles later at the earliest.
  localparam int ROW_SPACING = 3;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [63:0] cal_data = '0;
  logic [8:0] taper_sum = '0;
  logic step_valid = 1'b0;
  logic row_start = 1'b0;
  logic [95:0] seed = '0;
  logic [95:0] col_inc = '0;
  logic [9:0] temperature = '0;
  wire [CODE_BITS-1:0] code_data;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  wire scan_out;

  bsc_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cal_data(cal_data),
    .taper_sum(taper_sum),
    .step_valid(step_valid),
    .row_start(row_start),
    .seed(seed),
    .col_inc(col_inc),
    .temperature(temperature),
    .code_data(code_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "random";
  longint unsigned run_seed = 1;
  real period_ns = 8.695;
  longint unsigned random_state = 1;
  int fail_count = 0;
  bit trace = 1'b0;

  // Cycle plan, where entry t holds the inputs of the cycle that ends with edge t
  logic plan_rst_n [MAX_CYCLES];
  logic plan_valid [MAX_CYCLES];
  logic plan_row_start [MAX_CYCLES];
  logic [63:0] plan_cal [MAX_CYCLES];
  logic [8:0] plan_taper [MAX_CYCLES];
  logic [95:0] plan_seed [MAX_CYCLES];
  logic [95:0] plan_col_inc [MAX_CYCLES];
  logic [9:0] plan_temperature [MAX_CYCLES];
  logic plan_scan_in [MAX_CYCLES];
  bit seed_bound [MAX_CYCLES];
  bit col_inc_bound [MAX_CYCLES];
  bit temperature_bound [MAX_CYCLES];
  int planned = 0;

  // Row and stream values that each step stands for
  logic [95:0] step_seed [MAX_CYCLES];
  int step_row [MAX_CYCLES];
  int step_stream [MAX_CYCLES];
  logic [95:0] row_col_inc [MAX_ROWS];
  int row_first_read [MAX_ROWS];
  int row_last_read [MAX_ROWS];
  int row_count = 0;
  logic [9:0] stream_temperature [MAX_STREAMS];
  int stream_first [MAX_STREAMS];
  int stream_last [MAX_STREAMS];
  int stream_count = 0;
  int last_step = 0;
  int last_row_start = 0;

  // Plan statistics
  int step_count = 0;
  int burst_count = 0;
  int irregular_count = 0;
  int reset_count = 0;
  int first_cycle_steps = 0;
  int reset_value_checks = 0;

  // Model state
  logic [CODE_BITS-1:0] expected = '0;
  bit at_reset_value = 1'b1;
  logic [CODE_BITS-1:0] captured_codes [MAX_CYCLES];
  bit captured [MAX_CYCLES];
  logic [23:0] model_phase [BEAMS];
  int model_residual [BEAMS][POLARIZATIONS];
  int low_clamps = 0;
  int high_clamps = 0;

  // Random numbers

  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic logic [95:0] random96();
    return {random64(), random64()};
  endfunction

  function automatic logic [23:0] random_increment();
    case (random_below(10))
      0: return 24'h000000;
      1: return 24'hffffff;
      2: return 24'h800000;
      3: return 24'h7fffff;
      default: return 24'(random64());
    endcase
  endfunction

  function automatic logic [95:0] random_increments();
    logic [95:0] value;
    for (int b = 0; b < BEAMS; b++)
      value[24 * b +: 24] = random_increment();
    return value;
  endfunction

  function automatic logic [9:0] random_temperature(bit extreme);
    if (extreme)
      return random_below(2) ? 10'h200 : 10'h1ff;
    case (random_below(8))
      0: return 10'h200;
      1: return 10'h1ff;
      2: return 10'h000;
      3: return 10'h3ff;
      default: return 10'(random64());
    endcase
  endfunction

  // A field at one of its two ends, or anywhere in its range
  function automatic logic [11:0] random_field(int width, int extreme_percent);
    logic [11:0] value = 12'(random64());
    if (random_below(100) < extreme_percent) begin
      value = '0;
      if (random_below(2))
        value[width-1] = 1'b1;
      else
        for (int i = 0; i < width - 1; i++)
          value[i] = 1'b1;
    end
    return value & ((12'd1 << width) - 12'd1);
  endfunction

  function automatic logic [31:0] random_entry(int extreme_percent);
    logic [31:0] entry;
    entry[31:20] = random_field(12, extreme_percent);
    entry[19:14] = 6'(random_field(6, extreme_percent));
    entry[13:6] = 8'(random_field(8, extreme_percent));
    entry[5:0] = 6'(random_field(6, extreme_percent));
    return entry;
  endfunction

  function automatic logic [63:0] random_cal(int extreme_percent);
    return {random_entry(extreme_percent), random_entry(extreme_percent)};
  endfunction

  function automatic logic [7:0] random_taper();
    case (random_below(6))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'(random_below(8));
      default: return 8'(random64());
    endcase
  endfunction

  function automatic logic [8:0] random_taper_sum();
    case (random_below(6))
      0: return 9'd0;
      1: return 9'd510;
      2: return 9'(random_below(24));
      default: return 9'(random_below(511));
    endcase
  endfunction

  // Seeds that put the column 0 phase sum of one polarization of each beam
  // within eight units of a rounding boundary
  function automatic logic [95:0] boundary_seeds(logic [63:0] cal, logic [9:0] celsius);
    logic [95:0] seeds;
    logic [23:0] target;
    int p;
    for (int b = 0; b < BEAMS; b++) begin
      p = random_below(2);
      target = {6'(random64()), 18'h20000} + 24'(random_below(17)) - 24'd8;
      seeds[24 * b +: 24] = target - phase_offset(cal[32 * p +: 32], celsius);
    end
    return seeds;
  endfunction

  // Increments within two units of whole phase codes keep the fraction of the
  // phase sum, so the rounding comes back near the boundary every other column.
  function automatic logic [95:0] boundary_increments();
    logic [95:0] value;
    for (int b = 0; b < BEAMS; b++)
      value[24 * b +: 24] = {6'(random64()), 18'h00000} + 24'(random_below(5)) - 24'd2;
    return value;
  endfunction

  // Planning

  // Every input starts each cycle as noise, and the windows in which the
  // interface binds an input are written over it afterwards.
  function automatic void new_cycle(bit in_reset);
    planned++;
    plan_rst_n[planned] = !in_reset;
    plan_valid[planned] = in_reset ? random64() & 1 : 1'b0;
    plan_row_start[planned] = random64() & 1;
    plan_cal[planned] = random64();
    plan_taper[planned] = 9'(random64());
    plan_seed[planned] = random96();
    plan_col_inc[planned] = random96();
    plan_temperature[planned] = 10'(random64());
    plan_scan_in[planned] = random64() & 1;
    seed_bound[planned] = 1'b0;
    col_inc_bound[planned] = 1'b0;
    temperature_bound[planned] = 1'b0;
    step_seed[planned] = '0;
    step_row[planned] = 0;
    step_stream[planned] = 0;
  endfunction

  function automatic void plan_idle(int cycles);
    for (int n = 0; n < cycles; n++)
      new_cycle(1'b0);
  endfunction

  function automatic void plan_reset(int cycles);
    for (int n = 0; n < cycles; n++)
      new_cycle(1'b1);
    reset_count++;
  endfunction

  // A new temperature may only be presented once the codes of the previous
  // stream are out, and five cycles ahead of step 0.
  function automatic void begin_stream(logic [9:0] value, int lead);
    if (last_step > 0 && value != stream_temperature[step_stream[last_step]])
      while (planned + lead + 1 - TEMPERATURE_LEAD <= last_step + TEMPERATURE_TAIL)
        lead++;
    plan_idle(lead);
    stream_count++;
    stream_temperature[stream_count] = value;
    stream_first[stream_count] = 0;
    stream_last[stream_count] = 0;
  endfunction

  function automatic void begin_row(logic [95:0] increments);
    row_count++;
    row_col_inc[row_count] = increments;
    row_first_read[row_count] = 0;
    row_last_read[row_count] = 0;
  endfunction

  function automatic void plan_step(bit start, logic [63:0] cal, logic [8:0] taper, logic [95:0] seeds);
    if (start)
      while (planned + 1 - last_row_start < ROW_SPACING)
        plan_idle(1);
    new_cycle(1'b0);
    plan_valid[planned] = 1'b1;
    plan_row_start[planned] = start;
    plan_cal[planned] = cal;
    plan_taper[planned] = taper;
    step_seed[planned] = seeds;
    step_row[planned] = row_count;
    step_stream[planned] = stream_count;
    if (stream_first[stream_count] == 0)
      stream_first[stream_count] = planned;
    stream_last[stream_count] = planned;
    if (!start) begin
      if (row_first_read[row_count] == 0)
        row_first_read[row_count] = planned + COL_INC_READ;
      row_last_read[row_count] = planned + COL_INC_READ;
    end
    last_step = planned;
    if (start)
      last_row_start = planned;
    step_count++;
  endfunction

  // A refresh of one lane as the top runs it, one step a cycle, cut short
  // ahead of step stop_at (never when it is 256 or more)
  function automatic bit plan_refresh(int lane, int stop_at, int extreme_percent);
    logic [95:0] row_increments = random_increments();
    logic [95:0] column_increments = random_increments();
    logic [7:0] row_taper [32];
    logic [7:0] column_taper [32];
    logic [95:0] seeds;
    int row;
    int column;

    for (int i = 0; i < 32; i++) begin
      row_taper[i] = random_taper();
      column_taper[i] = random_taper();
    end

    for (int k = 0; k < 256; k++) begin
      row = 4 * (k >> 5) + lane;
      column = k & 31;
      if (k == stop_at)
        return 1'b1;
      if (column == 0) begin
        for (int b = 0; b < BEAMS; b++)
          seeds[24 * b +: 24] = row_seed(row_increments[24 * b +: 24], row);
        begin_row(column_increments);
      end
      plan_step(column == 0, random_cal(extreme_percent),
                9'(row_taper[row]) + 9'(column_taper[column]), seeds);
    end
    burst_count++;
    return 1'b0;
  endfunction

  function automatic void plan_burst(int stop_at, int extreme_percent);
    if (plan_refresh(random_below(4), stop_at, extreme_percent))
      plan_reset(1 + random_below(30));
  endfunction

  // Rows of any length, with gaps between and inside them, and a new
  // column increment for every row. A boundary row keeps one calibration
  // pair over all its steps.
  function automatic void plan_irregular(int stop_at, int extreme_percent);
    int rows = 1 + random_below(6);
    int length;
    int gap_percent;
    int steps = 0;
    bit boundary;
    logic [63:0] row_cal;
    logic [95:0] seeds;

    for (int r = 0; r < rows; r++) begin
      length = random_below(3) == 0 ? 1 + random_below(31) : 32;
      gap_percent = random_below(4) * 30;
      boundary = random_below(3) == 0;
      row_cal = random_cal(extreme_percent);
      if (boundary) begin
        seeds = boundary_seeds(row_cal, stream_temperature[stream_count]);
        begin_row(boundary_increments());
      end
      else begin
        seeds = random96();
        begin_row(random_increments());
      end
      for (int c = 0; c < length; c++) begin
        while (random_below(100) < gap_percent)
          plan_idle(1 + random_below(3));
        if (steps == stop_at) begin
          plan_reset(1 + random_below(30));
          return;
        end
        plan_step(c == 0, boundary ? row_cal : random_cal(extreme_percent), random_taper_sum(), seeds);
        steps++;
      end
      plan_idle(random_below(3) == 0 ? 0 : random_below(9));
    end
    irregular_count++;
  endfunction

  function automatic void plan_run();
    int choice;
    int extreme_percent;
    int lead;
    int stop_at;

    plan_reset(8);
    while (planned < PLAN_CYCLES) begin
      choice = random_below(10);
      extreme_percent = random_below(3) == 0 ? 75 : 15;
      lead = random_below(8);
      if (!plan_rst_n[planned] && random_below(2))
        lead = 0;
      if (random_below(4) == 0 && last_step > 0)
        begin_stream(stream_temperature[step_stream[last_step]], lead);
      else
        begin_stream(random_temperature(random_below(4) == 0), lead);
      stop_at = random_below(3) == 0 ? random_below(256) : 256;
      if (choice < 4)
        plan_burst(stop_at, extreme_percent);
      else
        plan_irregular(stop_at < 256 ? stop_at % 64 : stop_at, extreme_percent);
      if (random_below(8) == 0)
        plan_reset(1 + random_below(30));
    end
    plan_idle(16);
  endfunction

  // Back-to-back refreshes of lane 0 at the top's shortest strobe period,
  // each with new increments and tapers, and most with a new temperature
  function automatic void plan_workload();
    plan_reset(8);
    for (int n = 0; n < WORKLOAD_REFRESHES; n++) begin
      if (n > 0 && random_below(4) == 0)
        begin_stream(stream_temperature[step_stream[last_step]], REFRESH_GAP);
      else
        begin_stream(random_temperature(1'b0), REFRESH_GAP);
      void'(plan_refresh(0, 256, 15));
    end
    plan_idle(16);
  endfunction

  // Resets that cut a refresh with one to four steps in the pipeline. After
  // each, step_valid stays low for a while with every other input as noise,
  // and every fourth time the next refresh starts in the first cycle out of
  // reset.
  function automatic void plan_reset_idle();
    int quiet;

    plan_reset(8);
    for (int n = 0; n < RESET_SCENARIOS; n++) begin
      if (n % 4 == 1)
        quiet = 0;
      else if (random_below(2))
        quiet = 1 + random_below(4);
      else
        quiet = 5 + random_below(44);
      begin_stream(random_temperature(random_below(4) == 0), quiet);
      void'(plan_refresh(random_below(4), 1 + random_below(255), random_below(3) == 0 ? 75 : 15));
      plan_idle(random_below(4));
      plan_reset(RESET_MIN_CYCLES + random_below(18));
    end
    begin_stream(random_temperature(1'b0), random_below(8));
    void'(plan_refresh(random_below(4), 256, 15));
    plan_idle(16);
  endfunction

  // Bound the inputs over their windows: seed from its row's row_start to
  // the next one, col_inc over the reads of its row, and temperature from
  // five cycles ahead of its stream's first step to the codes of its last.
  function automatic void apply_windows();
    bit holding = 1'b0;
    logic [95:0] held_seed = '0;

    for (int t = 1; t <= planned; t++) begin
      if (!plan_rst_n[t])
        holding = 1'b0;
      else if (plan_valid[t] && plan_row_start[t]) begin
        holding = 1'b1;
        held_seed = step_seed[t];
      end
      if (holding) begin
        plan_seed[t] = held_seed;
        seed_bound[t] = 1'b1;
      end
    end

    for (int r = 1; r <= row_count; r++)
      if (row_first_read[r] != 0)
        for (int t = row_first_read[r]; t <= row_last_read[r]; t++) begin
          plan_col_inc[t] = row_col_inc[r];
          col_inc_bound[t] = 1'b1;
        end

    for (int s = 1; s <= stream_count; s++)
      if (stream_first[s] != 0)
        for (int t = stream_first[s] - TEMPERATURE_LEAD; t <= stream_last[s] + TEMPERATURE_TAIL; t++) begin
          plan_temperature[t] = stream_temperature[s];
          temperature_bound[t] = 1'b1;
        end
  endfunction

  // The workload holds every input outside its windows, as the top's
  // registers do, so that idle cycles add no activity of their own.
  function automatic void hold_idle_inputs();
    for (int t = 2; t <= planned; t++) begin
      if (!plan_valid[t]) begin
        plan_row_start[t] = plan_row_start[t - 1];
        plan_cal[t] = plan_cal[t - 1];
        plan_taper[t] = plan_taper[t - 1];
      end
      if (!seed_bound[t])
        plan_seed[t] = plan_seed[t - 1];
      if (!col_inc_bound[t])
        plan_col_inc[t] = plan_col_inc[t - 1];
      if (!temperature_bound[t])
        plan_temperature[t] = plan_temperature[t - 1];
      plan_scan_in[t] = 1'b0;
    end
  endfunction

  // Model

  function automatic logic [CODE_BITS-1:0] step_codes(int t);
    logic [CODE_BITS-1:0] codes = '0;
    logic [31:0] entry;
    logic [9:0] celsius = stream_temperature[step_stream[t]];
    logic [95:0] increments = row_col_inc[step_row[t]];
    logic [23:0] offset;
    logic [4:0] attenuator;
    logic [5:0] phase;
    int trim;

    for (int b = 0; b < BEAMS; b++)
      if (plan_row_start[t])
        model_phase[b] = step_seed[t][24 * b +: 24];
      else
        model_phase[b] = model_phase[b] + increments[24 * b +: 24];

    for (int p = 0; p < POLARIZATIONS; p++) begin
      entry = plan_cal[t][32 * p +: 32];
      offset = phase_offset(entry, celsius);
      trim = gain(entry, celsius);
      attenuator = attenuator_code(trim, int'(plan_taper[t]));
      if (trim + int'(plan_taper[t]) + 4 < 0)
        low_clamps++;
      if (trim + int'(plan_taper[t]) + 4 >= 256)
        high_clamps++;
      for (int b = 0; b < BEAMS; b++) begin
        if (plan_row_start[t])
          model_residual[b][p] = 0;
        phase = quantize(model_phase[b] + offset, model_residual[b][p]);
        codes[CODE_WIDTH * (4 * p + b) +: CODE_WIDTH] = {phase, attenuator};
      end
    end
    return codes;
  endfunction

  // State after edge t. A reset empties the pipeline, and the codes of a
  // step captured at edge i appear at edge i + 4.
  function automatic void model_edge(int t);
    if (!plan_rst_n[t]) begin
      expected = '0;
      at_reset_value = 1'b1;
      for (int u = t - LATENCY; u <= t; u++)
        if (u >= 1)
          captured[u] = 1'b0;
      return;
    end
    if (t > LATENCY && captured[t - LATENCY]) begin
      expected = captured_codes[t - LATENCY];
      at_reset_value = 1'b0;
    end
    if (plan_valid[t]) begin
      captured_codes[t] = step_codes(t);
      captured[t] = 1'b1;
    end
  endfunction

  // Ports and checks

  function automatic void drive(int t);
    if (trace)
      $display("cycle %0d at %0t: rst_n %b valid %b start %b seed %h col_inc %h temperature %h", t, $realtime,
               plan_rst_n[t], plan_valid[t], plan_row_start[t], plan_seed[t], plan_col_inc[t],
               plan_temperature[t]);
    core_rst_n = plan_rst_n[t];
    step_valid = plan_valid[t];
    row_start = plan_row_start[t];
    cal_data = plan_cal[t];
    taper_sum = plan_taper[t];
    seed = plan_seed[t];
    col_inc = plan_col_inc[t];
    temperature = plan_temperature[t];
    scan_in = plan_scan_in[t];
  endfunction

  task automatic stop_on_failure(string message);
    $display("BENCH FAIL %s", message);
    $error("bsc_tile_tb: %s", message);
    $finish;
  endtask

  function automatic string slot_differences(logic [CODE_BITS-1:0] seen, logic [CODE_BITS-1:0] wanted);
    string text = "";
    for (int j = 0; j < 8; j++)
      if (seen[CODE_WIDTH * j +: CODE_WIDTH] !== wanted[CODE_WIDTH * j +: CODE_WIDTH])
        text = {text, $sformatf(" slot %0d %03h/%03h", j, seen[CODE_WIDTH * j +: CODE_WIDTH],
                                wanted[CODE_WIDTH * j +: CODE_WIDTH])};
    return text;
  endfunction

  function automatic void check(int t);
    if (code_data === expected)
      return;
    fail_count++;
    $display("BENCH FAIL edge %0d: code_data differs (seen/expected):%s", t,
             slot_differences(code_data, expected));
  endfunction

  task automatic watchdog(longint limit_ns);
    #(limit_ns * 1ns);
    stop_on_failure($sformatf("watchdog: seed %0d did not finish in %0d ns", run_seed, limit_ns));
  endtask

  task automatic run_clock();
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = mix(run_seed) | 64'd1;

    for (int t = 0; t < MAX_CYCLES; t++)
      captured[t] = 1'b0;
    for (int b = 0; b < BEAMS; b++) begin
      model_phase[b] = '0;
      for (int p = 0; p < POLARIZATIONS; p++)
        model_residual[b][p] = 0;
    end

    case (test_name)
      "random": plan_run();
      "workload": plan_workload();
      "reset_idle": plan_reset_idle();
      default: stop_on_failure($sformatf("unknown test %s", test_name));
    endcase
    apply_windows();
    if (test_name == "workload")
      hold_idle_inputs();
    $display("bsc_tile_tb: test %s seed %0d, %0d cycles, %0d steps, %0d rows, %0d streams, %0d bursts, %0d irregular, %0d resets",
             test_name, run_seed, planned, step_count, row_count, stream_count, burst_count, irregular_count,
             reset_count);

    fork
      run_clock();
      watchdog(longint'(real'(planned + 100) * period_ns * 2.0));
    join_none

    // The first reset falls before the first edge, so every check sees its
    // effect. After that every input, the reset included, changes a quarter
    // period after an edge, as it does from the top's registers and reset
    // synchronizer.
    #1ns;
    drive(1);
    for (int t = 1; t <= planned; t++) begin
      @(posedge core_clk);
      model_edge(t);
      #(period_ns * 0.25ns);
      check(t);
      if (at_reset_value && plan_rst_n[t])
        reset_value_checks++;
      if (t > 1 && !plan_rst_n[t - 1] && plan_rst_n[t] && plan_valid[t])
        first_cycle_steps++;
      if (fail_count >= FAIL_LIMIT)
        stop_on_failure($sformatf("%0d mismatches, stopped at edge %0d", fail_count, t));
      if (t < planned)
        drive(t + 1);
    end

    $display("bsc_tile_tb: attenuator clamps %0d low, %0d high", low_clamps, high_clamps);
    $display("bsc_tile_tb: %0d edges out of reset checked at the reset value, %0d steps in the first cycle out of reset",
             reset_value_checks, first_cycle_steps);
    if (fail_count != 0)
      stop_on_failure($sformatf("%0d mismatches", fail_count));
    if (test_name == "reset_idle" && (first_cycle_steps == 0 || reset_value_checks < RESET_SCENARIOS))
      stop_on_failure("the plan left out a reset case");
    $display("BENCH PASS");
    $finish;
  end

endmodule
