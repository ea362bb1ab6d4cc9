// Unit bench of the ingests and the sequencer, run through the top with test
// doubles of the lane engine and the inversion unit
module flow_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.889;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 4.113;
  localparam int SETTLE_RING_CYCLES = 30;

  localparam logic [6:0] REG_USERS = 7'h00;
  localparam logic [6:0] REG_SCALE = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_SUBBANDS_LO = 7'h03;
  localparam logic [6:0] REG_SUBBANDS_HI = 7'h04;
  localparam logic [6:0] REG_FRAME_ERRORS = 7'h05;
  localparam logic [6:0] REG_HEADER_ERRORS = 7'h06;
  localparam logic [6:0] REG_PIVOT_ERRORS = 7'h07;
  localparam logic [6:0] REG_RANGE_ERRORS = 7'h08;

  localparam logic [31:0] SIGMA2_ONE = 32'h3F80_0000;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Device
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         srs_valid = 1'b0;
  logic         srs_ready;
  logic [63:0]  srs_data = 64'd0;
  logic         srs_last = 1'b0;
  logic         csi_valid = 1'b0;
  logic         csi_ready;
  logic [63:0]  csi_data = 64'd0;
  logic         csi_last = 1'b0;
  logic         prec_valid;
  logic         prec_ready = 1'b0;
  logic [127:0] prec_data;
  logic [5:0]   prec_exponent;
  logic         prec_last;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;

  mmse_precoder #(
    .LANES (3)
  ) dut (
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  // Subbands: the beats of both streams and what the output must carry
  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        last;
    int          subband;
  } beat_t;

  typedef struct {
    int          users;
    int          scale;
    logic        discard;
    logic [31:0] sigma2;
    logic        header_error;
    logic [63:0] srs_signature;
    logic [63:0] csi_signature;
    logic [63:0] weight_fold;
  } subband_t;

  beat_t    srs_queue [$];
  beat_t    csi_queue [$];
  subband_t expected [$];
  int       pushed = 0;

  // Expected counts since the last core reset
  int count_subbands = 0;
  int count_frame = 0;
  int count_header = 0;
  int count_pivot = 0;
  int count_range = 0;

  localparam int GOOD = 0;
  localparam int SRS_EARLY = 1;
  localparam int SRS_LATE = 2;
  localparam int CSI_EARLY = 3;
  localparam int CSI_LATE = 4;
  localparam int SRS_IN_HEADER = 5;
  localparam int CSI_PAST_BANK = 6;
  localparam int SRS_PAST_BANK = 7;

  function automatic logic [63:0] rotate(input logic [63:0] value);
    return {value[62:0], value[63]};
  endfunction

  function automatic logic [31:0] clean_sigma2(input logic [31:0] value, output logic bad);
    bad = (value[30:23] == 8'hFF) || (value[31] && value[30:0] != 31'd0);
    return bad ? 32'd0 : value;
  endfunction

  // Builds one subband for the current configuration and queues its beats
  task automatic push_subband(input int users, input int scale, input int kind, input logic [31:0] sigma2);
    automatic subband_t item;
    automatic int srs_beats = 5 + 32 * users;
    automatic int csi_beats = 32 * users;
    automatic beat_t beat;
    automatic logic [63:0] header [5];

    case (kind)
      SRS_EARLY: srs_beats = srs_beats - $urandom_range(32, 1);
      SRS_LATE: srs_beats = srs_beats + $urandom_range(32, 1);
      CSI_EARLY: csi_beats = csi_beats - $urandom_range(csi_beats - 1, 1);
      CSI_LATE: csi_beats = csi_beats + $urandom_range(32, 1);
      SRS_IN_HEADER: srs_beats = $urandom_range(4, 1);
      CSI_PAST_BANK: csi_beats = 300;
      SRS_PAST_BANK: srs_beats = 5 + 290;
      default: ;
    endcase

    header[0] = {32'($urandom), sigma2};
    for (int h = 1; h < 5; h++) begin
      header[h] = {32'($urandom), 32'($urandom)};
    end

    item.users = users;
    item.scale = scale;
    item.discard = (kind != GOOD);
    item.sigma2 = clean_sigma2(sigma2, item.header_error);
    item.srs_signature = 64'd0;
    item.csi_signature = 64'd0;
    item.weight_fold = header[1] ^ header[2] ^ header[3] ^ header[4];

    for (int b = 0; b < srs_beats; b++) begin
      beat.data = (b < 5) ? header[b] : {32'($urandom), 32'($urandom)};
      beat.first = (b == 0);
      beat.last = (b == srs_beats - 1);
      beat.subband = pushed;
      if (b >= 5 && b < 5 + 32 * users) begin
        item.srs_signature = rotate(item.srs_signature) ^ beat.data;
      end
      srs_queue.push_back(beat);
    end
    for (int b = 0; b < csi_beats; b++) begin
      beat.data = {32'($urandom), 32'($urandom)};
      beat.first = (b == 0);
      beat.last = (b == csi_beats - 1);
      beat.subband = pushed;
      if (b < 32 * users) begin
        item.csi_signature = rotate(item.csi_signature) ^ beat.data;
      end
      csi_queue.push_back(beat);
    end

    if (item.discard) begin
      count_frame++;
    end else begin
      count_header += item.header_error;
      count_pivot += (item.sigma2 == 32'd0);
      count_range += (item.sigma2 == SIGMA2_ONE);
    end
    expected.push_back(item);
    pushed++;
  endtask

  function automatic logic [127:0] expected_beat(input subband_t item, input int beat);
    automatic logic [63:0] gram = item.srs_signature ^ item.csi_signature ^ item.weight_fold ^ 64'(item.users);
    automatic logic [31:0] coef = gram[63:32] ^ gram[31:0] ^ item.sigma2;
    if (item.discard) begin
      return 128'd0;
    end
    return {item.srs_signature ^ item.csi_signature, coef, 8'(beat), 3'd0, 5'(item.scale), 4'd0,
            4'(item.users), 8'h5A};
  endfunction

  // Sources
  int   gap_percent = 20;
  logic srs_hold_first = 1'b0;
  logic meet_armed = 1'b0;
  int   meet_edges = 0;
  int   srs_first_taken = 0;
  int   srs_ended = 0;
  int   csi_ended = 0;

  // The first header beat of the next sounding subband can be held back, and
  // released so that it is taken in the cycle in which a configuration
  // transfer completes.
  always @(posedge core_clk) begin
    automatic logic present;
    automatic logic meet_now;

    if (srs_valid && srs_ready) begin
      automatic beat_t beat = srs_queue.pop_front();
      if (beat.subband > csi_ended) begin
        fail($sformatf("sounding beat of subband %0d taken before Type II ended subband %0d",
                       beat.subband, csi_ended));
      end
      if (beat.first) begin
        srs_first_taken++;
      end
      if (beat.last) begin
        srs_ended++;
      end
    end

    meet_now = meet_armed && dut.u_ring.u_config.u_request_sync.stage1 && !dut.u_ring.u_config.request_seen
               && !dut.u_ring.u_config.ack;

    if (!core_rst_n) begin
      srs_valid <= 1'b0;
    end else if (!srs_valid || srs_ready) begin
      present = srs_queue.size() != 0 && $urandom_range(99, 0) >= gap_percent;
      if (srs_queue.size() != 0 && srs_hold_first && srs_queue[0].first) begin
        present = meet_now;
        if (meet_now) begin
          meet_edges++;
        end
      end
      srs_valid <= present;
      srs_data <= present ? srs_queue[0].data : 64'($urandom);
      srs_last <= present ? srs_queue[0].last : 1'($urandom);
    end
  end

  always @(posedge core_clk) begin
    automatic logic present;

    if (csi_valid && csi_ready) begin
      automatic beat_t beat = csi_queue.pop_front();
      if (beat.subband > srs_ended) begin
        fail($sformatf("Type II beat of subband %0d taken before the sounding stream ended subband %0d",
                       beat.subband, srs_ended));
      end
      if (beat.last) begin
        csi_ended++;
      end
    end

    if (!core_rst_n) begin
      csi_valid <= 1'b0;
    end else if (!csi_valid || csi_ready) begin
      present = csi_queue.size() != 0 && $urandom_range(99, 0) >= gap_percent;
      csi_valid <= present;
      csi_data <= present ? csi_queue[0].data : 64'($urandom);
      csi_last <= present ? csi_queue[0].last : 1'($urandom);
    end
  end

  // Output sink
  int           ready_percent = 70;
  logic         out_stalled = 1'b0;
  logic [127:0] stalled_data;
  int           out_beat = 0;
  int           out_subbands = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_stalled = 1'b0;
      out_beat = 0;
    end else begin
      if (out_stalled && (!prec_valid || prec_data !== stalled_data)) begin
        fail("output changed while stalled");
      end
      if (prec_valid && prec_ready) begin
        if (expected.size() == 0) begin
          fail("output beat with no subband expected");
        end else begin
          automatic subband_t item = expected[0];
          automatic logic last_beat = (out_beat == 16 * item.users - 1);
          automatic logic [5:0] exponent = item.discard ? 6'b100000 : 6'(item.users + 3);
          if (prec_data !== expected_beat(item, out_beat)) begin
            fail($sformatf("subband %0d beat %0d: data %h, expected %h", out_subbands, out_beat,
                           prec_data, expected_beat(item, out_beat)));
          end
          if (prec_exponent !== exponent) begin
            fail($sformatf("subband %0d beat %0d: exponent %0d, expected %0d", out_subbands, out_beat,
                           prec_exponent, exponent));
          end
          if (prec_last !== last_beat) begin
            fail($sformatf("subband %0d beat %0d: last %b", out_subbands, out_beat, prec_last));
          end
          out_beat++;
          if (last_beat) begin
            void'(expected.pop_front());
            out_beat = 0;
            out_subbands++;
            count_subbands++;
          end
        end
      end
      out_stalled = prec_valid && !prec_ready;
      stalled_data = prec_data;
    end
    prec_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // Start order against the table of start conditions. A start seen at an
  // edge was decided two edges earlier, from the stage counts of that time.
  typedef struct {
    int paired;
    int fuse_started;
    int fuse_ended;
    int inv_started;
    int inv_ended;
    int prec_started;
    int prec_ended;
  } stages_t;

  stages_t now_stages = '{0, 0, 0, 0, 0, 0, 0};
  stages_t last_stages = '{0, 0, 0, 0, 0, 0, 0};
  int      precoder_first = 0;

  function automatic logic fusion_ready(input stages_t s);
    return s.paired > s.fuse_started && s.prec_ended >= s.fuse_started - 1;
  endfunction

  always @(posedge core_clk) begin
    automatic stages_t decided = last_stages;
    last_stages = now_stages;
    if (dut.core_rst) begin
      now_stages = '{0, 0, 0, 0, 0, 0, 0};
      last_stages = now_stages;
    end else begin
      if (dut.u_sequencer.fuse_start) begin
        automatic int m = now_stages.fuse_started;
        if (!(decided.paired > m && decided.prec_ended >= m - 1 && decided.inv_ended >= m - 1)) begin
          fail($sformatf("fusion of %0d started: paired %0d, precoder passes %0d, inversions %0d",
                         m, decided.paired, decided.prec_ended, decided.inv_ended));
        end
        if (decided.fuse_started != decided.fuse_ended || decided.prec_started != decided.prec_ended
            || dut.u_sequencer.prec_start) begin
          fail("fusion started while the lanes were busy");
        end
        if (decided.inv_ended > decided.prec_started) begin
          fail("fusion started while a precoder pass was ready");
        end
        now_stages.fuse_started++;
      end
      if (dut.u_sequencer.inv_start) begin
        automatic int m = now_stages.inv_started;
        if (!(decided.fuse_ended > m && decided.inv_ended == m)) begin
          fail($sformatf("inversion of %0d started: Gram passes %0d, inversions %0d", m, decided.fuse_ended,
                         decided.inv_ended));
        end
        now_stages.inv_started++;
      end
      if (dut.u_sequencer.prec_start) begin
        automatic int m = now_stages.prec_started;
        if (!(decided.inv_ended > m)) begin
          fail($sformatf("precoder pass of %0d started before its inversion ended", m));
        end
        if (decided.fuse_started != decided.fuse_ended || decided.prec_started != decided.prec_ended) begin
          fail("precoder pass started while the lanes were busy");
        end
        precoder_first += fusion_ready(decided);
        now_stages.prec_started++;
      end
      if (dut.u_sequencer.inv_done) begin
        if (!(now_stages.prec_ended >= now_stages.inv_ended)) begin
          fail($sformatf("coefficients of %0d loaded before the precoder pass of %0d ended", now_stages.inv_ended,
                         now_stages.inv_ended - 1));
        end
        now_stages.inv_ended++;
      end
      if (dut.u_sequencer.fuse_done) begin
        now_stages.fuse_ended++;
      end
      if (dut.u_sequencer.prec_done) begin
        now_stages.prec_ended++;
      end
      if (dut.u_sequencer.ingest_restart) begin
        now_stages.paired++;
      end

      // A subband's first beat on either stream needs its banks and descriptor
      if ((srs_valid && srs_ready && dut.u_srs_ingest.beat_count == 0 && !dut.u_srs_ingest.beat_taken)
          || (csi_valid && csi_ready && dut.u_csi_ingest.beat_count == 0 && !dut.u_csi_ingest.beat_taken)) begin
        if (!(now_stages.fuse_ended >= now_stages.paired - 1 && now_stages.prec_ended >= now_stages.paired - 3)) begin
          fail($sformatf("ingest of %0d started: fusions %0d, outputs %0d", now_stages.paired,
                         now_stages.fuse_ended, now_stages.prec_ended));
        end
      end

      // Ingest never writes a bank pair that fusion reads
      if (now_stages.fuse_started != now_stages.fuse_ended) begin
        automatic int pair = now_stages.fuse_ended % 2;
        if ((pair == 0 && (dut.srs_bank_write[0] || dut.csi_bank_write[0]))
            || (pair == 1 && (dut.srs_bank_write[1] || dut.csi_bank_write[1]))) begin
          fail($sformatf("ingest wrote bank pair %0d during fusion", pair));
        end
      end
    end
  end

  // Core reset: the ports close within two edges and stay closed until the
  // ring's configuration has been reloaded
  int   reset_edges = 0;
  logic reload_pending = 1'b0;
  logic [3:0] ring_users = 4'd8;
  logic [4:0] ring_scale = 5'd16;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_edges >= 2 && (srs_ready || csi_ready || prec_valid)) begin
        fail($sformatf("core reset: ready %b %b valid %b after %0d edges", srs_ready, csi_ready, prec_valid, reset_edges));
      end
      reset_edges++;
      reload_pending = 1'b1;
    end else begin
      reset_edges = 0;
      if (reload_pending && (srs_ready || csi_ready)) begin
        if (!dut.u_ring.config_loaded || dut.config_users !== ring_users || dut.config_scale !== ring_scale
            || !dut.u_ring.ring_status[48]) begin
          fail($sformatf("ready rose with the core holding USERS %0d SCALE %0d loaded %b shown %b, ring %0d %0d",
                         dut.config_users, dut.config_scale, dut.u_ring.config_loaded, dut.u_ring.ring_status[48],
                         ring_users, ring_scale));
        end
        reload_pending = 1'b0;
      end
    end
  end

  // The descriptor takes the configuration that stood when its first header
  // beat was taken
  logic [3:0] taken_users [$];
  int         meet_confirmed = 0;

  always @(posedge core_clk) begin
    if (dut.core_rst) begin
      taken_users.delete();
    end else begin
      if (srs_valid && srs_ready && dut.u_srs_ingest.beat_count == 0 && !dut.u_srs_ingest.beat_taken) begin
        taken_users.push_back(dut.config_users);
        meet_confirmed += srs_hold_first && dut.u_ring.u_config.accept;
      end
      if (dut.u_sequencer.ingest_restart) begin
        if (taken_users.size() == 0) begin
          fail("subband paired without a first header beat");
        end else if (dut.u_sequencer.u_queue.in_users !== taken_users[0]) begin
          fail($sformatf("descriptor holds USERS %0d, the core held %0d when the header was taken",
                         dut.u_sequencer.u_queue.in_users, taken_users[0]));
        end else begin
          void'(taken_users.pop_front());
        end
      end
    end
  end

  // Ring access
  logic [7:0] ring_bytes [$];
  logic       ring_strobes [$];
  int         reply_count = 0;
  logic [7:0] reply_value;
  int         out_position = 0;

  always @(posedge ring_clk) begin
    if (ring_out_frame) begin
      out_position = 1;
    end else if (out_position == 1) begin
      out_position = 2;
    end else if (out_position == 2) begin
      reply_value = ring_out_data;
      reply_count++;
      out_position = 0;
    end
    if (ring_bytes.size() != 0) begin
      ring_in_data <= ring_bytes.pop_front();
      ring_in_frame <= ring_strobes.pop_front();
    end else begin
      ring_in_data <= 8'd0;
      ring_in_frame <= 1'b0;
    end
  end

  task automatic ring_access(input logic write, input logic [6:0] address, input logic [7:0] data,
                             output logic [7:0] value);
    automatic int replies = reply_count;
    automatic int waited = 0;
    ring_bytes.push_back(8'd0);
    ring_strobes.push_back(1'b1);
    ring_bytes.push_back({write, address});
    ring_strobes.push_back(1'b0);
    ring_bytes.push_back(data);
    ring_strobes.push_back(1'b0);
    while (reply_count == replies && waited < 50) begin
      @(negedge ring_clk);
      waited++;
    end
    if (reply_count == replies) begin
      fail("no ring reply");
    end
    value = reply_value;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data);
    automatic logic [7:0] value;
    @(negedge ring_clk);
    ring_access(1'b1, address, data, value);
    if (address == REG_USERS && data >= 8'd1 && data <= 8'd8) begin
      ring_users = data[3:0];
    end
    if (address == REG_SCALE) begin
      ring_scale = data[4:0];
    end
  endtask

  task automatic ring_expect(input logic [6:0] address, input int expected_value, input string what);
    automatic logic [7:0] value;
    @(negedge ring_clk);
    ring_access(1'b0, address, 8'd0, value);
    if (value !== 8'(expected_value)) begin
      fail($sformatf("%s: read %0d, expected %0d", what, value, expected_value));
    end
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // A new configuration waits until every queued subband has taken its
  // first header beat, then settles before the next subband is queued.
  task automatic configure(input int users, input int scale);
    if (users == ring_users && scale == ring_scale) begin
      return;
    end
    while (srs_first_taken < pushed) begin
      @(negedge core_clk);
    end
    if (users != ring_users) begin
      ring_write(REG_USERS, 8'(users));
    end
    if (scale != ring_scale) begin
      ring_write(REG_SCALE, 8'(scale));
    end
    wait_ring_cycles(SETTLE_RING_CYCLES);
  endtask

  task automatic wait_drained(input int limit);
    automatic int waited = 0;
    while ((expected.size() != 0 || srs_queue.size() != 0 || csi_queue.size() != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d subbands still expected at the output", expected.size()));
    end
  endtask

  task automatic check_counters(input string what);
    wait_ring_cycles(SETTLE_RING_CYCLES);
    ring_expect(REG_SUBBANDS_LO, count_subbands % 256, {what, " SUBBANDS_LO"});
    ring_expect(REG_SUBBANDS_HI, count_subbands / 256, {what, " SUBBANDS_HI"});
    ring_expect(REG_FRAME_ERRORS, count_frame, {what, " FRAME_ERRORS"});
    ring_expect(REG_HEADER_ERRORS, count_header, {what, " HEADER_ERRORS"});
    ring_expect(REG_PIVOT_ERRORS, count_pivot, {what, " PIVOT_ERRORS"});
    ring_expect(REG_RANGE_ERRORS, count_range, {what, " RANGE_ERRORS"});
    ring_expect(REG_STATUS, (count_frame + count_header + count_pivot + count_range) != 0 ? 3 : 1, {what, " STATUS"});
  endtask

  function automatic logic [31:0] normal_sigma2();
    return {1'b0, 8'($urandom_range(140, 100)), 23'($urandom)};
  endfunction

  // Phases
  task automatic run_users();
    automatic int users_list [10] = '{8, 1, 2, 3, 5, 8, 7, 4, 6, 1};
    automatic int scale_list [10] = '{16, 16, 3, 3, 31, 0, 12, 12, 5, 16};
    for (int i = 0; i < 10; i++) begin
      configure(users_list[i], scale_list[i]);
      push_subband(users_list[i], scale_list[i], GOOD, normal_sigma2());
      push_subband(users_list[i], scale_list[i], GOOD, normal_sigma2());
    end
    wait_drained(200000);

    // A slow consumer lets the next inversion end during a precoder pass
    ready_percent = 15;
    configure(8, 0);
    for (int i = 0; i < 8; i++) begin
      push_subband(8, 0, GOOD, normal_sigma2());
    end
    wait_drained(200000);
    ready_percent = 70;
    $display("[%0t] %0d subbands with varied users and scale", $time, out_subbands);
  endtask

  task automatic run_errors();
    automatic logic [31:0] specials [8] = '{32'h7FC0_0000, 32'h7F80_0000, 32'hFF80_0000, 32'hBF80_0000,
                                            32'h8000_0001, 32'h8000_0000, 32'h0000_0001, 32'h0000_0000};
    configure(4, 9);
    for (int kind = SRS_EARLY; kind <= SRS_PAST_BANK; kind++) begin
      push_subband(4, 9, GOOD, normal_sigma2());
      push_subband(4, 9, kind, normal_sigma2());
    end
    push_subband(4, 9, CSI_LATE, 32'h7FC0_0000);
    push_subband(4, 9, SRS_EARLY, 32'h0000_0000);
    for (int i = 0; i < 8; i++) begin
      push_subband(4, 9, GOOD, specials[i]);
    end
    push_subband(4, 9, GOOD, SIGMA2_ONE);
    push_subband(4, 9, SRS_LATE, SIGMA2_ONE);
    configure(2, 7);
    push_subband(2, 7, CSI_EARLY, normal_sigma2());
    push_subband(2, 7, SRS_IN_HEADER, normal_sigma2());
    push_subband(2, 7, GOOD, normal_sigma2());
    wait_drained(200000);
    $display("[%0t] framing and header errors: %0d discarded, %0d header errors", $time, count_frame, count_header);
  endtask

  // The output held for 5,000 cycles backs the inputs up
  task automatic run_stall();
    automatic int taken_before;
    configure(8, 16);
    gap_percent = 0;
    ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      push_subband(8, 16, GOOD, normal_sigma2());
    end
    wait_core_cycles(5000);
    taken_before = srs_queue.size() + csi_queue.size();
    wait_core_cycles(500);
    if (srs_queue.size() + csi_queue.size() != taken_before || taken_before == 0) begin
      fail("inputs were not held back by a stalled output");
    end
    if (srs_ready || csi_ready) begin
      fail("input ready high with the pipeline full behind a stalled output");
    end
    ready_percent = 100;
    wait_drained(200000);
    ready_percent = 70;
    gap_percent = 20;
    $display("[%0t] stall of the output: %0d beats waited at the inputs", $time, taken_before);
  endtask

  // A transfer completing in the cycle in which a first header beat is taken
  task automatic run_meet();
    automatic int waited = 0;
    configure(5, 11);
    wait_drained(100000);
    srs_hold_first = 1'b1;
    push_subband(5, 11, GOOD, normal_sigma2());
    push_subband(3, 11, GOOD, normal_sigma2());
    wait_core_cycles(200);
    meet_armed = 1'b1;
    ring_write(REG_USERS, 8'd3);
    while (meet_edges == 0 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    meet_armed = 1'b0;
    srs_hold_first = 1'b0;
    wait_drained(100000);
    if (meet_edges != 1 || meet_confirmed != 1) begin
      fail($sformatf("header beat released %0d times, taken %0d times with a transfer", meet_edges, meet_confirmed));
    end
    $display("[%0t] header beat taken in the cycle of a configuration transfer", $time);
  endtask

  // Core reset with the streams at different beats and a configuration
  // transfer in flight, which the reload must carry
  task automatic run_core_reset();
    automatic int out_before;
    configure(6, 14);
    for (int i = 0; i < 6; i++) begin
      push_subband(6, 14, GOOD, normal_sigma2());
    end
    out_before = out_subbands;
    while (out_subbands < out_before + 2) begin
      @(negedge core_clk);
    end
    srs_hold_first = 1'b1;
    wait_core_cycles($urandom_range(300, 50));
    ring_write(REG_USERS, 8'd3);
    ring_write(REG_SCALE, 8'd21);
    @(negedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b0;
    $display("[%0t] core reset with %0d sounding and %0d Type II beats queued", $time, srs_queue.size(),
             csi_queue.size());
    srs_hold_first = 1'b0;
    srs_queue.delete();
    csi_queue.delete();
    expected.delete();
    count_subbands = 0;
    count_frame = 0;
    count_header = 0;
    count_pivot = 0;
    count_range = 0;
    srs_ended = 0;
    csi_ended = 0;
    srs_first_taken = 0;
    pushed = 0;
    wait_core_cycles(20);

    // The sources offer beats from the first cycle after the reset
    push_subband(3, 21, GOOD, normal_sigma2());
    push_subband(3, 21, SRS_LATE, normal_sigma2());
    push_subband(3, 21, GOOD, normal_sigma2());
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_drained(100000);
    $display("[%0t] core reset: %0d subbands after the reload", $time, count_subbands);
  endtask

  // Ring reset while the output still runs, then reads in the first ring
  // cycle after the reset has passed its synchronizer
  task automatic run_ring_reset();
    automatic logic [7:0] value;
    automatic int beats_before;
    configure(4, 10);
    for (int i = 0; i < 3; i++) begin
      push_subband(4, 10, GOOD, normal_sigma2());
    end
    ready_percent = 20;
    while (srs_queue.size() != 0 || csi_queue.size() != 0 || out_beat == 0) begin
      @(negedge core_clk);
    end
    beats_before = out_subbands * 1000 + out_beat;
    ring_rst_n = 1'b0;
    wait_ring_cycles(8);
    if (out_subbands * 1000 + out_beat == beats_before) begin
      fail("ring reset: no output beat while the ring was in reset");
    end
    if (dut.config_users !== 4'd4 || dut.config_scale !== 5'd10) begin
      fail("ring reset: the core's configuration changed during the reset");
    end
    ring_bytes.delete();
    ring_strobes.delete();
    ring_rst_n = 1'b1;
    ring_users = 4'd8;
    ring_scale = 5'd16;
    @(negedge ring_clk);
    ring_access(1'b0, REG_FRAME_ERRORS, 8'd0, value);
    if (value !== 8'(count_frame)) begin
      fail($sformatf("FRAME_ERRORS read in the first cycle after a ring reset gave %0d, expected %0d",
                     value, count_frame));
    end
    ring_expect(REG_USERS, 8, "USERS after a ring reset");
    ready_percent = 70;
    wait_ring_cycles(SETTLE_RING_CYCLES);
    if (dut.config_users !== 4'd8 || dut.config_scale !== 5'd16) begin
      fail("ring reset: the core did not receive the defaults");
    end
    push_subband(8, 16, GOOD, normal_sigma2());
    push_subband(8, 16, GOOD, normal_sigma2());
    wait_drained(100000);
    $display("[%0t] ring reset: defaults in the core, traffic went on", $time);
  endtask

  initial begin
    // Power-up
    wait_ring_cycles(8);
    ring_rst_n = 1'b1;
    wait_ring_cycles(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    run_users();
    check_counters("after the user counts");
    run_errors();
    check_counters("after the errors");
    run_stall();
    run_meet();
    check_counters("after the stall and the meeting requests");
    run_core_reset();
    check_counters("after the core reset");
    run_ring_reset();
    check_counters("after the ring reset");

    $display("precoder passes started ahead of a fusion that was also ready: %0d", precoder_first);
    if (errors != 0) begin
      $fatal(1, "FLOW FAIL: %0d errors", errors);
    end
    $display("FLOW PASS");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "FLOW FAIL: time limit");
  end

endmodule
