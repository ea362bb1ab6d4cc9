--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=ring_reset",
       "+test=framing",
       "+test=numeric",
-      "+test=registers"
+      "+test=registers",
+      "+test=subbands"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/mmse_model.py
+++ b/model/mmse_model.py
@@ -579,6 +579,44 @@
     return results
 
 
+# Register ring
+
+class SubbandsRegisters:
+    """SUBBANDS as the ring reads it: the core's count, the snapshot that
+    reaches the ring, and the high byte held at each read of SUBBANDS_LO.
+    With hold=False, SUBBANDS_HI reads the snapshot as release 1.0 did."""
+
+    def __init__(self, hold=True):
+        self.hold = hold
+        self.count = 0
+        self.snapshot = 0
+        self.held_high = 0
+
+    def subband_sent(self):
+        self.count = (self.count + 1) % 65536
+
+    def renew_snapshot(self):
+        self.snapshot = self.count
+
+    def read_low(self):
+        self.held_high = self.snapshot >> 8
+        return self.snapshot & 0xFF
+
+    def read_high(self):
+        return self.held_high if self.hold else self.snapshot >> 8
+
+    def ring_reset(self):
+        self.held_high = 0
+
+    # The snapshot keeps the old count until the next one arrives.
+    def core_reset(self):
+        self.count = 0
+
+    def read_pair(self):
+        low = self.read_low()
+        return self.read_high() << 8 | low
+
+
 # Case files
 
 def read_hex(path):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -286,6 +286,44 @@
         assert error < 2e-3, error
 
 
+# Register ring
+
+def carry_between_reads(registers):
+    for _ in range(255):
+        registers.subband_sent()
+    registers.renew_snapshot()
+    low = registers.read_low()
+    registers.subband_sent()
+    registers.renew_snapshot()
+    return registers.read_high() << 8 | low
+
+
+def test_subbands_pair_across_carry():
+    registers = model.SubbandsRegisters()
+    assert carry_between_reads(registers) == 0x00FF
+    assert registers.read_pair() == 0x0100
+    assert carry_between_reads(model.SubbandsRegisters(hold=False)) == 0x01FF
+
+
+def test_subbands_high_after_resets():
+    registers = model.SubbandsRegisters()
+    for _ in range(0x0102):
+        registers.subband_sent()
+    registers.renew_snapshot()
+    assert registers.read_high() == 0
+
+    assert registers.read_pair() == 0x0102
+    registers.ring_reset()
+    assert registers.read_high() == 0
+    assert registers.read_pair() == 0x0102
+
+    registers.core_reset()
+    assert registers.read_high() == 1
+    registers.renew_snapshot()
+    assert registers.read_high() == 1
+    assert registers.read_pair() == 0
+
+
 def main():
     tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
     failures = 0
--- a/tb/mmse_precoder_tb.sv
+++ b/tb/mmse_precoder_tb.sv
@@ -3,9 +3,11 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int MAX_SUBBANDS = 16;
-  localparam int MAX_INPUT_BEATS = 8192;
-  localparam int MAX_OUTPUT_BEATS = 4096;
+  localparam int MAX_SUBBANDS = 272;
+  localparam int MAX_INPUT_BEATS = 16384;
+  localparam int MAX_OUTPUT_BEATS = 8192;
+  localparam int CARRY_RUN_SUBBANDS = 260;
+  localparam int CORE_RESET_HELD_CYCLES = 450;
   localparam int RESET_SYNC_STAGES = 2;
   localparam int CORE_RESET_RESPONSE_EDGES = 2;
   localparam int RING_LATENCY = 2;
@@ -550,6 +552,29 @@
     end
   endtask
 
+  // SUBBANDS as software reads it, low byte first
+  task automatic expect_subbands(input logic [15:0] expected, input string what);
+    automatic logic [7:0] low;
+    automatic logic [7:0] high;
+    ring_read(REG_SUBBANDS_LO, low);
+    ring_read(REG_SUBBANDS_HI, high);
+    if ({high, low} != expected) begin
+      report_error($sformatf("%s: SUBBANDS read as %h, expected %h", what, {high, low}, expected));
+    end
+  endtask
+
+  // SUBBANDS_HI in the first ring cycle after a reset
+  task automatic expect_first_high(input logic [7:0] expected, input string what);
+    automatic int tag;
+    @(negedge ring_clk);
+    ring_push_frame(8'd0, 1'b0, REG_SUBBANDS_HI, 8'h96, tag);
+    ring_wait(tag);
+    if (ring_reply[tag] != expected) begin
+      report_error($sformatf("%s: SUBBANDS_HI read in the first ring cycle after the reset gave %0d, expected %0d",
+                             what, ring_reply[tag], expected));
+    end
+  endtask
+
   task automatic wait_ring_cycles(input int count);
     repeat (count) @(negedge ring_clk);
   endtask
@@ -630,6 +655,44 @@
              name, subband_count, srs_total, csi_total, out_total);
   endtask
 
+  // Subband 0 of the loaded case, played back to back. The copies go
+  // straight into the sources' beat memories, since no case file holds 256
+  // subbands.
+  task automatic repeat_first_subband(input int count);
+    automatic int srs_beats = srs_start[1];
+    automatic int csi_beats = csi_start[1];
+    automatic int out_beats = out_start[1];
+
+    if (count > MAX_SUBBANDS || count * srs_beats > MAX_INPUT_BEATS || count * csi_beats > MAX_INPUT_BEATS
+        || count * out_beats > MAX_OUTPUT_BEATS) begin
+      abort_run($sformatf("%0d copies of subband 0 do not fit in the bench", count));
+    end
+
+    for (int m = 1; m < count; m++) begin
+      users_of[m] = users_of[0];
+      scale_of[m] = scale_of[0];
+      flags_of[m] = flags_of[0];
+      exponent_of[m] = exponent_of[0];
+      for (int i = 0; i < srs_beats; i++) begin
+        srs_source.beats[m * srs_beats + i] = srs_source.beats[i];
+      end
+      for (int i = 0; i < csi_beats; i++) begin
+        csi_source.beats[m * csi_beats + i] = csi_source.beats[i];
+      end
+      for (int i = 0; i < out_beats; i++) begin
+        prec_words[m * out_beats + i] = prec_words[i];
+      end
+    end
+
+    for (int m = 0; m <= count; m++) begin
+      srs_start[m] = m * srs_beats;
+      csi_start[m] = m * csi_beats;
+      out_start[m] = m * out_beats;
+    end
+    subband_count = count;
+    $display("subband 0 of case %s repeated %0d times, %0d users each", case_name, count, users_of[0]);
+  endtask
+
   // Sequencing helpers; core-side controls change just after a falling core_clk edge
   task automatic wait_core_cycles(input int count);
     repeat (count) @(negedge core_clk);
@@ -697,7 +760,7 @@
   endtask
 
   // Core reset in mid-traffic; the sources and the output restart at the given subband
-  task automatic pulse_core_reset(input int restart, input int release_stop);
+  task automatic pulse_core_reset(input int restart, input int release_stop, input int held_cycles = 16);
     @(negedge core_clk);
     #(core_period * 0.3);
     restart_subband = restart;
@@ -710,7 +773,7 @@
              $realtime, prec_valid, srs_index, csi_index);
     wait_core_cycles(4);
     ready_mode = READY_HIGH;
-    wait_core_cycles(16);
+    wait_core_cycles(held_cycles);
     release_to(release_stop);
     end_core_reset();
   endtask
@@ -863,6 +926,7 @@
       abort_run("core_reset: the first reset must follow an odd number of writes");
     end
     pulse_core_reset(3, 4);
+    expect_first_high(8'd0, "core reset");
     wait_header_taken(3);
     $display("inputs ready %0d core cycles after the first core reset ended", ready_rise_cycle - reset_end_cycle);
     wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
@@ -943,6 +1007,7 @@
     if (value != 8'd16) begin
       report_error($sformatf("ring reset: SCALE read after the reset gave %0d, expected 16", value));
     end
+    ring_expect(REG_SUBBANDS_HI, 0, "SUBBANDS_HI after a ring reset");
     wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
     play_subbands(2, subband_count);
     finish_run(0);
@@ -963,6 +1028,7 @@
     end
     ring_expect(REG_SCALE, 16, "SCALE");
     ring_expect(REG_STATUS, 0, "STATUS with the core in reset");
+    ring_expect(REG_SUBBANDS_HI, 0, "SUBBANDS_HI before any read of SUBBANDS_LO");
     for (int address = 3; address <= 8; address++) begin
       ring_expect(7'(address), 0, "counter at reset");
     end
@@ -1079,6 +1145,71 @@
     finish_run(0);
   endtask
 
+  // SUBBANDS passes from 0x00FF to 0x0100 between the reads of its two bytes,
+  // then each reset alone comes while the held high byte is 1.
+  task automatic run_subbands();
+    automatic logic [7:0] low;
+    automatic logic [7:0] high;
+    automatic int beats_before;
+
+    if (users_of[0] != 1) begin
+      abort_run("subbands: subband 0 of its case must have one user, to keep the run short");
+    end
+    repeat_first_subband(CARRY_RUN_SUBBANDS);
+    end_core_reset();
+    play_subbands(0, 255);
+    wait_output_done(254);
+    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
+
+    // Low byte at 0x00FF, high byte once subband 255 has left and a new snapshot has arrived
+    ring_read(REG_SUBBANDS_LO, low);
+    release_to(256);
+    wait_output_done(255);
+    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
+    ring_read(REG_SUBBANDS_HI, high);
+    $display("SUBBANDS read across the carry as %h", {high, low});
+    if ({high, low} != 16'h00FF) begin
+      report_error($sformatf("SUBBANDS_LO read at 00ff and SUBBANDS_HI after the next subband: %h, expected 00ff",
+                             {high, low}));
+    end
+    expect_subbands(16'h0100, "fresh read after the carry");
+
+    // Ring reset alone, with subbands 256 and 257 in the core
+    release_to(258);
+    wait_header_taken(257);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_users = 8;
+    ring_scale = 16;
+    ring_config_writes = 0;
+    beats_before = out_index;
+    wait_ring_cycles(8);
+    wait_output_done(256);
+    @(negedge ring_clk);
+    if (out_index == beats_before) begin
+      report_error("ring reset: the core sent no output beat while the ring was in reset");
+    end
+    ring_rst_n = 1'b1;
+    expect_first_high(8'd0, "ring reset");
+    configure_for(258, 1'b0);
+    wait_output_done(257);
+    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
+    expect_subbands(16'h0102, "after the ring reset");
+
+    // Core reset alone, halfway through the input of subband 258. It is held
+    // for about 40 ring cycles so that snapshots of the cleared count and of
+    // STATUS bit 0 clear reach the ring before it ends.
+    release_to(260);
+    while (srs_index < srs_start[258] + srs_source_share(258, 1, 2)) begin
+      @(negedge core_clk);
+    end
+    pulse_core_reset(258, 260, CORE_RESET_HELD_CYCLES);
+    expect_first_high(8'd1, "core reset");
+    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
+    ring_expect(REG_SUBBANDS_HI, 1, "SUBBANDS_HI once the cleared count has reached the ring");
+    finish_run(258);
+  endtask
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1094,6 +1225,7 @@
 
     case (test_name)
       "registers": case_name = "users";
+      "subbands": case_name = "users";
       default: case_name = test_name;
     endcase
     $display("test %s, case %s, seed %0d, core period %0.3f ns", test_name, case_name, seed, core_period);
@@ -1110,6 +1242,7 @@
       "framing": run_plain();
       "numeric": run_plain();
       "registers": run_registers();
+      "subbands": run_subbands();
       default: abort_run({"unknown test ", test_name});
     endcase
   end
--- a/tests/unit/integration/ring_tb.sv
+++ b/tests/unit/integration/ring_tb.sv
@@ -157,6 +157,7 @@
   logic [3:0] model_users = 4'd8;
   logic [4:0] model_scale = 5'd16;
   logic       model_loaded = 1'b0;
+  logic [7:0] model_subbands_high = 8'd0;
   logic       pair_held [16][32];
   logic       status_exact = 1'b0;
 
@@ -179,7 +180,7 @@
       REG_SCALE: return {3'd0, model_scale};
       REG_STATUS: return {7'd0, model_loaded};
       REG_SUBBANDS_LO: return subbands[7:0];
-      REG_SUBBANDS_HI: return subbands[15:8];
+      REG_SUBBANDS_HI: return model_subbands_high;
       REG_FRAME_ERRORS: return frame_errors;
       REG_HEADER_ERRORS: return header_errors;
       REG_PIVOT_ERRORS: return pivot_errors;
@@ -193,6 +194,7 @@
     model_addressed = 1'b0;
     model_users = 4'd8;
     model_scale = 5'd16;
+    model_subbands_high = 8'd0;
     pair_held[8][16] = 1'b1;
   endfunction
 
@@ -222,6 +224,9 @@
       end else begin
         forwarded = model_read(model_addr);
         exact = !status_register(model_addr) || status_exact;
+        if (model_addr == REG_SUBBANDS_LO) begin
+          model_subbands_high = subbands[15:8];
+        end
       end
     end
     return forwarded;
@@ -644,6 +649,68 @@
     end
   endtask
 
+  // SUBBANDS read low byte first across a carry, then each reset alone while
+  // the held high byte differs from the count's
+  task automatic subbands_pair();
+    automatic int tag;
+    automatic logic [7:0] low;
+    automatic logic [7:0] high;
+
+    @(negedge core_clk);
+    subbands = 16'h12FF;
+    wait_ring_cycles(SETTLE_RING_CYCLES);
+    ring_read(REG_SUBBANDS_LO, low);
+    @(negedge core_clk);
+    subbands = 16'h1300;
+    wait_ring_cycles(SETTLE_RING_CYCLES);
+    ring_read(REG_SUBBANDS_HI, high);
+    if ({high, low} !== 16'h12FF) begin
+      fail($sformatf("SUBBANDS read as %h across a carry, expected 12ff", {high, low}));
+    end
+    expect_read(REG_SUBBANDS_LO, 8'h00, "SUBBANDS_LO after the carry");
+    expect_read(REG_SUBBANDS_HI, 8'h13, "SUBBANDS_HI after the carry");
+
+    // Core reset alone: the held byte stays while the count clears
+    core_rst_n = 1'b0;
+    model_loaded = 1'b0;
+    wait_ring_cycles(SETTLE_RING_CYCLES);
+    expect_read(REG_SUBBANDS_HI, 8'h13, "SUBBANDS_HI during a core reset");
+    @(negedge ring_clk);
+    users_at_release = model_users;
+    core_rst_n = 1'b1;
+    @(negedge ring_clk);
+    push_frame(8'd0, 1'b0, REG_SUBBANDS_HI, 8'h00, tag);
+    wait_reply(tag);
+    if (reply_value[tag] !== 8'h13) begin
+      fail($sformatf("SUBBANDS_HI read %h in the first ring cycle after a core reset, expected the held 13",
+                     reply_value[tag]));
+    end
+    model_loaded = 1'b1;
+    expect_core_config("reload after a core reset with SUBBANDS_HI held");
+    expect_read(REG_SUBBANDS_LO, 8'h00, "SUBBANDS_LO after a core reset");
+    expect_read(REG_SUBBANDS_HI, 8'h00, "SUBBANDS_HI after a core reset and a read of SUBBANDS_LO");
+
+    // Ring reset alone: the held byte clears while the count stands
+    @(negedge core_clk);
+    subbands = 16'h3456;
+    wait_ring_cycles(SETTLE_RING_CYCLES);
+    expect_read(REG_SUBBANDS_LO, 8'h56, "SUBBANDS_LO before a ring reset");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    wait_ring_cycles(6);
+    ring_queue.delete();
+    ring_rst_n = 1'b1;
+    @(negedge ring_clk);
+    push_frame(8'd0, 1'b0, REG_SUBBANDS_HI, 8'h00, tag);
+    wait_reply(tag);
+    if (reply_value[tag] !== 8'h00) begin
+      fail($sformatf("SUBBANDS_HI read %h in the first ring cycle after a ring reset, expected 00", reply_value[tag]));
+    end
+    expect_core_config("defaults after a ring reset with SUBBANDS_HI held");
+    expect_read(REG_SUBBANDS_LO, 8'h56, "SUBBANDS_LO after a ring reset");
+    expect_read(REG_SUBBANDS_HI, 8'h34, "SUBBANDS_HI after a ring reset and a read of SUBBANDS_LO");
+  endtask
+
   initial begin
     for (int i = 0; i < 1024; i++) begin
       reply_seen[i] = 1'b0;
@@ -678,6 +745,8 @@
     ring_reset_alone(1'b0);
     ring_reset_alone(1'b1);
     random_traffic(100);
+    subbands_pair();
+    random_traffic(100);
     wait_ring_cycles(10);
 
     if (errors != 0) begin
