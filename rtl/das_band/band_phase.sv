// Phase store of the band. Each 4-clock frame of the bin grid reads bin b in slot 0 and
// writes its new phase in slot 2, and the result leaves for band_out one cycle after the
// read data are registered. A reference beat writes in slot 1 or 3 and waits one cycle in
// a one-entry register when it arrives for slot 0 or 2. After every reset the four SRAMs
// are cleared, one word a cycle, during which no bin or reference is taken. Bin b lies in
// bank b[BIN_W-1:BIN_W-2] at word b[BIN_W-3:0].
module band_phase
  import das_pkg::*;
#(
  parameter int BIN_W = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  bin_types#(BIN_W)::dec_tag_t in_tag,
  input  logic        ref_valid,
  input  logic        ref_first,
  input  logic [15:0] ref_phase,
  output logic [35:0] result,
  output logic        enable_load,
  output logic        clear_done
);

  localparam int WORD_W = BIN_W - 2;

  logic        clearing;
  logic [WORD_W-1:0] clear_count;
  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic        read_now;
  logic        write_now;
  logic        ref_now;
  logic        ref_slot;
  logic        ref_arrive;
  logic [BIN_W-1:0] ref_bin;
  logic [BIN_W-1:0] ref_next_bin;
  logic        ref_wait;
  logic [BIN_W-1:0] ref_wait_bin;
  logic [15:0] ref_wait_phase;
  logic [BIN_W-1:0] ref_write_bin;
  logic [15:0] ref_write_phase;
  logic        ref_restart;
  logic        armed;
  logic        shot_xok;
  logic        first_read;
  logic        first_xok;
  logic        after_switch;
  logic        shot_dok;
  logic        first_dok;
  logic        read_restart;
  logic        read_valid;
  logic        read_first;
  logic        read_dok;
  logic        read_xok;
  logic [BIN_W-1:0] read_bin;
  logic [15:0] read_phase;
  logic        diff_valid;
  logic        diff_first;
  logic        diff_dok;
  logic        diff_xok;
  logic [BIN_W-1:0] diff_bin;
  logic [15:0] diff_phase;
  logic        diff_restart;
  logic [31:0] stored;
  logic [15:0] dphi;
  logic [15:0] xphi;
  logic        announce;
  logic [WORD_W-1:0] sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_bm;
  logic [3:0]  sram_men;
  logic [3:0]  sram_wen;
  logic [3:0]  sram_ren;
  logic [31:0] sram_dout [4];
  logic [3:0][31:0] read_data;
  logic        clear_clk;
  logic        ref_clk;
  logic        ref_enable;
  logic        ref_hold;
  logic        read_bin_clk;
  logic        diff_bin_clk;

  // Start-up clear
  // Gates are held open during reset, so that a simulation whose reset starts low still
  // clears the registers behind them.
  lib_clock_gate u_clear_gate (
    .clk        (clk),
    .enable     (clearing || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_count <= clear_count + 1'b1;
      if (&clear_count) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Slot of the coming edge; slot 0 is the edge after the CORDIC output register
  assign slot_next = in_valid ? 2'd0 : slot + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot_next;
    end
  end

  // Slot 0 read and slot 2 write of a bin
  assign read_now = in_valid && in_tag.bin_valid && clear_done;
  assign write_now = diff_valid;

  // Reference beats: bin count, window flag and slot wait
  assign ref_arrive = ref_valid && clear_done;
  assign ref_restart = !ref_valid && ref_first && clear_done;
  assign ref_bin = ref_first ? '0 : ref_next_bin;
  assign ref_slot = slot_next[0] && !read_now && !write_now;
  assign ref_now = ref_slot && (ref_wait || ref_arrive);
  assign ref_write_bin = ref_wait ? ref_wait_bin : ref_bin;
  assign ref_write_phase = ref_wait ? ref_wait_phase : ref_phase;
  assign ref_hold = ref_arrive && (ref_wait || !ref_slot);

  // The bin count and the wait register load only on a beat
  assign ref_enable = ref_arrive || ref_restart;

  lib_clock_gate u_ref_gate (
    .clk        (clk),
    .enable     (ref_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (ref_clk)
  );

  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_next_bin <= '0;
      ref_wait_bin <= '0;
      ref_wait_phase <= 16'd0;
    end else begin
      if (ref_arrive) begin
        ref_next_bin <= ref_bin + 1'b1;
      end else if (ref_restart) begin
        ref_next_bin <= '0;
      end
      if (ref_hold) begin
        ref_wait_bin <= ref_bin;
        ref_wait_phase <= ref_phase;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_wait <= 1'b0;
    end else if (ref_hold) begin
      ref_wait <= 1'b1;
    end else if (ref_slot) begin
      ref_wait <= 1'b0;
    end
  end

  // A first beat that reaches the band before bin 0 is read makes the shot's xok
  assign first_read = read_now && in_tag.bin == '0;
  assign first_xok = armed || (ref_arrive && ref_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      shot_xok <= 1'b0;
    end else begin
      if (first_read) begin
        armed <= 1'b0;
        shot_xok <= first_xok;
      end else if (ref_arrive && ref_first) begin
        armed <= 1'b1;
      end
    end
  end

  // The shot after a switch shot reads previous phases from the filters' restart, so dok
  // stays 0 for it too.
  assign first_dok = !in_tag.shot_switch && !after_switch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_switch <= 1'b0;
      shot_dok <= 1'b0;
    end else if (first_read) begin
      after_switch <= in_tag.shot_switch;
      shot_dok <= first_dok;
    end
  end

  // SRAM commands; only one access per edge outside the clear
  always_comb begin
    sram_men = 4'd0;
    sram_wen = 4'd0;
    sram_ren = 4'd0;
    sram_addr = ref_write_bin[WORD_W-1:0];
    sram_din = {diff_phase, ref_write_phase};
    sram_bm = 32'h0000_ffff;
    if (clearing) begin
      sram_men = 4'hf;
      sram_wen = 4'hf;
      sram_addr = clear_count;
      sram_din = 32'd0;
      sram_bm = 32'hffff_ffff;
    end else if (read_now) begin
      sram_men[in_tag.bin[BIN_W-1-:2]] = 1'b1;
      sram_ren[in_tag.bin[BIN_W-1-:2]] = 1'b1;
      sram_addr = in_tag.bin[WORD_W-1:0];
    end else if (write_now) begin
      sram_men[diff_bin[BIN_W-1-:2]] = 1'b1;
      sram_wen[diff_bin[BIN_W-1-:2]] = 1'b1;
      sram_addr = diff_bin[WORD_W-1:0];
      sram_bm = 32'hffff_0000;
    end else if (ref_now) begin
      sram_men[ref_write_bin[BIN_W-1-:2]] = 1'b1;
      sram_wen[ref_write_bin[BIN_W-1-:2]] = 1'b1;
    end
  end

  // A bank's read data are used only in the clock after its read, so the read-data
  // register loads only then.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_clk;

    // 512 words a bank for 2,048 bins, 1,024 for 4,096
    if (WORD_W == 9) begin : g_512
      sram_1p_512x32 u_sram (
        .clk(clk),
        .men(sram_men[bank]),
        .wen(sram_wen[bank]),
        .ren(sram_ren[bank]),
        .addr(sram_addr),
        .din(sram_din),
        .bm(sram_bm),
        .dout(sram_dout[bank])
      );
    end else begin : g_1024
      sram_1p_1024x32 u_sram (
        .clk(clk),
        .men(sram_men[bank]),
        .wen(sram_wen[bank]),
        .ren(sram_ren[bank]),
        .addr(sram_addr),
        .din(sram_din),
        .bm(sram_bm),
        .dout(sram_dout[bank])
      );
    end

    lib_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_valid && read_bin[BIN_W-1-:2] == bank),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    // Read-data register at the macro pins
    always_ff @(posedge read_clk) begin
      read_data[bank] <= sram_dout[bank];
    end
  end

  // Read stage
  // The bin tags are read only beside a valid bin, so they load only then. The phases
  // load in every clock, because diff_phase drives the SRAM data pins in every clock.
  lib_clock_gate u_read_bin_gate (
    .clk        (clk),
    .enable     (read_now || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_bin_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_dok <= 1'b0;
      read_xok <= 1'b0;
      read_phase <= 16'd0;
      read_restart <= 1'b0;
    end else begin
      read_valid <= read_now;
      read_first <= first_read;
      read_dok <= first_read ? first_dok : shot_dok;
      read_xok <= first_read ? first_xok : shot_xok;
      read_phase <= in_phase;
      read_restart <= in_valid && in_tag.restart;
    end
  end

  always_ff @(posedge read_bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
    end else begin
      read_bin <= in_tag.bin;
    end
  end

  // Difference stage, beside the registered read data
  lib_clock_gate u_diff_bin_gate (
    .clk        (clk),
    .enable     (read_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (diff_bin_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_first <= 1'b0;
      diff_dok <= 1'b0;
      diff_xok <= 1'b0;
      diff_phase <= 16'd0;
      diff_restart <= 1'b0;
    end else begin
      diff_valid <= read_valid;
      diff_first <= read_first;
      diff_dok <= read_dok;
      diff_xok <= read_xok;
      diff_phase <= read_phase;
      diff_restart <= read_restart;
    end
  end

  always_ff @(posedge diff_bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_bin <= '0;
    end else begin
      diff_bin <= read_bin;
    end
  end

  assign stored = read_data[diff_bin[BIN_W-1-:2]];
  assign dphi = diff_phase - stored[31:16];
  assign xphi = diff_phase - stored[15:0];

  // Next value of the result register: a bin's beat, or the announcement one cycle after
  // the sample before bin 0, with the switch shot flagged in its dok bit
  assign announce = in_valid && in_tag.pre_first && clear_done;

  always_comb begin
    result = 36'd0;
    if (diff_valid) begin
      result = {1'b1, diff_first, diff_dok, diff_xok, dphi, xphi};
    end else if (announce) begin
      result[34] = 1'b1;
      result[33] = in_tag.shot_switch;
    end
  end

  // The enable changes at the first sample after a restart, when it reaches the result
  assign enable_load = diff_restart;

endmodule
