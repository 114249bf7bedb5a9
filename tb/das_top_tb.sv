// Self-checking top-level testbench of das_top
`timescale 1ns/1ps

module das_top_tb;

  localparam int BAND_DEPTH = 8192;
  localparam int STIMULUS_DEPTH = 8192;
  localparam int CASE_WORDS = 512;
  localparam int MAX_RECORDS = 12;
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
  localparam int C_RECORD_BASE = 32;
  localparam int C_RECORD_SIZE = 32;
  localparam logic [31:0] CASE_MAGIC = 32'hDA5C_0001;

  // Record kinds and fields
  localparam int ACCEPTED_SET = 0;
  localparam int REFUSED_SET = 1;
  localparam int ALTERNATE_SET = 2;
  localparam int CUT_SET = 3;
  localparam int R_KIND = 0;
  localparam int R_SHOT = 1;
  localparam int R_SHOT_PERIOD = 2;
  localparam int R_OFFSET = 3;
  localparam int R_STROBE_WIDTH = 6;
  localparam int R_RUN = 7;
  localparam int R_FREQ = 8;
  localparam int R_RANGE_ZERO = 12;
  localparam int R_N_BINS = 16;
  localparam int R_CONTROL = 20;

  // Register addresses
  localparam logic [6:0] A_NCO_FREQ = 7'h00;
  localparam logic [6:0] A_RANGE_ZERO = 7'h01;
  localparam logic [6:0] A_BAND_STATUS = 7'h04;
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
  wire  [10:0] out_bin;
  wire  [1:0]  out_band;
  wire  [7:0]  ring_out;
  wire  [7:0]  scan_out;

  das_top dut (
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
  logic [27:0] expected [0:4*BAND_DEPTH-1];
  int stimulus_length = 1;
  int record_count = 0;

  function automatic int case_word(int index);
    return int'(case_words[index]);
  endfunction

  function automatic int record_value(int r, int field);
    return int'(case_words[C_RECORD_BASE + C_RECORD_SIZE * r + field]);
  endfunction

  function automatic bit accepted_kind(int r);
    return record_value(r, R_KIND) == ACCEPTED_SET || record_value(r, R_KIND) == CUT_SET;
  endfunction

  task automatic load_case();
    string name;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    case_dir = {"tests/cases/", test};
    $readmemh({case_dir, "/case.hex"}, case_words);
    if (case_words[C_MAGIC] !== CASE_MAGIC) begin
      fail($sformatf("%s/case.hex is missing or not a case file", case_dir));
      finish_run();
    end
    $readmemh("tests/cases/stimulus.hex", stimulus);
    for (int k = 0; k < 4; k++) begin
      name = $sformatf("%s/band%0d.hex", case_dir, k);
      if (case_word(C_AVAILABLE + k) > 0) $readmemh(name, expected, k * BAND_DEPTH, k * BAND_DEPTH + case_word(C_AVAILABLE + k) - 1);
    end
    stimulus_length = case_word(C_LENGTH);
    record_count = case_word(C_RECORDS);
    if (stimulus_length < 1 || stimulus_length > STIMULUS_DEPTH || record_count > MAX_RECORDS) begin
      fail("case file sizes out of range");
      finish_run();
    end
  endtask

  // Launch schedule from the accepted records
  int shot_start [0:MAX_SHOTS];
  int shot_record [0:MAX_SHOTS];

  task automatic build_schedule();
    int current;
    current = -1;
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
  int release_cycle = -1;
  int launch_errors = 0;
  int got [4] = '{0, 0, 0, 0};
  int available [4] = '{0, 0, 0, 0};
  int required [4] = '{0, 0, 0, 0};
  int first_epoch_words [4] = '{0, 0, 0, 0};
  int stream_errors [4] = '{0, 0, 0, 0};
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
    logic [27:0] word;
    logic [27:0] seen;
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
        for (int b = 0; b < 4; b++) begin
          got[b] = 0;
          required[b] = case_word(C_REQUIRED2 + b);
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
      rises = 0;
      shot_now = 0;
      $display("INFO %s: epoch %0d starts at cycle %0d (t=%0.1fns)", test, epoch, cycle, $realtime);
      if (release_cycle >= 0) begin
        if (cycle - release_cycle < 528)
          fail($sformatf("first launch %0d cycles after rst_n release, fewer than 528", cycle - release_cycle));
        else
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
      pair = stimulus[(cycle - base) % stimulus_length];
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
        if (launch_errors <= PRINT_LIMIT)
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
        if (stream_errors[k] <= PRINT_LIMIT)
          fail($sformatf("MISMATCH band %0d: extra word %0d (bin %0d phase 0x%05x) at cycle %0d",
                         k, index, out_bin, out_phase, cycle));
        else
          errors++;
      end else begin
        word = expected[k * BAND_DEPTH + index];
        word_cycle[k * BAND_DEPTH + index] = cycle;
        if (dump)
          $display("WORD band %0d word %0d cycle %0d: bin %0d phase 0x%05x, expected bin %0d phase 0x%05x", k, index,
                   cycle, out_bin, out_phase, word[27:17], word[16:0]);
        if (seen !== word) begin
          stream_errors[k]++;
          if (stream_errors[k] <= PRINT_LIMIT)
            fail($sformatf("MISMATCH band %0d word %0d: bin %0d phase 0x%05x expected, bin %0d phase 0x%05x seen, cycle %0d",
                           k, index, word[27:17], word[16:0], out_bin, out_phase, cycle));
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

  task automatic ring_send(bit write, int target, logic [6:0] addr, logic [34:0] data, bit check,
                           logic [34:0] expect_value, logic [34:0] mask, output int id);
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
    @(negedge ring_clk);
    ring_in = 8'h00;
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
      2: return 32'h0000_0FFF;
      3: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] top_width_mask(int addr);
    case (addr)
      0, 1, 2, 3: return 32'h0000_FFFF;
      4: return 32'h0000_00FF;
      5: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void registers_reset();
    for (int k = 0; k < 4; k++) begin
      band_reg[k][0] = 32'd0;
      band_reg[k][1] = 32'd0;
      band_reg[k][2] = 32'd2048;
      band_reg[k][3] = 32'd1;
    end
    top_reg[0] = 32'd2064;
    top_reg[1] = 32'd12;
    top_reg[2] = 32'd24;
    top_reg[3] = 32'd36;
    top_reg[4] = 32'd8;
    top_reg[5] = 32'd0;
  endfunction

  // A write through the ring, kept in the images (broadcast reaches every node)
  task automatic write_register(int target, int addr, logic [34:0] data);
    ring_write(target, 7'(addr), data);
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
  task automatic program_record(int r);
    for (int k = 0; k < 4; k++) begin
      if (band_reg[k][0] != 32'(record_value(r, R_FREQ + k))) write_register(k, 0, 35'(record_value(r, R_FREQ + k)));
      if (band_reg[k][1] != 32'(record_value(r, R_RANGE_ZERO + k))) write_register(k, 1, 35'(record_value(r, R_RANGE_ZERO + k)));
      if (band_reg[k][2] != 32'(record_value(r, R_N_BINS + k))) write_register(k, 2, 35'(record_value(r, R_N_BINS + k)));
      if (band_reg[k][3] != 32'(record_value(r, R_CONTROL + k))) write_register(k, 3, 35'(record_value(r, R_CONTROL + k)));
    end
    if (top_reg[0] != 32'(record_value(r, R_SHOT_PERIOD))) write_register(TOP, 0, 35'(record_value(r, R_SHOT_PERIOD)));
    for (int k = 1; k < 4; k++)
      if (top_reg[k] != 32'(record_value(r, R_OFFSET + k - 1))) write_register(TOP, k, 35'(record_value(r, R_OFFSET + k - 1)));
    if (top_reg[4] != 32'(record_value(r, R_STROBE_WIDTH))) write_register(TOP, 4, 35'(record_value(r, R_STROBE_WIDTH)));
    if (top_reg[5] != 32'(record_value(r, R_RUN))) write_register(TOP, 5, 35'(record_value(r, R_RUN)));
  endtask

  // Commit, wait for the handshake and check the verdict of the top
  task automatic commit_to(int target, bit refused);
    logic [34:0] status;
    bit ok;
    int polls;
    ring_write(target, A_COMMIT, '0);
    polls = 0;
    do begin
      ring_read(TOP, A_TOP_STATUS, status, ok);
      polls++;
    end while (ok && status[S_BUSY] && polls < 50);
    if (!ok || status[S_BUSY]) fail("commit handshake did not end");
    repeat (4) @(negedge ring_clk);
    ring_read(TOP, A_TOP_STATUS, status, ok);
    if (status[S_REFUSED] !== refused)
      fail($sformatf("commit: REFUSED = %0d, expected %0d (status 0x%x)", status[S_REFUSED], refused, status));
    else if (refused)
      $display("INFO %s: commit refused as expected at cycle %0d", test, cycle);
    else
      $display("INFO %s: commit accepted as expected at cycle %0d", test, cycle);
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

  // Record r takes effect at the start of its shot; refused ones are committed during theirs
  task automatic apply_record(int r);
    int shot;
    shot = record_value(r, R_SHOT);
    program_record(r);
    if (record_value(r, R_KIND) == ACCEPTED_SET) begin
      if (shot > 0) begin
        if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", r, shot));
        wait_rises(shot);
      end
      commit(1'b0);
    end else if (record_value(r, R_KIND) == REFUSED_SET) begin
      if (shot >= 0) wait_rises(shot + 1);
      commit(1'b1);
    end else if (record_value(r, R_KIND) == CUT_SET) begin
      cut_band_commit(cut_sets);
      cut_sets++;
      program_record(r);
      if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", r, shot));
      wait_rises(shot);
      commit_to(TOP, 1'b0);
    end
  endtask

  task automatic apply_records();
    for (int r = 0; r < record_count; r++) if (record_value(r, R_KIND) != ALTERNATE_SET) apply_record(r);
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
  task automatic reset_both();
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    judging = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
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
    limit = cycle + 2000 + 8 * record_value(0, R_SHOT_PERIOD);
    while (epoch < number && cycle < limit) @(negedge clk);
    if (epoch < number) begin
      fail($sformatf("no launch within %0d cycles after %s", limit - release_cycle, event_name));
      finish_run();
    end
  endtask

  task automatic wait_stream();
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

  // rst_n alone in mid-traffic, with the ring busy across it
  task automatic run_core_reset();
    logic [34:0] value;
    bit ok;
    reset_both();
    apply_records();
    wait_rises(case_word(C_SHOTS));
    repeat (4 * record_value(0, R_SHOT_PERIOD) / 2) @(posedge clk);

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

    // release just before a ring edge, whose frame is the first access after the reset
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 2.0 - 1.3);
    rst_n = 1'b1;
    release_cycle = cycle;
    ring_expect(1, A_BAND_STATUS, '0, {35{1'b1}});
    ring_expect(TOP, A_TOP_STATUS, '0, 35'b0110);
    ring_expect(3, A_BAND_STATUS, '0, {35{1'b1}});
    expect_register(3, 0);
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
    #(3.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_epoch(3, "the short rst_n pulse");
    wait_stream();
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

    // clears end 512 cycles after reset, so the status bits are set by now
    while (cycle <= 1200) @(negedge clk);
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
    #(period_ns * 0.6);
    rst_n = 1'b1;
    release_cycle = cycle;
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
    case (test)
      "workload":  run_workload();
      "rst":       run_core_reset();
      "ring_rst":  run_ring_reset();
      "registers": run_registers();
      default:     run_plain();
    endcase
    finish_run();
  end

endmodule
