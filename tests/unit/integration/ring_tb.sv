// Unit bench of the register ring and its two crossings
module ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.889;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 2.731;
  localparam int SETTLE_RING_CYCLES = 20;
  localparam int STATUS_AGE_LIMIT = 12;

  localparam logic [6:0] REG_USERS = 7'h00;
  localparam logic [6:0] REG_SCALE = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_SUBBANDS_LO = 7'h03;
  localparam logic [6:0] REG_SUBBANDS_HI = 7'h04;
  localparam logic [6:0] REG_FRAME_ERRORS = 7'h05;
  localparam logic [6:0] REG_HEADER_ERRORS = 7'h06;
  localparam logic [6:0] REG_PIVOT_ERRORS = 7'h07;
  localparam logic [6:0] REG_RANGE_ERRORS = 7'h08;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst;
  logic ring_rst;
  logic ring_released;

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

  mmse_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  mmse_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  mmse_sync u_ring_reset_seen (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (ring_rst_n),
    .sync_out (ring_released)
  );

  // Device
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [3:0]  config_users;
  logic [4:0]  config_scale;
  logic        config_loaded;
  logic        config_shown;
  logic [15:0] subbands = 16'd0;
  logic [7:0]  frame_errors = 8'd0;
  logic [7:0]  header_errors = 8'd0;
  logic [7:0]  pivot_errors = 8'd0;
  logic [7:0]  range_errors = 8'd0;

  mmse_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (core_clk),
    .rst            (core_rst),
    .ring_released  (ring_released),
    .scan_mode      (1'b0),
    .config_users   (config_users),
    .config_scale   (config_scale),
    .config_loaded  (config_loaded),
    .config_shown   (config_shown),
    .subbands       (subbands),
    .frame_errors   (frame_errors),
    .header_errors  (header_errors),
    .pivot_errors   (pivot_errors),
    .range_errors   (range_errors)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  // Core counters, cleared by the core reset like the sequencer's
  logic        count_running = 1'b0;
  int          count_interval = 150;
  int          count_timer = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      subbands <= 16'd0;
      frame_errors <= 8'd0;
      header_errors <= 8'd0;
      pivot_errors <= 8'd0;
      range_errors <= 8'd0;
    end else if (count_running) begin
      count_timer++;
      if (count_timer >= count_interval) begin
        count_timer = 0;
        subbands <= subbands + 16'd1;
      end
    end
  end

  // History of the SUBBANDS low byte, for the age of a snapshot
  localparam int HISTORY = 4096;
  realtime     count_time [HISTORY];
  logic [7:0]  count_value [HISTORY];
  int          count_entries = 0;

  always @(subbands) begin
    count_time[count_entries % HISTORY] = $realtime;
    count_value[count_entries % HISTORY] = subbands[7:0];
    count_entries++;
  end

  // A value is fresh enough when it stood at some time within the age limit
  function automatic logic count_recent(input logic [7:0] value, input realtime seen);
    realtime window_start = seen - STATUS_AGE_LIMIT * RING_PERIOD;
    for (int k = count_entries - 1; k >= 0 && k > count_entries - HISTORY; k--) begin
      realtime ended_at = (k == count_entries - 1) ? seen : count_time[(k + 1) % HISTORY];
      if (ended_at < window_start) begin
        break;
      end
      if (count_value[k % HISTORY] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reference model of the node
  logic [1:0] model_following = 2'd3;
  logic       model_addressed = 1'b0;
  logic       model_write = 1'b0;
  logic [6:0] model_addr = 7'd0;
  logic [3:0] model_users = 4'd8;
  logic [4:0] model_scale = 5'd16;
  logic       model_loaded = 1'b0;
  logic [7:0] model_subbands_high = 8'd0;
  logic       model_rejected = 1'b0;
  logic       pair_held [16][32];
  logic       status_exact = 1'b0;

  initial begin
    for (int u = 0; u < 16; u++) begin
      for (int s = 0; s < 32; s++) begin
        pair_held[u][s] = 1'b0;
      end
    end
    pair_held[8][16] = 1'b1;
  end

  function automatic logic status_register(input logic [6:0] address);
    return address >= REG_STATUS && address <= REG_RANGE_ERRORS;
  endfunction

  function automatic logic model_errors();
    return (frame_errors | header_errors | pivot_errors | range_errors) != 8'd0;
  endfunction

  function automatic logic [7:0] model_read(input logic [6:0] address);
    case (address)
      REG_USERS: return {4'd0, model_users};
      REG_SCALE: return {3'd0, model_scale};
      REG_STATUS: return {5'd0, model_rejected, model_errors(), model_loaded};
      REG_SUBBANDS_LO: return subbands[7:0];
      REG_SUBBANDS_HI: return model_subbands_high;
      REG_FRAME_ERRORS: return frame_errors;
      REG_HEADER_ERRORS: return header_errors;
      REG_PIVOT_ERRORS: return pivot_errors;
      REG_RANGE_ERRORS: return range_errors;
      default: return 8'd0;
    endcase
  endfunction

  function automatic void model_reset();
    model_following = 2'd3;
    model_addressed = 1'b0;
    model_users = 4'd8;
    model_scale = 5'd16;
    model_subbands_high = 8'd0;
    model_rejected = 1'b0;
    pair_held[8][16] = 1'b1;
  endfunction

  // Returns the forwarded byte; exact is cleared for reads whose value moves
  function automatic logic [7:0] model_byte(input logic frame, input logic [7:0] data, output logic exact);
    logic [1:0] position = frame ? 2'd0 : model_following;
    logic [7:0] forwarded = data;
    exact = 1'b1;
    model_following = (position == 2'd3) ? 2'd3 : position + 2'd1;
    if (position == 2'd0) begin
      model_addressed = (data == 8'd0);
      forwarded = data - 8'd1;
    end
    if (position == 2'd1) begin
      model_write = data[7];
      model_addr = data[6:0];
    end
    if (position == 2'd2 && model_addressed) begin
      if (model_write) begin
        if (model_addr == REG_USERS && data >= 8'd1 && data <= 8'd8) begin
          model_users = data[3:0];
        end
        if (model_addr == REG_USERS && (data == 8'd0 || data > 8'd8)) begin
          model_rejected = 1'b1;
        end
        if (model_addr == REG_SCALE) begin
          model_scale = data[4:0];
        end
        pair_held[model_users][model_scale] = 1'b1;
      end else begin
        forwarded = model_read(model_addr);
        exact = !status_register(model_addr) || status_exact;
        if (model_addr == REG_SUBBANDS_LO) begin
          model_subbands_high = subbands[15:8];
        end
        if (model_addr == REG_STATUS) begin
          model_rejected = 1'b0;
        end
      end
    end
    return forwarded;
  endfunction

  // Ring driver and checker
  typedef struct {
    logic       frame;
    logic [7:0] data;
    int         tag;
    logic       reply;
  } ring_byte_t;

  typedef struct {
    logic       valid;
    logic       frame;
    logic [7:0] expected;
    logic       exact;
    int         tag;
    logic       reply;
  } ring_record_t;

  ring_byte_t   ring_queue [$];
  ring_byte_t   ring_driven = '{frame: 1'b0, data: 8'd0, tag: -1, reply: 1'b0};
  ring_record_t ring_record [4];
  int           ring_edge = 0;
  logic [7:0]   reply_value [1024];
  realtime      reply_time [1024];
  logic         reply_seen [1024];
  int           tag_counter = 0;
  logic         random_idle = 1'b1;

  initial begin
    for (int i = 0; i < 4; i++) begin
      ring_record[i].valid = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    automatic int now = ring_edge % 4;
    automatic int earlier = (ring_edge + 2) % 4;
    automatic int previous = (ring_edge + 3) % 4;
    automatic ring_record_t record;
    automatic logic exact;
    automatic logic [7:0] forwarded;

    // Output of the byte taken two edges ago
    if (ring_record[earlier].valid) begin
      record = ring_record[earlier];
      if (ring_out_frame !== record.frame) begin
        fail($sformatf("ring_out_frame %b, expected %b", ring_out_frame, record.frame));
      end
      if (record.exact && ring_out_data !== record.expected) begin
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, record.expected));
      end
      if (record.reply) begin
        reply_value[record.tag] = ring_out_data;
        reply_time[record.tag] = $realtime;
        reply_seen[record.tag] = 1'b1;
      end
    end

    // A reset at this edge clears the output stage of the byte taken last edge
    if (ring_rst) begin
      ring_record[previous].frame = 1'b0;
      ring_record[previous].expected = 8'd0;
      ring_record[previous].exact = 1'b1;
      ring_record[previous].reply = 1'b0;
    end

    // Byte taken at this edge
    record.valid = 1'b1;
    if (ring_rst) begin
      model_reset();
      record.frame = 1'b0;
      record.expected = 8'd0;
      record.exact = 1'b1;
      record.reply = 1'b0;
      record.tag = -1;
    end else begin
      forwarded = model_byte(ring_driven.frame, ring_driven.data, exact);
      record.frame = ring_driven.frame;
      record.expected = forwarded;
      record.exact = exact;
      record.reply = ring_driven.reply;
      record.tag = ring_driven.tag;
    end
    ring_record[now] = record;

    // Next byte
    if (ring_queue.size() != 0) begin
      ring_driven = ring_queue.pop_front();
    end else begin
      ring_driven.frame = 1'b0;
      ring_driven.data = random_idle ? 8'($urandom) : 8'd0;
      ring_driven.tag = -1;
      ring_driven.reply = 1'b0;
    end
    ring_in_frame <= ring_driven.frame;
    ring_in_data <= ring_driven.data;
    ring_edge++;
  end

  // Ring access
  task automatic push_byte(input logic frame, input logic [7:0] data, input int tag, input logic reply);
    automatic ring_byte_t item;
    item.frame = frame;
    item.data = data;
    item.tag = tag;
    item.reply = reply;
    ring_queue.push_back(item);
  endtask

  task automatic push_frame(input logic [7:0] hop, input logic write, input logic [6:0] address,
                            input logic [7:0] data, output int tag);
    tag = tag_counter % 1024;
    tag_counter++;
    reply_seen[tag] = 1'b0;
    push_byte(1'b1, hop, tag, 1'b0);
    push_byte(1'b0, {write, address}, tag, 1'b0);
    push_byte(1'b0, data, tag, 1'b1);
  endtask

  task automatic wait_reply(input int tag);
    automatic int limit = 0;
    while (!reply_seen[tag] && limit < 100) begin
      @(negedge ring_clk);
      limit++;
    end
    if (!reply_seen[tag]) begin
      fail("no reply from the ring");
    end
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
    automatic int tag;
    @(negedge ring_clk);
    push_frame(8'd0, 1'b0, address, 8'($urandom), tag);
    wait_reply(tag);
    value = reply_value[tag];
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data);
    automatic int tag;
    @(negedge ring_clk);
    push_frame(8'd0, 1'b1, address, data, tag);
    wait_reply(tag);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [7:0] expected, input string what);
    automatic logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
    end
  endtask

  // STATUS as the model holds it when the read is queued
  task automatic expect_status(input logic loaded, input string what);
    expect_read(REG_STATUS, {5'd0, model_rejected, model_errors(), loaded}, what);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Configuration monitor: the shadow only ever takes pairs that the ring held
  logic [3:0] shadow_users = 4'd8;
  logic [4:0] shadow_scale = 5'd16;
  int         shadow_changes = 0;
  logic       powered = 1'b0;

  always @(posedge core_clk) begin
    if (config_users !== shadow_users || config_scale !== shadow_scale) begin
      shadow_changes++;
      if (powered && !core_rst && !pair_held[config_users][config_scale]) begin
        fail($sformatf("core shadow took USERS %0d SCALE %0d, which the ring never held",
                       config_users, config_scale));
      end
      shadow_users = config_users;
      shadow_scale = config_scale;
    end
  end

  // When loaded rises after a core reset, the core holds at least the user
  // count that the ring held as the reset ended
  logic       loaded_before = 1'b0;
  logic [3:0] users_at_release = 4'd8;

  always @(posedge core_clk) begin
    if (config_loaded && !loaded_before && powered && config_users !== users_at_release) begin
      fail($sformatf("loaded rose with USERS %0d, the ring held %0d when the core reset ended",
                     config_users, users_at_release));
    end
    loaded_before = config_loaded;
  end

  task automatic expect_core_config(input string what);
    automatic int waited = 0;
    while ((config_users !== model_users || config_scale !== model_scale || config_loaded !== 1'b1)
           && waited < SETTLE_RING_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    if (config_users !== model_users || config_scale !== model_scale || config_loaded !== 1'b1) begin
      fail($sformatf("%s: core holds USERS %0d SCALE %0d loaded %b, ring holds %0d %0d",
                     what, config_users, config_scale, config_loaded, model_users, model_scale));
    end else begin
      $display("[%0t] %s: core holds USERS %0d SCALE %0d after %0d ring cycles",
               $time, what, config_users, config_scale, waited);
    end
  endtask

  // Phases
  task automatic check_registers();
    status_exact = 1'b1;
    expect_read(REG_USERS, 8'd8, "reset value");
    expect_read(REG_SCALE, 8'd16, "reset value");
    expect_read(REG_STATUS, 8'h03, "loaded, with the counters nonzero");
    expect_read(REG_SUBBANDS_LO, 8'h34, "snapshot");
    expect_read(REG_SUBBANDS_HI, 8'h12, "snapshot");
    expect_read(REG_FRAME_ERRORS, 8'd5, "snapshot");
    expect_read(REG_HEADER_ERRORS, 8'd6, "snapshot");
    expect_read(REG_PIVOT_ERRORS, 8'd7, "snapshot");
    expect_read(REG_RANGE_ERRORS, 8'hFF, "snapshot");
    expect_read(7'h09, 8'd0, "unused address");
    expect_read(7'h7F, 8'd0, "unused address");

    // USERS outside 1 to 8 is left out and sets REJECTED until the next read of STATUS
    ring_write(REG_USERS, 8'd0);
    expect_read(REG_STATUS, 8'h07, "STATUS after writing USERS = 0");
    expect_read(REG_STATUS, 8'h03, "second read of STATUS after writing USERS = 0");
    ring_write(REG_USERS, 8'd0);
    expect_read(REG_USERS, 8'd8, "USERS after writing 0");
    ring_write(REG_USERS, 8'd9);
    expect_read(REG_USERS, 8'd8, "USERS after writing 9");
    ring_write(REG_USERS, 8'd255);
    expect_read(REG_USERS, 8'd8, "USERS after writing 255");
    ring_write(REG_USERS, 8'd1);
    expect_read(REG_USERS, 8'd1, "USERS after writing 1");
    expect_read(REG_STATUS, 8'h07, "STATUS after rejected writes and a valid one");
    ring_write(REG_USERS, 8'd5);
    expect_read(REG_USERS, 8'd5, "USERS after writing 5");

    // SCALE keeps bits 4:0
    ring_write(REG_SCALE, 8'hFF);
    expect_read(REG_SCALE, 8'h1F, "SCALE after writing FF");
    ring_write(REG_SCALE, 8'h00);
    expect_read(REG_SCALE, 8'h00, "SCALE after writing 0");

    // Read-only and unused addresses ignore writes
    for (int address = 2; address <= 9; address++) begin
      ring_write(7'(address), 8'hA5);
    end
    ring_write(7'h55, 8'h3C);
    expect_read(REG_USERS, 8'd5, "USERS after writes elsewhere");
    expect_read(REG_SCALE, 8'd0, "SCALE after writes elsewhere");
    expect_read(REG_STATUS, 8'h03, "STATUS after a write to it");
    expect_read(REG_FRAME_ERRORS, 8'd5, "FRAME_ERRORS after a write to it");
    expect_read(7'h55, 8'd0, "unused address after a write");
    expect_core_config("register writes");
  endtask

  // Frames for other nodes, idle bytes, cut frames and frames for this node
  task automatic random_traffic(input int frames);
    automatic int tag;
    for (int f = 0; f < frames; f++) begin
      automatic int kind = $urandom_range(9, 0);
      automatic logic [7:0] hop = ($urandom_range(1, 0) == 0) ? 8'd0 : 8'($urandom_range(255, 1));
      automatic logic [6:0] address = ($urandom_range(3, 0) == 0) ? 7'($urandom) : 7'($urandom_range(10, 0));
      automatic logic write = $urandom_range(1, 0);
      @(negedge ring_clk);
      if (kind == 0) begin
        // Cut short by the next strobe
        push_byte(1'b1, hop, -1, 1'b0);
      end else if (kind == 1) begin
        push_byte(1'b1, hop, -1, 1'b0);
        push_byte(1'b0, {write, address}, -1, 1'b0);
      end else begin
        push_frame(hop, write, address, 8'($urandom), tag);
      end
      for (int idle = $urandom_range(3, 0); idle > 0; idle--) begin
        push_byte(1'b0, 8'($urandom), -1, 1'b0);
      end
      while (ring_queue.size() > 8) begin
        @(negedge ring_clk);
      end
    end
    wait_ring_cycles(8);
  endtask

  // Writes back to back, each frame right after the last
  task automatic close_writes();
    automatic int tag;
    automatic int changes_before = shadow_changes;
    @(negedge ring_clk);
    push_frame(8'd0, 1'b1, REG_USERS, 8'd3, tag);
    push_frame(8'd0, 1'b1, REG_SCALE, 8'd5, tag);
    push_frame(8'd0, 1'b1, REG_USERS, 8'd7, tag);
    push_frame(8'd0, 1'b1, REG_SCALE, 8'd9, tag);
    push_frame(8'd0, 1'b1, REG_USERS, 8'd2, tag);
    push_frame(8'd0, 1'b1, REG_SCALE, 8'd31, tag);
    wait_reply(tag);
    expect_core_config("six writes back to back");
    $display("[%0t] six writes reached the core in %0d transfers", $time, shadow_changes - changes_before);
    @(negedge ring_clk);
    push_frame(8'd0, 1'b1, REG_USERS, 8'd6, tag);
    push_byte(1'b0, 8'd0, -1, 1'b0);
    push_byte(1'b0, 8'd0, -1, 1'b0);
    push_frame(8'd0, 1'b1, REG_SCALE, 8'd12, tag);
    wait_reply(tag);
    expect_core_config("two writes three cycles apart");
  endtask

  // Reads of a counter that moves every few ring cycles
  task automatic status_age();
    automatic logic [7:0] value;
    automatic int reads = 0;
    status_exact = 1'b0;
    count_interval = 40;
    count_running = 1'b1;
    for (int i = 0; i < 60; i++) begin
      automatic int tag;
      @(negedge ring_clk);
      push_frame(8'd0, 1'b0, REG_SUBBANDS_LO, 8'h00, tag);
      wait_reply(tag);
      value = reply_value[tag];
      if (!count_recent(value, reply_time[tag])) begin
        fail($sformatf("SUBBANDS_LO read %h is older than %0d ring cycles", value, STATUS_AGE_LIMIT));
      end
      reads++;
      wait_ring_cycles($urandom_range(3, 0));
    end
    count_running = 1'b0;
    wait_ring_cycles(SETTLE_RING_CYCLES);
    status_exact = 1'b1;
    $display("[%0t] %0d counter reads within %0d ring cycles of the core's count", $time, reads, STATUS_AGE_LIMIT);
  endtask

  // Core reset alone, with a transfer in flight, then a ring write in the
  // first ring cycle after the reset ends
  task automatic core_reset_alone(input logic [7:0] users_before, input logic [7:0] scale_after);
    automatic int tag;
    automatic logic [7:0] value;
    @(negedge ring_clk);
    push_frame(8'd0, 1'b1, REG_USERS, users_before, tag);
    wait_reply(tag);
    wait_core_cycles($urandom_range(12, 0));
    core_rst_n = 1'b0;
    model_loaded = 1'b0;
    wait_core_cycles(4);
    if (config_loaded !== 1'b0 || config_users !== 4'd8 || config_scale !== 5'd16) begin
      fail($sformatf("core reset: shadow USERS %0d SCALE %0d loaded %b, expected the defaults",
                     config_users, config_scale, config_loaded));
    end

    // Long enough for the ring to see the cleared status
    wait_ring_cycles(SETTLE_RING_CYCLES);
    status_exact = 1'b1;
    expect_status(1'b0, "STATUS during a core reset");
    expect_read(REG_SUBBANDS_LO, 8'd0, "SUBBANDS_LO during a core reset");

    // Two writes inside the reset, so the second waits behind a transfer
    // that the ring started during the reset
    ring_write(REG_USERS, users_before - 8'd1);
    ring_write(REG_USERS, users_before + 8'd1);
    @(negedge ring_clk);
    users_at_release = model_users;
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    push_frame(8'd0, 1'b1, REG_SCALE, scale_after, tag);
    wait_reply(tag);
    model_loaded = 1'b1;
    expect_core_config("reload after a core reset");

    // Once the core sees its configuration shown, STATUS reads 1 at once
    while (!config_shown) begin
      @(posedge core_clk);
    end
    @(negedge ring_clk);
    push_frame(8'd0, 1'b0, REG_STATUS, 8'h00, tag);
    wait_reply(tag);
    if (reply_value[tag][0] !== 1'b1) begin
      fail("STATUS bit 0 read 0 after the core saw its configuration shown");
    end
    wait_ring_cycles(SETTLE_RING_CYCLES);
    expect_status(1'b1, "STATUS after the reload");
  endtask

  // Ring reset alone in the middle of a frame, then an access in the first
  // ring cycle after the reset has passed its synchronizer
  task automatic ring_reset_alone(input logic first_is_write);
    automatic int tag;
    @(negedge core_clk);
    frame_errors = 8'd9;
    ring_write(REG_USERS, 8'd4);
    ring_write(REG_SCALE, 8'd10);
    expect_core_config("before a ring reset");
    @(negedge ring_clk);
    push_frame(8'd0, 1'b0, REG_USERS, 8'h77, tag);
    wait_ring_cycles(1);
    #(1.7);
    ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    if (config_users !== 4'd4 || config_scale !== 5'd10 || config_loaded !== 1'b1) begin
      fail("ring reset: the core's configuration changed while the ring was in reset");
    end
    ring_queue.delete();
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    if (first_is_write) begin
      push_frame(8'd0, 1'b1, REG_USERS, 8'd6, tag);
      wait_reply(tag);
      expect_core_config("write in the first cycle after a ring reset");
    end else begin
      push_frame(8'd0, 1'b0, REG_FRAME_ERRORS, 8'h00, tag);
      wait_reply(tag);
      if (reply_value[tag] !== frame_errors) begin
        fail($sformatf("FRAME_ERRORS read in the first cycle after a ring reset gave %0d, expected %0d",
                       reply_value[tag], frame_errors));
      end
      expect_read(REG_USERS, 8'd8, "USERS after a ring reset");
      expect_read(REG_SCALE, 8'd16, "SCALE after a ring reset");
      expect_core_config("defaults after a ring reset");
    end
  endtask

  // SUBBANDS read low byte first across a carry, then each reset alone while
  // the held high byte differs from the count's
  task automatic subbands_pair();
    automatic int tag;
    automatic logic [7:0] low;
    automatic logic [7:0] high;

    @(negedge core_clk);
    subbands = 16'h12FF;
    wait_ring_cycles(SETTLE_RING_CYCLES);
    ring_read(REG_SUBBANDS_LO, low);
    @(negedge core_clk);
    subbands = 16'h1300;
    wait_ring_cycles(SETTLE_RING_CYCLES);
    ring_read(REG_SUBBANDS_HI, high);
    if ({high, low} !== 16'h12FF) begin
      fail($sformatf("SUBBANDS read as %h across a carry, expected 12ff", {high, low}));
    end
    expect_read(REG_SUBBANDS_LO, 8'h00, "SUBBANDS_LO after the carry");
    expect_read(REG_SUBBANDS_HI, 8'h13, "SUBBANDS_HI after the carry");

    // Core reset alone: the held byte stays while the count clears
    core_rst_n = 1'b0;
    model_loaded = 1'b0;
    wait_ring_cycles(SETTLE_RING_CYCLES);
    expect_read(REG_SUBBANDS_HI, 8'h13, "SUBBANDS_HI during a core reset");
    @(negedge ring_clk);
    users_at_release = model_users;
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    push_frame(8'd0, 1'b0, REG_SUBBANDS_HI, 8'h00, tag);
    wait_reply(tag);
    if (reply_value[tag] !== 8'h13) begin
      fail($sformatf("SUBBANDS_HI read %h in the first ring cycle after a core reset, expected the held 13",
                     reply_value[tag]));
    end
    model_loaded = 1'b1;
    expect_core_config("reload after a core reset with SUBBANDS_HI held");
    expect_read(REG_SUBBANDS_LO, 8'h00, "SUBBANDS_LO after a core reset");
    expect_read(REG_SUBBANDS_HI, 8'h00, "SUBBANDS_HI after a core reset and a read of SUBBANDS_LO");

    // Ring reset alone: the held byte clears while the count stands
    @(negedge core_clk);
    subbands = 16'h3456;
    wait_ring_cycles(SETTLE_RING_CYCLES);
    expect_read(REG_SUBBANDS_LO, 8'h56, "SUBBANDS_LO before a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    ring_queue.delete();
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    push_frame(8'd0, 1'b0, REG_SUBBANDS_HI, 8'h00, tag);
    wait_reply(tag);
    if (reply_value[tag] !== 8'h00) begin
      fail($sformatf("SUBBANDS_HI read %h in the first ring cycle after a ring reset, expected 00", reply_value[tag]));
    end
    expect_core_config("defaults after a ring reset with SUBBANDS_HI held");
    expect_read(REG_SUBBANDS_LO, 8'h56, "SUBBANDS_LO after a ring reset");
    expect_read(REG_SUBBANDS_HI, 8'h34, "SUBBANDS_HI after a ring reset and a read of SUBBANDS_LO");
  endtask

  initial begin
    for (int i = 0; i < 1024; i++) begin
      reply_seen[i] = 1'b0;
    end

    // Power-up
    wait_ring_cycles(8);
    powered = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_cycles(3);
    core_rst_n = 1'b1;
    model_loaded = 1'b1;
    expect_core_config("power-up");

    // Status inputs for the register checks
    @(negedge core_clk);
    subbands = 16'h1234;
    frame_errors = 8'd5;
    header_errors = 8'd6;
    pivot_errors = 8'd7;
    range_errors = 8'hFF;
    wait_ring_cycles(SETTLE_RING_CYCLES);

    check_registers();
    random_traffic(600);
    close_writes();
    expect_core_config("after random traffic");
    status_age();
    core_reset_alone(8'd3, 8'd20);
    core_reset_alone(8'd7, 8'd21);
    random_traffic(100);
    ring_reset_alone(1'b0);
    ring_reset_alone(1'b1);
    random_traffic(100);
    subbands_pair();
    random_traffic(100);
    wait_ring_cycles(10);

    if (errors != 0) begin
      $fatal(1, "RING FAIL: %0d errors", errors);
    end
    $display("RING PASS");
    $finish;
  end

  initial begin
    #(200us);
    $fatal(1, "RING FAIL: time limit");
  end

endmodule
