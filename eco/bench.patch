diff -ruN a/tb/ric_bench_pkg.sv b/tb/ric_bench_pkg.sv
--- a/tb/ric_bench_pkg.sv
+++ b/tb/ric_bench_pkg.sv
@@ -31,6 +31,15 @@
   localparam logic [31:0] CTRL_BYPASS = 32'h0000_0001;
   localparam logic [31:0] CTRL_COMMIT = 32'h0000_0002;
 
+  localparam logic [31:0] STATUS_SATURATED = 32'h0000_0004;
+
+  // OUTPUT SATURATION FLAG
+  // Longest time from the edge that loads a clipped beat into the output register to the pclk edge that sets
+  // STATUS.out_saturated, behind a running handshake
+  localparam int SATURATION_CORE_PERIODS = 9;
+  localparam int SATURATION_PCLK_PERIODS = 13;
+  localparam real PCLK_PERIOD_NS = 20.0;
+
   localparam logic [31:0] MTEST_START = 32'h0000_0001;
   localparam logic [31:0] MTEST_BUSY  = 32'h0000_0001;
 
diff -ruN a/tb/ric_stream_agent.sv b/tb/ric_stream_agent.sv
--- a/tb/ric_stream_agent.sv
+++ b/tb/ric_stream_agent.sv
@@ -15,8 +15,10 @@
   // Words as in the case files ([63:36] cycle, [32] tlast, [31:0] tdata)
   logic [63:0] beat_word [MAX_BEATS];
   logic [63:0] expect_word [MAX_BEATS];
+  logic [63:0] saturated_word [MAX_BEATS];   // expected beats whose subtraction clipped
   int beat_count = 0;
   int expect_count = 0;
+  int saturated_count = 0;
 
   // SETTINGS
   bit junk_in_reset = 1'b0;  // drive beats while the core is in reset or held, until cycle 0
@@ -34,6 +36,7 @@
   int edges_in_reset = 0;
   int beat_index = 0;
   int expect_index = 0;
+  int saturated_index = 0;
 
   // ACCEPTED BEATS
   int accepted_cycle [MAX_BEATS];
@@ -53,6 +56,16 @@
   int chirp_cycles = 0;      // output spacing summed over beats that follow a beat of their own chirp
   int chirp_beats = 0;
 
+  // CLIPPED BEATS
+  // Times of the edges that load the clipped beats into the output register, over the whole run
+  realtime clip_time [MAX_BEATS];
+  int clip_count = 0;
+
+  // PROBE BEAT
+  // One beat driven outside the epoch, in the cycle that begins at probe_edge
+  int probe_edge = -1;
+  logic [31:0] probe_data = 32'h0;
+
   // MEMORY TEST HOLD
   // Edges are counted from time 0. While held, the pipeline is in reset by a memory test, and every output
   // must be 0. The epoch ends after hold_edge and a new one begins at restart_edge, with no port reset.
@@ -161,6 +174,7 @@
     epochs++;
     beat_index = 0;
     expect_index = 0;
+    saturated_index = 0;
     accepted_count = 0;
     output_count = 0;
     last_accepted_slot = -1;
@@ -174,7 +188,11 @@
     logic [31:0] junk;
 
     if (!in_epoch) begin
-      if (junk_in_reset) begin
+      if (free_edges == probe_edge) begin
+        s_axis_tvalid <= 1'b1;
+        s_axis_tdata <= probe_data;
+        s_axis_tlast <= 1'b0;
+      end else if (junk_in_reset) begin
         junk = next_random(junk_state);
         s_axis_tvalid <= 1'b1;
         s_axis_tdata <= junk;
@@ -266,6 +284,15 @@
       end
     end
 
+    // Clipped beat loaded at this edge
+    if (in_epoch && saturated_index < saturated_count && word_cycle(saturated_word[saturated_index]) == cycle) begin
+      if (clip_count == MAX_BEATS)
+        fail("stream agent: more clipped beats than it can keep");
+      else
+        clip_time[clip_count++] = $realtime;
+      saturated_index++;
+    end
+
     drive_beat();
   end
 
diff -ruN a/tb/sunbird_ric_tb.sv b/tb/sunbird_ric_tb.sv
--- a/tb/sunbird_ric_tb.sv
+++ b/tb/sunbird_ric_tb.sv
@@ -98,7 +98,7 @@
   bit run_over = 1'b0;
 
   // CASE VECTORS
-  logic [63:0] count_word [5];
+  logic [63:0] count_word [6];
   logic [63:0] apb_word [MAX_WRITES];
   logic [63:0] status_word [MAX_STATUS];   // [63:48] count, [47:46] valid, [45] overflow, [44:32] frame
   logic [63:0] status1_word [MAX_STATUS];
@@ -128,6 +128,27 @@
   localparam int POLL_GUARD_CYCLES = 48;  // no status poll starts this close to a due write or reset
   localparam int POLL_GAP_PCLK = 8;
 
+  // OUTPUT SATURATION FLAG
+  // Every read of STATUS.out_saturated is judged against the clipped beats of the expectation and the bound.
+  real saturation_bound_ns = 0.0;
+  realtime saturation_set_from = 0.0;     // a 1 needs a clipped beat loaded at or after this time
+  realtime saturation_zero_from = 0.0;    // a clipped beat after this time must show once the bound has passed
+  realtime lost_from [MAX_STATUS];        // clipped beats in these spans may be lost to a reset of the core
+  realtime lost_to [MAX_STATUS];
+  int lost_count = 0;
+  bit saturation_seen = 1'b0;             // read as 1 since the last clear
+  bit saturation_clear_due = 1'b0;
+  bit saturation_tail = 1'b0;             // the last chirp clips after its status handshake
+  int saturation_hold_cycle = -1;         // no clear from this cycle on, so that the tail stays set
+  int saturation_ones = 0;
+  int saturation_zeros = 0;
+  real saturation_latency_ns = -1.0;      // longest from a clipped beat to the first read of 1 after it
+  real saturation_latency_low_ns = 0.0;   // from that beat to the read of 0 before it
+  realtime saturation_last_zero = 0.0;
+  real saturation_zero_after_ns = -1.0;   // longest from a clipped beat to a read of 0 that it allows
+  realtime presetn_fall = 0.0;
+  realtime core_reset_fall = 0.0;
+
   // END OF RUN
   task automatic finish_run();
     if (run_over)
@@ -137,6 +158,13 @@
     $display("INFO run %s, case %s: %0d epochs, %0d output beats and %0d dropped beats in the last, %0d statuses checked, %0d errors",
              test_name, case_name, stream.epochs, stream.output_count, stream.dropped_beats, statuses_checked,
              errors);
+    if (saturation_latency_ns < 0.0)
+      $display("INFO STATUS.out_saturated: %0d reads of 0 and %0d of 1 checked against %0d clipped beats, bound %0.1f ns",
+               saturation_zeros, saturation_ones, stream.clip_count, saturation_bound_ns);
+    else
+      $display("INFO STATUS.out_saturated: %0d reads of 0 and %0d of 1 checked against %0d clipped beats, longest from a clipped beat to the first read of 1 %0.1f ns (an upper estimate, the read before it gave 0 at %0.1f ns), longest to a read of 0 %0.1f ns, bound %0.1f ns",
+               saturation_zeros, saturation_ones, stream.clip_count, saturation_latency_ns, saturation_latency_low_ns,
+               saturation_zero_after_ns, saturation_bound_ns);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -184,11 +212,11 @@
 
   task automatic load_case(input string name);
     string folder;
-    string files [6];
-    int counts [5];
+    string files [7];
+    int counts [6];
 
     folder = {cases_folder, "/", name, "/"};
-    files = '{"count.hex", "beats.hex", "apb.hex", "expect.hex", "status.hex", "status1.hex"};
+    files = '{"count.hex", "beats.hex", "apb.hex", "expect.hex", "status.hex", "status1.hex", "saturated.hex"};
     foreach (files[i])
       if (!file_exists({folder, files[i]})) begin
         fail($sformatf("case %s: missing file %s%s", name, folder, files[i]));
@@ -204,9 +232,9 @@
       counts[i] = int'(count_word[i]);
     end
     if (counts[0] > MAX_BEATS || counts[1] > MAX_WRITES || counts[2] > MAX_BEATS ||
-        counts[3] > MAX_STATUS || counts[4] != counts[3] || counts[0] == 0) begin
-      fail($sformatf("case %s: counts %0d %0d %0d %0d %0d are out of range", name, counts[0], counts[1],
-                     counts[2], counts[3], counts[4]));
+        counts[3] > MAX_STATUS || counts[4] != counts[3] || counts[0] == 0 || counts[5] > counts[2]) begin
+      fail($sformatf("case %s: counts %0d %0d %0d %0d %0d %0d are out of range", name, counts[0], counts[1],
+                     counts[2], counts[3], counts[4], counts[5]));
       finish_run();
     end
 
@@ -214,6 +242,7 @@
     write_count = counts[1];
     stream.expect_count = counts[2];
     status_count = counts[3];
+    stream.saturated_count = counts[5];
     $readmemh({folder, "beats.hex"}, stream.beat_word, 0, counts[0] - 1);
     if (write_count > 0)
       $readmemh({folder, "apb.hex"}, apb_word, 0, write_count - 1);
@@ -223,8 +252,10 @@
       $readmemh({folder, "status.hex"}, status_word, 0, status_count - 1);
       $readmemh({folder, "status1.hex"}, status1_word, 0, status_count - 1);
     end
-    $display("INFO case %s: %0d beats, %0d writes, %0d expected beats, %0d statuses", name,
-             stream.beat_count, write_count, stream.expect_count, status_count);
+    if (stream.saturated_count > 0)
+      $readmemh({folder, "saturated.hex"}, stream.saturated_word, 0, stream.saturated_count - 1);
+    $display("INFO case %s: %0d beats, %0d writes, %0d expected beats, %0d statuses, %0d clipped beats", name,
+             stream.beat_count, write_count, stream.expect_count, status_count, stream.saturated_count);
   endtask
 
   // STREAM ANALYSIS
@@ -235,6 +266,7 @@
     bit after_last;
     int cycle;
     int slot;
+    int expect_at;
 
     previous_slot = -1;
     previous_start_slot = -1;
@@ -275,6 +307,18 @@
       last_expect_cycle = stream.word_cycle(stream.expect_word[i]);
     end
 
+    // Each clipped beat is one of the expected beats, in the same order
+    expect_at = 0;
+    for (int i = 0; i < stream.saturated_count; i++) begin
+      while (expect_at < stream.expect_count && stream.expect_word[expect_at] !== stream.saturated_word[i])
+        expect_at++;
+      if (expect_at == stream.expect_count) begin
+        fail($sformatf("case %s: clipped beat %0d is unreadable, out of order or not an expected beat", case_name, i));
+        finish_run();
+      end
+      expect_at++;
+    end
+
     for (int i = 1; i < write_count; i++)
       if (apb_word[i][63:44] < apb_word[i - 1][63:44]) begin
         fail($sformatf("case %s: APB write %0d is out of cycle order", case_name, i));
@@ -303,6 +347,206 @@
     end
   endtask
 
+  // OUTPUT SATURATION FLAG
+  // A 1 needs a clipped beat since the last clear took effect, or less than the bound before it, because its
+  // handshake may still set the bit after the clear. A 0 needs no clipped beat after the last clear that was
+  // loaded the bound or more before the read, apart from one that a core reset or a memory test may lose.
+  function automatic bit clip_may_be_lost(input realtime moment);
+    for (int i = 0; i < lost_count; i++)
+      if (moment > lost_from[i] && moment <= lost_to[i])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void check_saturation(input logic value, input realtime sampled);
+    int first;
+
+    if (value === 1'b1) begin
+      first = -1;
+      for (int k = 0; k < stream.clip_count && stream.clip_time[k] < sampled; k++)
+        if (stream.clip_time[k] >= saturation_set_from) begin
+          first = k;
+          break;
+        end
+      if (first < 0) begin
+        fail($sformatf("STATUS.out_saturated reads 1 at %0.3f ns with no clipped beat since %0.3f ns",
+                       sampled, saturation_set_from));
+        return;
+      end
+
+      // Latency from the first clipped beat after the clear, when there is one and the read before this one,
+      // which gave 0, was the transfer just before
+      if (!saturation_seen && sampled - saturation_last_zero <= 2 * PCLK_PERIOD_NS) begin
+        for (int k = first; k < stream.clip_count && stream.clip_time[k] < sampled; k++)
+          if (stream.clip_time[k] > saturation_zero_from) begin
+            if (sampled - stream.clip_time[k] > saturation_latency_ns) begin
+              saturation_latency_ns = sampled - stream.clip_time[k];
+              saturation_latency_low_ns = saturation_last_zero > stream.clip_time[k] ?
+                                          saturation_last_zero - stream.clip_time[k] : 0.0;
+            end
+            break;
+          end
+      end
+      saturation_seen = 1'b1;
+      saturation_clear_due = !(saturation_hold_cycle >= 0 && stream.in_epoch && stream.cycle >= saturation_hold_cycle);
+      saturation_ones++;
+    end else if (value === 1'b0) begin
+      for (int k = 0; k < stream.clip_count && stream.clip_time[k] < sampled; k++)
+        if (stream.clip_time[k] > saturation_zero_from && !clip_may_be_lost(stream.clip_time[k])) begin
+          if (sampled - stream.clip_time[k] >= saturation_bound_ns)
+            fail($sformatf("STATUS.out_saturated reads 0 at %0.3f ns, %0.1f ns after the clipped beat loaded at %0.3f ns (bound %0.1f ns)",
+                           sampled, sampled - stream.clip_time[k], stream.clip_time[k], saturation_bound_ns));
+          else if (sampled - stream.clip_time[k] > saturation_zero_after_ns)
+            saturation_zero_after_ns = sampled - stream.clip_time[k];
+          break;
+        end
+      saturation_last_zero = sampled;
+      saturation_zeros++;
+    end else begin
+      fail($sformatf("STATUS.out_saturated reads %b at %0.3f ns", value, sampled));
+    end
+  endfunction
+
+  function automatic void saturation_cleared(input realtime moment);
+    saturation_set_from = moment - saturation_bound_ns;
+    saturation_zero_from = moment;
+    saturation_seen = 1'b0;
+    saturation_clear_due = 1'b0;
+  endfunction
+
+  // presetn clears the flag while it is asserted. A mark whose handshake was in flight may still arrive after
+  // the release, even one that had set the flag just before the reset, so the spans are widened by a bound.
+  always @(negedge presetn)
+    presetn_fall = $realtime;
+
+  always @(posedge presetn) begin
+    saturation_set_from = presetn_fall - 2 * saturation_bound_ns;
+    saturation_zero_from = $realtime + saturation_bound_ns;
+    saturation_seen = 1'b0;
+    saturation_clear_due = 1'b0;
+  end
+
+  // A core reset loses a saturation request that has not reached the APB side, and leaves the flag as it is
+  task automatic clips_may_be_lost(input realtime from, input realtime to);
+    if (lost_count == MAX_STATUS) begin
+      fail("more resets of the core than the bench can keep");
+      return;
+    end
+    lost_from[lost_count] = from;
+    lost_to[lost_count] = to;
+    lost_count++;
+  endtask
+
+  always @(negedge rst_core_n)
+    core_reset_fall = $realtime;
+
+  always @(posedge rst_core_n)
+    clips_may_be_lost(core_reset_fall - saturation_bound_ns, $realtime + saturation_bound_ns);
+
+  task automatic status_read(output logic [31:0] data, output logic error);
+    apb.read(ADDR_STATUS, data, error);
+    check_saturation(data[2], apb.setup_end);
+    if (data[15:3] !== '0)
+      fail($sformatf("STATUS reads %h at %0.3f ns, with bits 15:3 not 0", data, apb.setup_end));
+  endtask
+
+  task automatic status_check(input logic [31:0] expected, input logic [31:0] mask);
+    logic [31:0] data;
+    logic error;
+    logic [31:0] compared;
+
+    status_read(data, error);
+    compared = mask & ~STATUS_SATURATED;
+    if (error !== 1'b0)
+      fail($sformatf("APB read 0x%03h: pslverr %b, expected 0", ADDR_STATUS, error));
+    if ((data & compared) !== (expected & compared))
+      fail($sformatf("APB read 0x%03h: expected %h got %h (mask %h)", ADDR_STATUS, expected & compared,
+                     data & compared, compared));
+  endtask
+
+  // Software's clear of the flag, written once a read has shown it
+  task automatic clear_saturation();
+    apb.write_ok(ADDR_STATUS, STATUS_SATURATED);
+    saturation_cleared(apb.access_end);
+  endtask
+
+  // A clipped beat is due within a few cycles, or has come less than a bound ago, and the flag has not been
+  // read as 1 since
+  function automatic bit clip_pending();
+    if (saturation_seen || !stream.in_epoch)
+      return 1'b0;
+    if (stream.clip_count > 0 && stream.clip_time[stream.clip_count - 1] > saturation_zero_from &&
+        $realtime < stream.clip_time[stream.clip_count - 1] + saturation_bound_ns)
+      return 1'b1;
+    return stream.saturated_index < stream.saturated_count &&
+           stream.word_cycle(stream.saturated_word[stream.saturated_index]) - stream.cycle <= 8;
+  endfunction
+
+  // Reads STATUS back to back from just before a clipped beat until the flag shows, then clears it, so the
+  // first read of 1 gives the latency to within one transfer.
+  task automatic saturation_poll(input int limit_cycle);
+    logic [31:0] status;
+    logic error;
+
+    apb.hold_select = 1'b1;
+    forever begin
+      status_read(status, error);
+      if (error !== 1'b0)
+        fail("STATUS read: pslverr");
+      if (status[2] === 1'b1 || run_over || !stream.in_epoch || stream.cycle >= limit_cycle)
+        break;
+      if (stream.clip_count > 0 && apb.setup_end > stream.clip_time[stream.clip_count - 1] + saturation_bound_ns +
+                                   2 * PCLK_PERIOD_NS)
+        break;
+    end
+    apb.hold_select = 1'b0;
+
+    // Last transfer of the chain
+    if (saturation_clear_due)
+      clear_saturation();
+    else
+      status_read(status, error);
+  endtask
+
+  // The tail of the last chirp clips after that chirp's status handshake, when only saturation requests can
+  // bring the flag to STATUS. The bench stops clearing the flag 16 cycles before the last clipped beat, so
+  // that a read after the stream has stopped must show it.
+  task automatic plan_saturation();
+    int request;
+    int last;
+
+    saturation_tail = 1'b0;
+    saturation_hold_cycle = -1;
+    if (stream.saturated_count == 0 || status_count == 0)
+      return;
+    request = status_request_cycle(status_count - 1);
+    last = stream.word_cycle(stream.saturated_word[stream.saturated_count - 1]);
+    if (last > request + 32) begin
+      saturation_tail = 1'b1;
+      saturation_hold_cycle = last - 16;
+      $display("INFO case %s: the last chirp clips after its status request at about cycle %0d, the last time in cycle %0d",
+               case_name, request, last);
+    end
+  endtask
+
+  task automatic check_saturation_tail();
+    logic [31:0] status;
+    logic error;
+    realtime last_clip;
+
+    if (stream.clip_count == 0 || stream.clip_time[stream.clip_count - 1] <= saturation_zero_from) begin
+      fail("end of run: no clipped beat of the tail came after the last clear of STATUS.out_saturated");
+      return;
+    end
+    last_clip = stream.clip_time[stream.clip_count - 1];
+    while ($realtime < last_clip + saturation_bound_ns)
+      @(posedge pclk);
+    status_read(status, error);
+    if (status[2] !== 1'b1)
+      fail($sformatf("end of run: STATUS.out_saturated reads %b %0.1f ns after the last clipped beat of the tail, with the stream stopped, expected 1",
+                     status[2], apb.setup_end - last_clip));
+  endtask
+
   // STATUS READ-BACK
   // A count above every count read since the core reset is a new chirp status and must set status_new.
   // A lower one is a status sent again by a configuration handshake after presetn.
@@ -329,7 +573,7 @@
     if (status[0] !== status_word[index][45])
       fail($sformatf("cycle %0d: chirp %0d status expected beat_overflow %b, got %b", stream.cycle, count,
                      status_word[index][45], status[0]));
-    if (tracks[31:2] !== '0 || status[15:2] !== '0)
+    if (tracks[31:2] !== '0 || status[15:3] !== '0)
       fail($sformatf("cycle %0d: unlisted fields read nonzero, STATUS %h TRACKS %h", stream.cycle,
                      status, tracks));
     if (count > highest_count) begin
@@ -347,6 +591,12 @@
   // Reads STATUS and, when chirp_count has moved, the track registers. STATUS is read again afterwards,
   // and a count that moved meanwhile is taken at the next poll, so the tracks always belong to it.
   task automatic poll_status();
+    read_status_registers();
+    if (saturation_clear_due)
+      clear_saturation();
+  endtask
+
+  task automatic read_status_registers();
     logic [31:0] status;
     logic [31:0] again;
     logic [31:0] track0;
@@ -358,7 +608,7 @@
     logic error2;
     logic error3;
 
-    apb.read(ADDR_STATUS, status, error);
+    status_read(status, error);
     if (error !== 1'b0)
       fail("STATUS read: pslverr");
     if (int'(status[31:16]) == last_count)
@@ -371,7 +621,7 @@
     apb.read(ADDR_TRACK0, track0, error0);
     apb.read(ADDR_TRACK1, track1, error1);
     apb.read(ADDR_TRACKS, tracks, error2);
-    apb.read(ADDR_STATUS, again, error3);
+    status_read(again, error3);
     if (error0 !== 1'b0 || error1 !== 1'b0 || error2 !== 1'b0 || error3 !== 1'b0)
       fail("status read-back: pslverr");
     if (again[31:16] != status[31:16])
@@ -395,11 +645,12 @@
     logic error2;
     logic error3;
     bit moved;
+    bit clearing;
 
     moved = 1'b0;
     apb.hold_select = 1'b1;
     forever begin
-      apb.read(ADDR_STATUS, status, error);
+      status_read(status, error);
       if (error !== 1'b0)
         fail("STATUS read: pslverr");
       if (status[31:16] != 16'd0 && int'(status[31:16]) != last_count) begin
@@ -413,14 +664,19 @@
 
     // Last read of the chain. A status that it shows is taken by the next poll.
     if (!moved) begin
-      apb.read(ADDR_STATUS, status, error);
+      status_read(status, error);
+      if (saturation_clear_due)
+        clear_saturation();
       return;
     end
-    apb.write(ADDR_STATUS, 32'h0000_0002, error0);
+    clearing = saturation_clear_due;
+    apb.write(ADDR_STATUS, clearing ? 32'h0000_0002 | STATUS_SATURATED : 32'h0000_0002, error0);
+    if (clearing)
+      saturation_cleared(apb.access_end);
     apb.read(ADDR_TRACK0, track0, error1);
     apb.read(ADDR_TRACK1, track1, error2);
     apb.read(ADDR_TRACKS, tracks, error);
-    apb.read(ADDR_STATUS, again, error3);
+    status_read(again, error3);
     if (error0 !== 1'b0 || error1 !== 1'b0 || error2 !== 1'b0 || error !== 1'b0 || error3 !== 1'b0)
       fail("status read-back: pslverr");
     if (again[31:16] != status[31:16])
@@ -489,9 +745,14 @@
         fast_poll(next_event - POLL_GUARD_CYCLES);
         continue;
       end
+      if (polling && stream.in_epoch && next_event - stream.cycle > 2 * POLL_GUARD_CYCLES && clip_pending()) begin
+        saturation_poll(next_event - POLL_GUARD_CYCLES);
+        continue;
+      end
       if (polling && stream.in_epoch && next_event - stream.cycle > POLL_GUARD_CYCLES) begin
         poll_status();
-        repeat (POLL_GAP_PCLK) @(posedge pclk);
+        for (int gap = 0; gap < POLL_GAP_PCLK && !clip_pending(); gap++)
+          @(posedge pclk);
         continue;
       end
 
@@ -577,17 +838,20 @@
     logic [31:0] status;
     logic error;
 
-    apb.read(ADDR_STATUS, status, error);
+    status_read(status, error);
     if (status[0] !== overflow || status[1] !== new_status)
       fail($sformatf("end of run: STATUS expected beat_overflow %b status_new %b, got %h", overflow,
                      new_status, status));
 
+    // out_saturated is judged at each read, and only a write of 1 to bit 2 may clear it
     apb.write_ok(ADDR_STATUS, 32'h0);
-    apb.read_check(ADDR_STATUS, {status[31:16], 14'h0, new_status, overflow}, 32'hFFFF_0003);
+    status_check({status[31:16], 14'h0, new_status, overflow}, 32'hFFFF_0003);
     apb.write_ok(ADDR_STATUS, 32'h2);
-    apb.read_check(ADDR_STATUS, {status[31:16], 14'h0, 1'b0, overflow}, 32'hFFFF_0003);
+    status_check({status[31:16], 14'h0, 1'b0, overflow}, 32'hFFFF_0003);
     apb.write_ok(ADDR_STATUS, 32'h1);
-    apb.read_check(ADDR_STATUS, {status[31:16], 16'h0}, 32'hFFFF_0003);
+    status_check({status[31:16], 16'h0}, 32'hFFFF_0003);
+    clear_saturation();
+    status_check({status[31:16], 16'h0}, 32'hFFFF_0003);
   endtask
 
   task automatic check_stream_complete();
@@ -623,6 +887,7 @@
     apb.write_ok(ADDR_MTEST_CTRL, ctrl | MTEST_START);
     mtest_first_edge = stream.edge_after(apb.access_end);
     stream.plan_hold(mtest_first_edge, MTEST_HOLD_EDGE, MTEST_CYCLE_ZERO_EDGE);
+    clips_may_be_lost(apb.access_end - saturation_bound_ns, apb.access_end + saturation_bound_ns);
     $display("INFO memory test %s: MTEST_CTRL %h written, edge 1 at %0.3f ns", what, ctrl | MTEST_START,
              apb.access_end);
     apb.read_check(ADDR_MTEST_STATUS, MTEST_BUSY, 32'hFFFF_FFFF);
@@ -678,7 +943,7 @@
   // Registers after presetn, with no status near
   task automatic check_register_defaults();
     register_values(CTRL_DEFAULT, THRESHOLD_DEFAULT, WIDTHS_DEFAULT, GAINS_DEFAULT);
-    apb.read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+    status_check(32'h0, 32'hFFFF_FFFF);
     apb.read_check(ADDR_TRACK0, 32'h0, 32'hFFFF_FFFF);
     apb.read_check(ADDR_TRACK1, 32'h0, 32'hFFFF_FFFF);
     apb.read_check(ADDR_TRACKS, 32'h0, 32'hFFFF_FFFF);
@@ -691,6 +956,7 @@
   task automatic clear_stream_lists();
     stream.beat_count = 0;
     stream.expect_count = 0;
+    stream.saturated_count = 0;
   endtask
 
   // RUN: MODEL CASE
@@ -703,6 +969,8 @@
     watchdog_cycles = end_cycle + 4000;
     service_until(end_cycle, 1'b1);
     wait_statuses(end_cycle + 2000);
+    if (saturation_tail)
+      check_saturation_tail();
     check_status_bits(status_new_expected, has_overflow);
     check_stream_complete();
     if (fast_status)
@@ -941,12 +1209,12 @@
     apb.read_check(ADDR_WIDTHS, WIDTHS_DEFAULT, 32'hFFFF_FFFF);
     apb.read_check(ADDR_GAINS, gains, 32'hFFFF_FFFF);
     if (quiet_reset(reset_cycle)) begin
-      apb.read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+      status_check(32'h0, 32'hFFFF_FFFF);
       apb.read_check(ADDR_TRACK0, 32'h0, 32'hFFFF_FFFF);
       apb.read_check(ADDR_TRACK1, 32'h0, 32'hFFFF_FFFF);
       apb.read_check(ADDR_TRACKS, 32'h0, 32'hFFFF_FFFF);
     end else begin
-      apb.read_check(ADDR_STATUS, 32'h0, 32'h0000_0003);
+      status_check(32'h0, 32'h0000_0003);
     end
     ctrl_shadow = CTRL_DEFAULT;
     last_count = -1;
@@ -1036,7 +1304,7 @@
 
     // Reset values
     register_values(CTRL_DEFAULT, THRESHOLD_DEFAULT, WIDTHS_DEFAULT, GAINS_DEFAULT);
-    apb.read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+    status_check(32'h0, 32'hFFFF_FFFF);
     apb.read_check(ADDR_TRACK0, 32'h0, 32'hFFFF_FFFF);
     apb.read_check(ADDR_TRACK1, 32'h0, 32'hFFFF_FFFF);
     apb.read_check(ADDR_TRACKS, 32'h0, 32'hFFFF_FFFF);
@@ -1087,7 +1355,7 @@
       apb.expect_error(1'b1, bad_address[a], 32'hFFFF_FFFF);
     end
     register_values(value[0], value[1], value[2], value[3]);
-    apb.read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+    status_check(32'h0, 32'hFFFF_FFFF);
 
     // Back to the default set, committed, before the stream starts
     apb.write_ok(ADDR_CTRL, CTRL_DEFAULT);
@@ -1102,13 +1370,13 @@
     // new. The register map leaves open whether a STATUS write with read-only bits set errs, so only its
     // lack of effect is checked.
     wait_core_cycle(REGISTER_STREAM_CYCLE + 1300);
-    apb.read_check(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
+    status_check(32'h0000_0001, 32'hFFFF_FFFF);
     apb.write_ok(ADDR_STATUS, 32'h0000_0002);
-    apb.read_check(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
-    apb.write(ADDR_STATUS, 32'hFFFF_FFFC, error);
-    apb.read_check(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
+    status_check(32'h0000_0001, 32'hFFFF_FFFF);
+    apb.write(ADDR_STATUS, 32'hFFFF_FFF8, error);
+    status_check(32'h0000_0001, 32'hFFFF_FFFF);
     apb.write_ok(ADDR_STATUS, 32'h0000_0001);
-    apb.read_check(ADDR_STATUS, 32'h0000_0000, 32'hFFFF_FFFF);
+    status_check(32'h0000_0000, 32'hFFFF_FFFF);
     register_values(CTRL_DEFAULT | CTRL_COMMIT, THRESHOLD_DEFAULT, WIDTHS_DEFAULT, GAINS_DEFAULT);
     wait_core_cycle(REGISTER_STREAM_CYCLE + 1100 + LATENCY_CYCLES + 64);
     ctrl_shadow = CTRL_DEFAULT | CTRL_COMMIT;
@@ -1133,11 +1401,15 @@
     run_apb_memory_tests();
   endtask
 
-  // Three tests, the last stopped by presetn, after which the core must leave its hold within four cycles
-  // of the request fall passing its synchronizer. A zero stream shows when the pipeline runs again, since
-  // its output is 0 under any set.
+  // Three tests, the last stopped by presetn. The request falls with presetn, and its synchronizer passes
+  // the fall at edge 2. The controller's hold register can drop the hold at edge 3 at the earliest and must by
+  // edge 6 (four cycles), and the pipeline begins cycle 0 two edges later, at edge 5 to 8. The epoch begins
+  // at edge 8. A probe beat in the cycle that begins at edge 4 must not come out, so a restart before edge 5
+  // fails as a late one does. The beats are small enough for no track to form under the default set, so each
+  // leaves as the input times 16 and can be told apart.
   localparam int PRESETN_TEST_EDGE = 300;
   localparam int PRESETN_CYCLE_ZERO_EDGES = 8;
+  localparam int PRESETN_EARLIEST_CYCLE_ZERO = 5;
 
   task automatic run_apb_memory_tests();
     logic [31:0] injected;
@@ -1148,7 +1420,7 @@
     mtest_start(MTEST_CTRL_DEFAULT, "of all five macros, registers read and written during it");
     wait_test_edge(100);
     register_values(ctrl_shadow, THRESHOLD_DEFAULT, WIDTHS_DEFAULT, GAINS_DEFAULT);
-    apb.read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+    status_check(32'h0, 32'hFFFF_FFFF);
     apb.read_check(ADDR_MTEST_CTRL, MTEST_CTRL_DEFAULT, 32'hFFFF_FFFF);
     apb.read_check(ADDR_MTEST_RESULT, 32'h0, 32'hFFFF_FFFF);
     apb.write_ok(ADDR_THRESHOLD, 32'h0000_0ABC);
@@ -1174,11 +1446,13 @@
     mtest_start(MTEST_CTRL_DEFAULT, "of all five macros, stopped by presetn");
     wait_test_edge(PRESETN_TEST_EDGE);
     for (int i = 0; i < 8; i++)
-      stream.beat_word[i] = {28'(i * SLOT_CYCLES), 3'b000, i == 7, 32'h0000_0000};
+      stream.beat_word[i] = {28'(i * SLOT_CYCLES), 3'b000, i == 7, 4'h0, 12'(-(i + 1)), 4'h0, 12'(i + 1)};
     stream.beat_count = 8;
     expect_raw_stream();
     presetn = 1'b0;
     stream.restart_edge = stream.free_edges + PRESETN_CYCLE_ZERO_EDGES;
+    stream.probe_edge = stream.free_edges + PRESETN_EARLIEST_CYCLE_ZERO - 1;
+    stream.probe_data = 32'h0000_0040;
     apb.attempt_write(ADDR_MTEST_CTRL, MTEST_CTRL_DEFAULT | MTEST_START);
     @(negedge pclk);
     presetn = 1'b1;
@@ -1321,10 +1595,12 @@
         case_name = test_name;
     end
     $display("INFO run %s, case %s, clk_core period %0.4f ns", test_name, case_name, core_period_ns);
+    saturation_bound_ns = SATURATION_CORE_PERIODS * core_period_ns + SATURATION_PCLK_PERIODS * PCLK_PERIOD_NS;
 
     if (case_name != "none") begin
       load_case(case_name);
       analyse_stream();
+      plan_saturation();
     end
     stream.junk_in_reset = test_name == "reset_core" || test_name == "first_slot";
     fast_status = test_name != "workload" && test_name != "reset_core" && test_name != "reset_apb";
