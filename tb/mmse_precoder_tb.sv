// Self-checking top-level testbench of mmse_precoder against the reference model's cases
module mmse_precoder_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SUBBANDS = 272;
  localparam int MAX_INPUT_BEATS = 16384;
  localparam int MAX_OUTPUT_BEATS = 8192;
  localparam int CARRY_RUN_SUBBANDS = 260;
  localparam int CORE_RESET_HELD_CYCLES = 450;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int CORE_RESET_RESPONSE_EDGES = 2;
  localparam int RING_LATENCY = 2;
  localparam int CONFIG_SETTLE_RING_CYCLES = 30;
  localparam int OUTPUT_STALL_CYCLES = 5000;
  localparam int RUN_CYCLE_LIMIT = 400000;
  localparam int IDLE_CYCLE_LIMIT = 40000;
  localparam int THROUGHPUT_LIMIT = 4096;
  localparam int PRINTED_ERROR_LIMIT = 40;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.217;

  localparam logic [6:0] REG_USERS = 7'h00;
  localparam logic [6:0] REG_SCALE = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_SUBBANDS_LO = 7'h03;
  localparam logic [6:0] REG_SUBBANDS_HI = 7'h04;
  localparam logic [6:0] REG_FRAME_ERRORS = 7'h05;
  localparam logic [6:0] REG_HEADER_ERRORS = 7'h06;
  localparam logic [6:0] REG_PIVOT_ERRORS = 7'h07;
  localparam logic [6:0] REG_RANGE_ERRORS = 7'h08;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         srs_valid;
  logic         srs_ready;
  logic [63:0]  srs_data;
  logic         srs_last;
  logic         csi_valid;
  logic         csi_ready;
  logic [63:0]  csi_data;
  logic         csi_last;
  logic         prec_valid;
  logic         prec_ready = 1'b0;
  logic [127:0] prec_data;
  logic [5:0]   prec_exponent;
  logic         prec_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  mmse_precoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .srs_valid      (srs_valid),
    .srs_ready      (srs_ready),
    .srs_data       (srs_data),
    .srs_last       (srs_last),
    .csi_valid      (csi_valid),
    .csi_ready      (csi_ready),
    .csi_data       (csi_data),
    .csi_last       (csi_last),
    .prec_valid     (prec_valid),
    .prec_ready     (prec_ready),
    .prec_data      (prec_data),
    .prec_exponent  (prec_exponent),
    .prec_last      (prec_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string       test_name = "workload";
  string       case_name = "workload";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  real         core_period = 0.889;
  int          error_count = 0;

  // Case contents
  logic [31:0]  meta_words [MAX_SUBBANDS * 8 + 8];
  logic [127:0] prec_words [MAX_OUTPUT_BEATS];
  int subband_count = 0;
  int users_of [MAX_SUBBANDS];
  int scale_of [MAX_SUBBANDS];
  int flags_of [MAX_SUBBANDS];
  logic [5:0] exponent_of [MAX_SUBBANDS];
  int srs_start [MAX_SUBBANDS + 1];
  int csi_start [MAX_SUBBANDS + 1];
  int out_start [MAX_SUBBANDS + 1];

  // Source controls, changed only just after a falling core_clk edge
  int srs_limit = 0;
  int csi_limit = 0;
  int srs_restart = 0;
  int csi_restart = 0;
  int gap_percent = 0;
  int srs_index;
  int csi_index;
  int restart_subband = 0;
  int ready_mode = READY_HIGH;
  realtime core_release_time = 0.0;
  logic    ring_reset_passed = 1'b0;

  mmse_tb_stream_source #(.DEPTH(MAX_INPUT_BEATS)) srs_source (
    .clk           (core_clk),
    .hold          (!core_rst_n),
    .restart_index (srs_restart),
    .limit         (srs_limit),
    .gap_percent   (gap_percent),
    .valid         (srs_valid),
    .ready         (srs_ready),
    .data          (srs_data),
    .last          (srs_last),
    .index         (srs_index)
  );

  mmse_tb_stream_source #(.DEPTH(MAX_INPUT_BEATS)) csi_source (
    .clk           (core_clk),
    .hold          (!core_rst_n),
    .restart_index (csi_restart),
    .limit         (csi_limit),
    .gap_percent   (gap_percent),
    .valid         (csi_valid),
    .ready         (csi_ready),
    .data          (csi_data),
    .last          (csi_last),
    .index         (csi_index)
  );

  // Reporting
  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= PRINTED_ERROR_LIMIT) begin
      $display("[%0.3f ns] error: %s", $realtime, message);
    end
  endfunction

  task automatic abort_run(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;

    // The calling process would otherwise run on until it next waits.
    forever begin
      #1;
    end
  endtask

  // Clocks
  initial begin
    automatic int period_ps;
    automatic int high_ps;

    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.889;
    end
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1.0e-3);
      core_clk = 1'b1;
      #((period_ps - high_ps) * 1.0e-3);
      core_clk = 1'b0;
    end
  end

  // Ring clock at an arbitrary phase to core_clk
  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Core cycle count and watchdog
  int out_subband = 0;
  int out_index = 0;
  int core_cycle = 0;
  int last_progress_cycle = 0;

  always @(posedge core_clk) begin
    if ((srs_valid && srs_ready) || (csi_valid && csi_ready) || (prec_valid && prec_ready)) begin
      last_progress_cycle = core_cycle;
    end
    if (core_cycle - last_progress_cycle > IDLE_CYCLE_LIMIT) begin
      abort_run($sformatf("watchdog: no transfer on any stream for %0d core cycles (subband %0d of %0d expected next at the output)",
                          IDLE_CYCLE_LIMIT, out_subband, subband_count));
    end
    if (core_cycle > RUN_CYCLE_LIMIT) begin
      abort_run($sformatf("watchdog: run longer than %0d core cycles", RUN_CYCLE_LIMIT));
    end
    core_cycle <= core_cycle + 1;
  end

  // Input monitor
  int core_reset_edges = 0;
  int srs_ended = 0;
  int csi_ended = 0;
  int ready_rise_cycle = -1;
  int reset_end_cycle = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_edges >= CORE_RESET_RESPONSE_EDGES) begin
        if (srs_ready || csi_ready || prec_valid) begin
          report_error($sformatf("core reset: srs_ready %0b csi_ready %0b prec_valid %0b after %0d core edges in reset",
                                 srs_ready, csi_ready, prec_valid, core_reset_edges));
        end
      end
      core_reset_edges++;
      srs_ended = 0;
      csi_ended = 0;
      ready_rise_cycle = -1;
      reset_end_cycle = core_cycle + 1;
    end else begin
      core_reset_edges = 0;

      // Configuration reload after a core reset
      if ((srs_ready || csi_ready) && !ring_reset_passed) begin
        report_error("power-up: input ready before the ring domain had left its first reset");
      end
      if ((srs_ready || csi_ready) && $realtime < core_release_time + RING_PERIOD) begin
        report_error($sformatf("core reset: input ready %0.1f ns after the reset ended, before a reload from the ring could complete",
                               $realtime - core_release_time));
      end
      if ((srs_ready || csi_ready) && ready_rise_cycle < 0) begin
        ready_rise_cycle = core_cycle;
      end

      // Lock-step pairing of the two streams
      if (srs_valid && srs_ready) begin
        if (srs_ended > csi_ended) begin
          report_error($sformatf("sounding beat %0d taken before the Type II stream ended subband %0d",
                                 srs_index, csi_ended));
        end
        if (srs_last) begin
          srs_ended++;
        end
      end
      if (csi_valid && csi_ready) begin
        if (csi_ended > srs_ended) begin
          report_error($sformatf("Type II beat %0d taken before the sounding stream ended subband %0d",
                                 csi_index, srs_ended));
        end
        if (csi_last) begin
          csi_ended++;
        end
      end
    end
  end

  // Output checker
  int last_beat_cycle [MAX_SUBBANDS];
  logic         out_stalled = 1'b0;
  logic [127:0] stalled_data;
  logic [5:0]   stalled_exponent;
  logic         stalled_last;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_subband = restart_subband;
      out_index = out_start[restart_subband];
      out_stalled = 1'b0;
    end else begin
      if (out_stalled) begin
        if (!prec_valid) begin
          report_error($sformatf("prec_valid fell before the beat was taken (subband %0d beat %0d)",
                                 out_subband, out_index - out_start[out_subband]));
        end else if (prec_data != stalled_data || prec_exponent != stalled_exponent || prec_last != stalled_last) begin
          report_error($sformatf("output changed while stalled (subband %0d beat %0d)",
                                 out_subband, out_index - out_start[out_subband]));
        end
      end

      if (prec_valid && prec_ready) begin
        if (out_subband >= subband_count) begin
          report_error($sformatf("unexpected output beat after the last subband: data %h exponent %0d last %0b",
                                 prec_data, $signed(prec_exponent), prec_last));
        end else begin
          automatic int beat = out_index - out_start[out_subband];
          automatic logic expected_last = out_index == out_start[out_subband + 1] - 1;
          if (prec_data != prec_words[out_index]) begin
            report_error($sformatf("subband %0d beat %0d: data expected %h seen %h",
                                   out_subband, beat, prec_words[out_index], prec_data));
          end
          if (prec_exponent != exponent_of[out_subband]) begin
            report_error($sformatf("subband %0d beat %0d: exponent expected %0d seen %0d",
                                   out_subband, beat, $signed(exponent_of[out_subband]), $signed(prec_exponent)));
          end
          if (prec_last != expected_last) begin
            report_error($sformatf("subband %0d beat %0d: prec_last expected %0b seen %0b",
                                   out_subband, beat, expected_last, prec_last));
          end
          out_index++;
          if (expected_last) begin
            last_beat_cycle[out_subband] = core_cycle;
            out_subband++;
          end
        end
      end

      out_stalled = prec_valid && !prec_ready;
      stalled_data = prec_data;
      stalled_exponent = prec_exponent;
      stalled_last = prec_last;
    end
  end

  // Flow statistics
  int srs_stall_cycles = 0;
  int csi_stall_cycles = 0;
  int prec_stall_cycles = 0;
  int srs_gap_cycles = 0;
  int csi_gap_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      srs_stall_cycles += int'(srs_valid && !srs_ready);
      csi_stall_cycles += int'(csi_valid && !csi_ready);
      prec_stall_cycles += int'(prec_valid && !prec_ready);
      srs_gap_cycles += int'(!srs_valid && srs_ready && srs_index < srs_limit);
      csi_gap_cycles += int'(!csi_valid && csi_ready && csi_index < csi_limit);
    end
  end

  // Output back-pressure
  int unsigned ready_random_state = 32'h2545_F491;
  int ready_run = 0;

  function automatic int unsigned ready_random();
    ready_random_state ^= ready_random_state << 13;
    ready_random_state ^= ready_random_state >> 17;
    ready_random_state ^= ready_random_state << 5;
    return ready_random_state;
  endfunction

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_HIGH: prec_ready <= 1'b1;
      READY_LOW: prec_ready <= 1'b0;
      default: begin
        if (ready_run > 0) begin
          ready_run--;
        end else if (ready_random() % 200 == 0) begin
          prec_ready <= 1'b0;
          ready_run = 200 + ready_random() % 600;
        end else begin
          prec_ready <= ready_random() % 100 < 60;
          ready_run = ready_random() % 12;
        end
      end
    endcase
  end

  // Ring bytes and their expected forms two ring cycles later
  typedef struct packed {
    logic       frame;
    logic [7:0] data;
    logic [7:0] expected;
    logic [1:0] kind;
    logic       ends_frame;
    logic [7:0] tag;
  } ring_byte_t;

  localparam logic [1:0] RING_EXACT = 2'd0;
  localparam logic [1:0] RING_CAPTURE = 2'd1;
  localparam logic [1:0] RING_FREE = 2'd2;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_driven = '0;
  ring_byte_t ring_history [4];
  logic       ring_history_live [4];
  logic [7:0] ring_reply [256];
  logic       ring_reply_seen [256];
  int         ring_edge = 0;
  int         ring_reset_edges = 0;
  int         ring_live_edges = 0;
  int         ring_tag_counter = 0;
  int unsigned ring_random_state = 32'h6C07_8965;

  int ring_users = 8;
  int ring_scale = 16;
  int ring_config_writes = 0;

  // STATUS bits 1 and 2 as software must see them. REJECTED is sampled into
  // status_rejected_read when a read of STATUS for this node is queued, and
  // cleared there, since the read returns the flag from before its clear.
  logic status_errors = 1'b0;
  logic status_rejected = 1'b0;
  logic status_rejected_read = 1'b0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      ring_history[i] = '0;
      ring_history_live[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      ring_reply[i] = 8'h00;
      ring_reply_seen[i] = 1'b0;
    end
  end

  function automatic int unsigned ring_random();
    ring_random_state ^= ring_random_state << 13;
    ring_random_state ^= ring_random_state >> 17;
    ring_random_state ^= ring_random_state << 5;
    return ring_random_state;
  endfunction

  always @(posedge ring_clk) begin
    automatic int slot = ring_edge % 4;
    automatic int earlier = (ring_edge + 4 - RING_LATENCY) % 4;
    automatic ring_byte_t sent;

    // Byte taken by the node at this edge
    ring_history[slot] = ring_driven;
    ring_history_live[slot] = ring_rst_n && ring_live_edges >= RESET_SYNC_STAGES;

    if (ring_rst_n && ring_live_edges >= RESET_SYNC_STAGES) begin
      ring_reset_passed = 1'b1;
    end

    // Ring reset
    if (!ring_rst_n) begin
      if (ring_reset_edges > RESET_SYNC_STAGES && (ring_out_frame || ring_out_data != 8'h00)) begin
        report_error($sformatf("ring reset: ring_out frame %0b data %h while in reset",
                               ring_out_frame, ring_out_data));
      end
      ring_reset_edges++;
      ring_live_edges = 0;
    end else begin
      if (ring_live_edges < RESET_SYNC_STAGES + RING_LATENCY && (ring_out_frame || ring_out_data != 8'h00)) begin
        report_error($sformatf("ring reset: ring_out frame %0b data %h %0d ring edges after the reset ended",
                               ring_out_frame, ring_out_data, ring_live_edges + 1));
      end
      ring_reset_edges = 0;
      if (ring_live_edges < 1000) begin
        ring_live_edges++;
      end
    end

    // Byte forwarded from two edges earlier
    if (ring_rst_n && ring_history_live[earlier]) begin
      sent = ring_history[earlier];
      if (ring_out_frame != sent.frame) begin
        report_error($sformatf("ring: ring_out_frame %0b, expected %0b two ring cycles after byte %h went in",
                               ring_out_frame, sent.frame, sent.data));
      end
      if (sent.kind == RING_EXACT && ring_out_data != sent.expected) begin
        report_error($sformatf("ring: ring_out_data %h, expected %h two ring cycles after byte %h (frame %0b) went in",
                               ring_out_data, sent.expected, sent.data, sent.frame));
      end
      if (sent.kind == RING_CAPTURE) begin
        ring_reply[sent.tag] = ring_out_data;
      end
      if (sent.ends_frame) begin
        ring_reply_seen[sent.tag] = 1'b1;
      end
    end

    // Next byte, or an idle byte that must pass unchanged
    if (ring_queue.size() != 0) begin
      ring_driven = ring_queue.pop_front();
    end else begin
      ring_driven = '0;
      ring_driven.data = 8'(ring_random());
      ring_driven.expected = ring_driven.data;
    end
    ring_in_frame <= ring_driven.frame;
    ring_in_data <= ring_driven.data;
    ring_edge++;
  end

  // Ring access tasks; bytes are queued only just after a falling ring_clk edge
  function automatic logic [7:0] forwarded_hop(input logic [7:0] hop);
    return hop == 8'd0 ? 8'hFF : hop - 8'd1;
  endfunction

  task automatic ring_push(input logic frame, input logic [7:0] data, input logic [7:0] expected,
                           input logic [1:0] kind, input logic ends_frame, input int tag);
    automatic ring_byte_t item;
    item.frame = frame;
    item.data = data;
    item.expected = expected;
    item.kind = kind;
    item.ends_frame = ends_frame;
    item.tag = 8'(tag);
    ring_queue.push_back(item);
  endtask

  task automatic ring_push_frame(input logic [7:0] hop, input logic write, input logic [6:0] address,
                                 input logic [7:0] data, output int tag);
    automatic logic capture = hop == 8'd0 && !write;
    tag = ring_tag_counter % 256;
    ring_tag_counter++;
    ring_reply_seen[tag] = 1'b0;
    ring_push(1'b1, hop, forwarded_hop(hop), RING_EXACT, 1'b0, tag);
    ring_push(1'b0, {write, address}, {write, address}, RING_EXACT, 1'b0, tag);
    ring_push(1'b0, data, data, capture ? RING_CAPTURE : RING_EXACT, 1'b1, tag);
    if (hop == 8'd0 && write) begin
      note_config_write(address, data);
    end
    if (capture && address == REG_STATUS) begin
      status_rejected_read = status_rejected;
      status_rejected = 1'b0;
    end
  endtask

  function automatic void note_config_write(input logic [6:0] address, input logic [7:0] data);
    if (address == REG_USERS) begin
      ring_config_writes++;
      if (data >= 8'd1 && data <= 8'd8) begin
        ring_users = data;
      end else begin
        status_rejected = 1'b1;
      end
    end
    if (address == REG_SCALE) begin
      ring_config_writes++;
      ring_scale = data & 8'h1F;
    end
  endfunction

  task automatic ring_wait(input int tag);
    while (!ring_reply_seen[tag]) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
    automatic int tag;
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b0, address, 8'(ring_random()), tag);
    ring_wait(tag);
    value = ring_reply[tag];
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data);
    automatic int tag;
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b1, address, data, tag);
    ring_wait(tag);
  endtask

  task automatic ring_expect(input logic [6:0] address, input int expected, input string what);
    automatic logic [7:0] value;
    ring_read(address, value);
    if (value != 8'(expected)) begin
      report_error($sformatf("ring read of %s (address %h): expected %0d seen %0d", what, address, expected, value));
    end
  endtask

  task automatic expect_status(input logic loaded, input string what);
    automatic logic [7:0] value;
    automatic logic [7:0] expected;
    ring_read(REG_STATUS, value);
    expected = {5'd0, status_rejected_read, status_errors, loaded};
    if (value != expected) begin
      report_error($sformatf("%s: STATUS read %h, expected %h (REJECTED %0b, ERRORS %0b, loaded %0b)",
                             what, value, expected, status_rejected_read, status_errors, loaded));
    end
  endtask

  // SUBBANDS as software reads it, low byte first
  task automatic expect_subbands(input logic [15:0] expected, input string what);
    automatic logic [7:0] low;
    automatic logic [7:0] high;
    ring_read(REG_SUBBANDS_LO, low);
    ring_read(REG_SUBBANDS_HI, high);
    if ({high, low} != expected) begin
      report_error($sformatf("%s: SUBBANDS read as %h, expected %h", what, {high, low}, expected));
    end
  endtask

  // SUBBANDS_HI in the first ring cycle after a reset
  task automatic expect_first_high(input logic [7:0] expected, input string what);
    automatic int tag;
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b0, REG_SUBBANDS_HI, 8'h96, tag);
    ring_wait(tag);
    if (ring_reply[tag] != expected) begin
      report_error($sformatf("%s: SUBBANDS_HI read in the first ring cycle after the reset gave %0d, expected %0d",
                             what, ring_reply[tag], expected));
    end
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Case loading
  task automatic load_case(input string name);
    automatic string folder = {case_root, "/", name, "/"};
    automatic int handle;
    automatic int srs_total = 0;
    automatic int csi_total = 0;
    automatic int out_total = 0;

    for (int i = 0; i < MAX_SUBBANDS * 8 + 8; i++) begin
      meta_words[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_OUTPUT_BEATS; i++) begin
      prec_words[i] = '1;
    end
    handle = $fopen({folder, "meta.hex"}, "r");
    if (handle == 0) begin
      abort_run({"case file missing: ", folder, "meta.hex"});
    end
    $fclose(handle);
    handle = $fopen({folder, "prec.hex"}, "r");
    if (handle == 0) begin
      abort_run({"case file missing: ", folder, "prec.hex"});
    end
    $fclose(handle);
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "prec.hex"}, prec_words);
    if (!srs_source.load({folder, "srs.hex"})) begin
      abort_run({"case file missing: ", folder, "srs.hex"});
    end
    if (!csi_source.load({folder, "csi.hex"})) begin
      abort_run({"case file missing: ", folder, "csi.hex"});
    end

    subband_count = 0;
    while (subband_count < MAX_SUBBANDS && meta_words[subband_count * 8] != 0) begin
      automatic int base = subband_count * 8;
      automatic int users = meta_words[base];
      srs_start[subband_count] = srs_total;
      csi_start[subband_count] = csi_total;
      out_start[subband_count] = out_total;
      if (users < 1 || users > 8 || meta_words[base + 1] > 31 || meta_words[base + 6] != 16 * users) begin
        abort_run($sformatf("case %s: subband %0d has a bad record (users %0d, scale %0d, output beats %0d)",
                            name, subband_count, users, meta_words[base + 1], meta_words[base + 6]));
      end
      users_of[subband_count] = users;
      scale_of[subband_count] = meta_words[base + 1];
      flags_of[subband_count] = meta_words[base + 4];
      exponent_of[subband_count] = meta_words[base + 5][5:0];
      srs_total += meta_words[base + 2];
      csi_total += meta_words[base + 3];
      out_total += meta_words[base + 6];
      subband_count++;
    end
    srs_start[subband_count] = srs_total;
    csi_start[subband_count] = csi_total;
    out_start[subband_count] = out_total;

    if (subband_count == 0 || meta_words[subband_count * 8] != 0) begin
      abort_run($sformatf("case %s: meta.hex has no closing record within %0d subbands", name, MAX_SUBBANDS));
    end
    if (srs_total > MAX_INPUT_BEATS || csi_total > MAX_INPUT_BEATS || out_total > MAX_OUTPUT_BEATS) begin
      abort_run($sformatf("case %s: more beats than the bench holds", name));
    end
    if (!srs_source.present(srs_total - 1) || srs_source.present(srs_total) || !srs_source.last_of(srs_total - 1)) begin
      abort_run($sformatf("case %s: srs.hex does not hold the %0d beats that meta.hex gives", name, srs_total));
    end
    if (!csi_source.present(csi_total - 1) || csi_source.present(csi_total) || !csi_source.last_of(csi_total - 1)) begin
      abort_run($sformatf("case %s: csi.hex does not hold the %0d beats that meta.hex gives", name, csi_total));
    end
    if (prec_words[out_total - 1] === '1 && exponent_of[subband_count - 1] != 6'd31) begin
      $display("note: case %s: the last expected output word is all ones", name);
    end
    $display("case %s: %0d subbands, %0d sounding, %0d Type II and %0d output beats",
             name, subband_count, srs_total, csi_total, out_total);
  endtask

  // Subband 0 of the loaded case, played back to back. The copies go
  // straight into the sources' beat memories, since no case file holds 256
  // subbands.
  task automatic repeat_first_subband(input int count);
    automatic int srs_beats = srs_start[1];
    automatic int csi_beats = csi_start[1];
    automatic int out_beats = out_start[1];

    if (count > MAX_SUBBANDS || count * srs_beats > MAX_INPUT_BEATS || count * csi_beats > MAX_INPUT_BEATS
        || count * out_beats > MAX_OUTPUT_BEATS) begin
      abort_run($sformatf("%0d copies of subband 0 do not fit in the bench", count));
    end

    for (int m = 1; m < count; m++) begin
      users_of[m] = users_of[0];
      scale_of[m] = scale_of[0];
      flags_of[m] = flags_of[0];
      exponent_of[m] = exponent_of[0];
      for (int i = 0; i < srs_beats; i++) begin
        srs_source.beats[m * srs_beats + i] = srs_source.beats[i];
      end
      for (int i = 0; i < csi_beats; i++) begin
        csi_source.beats[m * csi_beats + i] = csi_source.beats[i];
      end
      for (int i = 0; i < out_beats; i++) begin
        prec_words[m * out_beats + i] = prec_words[i];
      end
    end

    for (int m = 0; m <= count; m++) begin
      srs_start[m] = m * srs_beats;
      csi_start[m] = m * csi_beats;
      out_start[m] = m * out_beats;
    end
    subband_count = count;
    $display("subband 0 of case %s repeated %0d times, %0d users each", case_name, count, users_of[0]);
  endtask

  // Sequencing helpers; core-side controls change just after a falling core_clk edge
  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic release_to(input int subband);
    @(negedge core_clk);
    srs_limit = srs_start[subband];
    csi_limit = csi_start[subband];
  endtask

  task automatic wait_header_taken(input int subband);
    while (srs_index <= srs_start[subband]) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_sources_at_limit();
    while (srs_index < srs_limit || csi_index < csi_limit) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_output_done(input int subband);
    while (out_subband <= subband) begin
      @(negedge core_clk);
    end
  endtask

  // Each subband's header beat must meet the configuration that its record
  // gives, so a change waits for the previous header and then settles.
  task automatic configure_for(input int subband, input logic previous_pending);
    if (users_of[subband] != ring_users || scale_of[subband] != ring_scale) begin
      if (previous_pending) begin
        wait_header_taken(subband - 1);
      end
      if (users_of[subband] != ring_users) begin
        ring_write(REG_USERS, 8'(users_of[subband]));
      end
      if (scale_of[subband] != ring_scale) begin
        ring_write(REG_SCALE, 8'(scale_of[subband]));
      end
      wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    end
  endtask

  task automatic play_subbands(input int first, input int stop);
    for (int m = first; m < stop; m++) begin
      configure_for(m, m > first);
      release_to(m + 1);
    end
  endtask

  task automatic start_resets();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(8);
    ring_rst_n = 1'b1;
  endtask

  // Power-up with the core reset released after five core cycles, before the
  // ring clock has run the edges that its reset synchronizer needs
  task automatic start_resets_core_first();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_core_cycles(5);
    end_core_reset();
    fork
      begin
        wait_ring_cycles(8);
        ring_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic end_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Core reset in mid-traffic; the sources and the output restart at the given subband
  task automatic pulse_core_reset(input int restart, input int release_stop, input int held_cycles = 16);
    @(negedge core_clk);
    #(core_period * 0.3);
    restart_subband = restart;
    srs_restart = srs_start[restart];
    csi_restart = csi_start[restart];
    srs_limit = srs_start[restart];
    csi_limit = csi_start[restart];
    core_rst_n = 1'b0;
    $display("[%0.3f ns] core reset, prec_valid %0b, sounding beat %0d, Type II beat %0d",
             $realtime, prec_valid, srs_index, csi_index);
    wait_core_cycles(4);
    ready_mode = READY_HIGH;
    wait_core_cycles(held_cycles);
    release_to(release_stop);
    end_core_reset();
  endtask

  // Counters, status and configuration at the end of a run
  function automatic int expected_count(input logic [6:0] address, input int first, input int stop);
    automatic int count = 0;
    for (int m = first; m < stop; m++) begin
      case (address)
        REG_SUBBANDS_LO, REG_SUBBANDS_HI: count++;
        REG_FRAME_ERRORS: count += flags_of[m] & 1;
        REG_HEADER_ERRORS: count += (flags_of[m] & 1) == 0 ? (flags_of[m] >> 1) & 1 : 0;
        REG_PIVOT_ERRORS: count += (flags_of[m] & 1) == 0 ? (flags_of[m] >> 2) & 1 : 0;
        REG_RANGE_ERRORS: count += (flags_of[m] & 1) == 0 ? (flags_of[m] >> 3) & 1 : 0;
        default: count = 0;
      endcase
    end
    if (address == REG_SUBBANDS_LO) begin
      return count % 256;
    end
    if (address == REG_SUBBANDS_HI) begin
      return (count / 256) % 256;
    end
    return count > 255 ? 255 : count;
  endfunction

  task automatic check_counters(input int first);
    $display("counters expected: SUBBANDS %0d, FRAME_ERRORS %0d, HEADER_ERRORS %0d, PIVOT_ERRORS %0d, RANGE_ERRORS %0d",
             expected_count(REG_SUBBANDS_LO, first, subband_count), expected_count(REG_FRAME_ERRORS, first, subband_count),
             expected_count(REG_HEADER_ERRORS, first, subband_count), expected_count(REG_PIVOT_ERRORS, first, subband_count),
             expected_count(REG_RANGE_ERRORS, first, subband_count));
    ring_expect(REG_SUBBANDS_LO, expected_count(REG_SUBBANDS_LO, first, subband_count), "SUBBANDS_LO");
    ring_expect(REG_SUBBANDS_HI, expected_count(REG_SUBBANDS_HI, first, subband_count), "SUBBANDS_HI");
    ring_expect(REG_FRAME_ERRORS, expected_count(REG_FRAME_ERRORS, first, subband_count), "FRAME_ERRORS");
    ring_expect(REG_HEADER_ERRORS, expected_count(REG_HEADER_ERRORS, first, subband_count), "HEADER_ERRORS");
    ring_expect(REG_PIVOT_ERRORS, expected_count(REG_PIVOT_ERRORS, first, subband_count), "PIVOT_ERRORS");
    ring_expect(REG_RANGE_ERRORS, expected_count(REG_RANGE_ERRORS, first, subband_count), "RANGE_ERRORS");
    status_errors = expected_count(REG_FRAME_ERRORS, first, subband_count) != 0
                    || expected_count(REG_HEADER_ERRORS, first, subband_count) != 0
                    || expected_count(REG_PIVOT_ERRORS, first, subband_count) != 0
                    || expected_count(REG_RANGE_ERRORS, first, subband_count) != 0;
  endtask

  task automatic finish_run(input int counted_from);
    @(negedge core_clk);
    ready_mode = READY_HIGH;
    wait_output_done(subband_count - 1);
    wait_core_cycles(400);
    if (srs_index != srs_start[subband_count] || csi_index != csi_start[subband_count]) begin
      report_error($sformatf("inputs not fully taken: sounding %0d of %0d, Type II %0d of %0d",
                             srs_index, srs_start[subband_count], csi_index, csi_start[subband_count]));
    end
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    check_counters(counted_from);
    expect_status(1'b1, "end of run");
    ring_expect(REG_USERS, ring_users, "USERS");
    ring_expect(REG_SCALE, ring_scale, "SCALE");
    wait_ring_cycles(4);
    $display("stalled cycles: sounding %0d, Type II %0d, output %0d; gaps: sounding %0d, Type II %0d",
             srs_stall_cycles, csi_stall_cycles, prec_stall_cycles, srs_gap_cycles, csi_gap_cycles);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
    forever begin
      #1;
    end
  endtask

  // Tests
  task automatic run_plain();
    end_core_reset();
    play_subbands(0, subband_count);
    finish_run(0);
  endtask

  task automatic run_workload();
    automatic int span;
    automatic int per_subband;
    end_core_reset();
    play_subbands(0, subband_count);
    wait_output_done(subband_count - 1);
    if (subband_count < 8) begin
      abort_run("workload case has fewer than eight subbands");
    end
    span = last_beat_cycle[7] - last_beat_cycle[0];
    per_subband = (span + 6) / 7;
    $display("FIGURE cycles_per_subband %0d", per_subband);
    if (per_subband > THROUGHPUT_LIMIT) begin
      report_error($sformatf("throughput: %0d cycles per subband, above %0d", per_subband, THROUGHPUT_LIMIT));
    end
    finish_run(0);
  endtask

  task automatic run_stalls();
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    end_core_reset();
    play_subbands(0, subband_count);
    finish_run(0);
  endtask

  // Subbands 0 to 2 take the old configuration while it changes behind them.
  task automatic run_config();
    automatic int tags [4];
    end_core_reset();
    release_to(3);
    wait_header_taken(2);
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b1, REG_USERS, 8'(users_of[3]), tags[0]);
    ring_push_frame(8'd0, 1'b1, REG_SCALE, 8'(scale_of[3]), tags[1]);
    ring_wait(tags[1]);
    ring_expect(REG_USERS, users_of[3], "USERS");
    ring_expect(REG_SCALE, scale_of[3], "SCALE");
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    release_to(5);

    // Four writes in a row, collected while a transfer is under way
    wait_header_taken(4);
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b1, REG_USERS, 8'd2, tags[0]);
    ring_push_frame(8'd0, 1'b1, REG_SCALE, 8'd3, tags[1]);
    ring_push_frame(8'd0, 1'b1, REG_USERS, 8'(users_of[5]), tags[2]);
    ring_push_frame(8'd0, 1'b1, REG_SCALE, 8'(scale_of[5]), tags[3]);
    ring_wait(tags[3]);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    play_subbands(5, subband_count);
    finish_run(0);
  endtask

  task automatic run_core_reset();
    if (subband_count < 6 || users_of[0] != 8 || scale_of[0] != 16 || users_of[3] != users_of[5] || scale_of[3] != scale_of[5]) begin
      abort_run("core_reset case does not have the layout this run expects");
    end

    // Power-up with traffic waiting, then a first reset after an odd number of
    // configuration writes
    @(negedge core_clk);
    srs_limit = srs_start[2] + srs_source_share(2, 3, 5);
    csi_limit = csi_start[2] + csi_source_share(2, 1, 4);
    wait_output_done(0);
    @(negedge core_clk);
    ready_mode = READY_LOW;
    wait_header_taken(2);
    ring_write(REG_USERS, 8'(users_of[3]));
    ring_write(REG_SCALE, 8'(scale_of[3]));
    ring_write(REG_SCALE, 8'(scale_of[3]));
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    wait_sources_at_limit();
    wait_core_cycles(OUTPUT_STALL_CYCLES);
    if (ring_config_writes % 2 != 1) begin
      abort_run("core_reset: the first reset must follow an odd number of writes");
    end
    pulse_core_reset(3, 4);
    expect_first_high(8'd0, "core reset");
    wait_header_taken(3);
    $display("inputs ready %0d core cycles after the first core reset ended", ready_rise_cycle - reset_end_cycle);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    expect_status(1'b1, "after the first core reset");
    ring_expect(REG_USERS, users_of[3], "USERS");
    ring_expect(REG_SCALE, scale_of[3], "SCALE");
    wait_output_done(3);

    // Second reset, after an even number of writes
    ring_write(REG_USERS, 8'(users_of[4]));
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    @(negedge core_clk);
    ready_mode = READY_LOW;
    srs_limit = srs_start[5] + srs_source_share(5, 1, 2);
    csi_limit = csi_start[5] + csi_source_share(5, 1, 3);
    wait_sources_at_limit();
    wait_core_cycles(OUTPUT_STALL_CYCLES);
    if (ring_config_writes % 2 != 0) begin
      abort_run("core_reset: the second reset must follow an even number of writes");
    end
    pulse_core_reset(4, subband_count);
    wait_header_taken(4);
    $display("inputs ready %0d core cycles after the second core reset ended", ready_rise_cycle - reset_end_cycle);
    finish_run(4);
  endtask

  function automatic int srs_source_share(input int subband, input int numerator, input int denominator);
    return (srs_start[subband + 1] - srs_start[subband]) * numerator / denominator;
  endfunction

  function automatic int csi_source_share(input int subband, input int numerator, input int denominator);
    return (csi_start[subband + 1] - csi_start[subband]) * numerator / denominator;
  endfunction

  task automatic run_ring_reset();
    automatic int tag;
    automatic int transfers_before;
    automatic logic [7:0] value;

    end_core_reset();
    configure_for(0, 1'b0);
    release_to(2);
    wait_header_taken(1);
    wait_output_done(0);

    // Reset in the middle of a read frame, with subband 1 in flight until its output has left
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b0, REG_USERS, 8'h5A, tag);
    wait_ring_cycles(2);
    #(1.3);
    ring_rst_n = 1'b0;
    ring_users = 8;
    ring_scale = 16;
    ring_config_writes = 0;
    status_rejected = 1'b0;
    transfers_before = out_index;
    wait_ring_cycles(8);
    ring_push_frame(8'd0, 1'b1, REG_USERS, 8'd3, tag);
    ring_push_frame(8'd0, 1'b1, REG_SCALE, 8'd5, tag);
    ring_users = 8;
    ring_scale = 16;
    ring_config_writes = 0;
    wait_ring_cycles(32);
    wait_output_done(1);
    @(negedge ring_clk);
    if (out_index == transfers_before) begin
      report_error("ring reset: the core sent no output beat while the ring was in reset");
    end
    ring_rst_n = 1'b1;

    // Access in the first ring cycle after the reset has passed its synchronizer
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b0, REG_USERS, 8'hC3, tag);
    ring_wait(tag);
    if (ring_reply[tag] != 8'd8) begin
      report_error($sformatf("ring reset: USERS read in the first cycle after the reset gave %0d, expected 8", ring_reply[tag]));
    end
    ring_read(REG_SCALE, value);
    if (value != 8'd16) begin
      report_error($sformatf("ring reset: SCALE read after the reset gave %0d, expected 16", value));
    end
    ring_expect(REG_SUBBANDS_HI, 0, "SUBBANDS_HI after a ring reset");
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    play_subbands(2, subband_count);
    finish_run(0);
  endtask

  // Every register, with the core held in reset first
  task automatic run_registers();
    automatic int tag;
    automatic int tags [3];
    automatic logic [7:0] value;

    // Reset values while the core is still in reset
    @(negedge ring_clk);
    ring_push_frame(8'd0, 1'b0, REG_USERS, 8'h96, tag);
    ring_wait(tag);
    if (ring_reply[tag] != 8'd8) begin
      report_error($sformatf("USERS read in the first cycle after the ring reset gave %0d, expected 8", ring_reply[tag]));
    end
    ring_expect(REG_SCALE, 16, "SCALE");
    expect_status(1'b0, "core in reset");
    ring_expect(REG_SUBBANDS_HI, 0, "SUBBANDS_HI before any read of SUBBANDS_LO");
    for (int address = 3; address <= 8; address++) begin
      ring_expect(7'(address), 0, "counter at reset");
    end

    // Configuration written while the core is in reset, with the first subband offered as the reset ends
    if (users_of[0] == ring_users) begin
      abort_run("registers: the first subband of its case must not use the default user count");
    end
    ring_write(REG_USERS, 8'(users_of[0]));
    if (scale_of[0] != ring_scale) begin
      ring_write(REG_SCALE, 8'(scale_of[0]));
    end
    release_to(1);
    end_core_reset();
    begin
      automatic int polls = 0;
      value = 8'h00;
      while (value != 8'h01 && polls < 40) begin
        ring_read(REG_STATUS, value);
        polls++;
      end
      if (value != 8'h01) begin
        report_error($sformatf("STATUS read %h 40 reads after the core reset ended, expected 1", value));
      end
    end
    $display("inputs ready %0d core cycles after the core reset ended", ready_rise_cycle - reset_end_cycle);
    wait_output_done(0);

    // USERS and SCALE
    ring_write(REG_USERS, 8'd5);
    ring_expect(REG_USERS, 5, "USERS after writing 5");
    ring_write(REG_USERS, 8'd0);
    ring_expect(REG_USERS, 5, "USERS after writing 0");
    ring_write(REG_USERS, 8'd9);
    ring_expect(REG_USERS, 5, "USERS after writing 9");
    ring_write(REG_USERS, 8'd24);
    ring_expect(REG_USERS, 5, "USERS after writing 24");
    ring_write(REG_USERS, 8'd255);
    ring_expect(REG_USERS, 5, "USERS after writing 255");
    ring_write(REG_USERS, 8'd1);
    ring_expect(REG_USERS, 1, "USERS after writing 1");
    ring_write(REG_USERS, 8'd8);
    ring_expect(REG_USERS, 8, "USERS after writing 8");
    ring_write(REG_SCALE, 8'hFF);
    ring_expect(REG_SCALE, 31, "SCALE after writing FF");
    ring_write(REG_SCALE, 8'hE0);
    ring_expect(REG_SCALE, 0, "SCALE after writing E0");
    ring_write(REG_SCALE, 8'h0A);
    ring_expect(REG_SCALE, 10, "SCALE after writing 0A");

    // Read-only and unknown addresses
    ring_write(REG_STATUS, 8'hFE);
    for (int address = 3; address <= 8; address++) begin
      ring_write(7'(address), 8'hA5);
    end
    ring_write(7'h40, 8'h03);
    ring_write(7'h41, 8'h07);
    ring_write(7'h09, 8'h5A);
    ring_write(7'h7F, 8'hC3);
    ring_write(7'h10, 8'h02);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    expect_status(1'b1, "after a write to STATUS and rejected USERS writes");
    for (int address = 3; address <= 8; address++) begin
      ring_expect(7'(address), expected_count(7'(address), 0, 1), "counter after a write to it");
    end
    ring_expect(7'h09, 0, "unknown address 09");
    ring_expect(7'h10, 0, "unknown address 10");
    ring_expect(7'h40, 0, "unknown address 40");
    ring_expect(7'h41, 0, "unknown address 41");
    ring_expect(7'h7F, 0, "unknown address 7F");
    ring_expect(REG_USERS, 8, "USERS after writes to other addresses");
    ring_expect(REG_SCALE, 10, "SCALE after writes to other addresses");

    // Frames for other nodes pass with one hop less and are not acted on
    @(negedge ring_clk);
    ring_push_frame(8'd1, 1'b1, REG_USERS, 8'd3, tags[0]);
    ring_push_frame(8'd2, 1'b0, REG_USERS, 8'h77, tags[1]);
    ring_push_frame(8'd255, 1'b1, REG_SCALE, 8'd4, tags[2]);
    ring_wait(tags[2]);
    @(negedge ring_clk);
    ring_push_frame(8'h80, 1'b1, REG_USERS, 8'd2, tags[0]);
    ring_wait(tags[0]);
    ring_expect(REG_USERS, 8, "USERS after frames for other nodes");
    ring_expect(REG_SCALE, 10, "SCALE after frames for other nodes");

    // A frame strobe inside a frame starts a new frame
    @(negedge ring_clk);
    ring_push(1'b1, 8'd0, 8'hFF, RING_EXACT, 1'b0, 0);
    ring_push(1'b0, {1'b1, REG_USERS}, {1'b1, REG_USERS}, RING_EXACT, 1'b0, 0);
    ring_push_frame(8'd0, 1'b0, REG_USERS, 8'h11, tag);
    ring_wait(tag);
    if (ring_reply[tag] != 8'd8) begin
      report_error($sformatf("USERS read %0d after a cut write frame, expected 8", ring_reply[tag]));
    end
    @(negedge ring_clk);
    ring_push(1'b1, 8'd0, 8'hFF, RING_EXACT, 1'b0, 0);
    ring_push_frame(8'd0, 1'b0, REG_SCALE, 8'h22, tag);
    ring_wait(tag);
    if (ring_reply[tag] != 8'd10) begin
      report_error($sformatf("SCALE read %0d after a cut frame, expected 10", ring_reply[tag]));
    end

    // A second subband with the registers as the case gives it, then the counters
    play_subbands(1, 2);
    wait_output_done(1);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    ring_expect(REG_SUBBANDS_LO, 2, "SUBBANDS_LO after two subbands");
    ring_write(REG_SUBBANDS_LO, 8'h00);
    ring_write(REG_SUBBANDS_HI, 8'h01);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    ring_expect(REG_SUBBANDS_LO, 2, "SUBBANDS_LO after a write to it");
    ring_expect(REG_SUBBANDS_HI, 0, "SUBBANDS_HI after a write to it");
    subband_count = 2;
    finish_run(0);
  endtask

  // SUBBANDS passes from 0x00FF to 0x0100 between the reads of its two bytes,
  // then each reset alone comes while the held high byte is 1.
  task automatic run_subbands();
    automatic logic [7:0] low;
    automatic logic [7:0] high;
    automatic int beats_before;

    if (users_of[0] != 1) begin
      abort_run("subbands: subband 0 of its case must have one user, to keep the run short");
    end
    repeat_first_subband(CARRY_RUN_SUBBANDS);
    end_core_reset();
    play_subbands(0, 255);
    wait_output_done(254);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);

    // Low byte at 0x00FF, high byte once subband 255 has left and a new snapshot has arrived
    ring_read(REG_SUBBANDS_LO, low);
    release_to(256);
    wait_output_done(255);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    ring_read(REG_SUBBANDS_HI, high);
    $display("SUBBANDS read across the carry as %h", {high, low});
    if ({high, low} != 16'h00FF) begin
      report_error($sformatf("SUBBANDS_LO read at 00ff and SUBBANDS_HI after the next subband: %h, expected 00ff",
                             {high, low}));
    end
    expect_subbands(16'h0100, "fresh read after the carry");

    // Ring reset alone, with subbands 256 and 257 in the core
    release_to(258);
    wait_header_taken(257);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_users = 8;
    ring_scale = 16;
    ring_config_writes = 0;
    status_rejected = 1'b0;
    beats_before = out_index;
    wait_ring_cycles(8);
    wait_output_done(256);
    @(negedge ring_clk);
    if (out_index == beats_before) begin
      report_error("ring reset: the core sent no output beat while the ring was in reset");
    end
    ring_rst_n = 1'b1;
    expect_first_high(8'd0, "ring reset");
    configure_for(258, 1'b0);
    wait_output_done(257);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    expect_subbands(16'h0102, "after the ring reset");

    // Core reset alone, halfway through the input of subband 258. It is held
    // for about 40 ring cycles so that snapshots of the cleared count and of
    // STATUS bit 0 clear reach the ring before it ends.
    release_to(260);
    while (srs_index < srs_start[258] + srs_source_share(258, 1, 2)) begin
      @(negedge core_clk);
    end
    pulse_core_reset(258, 260, CORE_RESET_HELD_CYCLES);
    expect_first_high(8'd1, "core reset");
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    ring_expect(REG_SUBBANDS_HI, 1, "SUBBANDS_HI once the cleared count has reached the ring");
    finish_run(258);
  endtask

  // STATUS bits 1 (ERRORS) and 2 (REJECTED). Case status has one error kind
  // a subband: clean, header, pivot, range, framing, range, clean.
  task automatic expect_after_settle(input logic loaded, input string what);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
    expect_status(loaded, what);
  endtask

  task automatic play_one(input int subband);
    play_subbands(subband, subband + 1);
    wait_output_done(subband);
    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
  endtask

  task automatic run_status();
    automatic int tags [4];

    if (subband_count != 7 || flags_of[0] != 0 || flags_of[1] != 2 || flags_of[2] != 4 || flags_of[3] != 8
        || flags_of[4] != 1 || flags_of[5] != 8 || flags_of[6] != 0) begin
      abort_run("status: the case does not have the error kinds this run expects");
    end

    // REJECTED with the core held in reset: not after 1 to 8, set by 0, 9
    // and 255, returned by the next read of STATUS and cleared by it
    for (int users = 1; users <= 8; users++) begin
      ring_write(REG_USERS, 8'(users));
      expect_status(1'b0, $sformatf("after writing USERS = %0d", users));
    end
    foreach (tags[i]) begin
      automatic logic [7:0] rejected_value = i == 0 ? 8'd0 : i == 1 ? 8'd9 : i == 2 ? 8'd255 : 8'd128;
      ring_write(REG_USERS, rejected_value);
      expect_status(1'b0, $sformatf("first read after writing USERS = %0d", rejected_value));
      expect_status(1'b0, $sformatf("second read after writing USERS = %0d", rejected_value));
    end
    ring_expect(REG_USERS, 8, "USERS after the writes");

    // A read of STATUS for a node further on leaves REJECTED set, and the
    // frames for other nodes leave unchanged
    ring_write(REG_USERS, 8'd0);
    @(negedge ring_clk);
    ring_push_frame(8'd1, 1'b0, REG_STATUS, 8'h5A, tags[0]);
    ring_push_frame(8'd2, 1'b0, REG_STATUS, 8'hA5, tags[1]);
    ring_push_frame(8'd1, 1'b1, REG_USERS, 8'd0, tags[2]);
    ring_wait(tags[2]);
    expect_status(1'b0, "after STATUS reads for nodes further on");

    // ERRORS clear before the first error
    configure_for(0, 1'b0);
    end_core_reset();
    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
    expect_status(1'b1, "after the core reset ended");
    play_one(0);
    expect_status(1'b1, "after a subband with no error");

    // Header error first
    play_one(1);
    status_errors = 1'b1;
    ring_expect(REG_HEADER_ERRORS, 1, "HEADER_ERRORS after a negative sigma2");
    expect_status(1'b1, "after a header error");

    // A core reset clears ERRORS once the next snapshot has arrived, and keeps REJECTED
    ring_write(REG_USERS, 8'd9);
    pulse_core_reset(2, 2);
    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
    status_errors = 1'b0;
    expect_status(1'b1, "after a core reset with REJECTED set");
    expect_status(1'b1, "second read after the core reset");

    // Pivot error, then a range error: the bit stays set and both counters count
    play_one(2);
    status_errors = 1'b1;
    expect_status(1'b1, "after a pivot error");
    play_one(3);
    ring_expect(REG_PIVOT_ERRORS, 1, "PIVOT_ERRORS after the range error");
    ring_expect(REG_RANGE_ERRORS, 1, "RANGE_ERRORS after the range error");
    expect_status(1'b1, "after a range error that follows a pivot error");

    // Framing error after a core reset
    pulse_core_reset(4, 4);
    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
    status_errors = 1'b0;
    expect_status(1'b1, "before the framing error");
    play_one(4);
    status_errors = 1'b1;
    ring_expect(REG_FRAME_ERRORS, 1, "FRAME_ERRORS after an early srs_last");
    expect_status(1'b1, "after a framing error");

    // With both bits set, frames for other nodes leave unchanged and a
    // STATUS read for another node leaves REJECTED set
    ring_write(REG_USERS, 8'd255);
    @(negedge ring_clk);
    ring_push_frame(8'd1, 1'b0, REG_STATUS, 8'h00, tags[0]);
    ring_push_frame(8'd2, 1'b0, REG_STATUS, 8'hFF, tags[1]);
    ring_push_frame(8'd255, 1'b0, REG_FRAME_ERRORS, 8'h3C, tags[2]);
    ring_push_frame(8'd1, 1'b1, REG_STATUS, 8'h06, tags[3]);
    ring_wait(tags[3]);
    wait_ring_cycles(6);
    expect_status(1'b1, "after frames for other nodes with both bits set");
    expect_status(1'b1, "second read after frames for other nodes");

    // Range error after a core reset, then a ring reset alone: ERRORS follows
    // the counters that the ring reads again, and REJECTED clears
    pulse_core_reset(5, 5);
    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
    status_errors = 1'b0;
    expect_status(1'b1, "before the second range error");
    play_one(5);
    status_errors = 1'b1;
    expect_status(1'b1, "after the second range error");
    ring_write(REG_USERS, 8'd0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_users = 8;
    ring_scale = 16;
    ring_config_writes = 0;
    status_rejected = 1'b0;
    wait_ring_cycles(8);
    ring_rst_n = 1'b1;
    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
    expect_status(1'b1, "after a ring reset");

    play_subbands(6, subband_count);
    finish_run(5);
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    srs_source.seed(seed);
    csi_source.seed(seed + 17);
    ready_random_state = seed * 32'h2545_F491 + 32'h1;
    ring_random_state = seed * 32'h6C07_8965 + 32'h3;

    case (test_name)
      "registers": case_name = "users";
      "subbands": case_name = "users";
      default: case_name = test_name;
    endcase
    $display("test %s, case %s, seed %0d, core period %0.3f ns", test_name, case_name, seed, core_period);
    load_case(case_name);
    if (test_name == "core_reset") begin
      start_resets_core_first();
    end else begin
      start_resets();
    end

    case (test_name)
      "workload": run_workload();
      "users": run_plain();
      "stalls": run_stalls();
      "config": run_config();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "framing": run_plain();
      "numeric": run_plain();
      "registers": run_registers();
      "subbands": run_subbands();
      "status": run_status();
      default: abort_run({"unknown test ", test_name});
    endcase
  end

endmodule
