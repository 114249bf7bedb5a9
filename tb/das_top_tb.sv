// Self-checking top-level testbench of das_top, or of das_top_4k with DAS_4K defined
`timescale 1ns/1ps

module das_top_tb;

  // Product under test: 2,048 bins a band (das_top), or 4,096 (das_top_4k)
`ifdef DAS_4K
  localparam int BIN_W = 12;
  localparam string DEFAULT_CASES = "tests/cases_4k";
`else
  localparam int BIN_W = 11;
  localparam string DEFAULT_CASES = "tests/cases";
`endif
  localparam int MAX_BINS = 1 << BIN_W;
  localparam int WORD_W = BIN_W + 17;

  // After a release of rst_n the SRAM clears take MAX_BINS / 4 cycles and the top waits 16 more. A set
  // held from before the reset launches 4 clocks after that wait, counted from the clock of the release,
  // or 2 in scan mode, which bypasses the reset synchronizer.
  localparam int START_WAIT = MAX_BINS / 4 + 16;
  localparam int RESTART_LAUNCH = START_WAIT + 4;
  localparam int SYNC_STAGES = 2;

  localparam int BAND_DEPTH = 4 * MAX_BINS;
  localparam int STIMULUS_DEPTH = 32768;
  localparam int CASE_WORDS = 1024;
  localparam int MAX_RECORDS = 30;
  localparam int MAX_SHOTS = 1024;
  localparam int HISTORY = 1024;
  localparam int FRAMES = 4096;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int PRINT_LIMIT = 12;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.3;

  // Case file layout (written by tests/gen_cases.py)
  localparam int C_MAGIC = 0;
  localparam int C_LENGTH = 1;
  localparam int C_RECORDS = 2;
  localparam int C_WATCHDOG = 3;
  localparam int C_AVAILABLE = 4;
  localparam int C_REQUIRED = 8;
  localparam int C_REQUIRED2 = 12;
  localparam int C_SHOTS = 16;
  localparam int C_OWN_STIMULUS = 17;
  localparam int C_LOOP = 18;
  localparam int C_SWITCH = 19;
  localparam int C_RESTART_FIRST = 20;
  localparam int C_STREAM_END = 24;
  localparam int C_SECTIONS = 25;
  localparam int C_RECORD_BASE = 32;
  localparam int C_RECORD_SIZE = 32;
  localparam logic [31:0] CASE_MAGIC = BIN_W == 12 ? 32'hDA5C_1001 : 32'hDA5C_0001;

  // Record kinds and fields
  localparam int ACCEPTED_SET = 0;
  localparam int REFUSED_SET = 1;
  localparam int ALTERNATE_SET = 2;
  localparam int CUT_SET = 3;
  localparam int DROPPED_SET = 4;
  localparam int RESTART_SET = 5;
  localparam int RESET_WRITTEN_SET = 6;
  localparam int RESET_COMMITTED_SET = 7;
  localparam int TOP_REFUSED_SET = 8;
  localparam int CHAINED_SET = 9;
  localparam int STOP_SET = 10;
  localparam int STOP_REFUSED_SET = 11;
  localparam int LOST_BAND_SET = 12;
  localparam int TORN_SET = 13;
  localparam int RESET_TOP_COMMIT_SET = 14;
  localparam int RECOMMITTED_SET = 15;
  localparam int BANDS_ALONE_SET = 16;
  localparam int TIMED_CLEAR_SET = 17;
  localparam int RING_RESET_WRITTEN_SET = 18;
  localparam int TOP_ACCEPTED_SET = 19;
  localparam int R_KIND = 0;
  localparam int R_SHOT = 1;
  localparam int R_SHOT_PERIOD = 2;
  localparam int R_OFFSET = 3;
  localparam int R_STROBE_WIDTH = 6;
  localparam int R_TOP_CONTROL = 7;
  localparam int R_FREQ = 8;
  localparam int R_RANGE_ZERO = 12;
  localparam int R_N_BINS = 16;
  localparam int R_CONTROL = 20;
  localparam int R_SECTION_FIRST = 24;
  localparam int R_SECTION_REQUIRED = 28;

  // Register addresses
  localparam logic [6:0] A_NCO_FREQ = 7'h00;
  localparam logic [6:0] A_RANGE_ZERO = 7'h01;
  localparam logic [6:0] A_N_BINS = 7'h02;
  localparam logic [6:0] A_BAND_STATUS = 7'h04;
  localparam logic [6:0] A_TOP_CONTROL = 7'h05;
  localparam logic [6:0] A_TOP_STATUS = 7'h06;
  localparam logic [6:0] A_COMMIT = 7'h7F;
  localparam int TOP = 4;
  localparam int BROADCAST = 7;

  // Top status bits
  localparam int S_REFUSED = 0;
  localparam int S_CLEARS_DONE = 1;
  localparam int S_RUNNING = 2;
  localparam int S_BUSY = 3;

  // Ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [11:0] adc_s0 = '0;
  logic [11:0] adc_s1 = '0;
  logic [7:0]  ring_in = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [3:0]  launch_strobe;
  wire         out_valid;
  wire  [16:0] out_phase;
  wire  [BIN_W-1:0] out_bin;
  wire  [1:0]  out_band;
  wire  [7:0]  ring_out;
  wire  [7:0]  scan_out;

`ifdef DAS_4K
  das_top_4k dut (
`else
  das_top dut (
`endif
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .adc_s0        (adc_s0),
    .adc_s1        (adc_s1),
    .launch_strobe (launch_strobe),
    .out_valid     (out_valid),
    .out_phase     (out_phase),
    .out_bin       (out_bin),
    .out_band      (out_band),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection and errors
  string test = "workload";
  string cases = DEFAULT_CASES;
  string case_dir;
  real period_ns = 8.695;
  int errors = 0;
  bit judging = 1'b0;
  bit dump = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s t=%0.3fns: %s", test, $realtime, message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    dump = $test$plusargs("dump");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int cycle = 0;
  int ring_cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  real ring_rise_time [0:1023];
  always @(posedge ring_clk) begin
    ring_rise_time[(ring_cycle + 1) % 1024] = $realtime;
    ring_cycle <= ring_cycle + 1;
  end

  // Case data
  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [23:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [WORD_W-1:0] expected [0:4*BAND_DEPTH-1];
  int stimulus_length = 1;
  int stimulus_loop = 1;
  int stimulus_switch = 0;
  int record_count = 0;

  // A run of sections holds one epoch a section, each started by a reset of rst_n. Its first record
  // is the set that the core takes at the release, or in the first section one committed to the top
  // alone after it, and gives the section's words in the band files.
  int sections = 0;
  int section_first [0:MAX_RECORDS];

  function automatic int case_word(int index);
    return int'(case_words[index]);
  endfunction

  function automatic int record_value(int r, int field);
    return int'(case_words[C_RECORD_BASE + C_RECORD_SIZE * r + field]);
  endfunction

  function automatic bit accepted_kind(int r);
    return record_value(r, R_KIND) inside {ACCEPTED_SET, CUT_SET, TOP_ACCEPTED_SET};
  endfunction

  task automatic load_case();
    string name;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    void'($value$plusargs("cases=%s", cases));
    case_dir = {cases, "/", test};
    $readmemh({case_dir, "/case.hex"}, case_words);
    if (case_words[C_MAGIC] !== CASE_MAGIC) begin
      fail($sformatf("%s/case.hex is missing or not a case file of %0d bins", case_dir, MAX_BINS));
      finish_run();
    end
    if (case_word(C_OWN_STIMULUS) != 0) $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    else $readmemh({cases, "/stimulus.hex"}, stimulus);
    for (int k = 0; k < 4; k++) begin
      name = $sformatf("%s/band%0d.hex", case_dir, k);
      if (case_word(C_AVAILABLE + k) > 0) $readmemh(name, expected, k * BAND_DEPTH, k * BAND_DEPTH + case_word(C_AVAILABLE + k) - 1);
    end
    stimulus_length = case_word(C_LENGTH);
    stimulus_loop = case_word(C_LOOP) > 0 ? case_word(C_LOOP) : stimulus_length;
    stimulus_switch = case_word(C_SWITCH);
    record_count = case_word(C_RECORDS);
    if (stimulus_length < 1 || stimulus_length > STIMULUS_DEPTH || record_count > MAX_RECORDS ||
        stimulus_loop < 1 || stimulus_loop > stimulus_length || (stimulus_switch > 0 && stimulus_loop == stimulus_length)) begin
      fail("case file sizes out of range");
      finish_run();
    end
    sections = 0;
    if (case_word(C_SECTIONS) > 0)
      for (int r = 0; r < record_count; r++)
        if (r == 0 || record_value(r, R_KIND) inside {RESTART_SET, RESET_WRITTEN_SET, RESET_COMMITTED_SET,
                                                      RESET_TOP_COMMIT_SET, TIMED_CLEAR_SET, RING_RESET_WRITTEN_SET}) begin
          section_first[sections] = r;
          sections++;
        end
    if (sections != case_word(C_SECTIONS)) begin
      fail($sformatf("%s/case.hex holds %0d sections, its header %0d", case_dir, sections, case_word(C_SECTIONS)));
      finish_run();
    end
  endtask

  // The first section loops until pair stimulus_switch, the second from there on
  function automatic int stimulus_index(int pair);
    if (stimulus_switch == 0 || pair < stimulus_switch) return pair % stimulus_loop;
    return stimulus_loop + (pair - stimulus_switch) % (stimulus_length - stimulus_loop);
  endfunction

  // Launch schedule from the accepted records
  int shot_start [0:MAX_SHOTS];
  int shot_record [0:MAX_SHOTS];

  // After a reset of rst_n the core runs the set that the ring holds, which a RESTART record gives where it
  // differs from the running one
  int restart_record = -1;

  task automatic restart_schedule();
    for (int x = 0; x <= MAX_SHOTS; x++) begin
      shot_record[x] = restart_record;
      shot_start[x] = x * 4 * record_value(restart_record, R_SHOT_PERIOD);
    end
  endtask

  task automatic build_schedule();
    int current;
    current = -1;
    for (int r = 0; r < record_count; r++) if (record_value(r, R_KIND) == RESTART_SET) restart_record = r;
    shot_start[0] = 0;
    for (int x = 0; x <= MAX_SHOTS; x++) begin
      for (int r = 0; r < record_count; r++)
        if (accepted_kind(r) && record_value(r, R_SHOT) == x) current = r;
      shot_record[x] = current;
      if (x > 0) begin
        shot_start[x] = shot_start[x - 1];
        if (shot_record[x - 1] >= 0) shot_start[x] += 4 * record_value(shot_record[x - 1], R_SHOT_PERIOD);
      end
    end
  endtask

  function automatic int band_offset(int r, int k);
    return k == 0 ? 0 : record_value(r, R_OFFSET + k - 1);
  endfunction

  function automatic logic [3:0] expected_strobe(int rel, int shot);
    logic [3:0] value;
    value = '0;
    for (int x = shot - 1; x <= shot; x++) begin
      if (x >= 0 && x < MAX_SHOTS && shot_record[x] >= 0) begin
        for (int k = 0; k < 4; k++) begin
          int rise;
          rise = shot_start[x] + band_offset(shot_record[x], k);
          if (rel >= rise && rel < rise + record_value(shot_record[x], R_STROBE_WIDTH)) value[k] = 1'b1;
        end
      end
    end
    return value;
  endfunction

  // Fiber, launch check and stream monitor, all sampled at the falling edge
  bit epoch_on = 1'b0;
  int epoch = 0;
  int base = 0;
  int rises = 0;
  int shot_now = 0;
  real epoch_time = 0.0;
  int release_cycle = -1;
  bit release_held = 1'b0;
  int accepted_cycle = -1;
  int launch_errors = 0;
  int launch_shown = 0;
  int got [4] = '{0, 0, 0, 0};
  int available [4] = '{0, 0, 0, 0};
  int required [4] = '{0, 0, 0, 0};
  int first_epoch_words [4] = '{0, 0, 0, 0};
  int stream_errors [4] = '{0, 0, 0, 0};
  int stream_shown [4] = '{0, 0, 0, 0};
  int word_cycle [0:4*BAND_DEPTH-1];
  int valid_total [0:MAX_CYCLES-1];
  int valid_count = 0;
  bit in_reset = 1'b0;
  bit unchecked = 1'b0;
  logic [3:0] previous_strobe = '0;
  int shot_rise = 0;
  int seen_offset [4] = '{0, 0, 0, 0};
  int seen_width = 0;
  int last_period = 0;
  int last_offset [4] = '{0, 0, 0, 0};
  int last_width = 0;

  function automatic bit stream_complete();
    for (int k = 0; k < 4; k++) if (got[k] < required[k]) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    logic [3:0] want;
    logic [23:0] pair;
    logic [WORD_W-1:0] word;
    logic [WORD_W-1:0] seen;
    int k;
    int index;

    if (cycle < MAX_CYCLES) valid_total[cycle] = valid_count;

    // reset of the core
    if (!rst_n) begin
      if (!in_reset && epoch_on) begin
        for (int b = 0; b < 4; b++) first_epoch_words[b] = got[b];
        $display("INFO %s: rst_n asserted at cycle %0d after %0d/%0d/%0d/%0d words", test, cycle,
                 got[0], got[1], got[2], got[3]);
      end
      if (!in_reset && epoch > 0) begin
        epoch_on = 1'b0;
        // a run of sections loads the next one itself
        if (sections == 0) begin
          if (restart_record >= 0) restart_schedule();
          for (int b = 0; b < 4; b++) begin
            got[b] = case_word(C_RESTART_FIRST + b);
            required[b] = got[b] + case_word(C_REQUIRED2 + b);
          end
        end
      end
      in_reset = 1'b1;
      if (judging && (launch_strobe !== 4'b0 || out_valid !== 1'b0))
        fail($sformatf("launch_strobe %b out_valid %b while rst_n is asserted", launch_strobe, out_valid));
    end else begin
      in_reset = 1'b0;
    end

    // epoch start at the first rise of launch_strobe[0]
    if (rst_n && judging && !epoch_on && launch_strobe[0] === 1'b1 && previous_strobe[0] === 1'b0) begin
      epoch_on = 1'b1;
      epoch++;
      base = cycle;
      epoch_time = $realtime;
      rises = 0;
      shot_now = 0;
      $display("INFO %s: epoch %0d starts at cycle %0d (t=%0.1fns)", test, epoch, cycle, $realtime);
      // The first launch after a release of rst_n comes at the later of the start-up wait and the set's own
      // start. A set held from before the reset, or seen accepted more than 64 clocks before the wait
      // ends, launches exactly when the wait ends. A set accepted later may launch later.
      if (release_cycle >= 0) begin
        int earliest;
        earliest = RESTART_LAUNCH - (scan_mode ? SYNC_STAGES : 0);
        if (release_held || (accepted_cycle >= 0 && accepted_cycle + 80 < release_cycle + START_WAIT)) begin
          if (cycle - release_cycle != earliest)
            fail($sformatf("first launch %0d cycles after rst_n release, expected %0d", cycle - release_cycle, earliest));
        end else if (cycle - release_cycle < earliest) begin
          fail($sformatf("first launch %0d cycles after rst_n release, before the start-up wait ends at %0d",
                         cycle - release_cycle, earliest));
        end
        $display("INFO %s: first launch %0d cycles after rst_n release", test, cycle - release_cycle);
        release_cycle = -1;
      end
    end
    if (epoch_on && launch_strobe[0] === 1'b1 && previous_strobe[0] === 1'b0) rises++;

    // launch timing of the last complete shot
    if (launch_strobe[0] === 1'b1 && previous_strobe[0] === 1'b0) begin
      last_period = cycle - shot_rise;
      last_offset = seen_offset;
      last_width = seen_width;
      shot_rise = cycle;
    end
    if (launch_strobe[0] === 1'b0 && previous_strobe[0] === 1'b1) seen_width = cycle - shot_rise;
    for (int b = 1; b < 4; b++)
      if (launch_strobe[b] === 1'b1 && previous_strobe[b] === 1'b0) seen_offset[b] = cycle - shot_rise;

    // samples: pair j is captured at edge j + 1 after the epoch's first launch
    if (epoch_on) begin
      pair = stimulus[stimulus_index(cycle - base)];
      adc_s0 = pair[11:0];
      adc_s1 = pair[23:12];
    end else begin
      adc_s0 = 12'($urandom);
      adc_s1 = 12'($urandom);
    end

    // launch strobes against the schedule
    if (rst_n && judging && !unchecked) begin
      if (epoch_on) begin
        while (shot_now < MAX_SHOTS - 1 && cycle - base >= shot_start[shot_now + 1]) shot_now++;
        want = expected_strobe(cycle - base, shot_now);
      end else begin
        want = 4'b0;
      end
      if (launch_strobe !== want) begin
        launch_errors++;
        launch_shown++;
        if (launch_shown <= PRINT_LIMIT)
          fail($sformatf("launch_strobe %b, expected %b at cycle %0d of epoch %0d (shot %0d)",
                         launch_strobe, want, cycle - base, epoch, shot_now));
        else
          errors++;
      end
    end
    previous_strobe = launch_strobe;

    // stream words against the model, band by band
    if (rst_n && judging && out_valid === 1'b1) begin
      valid_count++;
      k = int'(out_band);
      index = got[k];
      seen = {out_bin, out_phase};
      if (unchecked) begin
        // the sets alternate, so no expected words exist
      end else if (index >= available[k]) begin
        stream_errors[k]++;
        stream_shown[k]++;
        if (stream_shown[k] <= PRINT_LIMIT)
          fail($sformatf("MISMATCH band %0d: extra word %0d (bin %0d phase 0x%05x) at cycle %0d",
                         k, index, out_bin, out_phase, cycle));
        else
          errors++;
      end else begin
        word = expected[k * BAND_DEPTH + index];
        word_cycle[k * BAND_DEPTH + index] = cycle;
        if (dump)
          $display("WORD band %0d word %0d cycle %0d: bin %0d phase 0x%05x, expected bin %0d phase 0x%05x", k, index,
                   cycle, out_bin, out_phase, word[WORD_W-1:17], word[16:0]);
        if (seen !== word) begin
          stream_errors[k]++;
          stream_shown[k]++;
          if (stream_shown[k] <= PRINT_LIMIT)
            fail($sformatf("MISMATCH band %0d word %0d: bin %0d phase 0x%05x expected, bin %0d phase 0x%05x seen, cycle %0d",
                           k, index, word[WORD_W-1:17], word[16:0], out_bin, out_phase, cycle));
          else
            errors++;
        end
      end
      got[k]++;
    end
  end

  // Ring host
  logic [7:0]  ring_history [0:HISTORY-1];
  int          frame_start  [0:FRAMES-1];
  logic [55:0] frame_sent   [0:FRAMES-1];
  bit          frame_read   [0:FRAMES-1];
  bit          frame_check  [0:FRAMES-1];
  logic [34:0] frame_expect [0:FRAMES-1];
  logic [34:0] frame_mask   [0:FRAMES-1];
  logic [34:0] frame_value  [0:FRAMES-1];
  bit          frame_done   [0:FRAMES-1];
  bit          frame_cut    [0:FRAMES-1];
  int frame_head = 0;
  int frame_tail = 0;
  int ring_errors = 0;
  bit ring_in_reset = 1'b0;

  function automatic logic [55:0] frame_bytes(bit write, int target, logic [6:0] addr, logic [34:0] data);
    logic [55:0] bytes;
    bytes[7:0] = {1'b1, write, 3'(target), 3'b000};
    bytes[15:8] = {1'b0, addr};
    for (int g = 0; g < 5; g++) bytes[8 * (g + 2) +: 8] = {1'b0, data[7 * g +: 7]};
    return bytes;
  endfunction

  function automatic void ring_fail(string message);
    ring_errors++;
    if (ring_errors <= 3 * PRINT_LIMIT) fail(message);
    else errors++;
  endfunction

  always @(negedge ring_clk) begin
    logic [55:0] back;
    logic [55:0] sent;
    logic [34:0] value;
    int start;
    ring_history[ring_cycle % HISTORY] = ring_out;
    if (!ring_rst_n) begin
      if (!ring_in_reset)
        for (int id = frame_head; id < frame_tail; id++) begin
          frame_cut[id % FRAMES] = 1'b1;
          frame_done[id % FRAMES] = 1'b1;
        end
      if (!ring_in_reset) frame_head = frame_tail;
      ring_in_reset = 1'b1;
      if (judging && ring_out !== 8'h00) ring_fail($sformatf("ring_out 0x%02x while ring_rst_n is asserted", ring_out));
    end else begin
      ring_in_reset = 1'b0;
    end

    // returned frames, seven ring cycles after they were sent
    while (frame_head < frame_tail && ring_cycle >= frame_start[frame_head % FRAMES] + 13) begin
      int id;
      id = frame_head % FRAMES;
      start = frame_start[id];
      sent = frame_sent[id];
      for (int i = 0; i < 7; i++) back[8 * i +: 8] = ring_history[(start + 7 + i) % HISTORY];
      for (int g = 0; g < 5; g++) value[7 * g +: 7] = back[8 * (g + 2) +: 7];
      frame_value[id] = value;
      if (!frame_cut[id]) begin
        if (back[7:0] !== {sent[7:3], 3'd5})
          ring_fail($sformatf("frame %0d (sent at ring cycle %0d): byte 0 returned 0x%02x, expected 0x%02x",
                              frame_head, start, back[7:0], {sent[7:3], 3'd5}));
        if (back[15:8] !== sent[15:8])
          ring_fail($sformatf("frame %0d: byte 1 returned 0x%02x, expected 0x%02x", frame_head, back[15:8], sent[15:8]));
        if (frame_read[id]) begin
          for (int g = 2; g < 7; g++)
            if (back[8 * g + 7] !== 1'b0) ring_fail($sformatf("frame %0d: byte %0d has bit 7 set", frame_head, g));
          if (frame_check[id] && ((value ^ frame_expect[id]) & frame_mask[id]) != 0)
            ring_fail($sformatf("READ target %0d addr 0x%02x: 0x%09x expected (mask 0x%09x), 0x%09x returned",
                                sent[5:3], sent[14:8], frame_expect[id], frame_mask[id], value));
        end else if (back[55:16] !== sent[55:16]) begin
          ring_fail($sformatf("frame %0d (target %0d addr 0x%02x): data bytes 0x%010x returned, 0x%010x sent",
                              frame_head, sent[5:3], sent[14:8], back[55:16], sent[55:16]));
        end
      end
      frame_done[id] = 1'b1;
      frame_head++;
    end
  end

  // A frame is followed by one idle byte, or by none when idle is 0, so that the next frame's byte 0
  // comes right after its byte 6.
  task automatic ring_send(bit write, int target, logic [6:0] addr, logic [34:0] data, bit check,
                           logic [34:0] expect_value, logic [34:0] mask, output int id, input bit idle = 1'b1);
    logic [55:0] bytes;
    int slot;
    bytes = frame_bytes(write, target, addr, data);
    id = frame_tail;
    slot = id % FRAMES;
    frame_sent[slot] = bytes;
    frame_read[slot] = !write && target <= TOP;
    frame_check[slot] = check;
    frame_expect[slot] = expect_value;
    frame_mask[slot] = mask;
    frame_done[slot] = 1'b0;
    frame_cut[slot] = 1'b0;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        frame_start[slot] = ring_cycle;
        frame_tail++;
      end
      ring_in = bytes[8 * i +: 8];
      if (!ring_rst_n) frame_cut[slot] = 1'b1;
    end
    if (idle) begin
      @(negedge ring_clk);
      ring_in = 8'h00;
    end
  endtask

  task automatic ring_write(int target, logic [6:0] addr, logic [34:0] data);
    int id;
    ring_send(1'b1, target, addr, data, 1'b0, '0, '0, id);
  endtask

  task automatic ring_expect(int target, logic [6:0] addr, logic [34:0] value, logic [34:0] mask);
    int id;
    ring_send(1'b0, target, addr, '0, 1'b1, value, mask, id);
  endtask

  task automatic ring_read(int target, logic [6:0] addr, output logic [34:0] value, output bit ok);
    int id;
    ring_send(1'b0, target, addr, '0, 1'b0, '0, '0, id);
    while (!frame_done[id % FRAMES]) @(negedge ring_clk);
    value = frame_value[id % FRAMES];
    ok = !frame_cut[id % FRAMES];
  endtask

  task automatic ring_drain();
    while (frame_head != frame_tail) @(negedge ring_clk);
  endtask

  // Register images of the ring nodes
  logic [31:0] band_reg [4][4];
  logic [31:0] top_reg [6];

  function automatic logic [31:0] band_width_mask(int addr);
    case (addr)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_FFFF;
      2: return 32'((1 << (BIN_W + 1)) - 1);
      3: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] top_width_mask(int addr);
    case (addr)
      0, 1, 2, 3: return 32'h0000_FFFF;
      4: return 32'h0000_00FF;
      5: return 32'h0000_0003;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void registers_reset();
    for (int k = 0; k < 4; k++) begin
      band_reg[k][0] = 32'd0;
      band_reg[k][1] = 32'd0;
      band_reg[k][2] = 32'(MAX_BINS);
      band_reg[k][3] = 32'd1;
    end
    top_reg[0] = 32'(MAX_BINS + 16);
    top_reg[1] = 32'd12;
    top_reg[2] = 32'd24;
    top_reg[3] = 32'd36;
    top_reg[4] = 32'd8;
    top_reg[5] = 32'd0;
  endfunction

  // A write through the ring, kept in the images (broadcast reaches every node)
  task automatic write_register(int target, int addr, logic [34:0] data, bit idle = 1'b1);
    int id;
    ring_send(1'b1, target, 7'(addr), data, 1'b0, '0, '0, id, idle);
    for (int k = 0; k < 4; k++)
      if ((target == k || target == BROADCAST) && addr < 4) band_reg[k][addr] = data[31:0] & band_width_mask(addr);
    if ((target == TOP || target == BROADCAST) && addr < 6) top_reg[addr] = data[31:0] & top_width_mask(addr);
  endtask

  // Expected value of a read from the images; status registers are checked elsewhere
  task automatic expect_register(int target, int addr);
    logic [34:0] value;
    value = '0;
    if (target < 4 && addr < 4) value = 35'(band_reg[target][addr]);
    if (target == TOP && addr < 6) value = 35'(top_reg[addr]);
    if (target == TOP && addr >= 'h10 && addr < 'h14) value = 35'(band_reg[addr - 'h10][1]);
    if (target == TOP && addr >= 'h14 && addr < 'h18) value = 35'(band_reg[addr - 'h14][2]);
    ring_expect(target, 7'(addr), value, {35{1'b1}});
  endtask

  task automatic expect_all_registers();
    for (int k = 0; k < 4; k++) for (int a = 0; a < 4; a++) expect_register(k, a);
    for (int a = 0; a < 6; a++) expect_register(TOP, a);
    for (int a = 'h10; a < 'h18; a++) expect_register(TOP, a);
  endtask

  // Configuration records
  task automatic program_band(int r, int k);
    if (band_reg[k][0] != 32'(record_value(r, R_FREQ + k))) write_register(k, 0, 35'(record_value(r, R_FREQ + k)));
    if (band_reg[k][1] != 32'(record_value(r, R_RANGE_ZERO + k))) write_register(k, 1, 35'(record_value(r, R_RANGE_ZERO + k)));
    if (band_reg[k][2] != 32'(record_value(r, R_N_BINS + k))) write_register(k, 2, 35'(record_value(r, R_N_BINS + k)));
    if (band_reg[k][3] != 32'(record_value(r, R_CONTROL + k))) write_register(k, 3, 35'(record_value(r, R_CONTROL + k)));
  endtask

  task automatic program_bands(int r);
    for (int k = 0; k < 4; k++) program_band(r, k);
  endtask

  task automatic program_top(int r);
    if (top_reg[0] != 32'(record_value(r, R_SHOT_PERIOD))) write_register(TOP, 0, 35'(record_value(r, R_SHOT_PERIOD)));
    for (int k = 1; k < 4; k++)
      if (top_reg[k] != 32'(record_value(r, R_OFFSET + k - 1))) write_register(TOP, k, 35'(record_value(r, R_OFFSET + k - 1)));
    if (top_reg[4] != 32'(record_value(r, R_STROBE_WIDTH))) write_register(TOP, 4, 35'(record_value(r, R_STROBE_WIDTH)));
    if (top_reg[5] != 32'(record_value(r, R_TOP_CONTROL))) write_register(TOP, 5, 35'(record_value(r, R_TOP_CONTROL)));
  endtask

  task automatic program_record(int r);
    program_bands(r);
    program_top(r);
  endtask

  // Every register of every node, whatever the images hold
  task automatic write_every_register(int r);
    for (int k = 0; k < 4; k++) begin
      write_register(k, 0, 35'(record_value(r, R_FREQ + k)));
      write_register(k, 1, 35'(record_value(r, R_RANGE_ZERO + k)));
      write_register(k, 2, 35'(record_value(r, R_N_BINS + k)));
      write_register(k, 3, 35'(record_value(r, R_CONTROL + k)));
    end
    write_register(TOP, 0, 35'(record_value(r, R_SHOT_PERIOD)));
    for (int k = 1; k < 4; k++) write_register(TOP, k, 35'(record_value(r, R_OFFSET + k - 1)));
    write_register(TOP, 4, 35'(record_value(r, R_STROBE_WIDTH)));
    write_register(TOP, 5, 35'(record_value(r, R_TOP_CONTROL)));
  endtask

  // Commit, wait for the handshake and check the verdict of the top
  task automatic commit_verdict(bit refused);
    logic [34:0] status;
    bit ok;
    int polls;
    polls = 0;
    do begin
      ring_read(TOP, A_TOP_STATUS, status, ok);
      polls++;
    end while (ok && status[S_BUSY] && polls < 50);
    if (!ok || status[S_BUSY]) fail("commit handshake did not end");
    repeat (4) @(negedge ring_clk);
    ring_read(TOP, A_TOP_STATUS, status, ok);
    if (!refused && accepted_cycle < 0) accepted_cycle = cycle;
    if (status[S_REFUSED] !== refused)
      fail($sformatf("commit: REFUSED = %0d, expected %0d (status 0x%x)", status[S_REFUSED], refused, status));
    else if (refused)
      $display("INFO %s: commit refused as expected at cycle %0d", test, cycle);
    else
      $display("INFO %s: commit accepted as expected at cycle %0d", test, cycle);
  endtask

  int commit_frame = -1;

  task automatic commit_to(int target, bit refused);
    ring_send(1'b1, target, A_COMMIT, '0, 1'b0, '0, '0, commit_frame);
    commit_verdict(refused);
  endtask

  task automatic commit(bit refused);
    commit_to(BROADCAST, refused);
  endtask

  task automatic wait_rises(int count);
    while (!(epoch_on && rises >= count)) @(negedge clk);
  endtask

  // Broadcast commit of the running band values, cut by ring_rst_n while band 2 tests its request
  // (raised at ring edge start + 11). Taken whole or dropped, every pending set stays the running one.
  int cut_sets = 0;

  task automatic cut_band_commit(int index);
    int id;
    int next;
    real edge_time;
    real delay;
    delay = 18.0 + 8.0 * (index % 5);
    next = frame_tail;
    fork
      ring_send(1'b1, BROADCAST, A_COMMIT, '0, 1'b0, '0, '0, id);
      begin
        int start;
        while (frame_tail <= next) @(negedge ring_clk);
        start = frame_start[next % FRAMES];
        while (ring_cycle < start + 10) @(negedge ring_clk);
        edge_time = ring_rise_time[(start + 10) % 1024] + RING_PERIOD_NS;
        #(edge_time + delay - $realtime);
        ring_rst_n = 1'b0;
        $display("INFO %s: band commit cut %0d at %0.1fns after band 2's request", test, index, $realtime - edge_time);
        #(RING_PERIOD_NS * 1.5 + 2.9);
        ring_rst_n = 1'b1;
        registers_reset();
      end
    join
    while (!ring_rst_n) @(negedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  // Commit to the top alone, cut by ring_rst_n the given time after the top's node took byte 6 and raised
  // its request. Up to about 60 ns the core has not yet kept its capture, so the commit is dropped whole.
  task automatic cut_top_commit(real delay);
    int id;
    int next;
    real edge_time;
    next = frame_tail;
    fork
      ring_send(1'b1, TOP, A_COMMIT, '0, 1'b0, '0, '0, id);
      begin
        int start;
        while (frame_tail <= next) @(negedge ring_clk);
        start = frame_start[next % FRAMES];
        while (ring_cycle < start + 11) @(negedge ring_clk);
        edge_time = ring_rise_time[(start + 11) % 1024] + RING_PERIOD_NS;
        #(edge_time + delay - $realtime);
        ring_rst_n = 1'b0;
        $display("INFO %s: top commit cut at %0.1fns after the top's edge, cycle %0d", test, $realtime - edge_time,
                 cycle);
        #(RING_PERIOD_NS * 1.5 + 2.9);
        ring_rst_n = 1'b1;
        registers_reset();
      end
    join
    while (!ring_rst_n) @(negedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  // Record r takes effect at the start of its shot; refused ones are committed during theirs
  task automatic apply_record(int r);
    int shot;
    shot = record_value(r, R_SHOT);
    program_record(r);
    if (record_value(r, R_KIND) inside {ACCEPTED_SET, TOP_ACCEPTED_SET}) begin
      if (shot > 0) begin
        if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", r, shot));
        wait_rises(shot);
      end
      commit_to(record_value(r, R_KIND) == TOP_ACCEPTED_SET ? TOP : BROADCAST, 1'b0);
    end else if (record_value(r, R_KIND) == REFUSED_SET) begin
      if (shot >= 0) wait_rises(shot + 1);
      commit(1'b1);
    end else if (record_value(r, R_KIND) == CUT_SET) begin
      // The ring reset leaves the top's node without the bands' values, so the top alone is refused
      // until every band has committed again.
      cut_band_commit(cut_sets);
      cut_sets++;
      program_record(r);
      commit_to(TOP, 1'b1);
      if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", r, shot));
      wait_rises(shot);
      commit(1'b0);
    end else if (record_value(r, R_KIND) == DROPPED_SET) begin
      if (rises > shot) fail($sformatf("record %0d: shot %0d already ended before its commit", r, shot));
      wait_rises(shot + 1);
      expect_register(TOP, A_TOP_CONTROL);
      cut_top_commit(26.0);
      // first frame after the ring reset: the node's CONTROL is back at 0
      expect_register(TOP, A_TOP_CONTROL);
    end
  endtask

  function automatic bit applied_kind(int r);
    return record_value(r, R_KIND) != ALTERNATE_SET && record_value(r, R_KIND) != RESTART_SET;
  endfunction

  task automatic apply_records();
    for (int r = 0; r < record_count; r++) if (applied_kind(r)) apply_record(r);
  endtask

  // Which record's launch timing the last complete shot shows, or -1
  function automatic int launch_match();
    for (int r = 0; r < record_count; r++) begin
      bit same;
      same = last_period == 4 * record_value(r, R_SHOT_PERIOD) && last_width == record_value(r, R_STROBE_WIDTH);
      for (int k = 1; k < 4; k++) same &= last_offset[k] == record_value(r, R_OFFSET + k - 1);
      if (same) return r;
    end
    return -1;
  endfunction

  // Resets
  // Release rst_n 1.5 ns after a falling edge of clk (the last one before the time given), 2.5 ns or more
  // from every rising edge that the reset synchronizers see with or without the clock tree's delay of up to
  // 2 ns, and clear of the comparisons' probes, which sample 1 ns after the falling edge. Just after a
  // rising edge the release would be taken one edge earlier with delays than without, and the first
  // launch is checked exactly.
  localparam real RELEASE_AFTER_FALL_NS = 1.5;

  task automatic release_core(bit held, real latest);
    @(negedge clk);
    while ($realtime + period_ns + RELEASE_AFTER_FALL_NS < latest) @(negedge clk);
    #(RELEASE_AFTER_FALL_NS);
    rst_n = 1'b1;
    release_cycle = cycle;
    release_held = held;
  endtask

  task automatic reset_both();
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    judging = 1'b1;
    repeat (3) @(posedge ring_clk);
    release_core(1'b0, 0.0);
    accepted_cycle = -1;
    @(posedge ring_clk);
    #(11.1);
    ring_rst_n = 1'b1;
    registers_reset();
    // the third rising edge after release takes the first byte
    repeat (2) @(posedge ring_clk);
  endtask

  // After a reset the launches must start again within a few shot periods of the clears
  task automatic wait_epoch(int number, string event_name);
    int limit;
    limit = cycle + START_WAIT + 1472 + 8 * record_value(0, R_SHOT_PERIOD);
    while (epoch < number && cycle < limit) @(negedge clk);
    if (epoch < number) begin
      fail($sformatf("no launch within %0d cycles after %s", limit - release_cycle, event_name));
      finish_run();
    end
  endtask

  // Runs whose stream the change thins wait a fixed time, so that their inputs do not depend on the stream
  task automatic wait_stream();
    if (case_word(C_STREAM_END) > 0)
      while (!(epoch_on && cycle - base >= case_word(C_STREAM_END))) @(negedge clk);
    else
      while (!stream_complete()) @(negedge clk);
    repeat (16) @(negedge clk);
  endtask

  function automatic string summary();
    return $sformatf("words %0d/%0d/%0d/%0d", got[0], got[1], got[2], got[3]);
  endfunction

  task automatic finish_run();
    ring_drain();
    finished = 1'b1;
    for (int k = 0; k < 4; k++)
      if (got[k] < required[k]) fail($sformatf("band %0d: %0d words seen, %0d expected", k, got[k], required[k]));
    $display("INFO %s: %s, %0d stream mismatches, %0d launch errors, %0d ring errors, %0d cycles",
             test, summary(), stream_errors[0] + stream_errors[1] + stream_errors[2] + stream_errors[3],
             launch_errors, ring_errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Stream words per 1000 clocks over a shot in which all four bands stream
  task automatic report_throughput(int shot);
    int n_bins;
    int first;
    int last;
    int words;
    n_bins = record_value(0, R_N_BINS);
    first = 0;
    last = MAX_CYCLES - 1;
    for (int k = 0; k < 4; k++) begin
      if (word_cycle[k * BAND_DEPTH + shot * n_bins] > first) first = word_cycle[k * BAND_DEPTH + shot * n_bins];
      if (word_cycle[k * BAND_DEPTH + (shot + 1) * n_bins - 1] < last) last = word_cycle[k * BAND_DEPTH + (shot + 1) * n_bins - 1];
    end
    if (last <= first || last >= MAX_CYCLES) begin
      fail("no window in which all four bands stream");
      return;
    end
    words = valid_total[last] - valid_total[first] + 1;
    $display("INFO %s: %0d words in cycles %0d to %0d", test, words, first, last);
    $display("FIGURE bins_per_kcycle %0d", (words * 1000) / (last - first + 1));
  endtask

  // Watchdog
  initial begin
    int limit;
    @(posedge clk);
    limit = case_word(C_WATCHDOG);
    if (limit <= 0) limit = 100000;
    while (cycle < limit && !finished) @(posedge clk);
    if (!finished) begin
      fail($sformatf("watchdog after %0d cycles: %s, ring frames %0d of %0d returned", cycle, summary(),
                     frame_head, frame_tail));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

  // Runs
  task automatic run_plain();
    reset_both();
    apply_records();
    wait_stream();
  endtask

  task automatic run_workload();
    run_plain();
    report_throughput(case_word(C_SHOTS));
  endtask

  // rst_n alone in mid-traffic, with the ring busy across it and a frame at the first ring edge after it
  task automatic core_reset_in_stream();
    fork
      expect_register(1, 1);
      begin
        @(negedge ring_clk);
        #(7.3);
        rst_n = 1'b0;
      end
    join
    repeat (40) @(posedge clk);
    ring_expect(0, A_BAND_STATUS, '0, {35{1'b1}});
    expect_register(TOP, 0);
    expect_register(2, 2);
    repeat (20) @(posedge clk);

    // release within a clock period before a ring edge, whose frame is the first access after the reset
    @(posedge ring_clk);
    release_core(1'b1, $realtime + RING_PERIOD_NS / 2.0);
    ring_expect(1, A_BAND_STATUS, '0, {35{1'b1}});
    ring_expect(TOP, A_TOP_STATUS, '0, 35'b0110);
    ring_expect(3, A_BAND_STATUS, '0, {35{1'b1}});
    expect_register(3, 0);
  endtask

  task automatic run_core_reset();
    logic [34:0] value;
    bit ok;
    reset_both();
    apply_records();
    wait_rises(case_word(C_SHOTS));
    repeat (4 * record_value(0, R_SHOT_PERIOD) / 2) @(posedge clk);
    core_reset_in_stream();
    ring_drain();
    wait_stream();
    $display("INFO %s: before rst_n %0d/%0d/%0d/%0d words", test, first_epoch_words[0], first_epoch_words[1],
             first_epoch_words[2], first_epoch_words[3]);
    ring_read(TOP, A_TOP_STATUS, value, ok);
    if (value[S_RUNNING] !== 1'b1 || value[S_CLEARS_DONE] !== 1'b1)
      fail($sformatf("top STATUS 0x%x after the restart, running and clears done expected", value));

    // A 3 ns pulse just after a ring edge, ending well before the next one. No ring edge sees the
    // core side while it is in reset, so the configuration must be requested again after the release
    // for a third epoch to start.
    @(posedge ring_clk);
    @(posedge clk);
    #(period_ns / 2.0 - 1.5);
    rst_n = 1'b0;
    release_core(1'b1, 0.0);
    wait_epoch(3, "the short rst_n pulse");
    wait_stream();
  endtask

  // rst_n alone in the middle of a long shot, after sets refused while it runs. The accepted set is written
  // again without a commit, and the core takes it after the release. The band and top STATUS bits show the
  // clears running until shortly before the start-up wait ends, and done after it.
  task automatic run_long_reset();
    int restart;
    int released;
    restart = 0;
    for (int r = 0; r < record_count; r++) if (record_value(r, R_KIND) == RESTART_SET) restart = r;
    reset_both();
    apply_records();
    program_record(restart);
    ring_drain();
    wait_rises(case_word(C_SHOTS));
    repeat (4 * record_value(0, R_SHOT_PERIOD) / 2) @(posedge clk);
    core_reset_in_stream();
    released = release_cycle;
    ring_drain();

    // a node takes STATUS about 50 clocks after its frame starts
    while (cycle < released + START_WAIT - 200) @(negedge clk);
    ring_expect(0, A_BAND_STATUS, '0, 35'b001);
    ring_expect(3, A_BAND_STATUS, '0, 35'b001);
    while (cycle < released + START_WAIT + 40) @(negedge clk);
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, 35'b001, 35'b001);
    ring_expect(TOP, A_TOP_STATUS, 35'b0010, 35'b0010);
    ring_drain();
    wait_stream();
    $display("INFO %s: before rst_n %0d/%0d/%0d/%0d words", test, first_epoch_words[0], first_epoch_words[1],
             first_epoch_words[2], first_epoch_words[3]);
  endtask

  // ring_rst_n alone in mid-traffic, then commits cut by it at several points of the handshake
  task automatic ring_reset_pulse(real hold_ns);
    ring_rst_n = 1'b0;
    #(hold_ns);
    ring_rst_n = 1'b1;
    registers_reset();
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic run_ring_reset();
    logic [34:0] value;
    bit ok;
    int id;
    int cuts;
    int cuts_top;
    int running;
    int taken;
    int outcome;
    string verdict;
    real step;
    real edge_time;
    cuts_top = 13;
    reset_both();
    apply_records();
    wait_rises(case_word(C_SHOTS));
    repeat (100) @(posedge clk);

    // cut a write in the middle, and send another while the ring is held
    fork
      ring_write(1, A_NCO_FREQ, 35'h1234_5678);
      begin
        repeat (3) @(negedge ring_clk);
        #(5.9);
        ring_rst_n = 1'b0;
      end
    join
    ring_write(2, A_RANGE_ZERO, 35'h55);
    repeat (2) @(negedge ring_clk);
    #(3.3);
    ring_rst_n = 1'b1;
    registers_reset();
    repeat (2) @(posedge ring_clk);
    expect_register(TOP, 0);
    expect_register(1, 0);
    expect_register(2, 1);
    expect_register(TOP, 'h12);
    expect_register(TOP, 5);
    ring_drain();

    // commit of the reset set, cut from before band 0 takes it to just after the top's node has it
    cuts = 21;
    step = 9.1;
    for (int i = 0; i < cuts; i++) begin
      int next;
      next = frame_tail;
      fork
        ring_send(1'b1, BROADCAST, A_COMMIT, '0, 1'b0, '0, '0, id);
        begin
          int start;
          while (frame_tail <= next) @(negedge ring_clk);
          start = frame_start[next % FRAMES];
          // byte 6 enters at ring edge start + 7, band 0 takes it one edge later and the top five edges later
          while (ring_cycle < start + 7) @(negedge ring_clk);
          edge_time = ring_rise_time[(start + 7) % 1024];
          #(edge_time + RING_PERIOD_NS - 10.0 + step * i - $realtime);
          ring_rst_n = 1'b0;
          $display("INFO %s: commit cut %0d at %0.1fns after byte 6 entered", test, i, $realtime - edge_time);
          #(RING_PERIOD_NS * 1.5 + 2.9);
          ring_rst_n = 1'b1;
          registers_reset();
        end
      join
      while (!ring_rst_n) @(negedge ring_clk);
      repeat (2) @(posedge ring_clk);
    end
    ring_drain();

    // nothing of the cut commits may reach the core: launches and stream stay as they were
    wait_rises(rises + 2);
    ring_read(TOP, A_TOP_STATUS, value, ok);
    if (value[S_REFUSED] !== 1'b0 || value[S_RUNNING] !== 1'b1)
      fail($sformatf("top STATUS 0x%x after the cut commits, running and not refused expected", value));
    expect_all_registers();
    wait_stream();

    // Cuts across the top's own capture: either set may run afterwards, but never a mixture, and the
    // stream is no longer compared because the sets alternate.
    unchecked = 1'b1;
    running = 0;
    taken = 0;
    for (int i = 0; i < cuts_top; i++) begin
      int next;
      int target;
      target = running == 0 ? 1 : 0;
      write_register(BROADCAST, 1, 35'(record_value(target, R_RANGE_ZERO)));
      write_register(BROADCAST, 2, 35'(record_value(target, R_N_BINS)));
      for (int a = 0; a < 4; a++)
        write_register(TOP, a, 35'(a == 0 ? record_value(target, R_SHOT_PERIOD) : record_value(target, R_OFFSET + a - 1)));
      write_register(TOP, 4, 35'(record_value(target, R_STROBE_WIDTH)));
      write_register(TOP, 5, 35'(1));
      next = frame_tail;
      fork
        ring_send(1'b1, BROADCAST, A_COMMIT, '0, 1'b0, '0, '0, id);
        begin
          int start;
          while (frame_tail <= next) @(negedge ring_clk);
          start = frame_start[next % FRAMES];
          // the top's node takes byte 6 at ring edge start + 12, one period after band 3's
          while (ring_cycle < start + 11) @(negedge ring_clk);
          edge_time = ring_rise_time[(start + 11) % 1024] + RING_PERIOD_NS;
          #(edge_time - 10.0 + step * i - $realtime);
          ring_rst_n = 1'b0;
          #(RING_PERIOD_NS * 1.5 + 2.9);
          ring_rst_n = 1'b1;
          registers_reset();
        end
      join
      while (!ring_rst_n) @(negedge ring_clk);
      repeat (2) @(posedge ring_clk);
      ring_drain();
      wait_rises(rises + 3);
      outcome = launch_match();
      if (outcome != 0 && outcome != 1) begin
        fail($sformatf("cut %0d at %0.1fns from the top's edge: shot of %0d clocks, offsets %0d/%0d/%0d, width %0d is neither set",
                       i, step * i - 10.0, last_period, last_offset[1], last_offset[2], last_offset[3], last_width));
      end else begin
        verdict = outcome == target ? "taken" : "dropped";
        $display("INFO %s: cut %0d at %0.1fns from the top's edge: %s", test, i, step * i - 10.0, verdict);
        if (outcome == target) taken++;
        running = outcome;
      end
      ring_read(TOP, A_TOP_STATUS, value, ok);
      if (value[S_REFUSED] !== 1'b0) fail($sformatf("cut %0d: REFUSED set, a torn set reached the check", i));
    end
    $display("INFO %s: %0d of %0d commits cut at the top were taken whole, the rest dropped whole", test, taken,
             cuts_top);
  endtask

  // Addresses of a node that hold no register
  function automatic bit unused_address(int node, int addr);
    if (addr == int'(A_COMMIT)) return 1'b0;
    if (node < TOP) return addr > int'(A_BAND_STATUS);
    return addr > int'(A_TOP_STATUS) && !(addr >= 'h10 && addr < 'h18);
  endfunction

  function automatic bit near_register(int node, int addr);
    if (!unused_address(node, addr)) return 1'b0;
    for (int i = 0; i < 7; i++) if (!unused_address(node, addr ^ (1 << i))) return 1'b1;
    return 1'b0;
  endfunction

  // Reads and writes of every register
  task automatic run_registers();
    logic [34:0] value;
    logic [34:0] ones;
    bit ok;
    int id;
    reset_both();

    // status right after reset, before the clears end
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, '0, {35{1'b1}});
    ring_expect(TOP, A_TOP_STATUS, '0, {35{1'b1}});

    // reset values, write-only and unused addresses
    expect_all_registers();
    for (int k = 0; k <= TOP; k++) begin
      ring_expect(k, A_COMMIT, '0, {35{1'b1}});
      ring_expect(k, 7'h07, '0, {35{1'b1}});
      ring_expect(k, 7'h40, '0, {35{1'b1}});
    end
    ring_expect(0, 7'h05, '0, {35{1'b1}});
    ring_expect(TOP, 7'h18, '0, {35{1'b1}});

    // a distinct value in every register, then all ones above the width
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 4; a++) write_register(k, a, 35'h2_5A5A_5A5A ^ 35'(k * 32'h0101_0101 + a * 32'h1111_0000 + 3));
    for (int a = 0; a < 6; a++) write_register(TOP, a, 35'h3_A5A5_A5A5 ^ 35'(a * 32'h0303_0303));
    expect_all_registers();
    ones = {35{1'b1}};
    for (int k = 0; k < 4; k++) for (int a = 0; a < 4; a++) write_register(k, a, ones);
    for (int a = 0; a < 6; a++) write_register(TOP, a, ones);
    expect_all_registers();

    // writes to read-only, write-only and unused addresses change nothing
    for (int k = 0; k < 4; k++) begin
      ring_write(k, A_BAND_STATUS, ones);
      ring_write(k, 7'h05, ones);
      ring_write(k, 7'h40, ones);
    end
    ring_write(TOP, A_TOP_STATUS, ones);
    for (int a = 'h10; a < 'h18; a++) ring_write(TOP, 7'(a), '0);
    ring_write(TOP, 7'h07, ones);
    ring_write(TOP, 7'h18, ones);
    expect_all_registers();
    for (int k = 0; k < 4; k++) ring_expect(k, 7'h05, '0, {35{1'b1}});
    ring_expect(TOP, 7'h07, '0, {35{1'b1}});

    // every unused address one bit away from a register takes no write and reads 0, in one band, whose
    // node the others repeat, and in the top
    for (int k = 0; k <= TOP; k += TOP)
      for (int a = 0; a < 128; a++)
        if (near_register(k, a)) begin
          ring_write(k, 7'(a), ones);
          ring_expect(k, 7'(a), '0, {35{1'b1}});
        end
    expect_all_registers();

    // broadcast write reaches every node at that address
    write_register(BROADCAST, 1, 35'h0000_4321);
    write_register(BROADCAST, 2, 35'h0000_0123);
    expect_all_registers();

    // targets 5 and 6 address no node: a write changes nothing, a read comes back as sent
    ring_write(5, 7'h00, 35'h7_0F0F_0F0F);
    ring_write(6, 7'h01, 35'h7_0F0F_0F0F);
    ring_send(1'b0, 6, 7'h02, 35'h5_5555_5555, 1'b0, '0, '0, id);
    expect_all_registers();

    // a byte with bit 7 set starts a new frame wherever it comes
    fork
      begin
        logic [55:0] bytes;
        bytes = frame_bytes(1'b1, 1, A_NCO_FREQ, 35'h0_0BAD_0BAD);
        for (int i = 0; i < 3; i++) begin
          @(negedge ring_clk);
          ring_in = bytes[8 * i +: 8];
        end
      end
    join
    // the cut frame must not reach the checker, so it is not queued; the next frame follows at once
    write_register(2, 0, 35'h0_600D_600D);
    expect_all_registers();
    ring_drain();

    // The top's shadows follow only the writes that end: a write to N_BINS cut after byte 5 leaves band 2
    // and its shadow as they were, and three writes that follow one another with no idle byte each take
    // effect whole, in the bands and in the top's shadows alike. Each value differs from the register's
    // in every 7-bit group within its width, so a shadow that took the data bytes before byte 6 had passed
    // reads back wrong.
    fork
      begin
        logic [55:0] bytes;
        bytes = frame_bytes(1'b1, 2, A_N_BINS, 35'h0_0000_0A55);
        for (int i = 0; i < 6; i++) begin
          @(negedge ring_clk);
          ring_in = bytes[8 * i +: 8];
        end
      end
    join
    write_register(1, A_RANGE_ZERO, 35'h0_0000_2B6D, 1'b0);
    write_register(3, A_N_BINS, 35'h0_0000_0693, 1'b0);
    write_register(0, A_RANGE_ZERO, 35'h0_0000_D4B2);
    expect_all_registers();
    ring_drain();

    // the clears and the top's wait have ended by now
    while (cycle <= START_WAIT + 672) @(negedge clk);
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, 35'b001, 35'b101);
    ring_expect(TOP, A_TOP_STATUS, 35'b0010, 35'b1111);

    // run with every band disabled: launches on schedule and no stream word
    apply_records();
    wait_rises(4);
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, 35'b101, 35'b101);
    ring_expect(TOP, A_TOP_STATUS, 35'b0110, 35'b1111);
    expect_all_registers();
    ring_drain();
    wait_rises(6);

    // Scan mode bypasses the reset synchronizers, so ring_rst_n ends with the pin and a frame whose
    // byte 0 arrives at the first rising edge after the release is taken.
    scan_mode = 1'b1;
    @(posedge ring_clk);
    #(7.7);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(5.1);
    ring_rst_n = 1'b1;
    registers_reset();
    write_register(1, A_NCO_FREQ, 35'h0_CAFE_F00D);
    expect_all_registers();
    ring_drain();

    // rst_n in scan mode: the core takes the ring's set again, clears, and launches on schedule
    program_record(0);
    ring_drain();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    release_core(1'b1, 0.0);
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, '0, {35{1'b1}});
    ring_expect(TOP, A_TOP_STATUS, '0, 35'b0110);
    ring_drain();
    wait_epoch(2, "rst_n in scan mode");
    wait_rises(3);
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, 35'b101, 35'b101);
    ring_expect(TOP, A_TOP_STATUS, 35'b0110, 35'b1111);
    scan_mode = 1'b0;
    ring_drain();
  endtask

  // LIVE_ONLY set and cleared through the records, a ring reset alone in mid-traffic in the event shot, and
  // the node's read-back after every record
  task automatic run_live_only();
    bit ring_reset_done;
    ring_reset_done = 1'b0;
    reset_both();
    for (int r = 0; r < record_count; r++) begin
      if (!ring_reset_done && record_value(r, R_SHOT) > case_word(C_SHOTS)) begin
        wait_rises(case_word(C_SHOTS) + 1);
        repeat (2 * record_value(r - 1, R_SHOT_PERIOD)) @(posedge clk);
        $display("INFO %s: ring_rst_n alone at cycle %0d", test, cycle);
        ring_reset_pulse(RING_PERIOD_NS * 1.5 + 2.9);
        expect_register(TOP, A_TOP_CONTROL);
        expect_register(TOP, 0);
        ring_reset_done = 1'b1;
      end
      if (applied_kind(r)) apply_record(r);
      expect_register(TOP, A_TOP_CONTROL);
    end
    ring_drain();
    wait_stream();
  endtask

  // LIVE_ONLY in force, then ring_rst_n alone in mid-traffic, the set written again without a commit and
  // with its own LIVE_ONLY, and rst_n alone in mid-traffic. The core takes the written set after the release.
  task automatic run_live_reset();
    int restart;
    restart = 0;
    for (int r = 0; r < record_count; r++) if (record_value(r, R_KIND) == RESTART_SET) restart = r;
    reset_both();
    apply_records();
    expect_register(TOP, A_TOP_CONTROL);

    wait_rises(1);
    repeat (100) @(posedge clk);
    $display("INFO %s: ring_rst_n alone at cycle %0d", test, cycle);
    ring_reset_pulse(RING_PERIOD_NS * 1.5 + 2.9);
    expect_register(TOP, A_TOP_CONTROL);
    program_record(restart);
    expect_register(TOP, A_TOP_CONTROL);
    ring_drain();

    wait_rises(case_word(C_SHOTS) + 1);
    if (rises > case_word(C_SHOTS) + 1) fail("the set was written again too late for the rst_n shot");
    repeat (4 * record_value(0, R_SHOT_PERIOD) / 3) @(posedge clk);
    @(negedge ring_clk);
    #(7.3);
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    expect_register(TOP, A_TOP_CONTROL);
    repeat (20) @(posedge clk);
    @(posedge ring_clk);
    release_core(1'b1, $realtime + RING_PERIOD_NS / 2.0);
    expect_register(TOP, A_TOP_CONTROL);
    ring_drain();
    wait_epoch(2, "rst_n");
    wait_stream();
  endtask

  // Sections
  int section_period = 0;

  function automatic int section_end(int s);
    return s + 1 < sections ? section_first[s + 1] : record_count;
  endfunction

  // The launch schedule of one epoch. A stop ends the launches at its shot, and the shot counter of the
  // bench runs on at the last period, so that the strobes of the last shot are still expected.
  function automatic void section_schedule(int first, int last);
    int current;
    int period;
    current = -1;
    period = 0;
    shot_start[0] = 0;
    for (int x = 0; x <= MAX_SHOTS; x++) begin
      for (int r = first; r < last; r++)
        if (record_value(r, R_SHOT) == x) begin
          if (r == first || record_value(r, R_KIND) inside {ACCEPTED_SET, CHAINED_SET, RECOMMITTED_SET, BANDS_ALONE_SET,
                                                            TOP_ACCEPTED_SET})
            current = r;
          else if (record_value(r, R_KIND) == STOP_SET)
            current = -1;
        end
      shot_record[x] = current;
      if (x > 0) shot_start[x] = shot_start[x - 1] + 4 * period;
      if (current >= 0) period = record_value(current, R_SHOT_PERIOD);
    end
  endfunction

  // Each section's words follow the last section's in the band files, and its print limits start afresh
  function automatic void begin_section(int s);
    int first;
    first = section_first[s];
    section_schedule(first, section_end(s));
    section_period = 4 * record_value(first, R_SHOT_PERIOD);
    for (int k = 0; k < 4; k++) begin
      got[k] = record_value(first, R_SECTION_FIRST + k);
      required[k] = got[k] + record_value(first, R_SECTION_REQUIRED + k);
      available[k] = s + 1 < sections ? record_value(section_first[s + 1], R_SECTION_FIRST + k)
                                      : case_word(C_AVAILABLE + k);
      stream_shown[k] = 0;
    end
    launch_shown = 0;
    $display("INFO %s: section %0d, records %0d to %0d, words required %0d/%0d/%0d/%0d", test, s, first,
             section_end(s) - 1, required[0] - got[0], required[1] - got[1], required[2] - got[2],
             required[3] - got[3]);
  endfunction

  // rst_n asserted between ring edges, and the next section loaded once the monitor has seen it
  int asserted_cycle = 0;

  task automatic assert_core_reset(int s);
    @(negedge ring_clk);
    #(7.3);
    rst_n = 1'b0;
    asserted_cycle = cycle;
    $display("INFO %s: rst_n asserted for section %0d at cycle %0d", test, s, cycle);
    @(negedge clk);
    @(posedge clk);
    begin_section(s);
  endtask

  // Power-up order: both resets low, the ring released first, and the set written and committed while
  // rst_n is still held. No node may request before the release, so busy reads 0 until the COMMIT.
  task automatic power_up_commit(int r);
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    judging = 1'b1;
    begin_section(0);
    repeat (3) @(posedge ring_clk);
    #(11.1);
    ring_rst_n = 1'b1;
    registers_reset();
    repeat (2) @(posedge ring_clk);
    program_record(r);
    ring_expect(TOP, A_TOP_STATUS, '0, 35'b1000);
    ring_write(BROADCAST, A_COMMIT, '0);
    ring_expect(TOP, A_TOP_STATUS, 35'b1000, 35'b1000);
    ring_drain();
    release_core(1'b1, 0.0);
  endtask

  // Power-up order, ring_rst_n released before rst_n, and no register written until the request after the
  // release has ended and the clears are done. Every band then holds its reset values and has committed only
  // through that request. The first set, the reset values with RUN 1, is committed to the top alone, and its
  // first launch follows one ring cycle and about TOP_COMMIT_LAUNCH clocks after the top's node takes byte 6.
  // Where none comes, the set is committed again to every node, so that the later sections still run.
  localparam int TOP_COMMIT_LAUNCH = 75;
  localparam real LAUNCH_TOLERANCE = 2.0;

  task automatic power_up_top_commit();
    logic [34:0] status;
    bit ok;
    int polls;
    int limit;
    real taken;
    real seen;
    real expected;
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    judging = 1'b1;
    begin_section(0);
    repeat (3) @(posedge ring_clk);
    #(11.1);
    ring_rst_n = 1'b1;
    registers_reset();
    repeat (2) @(posedge ring_clk);
    release_core(1'b0, 0.0);
    accepted_cycle = -1;

    // the request after the release, and the clears
    polls = 0;
    do begin
      ring_read(TOP, A_TOP_STATUS, status, ok);
      polls++;
    end while (ok && (status[S_BUSY] || !status[S_CLEARS_DONE]) && polls < 100);
    ring_expect(TOP, A_TOP_STATUS, 35'b0010, 35'b1111);
    ring_drain();
    $display("INFO %s: request and clears done %0d cycles after the rst_n release", test, cycle - release_cycle);

    apply_record(0);
    // byte 6 of the COMMIT reaches the top's node at ring edge start + 12
    taken = ring_rise_time[(frame_start[commit_frame % FRAMES] + 12) % 1024];
    limit = cycle + 4 * TOP_COMMIT_LAUNCH;
    while (epoch == 0 && cycle < limit) @(negedge clk);
    if (epoch == 0) begin
      fail("no launch after the COMMIT to the top alone");
      commit(1'b0);
      limit = cycle + 4 * TOP_COMMIT_LAUNCH;
      while (epoch == 0 && cycle < limit) @(negedge clk);
      if (epoch == 0) begin
        fail("no launch after a COMMIT to every node");
        finish_run();
      end
    end else begin
      seen = (epoch_time - period_ns / 2.0 - taken) / period_ns;
      expected = RING_PERIOD_NS / period_ns + TOP_COMMIT_LAUNCH;
      if (seen < expected - LAUNCH_TOLERANCE || seen > expected + LAUNCH_TOLERANCE)
        fail($sformatf("first launch %0.1f clocks after the top's node took the COMMIT, expected %0.1f", seen,
                       expected));
      else
        $display("INFO %s: first launch %0.1f clocks after the top's node took the COMMIT", test, seen);
    end
    ring_expect(TOP, A_TOP_STATUS, 35'b0110, 35'b1111);
  endtask

  // rst_n alone in mid-traffic, and 20 clocks later the set written into the nodes, with or without a
  // COMMIT. Busy reads 0 until a COMMIT is written and 1 after it, and the release comes about 200 clocks
  // after the assertion, once the frames have passed.
  task automatic reset_and_write(int s, bit with_commit);
    assert_core_reset(s);
    while (cycle < asserted_cycle + 20) @(posedge clk);
    program_record(section_first[s]);
    ring_expect(TOP, A_TOP_STATUS, '0, 35'b1000);
    if (with_commit) begin
      ring_write(BROADCAST, A_COMMIT, '0);
      ring_expect(TOP, A_TOP_STATUS, 35'b1000, 35'b1000);
    end
    ring_drain();
    while (cycle < asserted_cycle + 200) @(negedge clk);
    release_core(1'b1, 0.0);
  endtask

  // The set is written before rst_n, and a COMMIT to the top alone reaches the top's node at the first
  // ring edge after rst_n is asserted, before the ring side has seen the reset, so its request is launched
  // and then dropped. Busy must read 1 through the rest of the reset and the set must launch at W + 4.
  task automatic reset_under_top_commit(int s);
    int id;
    int next;
    real edge_time;
    ring_expect(TOP, A_TOP_STATUS, '0, 35'b1000);
    ring_drain();
    next = frame_tail;
    fork
      ring_send(1'b1, TOP, A_COMMIT, '0, 1'b0, '0, '0, id);
      begin
        int start;
        while (frame_tail <= next) @(negedge ring_clk);
        start = frame_start[next % FRAMES];
        while (ring_cycle < start + 11) @(negedge ring_clk);
        edge_time = ring_rise_time[(start + 11) % 1024] + RING_PERIOD_NS;
        #(edge_time - 12.7 - $realtime);
        rst_n = 1'b0;
        asserted_cycle = cycle;
        $display("INFO %s: rst_n asserted for section %0d at cycle %0d, %0.1fns before the top's node takes a COMMIT",
                 test, s, cycle, edge_time - $realtime);
      end
    join
    @(negedge clk);
    @(posedge clk);
    begin_section(s);
    repeat (3) ring_expect(TOP, A_TOP_STATUS, 35'b1000, 35'b1000);
    ring_drain();
    while (cycle < asserted_cycle + 200) @(negedge clk);
    release_core(1'b1, 0.0);
  endtask

  // The set is written before rst_n, which is held for 40 clocks
  task automatic reset_after_write(int s);
    assert_core_reset(s);
    repeat (40) @(posedge clk);
    release_core(1'b1, 0.0);
  endtask

  // ring_rst_n alone while the section streams, then every register written again with the next section's
  // set and no COMMIT, so that after the next release of rst_n the bands have committed only through the
  // nodes' own request
  task automatic ring_reset_and_write(int r);
    ring_drain();
    $display("INFO %s: ring_rst_n alone at cycle %0d, then every register written without a COMMIT", test, cycle);
    ring_reset_pulse(RING_PERIOD_NS * 1.5 + 2.9);
    write_every_register(r);
    ring_drain();
  endtask

  // The first launch of the section's epoch. Where none comes, the set is committed again so that the
  // later sections still run, and the section has failed.
  task automatic await_section(int s);
    int number;
    int released;
    int limit;
    number = epoch + 1;
    released = cycle;
    limit = released + RESTART_LAUNCH + 2 * section_period + 200;
    while (epoch < number && cycle < limit) @(negedge clk);
    if (epoch < number) begin
      fail($sformatf("section %0d: no launch within %0d cycles after the rst_n release", s, limit - released));
      commit(1'b0);
      limit = cycle + 4 * section_period + 200;
      while (epoch < number && cycle < limit) @(negedge clk);
      if (epoch < number) begin
        fail($sformatf("section %0d: no launch after a second commit", s));
        finish_run();
      end
    end
    ring_expect(TOP, A_TOP_STATUS, 35'b0110, 35'b1111);
  endtask

  // A set committed 2 clocks after a shot start, and right after it the next set written, whose commit
  // follows 2 clocks after the first set's own first shot starts
  task automatic chained_commits(int first, int second);
    program_record(first);
    if (rises > record_value(first, R_SHOT)) fail($sformatf("record %0d: shot %0d already began before its commit", first,
                                                           record_value(first, R_SHOT)));
    wait_rises(record_value(first, R_SHOT));
    ring_write(BROADCAST, A_COMMIT, '0);
    program_record(second);
    commit_verdict(1'b0);
    if (rises > record_value(second, R_SHOT)) fail($sformatf("record %0d: shot %0d already began before its commit", second,
                                                            record_value(second, R_SHOT)));
    wait_rises(record_value(second, R_SHOT));
    commit(1'b0);
  endtask

  // A set with RUN = 0 committed 200 clocks into the shot before its own, then a set with RUN = 1
  // committed 2 clocks after the stop, which the top must judge against the set that ran
  int stop_clock = -1;

  task automatic stop_then_commit(int stop, int later);
    int shot;
    int mark;
    shot = record_value(stop, R_SHOT);
    if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", stop, shot));
    wait_rises(shot);
    mark = cycle;
    program_record(stop);
    while (cycle < mark + 200) @(negedge clk);
    ring_write(BROADCAST, A_COMMIT, '0);
    program_record(later);
    // the stop was accepted and its handshake has ended
    ring_expect(TOP, A_TOP_STATUS, '0, 35'b1001);
    while (!(epoch_on && cycle - base >= shot_start[shot] + 2)) @(negedge clk);
    stop_clock = base + shot_start[shot];
    commit(1'b1);
  endtask

  // Band 0's N_BINS committed to band 0 alone, then ring_rst_n alone. Band 0 keeps what it took while the
  // top's node loses its copy, so the top's values written again and committed to the top alone must be
  // refused, and band 0 must not apply what it took.
  task automatic lost_band_commit(int r);
    wait_rises(record_value(r, R_SHOT) + 1);
    write_register(0, 2, 35'(record_value(r, R_N_BINS)));
    ring_write(0, A_COMMIT, '0);
    ring_drain();
    ring_expect(0, A_BAND_STATUS, 35'b010, 35'b010);
    ring_drain();
    $display("INFO %s: ring_rst_n alone after a commit to band 0 at cycle %0d", test, cycle);
    ring_reset_pulse(RING_PERIOD_NS * 1.5 + 2.9);
    program_top(r);
    commit_to(TOP, 1'b1);
    ring_expect(0, A_BAND_STATUS, 35'b010, 35'b010);
  endtask

  // A commit to every node cut by ring_rst_n between band 0's take and the top's sight of byte 6. Band k's
  // node raises its request at ring edge start + 9 + k, and its core keeps the capture if the request is
  // still high about 27 ns later. A cut 86 ns after band 0's request falls at least 15 ns clear of the
  // points at which bands 1 and 2 keep theirs, so bands 0 and 1 hold the set, bands 2 and 3 do not, and
  // neither does the top's node, which takes byte 6 at edge start + 12.
  localparam real TORN_CUT_NS = 86.0;

  task automatic torn_commit(int r);
    int id;
    int next;
    real edge_time;
    wait_rises(record_value(r, R_SHOT) + 1);
    program_record(r);
    ring_drain();
    next = frame_tail;
    fork
      ring_send(1'b1, BROADCAST, A_COMMIT, '0, 1'b0, '0, '0, id);
      begin
        int start;
        while (frame_tail <= next) @(negedge ring_clk);
        start = frame_start[next % FRAMES];
        while (ring_cycle < start + 9) @(negedge ring_clk);
        edge_time = ring_rise_time[(start + 9) % 1024];
        #(edge_time + TORN_CUT_NS - $realtime);
        ring_rst_n = 1'b0;
        $display("INFO %s: commit to every node cut %0.1fns after band 0's request, cycle %0d", test,
                 $realtime - edge_time, cycle);
        #(RING_PERIOD_NS * 1.5 + 2.9);
        ring_rst_n = 1'b1;
        registers_reset();
      end
    join
    while (!ring_rst_n) @(negedge ring_clk);
    repeat (2) @(posedge ring_clk);

    // bands 0 and 1 hold the torn set as pending, and still hold it after the refusal
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, k < 2 ? 35'b010 : 35'b000, 35'b010);
    program_top(r);
    commit_to(TOP, 1'b1);
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, k < 2 ? 35'b010 : 35'b000, 35'b010);
  endtask

  // ring_rst_n alone, then the running band values committed again to band 0 alone, and next to bands 1
  // and 2. The top's values committed to the top alone must be refused after each step, since band 3 is
  // still unknown to the top's node, and the bands keep what they took as pending. The set committed to
  // every node is then taken at its shot.
  task automatic recommit_bands(int r);
    int shot;
    shot = record_value(r, R_SHOT);
    ring_drain();
    $display("INFO %s: ring_rst_n alone at cycle %0d", test, cycle);
    ring_reset_pulse(RING_PERIOD_NS * 1.5 + 2.9);

    // band 0 known
    program_band(r, 0);
    ring_write(0, A_COMMIT, '0);
    ring_drain();
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, k == 0 ? 35'b010 : 35'b000, 35'b010);
    program_top(r);
    commit_to(TOP, 1'b1);

    // bands 0 to 2 known
    for (int k = 1; k < 3; k++) begin
      program_band(r, k);
      ring_write(k, A_COMMIT, '0);
    end
    ring_drain();
    commit_to(TOP, 1'b1);
    for (int k = 0; k < 4; k++) ring_expect(k, A_BAND_STATUS, k < 3 ? 35'b010 : 35'b000, 35'b010);

    // every band known
    program_record(r);
    if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", r, shot));
    wait_rises(shot);
    commit(1'b0);
  endtask

  // Every band committed alone with the record's band values, after the top has accepted the set before and
  // ahead of that set's first shot. Each switch mark of that set must still apply its own band values, and
  // the record's top values committed to the top alone are judged with the new band values and take them
  // at the record's shot.
  task automatic bands_alone_commit(int r);
    int accepted_shot;
    int shot;
    accepted_shot = record_value(r - 1, R_SHOT);
    shot = record_value(r, R_SHOT);
    for (int k = 0; k < 4; k++) begin
      program_band(r, k);
      ring_write(k, A_COMMIT, '0);
    end
    ring_drain();

    // band 3's core takes the last commit about when its frame returns
    repeat (4) @(negedge ring_clk);
    if (rises > accepted_shot)
      fail($sformatf("record %0d: the commits to each band alone ended after shot %0d began", r, accepted_shot));
    else
      $display("INFO %s: commits to each band alone taken %0d clocks before shot %0d", test,
               base + shot_start[accepted_shot] - cycle, accepted_shot);

    program_top(r);
    if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", r, shot));
    wait_rises(shot);
    commit_to(TOP, 1'b0);
  endtask

  // Band STATUS at the end of the clears. Counted in rising edges of clk after rst_n rises, the core
  // leaves reset after the two synchronizer edges, its last clear write comes N / 4 edges later and the
  // STATUS register takes clear done one edge after that.
  localparam int CLEAR_STATUS_EDGE = SYNC_STAGES + MAX_BINS / 4 + 1;
  localparam real STATUS_MARGIN_NS = 1.0;

  function automatic real ring_edge_time(int number);
    return RING_PHASE_NS + (number - 0.5) * RING_PERIOD_NS;
  endfunction

  // Release rst_n 1.5 ns after the first falling edge of clk for which a ring edge falls in the clock
  // after edge `edge_number`, at least STATUS_MARGIN_NS clear of both clk edges, and give that ring edge
  // and its lead on the clk edge. At 8.000 ns every fifth clock holds one, 5.3 ns after its rising edge.
  task automatic release_before_ring_edge(int edge_number, output int ring_edge, output real lead);
    real half;
    real fall;
    real window;
    @(negedge clk);
    fall = $realtime;
    @(posedge clk);
    half = $realtime - fall;
    forever begin
      @(negedge clk);
      window = $realtime + half + (edge_number - 1) * 2.0 * half;
      ring_edge = int'($ceil((window + STATUS_MARGIN_NS - RING_PHASE_NS) / RING_PERIOD_NS + 0.5));
      if (ring_edge_time(ring_edge) < window + 2.0 * half - STATUS_MARGIN_NS) break;
    end
    lead = ring_edge_time(ring_edge) - window;
    #(RELEASE_AFTER_FALL_NS);
    rst_n = 1'b1;
    release_cycle = cycle;
    release_held = 1'b1;
  endtask

  // Byte i of a frame passes band k's node at ring edge start + 2 + i + k, and the read shows the core's
  // state two ring edges before byte 2 passes, so the frame starts at edge `sample` - 2 - k
  task automatic read_band_status_at(int k, int sample, output logic [34:0] value, output bit ok);
    int id;
    @(negedge ring_clk);
    if (ring_cycle > sample - 3 - k) begin
      fail($sformatf("band %0d STATUS read for ring edge %0d is too late to start at edge %0d", k, sample, ring_cycle));
      ok = 1'b0;
      return;
    end
    while (ring_cycle < sample - 3 - k) @(negedge ring_clk);
    ring_send(1'b0, k, A_BAND_STATUS, '0, 1'b0, '0, '0, id);
    if (frame_start[id % FRAMES] != sample - 2 - k)
      fail($sformatf("band %0d STATUS read started at ring edge %0d, not %0d", k, frame_start[id % FRAMES], sample - 2 - k));
    while (!frame_done[id % FRAMES]) @(negedge ring_clk);
    value = frame_value[id % FRAMES];
    ok = !frame_cut[id % FRAMES];
  endtask

  // Eight releases of rst_n, two for each band, with band k's STATUS read at a ring edge that falls in
  // the clock before its clear done reaches STATUS, and then in the clock after. The reads must give 0 and
  // then 1, which pins the rise to one clk edge in every band. A core that leaves reset one edge early
  // reads 1 in the first. rst_n is asserted again 27 ns after each sampling ring edge, before the wait
  // ends, and a ninth release starts the section's epoch.
  task automatic timed_clear_releases(int s);
    int sample;
    real lead;
    logic [34:0] value;
    bit ok;
    bit done;
    assert_core_reset(s);
    for (int step = 0; step < 8; step++) begin
      int k;
      bit after;
      k = step / 2;
      after = step % 2;
      repeat (40) @(posedge clk);
      ring_drain();
      release_before_ring_edge(CLEAR_STATUS_EDGE - 1 + after, sample, lead);
      fork
        read_band_status_at(k, sample, value, ok);
        begin
          while (ring_cycle < sample) @(negedge ring_clk);
          #(7.3);
          rst_n = 1'b0;
        end
      join
      done = value[0];
      if (!ok || done !== after)
        fail($sformatf("band %0d STATUS 0x%0x sampled %0.1fns after clk edge %0d of the release, clear done %0d expected",
                       k, value, lead, CLEAR_STATUS_EDGE - 1 + after, after));
      else
        $display("INFO %s: band %0d STATUS 0x%0x sampled %0.1fns after clk edge %0d of the release", test, k, value,
                 lead, CLEAR_STATUS_EDGE - 1 + after);
    end
    repeat (40) @(posedge clk);
    release_core(1'b1, 0.0);
  endtask

  // The records of a section after its first
  task automatic apply_section(int s);
    int last;
    last = section_end(s);
    stop_clock = -1;
    for (int r = section_first[s] + 1; r < last; r++) begin
      case (record_value(r, R_KIND))
        ACCEPTED_SET: begin
          if (r + 1 < last && record_value(r + 1, R_KIND) == CHAINED_SET) begin
            chained_commits(r, r + 1);
            r++;
          end else begin
            apply_record(r);
          end
        end
        REFUSED_SET, TOP_ACCEPTED_SET: apply_record(r);
        TOP_REFUSED_SET: begin
          program_record(r);
          if (record_value(r, R_SHOT) >= 0) wait_rises(record_value(r, R_SHOT) + 1);
          commit_to(TOP, 1'b1);
          for (int k = 0; k < 4; k++) expect_register(TOP, 'h10 + k);
        end
        LOST_BAND_SET: lost_band_commit(r);
        TORN_SET: torn_commit(r);
        RECOMMITTED_SET: recommit_bands(r);
        BANDS_ALONE_SET: bands_alone_commit(r);
        STOP_SET: begin
          if (r + 1 >= last || record_value(r + 1, R_KIND) != STOP_REFUSED_SET) begin
            fail($sformatf("record %0d: a stop must be followed by the set committed after it", r));
            finish_run();
          end
          stop_then_commit(r, r + 1);
          r++;
        end
        default: begin
          fail($sformatf("record %0d: kind %0d has no place in a section", r, record_value(r, R_KIND)));
          finish_run();
        end
      endcase
    end
  endtask

  // The section's words, and after a stop one period more without a launch
  task automatic close_section(int s);
    int limit;
    limit = cycle + 8 * section_period + 2000;
    while (!stream_complete() && cycle < limit) @(negedge clk);
    if (s + 1 < sections)
      for (int k = 0; k < 4; k++)
        if (got[k] < required[k])
          fail($sformatf("section %0d, band %0d: %0d words seen, %0d expected", s, k,
                         got[k] - record_value(section_first[s], R_SECTION_FIRST + k),
                         required[k] - record_value(section_first[s], R_SECTION_FIRST + k)));
    if (stop_clock >= 0)
      while (cycle < stop_clock + section_period + 200) @(negedge clk);
    ring_drain();
    repeat (16) @(negedge clk);
  endtask

  // Sets that reach the core through a reset of rst_n, a commit to one node, a chain of commits, a stop
  // and a reset of ring_rst_n, alone or followed by one of rst_n. Each section is an epoch of its own, so
  // that a fault in one leaves the next one's words alone.
  task automatic run_sections();
    int kind;
    if (sections == 0 || !(record_value(0, R_KIND) inside {RESET_COMMITTED_SET, TOP_ACCEPTED_SET})) begin
      fail("a run of sections starts with a set committed during the power-up reset or to the top alone after it");
      finish_run();
    end
    for (int s = 0; s < sections; s++) begin
      kind = record_value(section_first[s], R_KIND);
      if (s == 0 && kind == TOP_ACCEPTED_SET) begin
        power_up_top_commit();
      end else if (s == 0) begin
        power_up_commit(0);
      end else if (kind == RESTART_SET) begin
        if (stop_clock < 0) begin
          wait_rises(rises + 1);
          repeat (section_period / 2) @(posedge clk);
        end
        reset_after_write(s);
      end else if (kind == RING_RESET_WRITTEN_SET) begin
        // half a period of the set that runs, which may differ from the section's first
        if (stop_clock < 0) begin
          wait_rises(rises + 1);
          repeat ((shot_start[shot_now + 1] - shot_start[shot_now]) / 2) @(posedge clk);
        end
        reset_after_write(s);
      end else if (kind == RESET_TOP_COMMIT_SET) begin
        if (stop_clock < 0) wait_rises(rises + 1);
        reset_under_top_commit(s);
      end else if (kind == TIMED_CLEAR_SET) begin
        if (stop_clock < 0) begin
          wait_rises(rises + 1);
          repeat (section_period / 2) @(posedge clk);
        end
        timed_clear_releases(s);
      end else begin
        if (stop_clock < 0) begin
          wait_rises(rises + 1);
          repeat (section_period / 2) @(posedge clk);
        end
        reset_and_write(s, kind == RESET_COMMITTED_SET);
      end
      if (!(s == 0 && kind == TOP_ACCEPTED_SET)) await_section(s);
      apply_section(s);
      // a set that the next epoch takes from the nodes is written while this one streams
      if (s + 1 < sections &&
          record_value(section_first[s + 1], R_KIND) inside {RESTART_SET, RESET_TOP_COMMIT_SET, TIMED_CLEAR_SET})
        program_record(section_first[s + 1]);
      else if (s + 1 < sections && record_value(section_first[s + 1], R_KIND) == RING_RESET_WRITTEN_SET) begin
        // the section's last set runs before the ring reset
        wait_rises(record_value(section_end(s) - 1, R_SHOT) + 1);
        ring_reset_and_write(section_first[s + 1]);
      end
      close_section(s);
    end
  endtask

  initial begin
    #0;
    void'($value$plusargs("test=%s", test));
    registers_reset();
    load_case();
    build_schedule();
    for (int k = 0; k < 4; k++) begin
      available[k] = case_word(C_AVAILABLE + k);
      required[k] = case_word(C_REQUIRED + k);
    end
    for (int i = 0; i < 4 * BAND_DEPTH; i++) word_cycle[i] = MAX_CYCLES;
    $display("INFO %s: clk %0.3fns, %0d records, words required %0d/%0d/%0d/%0d", test, period_ns, record_count,
             required[0], required[1], required[2], required[3]);
    if (sections > 0) run_sections();
    else case (test)
      "workload":  run_workload();
      "rst":       run_core_reset();
      "ring_rst":  run_ring_reset();
      "registers": run_registers();
      "live_only": run_live_only();
      "live_rst":  run_live_reset();
      "bins4096":  run_long_reset();
      default:     run_plain();
    endcase
    finish_run();
  end

endmodule
