--- a/tb/sopron_fwp_tb.sv
+++ b/tb/sopron_fwp_tb.sv
@@ -7,6 +7,7 @@
   localparam logic [7:0] WINDOW       = 8'h02;
   localparam logic [7:0] THRESHOLD    = 8'h03;
   localparam logic [7:0] ID           = 8'h04;
+  localparam logic [7:0] THRESHOLD_MIN = 8'h05;
   localparam logic [7:0] FRAME_CYCLES = 8'h08;
   localparam logic [7:0] DROPPED      = 8'h09;
   localparam logic [7:0] EXTRA_PEAKS  = 8'h0A;
@@ -95,7 +96,7 @@
   );
 
   string test_name = "";
-  string case_root = "tests/cases";
+  string case_root = "build/eco1/src/tests/cases";
   real   core_period = 7.142;
   real   core_half = 3.571;
   int    errors = 0;
@@ -635,7 +636,7 @@
   endfunction
 
   function automatic bit writable(input logic [7:0] address);
-    return address == CONTROL || address == SHOTS || address == WINDOW || address == THRESHOLD
+    return address == CONTROL || address == SHOTS || address == WINDOW || address == THRESHOLD || address == THRESHOLD_MIN
            || (address >= TAP && int'(address) < int'(TAP) + taps) || (address >= WALK && address < WALK + 8'd64);
   endfunction
 
@@ -652,6 +653,9 @@
     if (address == THRESHOLD) begin
       return data & 16'h00FF;
     end
+    if (address == THRESHOLD_MIN) begin
+      return data;
+    end
     if (writable(address)) begin
       return {{8{data[7]}}, data[7:0]};
     end
@@ -1080,10 +1084,126 @@
     check_counters("after idle", case_frames, case_extra, 0, 0);
   endtask
 
+  // THRESHOLD_MIN written while channel 1 of the first frame is detected: that
+  // channel and channel 0 keep M = 0 and the records of case dark, channels 2
+  // and 3 and the next frame take the M of case dark_min.
+  task automatic minimum_mid_frame();
+    logic [63:0] kept [$];
+    logic [15:0] minimum;
+    int          first;
+    int          id;
+    int          errors_before;
+    int          due;
+    real         last_bin;
+    real         landing;
+    load_case("dark");
+    read_identity();
+    set_control(16'h0001);
+    apply_config();
+    for (int i = 0; i < case_records; i++) begin
+      if (record_frame[i] == 0 && case_expected[i][50:49] <= 2'd1) begin
+        kept.push_back(case_expected[i]);
+      end
+    end
+
+    load_case("dark_min");
+    minimum = 16'h0000;
+    for (int i = 0; i < case_writes; i++) begin
+      if (case_config[i][23:16] == THRESHOLD_MIN) begin
+        minimum = case_config[i][15:0];
+      end
+    end
+    check(minimum != shadow[THRESHOLD_MIN], $sformatf("dark_min sets THRESHOLD_MIN %04h", minimum));
+    set_control(16'h0000);
+
+    errors_before = record_errors;
+    foreach (kept[i]) begin
+      expect_queue.push_back(kept[i]);
+    end
+    for (int i = 0; i < case_records; i++) begin
+      if (record_frame[i] > 0 || case_expected[i][50:49] >= 2'd2) begin
+        expect_queue.push_back(case_expected[i]);
+      end
+    end
+    due = expect_queue.size();
+    first = shots_started;
+    queue_case_shots(0, case_shots, 0, 1);
+    wait (shots_started == first + case_n);
+    wait_bin(BINS - 1);
+    last_bin = $realtime;
+
+    // aim the last data bit at the middle of channel 1, 768 cycles into the
+    // frame's processing, which leaves half a channel either side for the
+    // start of processing and the ring's crossing.
+    #(768.0 * core_period - 36.0 * RING_PERIOD - 50.0);
+    push_write(THRESHOLD_MIN, minimum, id);
+    ring_sample_time(id, 35, landing);
+    check(landing - last_bin > 640.0 * core_period && landing - last_bin < 896.0 * core_period,
+          $sformatf("THRESHOLD_MIN written %0d core cycles after the frame's last sample", $rtoi((landing - last_bin) / core_period)));
+    finish_write(id);
+    settle_records("THRESHOLD_MIN written during channel 1", errors_before, due);
+    read_check(FRAMES, 16'(case_frames), "FRAMES after the write during a frame");
+  endtask
+
   task automatic test_peaks();
     run_case("peaks", 1'b1);
     run_case("window", 1'b0);
     run_case("extreme", 1'b0);
+
+    // THRESHOLD_MIN
+    run_case("dark", 1'b0);
+    run_case("dark_min", 1'b0);
+    minimum_mid_frame();
+    run_case("ceiling", 1'b0);
+  endtask
+
+  // THRESHOLD_MIN written while channel 3 fills its 64-bin pre-trigger window,
+  // after the channel took M = 0 and before it loads its threshold: the frame
+  // keeps the records of M = 0.
+  task automatic minimum_in_window();
+    int  first;
+    int  id;
+    int  errors_before;
+    int  due;
+    real start;
+    real load;
+    real last_bin;
+    real landing;
+    check(shadow[WINDOW] >= 16'h0002 && shadow[THRESHOLD_MIN] == 16'h0000,
+          $sformatf("WINDOW %04h and THRESHOLD_MIN %04h before the write", shadow[WINDOW], shadow[THRESHOLD_MIN]));
+    errors_before = record_errors;
+    expect_frames(0, 1, case_frames);
+    due = expect_queue.size();
+    first = shots_started;
+    queue_case_shots(0, case_n, 0, 1);
+    wait (shots_started == first + case_n);
+    wait_bin(BINS - 1);
+    last_bin = $realtime;
+
+    // aim the last data bit at the middle of channel 3's window: M is taken
+    // with filter output T - 1 and F + 16 M loaded with output T + 62 three
+    // stages on, behind the bank read (4 cycles) and the filter (T + 3).
+    start = real'(3 * BINS + 4 + (taps + 3) + (taps - 1));
+    load = real'(3 * BINS + 4 + (taps + 3) + (taps + 62) + 3);
+    #((start + load) / 2.0 * core_period - 36.0 * RING_PERIOD - 50.0);
+    push_write(THRESHOLD_MIN, 16'hFFFF, id);
+    ring_sample_time(id, 35, landing);
+    check(landing - last_bin > start * core_period && landing - last_bin < load * core_period,
+          $sformatf("THRESHOLD_MIN written %0d core cycles after the frame's last sample, in %0d to %0d",
+                    $rtoi((landing - last_bin) / core_period), $rtoi(start), $rtoi(load)));
+    finish_write(id);
+    check(ring_right[id % RING_SLOTS], "THRESHOLD_MIN write in the window acknowledged");
+    settle_records("THRESHOLD_MIN written in the window of channel 3", errors_before, due);
+  endtask
+
+  task automatic test_shots4();
+    run_case("shots4", 1'b1);
+    minimum_in_window();
+  endtask
+
+  task automatic test_shots256();
+    run_case("shots256", 1'b1);
+    run_case("review", 1'b0);
   endtask
 
   task automatic test_backpressure();
@@ -1391,6 +1511,25 @@
     k_min = high;
   endtask
 
+  // THRESHOLD_MIN is cleared by rst_n alone, so it must read back across a soft
+  // reset in the first access behind the write that clears it.
+  task automatic minimum_kept(input logic [15:0] control, input string what);
+    int set_id;
+    int clear_id;
+    int ids [2];
+    int value;
+    ring_write(THRESHOLD_MIN, 16'hC35A, 1'b1);
+    push_write(CONTROL, control, set_id);
+    push_write(CONTROL, 16'h0000, clear_id);
+    push_read(THRESHOLD_MIN, ids[0]);
+    push_write(THRESHOLD_MIN, 16'h3CA5, ids[1]);
+    finish_write(clear_id);
+    finish_read(ids[0], value);
+    check(value == 16'hC35A, $sformatf("THRESHOLD_MIN %04h in the first access after the %s", value, what));
+    finish_write(ids[1]);
+    read_check(THRESHOLD_MIN, 16'h3CA5, $sformatf("THRESHOLD_MIN written behind the %s", what));
+  endtask
+
   task automatic test_core_reset();
     int set_id;
     int clear_id;
@@ -1489,6 +1628,8 @@
     if (k_min > 1) begin
       refused_trial(k_min - 1);
     end
+
+    minimum_kept(16'h0001, "core reset");
   endtask
 
   // A frame waits with rpt_ready low, the receiver takes the first bytes of
@@ -1715,6 +1856,8 @@
     frame_learn = 1'b1;
     play_case("frames after the resets with a stalled record", 0, 1, 0);
     frame_shift = 0;
+
+    minimum_kept(16'h0002, "ADC reset");
   endtask
 
   task automatic test_rst_n();
@@ -1818,6 +1961,29 @@
     finish_read(ids[1], value);
     check(value == 16'h0077, $sformatf("THRESHOLD %04h after that write", value));
 
+    // third release: THRESHOLD_MIN cleared, and read on bit 47
+    ring_write(THRESHOLD_MIN, 16'hA55A, 1'b1);
+    read_check(THRESHOLD_MIN, 16'hA55A, "THRESHOLD_MIN before rst_n");
+    rst_n = 1'b0;
+    adc_abort();
+    realign_clocks();
+    repeat (3) @(posedge ring_clk);
+    #(20.0);
+    ring_idle(46);
+    push_read(THRESHOLD_MIN, ids[0]);
+    push_write(THRESHOLD_MIN, 16'h5AA5, ids[1]);
+    push_read(THRESHOLD_MIN, ids[2]);
+    @(posedge ring_clk);
+    #(40.0);
+    rst_n = 1'b1;
+    shadow_reset();
+    finish_read(ids[0], value);
+    check(ring_right[ids[0] % RING_SLOTS] && value == 16'h0000,
+          $sformatf("THRESHOLD_MIN %04h in a read on bit 47 after rst_n", value));
+    finish_write(ids[1]);
+    finish_read(ids[2], value);
+    check(value == 16'h5AA5, $sformatf("THRESHOLD_MIN %04h after the write behind it", value));
+
     // further releases until a strobe opens a record
     for (int k = 2; k <= 16 && k_min == 0; k++) begin
       pin_trial(k, 1'b0, accepted);
@@ -1864,12 +2030,13 @@
     read_check(SHOTS, 16'h0003, "SHOTS");
     read_check(WINDOW, 16'h0000, "WINDOW");
     read_check(THRESHOLD, 16'h0030, "THRESHOLD");
+    read_check(THRESHOLD_MIN, 16'h0000, "THRESHOLD_MIN");
     read_check(FRAME_CYCLES, 16'h0000, "FRAME_CYCLES");
     read_check(DROPPED, 16'h0000, "DROPPED");
     read_check(EXTRA_PEAKS, 16'h0000, "EXTRA_PEAKS");
     read_check(LATE_STROBES, 16'h0000, "LATE_STROBES");
     read_check(FRAMES, 16'h0000, "FRAMES");
-    unmapped = '{8'h05, 8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h17, 8'h1F, 8'h3F, 8'h80, 8'h81, 8'h9C,
+    unmapped = '{8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h17, 8'h1F, 8'h3F, 8'h80, 8'h81, 8'h9C,
                  8'hA0, 8'hC4, 8'hFE, 8'hFF};
     if (taps < 32) begin
       unmapped.push_back(TAP + 8'(taps));
@@ -1921,6 +2088,9 @@
                {FRAME_CYCLES, 16'hFFFF, 16'h0000}, {DROPPED, 16'hFFFF, 16'h0000}, {EXTRA_PEAKS, 16'hFFFF, 16'h0000},
                {LATE_STROBES, 16'hFFFF, 16'h0000}, {FRAMES, 16'hFFFF, 16'h0000}};
     fields.push_back({TAP + 8'(taps - 1), 16'hFF7F, 16'h007F});
+    fields.push_back({THRESHOLD_MIN, 16'hFFFF, 16'hFFFF});
+    fields.push_back({THRESHOLD_MIN, 16'hA5C3, 16'hA5C3});
+    fields.push_back({THRESHOLD_MIN, 16'h5A3C, 16'h5A3C});
     foreach (fields[i]) begin
       ring_write(fields[i][39:32], fields[i][31:16], 1'b1);
       read_check(fields[i][39:32], fields[i][15:0], $sformatf("%02h after writing %04h", fields[i][39:32], fields[i][31:16]));
@@ -1951,6 +2121,7 @@
       all_ok &= value === shadow[address];
     end
     read_check(SHOTS, shadow[SHOTS], "SHOTS after the unmapped writes");
+    read_check(THRESHOLD_MIN, shadow[THRESHOLD_MIN], "THRESHOLD_MIN after the unmapped writes");
     check(all_ok, "table entries unchanged by the unmapped writes");
 
     // frames for dies further down the ring
@@ -2094,8 +2265,10 @@
         retune_while_filtering();
       join_none
       run_case(test_name, 1'b1);
-    end else if (test_name == "shots256" || test_name == "shots4") begin
-      run_case(test_name, 1'b1);
+    end else if (test_name == "shots256") begin
+      test_shots256();
+    end else if (test_name == "shots4") begin
+      test_shots4();
     end else if (test_name == "peaks") begin
       test_peaks();
     end else if (test_name == "backpressure") begin
