`timescale 1ns / 1ps

// Dieppe-MCDI top-level testbench
module dieppe_tb;
  import dieppe_pkg::*;

  localparam int WINDOW_BEATS_MAX = 1 << 18;
  localparam int SEED_BEATS_MAX = 1 << 15;
  localparam int LUMA_BEATS_MAX = 1 << 17;
  localparam int VECTOR_WORDS_MAX = 1 << 16;
  localparam int FIELDS_MAX = 64;
  localparam int ERROR_LIMIT = 8;
  localparam int STALL_LIMIT = 20000;
  localparam int REGISTER_LIMIT = 64;
  localparam real RESET_MINIMUM_NS = 16.0;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_DRIVE_NS = 0.2;

  // Steady state starts at the 17th block of a run: the first window load
  // must arrive whole before the first block, and the 16 blocks of that
  // window give the second load time to arrive behind it.
  localparam int STEADY_FIRST_BLOCK = 17;

  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERNS = 3;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] win_tdata = '0;
  logic         win_tvalid = 1'b0;
  logic         win_tready;
  logic         win_tlast = 1'b0;
  logic         win_tuser = 1'b0;
  logic [63:0]  seed_tdata = '0;
  logic         seed_tvalid = 1'b0;
  logic         seed_tready;
  logic         seed_tlast = 1'b0;
  logic         seed_tuser = 1'b0;
  logic [127:0] luma_tdata;
  logic         luma_tvalid;
  logic         luma_tready = 1'b0;
  logic         luma_tlast;
  logic         luma_tuser;
  logic [31:0]  vec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dieppe dut (.*);

  // run state
  string  test_name = "workload";
  string  case_override = "";
  real    period_ns = 0.943;
  real    drive_ns = 0.047;
  bit     clocks_running = 1'b0;
  longint cycle = 0;
  int     error_count = 0;
  int unsigned random_state = 32'h1d0c_a5e3;

  // core clock, split so that the period is exact at 1 ps
  initial begin : core_clock
    real high_ns;
    wait (clocks_running);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // register clock, started at an odd phase to the core clock
  initial begin : register_clock
    wait (clocks_running);
    #1.37;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Reporting

  function automatic string stamp();
    return $sformatf("[%10.3f ns]", $realtime);
  endfunction

  task automatic note(input string message);
    $display("%s %s", stamp(), message);
  endtask

  task automatic finish_run();
    $display("%s %s: %0d error(s) after %0d clk cycles", stamp(), test_name, error_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    $display("[%10.3f ns] ERROR: %s", $realtime, message);
    error_count++;
  endfunction

  // The run ends at once on a failure that leaves nothing more to check.
  bit stop_now = 1'b0;

  function automatic void fail_now(input string message);
    fail(message);
    stop_now = 1'b1;
  endfunction

  initial begin : error_limit
    wait (error_count >= ERROR_LIMIT || stop_now);
    if (!stop_now) begin
      $display("%s stopping after %0d errors", stamp(), error_count);
    end
    finish_run();
  end

  // xorshift, so that a run repeats exactly for a given +seed
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_next() % limit);
  endfunction

  // ------------------------------------------------------------------
  // Case files

  logic [129:0] window_memory [WINDOW_BEATS_MAX];
  logic [65:0]  seed_memory [SEED_BEATS_MAX];
  logic [129:0] luma_memory [LUMA_BEATS_MAX];
  logic [31:0]  vector_memory [VECTOR_WORDS_MAX];
  logic [31:0]  case_params [10];

  int          window_total = 0;
  int          seed_total = 0;
  int          luma_total = 0;
  int          vector_total = 0;
  int          field_count = 0;
  string       field_case [FIELDS_MAX];
  int          field_windows [FIELDS_MAX];
  int          field_rows [FIELDS_MAX];
  int          field_parity [FIELDS_MAX];
  logic [31:0] field_size_value [FIELDS_MAX];
  logic [31:0] field_threshold [FIELDS_MAX];
  int          field_window_start [FIELDS_MAX + 1];
  int          field_seed_start [FIELDS_MAX + 1];
  int          field_luma_start [FIELDS_MAX + 1];
  int          field_vector_start [FIELDS_MAX + 1];

  function automatic int count_lines(input string path);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  // read one case folder and append its fields to the field table
  task automatic load_case(input string name);
    string folder;
    int    windows;
    int    rows;
    int    fields;
    int    per_field [4];
    int    lines [4];
    string files [4];

    folder = {"tests/cases/", name, "/"};
    if (count_lines({folder, "params.hex"}) < 10) begin
      fail_now($sformatf("case %s: %sparams.hex is missing or shorter than 10 words", name, folder));
      return;
    end
    $readmemh({folder, "params.hex"}, case_params);
    windows = int'(case_params[0]);
    rows = int'(case_params[1]);
    fields = int'(case_params[3]);
    note($sformatf("case %s: W %0d, H %0d, INTRA_THRESHOLD %0d, %0d field(s), FIELD_SIZE %08h, flags %08h",
                   name, windows, rows, case_params[2], fields, case_params[8], case_params[9]));

    // check the counts against the field geometry
    if (windows < 1 || windows > 15 || rows < 1 || rows > 135 || fields < 1) begin
      fail_now($sformatf("case %s: W %0d, H %0d or %0d fields out of range", name, windows, rows, fields));
      return;
    end
    if (case_params[8] != {16'h0, rows[7:0], 4'h0, windows[3:0]}) begin
      fail_now($sformatf("case %s: FIELD_SIZE %08h does not match W %0d and H %0d", name, case_params[8], windows, rows));
      return;
    end
    per_field[0] = windows * rows * LOAD_BEATS;
    per_field[1] = (rows + 1) / 2 * 8 * windows;
    per_field[2] = 2 * 16 * windows * rows;
    per_field[3] = 16 * windows * rows;
    files[0] = "win.hex";
    files[1] = "seed.hex";
    files[2] = "luma.hex";
    files[3] = "vec.hex";
    for (int i = 0; i < 4; i++) begin
      lines[i] = count_lines({folder, files[i]});
      if (case_params[4 + i] != 32'(fields * per_field[i]) || lines[i] != fields * per_field[i]) begin
        fail_now($sformatf("case %s: %s has %0d lines and params.hex gives %0d, where %0d field(s) need %0d",
                           name, files[i], lines[i], case_params[4 + i], fields, fields * per_field[i]));
        return;
      end
    end
    if (field_count + fields > FIELDS_MAX
        || window_total + lines[0] > WINDOW_BEATS_MAX
        || seed_total + lines[1] > SEED_BEATS_MAX
        || luma_total + lines[2] > LUMA_BEATS_MAX
        || vector_total + lines[3] > VECTOR_WORDS_MAX) begin
      fail_now($sformatf("case %s does not fit the testbench's storage", name));
      return;
    end

    // load behind the cases already read
    $readmemh({folder, "win.hex"}, window_memory, window_total);
    $readmemh({folder, "seed.hex"}, seed_memory, seed_total);
    $readmemh({folder, "luma.hex"}, luma_memory, luma_total);
    $readmemh({folder, "vec.hex"}, vector_memory, vector_total);

    for (int f = 0; f < fields; f++) begin
      int field;
      field = field_count + f;
      field_case[field] = name;
      field_windows[field] = windows;
      field_rows[field] = rows;
      field_size_value[field] = case_params[8];
      field_threshold[field] = case_params[2];
      field_window_start[field] = window_total + f * per_field[0];
      field_seed_start[field] = seed_total + f * per_field[1];
      field_luma_start[field] = luma_total + f * per_field[2];
      field_vector_start[field] = vector_total + f * per_field[3];
      field_parity[field] = int'(window_memory[field_window_start[field]][1]);
      if (!window_memory[field_window_start[field]][129] || !window_memory[field_window_start[field]][0]) begin
        fail_now($sformatf("case %s field %0d: the first window beat is not a field-start descriptor", name, f));
        return;
      end
    end
    field_count += fields;
    window_total += lines[0];
    seed_total += lines[1];
    luma_total += lines[2];
    vector_total += lines[3];
    field_window_start[field_count] = window_total;
    field_seed_start[field_count] = seed_total;
    field_luma_start[field_count] = luma_total;
    field_vector_start[field_count] = vector_total;
  endtask

  function automatic string block_place(input int field, input int block);
    int across;
    across = 16 * field_windows[field];
    return $sformatf("field %0d of case %s (parity %0d), block %0d at bx %0d by %0d, window %0d",
                     field, field_case[field], field_parity[field], block, block % across, block / across,
                     block % across / 16);
  endfunction

  function automatic string vector_fields(input logic [31:0] expected, input logic [31:0] seen);
    string parts;
    parts = "";
    if (seen[11:0] !== expected[11:0]) begin
      parts = {parts, " vx"};
    end
    if (seen[19:12] !== expected[19:12]) begin
      parts = {parts, " vy"};
    end
    if (seen[21:20] !== expected[21:20]) begin
      parts = {parts, " mode"};
    end
    if (seen[31:22] !== expected[31:22]) begin
      parts = {parts, " SAD_b"};
    end
    return parts;
  endfunction

  function automatic string vector_text(input logic [31:0] word);
    return $sformatf("%08h (vx %0d, vy %0d, mode %0d, SAD_b>>4 %0d)",
                     word, $signed(word[11:0]), $signed(word[19:12]), word[21:20], word[31:22]);
  endfunction

  // pick between two strings without the padding of a packed ternary
  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  // ------------------------------------------------------------------
  // Stream sources and sinks

  // Every stream walks the same list of fields. The sources send only the
  // slots below source_slots.
  int playlist [FIELDS_MAX];
  int playlist_length = 0;
  int source_slots = 0;

  int window_slot = 0;
  int window_next = 0;
  int window_taken = 0;
  int window_gap_left = 0;
  int window_gap_percent = 0;
  int window_gap_limit = 1;
  int window_load_gap = 0;
  bit window_stopped = 1'b1;

  int seed_slot = 0;
  int seed_next = 0;
  int seed_taken = 0;
  int seed_gap_left = 0;
  int seed_gap_percent = 0;
  int seed_gap_limit = 1;
  int seed_row_gap = 0;
  int seed_pause_at = -1;
  bit seed_stopped = 1'b1;
  bit seed_manual = 1'b0;

  int           luma_slot = 0;
  int           luma_index = 0;
  int           luma_checked = 0;
  bit           luma_held = 1'b0;
  logic [129:0] luma_held_beat = '0;

  int     vector_slot = 0;
  int     vector_index = 0;
  int     vector_checked = 0;
  int     vector_received = 0;
  longint vector_last_cycle = 0;
  int     interval_longest = 0;
  int     interval_block = 0;
  int     interval_waits = 0;
  real    steady_start_ns = 0.0;
  real    steady_end_ns = 0.0;

  // ready patterns seen over three edges with valid high at each of them
  int valid_run [2] = '{0, 0};
  bit [2:0] ready_history [2] = '{3'b000, 3'b000};
  int pattern_seen [16] = '{default: 0};

  int ready_mode [2] = '{READY_ALWAYS, READY_ALWAYS};
  int ready_percent [2] = '{100, 100};
  int ready_segment_left [2] = '{0, 0};
  bit ready_in_stall [2] = '{1'b0, 1'b0};
  int ready_pattern [2] = '{0, 5};
  int ready_phase [2] = '{0, 0};

  // Late loads: loads 1, 5, 9 and so on start late, and loads 3, 7, 11 and
  // so on stall halfway, so that the next descriptor follows at once the
  // last beat of a window that the refiner is waiting for.
  function automatic int window_gap(input int index);
    if (index >= window_total) begin
      return 0;
    end
    if (window_load_gap > 0 && index % LOAD_BEATS == 0 && index / LOAD_BEATS % 4 == 1) begin
      return window_load_gap + random_below(window_load_gap / 4 + 1);
    end
    if (window_load_gap > 0 && index % LOAD_BEATS == LOAD_BEATS / 2 && index / LOAD_BEATS % 4 == 3) begin
      return window_load_gap + random_below(window_load_gap / 4 + 1);
    end
    if (random_below(100) < window_gap_percent) begin
      return 1 + random_below(window_gap_limit);
    end
    return 0;
  endfunction

  function automatic int seed_gap(input int index);
    if (index >= seed_total) begin
      return 0;
    end
    if (seed_row_gap > 0 && (index == 0 || seed_memory[index - 1][64])) begin
      return seed_row_gap + random_below(seed_row_gap / 4 + 1);
    end
    if (random_below(100) < seed_gap_percent) begin
      return 1 + random_below(seed_gap_limit);
    end
    return 0;
  endfunction

  // step past an accepted beat, into the next field of the list
  task automatic window_step();
    window_next++;
    window_taken++;
    if (window_next == field_window_start[playlist[window_slot] + 1]) begin
      window_slot++;
      if (window_slot < playlist_length) begin
        window_next = field_window_start[playlist[window_slot]];
      end
    end
    window_gap_left = window_gap(window_next);
  endtask

  task automatic seed_step();
    seed_next++;
    seed_taken++;
    if (seed_next == field_seed_start[playlist[seed_slot] + 1]) begin
      seed_slot++;
      if (seed_slot < playlist_length) begin
        seed_next = field_seed_start[playlist[seed_slot]];
      end
    end
    seed_gap_left = seed_gap(seed_next);
  endtask

  // Pattern p < 4 is the two-cycle sequence p, the others the three-cycle
  // sequence p - 4. Each one is played after a stall, so that valid is
  // already high when the sequence starts.
  function automatic bit ready_next(input int sink);
    int length;
    int bits;
    int position;
    if (ready_mode[sink] == READY_ALWAYS) begin
      return 1'b1;
    end
    if (ready_mode[sink] == READY_STALL) begin
      return 1'b0;
    end
    if (ready_mode[sink] == READY_RANDOM) begin
      return random_below(100) < ready_percent[sink];
    end
    if (ready_segment_left[sink] == 0) begin
      ready_in_stall[sink] = !ready_in_stall[sink];
      if (ready_in_stall[sink]) begin
        ready_segment_left[sink] = 20 + random_below(380);
      end else begin
        ready_segment_left[sink] = 30 + random_below(150);
        ready_pattern[sink] = (ready_pattern[sink] + 1) % 12;
        ready_phase[sink] = 0;
      end
    end
    ready_segment_left[sink]--;
    if (ready_in_stall[sink]) begin
      return 1'b0;
    end
    length = ready_pattern[sink] < 4 ? 2 : 3;
    bits = ready_pattern[sink] < 4 ? ready_pattern[sink] : ready_pattern[sink] - 4;
    position = length - 1 - ready_phase[sink];
    ready_phase[sink] = (ready_phase[sink] + 1) % length;
    return bits[position];
  endfunction

  task automatic luma_check();
    logic [129:0] expected;
    logic [129:0] seen;
    int           field;
    int           beat;
    string        parts;
    seen = {luma_tuser, luma_tlast, luma_tdata};
    if (luma_slot >= playlist_length) begin
      fail($sformatf("luma beat after the last one expected: seen %033h", seen));
      return;
    end
    field = playlist[luma_slot];
    beat = luma_index - field_luma_start[field];
    expected = luma_memory[luma_index];
    if (seen !== expected) begin
      parts = "";
      for (int half = 0; half < 2; half++) begin
        int pixels;
        pixels = 0;
        for (int x = 0; x < 8; x++) begin
          pixels += int'(seen[64 * half + 8 * x +: 8] !== expected[64 * half + 8 * x +: 8]);
        end
        if (pixels > 0) begin
          parts = {parts, $sformatf(" row m=%0d (%0d pixels)", 2 * (beat % 2) + half, pixels)};
        end
      end
      if (seen[129:128] !== expected[129:128]) begin
        parts = {parts, $sformatf(" tuser/tlast %b/%b (expected %b/%b)", seen[129], seen[128], expected[129], expected[128])};
      end
      fail($sformatf("luma beat %0d of the case files (beat %0d of %s) differs in%s\n    expected %033h\n    seen     %033h",
                     luma_index, beat % 2, block_place(field, beat / 2), parts, expected, seen));
    end
    luma_checked++;
    luma_index++;
    if (luma_index == field_luma_start[field + 1]) begin
      luma_slot++;
      if (luma_slot < playlist_length) begin
        luma_index = field_luma_start[playlist[luma_slot]];
      end
    end
  endtask

  task automatic vector_check();
    logic [31:0] expected;
    int          field;
    int          interval;
    if (vector_slot >= playlist_length) begin
      fail($sformatf("vector word after the last one expected: seen %s", vector_text(vec_data)));
      return;
    end
    field = playlist[vector_slot];
    expected = vector_memory[vector_index];
    if (vec_data !== expected) begin
      fail($sformatf("vector word %0d of the case files (%s) differs in%s: expected %s, seen %s",
                     vector_index, block_place(field, vector_index - field_vector_start[field]),
                     vector_fields(expected, vec_data), vector_text(expected), vector_text(vec_data)));
    end

    // measure the block interval
    vector_received++;
    if (vector_received > 1) begin
      interval = int'(cycle - vector_last_cycle);
      if (vector_received == STEADY_FIRST_BLOCK) begin
        steady_start_ns = $realtime;
      end
      if (vector_received >= STEADY_FIRST_BLOCK) begin
        steady_end_ns = $realtime;
        if (interval > interval_longest) begin
          interval_longest = interval;
          interval_block = vector_received;
        end
      end
      if (interval > 500) begin
        interval_waits++;
      end
    end
    vector_last_cycle = cycle;

    vector_checked++;
    vector_index++;
    if (vector_index == field_vector_start[field + 1]) begin
      note($sformatf("field %0d complete: %0d vector words and %0d luma beats checked so far",
                     field, vector_checked, luma_checked));
      vector_slot++;
      if (vector_slot < playlist_length) begin
        vector_index = field_vector_start[playlist[vector_slot]];
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Core clock edges: checks at the edge, then inputs for the next one

  int core_quiet_edges = 2;

  initial begin : core_edges
    bit window_accepted;
    bit seed_accepted;
    bit luma_accepted;
    bit vector_accepted;
    bit in_reset;
    wait (clocks_running);
    forever begin
      @(posedge clk);
      cycle++;
      window_accepted = win_tvalid && win_tready;
      seed_accepted = seed_tvalid && seed_tready;
      luma_accepted = luma_tvalid && luma_tready;
      vector_accepted = vec_valid && vec_ready;
      in_reset = !rst_n || core_quiet_edges > 0;

      // no transfer completes while the core is in reset
      if (in_reset && cycle > 1) begin
        assert (!window_accepted) else fail("win_tvalid and win_tready both 1 at an edge inside the core reset");
        assert (!seed_accepted) else fail("seed_tvalid and seed_tready both 1 at an edge inside the core reset");
        assert (!luma_accepted) else fail("luma_tvalid and luma_tready both 1 at an edge inside the core reset");
        assert (!vector_accepted) else fail("vec_valid and vec_ready both 1 at an edge inside the core reset");
      end
      if (!rst_n && cycle > 1) begin
        assert (!win_tready && !seed_tready && !luma_tvalid && !vec_valid)
          else fail($sformatf("rst_n low, yet win_tready %b, seed_tready %b, luma_tvalid %b, vec_valid %b",
                              win_tready, seed_tready, luma_tvalid, vec_valid));
      end

      if (window_accepted) begin
        window_step();
      end
      if (seed_accepted && !seed_manual) begin
        seed_step();
      end
      if (luma_accepted) begin
        luma_check();
      end
      if (vector_accepted) begin
        vector_check();
      end

      // count the ready patterns met with valid high
      for (int sink = 0; sink < 2; sink++) begin
        if ((sink == 0 ? luma_tvalid : vec_valid) && !in_reset) begin
          valid_run[sink]++;
          ready_history[sink] = {ready_history[sink][1:0], sink == 0 ? luma_tready : vec_ready};
          if (valid_run[sink] >= 3) begin
            pattern_seen[8 * sink + int'(ready_history[sink])]++;
          end
        end else begin
          valid_run[sink] = 0;
        end
      end

      // a luma beat offered and not taken stays as it is
      if (luma_held && !in_reset) begin
        assert (luma_tvalid) else fail("luma_tvalid fell before its beat was taken");
        assert (!luma_tvalid || {luma_tuser, luma_tlast, luma_tdata} == luma_held_beat)
          else fail($sformatf("luma beat changed before it was taken: was %033h, now %033h",
                              luma_held_beat, {luma_tuser, luma_tlast, luma_tdata}));
      end
      luma_held = luma_tvalid && !luma_tready && !in_reset;
      luma_held_beat = {luma_tuser, luma_tlast, luma_tdata};

      if (!rst_n) begin
        core_quiet_edges = 2;
      end else if (core_quiet_edges > 0) begin
        core_quiet_edges--;
      end

      #(drive_ns);

      // offer the next window beat
      if (window_stopped) begin
        win_tvalid = 1'b0;
      end else if (!win_tvalid || window_accepted) begin
        if (!(window_slot < playlist_length && window_slot < source_slots)) begin
          win_tvalid = 1'b0;
        end else if (window_gap_left > 0) begin
          window_gap_left--;
          win_tvalid = 1'b0;
        end else begin
          {win_tuser, win_tlast, win_tdata} = window_memory[window_next];
          win_tvalid = 1'b1;
        end
      end

      // offer the next seed, unless a test drives the port itself
      if (seed_stopped && !seed_manual) begin
        seed_tvalid = 1'b0;
      end else if (!seed_manual && (!seed_tvalid || seed_accepted)) begin
        if (!(seed_slot < playlist_length && seed_slot < source_slots) || seed_next == seed_pause_at) begin
          seed_tvalid = 1'b0;
        end else if (seed_gap_left > 0) begin
          seed_gap_left--;
          seed_tvalid = 1'b0;
        end else begin
          {seed_tuser, seed_tlast, seed_tdata} = seed_memory[seed_next];
          seed_tvalid = 1'b1;
        end
      end

      luma_tready = ready_next(0);
      vec_ready = ready_next(1);
    end
  end

  // ------------------------------------------------------------------
  // Register port

  bit          reg_pending = 1'b0;
  bit          reg_abandon = 1'b0;
  bit          reg_acknowledged = 1'b0;
  bit          reg_error = 1'b0;
  logic [31:0] reg_read_data = '0;
  int          reg_latency = 0;
  real         reg_ack_ns = 0.0;

  // flag any acknowledge that no access asked for
  initial begin : register_monitor
    wait (clocks_running);
    forever begin
      @(posedge reg_clk);
      assert (!(reg_ack && !reg_pending))
        else fail($sformatf("reg_ack with no access in flight (reg_err %b, reg_rdata %08h)", reg_err, reg_rdata));
      assert (!(reg_ack && !reg_rst_n)) else fail("reg_ack at an edge while reg_rst_n is asserted");
    end
  end

  // Each reset is released through a two-stage synchronizer, and the
  // registers behind it still see reset at the second edge of their clock.
  // No acknowledge, ready or valid may therefore rise at either of the first
  // two edges after the reset port rises, even with a request waiting.
  initial begin : register_release_monitor
    wait (clocks_running);
    forever begin
      @(posedge reg_rst_n);
      for (int count = 1; count <= 2 && reg_rst_n; count++) begin
        @(posedge reg_clk);
        #0.001;
        assert (!reg_rst_n || !reg_ack)
          else fail($sformatf("reg_ack after reg_clk edge %0d from the reg_rst_n release, with the register domain still in reset",
                              count));
      end
    end
  end

  initial begin : core_release_monitor
    wait (clocks_running);
    forever begin
      @(posedge rst_n);
      for (int count = 1; count <= 2 && rst_n; count++) begin
        @(posedge clk);
        #0.001;
        assert (!rst_n || !(win_tready || seed_tready || luma_tvalid || vec_valid))
          else fail($sformatf("win_tready %b, seed_tready %b, luma_tvalid %b, vec_valid %b after clk edge %0d from the rst_n release",
                              win_tready, seed_tready, luma_tvalid, vec_valid, count));
      end
    end
  end

  // Accesses are posted to one driver process, which presents each one at
  // the next drive point, or at once when the test times it itself.
  bit          command_write = 1'b0;
  logic [7:0]  command_address = '0;
  logic [31:0] command_data = '0;
  bit          command_at_once = 1'b0;
  int          commands_posted = 0;
  int          commands_served = 0;

  task automatic register_release();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_pending = 1'b0;
  endtask

  initial begin : register_driver
    wait (clocks_running);
    forever begin
      wait (commands_served != commands_posted);
      if (!command_at_once) begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
      end
      reg_req = 1'b1;
      reg_write = command_write;
      reg_addr = command_address;
      reg_wdata = command_data;
      reg_abandon = 1'b0;
      reg_pending = 1'b1;
      reg_acknowledged = 1'b0;
      reg_latency = 0;
      while (!reg_acknowledged && !reg_abandon) begin
        @(posedge reg_clk);
        reg_latency++;
        if (reg_ack && reg_pending) begin
          reg_acknowledged = 1'b1;
          reg_error = reg_err;
          reg_read_data = reg_rdata;
          reg_ack_ns = $realtime;
        end else if (reg_latency >= REGISTER_LIMIT && !reg_abandon) begin
          fail_now($sformatf("no reg_ack within %0d reg_clk cycles for a %s of address %02h",
                             REGISTER_LIMIT, pick(command_write, "write", "read"), command_address));
        end
      end
      if (!reg_abandon) begin
        #(REG_DRIVE_NS);
        register_release();
      end
      commands_served++;
    end
  end

  task automatic register_post(input bit write, input logic [7:0] address, input logic [31:0] data, input bit at_once);
    command_write = write;
    command_address = address;
    command_data = data;
    command_at_once = at_once;
    commands_posted++;
  endtask

  task automatic register_join();
    wait (commands_served == commands_posted);
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    register_post(write, address, data, 1'b0);
    register_join();
  endtask

  task automatic register_read_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    register_access(1'b0, address, '0);
    assert (!reg_error && reg_read_data == expected)
      else fail($sformatf("read of %s (%02h): expected %08h with reg_err 0, seen %08h with reg_err %b",
                          name, address, expected, reg_read_data, reg_error));
  endtask

  task automatic register_write_expect(input logic [7:0] address, input logic [31:0] data,
                                       input bit error_expected, input string name);
    register_access(1'b1, address, data);
    assert (reg_error == error_expected)
      else fail($sformatf("write of %08h to %s (%02h): expected reg_err %b, seen %b",
                          data, name, address, error_expected, reg_error));
  endtask

  // Poll a core register after a core reset: reg_err is allowed until the
  // release has been synchronized, and not after that.
  task automatic core_registers_ready();
    for (int attempt = 0; attempt < 16; attempt++) begin
      register_access(1'b0, ADDR_FIELD_SIZE, '0);
      if (!reg_error) begin
        assert (reg_read_data == FIELD_SIZE_RESET)
          else fail($sformatf("FIELD_SIZE after the core reset: expected %08h, seen %08h",
                              FIELD_SIZE_RESET, reg_read_data));
        return;
      end
    end
    fail_now("core registers still answer reg_err 16 accesses after the core reset ended");
  endtask

  // ------------------------------------------------------------------
  // Sequences shared by the tests

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic power_on_reset();
    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(2.5 * RESET_MINIMUM_NS);
    reg_rst_n = 1'b1;
    #1.3;
    rst_n = 1'b1;
    note("resets released");
    register_read_expect(ADDR_ID, ID_VALUE, "ID");
    core_registers_ready();
  endtask

  task automatic program_field(input int field);
    register_write_expect(ADDR_FIELD_SIZE, field_size_value[field], 1'b0, "FIELD_SIZE");
    register_write_expect(ADDR_INTRA_THRESHOLD, field_threshold[field], 1'b0, "INTRA_THRESHOLD");
    register_read_expect(ADDR_FIELD_SIZE, field_size_value[field], "FIELD_SIZE");
    register_read_expect(ADDR_INTRA_THRESHOLD, field_threshold[field], "INTRA_THRESHOLD");
  endtask

  // drop valid on both sources at the next drive point
  task automatic sources_stop();
    window_stopped = 1'b1;
    seed_stopped = 1'b1;
    @(posedge clk);
    #(2.0 * drive_ns);
  endtask

  // send the listed fields on both input streams and expect their results
  task automatic streams_play(input int fields [$], input int slots);
    string list;
    sources_stop();
    playlist_length = fields.size();
    list = "";
    foreach (fields[i]) begin
      playlist[i] = fields[i];
      list = {list, $sformatf(" %0d", fields[i])};
    end
    source_slots = slots;
    window_slot = 0;
    window_next = field_window_start[playlist[0]];
    window_gap_left = window_gap(window_next);
    seed_slot = 0;
    seed_next = field_seed_start[playlist[0]];
    seed_gap_left = seed_gap(seed_next);
    luma_slot = 0;
    luma_index = field_luma_start[playlist[0]];
    vector_slot = 0;
    vector_index = field_vector_start[playlist[0]];
    luma_held = 1'b0;
    note({"streams: field", pick(fields.size() > 1, "s", ""), list});
    window_stopped = 1'b0;
    seed_stopped = 1'b0;
  endtask

  task automatic streams_start(input int first, input int last);
    int fields [$];
    for (int f = first; f <= last; f++) begin
      fields.push_back(f);
    end
    streams_play(fields, fields.size());
  endtask

  // wait for every expected result, then check that nothing more comes
  task automatic streams_wait();
    longint progress_cycle;
    int     progress;
    progress_cycle = cycle;
    progress = luma_checked + vector_checked;
    while (luma_slot < playlist_length || vector_slot < playlist_length) begin
      core_cycles(64);
      if (luma_checked + vector_checked != progress) begin
        progress = luma_checked + vector_checked;
        progress_cycle = cycle;
      end
      if (cycle - progress_cycle > STALL_LIMIT) begin
        note($sformatf("stalled at luma beat %0d, vector word %0d, window beat %0d, seed %0d",
                       luma_index, vector_index, window_next, seed_next));
        note($sformatf("field slots: luma %0d, vector %0d, window %0d, seed %0d, of %0d",
                       luma_slot, vector_slot, window_slot, seed_slot, playlist_length));
        fail_now($sformatf("no result for %0d cycles: win_tready %b, seed_tready %b, luma_tvalid %b, vec_valid %b",
                           STALL_LIMIT, win_tready, seed_tready, luma_tvalid, vec_valid));
      end
    end
    note($sformatf("all results in: %0d vector words and %0d luma beats checked", vector_checked, luma_checked));
    core_cycles(300);
  endtask

  // wait for some more blocks of the current streams
  task automatic wait_blocks(input int count);
    int target;
    target = vector_checked + count;
    while (vector_checked < target && vector_slot < playlist_length) begin
      core_cycles(16);
    end
  endtask

  function automatic int played_blocks();
    int blocks;
    blocks = 0;
    for (int i = 0; i < playlist_length; i++) begin
      blocks += field_vector_start[playlist[i] + 1] - field_vector_start[playlist[i]];
    end
    return blocks;
  endfunction

  // drain the streams, then check STATUS and BLOCK_COUNT
  task automatic streams_finish();
    streams_wait();
    register_access(1'b0, ADDR_STATUS, '0);
    assert (!reg_error && reg_read_data[1] == 1'b0)
      else fail($sformatf("STATUS %08h (reg_err %b): order_error set after a clean run", reg_read_data, reg_error));
    assert (reg_read_data[0] == 1'b1)
      else fail($sformatf("STATUS %08h: idle is 0 once every block and window is done", reg_read_data));
    register_read_expect(ADDR_BLOCK_COUNT, 32'(played_blocks()), "BLOCK_COUNT");
  endtask

  // Assert rst_n now and hold it. The sources keep offering for two more
  // edges, then drop valid so that no stale beat meets the released core.
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #0.001;
    assert (!win_tready && !seed_tready && !luma_tvalid && !vec_valid)
      else fail($sformatf("outputs not low as rst_n asserts: win_tready %b, seed_tready %b, luma_tvalid %b, vec_valid %b",
                          win_tready, seed_tready, luma_tvalid, vec_valid));
    fork
      begin
        core_cycles(2);
        window_stopped = 1'b1;
        seed_stopped = 1'b1;
      end
    join_none
    #(length_ns - 0.001);
    rst_n = 1'b1;
  endtask

  // assert reg_rst_n now and hold it, dropping any access in flight
  task automatic register_reset(input real length_ns);
    reg_rst_n = 1'b0;
    #0.001;
    assert (!reg_ack) else fail("reg_ack still 1 as reg_rst_n asserts");
    reg_abandon = 1'b1;
    register_release();
    #(length_ns - 0.001);
    reg_rst_n = 1'b1;
  endtask

  // an access whose request is present at the first edge after a reset ends
  task automatic first_access_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    register_post(1'b0, address, '0, 1'b1);
    register_join();
    assert (reg_acknowledged && !reg_error && reg_read_data == expected)
      else fail($sformatf("%s read in the first reg_clk cycle after a reset: expected %08h, seen ack %b, reg_err %b, data %08h",
                          name, expected, reg_acknowledged, reg_error, reg_read_data));
  endtask

  // after a core reset: the first access, the cleared registers, then set up
  task automatic after_core_reset(input int field);
    first_access_expect(ADDR_ID, ID_VALUE, "ID");
    core_registers_ready();
    register_read_expect(ADDR_INTRA_THRESHOLD, INTRA_THRESHOLD_RESET, "INTRA_THRESHOLD after the core reset");
    register_read_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after the core reset");
    register_access(1'b0, ADDR_STATUS, '0);
    assert (!reg_error && reg_read_data[4:1] == 4'b0000)
      else fail($sformatf("STATUS after the core reset: expected bits 4:1 clear, seen %08h (reg_err %b)",
                          reg_read_data, reg_error));
    program_field(field);
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    program_field(0);
    streams_start(0, field_count - 1);
    streams_finish();
    if (vector_received < STEADY_FIRST_BLOCK + 1) begin
      fail($sformatf("only %0d blocks, too few to reach steady state", vector_received));
    end
    note($sformatf("steady state from block %0d: longest interval %0d cycles, ending at block %0d",
                   STEADY_FIRST_BLOCK, interval_longest, interval_block));
    $display("FIGURE block_cycles %0d", interval_longest);
    $display("FIGURE steady_start_ns %0d", int'(steady_start_ns));
    $display("FIGURE steady_end_ns %0d", int'(steady_end_ns));
  endtask

  task automatic test_backpressure();
    program_field(0);
    ready_mode[0] = READY_PATTERNS;
    ready_mode[1] = READY_PATTERNS;
    window_gap_percent = 10;
    window_gap_limit = 6;
    seed_gap_percent = 25;
    seed_gap_limit = 12;
    streams_start(0, field_count - 1);
    streams_finish();
    // A two-entry skid buffer is sure to hold two beats after a stall, so
    // every pattern that takes at most one beat before its third edge must
    // have met valid at all three. 110 and 111 need a third beat queued.
    for (int sink = 0; sink < 2; sink++) begin
      string counts;
      counts = "";
      for (int pattern = 0; pattern < 8; pattern++) begin
        counts = {counts, $sformatf(" %03b:%0d", pattern[2:0], pattern_seen[8 * sink + pattern])};
        assert (pattern_seen[8 * sink + pattern] > 0 || pattern >= 6)
          else fail($sformatf("%s ready pattern %03b never met valid at three edges",
                              pick(sink == 0, "luma", "vector"), pattern[2:0]));
      end
      note({pick(sink == 0, "luma_tready", "vec_ready"), " patterns under valid, oldest first:", counts});
    end
  endtask

  // count what the expected vectors of the loaded cases cover
  task automatic coverage_report(output int fractions, output int modes, output int parities);
    int fraction_seen [4];
    int mode_seen [4];
    int parity_seen [2];
    int clamped;
    fraction_seen = '{0, 0, 0, 0};
    mode_seen = '{0, 0, 0, 0};
    parity_seen = '{0, 0};
    clamped = 0;
    for (int i = 0; i < vector_total; i++) begin
      fraction_seen[vector_memory[i][13:12]]++;
      mode_seen[vector_memory[i][21:20]]++;
      if ($signed(vector_memory[i][11:0]) == VX_LIMIT || $signed(vector_memory[i][11:0]) == -VX_LIMIT
          || $signed(vector_memory[i][19:12]) == VY_LIMIT || $signed(vector_memory[i][19:12]) == -VY_LIMIT) begin
        clamped++;
      end
    end
    for (int f = 0; f < field_count; f++) begin
      parity_seen[field_parity[f]]++;
    end
    fractions = 0;
    modes = 0;
    for (int i = 0; i < 4; i++) begin
      fractions += int'(fraction_seen[i] > 0);
      modes += int'(mode_seen[i] > 0);
    end
    parities = int'(parity_seen[0] > 0) + int'(parity_seen[1] > 0);
    note($sformatf("blocks by vy fraction: %0d/%0d/%0d/%0d",
                   fraction_seen[0], fraction_seen[1], fraction_seen[2], fraction_seen[3]));
    note($sformatf("blocks by mode: %0d/%0d/%0d/%0d", mode_seen[0], mode_seen[1], mode_seen[2], mode_seen[3]));
    note($sformatf("fields by parity: %0d/%0d, final vectors at the clamp: %0d", parity_seen[0], parity_seen[1], clamped));
  endtask

  task automatic test_fractions();
    int fractions;
    int modes;
    int parities;
    program_field(0);
    streams_start(0, field_count - 1);
    streams_finish();
    coverage_report(fractions, modes, parities);
    assert (fractions == 4 && parities == 2)
      else fail($sformatf("the case lacks a vertical fraction or a parity (%0d fractions, %0d parities)", fractions, parities));
  endtask

  task automatic test_modes();
    int fractions;
    int modes;
    int parities;
    program_field(0);
    streams_start(0, field_count - 1);
    streams_finish();
    coverage_report(fractions, modes, parities);
    assert (modes == 4) else fail($sformatf("the case reaches only %0d of the four interpolation modes", modes));
  endtask

  // Window loads and seed rows start late, so that the refiner waits at a
  // buffer swap for a load that is still arriving.
  task automatic test_late_window();
    program_field(0);
    window_load_gap = 2400;
    window_gap_percent = 3;
    window_gap_limit = 40;
    seed_row_gap = 1200;
    streams_start(0, field_count - 1);
    streams_finish();
    note($sformatf("%0d block intervals over 500 cycles while the refiner waited", interval_waits));
    assert (interval_waits > 0) else fail("the refiner never waited for a late window load");
  endtask

  // Field 0 of the fractions case (W 1, H 2, parity 0) gives the data. Its
  // first window load is sent alone, with no seed, so the full buffer waits
  // for its blocks and idle must read 0. The seeds and the field's second
  // load then follow, and every result is checked against the case files.
  task automatic test_idle_window();
    int     order [$];
    int     first_beat;
    int     first_seed;
    int     seeds;
    int     blocks;
    int     marks;
    int     busy_reads;
    int     polls;
    longint limit;

    // check the framing of the case's load and seeds
    first_beat = field_window_start[0];
    first_seed = field_seed_start[0];
    seeds = field_seed_start[1] - first_seed;
    blocks = field_vector_start[1] - field_vector_start[0];
    marks = 0;
    for (int i = 0; i < LOAD_BEATS; i++) begin
      marks += int'(window_memory[first_beat + i][128]);
    end
    if (field_size_value[0] != 32'h0000_0201 || window_memory[first_beat][129] !== 1'b1
        || window_memory[first_beat][127:0] !== 128'h1 || window_memory[first_beat + LOAD_BEATS - 1][128] !== 1'b1
        || marks != 1) begin
      fail_now($sformatf("case %s field 0: not a W 1, H 2 field whose first load starts a parity 0 field and ends on beat %0d",
                         field_case[0], LOAD_BEATS - 1));
      return;
    end
    for (int i = 0; i < seeds; i++) begin
      if (seed_memory[first_seed + i][65:64] !== {i == 0, (i + 1) % (8 * field_windows[0]) == 0}) begin
        fail_now($sformatf("case %s field 0: seed %0d has seed_tuser/seed_tlast %b", field_case[0], i,
                           seed_memory[first_seed + i][65:64]));
        return;
      end
    end

    // set FIELD_SIZE 0x201 and the case's threshold
    program_field(0);
    register_read_expect(ADDR_STATUS, 32'h1, "STATUS before the first window load");

    // send the first load and hold every seed back
    note($sformatf("first window load of field 0 (%0d beats), no seed", LOAD_BEATS));
    seed_pause_at = first_seed;
    order = {0};
    streams_play(order, 1);

    // read STATUS while the load arrives
    wait (window_next >= first_beat + LOAD_BEATS / 2);
    register_access(1'b0, ADDR_STATUS, '0);
    if (window_next >= first_beat + LOAD_BEATS) begin
      fail_now("testbench: the window load ended before the STATUS read did");
      return;
    end
    assert (!reg_error && reg_read_data[0])
      else fail($sformatf("STATUS %08h (reg_err %b) while a window load arrives: idle is 0", reg_read_data, reg_error));
    note($sformatf("STATUS %08h at window beat %0d", reg_read_data, window_next - first_beat));

    // stop the window source behind the last beat
    wait (window_next == first_beat + LOAD_BEATS);
    window_stopped = 1'b1;

    // expect idle 0 once the load has waited 100 cycles
    core_cycles(100);
    if (window_taken != LOAD_BEATS || seed_taken != 0) begin
      fail_now($sformatf("testbench: %0d window beats and %0d seeds taken, not one load and no seed",
                         window_taken, seed_taken));
      return;
    end
    register_access(1'b0, ADDR_STATUS, '0);
    assert (!reg_error && !reg_read_data[0])
      else fail($sformatf("STATUS %08h (reg_err %b) 100 cycles after a whole window load with no seed: idle is 1 with the window held for its blocks",
                          reg_read_data, reg_error));
    note($sformatf("STATUS %08h 100 cycles after the last window beat", reg_read_data));

    // release the seeds and the second load
    note($sformatf("%0d seeds and the second window load of field 0 follow", seeds));
    seed_pause_at = -1;
    window_stopped = 1'b0;

    // read STATUS until every result is out
    busy_reads = 0;
    limit = cycle + 500 * blocks + STALL_LIMIT;
    while (luma_slot < playlist_length || vector_slot < playlist_length) begin
      register_access(1'b0, ADDR_STATUS, '0);
      if (vector_checked < blocks) begin
        assert (!reg_error && !reg_read_data[0])
          else fail($sformatf("STATUS %08h (reg_err %b) with %0d of %0d vector words out: idle is 1 while blocks run",
                              reg_read_data, reg_error, vector_checked, blocks));
        busy_reads += int'(vector_checked > 0);
      end
      if (cycle > limit) begin
        fail_now($sformatf("only %0d vector words and %0d luma beats out %0d cycles after the seeds were released",
                           vector_checked, luma_checked, 500 * blocks + STALL_LIMIT));
        return;
      end
      reg_cycles(8);
    end
    note($sformatf("%0d STATUS reads with idle 0 between the first and the last vector word", busy_reads));
    assert (busy_reads > 0) else fail("no STATUS read fell between the first and the last vector word");

    // poll for idle behind the last luma beat
    polls = 0;
    do begin
      register_access(1'b0, ADDR_STATUS, '0);
      polls++;
    end while ((reg_error || !reg_read_data[0]) && polls < 16);
    if (reg_error || !reg_read_data[0]) begin
      fail_now($sformatf("STATUS %08h (reg_err %b) after %0d reads once every result is out: idle still 0",
                         reg_read_data, reg_error, polls));
      return;
    end
    note($sformatf("STATUS %08h at read %0d after the last luma beat", reg_read_data, polls));

    // drain the outputs, then check STATUS and BLOCK_COUNT
    streams_wait();
    register_read_expect(ADDR_STATUS, 32'h1, "STATUS after the field");
    register_read_expect(ADDR_BLOCK_COUNT, 32'(blocks), "BLOCK_COUNT");
  endtask

  function automatic logic [31:0] signature_step(input logic [31:0] signature, input logic [127:0] word);
    logic [31:0] fold;
    fold = word[31:0] ^ word[63:32] ^ word[95:64] ^ word[127:96];
    return {signature[30:0], 1'b0} ^ (signature[31] ? MISR_POLYNOMIAL : 32'h0) ^ fold;
  endfunction

  // March C- reads D0, D1, D0, D1 and D0 over the whole macro
  function automatic logic [31:0] signature_model(input int width, input int depth);
    logic [127:0] mask;
    logic [31:0]  signature;
    mask = width == 128 ? '1 : (128'h1 << width) - 128'h1;
    signature = 32'hFFFF_FFFF;
    for (int element = 0; element < 5; element++) begin
      for (int address = 0; address < depth; address++) begin
        signature = signature_step(signature, (element % 2 == 0 ? BIST_BACKGROUND : ~BIST_BACKGROUND) & mask);
      end
    end
    return signature;
  endfunction

  task automatic test_bist();
    logic [31:0] signature_file [MACROS];
    logic [31:0] expected;
    logic [7:0]  address;
    longint      busy_cycle;
    longint      done_cycle;
    int          taken_before;

    if (count_lines("tests/cases/bist/signature.hex") != MACROS) begin
      fail_now("tests/cases/bist/signature.hex is missing or does not hold 13 words");
      return;
    end
    $readmemh("tests/cases/bist/signature.hex", signature_file);

    // reference signatures against March C- on fault-free macros
    for (int i = 0; i < MACROS; i++) begin
      expected = signature_model(i < 8 ? 128 : i < 10 ? 64 : i < 12 ? 32 : 64, i < 12 ? 256 : 128);
      assert (signature_file[i] == expected)
        else fail($sformatf("signature.hex macro %0d: %08h, where March C- on a fault-free macro gives %08h",
                            i, signature_file[i], expected));
    end

    // start, then see busy
    register_read_expect(ADDR_STATUS, 32'h1, "STATUS before the BIST");
    register_write_expect(ADDR_BIST_CONTROL, 32'h1, 1'b0, "BIST_CONTROL");
    note("BIST started");
    busy_cycle = 0;
    for (int attempt = 0; attempt < 8 && busy_cycle == 0; attempt++) begin
      register_access(1'b0, ADDR_STATUS, '0);
      if (!reg_error && reg_read_data[2]) begin
        busy_cycle = cycle;
      end
    end
    if (busy_cycle == 0) begin
      fail_now("STATUS.bist_busy never read 1 after the BIST start");
    end

    // offer both input streams while the BIST runs
    streams_start(0, 0);
    taken_before = window_taken + seed_taken;

    // second start, then every register while busy
    register_write_expect(ADDR_BIST_CONTROL, 32'h1, 1'b1, "BIST_CONTROL while busy");
    register_read_expect(ADDR_ID, ID_VALUE, "ID during the BIST");
    register_read_expect(ADDR_FIELD_SIZE, FIELD_SIZE_RESET, "FIELD_SIZE during the BIST");
    register_read_expect(ADDR_INTRA_THRESHOLD, INTRA_THRESHOLD_RESET, "INTRA_THRESHOLD during the BIST");
    register_read_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT during the BIST");
    for (int i = 0; i < 2 + MACROS; i++) begin
      address = i == 0 ? ADDR_STATUS : i == 1 ? ADDR_BIST_FAIL : ADDR_BIST_SIGNATURE + 8'(i - 2);
      register_access(1'b0, address, '0);
      assert (!reg_error) else fail($sformatf("read of address %02h during the BIST gave reg_err", address));
      assert (i != 0 || reg_read_data[4:2] == 3'b001)
        else fail($sformatf("STATUS during the BIST: expected bist_busy 1, done 0, fail 0, seen %08h", reg_read_data));
    end

    // The BIST lasts at least 2,560 cycles from its start, so no beat may
    // be taken in the 2,000 cycles after busy was first read.
    while (cycle < busy_cycle + 2000) begin
      core_cycles(1);
    end
    sources_stop();
    assert (window_taken + seed_taken == taken_before)
      else fail($sformatf("%0d stream beats taken while the BIST was busy", window_taken + seed_taken - taken_before));
    note("no window beat or seed taken while busy");

    // poll for done
    done_cycle = 0;
    while (done_cycle == 0) begin
      register_access(1'b0, ADDR_STATUS, '0);
      if (!reg_error && reg_read_data[3]) begin
        done_cycle = cycle;
      end else if (cycle > busy_cycle + 20000) begin
        fail_now($sformatf("BIST not done 20,000 cycles after it started, STATUS %08h", reg_read_data));
      end
    end
    note($sformatf("BIST done, about %0d cycles after busy was read", done_cycle - busy_cycle));
    register_access(1'b0, ADDR_STATUS, '0);
    assert (reg_read_data[4:2] == 3'b010)
      else fail($sformatf("STATUS after the BIST: expected bist_busy 0, done 1, fail 0, seen %08h", reg_read_data));
    register_read_expect(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL");
    for (int i = 0; i < MACROS; i++) begin
      register_access(1'b0, ADDR_BIST_SIGNATURE + 8'(i), '0);
      assert (!reg_error && reg_read_data == signature_file[i])
        else fail($sformatf("BIST_SIGNATURE%0d: expected %08h, seen %08h (reg_err %b)",
                            i, signature_file[i], reg_read_data, reg_error));
    end

    // the refiner works after the BIST
    program_field(0);
    streams_start(0, 0);
    streams_finish();
  endtask

  // Fields cycle through the list, so that each restart after a reset is a
  // new field, of another size where the cases allow.
  task automatic test_core_reset();
    int         field;
    logic [7:0] address;
    field = 1 % field_count;
    program_field(field);
    streams_start(field, field);
    wait_blocks(20);

    // minimum length, with a core register read in flight
    note("rst_n for 16 ns with a BLOCK_COUNT read in flight");
    register_post(1'b0, ADDR_BLOCK_COUNT, '0, 1'b0);
    wait (reg_req);
    @(posedge reg_clk);
    #0.5;
    fork
      core_reset(RESET_MINIMUM_NS);
    join_none
    register_join();
    assert (reg_acknowledged && reg_error)
      else fail($sformatf("read in flight as rst_n asserted: expected reg_ack with reg_err 1, seen ack %b, reg_err %b",
                          reg_acknowledged, reg_error));
    wait (rst_n);
    field = (field + 1) % field_count;
    after_core_reset(field);
    streams_start(field, field);
    wait_blocks(24);

    // long reset, with accesses during it
    note("rst_n for 200 ns with register accesses during it");
    fork
      core_reset(200.0);
    join_none
    reg_cycles(4);
    for (int i = 0; i < 3; i++) begin
      address = i == 0 ? ADDR_FIELD_SIZE : i == 1 ? ADDR_INTRA_THRESHOLD : ADDR_STATUS;
      register_access(i == 1, address, 32'h55);
      assert (reg_error)
        else fail($sformatf("%s of address %02h during the core reset: reg_err 0, data %08h",
                            pick(i == 1, "write", "read"), address, reg_read_data));
    end
    register_read_expect(ADDR_ID, ID_VALUE, "ID during the core reset");
    assert (!rst_n) else fail_now("testbench: the accesses outlasted the 200 ns reset");
    wait (rst_n);
    field = (field + 1) % field_count;
    after_core_reset(field);
    streams_start(field, field);
    wait_blocks(9);

    // odd length, late in a cycle
    note("rst_n for 23.417 ns");
    @(posedge clk);
    #(0.8 * period_ns);
    core_reset(23.417);
    field = (field + 1) % field_count;
    after_core_reset(field);
    streams_start(field, field);
    streams_finish();
  endtask

  // Each reset hits mid-field, and the core must run on with exact results.
  task automatic test_reg_reset();
    program_field(0);
    streams_start(0, field_count - 1);
    wait_blocks(8);

    // read in flight
    note("reg_rst_n for 16 ns during a BLOCK_COUNT read");
    register_post(1'b0, ADDR_BLOCK_COUNT, '0, 1'b0);
    wait (reg_req);
    @(posedge reg_clk);
    #1.1;
    register_reset(RESET_MINIMUM_NS);
    first_access_expect(ADDR_ID, ID_VALUE, "ID");
    register_read_expect(ADDR_INTRA_THRESHOLD, field_threshold[0], "INTRA_THRESHOLD after reg_rst_n");
    wait_blocks(12);

    // write in flight, of the value already held
    note("reg_rst_n for 16 ns during an INTRA_THRESHOLD write");
    register_post(1'b1, ADDR_INTRA_THRESHOLD, field_threshold[0], 1'b0);
    wait (reg_req);
    @(posedge reg_clk);
    #2.9;
    register_reset(RESET_MINIMUM_NS);
    first_access_expect(ADDR_FIELD_SIZE, field_size_value[0], "FIELD_SIZE");
    register_read_expect(ADDR_INTRA_THRESHOLD, field_threshold[0], "INTRA_THRESHOLD after reg_rst_n");
    wait_blocks(12);

    // idle port
    note("reg_rst_n for 16 ns with the port idle");
    #0.77;
    register_reset(RESET_MINIMUM_NS);
    first_access_expect(ADDR_INTRA_THRESHOLD, field_threshold[0], "INTRA_THRESHOLD");
    streams_finish();
  endtask

  // Bring every stream to a handshake at the coming edge, then assert
  // rst_n at the given fraction of the cycle. The next field of the list
  // follows, so that a window load is still arriving.
  task automatic reset_at_offset(input int field, input real offset);
    longint limit;
    bit     ready;
    int     fields [$];
    ready_mode[0] = READY_STALL;
    ready_mode[1] = READY_STALL;
    seed_pause_at = field_seed_start[field] + 8 * field_windows[field];
    if (seed_pause_at >= field_seed_start[field + 1]) begin
      seed_pause_at = field_seed_start[field + 1] - 1;
    end
    fields = {field, (field + 1) % field_count};
    streams_play(fields, 2);
    limit = cycle + 8000;
    ready = 1'b0;
    while (!ready) begin
      @(posedge clk);
      #(drive_ns + 0.001);
      ready = luma_tvalid && vec_valid && win_tvalid && win_tready && seed_tready && seed_next == seed_pause_at;
      if (cycle > limit) begin
        note($sformatf("luma_tvalid %b, vec_valid %b, win_tvalid %b, win_tready %b, seed_tready %b, seed %0d, paused at %0d",
                       luma_tvalid, vec_valid, win_tvalid, win_tready, seed_tready, seed_next, seed_pause_at));
        fail_now($sformatf("rst_n at %0.1f of a cycle: the streams were never all busy at once", offset));
      end
    end

    // offer a seed and take both outputs at the coming edge
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    luma_tready = 1'b1;
    vec_ready = 1'b1;
    {seed_tuser, seed_tlast, seed_tdata} = seed_memory[seed_next];
    seed_tvalid = 1'b1;
    seed_pause_at = -1;
    #(offset * period_ns - drive_ns - 0.002);
    assert (win_tvalid && win_tready && seed_tvalid && seed_tready && luma_tvalid && luma_tready && vec_valid && vec_ready)
      else fail_now("testbench: the four handshakes were not all pending before the reset");
    #0.001;
    note($sformatf("rst_n asserted at %0.1f of a cycle with a handshake pending on every stream", offset));
    core_reset(RESET_MINIMUM_NS);
    after_core_reset(field);
  endtask

  // assert reg_rst_n at the given fraction of the cycle in which reg_ack is 1
  task automatic register_reset_at_offset(input real offset);
    register_post(1'b0, ADDR_ID, '0, 1'b0);
    wait (reg_req);
    do begin
      @(posedge reg_clk);
      #0.001;
    end while (!reg_ack && reg_pending);
    #(offset * REG_PERIOD_NS - 0.001);
    note($sformatf("reg_rst_n asserted at %0.1f of the reg_ack cycle", offset));
    register_reset(RESET_MINIMUM_NS);
    register_join();
    first_access_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic test_reset_offsets();
    real offsets [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    program_field(0);
    for (int i = 0; i < 5; i++) begin
      reset_at_offset(i % field_count, offsets[i]);
    end
    for (int i = 0; i < 5; i++) begin
      register_reset_at_offset(offsets[i]);
    end
    program_field(0);
    streams_start(0, 0);
    streams_finish();
  endtask

  // random register reads until the flag drops or the port is reset
  bit random_registers = 1'b0;

  task automatic random_register_traffic();
    logic [7:0] addresses [5] = '{ADDR_ID, ADDR_STATUS, ADDR_BLOCK_COUNT, ADDR_FIELD_SIZE, ADDR_INTRA_THRESHOLD};
    while (random_registers) begin
      reg_cycles(1 + random_below(6));
      #(REG_DRIVE_NS);
      if (!random_registers) begin
        break;
      end
      register_post(1'b0, addresses[random_below(5)], '0, 1'b1);
      register_join();
    end
  endtask

  task automatic test_reset_both();
    int  field;
    int  latency;
    real reset_ns;
    program_field(0);
    field = 0;

    // both resets at the minimum length from random traffic
    for (int trial = 0; trial < 3; trial++) begin
      window_gap_percent = 20;
      window_gap_limit = 8;
      seed_gap_percent = 30;
      seed_gap_limit = 20;
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
      ready_percent[0] = 30 + random_below(60);
      ready_percent[1] = 30 + random_below(60);
      streams_start(field, field);
      random_registers = 1'b1;
      fork
        random_register_traffic();
      join_none
      core_cycles(1500 + random_below(3000));
      #(0.001 * random_below(int'(period_ns * 1000.0)));
      note($sformatf("both resets for 16 ns after random traffic, trial %0d", trial));
      random_registers = 1'b0;
      fork
        register_reset(RESET_MINIMUM_NS);
      join_none
      core_reset(RESET_MINIMUM_NS);
      register_join();
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;
      window_gap_percent = 0;
      seed_gap_percent = 0;
      field = (field + 1) % field_count;
      after_core_reset(field);
    end

    // time a core register read
    register_write_expect(ADDR_INTRA_THRESHOLD, 32'h1234, 1'b0, "INTRA_THRESHOLD");
    register_access(1'b0, ADDR_INTRA_THRESHOLD, '0);
    latency = reg_latency;
    note($sformatf("a core register read takes %0d reg_clk cycles", latency));

    // rst_n in each reg_clk cycle of that read, and in the one after it
    for (int k = 0; k <= latency; k++) begin
      register_write_expect(ADDR_INTRA_THRESHOLD, 32'h1234, 1'b0, "INTRA_THRESHOLD");
      register_post(1'b0, ADDR_INTRA_THRESHOLD, '0, 1'b0);
      wait (reg_req);
      @(posedge reg_clk);
      #(k * REG_PERIOD_NS + (k % 2 == 0 ? 0.25 : 0.75) * REG_PERIOD_NS);
      reset_ns = $realtime;
      core_reset(RESET_MINIMUM_NS);
      register_join();
      if (reg_ack_ns < reset_ns) begin
        assert (reg_acknowledged && !reg_error && reg_read_data == 32'h1234)
          else fail($sformatf("read completed before rst_n in cycle %0d: ack %b, reg_err %b, data %08h",
                              k, reg_acknowledged, reg_error, reg_read_data));
        note($sformatf("rst_n in cycle %0d: the read had completed", k));
      end else begin
        assert (reg_acknowledged && (reg_error || reg_read_data == 32'h1234))
          else fail($sformatf("rst_n in cycle %0d of a read: ack %b, reg_err %b, data %08h",
                              k, reg_acknowledged, reg_error, reg_read_data));
        assert (k > 0 || reg_error)
          else fail("rst_n 1 ns after the request edge, and the read completed without reg_err");
        note($sformatf("rst_n in cycle %0d of the read: reg_err %b after %0d cycles", k, reg_error, reg_latency));
      end
      after_core_reset(field);
    end

    streams_start(field, field);
    streams_finish();
  endtask

  function automatic bit register_known(input logic [7:0] address);
    return address == ADDR_ID || (address >= ADDR_FIELD_SIZE && address <= ADDR_BIST_FAIL)
        || (address >= ADDR_BIST_SIGNATURE && address < ADDR_BIST_SIGNATURE + MACROS);
  endfunction

  // reset value of every register that has one
  function automatic logic [31:0] register_reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_FIELD_SIZE: return FIELD_SIZE_RESET;
      ADDR_INTRA_THRESHOLD: return INTRA_THRESHOLD_RESET;
      ADDR_STATUS: return 32'h1;
      ADDR_BLOCK_COUNT: return 32'h0;
      ADDR_BIST_FAIL: return 32'h0;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // send one seed with seed_tlast set, which is wrong for any W
  task automatic misplaced_seed();
    seed_manual = 1'b1;
    @(posedge clk);
    #(drive_ns);
    {seed_tuser, seed_tlast, seed_tdata} = {1'b1, 1'b1, 64'h0};
    seed_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!seed_tready);
    #(drive_ns);
    seed_tvalid = 1'b0;
    seed_manual = 1'b0;
    reg_cycles(4);
  endtask

  task automatic test_registers();
    logic [31:0] written [4] = '{32'h0000_0101, 32'h0000_5A0A, 32'h0000_A5C3, 32'h0000_5A3C};
    logic [31:0] bad_sizes [5] = '{32'h0000_8700, 32'h0000_000F, 32'h0000_880F, 32'h0000_FF01, 32'h0000_0000};
    logic [7:0]  address;
    logic [31:0] expected;
    int          second;
    int          fields [$];

    // reset values, and writes refused by the read-only ones
    note("reset values and read-only registers");
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 256; i++) begin
        address = 8'(i);
        if (register_known(address) && address != ADDR_BIST_CONTROL) begin
          expected = register_reset_value(address);
          register_access(1'b0, address, '0);
          assert (!reg_error && reg_read_data == expected)
            else fail($sformatf("read of %02h after reset%s: expected %08h, seen %08h (reg_err %b)",
                                address, pick(pass == 1, " and a write to every read-only register", ""),
                                expected, reg_read_data, reg_error));
          if (pass == 0 && address != ADDR_FIELD_SIZE && address != ADDR_INTRA_THRESHOLD && address != ADDR_STATUS) begin
            register_access(1'b1, address, 32'h1234_5678);
            assert (reg_error) else fail($sformatf("write to read-only register %02h: reg_err 0", address));
          end
        end
      end
    end
    register_access(1'b0, ADDR_BIST_CONTROL, '0);
    note($sformatf("BIST_CONTROL read, which the interface leaves open: reg_err %b, data %08h", reg_error, reg_read_data));

    // read and write
    note("read-write registers");
    foreach (written[i]) begin
      address = i < 2 ? ADDR_FIELD_SIZE : ADDR_INTRA_THRESHOLD;
      register_write_expect(address, written[i], 1'b0, "a read-write register");
      register_read_expect(address, written[i], "a read-write register");
    end
    register_write_expect(ADDR_BIST_CONTROL, 32'h0000_0000, 1'b0, "BIST_CONTROL");
    register_read_expect(ADDR_STATUS, 32'h1, "STATUS after writing BIST_CONTROL bit 0 as 0");

    // FIELD_SIZE out of range
    note("FIELD_SIZE out of range");
    foreach (bad_sizes[i]) begin
      register_write_expect(ADDR_FIELD_SIZE, bad_sizes[i], 1'b1, "FIELD_SIZE out of range");
      register_read_expect(ADDR_FIELD_SIZE, 32'h0000_5A0A, "FIELD_SIZE after a refused write");
    end
    register_write_expect(ADDR_FIELD_SIZE, 32'h0000_870F, 1'b0, "FIELD_SIZE of W 15 and H 135");
    register_write_expect(ADDR_FIELD_SIZE, 32'h0000_5A0A, 1'b0, "FIELD_SIZE");

    // every unknown address
    note("unknown addresses");
    for (int i = 0; i < 256; i++) begin
      address = 8'(i);
      if (!register_known(address)) begin
        register_access(1'b0, address, '0);
        assert (reg_error && reg_read_data == 32'h0)
          else fail($sformatf("read of unknown address %02h: expected reg_err 1 and data 0, seen %b and %08h",
                              address, reg_error, reg_read_data));
        register_access(1'b1, address, 32'hFFFF_FFFF);
        assert (reg_error) else fail($sformatf("write to unknown address %02h: reg_err 0", address));
      end
    end
    register_read_expect(ADDR_FIELD_SIZE, 32'h0000_5A0A, "FIELD_SIZE after the unknown addresses");
    register_read_expect(ADDR_INTRA_THRESHOLD, 32'h0000_5A3C, "INTRA_THRESHOLD after the unknown addresses");

    // order_error, cleared by writing one, and by a core reset
    note("STATUS.order_error");
    program_field(0);
    for (int pass = 0; pass < 2; pass++) begin
      misplaced_seed();
      register_access(1'b0, ADDR_STATUS, '0);
      assert (!reg_error && reg_read_data[1])
        else fail($sformatf("STATUS %08h: order_error not set by a misplaced seed_tlast", reg_read_data));
    end
    register_write_expect(ADDR_STATUS, 32'h0000_001D, 1'b0, "STATUS");
    register_access(1'b0, ADDR_STATUS, '0);
    assert (reg_read_data[1]) else fail($sformatf("STATUS %08h: order_error cleared by writing 0 to it", reg_read_data));
    register_write_expect(ADDR_STATUS, 32'h0000_0002, 1'b0, "STATUS");
    register_access(1'b0, ADDR_STATUS, '0);
    assert (!reg_read_data[1]) else fail($sformatf("STATUS %08h: order_error not cleared by writing 1", reg_read_data));
    misplaced_seed();
    #0.31;
    core_reset(RESET_MINIMUM_NS);
    after_core_reset(0);

    // FIELD_SIZE of the next field, written while a field runs
    second = 0;
    for (int f = field_count - 1; f > 0; f--) begin
      if (field_size_value[f] != field_size_value[0]) begin
        second = f;
      end
    end
    if (second == 0) begin
      fail_now("no loaded field has another FIELD_SIZE, so its change at a field start goes untested");
      return;
    end
    note($sformatf("FIELD_SIZE %08h written during field 0, for field %0d", field_size_value[second], second));
    fields = {0, second};
    streams_play(fields, 1);
    wait_blocks(4);
    register_write_expect(ADDR_FIELD_SIZE, field_size_value[second], 1'b0, "FIELD_SIZE during a field");
    assert (vector_slot == 0) else fail_now("testbench: field 0 ended before the FIELD_SIZE write");

    // The threshold acts at each block's decision, so it changes only once
    // field 0 is out, and the next field is sent after it.
    wait (vector_slot == 1 && luma_slot == 1);
    register_write_expect(ADDR_INTRA_THRESHOLD, field_threshold[second], 1'b0, "INTRA_THRESHOLD between fields");
    source_slots = 2;
    streams_finish();
  endtask

  // Hold the first seed of each field until the descriptor of the field's
  // second window load has been taken. The field's first block then starts
  // with both buffers holding a descriptor, one with field_start 1 and the
  // other with 0, and only its own buffer's flag may count. A field of one
  // load is not held, because the next field's loads wait for its seeds.
  task automatic hold_field_seeds(input int order [$]);
    for (int slot = 0; slot < order.size(); slot++) begin
      int field;
      field = order[slot];
      if (field_windows[field] * field_rows[field] > 1) begin
        seed_pause_at = field_seed_start[field];
        wait (window_slot > slot || (window_slot == slot && window_next > field_window_start[field] + LOAD_BEATS));
        core_cycles(8);
        note($sformatf("field %0d: seeds follow the descriptor of its second window load", field));
        seed_pause_at = -1;
      end
      wait (seed_slot > slot);
    end
  endtask

  // Channels of other sizes, parities and thresholds follow one another.
  // FIELD_SIZE for a field is written while the one before it runs, and the
  // threshold only once that field's results are out, because it acts at
  // each block's decision.
  task automatic test_channels();
    int order [$];
    if (field_count == 9) begin
      order = {0, 4, 7, 8, 1, 6, 5, 3};
    end else begin
      for (int f = 0; f < field_count; f++) begin
        order.push_back(f);
      end
    end
    program_field(order[0]);
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_percent[0] = 70;
    ready_percent[1] = 60;
    window_gap_percent = 5;
    window_gap_limit = 4;
    seed_gap_percent = 10;
    seed_gap_limit = 8;
    fork
      hold_field_seeds(order);
    join_none
    streams_play(order, 1);
    for (int i = 1; i < order.size(); i++) begin
      wait (window_slot >= i && seed_slot >= i);
      register_write_expect(ADDR_FIELD_SIZE, field_size_value[order[i]], 1'b0, "FIELD_SIZE for the next field");
      if (field_threshold[order[i]] != field_threshold[order[i - 1]]) begin
        wait (vector_slot >= i && luma_slot >= i);
        register_write_expect(ADDR_INTRA_THRESHOLD, field_threshold[order[i]], 1'b0, "INTRA_THRESHOLD between fields");
      end
      note($sformatf("field %0d (%s, FIELD_SIZE %08h, threshold %0d, parity %0d) may follow",
                     order[i], field_case[order[i]], field_size_value[order[i]], field_threshold[order[i]],
                     field_parity[order[i]]));
      source_slots = i + 1;
    end
    streams_finish();
  endtask

  // ------------------------------------------------------------------
  // Watchdog

  // set for each test at about three times its longest run
  real watchdog_ns = 100.0e3;

  initial begin : watchdog
    wait (clocks_running);
    while ($realtime < watchdog_ns) begin
      #1000.0;
    end
    fail_now($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // ------------------------------------------------------------------
  // Main sequence

  initial begin : main
    int    seed;
    string cases [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h5bd1_e995;
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    drive_ns = period_ns / 20.0;
    note($sformatf("dieppe_tb: test %s, clk %0.3f ns, reg_clk %0.1f ns", test_name, period_ns, REG_PERIOD_NS));

    // watchdog of each test
    case (test_name)
      "late_window": watchdog_ns = 400.0e3;
      "workload", "backpressure", "channels": watchdog_ns = 200.0e3;
      default: watchdog_ns = 100.0e3;
    endcase

    // cases of each test
    case (test_name)
      "fractions": cases = {"fractions"};
      "modes": cases = {"modes"};
      "bist": cases = {"small"};
      "reg_reset": cases = {"fractions"};
      "core_reset", "reset_offsets", "reset_both", "registers": cases = {"small", "fractions"};
      "channels": cases = {"workload", "fractions", "modes", "small"};
      default: cases = {"workload"};
    endcase
    if (case_override != "") begin
      cases = {case_override};
    end
    foreach (cases[i]) begin
      load_case(cases[i]);
    end

    clocks_running = 1'b1;
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "fractions": test_fractions();
      "modes": test_modes();
      "late_window": test_late_window();
      "bist": test_bist();
      "core_reset": test_core_reset();
      "reg_reset": begin
        test_idle_window();
        note("rst_n for 16 ns between the idle check and the register port resets");
        core_reset(RESET_MINIMUM_NS);
        after_core_reset(0);
        test_reg_reset();
      end
      "reset_offsets": test_reset_offsets();
      "reset_both": test_reset_both();
      "registers": test_registers();
      "channels": test_channels();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
