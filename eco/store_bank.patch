diff -ruN a/rtl/camera_lane.sv b/rtl/camera_lane.sv
--- a/rtl/camera_lane.sv
+++ b/rtl/camera_lane.sv
@@ -38,7 +38,6 @@
   output logic        st_valid,
   output logic [63:0] st_word,
   output logic [4:0]  st_index,
-  output logic        st_bank,
   output logic        st_last,
   input  logic        st_ready
 );
@@ -151,7 +150,6 @@
     .st_valid         (parser_st_valid),
     .st_word          (st_word),
     .st_index         (st_index),
-    .st_bank          (st_bank),
     .st_last          (st_last),
     .st_ready         (st_ready & run),
     .ts_valid         (parser_ts_valid),
diff -ruN a/rtl/capture_aligner.sv b/rtl/capture_aligner.sv
--- a/rtl/capture_aligner.sv
+++ b/rtl/capture_aligner.sv
@@ -96,7 +96,6 @@
   logic [7:0]       st_valid;
   logic [7:0][63:0] st_word;
   logic [7:0][4:0]  st_index;
-  logic [7:0]       st_bank;
   logic [7:0]       st_last;
   logic [7:0]       st_ready;
   logic             store_rd_req;
@@ -213,7 +212,6 @@
       .st_valid         (st_valid[c]),
       .st_word          (st_word[c]),
       .st_index         (st_index[c]),
-      .st_bank          (st_bank[c]),
       .st_last          (st_last[c]),
       .st_ready         (st_ready[c])
     );
@@ -255,7 +253,6 @@
     .st_valid      (st_valid),
     .st_word       (st_word),
     .st_index      (st_index),
-    .st_bank       (st_bank),
     .st_last       (st_last),
     .st_ready      (st_ready),
     .store_rd_req  (store_rd_req),
diff -ruN a/rtl/embedded_store.sv b/rtl/embedded_store.sv
--- a/rtl/embedded_store.sv
+++ b/rtl/embedded_store.sv
@@ -8,7 +8,6 @@
   input  logic [7:0]       st_valid,
   input  logic [7:0][63:0] st_word,
   input  logic [7:0][4:0]  st_index,
-  input  logic [7:0]       st_bank,
   input  logic [7:0]       st_last,
   output logic [7:0]       st_ready,
 
@@ -25,7 +24,6 @@
   logic [7:0]       held_valid;
   logic [7:0][63:0] held_word;
   logic [7:0][4:0]  held_index;
-  logic [7:0]       held_bank;
   logic [7:0]       held_last;
 
   // round robin over the eight cameras and the register read, slot 8
@@ -68,7 +66,6 @@
       if (st_valid[c] && !held_valid[c]) begin
         held_word[c]  <= st_word[c];
         held_index[c] <= st_index[c];
-        held_bank[c]  <= st_bank[c];
         held_last[c]  <= st_last[c];
       end
     end
@@ -119,7 +116,9 @@
       port_bank <= store_rd_addr[8];
       port_addr <= store_rd_addr[7:0];
     end else begin
-      port_bank   <= held_bank[grant_index[2:0]];
+      // a camera's words go to the bank that STORE_STATUS does not name, so that a line
+      // cut short by an rx reset or a disable leaves the named bank as it is
+      port_bank   <= !store_bank[grant_index[2:0]];
       port_addr   <= {grant_index[2:0], held_index[grant_index[2:0]]};
       port_data   <= held_word[grant_index[2:0]];
       port_camera <= grant_index[2:0];
diff -ruN a/rtl/frame_parser.sv b/rtl/frame_parser.sv
--- a/rtl/frame_parser.sv
+++ b/rtl/frame_parser.sv
@@ -21,7 +21,6 @@
   output logic        st_valid,
   output logic [63:0] st_word,
   output logic [4:0]  st_index,
-  output logic        st_bank,
   output logic        st_last,
   input  logic        st_ready,
 
@@ -50,7 +49,6 @@
   logic        pad_sof;
   logic        cut_drop;
   logic        has_lines;
-  logic        parity;
   logic [9:0]  beat;
   logic [10:0] line;
   logic [10:0] height_last;
@@ -102,15 +100,11 @@
   assign line_cut      = state == ACTIVE & !in_last;
   assign line_sof      = state == PAD & pad_sof;
 
-  // frame parity and timestamp are kept across a flush, as the frame count is
+  // the timestamp is kept across a flush, as the frame count is
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      parity   <= 1'b0;
       ts_value <= '0;
     end else begin
-      if (take && in_user && (state == WAIT_SOF || state == DROP)) begin
-        parity <= !parity;
-      end
       if (timestamp_word) begin
         ts_value <= merged[63:0];
       end
@@ -220,7 +214,6 @@
                   st_valid   <= 1'b1;
                   st_word    <= merged[63:0];
                   st_index   <= word_index;
-                  st_bank    <= parity;
                   st_last    <= word_index == 5'd31;
                   acc        <= {40'd0, merged[87:64]};
                   acc_bytes  <= acc_bytes - 3'd5;
@@ -254,7 +247,6 @@
               st_valid   <= 1'b1;
               st_word    <= acc;
               st_index   <= word_index;
-              st_bank    <= parity;
               st_last    <= word_index == 5'd31;
               acc        <= '0;
               acc_bytes  <= '0;
diff -ruN a/model/ca_model_pkg.sv b/model/ca_model_pkg.sv
--- a/model/ca_model_pkg.sv
+++ b/model/ca_model_pkg.sv
@@ -74,8 +74,10 @@
     bit [15:0] frame_count;
     bit [63:0] last_timestamp;
     bit [63:0] store [2][EMBEDDED_WORDS];
-    bit frame_parity;
+    bit [EMBEDDED_WORDS-1:0] store_known [2];
     bit store_bank;
+    bit line_bank;
+    realtime stored_at;
     bit [6:0] irq_events;
     timestamp_event_t timestamp_events [$];
 
@@ -83,10 +85,14 @@
       this.camera = camera;
       serial = 0;
       foreach (store[bank, k]) store[bank][k] = '0;
+      foreach (store_known[bank]) store_known[bank] = '0;
+      stored_at = 0;
       core_reset();
     endfunction
 
+    // the store keeps its contents through a core reset, but a line it stops leaves its bank unknown
     function void core_reset();
+      if (state == EMBEDDED && beat_count < EMBEDDED_BEATS) store_known[line_bank] = '0;
       enabled = 0;
       state = WAIT_SOF;
       frame_height = 1536;
@@ -100,8 +106,8 @@
       height_errors = '0;
       frame_count = '0;
       last_timestamp = '0;
-      frame_parity = 0;
       store_bank = 0;
+      line_bank = 1;
       irq_events = '0;
       timestamp_events.delete();
     endfunction
@@ -119,7 +125,8 @@
     // a re-enable ends the open frame short, as an rx reset does, so its stored lines are still sent
     function void set_enable(bit enable);
       if (enable != enabled) begin
-        if (current != null && !current.ended) current.ended = 1;
+        if (state == EMBEDDED) cut_embedded();
+        if (current != null) current.ended = 1;
         state = WAIT_SOF;
         beat_count = 0;
         cutting = 0;
@@ -130,6 +137,7 @@
 
     // the rx reset drops the line in progress and ends the frame short
     function void rx_reset();
+      if (state == EMBEDDED) cut_embedded();
       if (state == EMBEDDED || state == ACTIVE) current.ended = 1;
       state = WAIT_SOF;
       beat_count = 0;
@@ -137,10 +145,10 @@
       pending_count = 0;
     endfunction
 
-    // the store bank follows the parser's own parity, which a FRAME_CNT write leaves as it is
+    // the embedded line goes to the bank that STORE_STATUS does not name, whatever FRAME_CNT holds
     function void start_frame();
       frame_count = frame_count + 16'd1;
-      frame_parity = !frame_parity;
+      line_bank = !store_bank;
       serial++;
       current = new(serial);
       frames.push_back(current);
@@ -152,15 +160,32 @@
       embedded_bits = '0;
     endfunction
 
-    function void finish_embedded();
-      if (beat_count < EMBEDDED_BEATS) count_len_error();
+    // complete line: word 31 ends in beat 86, or a short line is filled with zeros
+    function void store_line();
       for (int k = 0; k < EMBEDDED_WORDS; k++) begin
-        store[frame_parity][k] = embedded_bits[64*k +: 64];
+        store[line_bank][k] = embedded_bits[64*k +: 64];
       end
-      store_bank = frame_parity;
+      store_known[line_bank] = '1;
+      store_bank = line_bank;
+      stored_at = $realtime;
       irq_events[IRQ_STORE_DONE] = 1;
     endfunction
 
+    function void finish_embedded();
+      if (beat_count < EMBEDDED_BEATS) begin
+        count_len_error();
+        store_line();
+      end
+    endfunction
+
+    // A line cut short keeps STORE_STATUS and leaves the words it formed in the unnamed bank. The
+    // block lags the beats taken here, so each of those words holds the old or the new value.
+    function void cut_embedded();
+      int formed = 3 * beat_count / 8;
+      if (beat_count >= EMBEDDED_BEATS) return;
+      for (int k = 0; k < formed; k++) store_known[line_bank][k] = 0;
+    endfunction
+
     function void push_pixels(bit [23:0] data);
       if (pending_count < 2) begin
         pending[pending_count] = data;
@@ -219,6 +244,7 @@
             last_timestamp = embedded_bits[63:0];
             timestamp_events.push_back('{camera, embedded_bits[63:0]});
           end
+          if (beat_count == EMBEDDED_BEATS) store_line();
           if (tlast) begin
             finish_embedded();
             state = ACTIVE;
diff -ruN a/tb/capture_aligner_mutant_tests.svh b/tb/capture_aligner_mutant_tests.svh
--- a/tb/capture_aligner_mutant_tests.svh
+++ b/tb/capture_aligner_mutant_tests.svh
@@ -248,9 +248,9 @@
   endtask
 
   //--------------------------------------------------------------------------------------------
-  // FRAME_CNT[3] is cleared while camera 3's frame parity is odd, so the counter's parity and the
-  // parity differ for the next frame. Its embedded line must go to the bank of the parity, and the
-  // line before it must stay whole in the other bank. An rx reset at an odd parity follows.
+  // FRAME_CNT[3] is cleared while STORE_STATUS bit 3 names bank 1, so the counter's low bit and the
+  // bank of the next embedded line differ. That line must go to bank 0, the bank not named, and the
+  // line before it must stay whole in bank 1. An rx reset between two frames follows.
   task automatic store_one_frame(input int c, input string what);
     int frames_before = frames_out();
     frame_spec spec = queue_frame(c, $realtime + 300, 0, 1, ts_now + 64'(c));
@@ -273,8 +273,8 @@
     set_ctrl(1, 0, 8'(1 << CAMERA));
     bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
 
-    // one or two frames, to leave the parity odd
-    repeat (parser.frame_parity ? 2 : 1) store_one_frame(CAMERA, what);
+    // one or two frames, to leave bank 1 named
+    repeat (parser.store_bank ? 2 : 1) store_one_frame(CAMERA, what);
     bench_call(CMD_STORE, {what, " before the clear"}, CAMERA);
 
     write_reg(frame_cnt_reg(CAMERA), 32'h0);
@@ -285,8 +285,8 @@
     // next frame with its embedded line
     store_one_frame(CAMERA, what);
     check_drained(what);
-    if (parser.frame_count[0] == parser.frame_parity)
-      fail($sformatf("%s: FRAME_CNT[%0d] and the frame parity agree, so the case is not reached", what, CAMERA));
+    if (parser.frame_count[0] == parser.store_bank)
+      fail($sformatf("%s: FRAME_CNT[%0d] bit 0 and the bank of the line agree, so the case is not reached", what, CAMERA));
     bench_call(CMD_STORE_BANKS, what);
     bench_call(CMD_STORE, what, CAMERA);
     bench_call(CMD_IRQ, what);
diff -ruN a/tb/capture_aligner_tb.sv b/tb/capture_aligner_tb.sv
--- a/tb/capture_aligner_tb.sv
+++ b/tb/capture_aligner_tb.sv
@@ -804,7 +804,7 @@
       if (read_cycles > slowest) slowest = read_cycles;
       read_reg(address | 13'h4, high);
       if (read_cycles > slowest) slowest = read_cycles;
-      if ({high, low} != parser.store[bank][k])
+      if (parser.store_known[bank][k] && {high, low} != parser.store[bank][k])
         fail($sformatf("%s: store bank %0d camera %0d word %0d reads %016h, expected %016h", what, bank, c, k, {high, low}, parser.store[bank][k]));
     end
     // 9 core_clk cycles of wait are at most 5 axi_clk cycles
@@ -822,8 +822,8 @@
       fail($sformatf("%s: STORE_STATUS %08h, expected %02h", what, status, expected));
   endtask
 
-  // reads of the bank that no camera writes in this frame, for as long as the argument says, against the
-  // embedded lines of the frames before
+  // reads of the bank that no camera writes in this frame, the one STORE_STATUS named at its start, for as
+  // long as the argument says, against the embedded lines of the frames before
   task automatic check_store_under_load(input string what, input realtime length);
     realtime stop_at = $realtime + length;
     bit [31:0] status;
@@ -835,11 +835,11 @@
     while ($realtime < stop_at) begin
       int c = reads % NUM_CAMERAS;
       int k = (reads / NUM_CAMERAS) % EMBEDDED_WORDS;
-      bit bank = !egress.parsers[c].frame_parity;
+      bit bank = !egress.parsers[c].line_bank;
       bit [63:0] expected = egress.parsers[c].store[bank][k];
       bit high = reads[8];
       read_reg(REG_STORE | {1'b0, bank, 8'(32 * c + k), high, 2'b00}, data);
-      if (data != (high ? expected[63:32] : expected[31:0]))
+      if (egress.parsers[c].store_known[bank][k] && data != (high ? expected[63:32] : expected[31:0]))
         fail($sformatf("%s: store bank %0d camera %0d word %0d half %0d reads %08h, expected %08h", what, bank, c, k, high, data,
                        high ? expected[63:32] : expected[31:0]));
       if (read_cycles > register_cycles + 5 && !axi_random)
diff -ruN a/tb/capture_aligner_tests.svh b/tb/capture_aligner_tests.svh
--- a/tb/capture_aligner_tests.svh
+++ b/tb/capture_aligner_tests.svh
@@ -1226,6 +1226,132 @@
     bench_call(CMD_COUNTERS, what);
   endtask
 
+  task automatic expect_store_state(input int c, input bit bank, input bit done, input string what);
+    bit [31:0] status;
+    bit [31:0] irq;
+    read_reg(REG_STORE_STATUS, status);
+    read_reg(REG_IRQ_STATUS, irq);
+    if (status[c] != bank) fail($sformatf("%s: STORE_STATUS bit %0d is %0d, expected %0d", what, c, status[c], bank));
+    if (irq[IRQ_STORE_DONE] != done) fail($sformatf("%s: store_done is %0d, expected %0d", what, irq[IRQ_STORE_DONE], done));
+  endtask
+
+  // Software reads the bank that STORE_STATUS names, word 31 down to word 0 so that the reads cross the
+  // ascending writes of a line, until a whole pass starts after the frame and after the line completed.
+  // The block completes a line up to 150 ns after the model, and either bank is right in between.
+  task automatic read_named_bank(input int c, input bit old_bank, input realtime frame_end, input string what, output bit failed);
+    parser_model parser = egress.parsers[c];
+    realtime give_up = frame_end + 20000;
+    int passes = 0;
+    failed = 0;
+    forever begin
+      realtime started;
+      bit [31:0] irq;
+      bit [31:0] status;
+      bit [31:0] low;
+      bit [31:0] high;
+      bit bank;
+      started = $realtime;
+      read_reg(REG_IRQ_STATUS, irq);
+      read_reg(REG_STORE_STATUS, status);
+      bank = status[c];
+      if (parser.store_bank == old_bank && (bank != old_bank || irq[IRQ_STORE_DONE])) begin
+        fail($sformatf("%s: STORE_STATUS bit %0d is %0d and store_done %0d before the next line was complete", what, c, bank, irq[IRQ_STORE_DONE]));
+        failed = 1;
+      end else if (parser.store_bank != old_bank && started > parser.stored_at + 150 && (bank == old_bank || !irq[IRQ_STORE_DONE])) begin
+        fail($sformatf("%s: STORE_STATUS bit %0d is %0d and store_done %0d %0.0f ns after the next line was complete",
+                       what, c, bank, irq[IRQ_STORE_DONE], started - parser.stored_at));
+        failed = 1;
+      end
+      for (int k = EMBEDDED_WORDS - 1; k >= 0 && !failed; k--) begin
+        bit [12:0] address = REG_STORE | {1'b0, bank, 8'(32 * c + k), 3'b000};
+        read_reg(address, low);
+        read_reg(address | 13'h4, high);
+        if (parser.store_known[bank][k] && {high, low} != parser.store[bank][k]) begin
+          fail($sformatf("%s: named bank %0d camera %0d word %0d reads %016h, expected %016h", what, bank, c, k, {high, low}, parser.store[bank][k]));
+          failed = 1;
+        end
+      end
+      passes++;
+      if (failed) break;
+      if (started > frame_end && parser.store_bank != old_bank && started > parser.stored_at + 150) break;
+      if ($realtime > give_up) begin
+        fail($sformatf("%s: the line after the cut never completed", what));
+        failed = 1;
+        break;
+      end
+    end
+    note($sformatf("%s: %0d passes over the named bank", what, passes));
+  endtask
+
+  // Camera c's embedded line stops after the given beats, which fixes the last word written, and is cut
+  // by a disable of the camera or an rx reset. A complete frame follows on the same camera.
+  task automatic store_cut(input int c, input bit by_disable, input int beats);
+    parser_model parser = egress.parsers[c];
+    int written = 3 * beats / 8;
+    string what = $sformatf("store_parity camera %0d line cut by an rx reset after word %0d", c, written - 1);
+    int frames_before = frames_out();
+    bit named;
+    bit failed;
+    frame_spec spec;
+    bit [31:0] low;
+    bit [31:0] high;
+    if (by_disable) what = $sformatf("store_parity camera %0d line cut by a disable after word %0d", c, written - 1);
+    set_ctrl(1, 0, 8'(1 << c));
+    bench_call(CMD_CLEAR_IRQ, "", 7'h10);
+    named = parser.store_bank;
+    if (parser.store_known[0] != '1 || parser.store_known[1] != '1)
+      fail($sformatf("bench: %s: no complete line in both banks", what));
+
+    // the cut line, different from both stored lines in every word it writes
+    spec = queue_frame(c, $realtime + 100, 0, 1, ts_now + 64'(c));
+    spec.embedded_beats = EMBEDDED_BEATS;
+    spec.stop_line = -1;
+    spec.stop_beat = beats;
+    for (int k = 0; k < written; k++)
+      if (spec.embedded[k] == parser.store[0][k] || spec.embedded[k] == parser.store[1][k])
+        fail($sformatf("bench: %s: word %0d of the cut line equals a stored one", what, k));
+    wait_sources_idle(5000, what);
+    #200;
+    expect_store_state(c, named, 0, {what, ", before the cut"});
+    if (by_disable) begin
+      set_ctrl(1, 0, 8'h00);
+      #50;
+      set_ctrl(1, 0, 8'(1 << c));
+    end else begin
+      bench_call(CMD_RX_RESET, what);
+    end
+
+    // a frame cut in its embedded line never opens in the line bank
+    if (parser.frames.size() == 0 || parser.frames[$].lines != 0) fail($sformatf("bench: %s: no cut frame in the model", what));
+    else void'(parser.frames.pop_back());
+
+    // the words written before the cut are in the unnamed bank, over the older line
+    expect_store_state(c, named, 0, {what, ", after the cut"});
+    for (int k = 0; k < EMBEDDED_WORDS; k++) begin
+      bit [12:0] address = REG_STORE | {1'b0, !named, 8'(32 * c + k), 3'b000};
+      bit [63:0] expected = (k < written) ? spec.embedded[k] : parser.store[!named][k];
+      read_reg(address, low);
+      read_reg(address | 13'h4, high);
+      if ({high, low} != expected)
+        fail($sformatf("%s: unnamed bank %0d camera %0d word %0d reads %016h, expected %016h", what, !named, c, k, {high, low}, expected));
+    end
+
+    // the next frame, read in the named bank all through it
+    spec = queue_frame(c, $realtime + 300, 0, 1, ts_now + 64'(c));
+    spec.embedded_beats = EMBEDDED_BEATS;
+    for (int k = 0; k < EMBEDDED_WORDS; k++)
+      if (spec.embedded[k] == parser.store[named][k]) fail($sformatf("bench: %s: word %0d of the next line equals the named one", what, k));
+    read_named_bank(c, named, spec.start + (EMBEDDED_BEATS + LINE_BEATS) * 4.0, what, failed);
+    wait_sources_idle(5000, what);
+    if (parser.store_bank == named) fail($sformatf("bench: %s: the model's next line did not complete", what));
+    wait_frames_out(frames_before + 1, 20000, what);
+
+    // one failure a case is enough to name it, so the banks of all cameras are checked only after clean reads
+    if (!failed) bench_call(CMD_STORE_BANKS, what);
+    bench_call(CMD_IRQ, what);
+    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
+  endtask
+
   task automatic test_store_parity();
     realtime skew [NUM_CAMERAS];
     realtime first;
@@ -1279,6 +1405,14 @@
     wait_sources_idle(20000, "store_parity cameras 1 and 4");
     wait_frames_out(frames_before + 1, 20000, "store_parity cameras 1 and 4");
     bench_call(CMD_STORE_BANKS, "store_parity cameras 1 and 4");
+
+    // embedded lines cut after word 0, word 15 and word 30, one word short of complete
+    store_cut(0, 0, 3);
+    store_cut(3, 0, 43);
+    store_cut(6, 0, 85);
+    store_cut(1, 1, 3);
+    store_cut(4, 1, 43);
+    store_cut(7, 1, 85);
     check_drained("store_parity");
     bench_call(CMD_COUNTERS, "store_parity");
     bench_call(CMD_CLEAR_COUNTERS, "");
