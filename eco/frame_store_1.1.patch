diff -ruN a/model/frame_store_model.py b/model/frame_store_model.py
--- a/model/frame_store_model.py
+++ b/model/frame_store_model.py
@@ -33,6 +33,8 @@
 RELEARN = 1 << 0
 CLEAR_COUNTERS = 1 << 1
 
+ID_VALUE = 0x46530200
+
 # A strip's slots are taken as appended this many cycles after its last beat, in the ring
 # estimate only. The coder needs up to 256 cycles, plus the pipeline.
 CODING_DELAY = 264
@@ -251,6 +253,7 @@
         self.frame_count = 0
         self.counted = []
         self.cleared = 0
+        self.kept_at_clear = False
         self.seed_pending = True
         self.bg_valid = False
         self.background = [None] * BLOCKS
@@ -268,6 +271,7 @@
                     self.frame.relearn_written = True
             if value & CLEAR_COUNTERS:
                 self.cleared = len(self.counted)
+                self.kept_at_clear = False
             return False
         if address in WRITABLE:
             self.registers[address] = value & WRITABLE[address]
@@ -278,11 +282,11 @@
         """Return (value, error). The value is None where the model cannot know it."""
         address &= 0xFFC
         if address == ID:
-            return 0x46530100 | self.points, False
+            return ID_VALUE | self.points, False
         if address == CTRL:
             return 0, False
         if address == STATUS:
-            return int(self.bg_valid) | (int(self.frame is not None) << 1), False
+            return int(self.bg_valid) | (int(self.frame is not None) << 1) | (int(self.overflow_seen) << 2), False
         if address in WRITABLE:
             return self.registers[address], False
         if address == FRAME_COUNT:
@@ -313,6 +317,12 @@
         counts["slots"] = (low & 0xFFFFFFFF, high & 0xFFFFFFFF)
         return counts
 
+    @property
+    def overflow_seen(self):
+        """STATUS.OVERFLOW_SEEN: a frame dropped since the last clear or core reset."""
+        dropped = any(frame.outcome == "overflow" for frame in self.counted[self.cleared:])
+        return dropped or self.kept_at_clear
+
     # Pixel port
 
     def beat(self, data, frame_start=False, line_start=False, cycle=None):
@@ -394,11 +404,20 @@
 
     # Records and ring
 
-    def mark_overflow(self, frame):
-        """Turn a frame's record into a drop, as decided by the caller or by the ring estimate."""
+    def mark_overflow(self, frame, at_clear=False):
+        """Turn a frame's record into a drop, as decided by the caller or by the ring estimate.
+
+        With at_clear, the drop was counted at the same clk edge as the last CLEAR_COUNTERS
+        write, which the caller must already have made. The clear wins in OVERFLOW_COUNT,
+        but STATUS.OVERFLOW_SEEN stays set.
+        """
         if frame.outcome != "record":
             raise ValueError("only a recorded frame can overflow")
         frame.outcome = "overflow"
+        if at_clear:
+            if frame not in self.counted[:self.cleared]:
+                raise ValueError("a drop at the clear must be counted before the clear")
+            self.kept_at_clear = True
 
     def records(self, epoch=None):
         epoch = self.epoch if epoch is None else epoch
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -234,8 +234,8 @@
         self.assertEqual(self.store.read(model.COMMIT_COUNT), (1, False))
 
     def test_registers(self):
-        self.assertEqual(self.store.read(model.ID), (0x4653_0104, False))
-        self.assertEqual(model.FrameStore(points=2).read(model.ID), (0x4653_0102, False))
+        self.assertEqual(self.store.read(model.ID), (0x4653_0204, False))
+        self.assertEqual(model.FrameStore(points=2).read(model.ID), (0x4653_0202, False))
         self.assertEqual(self.store.read(model.THRESH2 | 3), (0x0400, False))
         self.assertTrue(self.store.write(model.STATUS, 1))
         self.assertTrue(self.store.write(0x038, 1))
@@ -278,6 +278,38 @@
         self.assertEqual(counters["slots"], (0, 1024))
         self.assertEqual(self.store.read(model.SLOT_COUNT), (None, False))
         self.assertEqual(self.store.drained_words(), [0] * 32)
+        self.assertEqual(self.store.read(model.STATUS), (5, False))
+
+    def test_overflow_seen(self):
+        self.seed()
+        first = flat_image(60)
+        self.store.send_frame(first)
+        self.store.mark_overflow(self.store.frames[1])
+        self.store.send_frame(first)
+        self.assertEqual(self.store.read(model.STATUS), (5, False))
+
+        # RELEARN alone keeps the flag, CLEAR_COUNTERS clears it.
+        self.store.write(model.CTRL, model.RELEARN)
+        self.assertEqual(self.store.read(model.STATUS), (5, False))
+        self.store.write(model.CTRL, model.CLEAR_COUNTERS)
+        self.assertEqual(self.store.read(model.STATUS), (1, False))
+
+        # A drop at the clear's edge: the counter reads 0 and the flag 1.
+        self.store.send_frame(self.base)
+        self.store.write(model.CTRL, model.CLEAR_COUNTERS)
+        self.store.mark_overflow(self.store.frames[-1], at_clear=True)
+        self.assertEqual(self.store.read(model.OVERFLOW_COUNT), (0, False))
+        self.assertEqual(self.store.read(model.STATUS), (5, False))
+        self.store.write(model.CTRL, model.CLEAR_COUNTERS)
+        self.assertEqual(self.store.read(model.STATUS), (1, False))
+
+        # A drop counted after the clear sets the flag again, and a core reset clears it.
+        self.store.send_frame(first)
+        self.store.mark_overflow(self.store.frames[-1])
+        self.assertEqual(self.store.read(model.OVERFLOW_COUNT), (1, False))
+        self.assertEqual(self.store.read(model.STATUS), (5, False))
+        self.store.reset()
+        self.assertEqual(self.store.read(model.STATUS), (0, False))
 
     def test_points_two_and_three(self):
         for points in (2, 3):
@@ -340,7 +372,7 @@
         for points in (2, 3):
             store, _ = gen_cases.run_scenario(points)
             gen_cases.check_scenario(store)
-            self.assertEqual(store.read(model.ID), (0x4653_0100 | points, False))
+            self.assertEqual(store.read(model.ID), (0x4653_0200 | points, False))
 
     def test_files_match_generator(self):
         for name, text in gen_cases.build().items():
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -49,7 +49,7 @@
   localparam logic [11:0] SLOT_COUNT_ADDRESS = 12'h030;
   localparam logic [11:0] RING_LEVEL_ADDRESS = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = {16'h4653, 8'h01, 8'(BG_POINTS)};
+  localparam logic [31:0] ID_VALUE = {16'h4653, 8'h02, 8'(BG_POINTS)};
 
   localparam int COUNTERS = 5;
   localparam int FRAME = 0;
@@ -74,6 +74,7 @@
   logic [4:0]          config_clk;
   logic [COUNTERS-1:0] count_event;
   logic [31:0]         count [COUNTERS];
+  logic                overflow_seen;
 
   // Request and flag synchronizers
   sync_2ff u_req_sync (
@@ -129,7 +130,7 @@
   always_comb begin
     case (req_address)
       ID_ADDRESS[11:2]: read_value = ID_VALUE;
-      STATUS_ADDRESS[11:2]: read_value = {30'd0, frame_open, bg_valid};
+      STATUS_ADDRESS[11:2]: read_value = {29'd0, overflow_seen, frame_open, bg_valid};
       AVG_SHIFT_ADDRESS[11:2]: read_value = {28'd0, cfg_avg_shift};
       THRESH0_ADDRESS[11:2]: read_value = {16'd0, cfg_thresh0};
       THRESH1_ADDRESS[11:2]: read_value = {16'd0, cfg_thresh1};
@@ -288,6 +289,16 @@
     );
   end
 
+  // Overflow flag
+  // Unlike OVERFLOW_COUNT, a drop at the same edge as a clear leaves the flag set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow_seen <= 1'b0;
+    end else begin
+      overflow_seen <= overflow_event | (overflow_seen & ~clear_counters);
+    end
+  end
+
   // A request is only taken between two core reset flags
   perform_after_flag: assert property (
     @(posedge clk) disable iff (!rst_n)
diff -ruN a/tb/frame_store_ref_pkg.sv b/tb/frame_store_ref_pkg.sv
--- a/tb/frame_store_ref_pkg.sv
+++ b/tb/frame_store_ref_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] ADDR_SLOT_COUNT = 12'h030;
   localparam logic [11:0] ADDR_RING_LEVEL = 12'h034;
 
-  localparam logic [31:0] ID_UPPER = 32'h4653_0100;
+  localparam logic [31:0] ID_UPPER = 32'h4653_0200;
   localparam int AVG_SHIFT_RESET = 2;
   localparam int THRESH_RESET = 'h0400;
 
@@ -404,6 +404,7 @@
     int background[BLOCKS][4];
     bit seed_pending;
     bit background_valid;
+    bit overflow_seen;
     int unsigned frame_starts;
     frame_settings_t registers;
 
@@ -427,6 +428,7 @@
       end
       seed_pending = 1'b1;
       background_valid = 1'b0;
+      overflow_seen = 1'b0;
       frame_starts = 0;
       registers = default_settings();
       open = 1'b0;
@@ -444,6 +446,15 @@
       end
     endfunction
 
+    // STATUS.OVERFLOW_SEEN follows the drops counted in OVERFLOW_COUNT
+    function void frame_dropped();
+      overflow_seen = 1'b1;
+    endfunction
+
+    function void clear_counters();
+      overflow_seen = 1'b0;
+    endfunction
+
     function void start_frame(longint cycle);
       open = 1'b1;
       open_seeding = seed_pending;
diff -ruN a/tb/frame_store_tb.sv b/tb/frame_store_tb.sv
--- a/tb/frame_store_tb.sv
+++ b/tb/frame_store_tb.sv
@@ -388,6 +388,7 @@
       if (must_drop) begin
         record.outcome = OUTCOME_OVERFLOW;
         count_overflow++;
+        model.frame_dropped();
         count_slot_low += record.slots_fitting(RING_WORDS - occupancy_max);
         count_slot_high += record.slots_fitting(RING_WORDS - occupancy_min);
         match_frame++;
@@ -424,6 +425,7 @@
       if (!must_fit) begin
         record.outcome = OUTCOME_OVERFLOW;
         count_overflow++;
+        model.frame_dropped();
         count_slot_low += record.slots_fitting(RING_WORDS - occupancy_max);
         count_slot_high += record.slots_fitting(RING_WORDS - occupancy_min);
         match_frame++;
@@ -752,6 +754,7 @@
       if (data[1]) begin
         match_frames(1'b0);
         clear_counts();
+        model.clear_counters();
       end
     end
   endfunction
@@ -803,6 +806,7 @@
 
   task automatic do_check_counters(input string what);
     logic [31:0] value;
+    logic [31:0] status_mask;
     // an open frame may already have appended slots
     if (tracker_open) begin
       fail($sformatf("bench scenario: %s checks counters while a frame is open", what));
@@ -824,11 +828,14 @@
     end
     check_read(ADDR_RING_LEVEL, 32'h0, 32'hFFFF_FFFF, {what, ", RING_LEVEL"});
     check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ", CTRL"});
-    // BG_VALID may stay 1 while a relearn is pending
+    // OVERFLOW_SEEN is unknown after a mismatch, and BG_VALID may stay 1 while a relearn is pending
+    status_mask = match_broken ? 32'hFFFF_FFFB : 32'hFFFF_FFFF;
     if (!model.seed_pending || !model.background_valid) begin
-      check_read(ADDR_STATUS, {30'h0, tracker_open, model.background_valid}, 32'hFFFF_FFFF, {what, ", STATUS"});
+      check_read(ADDR_STATUS, {29'h0, model.overflow_seen, tracker_open, model.background_valid}, status_mask,
+                 {what, ", STATUS"});
     end else begin
-      check_read(ADDR_STATUS, {30'h0, tracker_open, 1'b0}, 32'hFFFF_FFFE, {what, ", STATUS"});
+      check_read(ADDR_STATUS, {29'h0, model.overflow_seen, tracker_open, 1'b0}, status_mask & 32'hFFFF_FFFE,
+                 {what, ", STATUS"});
     end
     note($sformatf("%s: %0d frame starts, %0d committed, %0d overflowed, %0d malformed, slots %0d",
                    what, model.frame_starts, count_commit, count_overflow, count_malformed, value));
@@ -931,7 +938,8 @@
     logic [31:0] id;
     apb_read(ADDR_ID, id);
     if (id !== (ID_UPPER | 32'(POINTS))) begin
-      fail($sformatf("ID reads 0x%08h, expected %0d background points", id, POINTS));
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h (%0d background points)", id, ID_UPPER | 32'(POINTS),
+                     POINTS));
     end
   endtask
 
@@ -1930,7 +1938,7 @@
     send_options_t options;
 
     // reset values
-    check_read(ADDR_ID, 32'h4653_0100 | 32'(model.points), 32'hFFFF_FFFF, "ID");
+    check_read(ADDR_ID, 32'h4653_0200 | 32'(model.points), 32'hFFFF_FFFF, "ID");
     check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
     check_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
     check_read(ADDR_AVG_SHIFT, 32'h2, 32'hFFFF_FFFF, "AVG_SHIFT reset");
@@ -2025,6 +2033,233 @@
     end
   endtask
 
+  // Overflow flag
+
+  // Seeding frame, then a frame of 210 width-9 blocks, whose 2,116 words can never fit the ring
+  task automatic drop_large_frame(input string what);
+    int base;
+    apb_write(ADDR_AVG_SHIFT, 0);
+    scene.paint_scene(0);
+    send_whole(scene);
+    checkpoint({what, ", seeding frame"});
+    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ", STATUS before any drop"});
+    base = model.frame_starts;
+    paint_width_range(scene, 0, 210, 9, 96);
+    send_whole(scene);
+    idle_pixels(1);
+    checkpoint({what, ", frame larger than the ring"});
+    expect_outcome(base, OUTCOME_OVERFLOW, {what, ", frame larger than the ring"});
+    check_read(ADDR_OVERFLOW_COUNT, 32'h1, 32'hFFFF_FFFF, {what, ", OVERFLOW_COUNT after the drop"});
+  endtask
+
+  task automatic test_flag_drop();
+    drop_large_frame("flag_drop");
+    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_drop, STATUS after the drop");
+
+    // committed frames leave it set
+    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
+    send_whole(scene);
+    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
+    send_whole(scene);
+    idle_pixels(1);
+    checkpoint("flag_drop, two frames after the drop");
+    expect_outcome(model.frame_starts - 1, OUTCOME_COMMITTED, "flag_drop, frame after the drop");
+    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_drop, STATUS two frames after the drop");
+  endtask
+
+  task automatic test_flag_clear();
+    drop_large_frame("flag_clear");
+    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_clear, STATUS before CLEAR_COUNTERS");
+
+    // every other CTRL bit, RELEARN included, leaves it set
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFD);
+    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_clear, STATUS after a CTRL write without CLEAR_COUNTERS");
+    apb_write(ADDR_CTRL, 32'h2);
+    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "flag_clear, STATUS after CLEAR_COUNTERS");
+    check_read(ADDR_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "flag_clear, OVERFLOW_COUNT after CLEAR_COUNTERS");
+
+    // a committed frame leaves it clear
+    send_whole(scene);
+    idle_pixels(1);
+    checkpoint("flag_clear, frame after CLEAR_COUNTERS");
+    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "flag_clear, STATUS a frame after CLEAR_COUNTERS");
+  endtask
+
+  // The flag is read in the first access that the core completes after the
+  // release. The reads start in the first pclk cycle after rst_n rises and
+  // fail until the bridge has seen the reset end.
+  task automatic test_flag_core_reset();
+    logic [31:0] read_data;
+    bit error;
+    bit completed;
+    int tries;
+
+    drop_large_frame("flag_core_reset");
+    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_core_reset, STATUS before the core reset");
+
+    // reset while a large record drains and the next frame is halfway in
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    for (int b = 0; b < 150; b++) begin
+      scene.paint_noise_block(5 * b + 2, stimulus, 0, 255);
+    end
+    send_whole(scene);
+    paint_random_blocks(scene, 20, 0, BLOCKS - 1);
+    fork
+      send_whole(scene);
+      begin
+        wait_beat(1500);
+        if (drn_valid !== 1'b1) begin
+          fail("bench scenario: flag_core_reset, the drain is idle when the core reset comes");
+        end
+        rst_n = 1'b0;
+        repeat (3) @(posedge clk);
+        #1;
+        rst_n = 1'b1;
+        tries = 0;
+        do begin
+          apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error, completed);
+          tries++;
+        end while ((!completed || error) && tries < 16);
+        if (!completed || error) begin
+          fail("flag_core_reset: no STATUS read completed after the core reset");
+        end else if (read_data !== 32'h0) begin
+          fail($sformatf("flag_core_reset: the first STATUS read after the core reset reads 0x%08h, expected 0",
+                         read_data));
+        end
+        if (tries < 2) begin
+          fail("bench scenario: flag_core_reset, the first STATUS read was not inside the reset window");
+        end
+      end
+    join
+    idle_pixels(1);
+
+    // a seeding and a normal frame keep it clear
+    scene.paint_scene(4);
+    send_whole(scene);
+    paint_random_blocks(scene, 20, 0, BLOCKS - 1);
+    send_whole(scene);
+    idle_pixels(1);
+    checkpoint("flag_core_reset, after the core reset");
+    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "flag_core_reset, STATUS two frames after the core reset");
+  endtask
+
+  task automatic test_flag_apb_reset();
+    drop_large_frame("flag_apb_reset");
+    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_apb_reset, STATUS before presetn");
+
+    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
+    fork
+      send_whole(scene);
+      begin
+        wait_beat(2000);
+        apb_reset_pulse(3);
+        check_read(ADDR_STATUS, 32'h7, 32'hFFFF_FFFF, "flag_apb_reset, first access after presetn");
+        check_read(ADDR_OVERFLOW_COUNT, 32'h1, 32'hFFFF_FFFF, "flag_apb_reset, OVERFLOW_COUNT after presetn");
+      end
+    join
+    idle_pixels(1);
+    checkpoint("flag_apb_reset, frame during presetn");
+    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_apb_reset, STATUS a frame after presetn");
+  endtask
+
+  // A drop at the same clk edge as a CLEAR_COUNTERS pulse. Each attempt sends
+  // a frame larger than the ring and writes CTRL at fixed times from a start on
+  // the 2,000-cycle common period of clk and pclk, so the clear always lands in
+  // the same cycle. The frame, and with it the drop, is delayed by a shift of
+  // whole cycles. OVERFLOW_COUNT reads 0 when the drop comes at or before the
+  // clear and 1 after it, so the shift that reads 0 next to one that reads 1 is
+  // where both meet, and the flag must read 1 there. The first shift is one
+  // cycle early, which also shows a clear in the cycle after a drop.
+  localparam int PHASE_PERIOD = 2000;
+  localparam int CLEAR_DELAY = 8209;
+  localparam int FIRST_SHIFT = 8;
+  localparam int ATTEMPT_LIMIT = 8;
+
+  task automatic drop_with_clear(input int shift, output logic [31:0] count_value, output logic [31:0] status_value);
+    while (cycle % PHASE_PERIOD != 0) begin
+      @(negedge clk);
+    end
+    fork
+      begin
+        idle_pixels(shift);
+        send_whole(scene);
+      end
+      begin
+        wait_cycles(CLEAR_DELAY);
+        apb_write(ADDR_CTRL, 32'h2);
+      end
+    join
+    wait_cycles(COMMIT_LATENCY);
+    apb_read(ADDR_OVERFLOW_COUNT, count_value);
+    apb_read(ADDR_STATUS, status_value);
+    note($sformatf("flag_drop_with_clear: shift %0d, OVERFLOW_COUNT %0d, STATUS 0x%08h", shift, count_value,
+                   status_value));
+  endtask
+
+  task automatic test_flag_drop_with_clear();
+    logic [31:0] count_at[int];
+    logic [31:0] status_at[int];
+    logic [31:0] count_value;
+    logic [31:0] status_value;
+    int shift;
+    int meet;
+    int base;
+
+    apb_write(ADDR_AVG_SHIFT, 0);
+    scene.paint_scene(0);
+    send_whole(scene);
+    idle_pixels(1);
+    checkpoint("flag_drop_with_clear, seeding frame");
+
+    base = model.frame_starts;
+    shift = FIRST_SHIFT;
+    meet = -1;
+    for (int attempt = 0; attempt < ATTEMPT_LIMIT && meet < 0 && shift >= 0; attempt++) begin
+      // a new level each time, so that every block differs from the background
+      paint_width_range(scene, 0, 210, 9, 40 + 50 * (attempt % 2));
+      drop_with_clear(shift, count_value, status_value);
+      count_at[shift] = count_value;
+      status_at[shift] = status_value;
+      if (count_value == 0 && count_at.exists(shift + 1) && count_at[shift + 1] == 1) begin
+        meet = shift;
+      end else if (count_value == 1 && count_at.exists(shift - 1) && count_at[shift - 1] == 0) begin
+        meet = shift - 1;
+      end else begin
+        shift = (count_value == 0) ? shift + 1 : shift - 1;
+      end
+    end
+    if (meet < 0) begin
+      fail($sformatf("flag_drop_with_clear: no shift near %0d in %0d attempts put the drop at the clear", FIRST_SHIFT,
+                     ATTEMPT_LIMIT));
+    end else begin
+      foreach (count_at[s]) begin
+        check_attempt(s, count_at[s], status_at[s], s > meet, s >= meet);
+      end
+    end
+
+    // back to a known state for the last checks
+    apb_write(ADDR_CTRL, 32'h2);
+    idle_pixels(1);
+    checkpoint("flag_drop_with_clear, after the attempts");
+    for (int i = base; i < model.frame_starts; i++) begin
+      expect_outcome(i, OUTCOME_OVERFLOW, "flag_drop_with_clear, frame larger than the ring");
+    end
+  endtask
+
+  function automatic void check_attempt(input int shift, input logic [31:0] count_value,
+                                        input logic [31:0] status_value, input bit count_expected,
+                                        input bit flag_expected);
+    if (count_value !== 32'(count_expected)) begin
+      fail($sformatf("flag_drop_with_clear: shift %0d, OVERFLOW_COUNT reads %0d, expected %0d", shift, count_value,
+                     count_expected));
+    end
+    if (status_value !== {29'h0, flag_expected, 2'b01}) begin
+      fail($sformatf("flag_drop_with_clear: shift %0d, STATUS reads 0x%08h, expected 0x%08h", shift, status_value,
+                     {29'h0, flag_expected, 2'b01}));
+    end
+  endfunction
+
   // Drained words against the Python model's files
   logic [63:0] pixels_a[65536];
   logic [63:0] pixels_b[65536];
@@ -2219,6 +2454,11 @@
       "random": test_random();
       "abort_coding": test_abort_coding();
       "reset_coding": test_reset_coding();
+      "flag_drop": test_flag_drop();
+      "flag_clear": test_flag_clear();
+      "flag_drop_with_clear": test_flag_drop_with_clear();
+      "flag_core_reset": test_flag_core_reset();
+      "flag_apb_reset": test_flag_apb_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff -ruN a/tb/reset_xcheck_tb.sv b/tb/reset_xcheck_tb.sv
--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -132,6 +132,8 @@
     int bg_points;
     logic [31:0] id;
     logic id_error;
+    logic [31:0] status;
+    logic status_error;
 
     $timeformat(-9, 2, " ns", 12);
     if (!$value$plusargs("bg_points=%d", bg_points)) bg_points = 4;
@@ -159,9 +161,15 @@
 
     repeat (IDLE_CLK_CYCLES) @(posedge clk);
     apb_read(12'h000, id, id_error);
-    if (id !== (32'h4653_0100 | 32'(bg_points)) || id_error !== 1'b0) begin
+    if (id !== (32'h4653_0200 | 32'(bg_points)) || id_error !== 1'b0) begin
       fail($sformatf("ID reads 0x%h with pslverr %b", id, id_error));
     end
+
+    // OVERFLOW_SEEN is a control output too: known and clear after the core reset
+    apb_read(12'h008, status, status_error);
+    if ($isunknown(status) || status[2] !== 1'b0 || status_error !== 1'b0) begin
+      fail($sformatf("STATUS reads 0x%h with pslverr %b, OVERFLOW_SEEN not a known 0", status, status_error));
+    end
     repeat (100) @(posedge clk);
     #1.0;
 
