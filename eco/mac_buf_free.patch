diff -ruN a/rtl/mac_if.sv b/rtl/mac_if.sv
--- a/rtl/mac_if.sv
+++ b/rtl/mac_if.sv
@@ -29,9 +29,9 @@
 
   localparam int unsigned DEPTH = 16;
 
-  // Free entries at which mac_buf_free falls, counting the captured word and
-  // one more that may already be at the pins
-  localparam int unsigned FREE_LIMIT = 5;
+  // Free entries at which mac_buf_free falls: the word in the capture
+  // register and the six that the MAC may still send after the fall
+  localparam int unsigned FREE_LIMIT = 7;
   localparam int unsigned USED_LIMIT = DEPTH - FREE_LIMIT - 1;
 
   logic [17:0] storage [DEPTH];
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,10 +6,14 @@
 into ``tests/cases``. It configures the chip over SPI at 20 MHz as the
 interface specification describes, sends each symbol's words and strobe
 through the MAC interface on its own asynchronous clock, and follows
-``mac_buf_free`` as a MAC would. The output monitor samples the ports on the
-rising edge of ``core_clk``, where the AFE samples them half a period after
-the data change, and compares every sample of every burst. Between bursts it
-expects zero data and both transmit enables low.
+``mac_buf_free`` as a MAC would. The bench's MAC sends up to six more words after it
+sees the flag fall, and after it sees the flag rise it waits 2 to 6 of its
+cycles, drawn anew for each rise, before it sends again. A MAC that answers
+the fall six words late is taken to answer the rise within the same six
+cycles. The output monitor
+samples the ports on the rising edge of ``core_clk``, where the AFE samples
+them half a period after the data change, and compares every sample of every
+burst. Between bursts it expects zero data and both transmit enables low.
 
 Running
 -------
@@ -27,15 +31,22 @@
 A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every check prints one
 ``CHECK`` line. The plusargs are:
 
-==================  ==========================================================
-plusarg             effect
-==================  ==========================================================
-``+test=NAME``      the run, from the table below
-``+period_ns=P``    ``core_clk`` period, 10 ns by default
-``+seed=N``         MAC clock phase, strobe placement and idle data
-``+keep_going``     report every failing check instead of stopping at the first
-``+verbose``        word and strobe timing of every symbol
-==================  ==========================================================
+=====================  =======================================================
+plusarg                effect
+=====================  =======================================================
+``+test=NAME``         the run, from the table below
+``+period_ns=P``       ``core_clk`` period, 10 ns by default
+``+seed=N``            MAC clock phase, strobe placement, idle data and MAC
+                       restart delays
+``+mac_allowance=N``   words the MAC sends after it sees ``mac_buf_free``
+                       fall, 6 by default
+``+mac_restart=N``     longest MAC restart delay in MAC cycles, 6 by default.
+                       Each rise draws 2 to ``N``, and 0 lets the MAC send at
+                       once
+``+keep_going``        report every failing check instead of stopping at the
+                       first
+``+verbose``           word and strobe timing of every symbol
+=====================  =======================================================
 
 Runs
 ----
@@ -43,13 +54,14 @@
 ==============  ================================================================  ===============
 run             contents                                                          review findings
 ==============  ================================================================  ===============
-``workload``    Four back-to-back symbols at full loading, G = 32 and beta = 16.  none
-                Prints the throughput and the window of the sustained part.
-``latency``     One symbol at G = 1,024 and one at G = 32, both with beta = 0,    O1, L1, L3, L4
-                and their latency from the strobe pin. Bursts with the MAC
+``workload``    Four back-to-back symbols at full loading, G = 32 and beta = 16.  W1
+                Prints the throughput, the strobe lead and the window of the
+                sustained part.
+``latency``     One symbol at G = 1,024 and one at G = 32, both with beta = 0,    O1, L1, L3, L4,
+                and their latency from the strobe pin. Bursts with the MAC        W1
                 clock 100 ppm fast and slow. Four back-to-back symbols at
                 full loading, G = 1,024 and beta = 128, and their
-                throughput. Every reset in mid-traffic, alone
+                throughput and strobe lead. Every reset in mid-traffic, alone
                 and together, and swept over a word and strobe crossing. A
                 LONG event with a DP_RESET that begins on the edge where
                 STATUS takes it and one cycle earlier.
@@ -59,7 +71,8 @@
                 ends it. The transmitter stopped and restarted between the
                 words of a symbol. Table, codebook, twiddle and GUARD writes
                 refused during a burst. The transmitter stopped in the first
-                cycles of a symbol. A strobe dropped in a full slot. Both
+                cycles of a symbol. The FIFO filled to its last entry, and
+                one word too many. A strobe dropped in a full slot. Both
                 window cases, each symbol of the G = 32, beta = 16 case sent
                 alone, and both saturation cases.
 ``spi``         Register reads and defaults, the GUARD rules, short and foreign   O2, B2
@@ -73,13 +86,15 @@
                 stream at G = 64 and beta = 8.
 ==============  ================================================================  ===============
 
-The names ``window``, ``drop``, ``resets``, ``saturation`` and ``figures`` run
-those parts of the ``loading`` and ``latency`` runs alone, which is quicker
-while debugging. ``figures`` holds the latency cases at both guard limits and
-the sustained symbols at G = 1,024.
-
-The bench prints ``FIGURE tx_msps`` and ``FIGURE tx_msps_short_guard`` in
-the ``workload`` run, ``FIGURE tx_msps_long_guard``,
+The names ``window``, ``drop``, ``fifo``, ``resets``, ``saturation`` and
+``figures`` run those parts of the ``loading`` and ``latency`` runs alone,
+which is quicker while debugging. ``fifo`` is the FIFO filled to its last
+entry, and ``figures`` holds the latency cases at both guard limits and the
+sustained symbols at G = 1,024.
+
+The bench prints ``FIGURE tx_msps``, ``FIGURE tx_msps_short_guard`` and
+``FIGURE strobe_lead_short_guard_cycles`` in the ``workload`` run,
+``FIGURE tx_msps_long_guard``, ``FIGURE strobe_lead_long_guard_cycles``,
 ``FIGURE latency_short_guard_cycles`` and ``FIGURE latency_long_guard_cycles``
 in the ``latency`` run, and ``FIGURE workload_start_ns`` and
 ``FIGURE workload_end_ns`` around the sustained part of the workload run,
@@ -99,8 +114,18 @@
 The first symbol of a burst is sent when the previous burst has left the pins.
 Each later symbol of the burst has its strobe placed within the running slot
 (early, middle, late or at random), after its words, so that it queues. A
-strobe marked for dropping follows the queued one within the same slot. Any
-strobe that cannot be sent before its grid point fails the run.
+strobe marked for dropping follows the queued one within the same slot. The
+grid point of a queued strobe is counted in MAC cycles, a whole number of
+slots after the ``mac_clk`` edge that sampled the burst's first strobe, and a
+strobe sampled after it fails the run.
+
+The strobe lead is the number of MAC cycles by which a queued strobe comes
+before its grid point. At full loading the words of a symbol take nearly a
+whole slot, so a strobe sent right after its words shows how much time the
+words had to spare (review finding W1). The two ``strobe_lead`` figures give
+the smallest lead of such strobes over the sustained symbols at G = 32 and at
+G = 1,024, and a NOTE line gives the largest. Strobes that waited for their
+place in the slot do not count, and a case without any fails.
 
 The monitor takes a burst's first sample from the first cycle in which either
 port is non-zero or a transmit enable is high, and then compares the whole
@@ -150,6 +175,18 @@
 rises, and the next write sets it again. The second symbol is queued behind
 the short one, and the bench compares its slot of the burst exactly.
 
+The FIFO is filled to its last entry while the unpacker takes no words. The
+bench finds the longest stretch of carriers without bits in the walk of the
+``heavy_notched`` case (77 carriers, by the row addresses of the
+specification), sends the words up to the carrier just before it, and waits
+2,100 MAC cycles, so that the unpacker has taken them all and waits for that
+carrier's bits. The rest of the words then follow back to back. The unpacker
+takes a word or two and walks the stretch, so the FIFO fills from empty and
+only ``mac_buf_free`` stops the MAC. The six words sent after the flag falls
+must all be kept, with no STATUS event and the symbol exact. A second trial
+repeats this with seven words after the fall, and the seventh must be lost
+with an OVERFLOW event, which shows that the six filled the FIFO.
+
 In scan mode the SPI logic runs on ``core_clk`` and ``spi_cs_n`` resets
 nothing, so after the scan-mode chip reset the bench reads ID, CTRL and GUARD
 in one transfer that starts at the first rising edge after ``rst_n``, with
@@ -190,7 +227,7 @@
 symbol at G = 32 and beta = 16 is compared except for the 16 samples that
 overlap the other symbol of its case, since the vectors hold only their sum.
 
-Simulated time is 3.6 ms for ``workload``, 10.7 ms for ``latency``, 16.6 ms
+Simulated time is 3.6 ms for ``workload``, 10.7 ms for ``latency``, 16.9 ms
 for ``loading`` and 0.7 ms for ``spi``. On the shared 15-core machine the four
 runs took 28 to 32 s together in our last runs. Under load from other jobs
 they had taken up to 37 s before the G = 1,024 throughput case was added, and
diff -ruN a/tb/cutworm_tb.sv b/tb/cutworm_tb.sv
--- a/tb/cutworm_tb.sv
+++ b/tb/cutworm_tb.sv
@@ -1037,28 +1037,65 @@
     end
   endtask
 
-  // MAC driver
+  // MAC driver. The MAC may send mac_allowance more words after it sees
+  // mac_buf_free low, and after it sees the flag high again it waits a
+  // restart delay of 2 to mac_restart_limit MAC cycles, drawn for each rise.
   bit mac_request = 1'b0;
   bit mac_request_valid = 1'b0;
   logic [15:0] mac_request_data = '0;
   bit mac_request_strobe = 1'b0;
   bit mac_request_forced = 1'b0;
-  int mac_allowance = 4;
+  int mac_late_words = 6;
+  int mac_allowance = 6;
+  int mac_restart_limit = 6;
   int mac_words_after_fall = 0;
+  int mac_restart_wait = 0;
+  bit mac_flag_low = 1'b0;
+  bit mac_restart_skip = 1'b0;
+  int unsigned mac_restart_state = 1;
+  longint mac_words_sent = 0;
   int mac_wait_cycles = 0;
   bit traffic_stop = 1'b0;
   longint strobe_core_cycle = 0;
   longint strobe_mac_cycle = 0;
 
+  // Restart delays come from a generator of their own, so that +seed sets them in any simulator.
+  function automatic int mac_restart_delay();
+    if (mac_restart_skip || mac_restart_limit <= 2) begin
+      return mac_restart_skip ? 0 : mac_restart_limit;
+    end
+    mac_restart_state ^= mac_restart_state << 13;
+    mac_restart_state ^= mac_restart_state >> 17;
+    mac_restart_state ^= mac_restart_state << 5;
+    return 2 + int'(mac_restart_state % 32'(mac_restart_limit - 1));
+  endfunction
+
+  // Flag as the MAC sees it
+  task automatic mac_follow_flag();
+    if (mac_buf_free === 1'b1) begin
+      if (mac_flag_low) begin
+        mac_flag_low = 1'b0;
+        mac_words_after_fall = 0;
+        mac_restart_wait = mac_restart_delay();
+        mac_restart_skip = 1'b0;
+      end else if (mac_restart_wait > 0) begin
+        mac_restart_wait--;
+      end
+    end else begin
+      mac_flag_low = 1'b1;
+      mac_restart_wait = 0;
+    end
+  endtask
+
   function automatic bit mac_may_send();
     if (mac_buf_free === 1'b1) begin
-      mac_words_after_fall = 0;
-      return 1'b1;
+      return mac_restart_wait == 0;
     end
     return mac_words_after_fall < mac_allowance;
   endfunction
 
   always @(negedge mac_clk) begin
+    mac_follow_flag();
     if (mac_request && (mac_request_forced || mac_may_send())) begin
       mac_valid = mac_request_valid;
       mac_data = mac_request_valid ? mac_request_data : 16'($urandom);
@@ -1066,6 +1103,9 @@
       if (mac_buf_free !== 1'b1) begin
         mac_words_after_fall++;
       end
+      if (mac_request_valid) begin
+        mac_words_sent++;
+      end
       mac_request = 1'b0;
       mac_wait_cycles = 0;
     end else begin
@@ -1081,9 +1121,12 @@
     end
   end
 
-  // After a reset the MAC waits for mac_buf_free to rise, so that no word goes into a FIFO in reset.
+  // After a reset the MAC waits for mac_buf_free to rise, so that no word goes into a FIFO in reset. It then
+  // sends at once, so that the first cycle with the flag high is tested.
   task automatic mac_forget_credit();
     mac_words_after_fall = mac_allowance;
+    mac_flag_low = 1'b1;
+    mac_restart_skip = 1'b1;
   endtask
 
   task automatic mac_put(bit valid, logic [15:0] data, bit strobe, bit forced);
@@ -1115,6 +1158,18 @@
   int played_drops = 0;
   longint burst_strobe_mac = 0;
 
+  // Lead of the queued strobes over their grid points, counted where a
+  // strobe follows its words at once rather than its placement
+  int lead_count = 0;
+  longint lead_min = 0;
+  longint lead_max = 0;
+
+  // Pause before a word, and a burst left unchecked, for the FIFO bound check
+  int pause_word = -1;
+  int pause_cycles = 0;
+  bit pause_done = 1'b0;
+  bit play_unchecked = 1'b0;
+
   bit play_request = 1'b0;
   int play_first = 0;
   int play_last = 0;
@@ -1160,6 +1215,8 @@
     int offset;
     longint target;
     longint latest;
+    longint lead;
+    bit follows;
     burst_t expected;
 
     burst = -1;
@@ -1176,6 +1233,10 @@
       // Words
       words_start = mac_cycle;
       for (int w = 0; w < int'(sym_words[k]) - int'(last_with_strobe) && !traffic_stop; w++) begin
+        if (w == pause_word) begin
+          mac_wait_until(mac_cycle + pause_cycles);
+          pause_done = 1'b1;
+        end
         mac_put(1'b1, case_words[sym_first_word[k] + w], 1'b0, 1'b0);
       end
       words_end = mac_cycle;
@@ -1206,11 +1267,8 @@
         end
         target = burst_strobe_mac + longint'(in_burst - 1) * case_slot + offset;
         latest = burst_strobe_mac + longint'(in_burst) * case_slot;
+        follows = (mac_cycle >= target);
         mac_wait_until(target);
-        if (mac_cycle > latest) begin
-          fail($sformatf("%s symbol %0d: its words were not in before its slot (MAC cycle %0d, latest %0d)",
-                         case_name, k, mac_cycle - burst_strobe_mac, latest - burst_strobe_mac));
-        end
       end
       while (strobe_hold && !traffic_stop) begin
         @(posedge mac_clk);
@@ -1228,6 +1286,20 @@
       if (traffic_stop) begin
         break;
       end
+
+      // A queued strobe must be taken on its grid point at the latest
+      if (!dropped && !new_burst) begin
+        lead = latest - strobe_mac_cycle;
+        if (lead < 0) begin
+          fail($sformatf("%s symbol %0d: strobe taken in MAC cycle %0d of the burst, %0d after its grid point",
+                         case_name, k, strobe_mac_cycle - burst_strobe_mac, -lead));
+        end
+        if (follows) begin
+          lead_min = (lead_count == 0 || lead < lead_min) ? lead : lead_min;
+          lead_max = (lead_count == 0 || lead > lead_max) ? lead : lead_max;
+          lead_count++;
+        end
+      end
       if (verbose) begin
         $display("NOTE %s symbol %0d: %0d words in %0d MAC cycles, strobe at MAC cycle %0d of the burst", case_name, k,
                  sym_words[k], words_end - words_start, new_burst ? 0 : strobe_mac_cycle - burst_strobe_mac);
@@ -1247,6 +1319,11 @@
         end
         expected = make_burst(int'(sym_burst[k]), sym_index_in_burst[k], count,
                               $sformatf("%s %0d.%0d", case_name, sym_burst[k], sym_index_in_burst[k]));
+        expected.dont_care = play_unchecked;
+        expected.latency_reference = !play_unchecked;
+        if (play_unchecked) begin
+          expected.label = {expected.label, " unchecked"};
+        end
         if (repeat_count > 0) begin
           expected.length = repeat_count * case_slot;
           expected.period = case_slot;
@@ -1285,6 +1362,7 @@
     case_samples = 0;
     case_matched_a = 0;
     case_matched_b = 0;
+    lead_count = 0;
     check_begin(label);
     drops = played_drops;
     play_symbols(0, case_symbols - 1);
@@ -1346,14 +1424,31 @@
     msps = samples * 1000.0 / elapsed_ns;
   endtask
 
+  // Smallest lead of a queued strobe over its grid point in the case just run
+  task automatic strobe_lead(string label, string figure);
+    check_begin({label, " strobe lead"});
+    if (lead_count == 0) begin
+      fail("no queued strobe followed its words");
+    end else if (lead_min < 0) begin
+      fail($sformatf("a queued strobe came %0d MAC cycles after its grid point", -lead_min));
+    end
+    check_end($sformatf("%0d queued strobes from %0d to %0d MAC cycles ahead of their grid points", lead_count,
+                        lead_min, lead_max));
+    if (lead_count > 0) begin
+      $display("FIGURE %s %0d", figure, lead_min);
+      $display("NOTE %s: largest strobe lead %0d cycles", label, lead_max);
+    end
+  endtask
+
   // Tests
   // Workload
   task automatic test_workload();
     real msps;
     strobe_place = PlaceEarly;
-    mac_allowance = 4;
+    mac_allowance = mac_late_words;
     run_case("workload", "workload");
     case_throughput("workload, G 32", msps);
+    strobe_lead("workload, G 32", "strobe_lead_short_guard_cycles");
     $display("FIGURE tx_msps %0.2f", msps);
     $display("FIGURE tx_msps_short_guard %0.2f", msps);
     $display("FIGURE workload_start_ns %0.0f", case_first_start_ns);
@@ -1379,7 +1474,7 @@
     check_end("");
     set_mac_ppm(0);
     strobe_with_word = 1'b0;
-    mac_allowance = 4;
+    mac_allowance = mac_late_words;
   endtask
 
   // Latency at both guard limits, throughput at the longest, MAC clock offsets and resets
@@ -1410,6 +1505,7 @@
     strobe_place = PlaceEarly;
     run_case("sustained_long", "sustained symbols, G 1024, beta 128");
     case_throughput("sustained symbols, G 1024", msps);
+    strobe_lead("sustained symbols, G 1024", "strobe_lead_long_guard_cycles");
     $display("FIGURE tx_msps_long_guard %0.2f", msps);
   endtask
 
@@ -1718,6 +1814,161 @@
     check_end($sformatf("irq for the short symbol in cycle %0d after its strobe", short_irq));
   endtask
 
+  // Longest stretch of the walk without bits, and the word count that leaves
+  // the unpacker waiting for the bits of the carrier just before it. The walk
+  // follows the table's row addresses, the low half of a row before the high.
+  task automatic find_quiet_stretch(output int words, output int length);
+    int row_carrier [0:1023];
+    int order [0:2046];
+    int bits [0:2046];
+    int total;
+    int code;
+    int need;
+    int zeros;
+    int t;
+    int row;
+    int candidate;
+    int previous_total;
+
+    for (int u = 1; u <= 1024; u++) begin
+      t = 0;
+      while (((u >> t) & 1) == 0) begin
+        t++;
+      end
+      row = (u == 1024) ? 0 : (1 << (9 - t)) + (u >> (t + 1));
+      row_carrier[row] = u;
+    end
+    order[0] = 1024;
+    for (int r = 1; r < 1024; r++) begin
+      order[2 * r - 1] = row_carrier[r];
+      order[2 * r] = 2048 - row_carrier[r];
+    end
+    for (int position = 0; position < 2047; position++) begin
+      bits[position] = 0;
+      for (int stream = 0; stream < 2; stream++) begin
+        code = int'(case_table[order[position] - 1][8 + 4 * stream +: 4]);
+        bits[position] += (code <= 12) ? code : 0;
+      end
+    end
+
+    // A stretch counts if a whole number of words ends within its carrier's bits
+    words = -1;
+    length = 0;
+    total = 0;
+    zeros = 0;
+    previous_total = 0;
+    for (int position = 0; position < 2047; position++) begin
+      if (bits[position] == 0) begin
+        zeros++;
+        continue;
+      end
+      if (zeros > length && position - zeros > 0) begin
+        need = bits[position - zeros - 1];
+        candidate = (previous_total + 15) / 16;
+        if (16 * candidate < previous_total + need) begin
+          words = candidate;
+          length = zeros;
+        end
+      end
+      zeros = 0;
+      previous_total = total;
+      total += bits[position];
+    end
+  endtask
+
+  // One fill. The words up to the stretch go first, and the pause lets the
+  // unpacker take them all and wait at the carrier before it. The rest
+  // follow back to back with the given number of words after the fall. The
+  // pause is longer than a walk of all 1,024 rows at one row every second
+  // cycle.
+  task automatic fifo_fill_trial(int words, int allowance, output int before_fall, output int after_fall,
+                                 output logic [31:0] events);
+    logic [31:0] value;
+    longint first;
+
+    soft_reset(CtrlDpReset, 1'b0);
+    mac_forget_credit();
+    clear_status();
+    pause_word = words;
+    pause_cycles = 2100;
+    pause_done = 1'b0;
+    play_unchecked = (allowance > mac_late_words);
+    before_fall = -1;
+    after_fall = 0;
+    fork
+      play_symbols(0, 0);
+      begin
+        wait (pause_done);
+        mac_allowance = allowance;
+        first = mac_words_sent;
+        while (play_request && !(mac_flag_low && mac_words_after_fall >= allowance)) begin
+          @(posedge mac_clk);
+        end
+        if (mac_flag_low) begin
+          after_fall = mac_words_after_fall;
+          before_fall = int'(mac_words_sent - first) - after_fall;
+        end
+        mac_allowance = mac_late_words;
+      end
+    join
+    wait_bursts_done();
+    pause_word = -1;
+    play_unchecked = 1'b0;
+    reg_read(RegStatus, value);
+    events = value & StatusEvents;
+    clear_status();
+  endtask
+
+  // FIFO filled to its bound. While the unpacker walks a long stretch of
+  // carriers without bits it takes no words, so the FIFO fills from empty
+  // and the flag alone stops the MAC. Every word sent after the fall must be
+  // kept and the symbol must come out exactly. A second trial sends one word
+  // more, which must be lost, so that the first one shows the FIFO full.
+  task automatic check_fifo_bound();
+    int words;
+    int length;
+    int before_fall;
+    int after_fall;
+    int probe_before;
+    int probe_after;
+    logic [31:0] events;
+    logic [31:0] value;
+
+    check_begin({"FIFO filled to its bound, ", case_name});
+    find_quiet_stretch(words, length);
+    if (words < 0 || length < 48 || int'(sym_words[0]) < words + 24) begin
+      fail($sformatf("bench fault: no stretch of 48 carriers without bits in %s symbol 0", case_name));
+    end else begin
+      fifo_fill_trial(words, mac_late_words, before_fall, after_fall, events);
+      if (after_fall != mac_late_words) begin
+        fail($sformatf("the MAC sent %0d words after the fall, not %0d", after_fall, mac_late_words));
+      end
+      expect_equal("STATUS events after the fill", events, 32'h0);
+      reg_read(RegSymbols, value);
+      expect_equal("SYMBOLS after the fill", value, 32'h1);
+
+      // One word too many
+      fifo_fill_trial(words, mac_late_words + 1, probe_before, probe_after, events);
+      if (probe_before != before_fall || probe_after != mac_late_words + 1) begin
+        fail($sformatf("the second fill sent %0d words before the fall and %0d after it, the first %0d before it",
+                       probe_before, probe_after, before_fall));
+      end
+      expect_equal("STATUS.OVERFLOW after one word too many", events & (32'h1 << StatusOverflow),
+                   32'h1 << StatusOverflow);
+    end
+    soft_reset(CtrlDpReset, 1'b0);
+    mac_forget_credit();
+    check_end($sformatf("pause before word %0d, %0d carriers without bits, %0d words before the fall and %0d after it",
+                        words, length, before_fall, after_fall));
+  endtask
+
+  // FIFO bound alone
+  task automatic test_fifo();
+    load_case("heavy_notched");
+    configure_case();
+    check_fifo_bound();
+  endtask
+
   // Loadings, drops and windows
   task automatic test_loading();
     int played_before;
@@ -1750,6 +2001,7 @@
     check_status(32'h0, chip_symbol_number);
     check_end("");
     check_stops_at_symbol_start();
+    check_fifo_bound();
 
     test_drop();
     test_window();
@@ -2550,8 +2802,12 @@
     void'($value$plusargs("seed=%d", seed));
     keep_going = $test$plusargs("keep_going");
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("mac_allowance=%d", mac_late_words));
+    void'($value$plusargs("mac_restart=%d", mac_restart_limit));
+    mac_allowance = mac_late_words;
     void'($urandom(seed));
     mac_phase_ps = 1000 + int'($urandom % 8000);
+    mac_restart_state = 32'h9E37_79B9 ^ 32'(seed);
 
     // Power-on reset at its minimum length, clocks running. Asynchronous resets act on an edge in simulation,
     // so rst_n falls after time 0 and spi_cs_n rises after it, which also resets the SPI transfer logic.
@@ -2564,8 +2820,10 @@
     xcheck_on = 1'b1;
     afe_clock_check_on = 1'b1;
     monitor_on = 1'b1;
-    $display("NOTE test %s, seed %0d, core period %0.3f ns, MAC phase %0d ps", test_name, seed,
-             core_half_ps * 2 / 1000.0, mac_phase_ps);
+    $display("NOTE test %s, seed %0d, core period %0.3f ns, MAC phase %0d ps, %0d words after a fall, restart %s",
+             test_name, seed, core_half_ps * 2 / 1000.0, mac_phase_ps, mac_late_words,
+             (mac_restart_limit > 2) ? $sformatf("2 to %0d cycles", mac_restart_limit)
+                                     : $sformatf("%0d cycles", mac_restart_limit));
 
     case (test_name)
       "workload": test_workload();
@@ -2576,6 +2834,7 @@
       "saturation": test_saturation();
       "window": test_window();
       "drop": test_drop();
+      "fifo": test_fifo();
       "resets": test_resets();
       default: fail({"unknown test ", test_name});
     endcase
