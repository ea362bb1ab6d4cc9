--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=framing",
       "+test=numeric",
       "+test=registers",
-      "+test=subbands"
+      "+test=subbands",
+      "+test=status"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -325,6 +325,42 @@
     return sources
 
 
+def case_status():
+    """One error kind a subband, so that STATUS bit 1 can be read before and after each."""
+    rng = random.Random(109)
+    sources = [realistic_subband(rng, 2, 16) for _ in range(3)]
+    sources[0].expected_flags = 0
+
+    sigma2 = model.float_value(sources[1].header[0] & 0xFFFFFFFF)
+    set_sigma2(sources[1], model.float_bits(-sigma2))
+    sources[1].claim = "sigma2 negative normal, every pivot positive"
+    sources[1].expected_flags = model.FLAG_HEADER
+
+    sources[2] = set_sigma2(realistic_subband(rng, 2, 16, silent=(1,)), model.POSITIVE_ZERO)
+    sources[2].claim = "user 1 silent, sigma2 = +0"
+    sources[2].kind = "silent_pivot"
+    sources[2].silent_user = 1
+    sources[2].expected_flags = model.FLAG_PIVOT
+
+    for _ in range(2):
+        source = tiny_channel_subband(rng)
+        source.claim = "sigma2 = -0 and a tiny channel, exponent above 31 saturates"
+        source.kind = "range"
+        source.expected_flags = model.FLAG_RANGE
+        sources.append(source)
+
+    source = realistic_subband(rng, 2, 16)
+    source.srs_extra = -3
+    source.claim = "srs_last 3 beats early"
+    source.expected_flags = model.FLAG_FRAMING
+    sources.insert(4, source)
+
+    source = realistic_subband(rng, 2, 16)
+    source.expected_flags = 0
+    sources.append(source)
+    return sources
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "users": case_users,
@@ -334,6 +370,7 @@
     "ring_reset": case_ring_reset,
     "framing": case_framing,
     "numeric": case_numeric,
+    "status": case_status,
 }
 
 
diff -ruN a/model/mmse_model.py b/model/mmse_model.py
--- a/model/mmse_model.py
+++ b/model/mmse_model.py
@@ -617,6 +617,41 @@
         return self.read_high() << 8 | low
 
 
+class StatusRegister:
+    """STATUS as the ring reads it: bit 0 from the snapshot, bit 1 while any
+    error counter of the ring's copy is nonzero, and bit 2 from an ignored
+    USERS write until this node carries out a read of STATUS."""
+
+    def __init__(self):
+        self.loaded = False
+        self.counters = {"frame": 0, "header": 0, "pivot": 0, "range": 0}
+        self.snapshot = dict(self.counters)
+        self.rejected = False
+
+    def count_error(self, kind):
+        self.counters[kind] = min(255, self.counters[kind] + 1)
+
+    def renew_snapshot(self):
+        self.snapshot = dict(self.counters)
+
+    def write_users(self, value):
+        if not 1 <= value <= 8:
+            self.rejected = True
+
+    # The read returns the flag from before its clear.
+    def read(self):
+        value = int(self.loaded) | int(any(self.snapshot.values())) << 1 | int(self.rejected) << 2
+        self.rejected = False
+        return value
+
+    def ring_reset(self):
+        self.rejected = False
+
+    def core_reset(self):
+        self.counters = {kind: 0 for kind in self.counters}
+        self.loaded = False
+
+
 # Case files
 
 def read_hex(path):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -324,6 +324,44 @@
     assert registers.read_pair() == 0
 
 
+
+def test_status_errors_stay_set():
+    status = model.StatusRegister()
+    status.loaded = True
+    assert status.read() == 0x01
+    status.count_error("frame")
+    assert status.read() == 0x01
+    status.renew_snapshot()
+    assert status.read() == 0x03
+    status.count_error("pivot")
+    status.renew_snapshot()
+    assert status.read() == 0x03
+    assert status.snapshot["frame"] == 1 and status.snapshot["pivot"] == 1
+
+    # The ring's copy keeps the old counts until the next snapshot.
+    status.core_reset()
+    status.loaded = True
+    assert status.read() == 0x03
+    status.renew_snapshot()
+    assert status.read() == 0x01
+
+
+def test_status_rejected_writes():
+    status = model.StatusRegister()
+    for value in range(1, 9):
+        status.write_users(value)
+        assert status.read() == 0
+    for value in (0, 9, 255):
+        status.write_users(value)
+        assert status.read() == 0x04
+        assert status.read() == 0
+    status.write_users(0)
+    status.core_reset()
+    assert status.read() == 0x04
+    status.write_users(9)
+    status.ring_reset()
+    assert status.read() == 0
+
 def main():
     tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
     failures = 0
diff -ruN a/tb/mmse_precoder_tb.sv b/tb/mmse_precoder_tb.sv
--- a/tb/mmse_precoder_tb.sv
+++ b/tb/mmse_precoder_tb.sv
@@ -92,6 +92,7 @@
   // Run settings
   string       test_name = "workload";
   string       case_name = "workload";
+  string       case_root = "tests/cases";
   int unsigned seed = 1;
   real         core_period = 0.889;
   int          error_count = 0;
@@ -401,6 +402,13 @@
   int ring_scale = 16;
   int ring_config_writes = 0;
 
+  // STATUS bits 1 and 2 as software must see them. REJECTED is sampled into
+  // status_rejected_read when a read of STATUS for this node is queued, and
+  // cleared there, since the read returns the flag from before its clear.
+  logic status_errors = 1'b0;
+  logic status_rejected = 1'b0;
+  logic status_rejected_read = 1'b0;
+
   initial begin
     for (int i = 0; i < 4; i++) begin
       ring_history[i] = '0;
@@ -508,6 +516,10 @@
     if (hop == 8'd0 && write) begin
       note_config_write(address, data);
     end
+    if (capture && address == REG_STATUS) begin
+      status_rejected_read = status_rejected;
+      status_rejected = 1'b0;
+    end
   endtask
 
   function automatic void note_config_write(input logic [6:0] address, input logic [7:0] data);
@@ -515,6 +527,8 @@
       ring_config_writes++;
       if (data >= 8'd1 && data <= 8'd8) begin
         ring_users = data;
+      end else begin
+        status_rejected = 1'b1;
       end
     end
     if (address == REG_SCALE) begin
@@ -552,6 +566,17 @@
     end
   endtask
 
+  task automatic expect_status(input logic loaded, input string what);
+    automatic logic [7:0] value;
+    automatic logic [7:0] expected;
+    ring_read(REG_STATUS, value);
+    expected = {5'd0, status_rejected_read, status_errors, loaded};
+    if (value != expected) begin
+      report_error($sformatf("%s: STATUS read %h, expected %h (REJECTED %0b, ERRORS %0b, loaded %0b)",
+                             what, value, expected, status_rejected_read, status_errors, loaded));
+    end
+  endtask
+
   // SUBBANDS as software reads it, low byte first
   task automatic expect_subbands(input logic [15:0] expected, input string what);
     automatic logic [7:0] low;
@@ -581,7 +606,7 @@
 
   // Case loading
   task automatic load_case(input string name);
-    automatic string folder = {"tests/cases/", name, "/"};
+    automatic string folder = {case_root, "/", name, "/"};
     automatic int handle;
     automatic int srs_total = 0;
     automatic int csi_total = 0;
@@ -811,6 +836,10 @@
     ring_expect(REG_HEADER_ERRORS, expected_count(REG_HEADER_ERRORS, first, subband_count), "HEADER_ERRORS");
     ring_expect(REG_PIVOT_ERRORS, expected_count(REG_PIVOT_ERRORS, first, subband_count), "PIVOT_ERRORS");
     ring_expect(REG_RANGE_ERRORS, expected_count(REG_RANGE_ERRORS, first, subband_count), "RANGE_ERRORS");
+    status_errors = expected_count(REG_FRAME_ERRORS, first, subband_count) != 0
+                    || expected_count(REG_HEADER_ERRORS, first, subband_count) != 0
+                    || expected_count(REG_PIVOT_ERRORS, first, subband_count) != 0
+                    || expected_count(REG_RANGE_ERRORS, first, subband_count) != 0;
   endtask
 
   task automatic finish_run(input int counted_from);
@@ -824,7 +853,7 @@
     end
     wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
     check_counters(counted_from);
-    ring_expect(REG_STATUS, 1, "STATUS");
+    expect_status(1'b1, "end of run");
     ring_expect(REG_USERS, ring_users, "USERS");
     ring_expect(REG_SCALE, ring_scale, "SCALE");
     wait_ring_cycles(4);
@@ -930,7 +959,7 @@
     wait_header_taken(3);
     $display("inputs ready %0d core cycles after the first core reset ended", ready_rise_cycle - reset_end_cycle);
     wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
-    ring_expect(REG_STATUS, 1, "STATUS");
+    expect_status(1'b1, "after the first core reset");
     ring_expect(REG_USERS, users_of[3], "USERS");
     ring_expect(REG_SCALE, scale_of[3], "SCALE");
     wait_output_done(3);
@@ -981,6 +1010,7 @@
     ring_users = 8;
     ring_scale = 16;
     ring_config_writes = 0;
+    status_rejected = 1'b0;
     transfers_before = out_index;
     wait_ring_cycles(8);
     ring_push_frame(8'd0, 1'b1, REG_USERS, 8'd3, tag);
@@ -1027,7 +1057,7 @@
       report_error($sformatf("USERS read in the first cycle after the ring reset gave %0d, expected 8", ring_reply[tag]));
     end
     ring_expect(REG_SCALE, 16, "SCALE");
-    ring_expect(REG_STATUS, 0, "STATUS with the core in reset");
+    expect_status(1'b0, "core in reset");
     ring_expect(REG_SUBBANDS_HI, 0, "SUBBANDS_HI before any read of SUBBANDS_LO");
     for (int address = 3; address <= 8; address++) begin
       ring_expect(7'(address), 0, "counter at reset");
@@ -1090,7 +1120,7 @@
     ring_write(7'h7F, 8'hC3);
     ring_write(7'h10, 8'h02);
     wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
-    ring_expect(REG_STATUS, 1, "STATUS after a write to it");
+    expect_status(1'b1, "after a write to STATUS and rejected USERS writes");
     for (int address = 3; address <= 8; address++) begin
       ring_expect(7'(address), expected_count(7'(address), 0, 1), "counter after a write to it");
     end
@@ -1182,6 +1212,7 @@
     ring_users = 8;
     ring_scale = 16;
     ring_config_writes = 0;
+    status_rejected = 1'b0;
     beats_before = out_index;
     wait_ring_cycles(8);
     wait_output_done(256);
@@ -1210,6 +1241,130 @@
     finish_run(258);
   endtask
 
+  // STATUS bits 1 (ERRORS) and 2 (REJECTED). Case status has one error kind
+  // a subband: clean, header, pivot, range, framing, range, clean.
+  task automatic expect_after_settle(input logic loaded, input string what);
+    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
+    expect_status(loaded, what);
+  endtask
+
+  task automatic play_one(input int subband);
+    play_subbands(subband, subband + 1);
+    wait_output_done(subband);
+    wait_ring_cycles(CONFIG_SETTLE_RING_CYCLES);
+  endtask
+
+  task automatic run_status();
+    automatic int tags [4];
+
+    if (subband_count != 7 || flags_of[0] != 0 || flags_of[1] != 2 || flags_of[2] != 4 || flags_of[3] != 8
+        || flags_of[4] != 1 || flags_of[5] != 8 || flags_of[6] != 0) begin
+      abort_run("status: the case does not have the error kinds this run expects");
+    end
+
+    // REJECTED with the core held in reset: not after 1 to 8, set by 0, 9
+    // and 255, returned by the next read of STATUS and cleared by it
+    for (int users = 1; users <= 8; users++) begin
+      ring_write(REG_USERS, 8'(users));
+      expect_status(1'b0, $sformatf("after writing USERS = %0d", users));
+    end
+    foreach (tags[i]) begin
+      automatic logic [7:0] rejected_value = i == 0 ? 8'd0 : i == 1 ? 8'd9 : i == 2 ? 8'd255 : 8'd128;
+      ring_write(REG_USERS, rejected_value);
+      expect_status(1'b0, $sformatf("first read after writing USERS = %0d", rejected_value));
+      expect_status(1'b0, $sformatf("second read after writing USERS = %0d", rejected_value));
+    end
+    ring_expect(REG_USERS, 8, "USERS after the writes");
+
+    // A read of STATUS for a node further on leaves REJECTED set, and the
+    // frames for other nodes leave unchanged
+    ring_write(REG_USERS, 8'd0);
+    @(negedge ring_clk);
+    ring_push_frame(8'd1, 1'b0, REG_STATUS, 8'h5A, tags[0]);
+    ring_push_frame(8'd2, 1'b0, REG_STATUS, 8'hA5, tags[1]);
+    ring_push_frame(8'd1, 1'b1, REG_USERS, 8'd0, tags[2]);
+    ring_wait(tags[2]);
+    expect_status(1'b0, "after STATUS reads for nodes further on");
+
+    // ERRORS clear before the first error
+    configure_for(0, 1'b0);
+    end_core_reset();
+    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
+    expect_status(1'b1, "after the core reset ended");
+    play_one(0);
+    expect_status(1'b1, "after a subband with no error");
+
+    // Header error first
+    play_one(1);
+    status_errors = 1'b1;
+    ring_expect(REG_HEADER_ERRORS, 1, "HEADER_ERRORS after a negative sigma2");
+    expect_status(1'b1, "after a header error");
+
+    // A core reset clears ERRORS once the next snapshot has arrived, and keeps REJECTED
+    ring_write(REG_USERS, 8'd9);
+    pulse_core_reset(2, 2);
+    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
+    status_errors = 1'b0;
+    expect_status(1'b1, "after a core reset with REJECTED set");
+    expect_status(1'b1, "second read after the core reset");
+
+    // Pivot error, then a range error: the bit stays set and both counters count
+    play_one(2);
+    status_errors = 1'b1;
+    expect_status(1'b1, "after a pivot error");
+    play_one(3);
+    ring_expect(REG_PIVOT_ERRORS, 1, "PIVOT_ERRORS after the range error");
+    ring_expect(REG_RANGE_ERRORS, 1, "RANGE_ERRORS after the range error");
+    expect_status(1'b1, "after a range error that follows a pivot error");
+
+    // Framing error after a core reset
+    pulse_core_reset(4, 4);
+    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
+    status_errors = 1'b0;
+    expect_status(1'b1, "before the framing error");
+    play_one(4);
+    status_errors = 1'b1;
+    ring_expect(REG_FRAME_ERRORS, 1, "FRAME_ERRORS after an early srs_last");
+    expect_status(1'b1, "after a framing error");
+
+    // With both bits set, frames for other nodes leave unchanged and a
+    // STATUS read for another node leaves REJECTED set
+    ring_write(REG_USERS, 8'd255);
+    @(negedge ring_clk);
+    ring_push_frame(8'd1, 1'b0, REG_STATUS, 8'h00, tags[0]);
+    ring_push_frame(8'd2, 1'b0, REG_STATUS, 8'hFF, tags[1]);
+    ring_push_frame(8'd255, 1'b0, REG_FRAME_ERRORS, 8'h3C, tags[2]);
+    ring_push_frame(8'd1, 1'b1, REG_STATUS, 8'h06, tags[3]);
+    ring_wait(tags[3]);
+    wait_ring_cycles(6);
+    expect_status(1'b1, "after frames for other nodes with both bits set");
+    expect_status(1'b1, "second read after frames for other nodes");
+
+    // Range error after a core reset, then a ring reset alone: ERRORS follows
+    // the counters that the ring reads again, and REJECTED clears
+    pulse_core_reset(5, 5);
+    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
+    status_errors = 1'b0;
+    expect_status(1'b1, "before the second range error");
+    play_one(5);
+    status_errors = 1'b1;
+    expect_status(1'b1, "after the second range error");
+    ring_write(REG_USERS, 8'd0);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_users = 8;
+    ring_scale = 16;
+    ring_config_writes = 0;
+    status_rejected = 1'b0;
+    wait_ring_cycles(8);
+    ring_rst_n = 1'b1;
+    wait_ring_cycles(2 * CONFIG_SETTLE_RING_CYCLES);
+    expect_status(1'b1, "after a ring reset");
+
+    play_subbands(6, subband_count);
+    finish_run(5);
+  endtask
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1218,6 +1373,10 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    // A patched copy of the project keeps its cases in its own folder.
+    if (!$value$plusargs("cases=%s", case_root)) begin
+      case_root = "tests/cases";
+    end
     srs_source.seed(seed);
     csi_source.seed(seed + 17);
     ready_random_state = seed * 32'h2545_F491 + 32'h1;
@@ -1243,6 +1402,7 @@
       "numeric": run_plain();
       "registers": run_registers();
       "subbands": run_subbands();
+      "status": run_status();
       default: abort_run({"unknown test ", test_name});
     endcase
   end
diff -ruN a/tests/cases/status/csi.hex b/tests/cases/status/csi.hex
--- a/tests/cases/status/csi.hex
+++ b/tests/cases/status/csi.hex
@@ -0,0 +1,449 @@
+// generated by model/make_cases.py, do not edit
+0161b2370043cdcaa
+0fe2cce9af6392ee2
+0e4480a881556c548
+0e734c409ed2f11bc
+0e61002621099264b
+0e938f8afdbc2dcea
+01277cbb5cb963bd6
+0fc380f6821591abf
+0fa092fb717ebdf1e
+0f500c540bd9ce6bd
+010933133d03b0c4c
+0ed04392be4abd97e
+0d34c084816c4c615
+0f09ee204333fe239
+02007c4a4d82ff11d
+0b7dbf2822ce01212
+015ddffe12e23e859
+0d494186cdf7e0760
+0e680f9204767f64e
+02f1804a9d5b4129e
+0c0f7f2bdb045fd9c
+0076013e9cbad2e52
+0d04aef5eebd9ff0f
+0d5ffc01b13b60942
+0ca62232a12191499
+01103ee51fa79156a
+0fec74267cc5c0fb3
+0ec9cfa7f143914aa
+0ce340d2c0a02eae4
+035290b43c773f0fe
+0ee061637fa7f1f30
+037b406bd133df98d
+0dfac05220784f198
+0fcf11403fdab139a
+034d90fcbf101f5f5
+0db710deff0371609
+01cb80df4f96b0be8
+0d93610a10cd4cdf8
+0177325eb0f540415
+0359b26aaf2b3f179
+00f87e992ee250481
+02251db67f98d2378
+0eb0edd22edd81bcb
+00724f1c0ec8b0598
+01493057513f50394
+007782055097c2c86
+0ee9417bc0bd3f92f
+0002fcb2cedbc1841
+002e52c83ea171878
+0f8eddc661054f7c6
+0ea6b1ab1143f12bc
+0176833e91662edca
+0f49a1424142f0761
+00a6eeab415c9f28d
+0d5922ddb0647f3e3
+008b0f49b0ab113d3
+0092ae955ecb902d6
+0d8ea167c0ccbec62
+03426e5a7f112cb3b
+0eb83d402e639d810
+0ebd8fa86df9d2a8f
+01b181a25d84ae4f6
+009832bed349601a8
+12e11de98f070d32a
+0d7c1f55febfce8d9
+0dd0801e0192df658
+0ef87ded905a80866
+0df5efbd31cf8071a
+0fdfa16aa0c27f818
+010621943021ce813
+024870cb8dc3bd1d3
+01f430858d0b424a1
+0263ffbc9096718f5
+03401f4a515460fb2
+0ec5b05720cd20250
+01d9efa361e6914bb
+0fe340b3c02720ad2
+003860ddf14be2ccd
+0fff0e56ee5b2f3dc
+00a10da4ae24aded1
+0de6be81409d009e5
+0f29e21e4ef292b8c
+0056f0c0f0b9a0d35
+017650f2be1d205c5
+00d132ff5d929f9e7
+005151563eb80cbb5
+00366f1c10c0ff236
+023c4123323bf1643
+0ee79fbdcf710e1db
+0eee4ec4418b02f67
+0286415e2dde003ba
+00645d48b26cbeab6
+0dce013e82248eaa1
+0f0fddd8f2f731ef7
+0cab6092a1b5fd58f
+0d18c21cbfd65dbb0
+0e002dc0532a1fb4f
+0ea461c68df28024c
+0f5b1f334d8620729
+01732f81d35260bda
+0f4b5ecad1837093b
+0f63ddddff169e268
+0f0104bbcf07ce6d5
+026d5fe5bf3c4e443
+0e9ea2a0bfd762e13
+0162f382a0a29ce74
+0067d314c124ae2e9
+00b5cef9d0047e6c3
+011bd33931d3ec64f
+03f2e0c3c05a5dd5f
+0ee712399f6e01505
+0ef8a08c0f36725de
+0d99f1862e101e5f7
+00e39f0af00ab1663
+0057e2b5e0364e8f1
+011ec00d4fc69e3b3
+02147c777eacff690
+0ed592e2d0b9e24d2
+01bfd1138ef790419
+0fec4eb1816343f72
+0f055060d29e5ce36
+0e2cefb7220d909fa
+00e732fee10d23a5c
+002a5f31e1a4b093b
+0f1d21d30db98e61e
+0f4df312f1b4cfba5
+0e79f17b90c84f609
+11faa2ee4083fe3e6
+000e71c5bf18006d3
+0117dfb15f6720fb0
+0db59c886ede10764
+0db5405f53d9910e2
+0fb420f481b13f05e
+0dd3315d6eb1d10a6
+010910cf5e7f1d5f9
+03556fc131bf2284b
+0c82f0bf31380060c
+01c09f54404241454
+0c22c2223e504d792
+0de77f3c813a4c298
+01dd8e83eebbdff67
+0f61615c7edafe267
+01d602a9809493601
+000e33cb4d7064084
+0154de27636830004
+01e4ddfa8f36ef961
+004ae1baa188f3cd5
+0d2f71248eb190b54
+0fbc7d3c121c4e4a9
+01bd0f4cc035beeb7
+0e459325f320d0ddc
+0e0e9fbb2241ff89e
+00409c2e714d8e354
+0dcfa0b53f4e7f447
+00e87fcc8ba4004bd
+0e33fe24be608fa10
+010204294c42e00a2
+0388b27891741f2c0
+014fa01d51ceeec31
+0c7cb276b50a00715
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+00000000000000001
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000100000002
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+03558fb16ff69f27a
+0d2cd04002148fc3a
+0e30807370c24f365
+0fee718270ae806e9
+0db6deb1aefd0f4fd
+0f19ae358ec3bee47
+00fdd119b12d4fff9
+0d7ddf81318db285d
+0f3703a4022f40bee
+0e376cfd018bd1e10
+01598ecf5c8d3088b
+0052cf50c28b701dc
+00901e710d225ec69
+02851fb46fd652ee9
+0cd5de21a1b76c29f
+01f7cdddf39c20405
+001b5ee59fe63e94d
+01acc080c0c49e9be
+0f5b63472322be5d4
+01d6d096313010ca0
+0110ad1d2d9eee54b
+004e5d841005ce68a
+0217add1fecfa0034
+030c12b9f231314b0
+02c56f8b50b72055d
+0062b13750f09e874
+0fdb8eabbf1baf452
+0fd1ecddb125c3218
+0e28a2aceea470edd
+01b291b0110881fcd
+00ea1fdaee93433c6
+0dae92293048aef9b
+01675f6f10ee2fe80
+002ed0ffa26950f0d
+0d85fefad0870d921
+0f414e76cef1aef8d
+0fcd7c69ad2eb1041
+0c397fc2f07b8ee8a
+0f9b549e8defd3496
+0f2a60c890d9ecebd
+03b2ef91110351b2d
+0e7240359c1b51d16
+0f09be54bd838e9a0
+0cc8f1cb1f6d625fe
+0fcc3117622080fe1
+0f818f419d4f1f959
+0fda1386fe565f44c
+0f86e199c4126ed96
+005cec322cc73f7e7
+008a4da0dc9880f88
+0236eed89ddb00e30
+00f9fcd8bd0a4e0a0
+03434238cccaa19e1
+0d38309fce2492e88
+0e4c73c8fe9c10b5c
+010701c4bffd8eda1
+00fcae52f15a9f23f
+02b68099ec35ed7c6
+018f9e9ba0e6f0249
+0e1eee7b405ade38c
+007d20bcb1a6fe4a2
+0084cdb4c00612e41
+0cc2aec46d04de04a
+14681f1cde213d2f9
+00000000000000001
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000100000002
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+001e3e3a5151d2381
+02e520b460f1b41eb
+0f359e8e1f6ab163d
+04541f851edbcda8c
+03e9df02d450feb83
+0239e20fc1b84fe81
+022dae56d2288c3b6
+03c7c2e71dcfc1176
+0ecb0d557edb9edc9
+0f9bb3588db71caa5
+0df6f1e9d1806f87f
+001361ed44ed50ac8
+0eaf9f61e204ed910
+0090a35a5f6694a47
+0d8b8bc86ec231268
+024161f66fc9b40a4
+0ef0db2bee30ad5a9
+00b6406d8edcdf263
+0cb84db7df5be2505
+0e52dfcaff787ecc7
+0c6581eeff72f47e2
+04badf6000499dd6c
+005fc10eed10fccd9
+01d2113fee31120da
+0d1d52368edbed341
+03999dc55b5f0fc4d
+01323391cc91a1c5d
+0d454d74ce022f14b
+0eb18d21ff69c0f74
+0021ce53f18fa00b7
+0134b03f5fda82c36
+0b7aef17d260ddcaa
+0dd59b7eeee4f1375
+0279de56bf59f26bc
+0e191e59506362c97
+0f0b7e9fce55e1afc
+0e4921a77d3e8cd0d
+006f7dd42c7691889
+0d04902ef2c88dad2
+0e0c306341be73526
+013ddd551385d1c7d
+040e01199070ff084
+0c9f11492ce3ef46a
+0f4afc86e0fd0c48e
+00796e8891b972d94
+0263e11e6e2b8c6c7
+0162dd56236aedb60
+02670fe6b12a918ae
+01bd62305105d143b
+0436c216d1f60082f
+0d9691ea4312c3665
+00d360888f7102e8c
+0f351292de0c4e67c
+0fdea19df3126d0d9
+02ac129ea4954d44b
+0f6bdd1830c0329ce
+026750108e5e0f81d
+00679c38f31e62c15
+013a3e86aec1bf21d
+01db90b43c0dd083d
+01d0e132cc6edfb6e
+0ef02e4d9228fc471
+02bd13331df971397
+10ff3c4a83359eb9b
diff -ruN a/tests/cases/status/meta.hex b/tests/cases/status/meta.hex
--- a/tests/cases/status/meta.hex
+++ b/tests/cases/status/meta.hex
@@ -0,0 +1,65 @@
+// generated by model/make_cases.py, do not edit
+00000002
+00000010
+00000045
+00000040
+00000000
+0000003d
+00000020
+00000000
+00000002
+00000010
+00000045
+00000040
+00000002
+0000003d
+00000020
+00000000
+00000002
+00000010
+00000045
+00000040
+00000004
+0000003c
+00000020
+00000000
+00000002
+00000000
+00000045
+00000040
+00000008
+0000001f
+00000020
+00000000
+00000002
+00000010
+00000042
+00000040
+00000001
+00000020
+00000020
+00000000
+00000002
+00000000
+00000045
+00000040
+00000008
+0000001f
+00000020
+00000000
+00000002
+00000010
+00000045
+00000040
+00000000
+0000003c
+00000020
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/status/prec.hex b/tests/cases/status/prec.hex
--- a/tests/cases/status/prec.hex
+++ b/tests/cases/status/prec.hex
@@ -0,0 +1,225 @@
+// generated by model/make_cases.py, do not edit
+0bb50411fbd4076efe09fa60feacf8c1
+0186062800d4f63d013c0774026209ce
+ef2805dd04cd033905bbfae2fbfbf380
+0f14033705bbf34205550891042d0418
+f655041604d100ff020504e6fcb40852
+0e59075605a6fed2fd27eedc072ff778
+f71e0a4afbeff613fbdb01fd0aa20bfb
+ef7a0a49000c043203bafb72f94804ee
+f976f97900a3095305f0008efb61f959
+f748f2f6016ff34002ba0c680df3fb6e
+065ef43dfcb4097b06bd09d30aa0031d
+fd46fc1c03e70b2707da01df05c6f824
+fa7e024608ce01f2f92d0038fa7ef483
+fdee09e803d5fa79fc100ebbf5e0fa44
+059b0643f9d5f429fce9fd8b07e3fc73
+012eed4f0dc4fbbf04db0830f71903e6
+ffb210c2fbf200ef077506f2f742fb2d
+02c8f46e089304a5fa61fd16062c013d
+07a1081205bdff10f7d80582f113fe95
+f76810e8f68f0227f886faf307bc03c7
+0540076a0d3afd55fa3903f00fa1ffdb
+fcecf8fbfe120393f926fc610a2809c2
+0be20f9e0a8afd8afe67fbe303ccffa0
+fe93fb5608bff391fb15076bfbe7026d
+fd74f9e50ab606d4071700d1fccc03f2
+0c4b0728fd87fc8afc1bf89100970413
+ee29f818fe7e0d99068cef2d0a690264
+091cf0ea040afd9707abf2c6fbd50342
+0782fedb0aed024309760e3bfeb4fc4d
+f5af0870f4aa02bd0eeef59f0b79fbe3
+fe1f0fa603d805abef95013600530699
+f073f530f38201200446f1a0fc21fdbd
+0938f3c60eabfecaee12fc1c0919f664
+05b607fb0acaffdb0ac80261f5c6fd27
+0144fc550610f58b0e4c02f1fbd0043d
+f74ffc9c0d86fdf1ef6e051df610fee0
+040cf87f017f08e5f88e0382fc3dfcb1
+0508f54dfaad0a84033df788ffebf8ea
+072716bcf00602f501c6f890089af086
+f529002ef63701c20411f4f50f480dd2
+09680fcbef8efe9b03040e71fbc10718
+fb67146dedaff796febcefa0f9e60794
+fd980ffc0528003afb76f6fafcab0192
+fda8fc08f69ffdfd0126f73af64b0709
+fa960ed1ffb30264f67fed7801f4052c
+ec9c040c00a702a200caf2f8faae1270
+05e30ca1fe17f5c7014a063b07fcfafc
+05290537fc19f418039c0f5f0672f30c
+0b0d080707f1f67f0aaff7d5fb950551
+fbc3f9b705df0b8f00c0054304f40f10
+004b0d91fca00335ffc1f8b4fb450621
+fbbf004ff7820511ff76f5a70bdf02e2
+f762ecc7fd5b122404b0fb750e28ff09
+06db0e5afc550752f9fa0cf30574eca6
+f5fa05cffff1fa0d0553021bfb20fbaf
+0290f9f5f252065cfbc313c4f2c504ae
+041b0152058eff02f179f1a3054bf58b
+098eff660421facbf77b010af7cf0fbd
+fee61078f181055cf95511300a8bff1d
+fdcafdd5fecbef9cf80e04eaf1d7f7eb
+03d106b70d8804b70d5bf84df40cf9d4
+01dd106c040bf33efa17fed0f0bf09fb
+06b7052b10c40446fafbff95f844efd1
+f7a90d1a0f8e0913fc08f8500177f4b0
+00000000fee70c3b000000000665033d
+00000000f78dfe210000000004c50721
+000000000fe3e7e000000000084c0334
+000000000fe3026100000000e3d3080b
+0000000001ea06c800000000f3bdf8d2
+000000000f790a320000000009c80743
+00000000f8dc05f1000000000a57ece9
+00000000e7feff9000000000f2431162
+0000000018d3064800000000f63c0297
+00000000f10dfb3f00000000febb095d
+000000001a8d102e000000000c6cebd7
+000000000f33fa9200000000f801e47c
+00000000f2ecf5350000000008ffff28
+0000000004b10a8e0000000007fcf34d
+00000000f24b141800000000fe1c1984
+0000000000021aab0000000010eb1cba
+00000000f5dcf1ac00000000e5e20107
+00000000f14bee250000000005a0fcb2
+00000000fdfb0c6900000000f2961aa5
+0000000013f2094100000000098204ac
+00000000018ceb6900000000f08ef3eb
+00000000f32ffa6e00000000fe46f855
+000000000c2f154900000000e812067c
+000000000d4dfe5700000000ee91fd5f
+00000000fda2e4fe00000000f662f36e
+000000000f64053f00000000053cfb01
+00000000f977fe59000000001eae0069
+000000000c94f15c000000000bd3fd68
+00000000f8e31df5000000001b870186
+00000000e65c121f00000000f52cfa8b
+00000000f66b00cd00000000f30ef7d0
+00000000193411e300000000de2a02aa
+000020000000c000000000000000ffff
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+000020000000c000000000000000ffff
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+0c5fe608ffb8f749070e07fdf9220ba0
+f174f6aaf15a03a5051c0e0cfa9d15a2
+0ba0f5de040cf940fe2f109a026406dd
+061af933e95afd3809c00a420505f4ae
+0ad90b24eac1fba70faced62ebe6fa98
+fe87f33af5050a68159409ccf61c0084
+11c70181f459f7b5eeebf39bf541ec33
+0c770354ed750fd1f5f313160afb054e
+f76ceff40735f26deb480a93066ef8a6
+e87606b001d41068fc16f9be0b29ee4e
+15b6064409e30aae12e5fcabf80bfe7d
+03f8eb1500940a76fa4bea66e8c8035d
+fc9ef6430798fcc3f4d21238f5bbf2d3
+f274065efda910f00d1dea72035b18a1
+f525ef1f0d0eeaeceb92f1cb07ac04cd
+f285ff5af4d30936f9fa095cff84142e
+f40f0dc20562e782f8be07b308b2f1a8
+e73e0cccfbb3012cf39b030a0626fb12
+0d4e0a8a1109f4d7ee2b13c902890ae2
+fadb02c00897fe4b033d115d01baf9e8
+05a90e9f12520abe0d36f4d0038e177f
+01980bdce77cfd1eed37ee2cffd7f4fe
+f024103efd5504a7e3a4f0ee1162ef14
+03cfeec9f78106f7fc390e8008650a17
+f1d5fff60e8d0a78093cfd0505d3f161
+fcddeb62eef5f495ecdf101d1723fe04
+f9a1f6faf9ab10b407faf9b511e70a19
+f34403ee0e1af28817eb01d00a92fc1a
+f3dc074f071bf0fd1580ff3e02b005b9
+05e9f5b7003ff801f428ea26f86f0089
+efd3140bf94b00970cdb071200a60f86
+f95ee7591871facaecc9f996f4eef33c
diff -ruN a/tests/cases/status/srs.hex b/tests/cases/status/srs.hex
--- a/tests/cases/status/srs.hex
+++ b/tests/cases/status/srs.hex
@@ -0,0 +1,481 @@
+// generated by model/make_cases.py, do not edit
+0154a3d833f18e284
+03430477159512b50
+0c69ed5603f02d62a
+09f4467291f8dc1b6
+02cf4e769c0023596
+0184d20cc06dde5c5
+0fb14d6aff5932513
+0e9340e431024cd43
+0eebac898f2501064
+0ea8b030c0fbb23f2
+0ec6efcccdd29dbfb
+00fb8d3d5d24a2c01
+0fd020e971c5313b0
+0fc0b25601543e69d
+0f75bcbc5c899ea04
+00e302ca1d3e20d13
+0ec532ae7ed24e09b
+0db5c071a19ebd1eb
+0eaa1e6b72787deeb
+01bfaced8decaed49
+0cc62eeb2285f0d0e
+0115e00082534e8eb
+0de6d19c0e5f00300
+0eb9afcb63bfff8f5
+0235704cfe1cc110d
+0cc77f117c2e7fdfc
+0079b0e67d4fe2bf4
+0dae0f670f118ff67
+0d7c0d65d0fe407f7
+0d27b1ca40e250f1a
+00c17f150fda2127d
+00748393ed6a91109
+0f14cf7f813a510a0
+0d116082d09b8ee6b
+02dc605d0da62f15b
+0f1af15a3f9fa1785
+02eea06080e64f9fd
+0d47a0f9005e5efa8
+0fc21177dfa54150f
+036d711f0ec1af248
+0cdbe0c76efc41bca
+021d40ab0f6ae0e8d
+0d12a1b530b30ca08
+01f1821e50e540010
+0321119b9f144f0a6
+016dce835ebb103ce
+01972d9a7fd7d294b
+0e947d570ed291db6
+00976ef16e7b808dc
+012e005d21604052a
+008b1204c0aa73455
+0ed6717a20caaf7e1
+000e9c055edde1a9e
+0fd663b09e40d17e4
+0f951d72a1574f465
+0e93017d716a613bb
+018b636d31b6dee8c
+0f2a7188518520d3d
+0078ee7f41885ef83
+0e3dd32cb0606f1f0
+007f3f35a1089197b
+00b1cea04e534010f
+0d91118ad0b65e3c7
+037d0e1e0ebe2c7de
+0dfc5ce6ce676d454
+0eabdfaa6e4303071
+01e601b9cd20cdb1c
+0041831aa31ea021e
+12cc4df47f2a3d448
+00c14f56dbd846bae
+03d9b3f603b694809
+0bb6b5fd6413fbcc5
+093c9ea054ff8003a
+06db3053b97ea81e6
+0ce1bf56ce9d3e32d
+0d792ffa61d9bf397
+0ec20dcc008c00ba8
+0d4f6fa1b287cff8a
+0fa8219410e44f9b7
+013461dd9011ae458
+02cbb10dcef32c83b
+024b908e2d30a279f
+03031008007141b58
+035dbe8821a8f14b9
+0ebfe08090ff903c7
+0209df80c222410f2
+0fede1070026b0df2
+00360103113843baf
+000b3e06de41bf0a2
+00809dbc4e97fd934
+0e353dccb0eb00b83
+0ef742441ee6e34eb
+0078a10aa155f13a2
+01fa412cedae3057f
+013ad3868ceb5fa3f
+004fc1d84eed6c7f5
+000c8f2a70d72f14e
+032161026265e16e4
+0eb84fc74f9badbcb
+0f0e6ed3c1f2537c5
+029851761db3c0610
+0043ac6213333eaa6
+0c9e90cb22394e2ac
+0eba0dcea343021ba
+0c56c108c18e8c906
+0cbfd24680042daaf
+0da9fdeba3231eae7
+0e9da1c4ee2710481
+0f7a9f1cad30b0be2
+014b5f91c39d10da0
+0f5fbeb4f177d0846
+0f42ce2edf5eae302
+0f01a3c76f4d0e44d
+025aafe2defece91a
+0e5cd2eaef6e82f96
+00f1237af06cecc13
+0052136b60dc1e348
+00906f04303a1e138
+0120e2b91205ec99f
+03c4f0f8c0446da8b
+0e7c42392f83a137d
+0eba60d2be990356f
+0d54c182fe1f3e7aa
+00f32f37400121896
+0fd202a880535ea90
+0120fffb00021e432
+021d9caaeecd1f496
+0ee692f6e0ae12240
+01fae0f24efdc032f
+0feb9eb2510f338ca
+0f12b04e827bad2bf
+0daeeff6d24300317
+006473318112037cc
+0025bf2b21d26077c
+0ef3b18bdd527ddd1
+0f4d22faf1af3fae9
+0e48d16070efdf709
+10f69338c08f1e455
+0900fc31700000000
+053cb3f2f5582403c
+0ff111bdfde5a99c5
+005f65ae8edf747f0
+081103c4d95cb2b27
+0043f16f1f39606fd
+012a2fd44f50d0e7d
+0e1f4d226eef2060d
+0e20003de39ce1170
+0fcce0d4c18cdf12e
+0e18c1587eb430de1
+00d610c3decb7d93a
+0302103101ef9209c
+0cf1e0f44167f04d0
+024daf6b200ca1365
+0ce9122d6e649d1c8
+0e138f5530d8ac937
+0192aea15ee55fc9c
+0f5ed1764f0c5e861
+01ce72b04fd0236b8
+0feca3384e29938ab
+015f5e03b39080512
+020a3d276f4d2f869
+003cc18c121dd333c
+0d8fa1593eca6081a
+0fdf1d4bc1fb0e86f
+01a92f348041bf0f5
+0e85b2692341c0db9
+0e762fd7e266bfccb
+00661cb5013f8e7cb
+0e2430af7f4ccf6cf
+00d16fc14c49efbb9
+0e7dcdee7e7e5fb07
+00dd43c03c70906b5
+033f6254b16c8f68e
+0139c018919bbf1bf
+0cdc4244a3c9103c8
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+0ab82307680000000
+04000400040004000
+0aa4f7677c22f6f6b
+0ce6101dc7c0713ae
+0434723cbe83cee2e
+00000000000000001
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000100000002
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+0016c12e33eabf9de
+0392a31853d2b3d35
+0270b917ffd7d4cbd
+09d46855096af8134
+0c455895e5cc073e0
+03c69fd69039fef84
+0d1c910ac2442ffee
+0e22607980d9df180
+0fc1c18390e170b86
+0dc32ea22eeb2f464
+0f295dfc9e4d6eabc
+0106815fe14c3fe98
+0c640ff30173a393b
+0f2213e4b26ec12d0
+0e16bd0511c181e59
+0131eebc8ca340ec4
+007e4f4972cb0038f
+00823e710cb3ae3b8
+02ddfff0d089c2eff
+0cc61dce417e6ca7b
+01bbce70d3c5c0bbb
+0010eeacffe0ee73f
+01d390a21119be38d
+0f4e23ccc3107ebab
+01e9f0b9d14cb0c0b
+0141dd295dc5ada06
+002adcd09fda8e850
+02059e06aeff50059
+02acb2cd9309414cb
+0378dee810b5608eb
+005b711ec1165dfdb
+0fd22ea5cf09ef5ac
+0f8e7c830093e397c
+0e25831e3e53f0e7c
+01fcf1d3811a32509
+00dbdfd84e9c5346c
+0d833233803d0ee0e
+01256f9d00df0ff9a
+000e10e2a222808b8
+0d56af5ab0795d75a
+0f430ebfdf382ef95
+00347cbc4d43b0a6f
+0c5edf5c805cbec37
+0fbd43995e58b2c3f
+0f25d0b140fd3d594
+03cfdf3c30f5c14f1
+0e958063dc5e1146a
+0f09be203df84f122
+0d6f61baaf43228f1
+0fd6f0e711f440f63
+0f73cf2a6d954fcde
+0fa0637f2e24df849
+0f7341754360feeaa
+0ff3ec37cd08afc29
+005d7dc5acc250d07
+020e2e2bae37b0f65
+01080d6bfd8efdc77
+02ab122d5c7aa1e35
+0d56a0f3ce5232c3f
+0e98b3a8ee9c70811
+013601b7b01ffebe0
+01216e30d17ecf3a7
+024880773d1f1dd32
+0185ee8a80dd7025f
+0e316e96a08d7e2f9
+108880c1b1addec31
+09b275b5580000000
+04000400040004000
+0d4e9095b7d3229e7
+09c9a6a1c182175ad
+0f79f1612087c6c14
+00000000000000001
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000100000002
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+10000000000000000
+00ca3f3503f5ff60f
+0589329f654f8445a
+04bd03771e8903a7e
+0537ccbcadaaecc33
+0e714150ecb0f578e
+00565e4c30f8e1e48
+029950cc70bec3aa9
+0f712ecbaf7b1130f
+03e74f52af259e343
+0383ef5823075f046
+01ec119dc19640040
+01e59e6651ff4cdb0
+02b4c2a09dfe31157
+0ee55dd95ebfded7f
+0fc4d2f2ce6f7cfc0
+0e46d1a0f1500fa07
+0000f1aa23b6b07fc
+0ebbcf73b16b6df82
+003882fbffabe3e30
+0e193cc31eca10c91
+01d4218770560355f
+0ef70c55cea0bda16
+00cab0712ef00f48c
+0ce5be230f88e1f7b
+0e93efab0fa43f109
+0cc041f3ef5a43ac1
+03df4fa5c01f5e6d8
+006fb0f10d01dd7df
+0175c11c5e9c81b2d
+0dc231be9f0c4d5c1
+02d25e101c309fe6f
+01474267cd0ce1ba0
+0dabadedee020f293
+0eaf2db6df85f0c0f
+0fe08eaae193d03bf
+00fb4053bfb8b2b26
+0c258efa11c40dd8d
+0e378c93ff3c014df
+02351e851f7f01e48
+0e0ade85e03f02754
+0f242ee33e54b18a9
+0e574162ae1d2ce83
+00342e103ce821565
+0d637ff3d21fee49b
+0e93d076c15482c77
+012cadc4728a7193a
+03845131d067af16b
+0c9950c31d426fa52
+0fd09d1b710d8c8d3
+00822e76019ea2951
+0224f0e29e081d394
+01bb1d7002f23e114
+01f4dfaad114718d2
+017fc21880f2913d9
+036b21ced1caa08bc
+0e0a1188b29b42c7d
+00abc074cf64926ea
+0eff22687e352e290
+0fa4a1bd82800d4bf
+025ae278b3b59ea2c
+0f9d3d74407b21fba
+0214f0595e6b8f966
+008b0d32a298a2c60
+01157ea2feca2f50d
+01dd10b80c4b6010a
+01aef1230d08c05bc
+0f188e6d51627cd99
+024c42f97e5861145
+10cb6c44f27a5f170
diff -ruN a/tests/unit/integration/ring_tb.sv b/tests/unit/integration/ring_tb.sv
--- a/tests/unit/integration/ring_tb.sv
+++ b/tests/unit/integration/ring_tb.sv
@@ -158,6 +158,7 @@
   logic [4:0] model_scale = 5'd16;
   logic       model_loaded = 1'b0;
   logic [7:0] model_subbands_high = 8'd0;
+  logic       model_rejected = 1'b0;
   logic       pair_held [16][32];
   logic       status_exact = 1'b0;
 
@@ -174,11 +175,15 @@
     return address >= REG_STATUS && address <= REG_RANGE_ERRORS;
   endfunction
 
+  function automatic logic model_errors();
+    return (frame_errors | header_errors | pivot_errors | range_errors) != 8'd0;
+  endfunction
+
   function automatic logic [7:0] model_read(input logic [6:0] address);
     case (address)
       REG_USERS: return {4'd0, model_users};
       REG_SCALE: return {3'd0, model_scale};
-      REG_STATUS: return {7'd0, model_loaded};
+      REG_STATUS: return {5'd0, model_rejected, model_errors(), model_loaded};
       REG_SUBBANDS_LO: return subbands[7:0];
       REG_SUBBANDS_HI: return model_subbands_high;
       REG_FRAME_ERRORS: return frame_errors;
@@ -195,6 +200,7 @@
     model_users = 4'd8;
     model_scale = 5'd16;
     model_subbands_high = 8'd0;
+    model_rejected = 1'b0;
     pair_held[8][16] = 1'b1;
   endfunction
 
@@ -217,6 +223,9 @@
         if (model_addr == REG_USERS && data >= 8'd1 && data <= 8'd8) begin
           model_users = data[3:0];
         end
+        if (model_addr == REG_USERS && (data == 8'd0 || data > 8'd8)) begin
+          model_rejected = 1'b1;
+        end
         if (model_addr == REG_SCALE) begin
           model_scale = data[4:0];
         end
@@ -227,6 +236,9 @@
         if (model_addr == REG_SUBBANDS_LO) begin
           model_subbands_high = subbands[15:8];
         end
+        if (model_addr == REG_STATUS) begin
+          model_rejected = 1'b0;
+        end
       end
     end
     return forwarded;
@@ -384,6 +396,11 @@
     end
   endtask
 
+  // STATUS as the model holds it when the read is queued
+  task automatic expect_status(input logic loaded, input string what);
+    expect_read(REG_STATUS, {5'd0, model_rejected, model_errors(), loaded}, what);
+  endtask
+
   task automatic wait_ring_cycles(input int count);
     repeat (count) @(negedge ring_clk);
   endtask
@@ -444,7 +461,7 @@
     status_exact = 1'b1;
     expect_read(REG_USERS, 8'd8, "reset value");
     expect_read(REG_SCALE, 8'd16, "reset value");
-    expect_read(REG_STATUS, 8'd1, "loaded");
+    expect_read(REG_STATUS, 8'h03, "loaded, with the counters nonzero");
     expect_read(REG_SUBBANDS_LO, 8'h34, "snapshot");
     expect_read(REG_SUBBANDS_HI, 8'h12, "snapshot");
     expect_read(REG_FRAME_ERRORS, 8'd5, "snapshot");
@@ -454,7 +471,10 @@
     expect_read(7'h09, 8'd0, "unused address");
     expect_read(7'h7F, 8'd0, "unused address");
 
-    // USERS outside 1 to 8 is left out
+    // USERS outside 1 to 8 is left out and sets REJECTED until the next read of STATUS
+    ring_write(REG_USERS, 8'd0);
+    expect_read(REG_STATUS, 8'h07, "STATUS after writing USERS = 0");
+    expect_read(REG_STATUS, 8'h03, "second read of STATUS after writing USERS = 0");
     ring_write(REG_USERS, 8'd0);
     expect_read(REG_USERS, 8'd8, "USERS after writing 0");
     ring_write(REG_USERS, 8'd9);
@@ -463,6 +483,7 @@
     expect_read(REG_USERS, 8'd8, "USERS after writing 255");
     ring_write(REG_USERS, 8'd1);
     expect_read(REG_USERS, 8'd1, "USERS after writing 1");
+    expect_read(REG_STATUS, 8'h07, "STATUS after rejected writes and a valid one");
     ring_write(REG_USERS, 8'd5);
     expect_read(REG_USERS, 8'd5, "USERS after writing 5");
 
@@ -479,7 +500,7 @@
     ring_write(7'h55, 8'h3C);
     expect_read(REG_USERS, 8'd5, "USERS after writes elsewhere");
     expect_read(REG_SCALE, 8'd0, "SCALE after writes elsewhere");
-    expect_read(REG_STATUS, 8'd1, "STATUS after a write to it");
+    expect_read(REG_STATUS, 8'h03, "STATUS after a write to it");
     expect_read(REG_FRAME_ERRORS, 8'd5, "FRAME_ERRORS after a write to it");
     expect_read(7'h55, 8'd0, "unused address after a write");
     expect_core_config("register writes");
@@ -581,7 +602,7 @@
     // Long enough for the ring to see the cleared status
     wait_ring_cycles(SETTLE_RING_CYCLES);
     status_exact = 1'b1;
-    expect_read(REG_STATUS, 8'd0, "STATUS during a core reset");
+    expect_status(1'b0, "STATUS during a core reset");
     expect_read(REG_SUBBANDS_LO, 8'd0, "SUBBANDS_LO during a core reset");
 
     // Two writes inside the reset, so the second waits behind a transfer
@@ -604,11 +625,11 @@
     @(negedge ring_clk);
     push_frame(8'd0, 1'b0, REG_STATUS, 8'h00, tag);
     wait_reply(tag);
-    if (reply_value[tag] !== 8'd1) begin
-      fail("STATUS read 0 after the core saw its configuration shown");
+    if (reply_value[tag][0] !== 1'b1) begin
+      fail("STATUS bit 0 read 0 after the core saw its configuration shown");
     end
     wait_ring_cycles(SETTLE_RING_CYCLES);
-    expect_read(REG_STATUS, 8'd1, "STATUS after the reload");
+    expect_status(1'b1, "STATUS after the reload");
   endtask
 
   // Ring reset alone in the middle of a frame, then an access in the first
