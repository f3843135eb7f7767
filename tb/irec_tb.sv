// IREC testbench

module irec_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h004;
  localparam logic [11:0] ADDR_MODE = 12'h008;
  localparam logic [11:0] ADDR_CTRL = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4952_4543;

  localparam int STIM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 32768;
  localparam int VALUE_DEPTH = 4096;
  localparam int PICTURE_DEPTH = 16;
  localparam int MB_DEPTH = 1024;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int POLL_LIMIT = 2000;
  localparam int LINK_STOP_LIMIT = 5000;
  localparam int QUIET_CYCLES = 1000;

  localparam int VIRUS_MBS = 360;
  localparam int VIRUS_MB_BEATS = 192;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;

  localparam int FETCH_IDLE = 0;
  localparam int FETCH_RANDOM = 1;
  localparam int FETCH_TOGGLE = 2;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic coef_valid;
  wire coef_ready;
  logic [35:0] coef_data;
  logic [1:0] coef_slots;
  logic [2:0] coef_block;
  logic coef_block_end;
  logic coef_mb_start;
  logic [31:0] coef_header;
  wire smp_valid;
  logic smp_ready;
  wire [79:0] smp_data;
  wire [15:0] smp_tag;
  logic fetch_w_valid;
  logic [15:0] fetch_w_tag;
  logic [127:0] fetch_w_data;
  wire fetch_w_credit;
  wire fetch_e_valid;
  wire [15:0] fetch_e_tag;
  wire [127:0] fetch_e_data;
  logic fetch_e_credit;
  logic pclk;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic test_mode;
  logic scan_en;
  logic [24:0] scan_in;
  wire [24:0] scan_out;

  irec dut (.*);

  // Clocks
  real core_period = 7.518;

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  // Verdict
  longint cycle = 0;
  longint test_cycle = 0;
  string test_name = "power_virus";
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endtask

  // Vectors
  logic [79:0] stim [STIM_DEPTH];
  logic [36:0] expect_words [EXPECT_DEPTH];
  logic [79:0] sample_values [VALUE_DEPTH];
  logic [63:0] picture_words [PICTURE_DEPTH];
  int stim_count;
  int expect_count;
  int picture_count;
  int picture_beat [PICTURE_DEPTH + 1];
  int picture_sample [PICTURE_DEPTH + 1];
  int picture_width [PICTURE_DEPTH];
  logic [31:0] picture_mode [PICTURE_DEPTH];
  bit picture_free [PICTURE_DEPTH];
  bit picture_spare [PICTURE_DEPTH];
  bit procedural = 1'b0;

  task automatic load_case();
    string base = {"tests/cases/", test_name};

    // Clear arrays that are read past the end of a file
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_words[i] = '0;
    for (int i = 0; i < VALUE_DEPTH; i++) sample_values[i] = '0;
    for (int i = 0; i < PICTURE_DEPTH; i++) picture_words[i] = '0;

    if (!procedural) $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".exp.hex"}, expect_words);
    $readmemh({base, ".val.hex"}, sample_values);
    $readmemh({base, ".pic.hex"}, picture_words);

    // Count entries
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count][79:76] == 4'h1) stim_count++;
    if (procedural) stim_count = VIRUS_MBS * VIRUS_MB_BEATS;
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_words[expect_count][36] == 1'b1) expect_count++;
    picture_count = 0;
    while (picture_count < PICTURE_DEPTH && picture_words[picture_count][63:60] == 4'h1) begin
      picture_beat[picture_count] = int'(picture_words[picture_count][59:40]);
      picture_sample[picture_count] = int'(picture_words[picture_count][39:20]);
      picture_width[picture_count] = int'(picture_words[picture_count][11:0]);
      picture_mode[picture_count] = {30'd0, picture_words[picture_count][17:16]};
      picture_free[picture_count] = picture_words[picture_count][18];
      picture_spare[picture_count] = picture_words[picture_count][19];
      picture_count++;
    end
    if (stim_count == 0 || expect_count == 0 || picture_count == 0)
      fail($sformatf("no vectors for this test under %s", base));
    picture_beat[picture_count] = stim_count;
    picture_sample[picture_count] = expect_count;
    note($sformatf("%0d pictures, %0d beats, %0d samples", picture_count, stim_count, expect_count));
  endtask

  // Power virus beats
  function automatic logic [79:0] virus_beat(input int index);
    int number;
    int place;
    int beat;
    logic [11:0] even_level;
    logic [31:0] header;
    logic [5:0] position;

    number = index / VIRUS_MB_BEATS;
    place = index % VIRUS_MB_BEATS;
    beat = place % 32;
    position = 6'(2 * beat);

    // Swap the two levels on every beat so that every level bit toggles
    even_level = beat[0] ? 12'h800 : 12'h7FF;
    if (place == 0) begin
      header = '0;
      header[4:0] = number[0] ? 5'd31 : 5'd1;
      header[5] = number[0];
      header[6] = number[3];
      header[7] = 1'b1;
      header[8] = number[1];
      header[9] = number[2];
      header[10] = 1'b1;
      header[11] = number == 0;
      header[12] = number == VIRUS_MBS - 1;
    end else begin
      header = index[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
    end
    return {4'h1, header, place % 32 == 31, place == 0, 3'(place / 32), 2'd2, 1'b0,
            ~even_level, position | 6'd1, even_level, position};
  endfunction

  function automatic logic [79:0] beat_word(input int index);
    return procedural ? virus_beat(index) : stim[index];
  endfunction

  // Test controls
  int transform_points = 4;
  int rate_allowance = 0;
  bit allowance_given = 1'b0;
  longint watchdog_cycles = 200000;
  int gap_percent = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int fetch_mode = FETCH_IDLE;
  bit hold_access = 1'b0;
  bit noise_when_idle = 1'b1;
  int stim_limit = 0;
  int bist_guard = 0;
  int overlap_checks = 0;
  bit overlap_test = 1'b0;

  // Coefficient link state
  int stim_next = 0;
  int offer_index = -1;
  int beats_taken = 0;
  int highest_taken = -1;
  int mb_taken = 0;
  longint mb_time [MB_DEPTH];
  int link_stall_cycles = 0;
  int starts_taken = 0;
  longint start_cycle = 0;
  int ready_low_cycles = 0;
  int link_stop_limit = 0;

  // Sample link state
  int expect_next = 0;
  int samples_taken = 0;
  int sample_stall_cycles = 0;
  int sample_picture = 0;
  bit hold_armed = 1'b0;
  logic [79:0] held_data;
  logic [15:0] held_tag;
  int held_seen = 0;
  int own_seen = 0;
  bit samples_free = 1'b0;
  int free_samples = 0;
  longint last_sample_cycle = 0;
  bit trial_mode = 1'b0;
  int trial_beats = 0;
  int trial_length = 0;
  bit trial_wide = 1'b0;
  bit trial_narrow = 1'b0;
  string trial_text = "";

  // Reset and fetch state
  int release_edges = 1000;
  bit release_access = 1'b0;
  int fetch_edges = 0;
  logic [145:0] fetch_history [2];
  int fetch_beats = 0;

  task automatic drive_beat(input logic [79:0] word);
    coef_header <= word[75:44];
    coef_block_end <= word[43];
    coef_mb_start <= word[42];
    coef_block <= word[41:39];
    coef_slots <= word[38:37];
    coef_data <= word[35:0];
  endtask

  // Take and offer coefficient beats
  task automatic step_coefficients();
    logic [79:0] word;

    if (coef_valid && coef_ready === 1'b1) begin
      word = beat_word(offer_index);
      if (word[42]) begin
        if (mb_taken < MB_DEPTH) mb_time[mb_taken] = cycle;
        mb_taken++;
      end
      if (word[42] && word[55]) begin
        start_cycle = cycle;
        starts_taken++;
      end
      beats_taken++;
      highest_taken = offer_index;
      offer_index = -1;
    end
    if (coef_valid && coef_ready !== 1'b1 && rst_core_n) link_stall_cycles++;

    // Fail a link that stops accepting while the output flows
    if (coef_valid && coef_ready !== 1'b1 && rst_core_n && smp_ready && bist_guard == 0) begin
      ready_low_cycles++;
      if (link_stop_limit > 0 && ready_low_cycles >= link_stop_limit)
        fail($sformatf("coef_ready low for %0d cycles with beat %0d offered and smp_ready high", ready_low_cycles,
                       offer_index));
    end else begin
      ready_low_cycles = 0;
    end

    if (offer_index < 0) begin
      if (stim_next < stim_limit && (hold_access || gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        offer_index = stim_next;
        stim_next++;
        drive_beat(beat_word(offer_index));
        coef_valid <= 1'b1;
      end else begin
        coef_valid <= 1'b0;
        if (noise_when_idle) drive_beat(80'({$urandom, $urandom, $urandom}));
      end
    end
  endtask

  // Judge a legal tag
  function automatic string tag_problem(input logic [15:0] tag, input int columns);
    if (tag[13:12] == 2'd3) return "COMP 3";
    if (tag[13:12] != 2'd0 && tag[7]) return "HALF set on chroma";
    if (tag[13:12] != 2'd0 && tag[11:8] > 4'd7) return "chroma LINE above 7";
    if (int'(tag[6:0]) >= columns) return $sformatf("COLUMN %0d beyond %0d columns", tag[6:0], columns);
    return "";
  endfunction

  function automatic int picture_of_sample(input int index);
    int number = 0;
    while (number + 1 < picture_count && index >= picture_sample[number + 1]) number++;
    return number;
  endfunction

  // Check the lines on both sides of the flat horizontal edge
  //
  // Column 4 holds a flat 0 macroblock above a flat 64 one, both with inter
  // neighbors, so only HSMOOTH can change these lines. Own line 0 is seen once
  // per row, so its second sighting belongs to the lower macroblock.
  task automatic check_overlap_lines(input logic [79:0] data, input logic [15:0] tag);
    int value;
    bit chosen;

    if (tag[6:0] != 7'd4 || tag[13:12] != 2'd0) return;
    if (tag[15] && tag[11:8] == 4'd14 && !tag[7]) held_seen++;
    if (!tag[15] && tag[11:8] == 4'd0 && !tag[7]) own_seen++;
    chosen = 1'b0;
    value = 0;
    if (tag[15] && held_seen == 1 && (tag[11:8] == 4'd14 || tag[11:8] == 4'd15)) begin
      chosen = 1'b1;
      value = sample_picture == 0 ? 128 : (tag[11:8] == 4'd14 ? 136 : 144);
    end
    if (!tag[15] && own_seen == 2 && (tag[11:8] == 4'd0 || tag[11:8] == 4'd1)) begin
      chosen = 1'b1;
      value = sample_picture == 0 ? 192 : (tag[11:8] == 4'd0 ? 176 : 184);
    end
    if (!chosen) return;
    for (int k = 0; k < 8; k++) begin
      if (int'(data[10 * k +: 10]) != value)
        fail($sformatf("picture %0d line %0d%s sample %0d is %0d, the flat edge needs %0d",
                       sample_picture, tag[11:8], tag[15] ? " (held)" : "", k, data[10 * k +: 10], value));
    end
    overlap_checks++;
  endtask

  function automatic string samples_text(input logic [79:0] data);
    string text = "";

    for (int k = 0; k < 8; k++) text = {text, $sformatf(" %0d", data[10 * k +: 10])};
    return text.substr(1, text.len() - 1);
  endfunction

  // Match a beat against the picture at either width
  task automatic check_trial_beat();
    logic [36:0] wide_word;
    logic [36:0] narrow_word;
    logic [79:0] wide_data;
    logic [79:0] narrow_data;

    if (trial_beats >= trial_length)
      fail($sformatf("%s: unexpected sample beat %0d of the picture, tag %h", trial_text, trial_beats, smp_tag));
    wide_word = expect_words[picture_sample[0] + trial_beats];
    narrow_word = expect_words[picture_sample[1] + trial_beats];
    wide_data = sample_values[wide_word[11:0]];
    narrow_data = sample_values[narrow_word[11:0]];
    if (smp_tag !== wide_word[35:20] || smp_data !== wide_data) trial_wide = 1'b0;
    if (smp_tag !== narrow_word[35:20] || smp_data !== narrow_data) trial_narrow = 1'b0;
    if (!trial_wide && !trial_narrow)
      fail($sformatf("%s: beat %0d of the picture, tag %h (COLUMN %0d, LINE %0d, HELD %0d) samples %s, fits neither width %0d (tag %h, %s) nor width %0d (tag %h, %s)",
                     trial_text, trial_beats, smp_tag, smp_tag[6:0], smp_tag[11:8], smp_tag[15], samples_text(smp_data),
                     picture_width[0], wide_word[35:20], samples_text(wide_data), picture_width[1], narrow_word[35:20],
                     samples_text(narrow_data)));
    trial_beats++;
  endtask

  // Compare and watch sample beats
  task automatic step_samples();
    logic [36:0] word;
    logic [79:0] want_data;
    string problem;
    int number;

    // Judge no sample before the power-up reset has acted
    if (!core_reset_acted) return;

    if (hold_armed && rst_core_n && (smp_valid !== 1'b1 || smp_data !== held_data || smp_tag !== held_tag))
      fail($sformatf("sample beat changed while smp_ready was low: tag %h data %h became valid %b tag %h data %h",
                     held_tag, held_data, smp_valid, smp_tag, smp_data));
    if (smp_valid === 1'b1 && !samples_free) begin
      if ($isunknown({smp_tag, smp_data})) fail("X on smp_tag or smp_data while smp_valid is high");
      number = trial_mode ? 0 : picture_of_sample(expect_next);
      problem = tag_problem(smp_tag, picture_width[number] / 16);
      if (problem != "") fail($sformatf("illegal tag %h: %s", smp_tag, problem));
    end
    if (smp_valid === 1'b1 && !smp_ready) sample_stall_cycles++;
    if (smp_valid === 1'b1 && smp_ready) last_sample_cycle = cycle;

    if (smp_valid === 1'b1 && smp_ready && samples_free) begin
      free_samples++;
    end else if (smp_valid === 1'b1 && smp_ready && trial_mode) begin
      check_trial_beat();
    end else if (smp_valid === 1'b1 && smp_ready) begin
      if (expect_next >= expect_count)
        fail($sformatf("unexpected sample beat %0d: tag %h data %h", expect_next, smp_tag, smp_data));
      word = expect_words[expect_next];
      want_data = sample_values[word[11:0]];
      number = picture_of_sample(expect_next);
      if (number != sample_picture) begin
        sample_picture = number;
        held_seen = 0;
        own_seen = 0;
      end
      if (smp_tag !== word[35:20] || smp_data !== want_data)
        fail($sformatf("sample mismatch at beat %0d (picture %0d, beat %0d of it): expected tag %h samples %s, seen tag %h samples %s",
                       expect_next, number, expect_next - picture_sample[number], word[35:20], samples_text(want_data),
                       smp_tag, samples_text(smp_data)));
      if (overlap_test) check_overlap_lines(smp_data, smp_tag);
      expect_next++;
      samples_taken++;
      if (expect_next == picture_sample[number + 1])
        note($sformatf("picture %0d: all %0d sample beats match", number, picture_sample[number + 1] - picture_sample[number]));
    end
    hold_armed = rst_core_n && smp_valid === 1'b1 && smp_ready !== 1'b1;
    held_data = smp_data;
    held_tag = smp_tag;
  endtask

  // Drive smp_ready
  int ready_left = 0;
  bit ready_state = 1'b1;

  task automatic step_ready();
    case (ready_mode)
      READY_ALWAYS: smp_ready <= 1'b1;
      READY_LOW: smp_ready <= hold_access;
      READY_RANDOM: smp_ready <= hold_access || $urandom_range(99) < ready_percent;
      default: begin
        if (ready_left == 0) begin
          ready_state = !ready_state;
          ready_left = ready_state ? int'($urandom_range(300, 20)) : int'($urandom_range(900, 150));
        end
        ready_left--;
        smp_ready <= ready_state || hold_access;
      end
    endcase
  endtask

  // Check the fetch pipeline two cycles later
  task automatic step_fetch();
    logic [145:0] seen;

    seen = {fetch_e_valid, fetch_e_tag, fetch_e_data, fetch_w_credit};
    if (fetch_edges >= 2 && seen !== fetch_history[1])
      fail($sformatf("fetch bus out of step: valid/tag/credit %b/%h/%b, two cycles earlier %b/%h/%b (data %s)",
                     fetch_e_valid, fetch_e_tag, fetch_w_credit, fetch_history[1][145], fetch_history[1][144:129],
                     fetch_history[1][0], fetch_e_data === fetch_history[1][128:1] ? "same" : "differs"));
    if (fetch_edges >= 2 && fetch_e_valid) fetch_beats++;
    fetch_history[1] = fetch_history[0];
    fetch_history[0] = {fetch_w_valid, fetch_w_tag, fetch_w_data, fetch_e_credit};
    if (fetch_edges < 2) fetch_edges++;

    case (fetch_mode)
      FETCH_TOGGLE: begin
        fetch_w_valid <= !fetch_w_valid;
        fetch_w_tag <= ~fetch_w_tag;
        fetch_w_data <= ~fetch_w_data;
        fetch_e_credit <= !fetch_e_credit;
      end
      FETCH_RANDOM: begin
        fetch_w_valid <= hold_access || $urandom_range(2) == 0;
        fetch_w_tag <= 16'($urandom);
        fetch_w_data <= {$urandom, $urandom, $urandom, $urandom};
        fetch_e_credit <= hold_access || $urandom_range(3) == 0;
      end
      default: begin
        fetch_w_valid <= 1'b0;
        fetch_e_credit <= 1'b0;
      end
    endcase
  endtask

  // Watch the core reset
  bit core_reset_acted = 1'b0;

  task automatic step_reset();
    // Give the power-up reset two edges to act on registers that started low
    if (!rst_core_n) begin
      release_edges = 0;
      if (cycle > 2) core_reset_acted = 1'b1;
      if (cycle > 2 && (coef_ready !== 1'b0 || smp_valid !== 1'b0))
        fail($sformatf("coef_ready %b smp_valid %b during core reset", coef_ready, smp_valid));
      return;
    end
    if (release_edges < 2) begin
      if (coef_ready !== 1'b0 || smp_valid !== 1'b0)
        fail($sformatf("coef_ready %b smp_valid %b %0d cycles after core reset release", coef_ready, smp_valid, release_edges + 1));
      if (release_edges == 0) release_access = coef_valid && smp_ready && fetch_w_valid && fetch_e_credit;
    end else if ($isunknown({coef_ready, smp_valid})) begin
      fail("X on coef_ready or smp_valid after reset");
    end
    if (release_edges < 1000) release_edges++;
    if (bist_guard > 0) begin
      if (coef_ready !== 1'b0 || smp_valid !== 1'b0)
        fail($sformatf("coef_ready %b smp_valid %b while the memory BIST runs", coef_ready, smp_valid));
      bist_guard--;
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (!finished) begin
      step_reset();
      step_fetch();
      step_samples();
      step_coefficients();
      step_ready();
      if (cycle - test_cycle > watchdog_cycles)
        fail($sformatf("watchdog: %0d cycles, %0d of %0d beats taken, %0d of %0d samples", cycle, beats_taken,
                       stim_count, expect_next, expect_count));
    end
  end

  // Probe coef_ready against coef_valid within a cycle
  // Every other cycle, coef_valid is flipped between the edges and restored
  // before the next one, so the link's transfers stay as the bench drives them.
  longint ready_probes = 0;

  always @(posedge clk_core) begin
    logic steady;

    if (cycle[0] && rst_core_n && !finished) begin
      #(core_period * 0.3);
      steady = coef_ready;
      coef_valid = !coef_valid;
      #(core_period * 0.1);
      if (rst_core_n && coef_ready !== steady)
        fail($sformatf("coef_ready went from %b to %b as coef_valid changed within the cycle", steady, coef_ready));
      coef_valid = !coef_valid;
      ready_probes++;
    end
  end

  // Watch APB outputs
  always @(posedge pclk) begin
    if (presetn && psel && penable && $isunknown(pready)) fail("X on pready");
    if (presetn && psel && penable && pready === 1'b1 && $isunknown(pslverr)) fail("X on pslverr");
  end

  // APB master
  bit apb_start = 1'b0;
  bit apb_done = 1'b0;
  int apb_phase = 0;
  logic apb_write_flag;
  logic [11:0] apb_address;
  logic [31:0] apb_value;
  logic [31:0] apb_data;
  logic apb_refused;
  int apb_waits;

  always @(posedge pclk) begin
    case (apb_phase)
      0: begin
        if (apb_start) begin
          psel <= 1'b1;
          penable <= 1'b0;
          pwrite <= apb_write_flag;
          paddr <= apb_address;
          pwdata <= apb_value;
          apb_start = 1'b0;
          apb_phase = 1;
        end
      end
      1: begin
        penable <= 1'b1;
        apb_waits = 0;
        apb_phase = 2;
      end
      default: begin
        if (pready === 1'b1) begin
          apb_data = prdata;
          apb_refused = pslverr;
          psel <= 1'b0;
          penable <= 1'b0;
          pwrite <= 1'b0;
          pwdata <= $urandom;
          apb_phase = 0;
          apb_done = 1'b1;
        end else begin
          apb_waits++;
          if (apb_waits > APB_WAIT_LIMIT) fail($sformatf("APB transfer at %h never completes", apb_address));
        end
      end
    endcase
  end

  // Run one transfer through the master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic refused, output int waits);
    apb_write_flag = write;
    apb_address = address;
    apb_value = value;
    apb_done = 1'b0;
    apb_start = 1'b1;
    while (!apb_done) @(posedge pclk);
    #1.0;
    data = apb_data;
    refused = apb_refused;
    waits = apb_waits;
    if ($isunknown(refused)) fail($sformatf("X on pslverr at %h", address));
    if (!write && $isunknown(data)) fail($sformatf("X on prdata reading %h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic refused;
    int waits;

    apb_access(1'b1, address, value, data, refused, waits);
    if (refused !== 1'b0) fail($sformatf("APB write of %h to %h refused", value, address));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic refused;
    int waits;

    apb_access(1'b1, address, value, data, refused, waits);
    if (refused !== 1'b1) fail($sformatf("APB write of %h to %h was taken, pslverr should refuse it", value, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic refused;
    int waits;

    apb_access(1'b0, address, '0, data, refused, waits);
    if (refused !== 1'b0) fail($sformatf("APB read of %h refused", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;

    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, value, mask));
  endtask

  task automatic apb_unmapped(input logic [11:0] address);
    logic [31:0] data;
    logic refused;
    int waits;

    apb_access(1'b0, address, '0, data, refused, waits);
    if (refused !== 1'b1 || data !== 32'd0)
      fail($sformatf("read of unmapped %h gave %h with pslverr %b", address, data, refused));
    apb_write_refused(address, 32'hFFFF_FFFF);
  endtask

  // Ask for a BIST run, returning the answer
  task automatic bist_request(output logic refused, output int waits);
    logic [31:0] data;

    apb_access(1'b1, ADDR_CTRL, 32'h2, data, refused, waits);
  endtask

  // Faults that the SRAM model injects
  string fault_list = "";
  int fault_run = 1;
  logic [9:0] fault_bits = '0;
  int bist_runs = 0;

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    end
    return -1;
  endfunction

  // Map each listed instance to its BIST_RESULT bit
  task automatic parse_faults();
    string item;
    int first = 0;
    int at;
    int number;

    for (int i = 0; i <= fault_list.len(); i++) begin
      if (i == fault_list.len() || fault_list[i] == ",") begin
        item = fault_list.substr(first, i - 1);
        first = i + 1;
        if (item.len() == 0) continue;
        at = find(item, "pred_ram_");
        number = at >= 0 ? int'(item[at + 9]) - int'("0") : -1;
        if (at >= 0 && number >= 0 && number < 4) begin
          fault_bits[number] = 1'b1;
          continue;
        end
        at = find(item, "ovl_ram_");
        number = at >= 0 ? int'(item[at + 8]) - int'("0") : -1;
        if (at >= 0 && number >= 0 && number < 6) begin
          fault_bits[4 + number] = 1'b1;
          continue;
        end
        fail($sformatf("+sram_fault item '%s' names no SRAM instance", item));
      end
    end
    if (fault_bits != '0)
      note($sformatf("SRAM faults in BIST run %0d, BIST_RESULT %03h expected there", fault_run, fault_bits));
  endtask

  // Wait for a granted run to end and check its result
  task automatic check_bist_run(input string what);
    logic [9:0] want;

    bist_runs++;
    want = bist_runs == fault_run ? fault_bits : '0;
    wait_status(2, 1'b1, {"BIST_RUN in ", what});
    wait_status(3, 1'b1, {"BIST_DONE in ", what});
    apb_check(ADDR_STATUS, {27'd0, want != '0, 4'b1000}, 32'h1C, {"STATUS after ", what});
    apb_check(ADDR_BIST_RESULT, {22'd0, want}, 32'hFFFF_FFFF, {"BIST_RESULT after ", what});
    note($sformatf("BIST run %0d (%s) reports %03h", bist_runs, what, want));
  endtask

  // Picture configuration
  int copies = 0;

  task automatic configure(input int number);
    apb_write(ADDR_WIDTH, 32'(picture_width[number]));
    apb_write(ADDR_MODE, picture_mode[number]);
    apb_write(ADDR_CTRL, 32'h1);
    note($sformatf("picture %0d committed: width %0d, mode %0d", number, picture_width[number], picture_mode[number]));
  endtask

  task automatic wait_copy();
    logic [31:0] data;
    int polls = 0;

    apb_read(ADDR_CTRL, data);
    while (data[0]) begin
      polls++;
      if (polls > POLL_LIMIT) fail("COMMIT never clears");
      repeat (8) @(posedge pclk);
      apb_read(ADDR_CTRL, data);
    end
    if (data[1]) fail("CTRL.BIST_START reads 1");
    copies++;
    apb_check(ADDR_STATUS, {16'(copies), 16'd0}, 32'hFFFF_0000, "COPY_COUNT after a copy");
    note($sformatf("configuration copy %0d taken", copies));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] data;
    int polls = 0;

    apb_read(ADDR_STATUS, data);
    while (data[bit_index] !== value) begin
      polls++;
      if (polls > POLL_LIMIT) fail($sformatf("STATUS bit %0d never reads %b (%s)", bit_index, value, what));
      repeat (4) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
    end
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_samples(input int target);
    while (expect_next < target) @(posedge clk_core);
  endtask

  task automatic wait_taken(input int index);
    while (highest_taken < index) @(posedge clk_core);
  endtask

  // Drain and confirm nothing more leaves
  task automatic finish_pictures();
    int last_note = 0;

    while (expect_next < expect_count || stim_next < stim_count || offer_index >= 0) begin
      @(posedge clk_core);
      if (samples_taken - last_note >= 4000) begin
        last_note = samples_taken;
        note($sformatf("%0d macroblocks taken, %0d samples checked", mb_taken, samples_taken));
      end
    end
    wait_core(300);
    if (expect_next != expect_count) fail("extra sample beats after the last picture");
    wait_status(0, 1'b0, "BUSY after the last picture");
    note($sformatf("all pictures done: %0d beats taken, %0d samples checked, %0d fetch beats passed, %0d coef_ready probes",
                   beats_taken, samples_taken, fetch_beats, ready_probes));
  endtask

  // Mean interval between macroblock starts
  function automatic real mean_interval(input int first, input int last);
    return real'(mb_time[last] - mb_time[first]) / real'(last - first);
  endfunction

  function automatic int mb_of_beat(input int index);
    int count = 0;
    logic [79:0] word;

    for (int i = 0; i < index; i++) begin
      word = beat_word(i);
      if (word[42]) count++;
    end
    return count;
  endfunction

  function automatic int beats_per_mb(input int first, input int last);
    int most = 0;
    int count = 0;
    int mb = -1;
    logic [79:0] word;

    for (int i = 0; i < stim_count && mb <= last; i++) begin
      word = beat_word(i);
      if (word[42]) begin
        if (mb >= first && count > most) most = count;
        mb++;
        count = 0;
      end
      count++;
    end
    return most;
  endfunction

  task automatic check_rate(input int first, input int last, input logic hsmooth, output real mean);
    int beats;
    int bound;

    // Take the larger of the link, the transform and the horizontal-edge pass
    beats = beats_per_mb(first, last);
    bound = beats > 384 / transform_points ? beats : 384 / transform_points;
    if (hsmooth && bound < 97) bound = 97;
    bound = bound + 2;
    mean = mean_interval(first, last);
    note($sformatf("macroblocks %0d to %0d: %0d beats each, mean interval %0.2f cycles, bound %0d",
                   first, last, beats, mean, bound));
    if (mean > real'(bound)) fail($sformatf("mean macroblock interval %0.2f above %0d", mean, bound));
  endtask

  // Macroblock work from the beats
  int mb_work [MB_DEPTH];

  task automatic find_mb_work();
    int readout = 64 / transform_points;
    int mb = -1;
    int block = 0;
    int beats = 0;
    int first_slot = -1;
    int waiting;
    int ready;
    int previous = 0;
    int lost = 0;
    bit intra = 1'b0;
    bit acpred = 1'b0;
    logic [79:0] word;

    for (int i = 0; i < stim_count; i++) begin
      word = beat_word(i);
      if (word[42]) begin
        mb++;
        block = 0;
        beats = 0;
        first_slot = -1;
        lost = 0;
        intra = word[51];
        acpred = word[51] && word[53];
        if (mb < MB_DEPTH) mb_work[mb] = 0;
      end
      if (mb < 0 || mb >= MB_DEPTH) continue;
      if (first_slot < 0 && word[38:37] != 2'd0) first_slot = beats;
      beats++;
      if (!word[43]) continue;

      // Find when the block is ready
      // A block with no slot settles its DC differential at its last beat.
      waiting = !intra ? 0 : first_slot >= 0 ? first_slot : beats - 1;
      ready = beats > 4 + waiting ? beats : 4 + waiting;
      if (intra && block == 0 && ready < (acpred ? 18 : 12)) ready = acpred ? 18 : 12;

      // Add its readout and any cycle lost between the buffer halves
      mb_work[mb] += ready > readout ? ready : readout;
      if (ready >= readout && previous <= readout && lost < 3) begin
        mb_work[mb]++;
        lost++;
      end
      previous = ready;
      block++;
      beats = 0;
      first_slot = -1;
    end
  endtask

  // Check every window of macroblock starts against the sum of T
  task automatic check_windows(input int number, input int first, input int last, input logic hsmooth);
    int readout = 64 / transform_points;
    int smoothing = hsmooth ? 97 : 0;
    int allowance = allowance_given ? rate_allowance : 5 * readout + smoothing;
    longint total;
    longint interval;
    longint worst = 0;
    longint worst_interval = 0;
    longint worst_total = 0;
    int worst_first = -1;
    int worst_last = -1;

    find_mb_work();
    for (int m = first; m < last; m++) begin
      total = 0;
      for (int n = m + 1; n <= last; n++) begin
        total += mb_work[n - 1] > smoothing ? mb_work[n - 1] : smoothing;
        interval = mb_time[n] - mb_time[m];
        if (worst_first < 0 || interval - total > worst) begin
          worst = interval - total;
          worst_interval = interval;
          worst_total = total;
          worst_first = m;
          worst_last = n;
        end
      end
    end
    note($sformatf("windows of picture %0d: largest excess over the sum of T %0d cycles (macroblocks %0d to %0d), allowance %0d",
                   number, worst, worst_first, worst_last, allowance));
    if (worst > allowance)
      fail($sformatf("macroblocks %0d to %0d of picture %0d started %0d cycles apart, bound %0d (sum of T %0d, allowance %0d), %0d over",
                     worst_first, worst_last, number, worst_interval, worst_total + allowance, worst_total, allowance,
                     worst - allowance));
  endtask

  // Power virus
  task automatic run_power_virus();
    real mean;

    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    fetch_mode = FETCH_TOGGLE;
    noise_when_idle = 1'b0;
    stim_limit = stim_count;
    watchdog_cycles = 400000;
    configure(0);
    wait_copy();
    finish_pictures();
    check_rate(1, VIRUS_MBS - 1, 1'b0, mean);
    $display("FIGURE mb_cycles %0.2f", mean);
    check_windows(0, 1, VIRUS_MBS - 1, picture_mode[0][1]);
  endtask

  // Pictures in order, one commit each
  task automatic run_pictures(input int gap, input int ready);
    gap_percent = gap;
    ready_mode = ready == 100 ? READY_ALWAYS : READY_RANDOM;
    ready_percent = ready;
    stim_limit = stim_count;
    for (int number = 0; number < picture_count; number++) begin
      configure(number);
      wait_copy();
    end
    finish_pictures();
  endtask

  // Overlap with and without HSMOOTH
  task automatic run_overlap_mix();
    overlap_test = 1'b1;
    run_pictures(10, 90);
    if (overlap_checks != 16) fail($sformatf("%0d of 16 flat-edge beats checked", overlap_checks));
    note("flat edge lines 14, 15 | 0, 1 read 128, 128, 192, 192 without HSMOOTH and 136, 144, 176, 184 with it");
  endtask

  // Acceptance rate of DC-only pictures
  task automatic check_picture_rates(input int first_picture, input string figure);
    int first;
    int last;
    real mean;
    real worst = 0.0;

    for (int number = first_picture; number < picture_count; number++) begin
      first = mb_of_beat(picture_beat[number]);
      last = mb_of_beat(picture_beat[number + 1]) - 1;
      note($sformatf("rate of picture %0d: width %0d, mode %0d", number, picture_width[number], picture_mode[number]));
      check_rate(first + 4, last - 4, picture_mode[number][1], mean);
      check_windows(number, first + 4, last - 4, picture_mode[number][1]);
      if (mean > worst) worst = mean;
    end
    $display("FIGURE %s %0.2f", figure, worst);
  endtask

  task automatic run_dc_rate();
    run_pictures(0, 100);
    check_picture_rates(0, "dc_mb_cycles");
  endtask

  // Narrow pictures
  task automatic run_narrow();
    run_pictures(0, 100);
    check_picture_rates(picture_count - 2, "narrow_mb_cycles");
  endtask

  // Long stalls
  task automatic run_stalls();
    ready_mode = READY_STALLS;
    gap_percent = 30;
    stim_limit = stim_count;
    for (int number = 0; number < picture_count; number++) begin
      configure(number);
      wait_copy();

      // Switch to short random stalls once picture 1 starts
      if (number == 1) begin
        ready_mode = READY_RANDOM;
        ready_percent = 30;
      end
    end
    finish_pictures();
    note($sformatf("%0d cycles with smp_ready low on a valid beat, %0d cycles of coef_ready low on a valid beat",
                   sample_stall_cycles, link_stall_cycles));
    if (link_stall_cycles < 100) fail("the stalls never filled the buffers up to the coefficient link");
  endtask

  // Wait for a picture start to stall the link
  task automatic wait_start(input int number);
    int samples;

    wait_taken(picture_beat[number]);
    samples = expect_next;
    wait_core(400);
    if (highest_taken != picture_beat[number])
      fail($sformatf("beats behind the start of picture %0d were taken without COMMIT", number));
    if (expect_next != samples) fail($sformatf("samples left while picture %0d waited for COMMIT", number));
  endtask

  // Pulse the core reset between edges
  task automatic pulse_core_reset(input string what);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    note({"core reset ", what});
    wait_status(1, 1'b1, "CORE_RESET during the core reset");
    apb_check(ADDR_STATUS, 32'h0000_0002, 32'h0000_001F, "STATUS during the core reset");
    wait_core(10);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    wait_status(1, 1'b0, "CORE_RESET after release");
  endtask

  // Core reset in mid-picture and during configuration handshakes
  task automatic run_core_reset();
    logic [31:0] data;
    logic refused;
    int waits;
    int middle;

    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    stim_limit = stim_count;
    middle = (picture_beat[0] + picture_beat[1]) / 2;
    configure(0);
    wait_copy();
    wait_taken(middle);
    wait_samples(100);

    // Assert the reset between edges
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    note($sformatf("core reset after %0d beats and %0d samples of picture 0", beats_taken, samples_taken));
    expect_next = picture_sample[1];
    apb_write(ADDR_WIDTH, 32'(picture_width[1]));
    apb_write(ADDR_MODE, picture_mode[1]);
    wait_status(1, 1'b1, "CORE_RESET during the core reset");
    apb_check(ADDR_STATUS, 32'h0000_0002, 32'h0000_001F, "STATUS during the core reset");
    hold_access = 1'b1;
    wait_core(20);

    // Release with an access on every port
    @(posedge pclk);
    #2.0;
    fork
      apb_access(1'b0, ADDR_WIDTH, '0, data, refused, waits);
      begin
        @(posedge pclk);
        #2.0;
        rst_core_n = 1'b1;
      end
    join
    if (refused !== 1'b0 || data !== 32'(picture_width[1]))
      fail($sformatf("APB read at the core reset release gave %h, pslverr %b", data, refused));
    wait_core(4);
    hold_access = 1'b0;
    if (!release_access) fail("the bench did not offer an access on every port at the release");
    note("reset released with a beat, smp_ready, a fetch beat, a credit and an APB read in the first cycle");

    // Discard up to the next picture start, then wait for COMMIT
    wait_taken(picture_beat[1] - 1);
    wait_core(400);
    apb_check(ADDR_CTRL, 32'h0, 32'h1, "COMMIT after the core reset");
    if (highest_taken > picture_beat[1]) fail("picture 1 went on without COMMIT after the core reset");
    if (expect_next != picture_sample[1]) fail("samples left the core before picture 1 was committed");
    note("beats of picture 0 discarded, picture 1 waits for COMMIT");
    apb_check(ADDR_WIDTH, 32'(picture_width[1]), 32'hFFFF_FFFF, "WIDTH written during the core reset");
    apb_check(ADDR_MODE, picture_mode[1], 32'hFFFF_FFFF, "MODE written during the core reset");
    apb_write(ADDR_CTRL, 32'h1);
    wait_copy();
    wait_samples(picture_sample[2]);

    // Reset the core while its copy request waits for COMMIT
    wait_start(2);
    apb_check(ADDR_STATUS, 32'h1, 32'h1, "BUSY while a picture start waits");
    pulse_core_reset("while the copy request of picture 2 waits for COMMIT");
    apb_check(ADDR_CTRL, 32'h0, 32'h1, "COMMIT after a core reset without an acknowledge");
    apb_check(ADDR_STATUS, {16'(copies), 16'd0}, 32'hFFFF_0000, "COPY_COUNT after a core reset without an acknowledge");
    expect_next = picture_sample[3];
    wait_start(3);
    note("picture 2 dropped, picture 3 waits for COMMIT");

    // Reset the core as the register file acknowledges
    // The acknowledge rises with the end of the COMMIT write, and the core
    // needs two edges of its own to see it, so the copy is never taken.
    apb_write(ADDR_WIDTH, 32'(picture_width[3]));
    apb_write(ADDR_MODE, picture_mode[3]);
    fork
      apb_write(ADDR_CTRL, 32'h1);
      begin
        @(posedge pclk iff (psel && penable && pready === 1'b1));
        #1.0;
        rst_core_n = 1'b0;
      end
    join
    note("core reset as the copy of picture 3 is acknowledged");
    apb_access(1'b1, ADDR_WIDTH, 32'(picture_width[4]), data, refused, waits);
    if (refused !== 1'b0 || waits == 0)
      fail($sformatf("WIDTH write during the acknowledge: pslverr %b after %0d wait states, it should be held",
                     refused, waits));
    note($sformatf("WIDTH write held for %0d wait states until the handshake ended", waits));
    wait_core(20);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    wait_status(1, 1'b0, "CORE_RESET after release");

    // The copy counts as taken, and the held write applies to the next picture
    copies++;
    apb_check(ADDR_CTRL, 32'h0, 32'h1, "COMMIT after a core reset during the acknowledge");
    apb_check(ADDR_STATUS, {16'(copies), 16'd0}, 32'hFFFF_0000, "COPY_COUNT after a core reset during the acknowledge");
    apb_check(ADDR_WIDTH, 32'(picture_width[4]), 32'hFFFF_FFFF, "WIDTH held through the acknowledge");
    expect_next = picture_sample[4];
    wait_start(4);
    note("picture 3 dropped, picture 4 waits for COMMIT");
    apb_write(ADDR_MODE, picture_mode[4]);
    apb_write(ADDR_CTRL, 32'h1);
    wait_copy();
    finish_pictures();
  endtask

  // APB reset in mid-picture
  task automatic run_apb_reset();
    logic [31:0] data;
    logic refused;
    int waits;

    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    stim_limit = stim_count;
    configure(0);
    wait_copy();
    wait_taken((picture_beat[0] + picture_beat[1]) / 2);
    wait_samples(100);

    // Assert the reset between pclk edges
    @(posedge pclk);
    #4.0;
    presetn = 1'b0;
    note($sformatf("APB reset after %0d beats and %0d samples of picture 0", beats_taken, samples_taken));
    repeat (6) @(posedge pclk);

    // Release with a read set up in the first cycle
    #2.0;
    fork
      apb_access(1'b0, ADDR_ID, '0, data, refused, waits);
      begin
        @(posedge pclk);
        #5.0;
        presetn = 1'b1;
      end
    join
    if (refused !== 1'b0 || data !== ID_VALUE || waits < 1)
      fail($sformatf("read of ID at the APB reset release gave %h, pslverr %b after %0d wait states", data, refused, waits));
    note($sformatf("read at the APB reset release completed after %0d wait states", waits));
    copies = 0;
    apb_check(ADDR_WIDTH, 32'h780, 32'hFFFF_FFFF, "WIDTH after the APB reset");
    apb_check(ADDR_MODE, 32'h1, 32'hFFFF_FFFF, "MODE after the APB reset");
    apb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the APB reset");
    apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_0000, "COPY_COUNT after the APB reset");
    apb_check(ADDR_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after the APB reset");

    // Picture 0 completes on its own copy, picture 1 waits
    wait_samples(picture_sample[1]);
    note("picture 0 completed across the APB reset");
    wait_core(400);
    if (highest_taken > picture_beat[1]) fail("picture 1 started without COMMIT after the APB reset");
    apb_write(ADDR_WIDTH, 32'(picture_width[1]));
    wait_core(100);
    apb_write(ADDR_MODE, picture_mode[1]);
    wait_core(100);
    if (highest_taken > picture_beat[1] || expect_next != picture_sample[1])
      fail("picture 1 started before COMMIT was set");
    apb_write(ADDR_CTRL, 32'h1);
    wait_copy();
    finish_pictures();
  endtask

  // Configuration registers and picture programs
  task automatic run_config();
    gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    watchdog_cycles = 150000;

    // Reset values and access rules
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_check(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    apb_check(ADDR_WIDTH, 32'h780, 32'hFFFF_FFFF, "WIDTH reset value");
    apb_check(ADDR_MODE, 32'h1, 32'hFFFF_FFFF, "MODE reset value");
    apb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    apb_check(ADDR_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT reset value");
    apb_write_refused(ADDR_ID, 32'h0);
    apb_write_refused(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write_refused(ADDR_BIST_RESULT, 32'hFFFF_FFFF);
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    apb_unmapped(12'h018);
    apb_unmapped(12'h100);
    apb_unmapped(12'hFFC);
    note("register reset values, read-only and unmapped addresses checked");

    // Refuse illegal widths
    apb_write_refused(ADDR_WIDTH, 32'd0);
    apb_write_refused(ADDR_WIDTH, 32'd8);
    apb_write_refused(ADDR_WIDTH, 32'd24);
    apb_write_refused(ADDR_WIDTH, 32'd2040);
    apb_write_refused(ADDR_WIDTH, 32'd2064);
    apb_write_refused(ADDR_WIDTH, 32'd4095);
    apb_check(ADDR_WIDTH, 32'h780, 32'hFFFF_FFFF, "WIDTH after refused writes");
    apb_write(ADDR_WIDTH, 32'd2048);
    apb_check(ADDR_WIDTH, 32'd2048, 32'hFFFF_FFFF, "WIDTH of 2,048");
    apb_write(ADDR_WIDTH, 32'd16);
    apb_check(ADDR_WIDTH, 32'd16, 32'hFFFF_FFFF, "WIDTH of 16");
    apb_write(ADDR_MODE, 32'hFFFF_FFFE);
    apb_check(ADDR_MODE, 32'h2, 32'hFFFF_FFFF, "MODE with unused bits written");
    note("illegal widths refused, legal ones taken");

    // COMMIT sets, and a write of 0 leaves it
    configure(0);
    apb_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after COMMIT");
    apb_write(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a write of 0");
    stim_limit = stim_count;
    wait_copy();

    // Alternate programs, one commit each
    configure(1);
    wait_copy();

    // Write the next program while picture 1 flushes
    wait_taken(picture_beat[2] - 1);
    wait_samples(picture_sample[2] - 8 * picture_width[1] / 16 + 4);
    ready_mode = READY_LOW;
    wait_core(20);
    apb_check(ADDR_STATUS, 32'h1, 32'h1, "BUSY during the flush");
    configure(2);
    if (expect_next >= picture_sample[2]) fail("the flush of picture 1 ended before the new program was written");
    note($sformatf("picture 2 program written with %0d flush beats of picture 1 still to leave",
                   picture_sample[2] - expect_next));
    wait_core(100);
    ready_mode = READY_RANDOM;
    wait_copy();

    for (int number = 3; number < picture_count; number++) begin
      configure(number);
      wait_copy();
    end
    finish_pictures();
    apb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL at the end");
  endtask

  // Memory BIST
  task automatic run_bist();
    logic refused;
    int waits;
    longint granted_at;

    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    watchdog_cycles = 100000;

    // Refuse while a picture is in progress
    configure(0);
    stim_limit = (picture_beat[0] + picture_beat[1]) / 2;
    wait_copy();
    wait_taken(stim_limit - 1);
    bist_request(refused, waits);
    if (refused !== 1'b1) fail("BIST start granted while a picture is in progress");
    note($sformatf("BIST start refused in mid-picture after %0d wait states", waits));

    // Refuse while held lines wait for the flush
    stim_limit = picture_beat[1];
    wait_samples(picture_sample[1] - 8 * picture_width[0] / 16);
    wait_core(300);
    if (expect_next != picture_sample[1] - 8 * picture_width[0] / 16) fail("held lines of picture 0 left before the flush");
    apb_check(ADDR_STATUS, 32'h1, 32'h1, "BUSY with held lines");
    bist_request(refused, waits);
    if (refused !== 1'b1) fail("BIST start granted while held lines wait for the flush");
    note("BIST start refused while held lines wait");

    // Let the next picture flush the held lines
    configure(1);
    stim_limit = picture_beat[2];
    wait_copy();
    wait_samples(picture_sample[2]);
    wait_status(0, 1'b0, "BUSY after picture 1");

    // Refuse during a core reset without a wait state
    @(posedge clk_core);
    #(core_period * 0.6);
    rst_core_n = 1'b0;
    wait_status(1, 1'b1, "CORE_RESET");
    bist_request(refused, waits);
    if (refused !== 1'b1 || waits != 0)
      fail($sformatf("BIST start during a core reset: pslverr %b after %0d wait states", refused, waits));
    apb_check(ADDR_STATUS, 32'h2, 32'h1F, "STATUS during a core reset");
    wait_core(10);
    #(core_period * 0.2);
    rst_core_n = 1'b1;
    wait_status(1, 1'b0, "CORE_RESET after release");
    note("BIST start refused at once during a core reset");

    // Refuse a request that a core reset meets while it waits
    // The reset falls just after the edge that raises the request, so the
    // transfer was decoded with CORE_RESET at 0 and the core never answers.
    fork
      bist_request(refused, waits);
      begin
        @(posedge pclk iff (psel && !penable));
        #2.0;
        rst_core_n = 1'b0;
      end
    join
    if (refused !== 1'b1 || waits == 0)
      fail($sformatf("BIST start met by a core reset: pslverr %b after %0d wait states", refused, waits));
    wait_core(10);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    wait_status(1, 1'b0, "CORE_RESET after release");
    apb_check(ADDR_STATUS, 32'h0, 32'h1C, "STATUS after a refused BIST start");
    note($sformatf("BIST start refused after %0d wait states by a core reset", waits));

    // Run the BIST with a picture start offered meanwhile
    configure(2);
    wait_core(50);
    bist_request(refused, waits);
    if (refused !== 1'b0) fail("BIST start refused while the core is idle");
    granted_at = cycle;
    bist_guard = 2400;
    stim_limit = picture_beat[3];
    note($sformatf("BIST granted after %0d wait states", waits));
    check_bist_run("the run with a picture start offered");
    if (highest_taken >= picture_beat[2] && bist_guard > 0) fail("a beat was taken while the BIST ran");
    note($sformatf("BIST done within %0d cycles of the grant", cycle - granted_at));
    wait_copy();
    wait_samples(picture_sample[3]);
    wait_status(0, 1'b0, "BUSY after picture 2");

    // Run twice more on an idle core
    // The fail flags are sticky, so each run must start by clearing them.
    for (int run = 0; run < 2; run++) begin
      bist_request(refused, waits);
      if (refused !== 1'b0) fail("BIST start refused while the core is idle");
      bist_guard = 2400;
      check_bist_run("a run on an idle core");
    end
    if (fault_bits != '0 && bist_runs <= fault_run)
      fail($sformatf("no clean BIST run followed the fault run %0d", fault_run));

    // Race a BIST start against a picture start
    for (int number = 3; number < picture_count; number++) begin
      configure(number);
      wait_core(20);
      fork
        bist_request(refused, waits);
        begin
          repeat (12 * (number - 3)) @(posedge clk_core);
          stim_limit = picture_beat[number + 1];
        end
      join
      if (refused === 1'b0) begin
        if (highest_taken >= picture_beat[number]) fail("BIST granted although the picture start was taken");
        bist_guard = 2400;
        note($sformatf("race %0d: BIST granted ahead of the picture start", number - 2));
        check_bist_run("the raced run");
      end else begin
        note($sformatf("race %0d: BIST refused, picture kept", number - 2));
      end
      wait_copy();
      wait_samples(picture_sample[number + 1]);
    end
    finish_pictures();
  endtask

  // APB reset between the copy request and the copy
  // The picture is committed at width 64, presetn falls a given number of
  // cycles after its start beat is taken, and width 32 is committed after the
  // release. The picture must run at one of the two widths, never at the
  // reset width.
  task automatic apb_copy_trial(input int delay, input int length);
    int first;

    wait_status(0, 1'b0, "BUSY before a trial");
    apb_write(ADDR_WIDTH, 32'(picture_width[0]));
    apb_write(ADDR_MODE, picture_mode[0]);
    apb_write(ADDR_CTRL, 32'h1);
    trial_beats = 0;
    trial_wide = 1'b1;
    trial_narrow = 1'b1;
    first = starts_taken;
    stim_next = picture_beat[0];
    stim_limit = picture_beat[1];

    // Count cycles on the falling edge, after the bench has seen the take
    while (starts_taken == first) @(negedge clk_core);
    while (cycle < start_cycle + delay) @(negedge clk_core);
    presetn = 1'b0;
    trial_text = $sformatf("presetn %0d cycles after the picture start for %0d pclk cycles", delay, length);
    repeat (length) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    copies = 0;

    // Program the other width once the register file is out of reset
    repeat (3) @(posedge pclk);
    apb_write(ADDR_WIDTH, 32'(picture_width[1]));
    apb_write(ADDR_MODE, picture_mode[1]);
    apb_write(ADDR_CTRL, 32'h1);
    while (trial_beats < trial_length) @(posedge clk_core);
    note($sformatf("%s: all %0d beats match width %0d", trial_text, trial_length,
                   trial_wide ? picture_width[0] : picture_width[1]));
  endtask

  task automatic run_apb_copy_reset();
    int wide = 0;
    int narrow = 0;

    ready_mode = READY_ALWAYS;
    trial_mode = 1'b1;
    trial_length = picture_sample[1] - picture_sample[0];
    if (picture_sample[2] - picture_sample[1] != trial_length)
      fail("the expectations at the two widths differ in length");
    // Step one cycle at a time, which also moves presetn against pclk
    // The sweep goes past 24 cycles, or below 8, until presetn has fallen
    // both before and after the copy.
    for (int delay = 8; delay <= 24 || (delay <= 48 && wide == 0); delay++) begin
      apb_copy_trial(delay, 1 + delay % 3);
      if (trial_wide) wide++;
      else narrow++;
    end
    for (int delay = 7; delay >= 0 && narrow == 0; delay--) begin
      apb_copy_trial(delay, 1 + delay % 3);
      if (trial_wide) wide++;
      else narrow++;
    end
    wait_core(300);
    wait_status(0, 1'b0, "BUSY after the last trial");
    note($sformatf("%0d pictures at width %0d, %0d at width %0d", wide, picture_width[0], narrow, picture_width[1]));
    if (wide == 0 || narrow == 0) fail("the presetn sweep did not straddle the configuration copy");
  endtask

  // Wait until no sample has left for a while
  task automatic wait_quiet();
    longint since = cycle;

    do @(posedge clk_core); while (cycle - (last_sample_cycle > since ? last_sample_cycle : since) < QUIET_CYCLES);
  endtask

  task automatic wait_commit_taken();
    logic [31:0] data;
    int polls = 0;

    apb_read(ADDR_CTRL, data);
    while (data[0]) begin
      polls++;
      if (polls > POLL_LIMIT) fail("COMMIT never clears");
      repeat (8) @(posedge pclk);
      apb_read(ADDR_CTRL, data);
    end
  endtask

  // Offer a stream, setting COMMIT for every picture start that waits for it
  // A picture start that has waited 64 cycles gets COMMIT, and the link must
  // move again before the next is set, so that no COMMIT is left over.
  task automatic feed_stream(input int number);
    logic [79:0] word;
    logic [31:0] data;
    int commits = 0;

    stim_limit = picture_beat[number + 1];
    while (highest_taken < stim_limit - 1) begin
      @(posedge clk_core);
      word = highest_taken >= 0 ? beat_word(highest_taken) : '0;
      if (ready_low_cycles >= 64 && word[42] && word[55]) begin
        apb_read(ADDR_CTRL, data);
        if (!data[0]) begin
          apb_write(ADDR_CTRL, 32'h1);
          commits++;
          while (ready_low_cycles != 0) @(posedge clk_core);
        end
      end
    end
    note($sformatf("stream of picture %0d taken: %0d beats, %0d commits, %0d free samples so far",
                   number, picture_beat[number + 1] - picture_beat[number], commits, free_samples));
  endtask

  // Judge a picture that follows a broken stream
  // Its start ends whatever the stream left open, so its samples are judged
  // only once that flush has left and the start waits for COMMIT.
  task automatic recover_picture(input int number);
    link_stop_limit = 0;
    stim_limit = picture_beat[number + 1];
    wait_taken(picture_beat[number]);
    wait_quiet();
    if (highest_taken != picture_beat[number])
      fail($sformatf("beats behind the start of picture %0d were taken without COMMIT", number));
    samples_free = 1'b0;
    expect_next = picture_sample[number];
    configure(number);
    wait_commit_taken();
    link_stop_limit = LINK_STOP_LIMIT;
    wait_samples(picture_sample[number + 1]);
    note($sformatf("picture %0d after the broken stream matches the model", number));
    samples_free = 1'b1;
  endtask

  // Broken framing or random streams, each followed by a judged picture
  task automatic run_recovery();
    logic [31:0] data;

    ready_mode = READY_ALWAYS;
    link_stop_limit = LINK_STOP_LIMIT;
    samples_free = 1'b1;
    configure(0);
    for (int number = 0; number < picture_count; number++) begin
      if (picture_free[number]) begin
        feed_stream(number);
      end else if (picture_spare[number]) begin
        wait_quiet();
        apb_read(ADDR_CTRL, data);
        if (data[0]) begin
          note("COMMIT left set by the stream, the spare picture takes it");
          feed_stream(number);
          wait_quiet();
          apb_read(ADDR_CTRL, data);
          if (data[0]) fail("COMMIT still set after the spare picture");
        end
        stim_next = picture_beat[number + 1];
      end else begin
        recover_picture(number);
      end
    end
    samples_free = 1'b0;
    wait_core(QUIET_CYCLES);
    if (expect_next != expect_count) fail("extra sample beats after the last picture");
    wait_status(0, 1'b0, "BUSY after the last picture");
    note($sformatf("%0d free samples, %0d judged, link never stopped for %0d cycles", free_samples, samples_taken,
                   LINK_STOP_LIMIT));
  endtask

  // Start a test from the bench state after power-up
  task automatic reset_bench();
    stim_limit = 0;
    stim_next = 0;
    offer_index = -1;
    beats_taken = 0;
    highest_taken = -1;
    mb_taken = 0;
    link_stall_cycles = 0;
    starts_taken = 0;
    ready_low_cycles = 0;
    link_stop_limit = 0;
    expect_next = 0;
    samples_taken = 0;
    sample_stall_cycles = 0;
    sample_picture = 0;
    held_seen = 0;
    own_seen = 0;
    samples_free = 1'b0;
    free_samples = 0;
    trial_mode = 1'b0;
    watchdog_cycles = 200000;
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_left = 0;
    ready_state = 1'b1;
    hold_access = 1'b0;
    noise_when_idle = 1'b1;
    bist_guard = 0;
    overlap_checks = 0;
    overlap_test = 1'b0;
    copies = 0;
  endtask

  // Split the +test list at its commas
  string test_list = "power_virus";
  string tests [$];

  task automatic split_tests();
    int first = 0;

    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        if (i > first) tests.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    if (tests.size() == 0) fail("empty +test list");
  endtask

  // Sequence
  int seed = 1;

  initial begin
    rst_core_n = 1'b1;
    presetn = 1'b1;
    coef_valid = 1'b0;
    coef_data = '0;
    coef_slots = '0;
    coef_block = '0;
    coef_block_end = 1'b0;
    coef_mb_start = 1'b0;
    coef_header = '0;
    smp_ready = 1'b0;
    fetch_w_valid = 1'b0;
    fetch_w_tag = '0;
    fetch_w_data = '0;
    fetch_e_credit = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fetch_history[0] = '0;
    fetch_history[1] = '0;

    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("transform_points=%d", transform_points));
    allowance_given = $value$plusargs("rate_allowance=%d", rate_allowance) != 0;
    void'($value$plusargs("sram_fault=%s", fault_list));
    void'($value$plusargs("sram_fault_run=%d", fault_run));
    void'($urandom(seed));
    test_name = test_list;
    split_tests();
    parse_faults();

    foreach (tests[number]) begin
      test_name = tests[number];
      reset_bench();
      procedural = test_name == "power_virus";
      load_case();

      // Reset both domains
      #1.0;
      rst_core_n = 1'b0;
      presetn = 1'b0;
      repeat (12) @(posedge clk_core);
      fetch_mode = FETCH_RANDOM;
      #(core_period * 0.3);
      rst_core_n = 1'b1;
      @(posedge pclk);
      #6.0;
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      test_cycle = cycle;
      note($sformatf("out of reset, clk_core period %0.3f ns", core_period));

      case (test_name)
        "power_virus": run_power_virus();
        "inter_sizes": run_pictures(15, 40);
        "overlap_mix": run_overlap_mix();
        "pred_quant": run_pictures(0, 100);
        "dc_rate": run_dc_rate();
        "stalls": run_stalls();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "config": run_config();
        "bist": run_bist();
        "narrow": run_narrow();
        "dc_tie": run_pictures(0, 100);
        "ac_rescale": run_pictures(0, 100);
        "empty_beats": run_pictures(10, 90);
        "apb_copy_reset": run_apb_copy_reset();
        "broken_framing": run_recovery();
        "random_stream": run_recovery();
        default: fail("unknown +test name");
      endcase
      note("done");
    end

    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
