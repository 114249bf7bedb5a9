// Cross-band phase continuity loop. Each of the four lanes prefetches U(b) from the U store in its own
// read slot, so that the value waits in the lane's prefetch register when the beat reaches the lane
// register, and the next edge adds the band's corrected step, sends U(b) to the next band's reference
// lane and queues the write-back in the lane's write register until its write slot. Lane m carries
// band 3 - m, and band 0 is the phase reference, so its offset estimate stays 0. The estimates of the
// other bands learn from live results, less the advance that W[k] * dphi / 256 predicts.
module top_loop #(
  parameter int BIN_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       beat_valid,
  input  logic [3:0]       beat_first,
  input  logic [3:0]       beat_announce,
  input  logic [3:0]       beat_switch,
  input  logic [3:0]       beat_dok,
  input  logic [3:0]       beat_xok,
  input  logic [3:0][15:0] beat_dphi,
  input  logic [3:0][15:0] beat_xphi,
  input  logic [3:0][BIN_W-1:0] beat_bin,
  input  logic [3:1][7:0]  stagger_weight,
  input  logic             accept_taken,
  input  logic [3:0]       switch_owed,
  output logic [1:0]       slot,
  output logic [71:0]      ref_lanes,
  output logic [3:0]       update_valid,
  output logic [3:0]       update_live,
  output logic [3:0][BIN_W-1:0] update_bin,
  output logic [3:0][15:0] update_phase
);

  localparam int WORD_W = BIN_W - 2;

  // slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // U store clear through port B after reset
  logic [WORD_W-1:0] clear_address;
  logic       clear_done;
  logic       clear_clk;

  // gates are held open during reset, so that a simulation whose reset starts low still
  // clears the registers behind them
  lib_clock_gate u_clear_gate (
    .clk        (clk),
    .enable     (~clear_done | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_address <= clear_address + 1'b1;
      clear_done <= &clear_address;
    end
  end

  // prefetch schedule per lane
  logic [3:0]       prefetch_armed;
  logic [3:0][2:0]  quiet;
  logic [3:0][BIN_W-1:0] prefetch_bin;
  logic [3:0]       read_request;
  logic [3:0][BIN_W-1:0] read_bin;

  for (genvar m = 0; m < 4; m++) begin : g_prefetch
    logic prefetch_clk;

    // bin 0 is read in the first slot after the announcement, each later bin one frame after
    assign read_bin[m] = beat_announce[m] ? '0 : prefetch_bin[m];
    assign read_request[m] = (slot == m) & (beat_announce[m] | prefetch_armed[m]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet[m] <= 3'd0;
      end else if (beat_valid[m] | beat_announce[m]) begin
        quiet[m] <= 3'd0;
      end else if (quiet[m] != 3'd7) begin
        quiet[m] <= quiet[m] + 3'd1;
      end
    end

    // stop prefetching once the lane has been quiet for longer than a bin frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_armed[m] <= 1'b0;
      end else if (beat_announce[m]) begin
        prefetch_armed[m] <= 1'b1;
      end else if (quiet[m] == 3'd7) begin
        prefetch_armed[m] <= 1'b0;
      end
    end

    lib_clock_gate u_prefetch_gate (
      .clk        (clk),
      .enable     (read_request[m] | beat_announce[m] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_bin[m] <= '0;
      end else if (read_request[m]) begin
        prefetch_bin[m] <= read_bin[m] + 1'b1;
      end else begin
        prefetch_bin[m] <= '0;
      end
    end

  end

  // port A read, one lane per slot
  logic        port_a_read;
  logic [BIN_W-1:0] port_a_bin;

  assign port_a_read = |read_request;
  assign port_a_bin = read_bin[slot];

  // read tags, two stages to meet the read-data register
  logic [1:0]      read_valid;
  logic [1:0][1:0] read_lane;
  logic [1:0][1:0] read_bank;
  logic [BIN_W-1:0] read_bin_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'd0;
      read_lane <= '0;
      read_bank <= '0;
      read_bin_d <= '0;
    end else begin
      read_valid <= {read_valid[0], port_a_read};
      read_lane <= {read_lane[0], slot};
      read_bank <= {read_bank[0], port_a_bin[BIN_W-1-:2]};
      read_bin_d <= port_a_bin;
    end
  end

  // pending-write bypass
  // A value still waiting in any lane's write register replaces what the store returns. Only the
  // reading lane itself writes at its read edge, and never the bin it reads, so the compare is made
  // one cycle later on registered operands.
  logic [3:0]       write_pending;
  logic [3:0][BIN_W-1:0] write_bin;
  logic [3:0][15:0] write_value;
  logic [3:0]       write_match;
  logic [15:0]      match_value;
  logic             bypass_hit;
  logic [15:0]      bypass_value;

  for (genvar i = 0; i < 4; i++) begin : g_match
    assign write_match[i] = write_pending[i] & (write_bin[i] == read_bin_d);
  end

  always_comb begin
    match_value = 16'd0;
    for (int i = 0; i < 4; i++) begin
      if (write_match[i]) begin
        match_value = write_value[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
      bypass_value <= 16'd0;
    end else begin
      bypass_hit <= |write_match;
      bypass_value <= match_value;
    end
  end

  // U store, bank = bin[BIN_W-1:BIN_W-2]
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [WORD_W-1:0] port_b_address;
  logic [15:0]      port_b_data;
  logic [3:0][15:0] bank_data;
  logic [3:0][15:0] read_data;
  logic [3:0]       write_now;
  logic [BIN_W-1:0] port_b_bin;

  for (genvar m = 0; m < 4; m++) begin : g_write_slot
    assign write_now[m] = (slot == m) & write_pending[m] & clear_done;
  end

  assign port_b_bin = write_bin[slot];
  assign port_b_address = clear_done ? port_b_bin[WORD_W-1:0] : clear_address;
  assign port_b_data = clear_done ? write_value[slot] : 16'd0;

  // A bank's read data are used only in the clock after its read, so the read-data register
  // loads only then.
  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic read_clk;

    assign bank_read[j] = port_a_read & (port_a_bin[BIN_W-1-:2] == j);
    assign bank_write[j] = ~clear_done | (|write_now & (port_b_bin[BIN_W-1-:2] == j));

    // 512 words a bank for 2,048 bins, 1,024 for 4,096
    if (WORD_W == 9) begin : g_512
      sram_2p_512x16 u_store (
        .clk    (clk),
        .a_men  (bank_read[j]),
        .a_ren  (bank_read[j]),
        .a_addr (port_a_bin[WORD_W-1:0]),
        .a_dout (bank_data[j]),
        .b_men  (bank_write[j]),
        .b_wen  (bank_write[j]),
        .b_addr (port_b_address),
        .b_din  (port_b_data),
        .b_bm   (16'hffff)
      );
    end else begin : g_1024
      sram_2p_1024x16 u_store (
        .clk    (clk),
        .a_men  (bank_read[j]),
        .a_ren  (bank_read[j]),
        .a_addr (port_a_bin[WORD_W-1:0]),
        .a_dout (bank_data[j]),
        .b_men  (bank_write[j]),
        .b_wen  (bank_write[j]),
        .b_addr (port_b_address),
        .b_din  (port_b_data),
        .b_bm   (16'hffff)
      );
    end

    lib_clock_gate u_read_gate (
      .clk        (clk),
      .enable     ((read_valid[0] & (read_bank[0] == j)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    // read-data register at the macro pins
    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[j] <= 16'd0;
      end else begin
        read_data[j] <= bank_data[j];
      end
    end
  end

  // update per lane
  logic [3:0][15:0] prefetch_value;
  logic [3:0][15:0] offset;
  logic [3:0][15:0] step;
  logic [3:0][15:0] new_phase;
  logic [3:0]       live;
  logic [2:0][23:0] accumulator;
  logic [3:0]       ref_valid;
  logic [3:0]       ref_first;
  logic [3:0][15:0] ref_phase;

  for (genvar m = 0; m < 4; m++) begin : g_update
    logic prefetch_value_clk;
    logic write_clk;

    lib_clock_gate u_prefetch_value_gate (
      .clk        (clk),
      .enable     ((read_valid[1] & (read_lane[1] == m)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (prefetch_value_clk)
    );

    always_ff @(posedge prefetch_value_clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_value[m] <= 16'd0;
      end else begin
        prefetch_value[m] <= bypass_hit ? bypass_value : read_data[read_bank[1]];
      end
    end

    assign live[m] = beat_xok[m] & beat_dok[m];

    if (m == 3) begin : g_reference_band
      assign offset[m] = 16'd0;
    end else begin : g_estimated_band
      logic [7:0]         weight;
      logic               quarter;
      logic               learn;
      logic               learn_valid;
      logic [15:0]        learn_error;
      logic signed [24:0] learn_advance;
      logic [15:0]        learn_step;
      logic               weight_clk;
      logic               learn_clk;
      logic               step_clk;
      logic               accumulator_clk;
      logic               step_nonzero;

      assign offset[m] = accumulator[m][23:8];

      // the band's weight changes with the announcement of its switch shot
      lib_clock_gate u_weight_gate (
        .clk        (clk),
        .enable     (beat_switch[m] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (weight_clk)
      );

      always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
          weight <= 8'd0;
        end else begin
          weight <= stagger_weight[3-m];
        end
      end

      // own step below a quarter turn, -16383 to 16383
      assign quarter = (beat_dphi[m][15:14] == 2'b00) | ((beat_dphi[m][15:14] == 2'b11) & (beat_dphi[m][13:0] != 14'd0));
      assign learn = beat_valid[m] & live[m] & quarter;

      // The error and the advance are read only after a learning beat, so they load only then. The
      // learning step and the accumulator are clocked only while the step is not zero or about to change.
      assign step_nonzero = learn_step != 16'd0;

      lib_clock_gate u_learn_gate (
        .clk        (clk),
        .enable     (learn | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (learn_clk)
      );

      lib_clock_gate u_step_gate (
        .clk        (clk),
        .enable     (learn_valid | step_nonzero | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (step_clk)
      );

      lib_clock_gate u_accumulator_gate (
        .clk        (clk),
        .enable     (step_nonzero | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (accumulator_clk)
      );

      // The band's next beat comes 4 clocks later, so the estimate may take three cycles:
      // the advance W * dphi, the learning step, and the accumulator.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          learn_valid <= 1'b0;
        end else begin
          learn_valid <= learn;
        end
      end

      always_ff @(posedge learn_clk or negedge rst_n) begin
        if (!rst_n) begin
          learn_error <= 16'd0;
          learn_advance <= 25'sd0;
        end else begin
          learn_error <= step[m];
          learn_advance <= $signed({1'b0, weight}) * $signed(beat_dphi[m]);
        end
      end

      always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
          learn_step <= 16'd0;
        end else begin
          learn_step <= learn_valid ? 16'(learn_error - learn_advance[23:8]) : 16'd0;
        end
      end

      always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
          accumulator[m] <= 24'd0;
        end else begin
          accumulator[m] <= accumulator[m] + {{8{learn_step[15]}}, learn_step};
        end
      end
    end

    assign step[m] = beat_xphi[m] - offset[m];
    assign new_phase[m] = prefetch_value[m] + step[m];

    // write register, held until the lane's write slot
    lib_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (beat_valid[m] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_bin[m] <= '0;
        write_value[m] <= 16'd0;
        update_live[m] <= 1'b0;
      end else begin
        write_bin[m] <= beat_bin[m];
        write_value[m] <= new_phase[m];
        update_live[m] <= live[m];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pending[m] <= 1'b0;
        update_valid[m] <= 1'b0;
      end else begin
        write_pending[m] <= beat_valid[m] | (write_pending[m] & ~write_now[m]);
        update_valid[m] <= beat_valid[m];
      end
    end

    assign update_bin[m] = write_bin[m];
    assign update_phase[m] = write_value[m];

    // accept for the next band, sent on its reference lane in a cycle without a beat
    logic accept_wait;
    logic accept_send;
    logic accept_owed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accept_wait <= 1'b0;
      end else begin
        accept_wait <= accept_taken | (accept_wait & beat_valid[m]);
      end
    end

    assign accept_send = accept_wait & ~beat_valid[m];
    assign accept_owed = switch_owed[(4-m)%4];

    // reference register at the west edge, on the lane of the next band
    // An announcement becomes the restart beat of the next band's reference count. Bin 0 marks
    // the next band's window only from a live result, except on the way to band 0.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ref_valid[(m+3)%4] <= 1'b0;
        ref_first[(m+3)%4] <= 1'b0;
        ref_phase[(m+3)%4] <= 16'd0;
      end else begin
        ref_valid[(m+3)%4] <= beat_valid[m];
        ref_first[(m+3)%4] <= beat_announce[m] | (beat_first[m] & (live[m] | (m == 0)));
        ref_phase[(m+3)%4] <= beat_valid[m] ? new_phase[m] : {14'd0, accept_send & accept_owed, accept_send & ~accept_owed};
      end
    end

  end

  for (genvar n = 0; n < 4; n++) begin : g_ref_lane
    assign ref_lanes[18*n+17] = ref_valid[n];
    assign ref_lanes[18*n+16] = ref_first[n];
    assign ref_lanes[18*n+15:18*n] = ref_phase[n];
  end

endmodule
