diff --git a/tb/crossing_tb.sv b/tb/crossing_tb.sv
index fd925a9..280037f 100644
--- a/tb/crossing_tb.sv
+++ b/tb/crossing_tb.sv
@@ -83,9 +83,11 @@ module crossing_tb;
   endfunction
 
   realtime clk_period = period_setting("period_ns", 0.889);
+  realtime cfg_nominal = period_setting("cfg_period_ns", 4.0);
   int seed = setting("seed", 1);
   int core_reset_total = setting("core_resets", 200);
   int cfg_reset_total = setting("cfg_resets", 40);
+  int error_reset_total = setting("cfg_error_resets", 24);
   int late_window_ps = setting("late_window_ps", 889);
   realtime mixed_time = 25000.0;
   realtime saturated_time = 10000.0;
@@ -195,36 +197,44 @@ module crossing_tb;
 
   // clocks
   realtime next_cfg_rise = 0.0;
-  realtime cfg_period = 4.0;
+  realtime cfg_period = cfg_nominal;
+  longint clk_halves = 0;
+
+  function automatic longint whole_ps(realtime value);
+    return longint'(value * 1000.0);
+  endfunction
 
   // Edges are placed on whole picoseconds, so a period of 0.7995 ns runs as
   // periods of 799 and 800 ps in turn.
+  function automatic longint clk_edge_ps(longint half);
+    return half * longint'(clk_period * 10000.0) / 20;
+  endfunction
+
   initial begin
-    longint tenths;
     longint now_ps;
     longint edge_ps;
-    tenths = longint'(clk_period * 10000.0);
     now_ps = 0;
     for (longint half = 1; ; half++) begin
-      edge_ps = half * tenths / 20;
+      edge_ps = clk_edge_ps(half);
       #((edge_ps - now_ps) / 1000.0);
+      clk_halves = half;
       clk = ~clk;
       now_ps = edge_ps;
     end
   end
 
-  // cfg_clk runs at 4 ns plus 0 to 6 ps drawn each cycle, so its phase
-  // against clk drifts by about 3 ps a cycle
+  // cfg_clk runs at +cfg_period_ns= (4 ns by default) plus 0 to 6 ps drawn
+  // each cycle, so its phase against clk drifts by about 3 ps a cycle
   initial begin
     realtime low;
     process::self().srandom(seed * 7 + 1);
     forever begin
-      low = 2.0 + ($urandom % 7) * 0.001;
-      cfg_period = low + 2.0;
+      low = cfg_nominal / 2.0 + ($urandom % 7) * 0.001;
+      cfg_period = low + cfg_nominal / 2.0;
       next_cfg_rise = $realtime + low;
       cfg_clk = 1'b0;
       #(low) cfg_clk = 1'b1;
-      #2.0;
+      #(cfg_nominal / 2.0);
     end
   end
 
@@ -232,6 +242,7 @@ module crossing_tb;
   bit mirror = 1'b1;
   bit high_rates = 1'b0;
   int error_budget = 0;
+  logic [15:0] error_final = '0;
   bit reset_armed = 1'b0;
   bit power_up_done = 1'b0;
   int core_resets = 0;
@@ -251,9 +262,34 @@ module crossing_tb;
 
   logic [15:0] saturation_model = '0;
 
+  // error rounds
+  bit quiet = 1'b0;
+  bit error_round = 1'b0;
+  bit error_armed = 1'b0;
+  realtime error_time = 0.0;
+  realtime error_counted_at = -1.0;
+  realtime error_launched_at = -1.0;
+  realtime error_taken_at = -1.0;
+  int error_level = -1;
+
   always @(posedge cfg_clk)
     last_cfg_rise = $realtime;
 
+  always @(posedge error_counted)
+    if (error_round && error_counted_at < 0.0)
+      error_counted_at = $realtime;
+
+  // the first copy that carries the error, and the level its request toggles to
+  always @(posedge clk)
+    if (error_round && error_launched_at < 0.0 && dut.status_launch && dut.error_event) begin
+      error_launched_at = $realtime;
+      error_level = !dut.u_status_link.request;
+    end
+
+  always @(posedge cfg_clk)
+    if (error_round && error_taken_at < 0.0 && dut.status_take && dut.arrived_error)
+      error_taken_at = $realtime;
+
   initial begin
     int running;
     int burst_left;
@@ -310,6 +346,7 @@ module crossing_tb;
             step = error_budget;
           error_budget -= step;
           next_error = 17'(error_count) + 17'(step) > 17'h0ffff ? 16'hffff : error_count + 16'(step);
+          error_final = next_error;
         end
       end
       next_subset = rst ? 16'd0 : running >= CORE_START && $urandom % 1500 == 0 ? subset_count + 16'd1 : subset_count;
@@ -368,6 +405,15 @@ module crossing_tb;
       end else if (reset_edge) begin
         burst_left = 0;
       end
+      // In an error round the core counts one error alone, a clipped pulse
+      // while ERROR_COUNT mirrors the clipped count. It is counted at the first
+      // clk edge from error_time on.
+      if (quiet)
+        next_clipped = 1'b0;
+      if (error_armed && $realtime + clk_period >= error_time) begin
+        next_clipped = 1'b1;
+        error_armed = 1'b0;
+      end
       ratio_clipped <= next_clipped;
 
       // Core resets start after a random wait (mode 0), in the cycle in which
@@ -400,7 +446,7 @@ module crossing_tb;
           reset_left = length;
           core_resets++;
           reset_started = $realtime;
-          release_time = $realtime + length * clk_period;
+          release_time = clk_edge_ps(clk_halves + 2 * length) / 1000.0;
           phase_bins[int'(($realtime - last_cfg_rise) / cfg_period * 8.0) % 8]++;
           reset_armed = 1'b0;
           reset_wait = -1;
@@ -504,7 +550,7 @@ module crossing_tb;
       access_oldest = cfg_edge_count > AGE_CFG_CYCLES ? cfg_edges[(cfg_edge_count - 1 - AGE_CFG_CYCLES) % 8] : 0.0;
       access_oldest -= AGE_CLK_CYCLES * clk_period;
       if (reset_end >= 0.0) begin
-        if ($realtime > reset_end && $realtime - reset_end < cfg_period + 0.0005)
+        if (whole_ps($realtime) > whole_ps(reset_end) && whole_ps($realtime) - whole_ps(reset_end) <= whole_ps(cfg_period))
           first_cycle_reads++;
         reset_end = -1.0;
       end
@@ -650,6 +696,107 @@ module crossing_tb;
       read_pair();
   endtask
 
+  // A configuration reset with a format error counted from just before its
+  // start to just after it. The error must set format_error after the reset,
+  // unless its copy was taken before the reset started, which can set the flag
+  // again or not.
+  int error_resets = 0;
+  int error_taken_before = 0;
+  int error_levels [2] = '{0, 0};
+  int error_in_flight = 0;
+  realtime error_offset_least = 1.0e9;
+  realtime error_offset_most = -1.0e9;
+
+  task automatic cfg_error_round();
+    logic [31:0] data;
+    int tries = 0;
+    int ahead;
+    realtime start;
+    realtime offset;
+    realtime earliest;
+    realtime latest;
+    string when;
+
+    // the core quiet, ERROR_COUNT settled and the flags clear
+    quiet = 1'b1;
+    idle(2);
+    do begin
+      read(ERROR_COUNT, data);
+      tries++;
+    end while (data[15:0] !== error_count && tries < 50);
+    if (data[15:0] !== error_count)
+      fail("read", $sformatf("ERROR_COUNT reads %h, the core holds %h", data[15:0], error_count));
+    access(1'b1, STATUS, FLAGS, data);
+    read(STATUS, data);
+    if (data & FORMAT_ERROR)
+      fail("format_error", $sformatf("STATUS.format_error set before a configuration reset with an error, ERROR_COUNT settled at %h", error_count));
+
+    // The reset starts at the cfg_clk edge after `ahead` falling edges from
+    // here, and the error is counted from three cfg_clk and three clk periods
+    // before that edge to four clk periods after it.
+    ahead = 4 + int'($ceil(3.0 * clk_period / cfg_nominal));
+    start = next_cfg_rise + ahead * cfg_nominal;
+    earliest = -3.0 * (cfg_nominal + clk_period);
+    latest = 4.0 * clk_period;
+    error_time = start + earliest + ($urandom % 1001) * 0.001 * (latest - earliest);
+    error_counted_at = -1.0;
+    error_launched_at = -1.0;
+    error_taken_at = -1.0;
+    error_level = -1;
+    error_round = 1'b1;
+    error_armed = 1'b1;
+    idle(ahead);
+    start = next_cfg_rise;
+    cfg_rst = 1'b1;
+    recovering = 1'b1;
+    count_before_ready = 1'b0;
+    idle(2 + $urandom % 7);
+    cfg_rst = 1'b0;
+    reset_end = $realtime;
+    read(SATURATION_COUNT, data);
+    tries = 0;
+    while (recovering && tries < 100) begin
+      read(STATUS, data);
+      if (recovering)
+        read(($urandom % 3) ? SATURATION_COUNT : ERROR_COUNT, data);
+      tries++;
+    end
+    if (recovering)
+      fail("ready", "core_ready did not return after a configuration reset");
+    repeat (3)
+      read_pair();
+    repeat (AGE_CLK_CYCLES)
+      @(posedge clk);
+    idle(AGE_CFG_CYCLES);
+    read(STATUS, data);
+    error_round = 1'b0;
+    error_resets++;
+
+    if (error_counted_at < 0.0) begin
+      error_armed = 1'b0;
+      fail("coverage", $sformatf("no error counted in configuration reset round %0d", error_resets));
+    end else if (error_taken_at >= 0.0 && error_taken_at < start) begin
+      error_taken_before++;
+    end else begin
+      offset = error_counted_at - start;
+      if (offset < error_offset_least)
+        error_offset_least = offset;
+      if (offset > error_offset_most)
+        error_offset_most = offset;
+      if (error_level >= 0)
+        error_levels[error_level]++;
+      if (error_launched_at >= 0.0 && error_launched_at < start)
+        error_in_flight++;
+      when = error_launched_at < 0.0 ? "no copy sent" : $sformatf("its copy sent %0.3f ns %s with the request at %0d",
+             error_launched_at < start ? start - error_launched_at : error_launched_at - start,
+             error_launched_at < start ? "before it" : "after it", error_level);
+      if (!(data & FORMAT_ERROR))
+        fail("format_error, configuration reset", $sformatf("STATUS.format_error clear after a configuration reset, an error counted %0.3f ns %s its first edge, %s",
+             offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after", when));
+    end
+    quiet = 1'b0;
+  endtask
+
   // core reset alone during clipped bursts
   task automatic core_reset_round();
     logic [31:0] data;
@@ -662,7 +809,10 @@ module crossing_tb;
     error_budget = 1 + $urandom % 300;
     while (error_budget > 0)
       read_any();
-    errors = error_count;
+    // The count is taken from error_final, which the clk edge that spends the
+    // last of the budget sets at once. error_count is still one step old when
+    // this falling cfg_clk edge shares its time with that clk edge.
+    errors = error_final;
     tries = 0;
     do begin
       read(ERROR_COUNT, data);
@@ -677,13 +827,15 @@ module crossing_tb;
     repeat ($urandom % 4)
       read(SATURATION_COUNT, data);
 
-    // reads go on until the reset starts and while it runs, and one is
-    // sampled in the first cfg_clk cycle after it
+    // Reads go on until the reset starts and while it runs, and one is
+    // sampled in the first cfg_clk cycle after it. A cfg_clk edge at the
+    // release itself still sees the core in reset, so that read must wait for
+    // the edge after it.
     reset_armed = 1'b1;
     while (reset_armed)
       read(SATURATION_COUNT, data);
     forever begin
-      if (next_cfg_rise > release_time)
+      if (whole_ps(next_cfg_rise) > whole_ps(release_time))
         break;
       if (release_time > $realtime + 6.1)
         read(($urandom % 2) ? STATUS : SATURATION_COUNT, data);
@@ -725,7 +877,8 @@ module crossing_tb;
 
   initial begin
     int late [string];
-    int late_least;
+    int late_periods [string];
+    bit late_possible [string];
     bit race_possible;
     string text;
     process::self().srandom(seed * 7 + 3);
@@ -740,8 +893,12 @@ module crossing_tb;
 
     // mixed bursts, then configuration resets, then saturation
     traffic($realtime + mixed_time);
-    for (int i = 0; i < cfg_reset_total; i++)
-      cfg_reset_round();
+    for (int i = 0; i < cfg_reset_total || i < error_reset_total; i++) begin
+      if (i < cfg_reset_total)
+        cfg_reset_round();
+      if (i < error_reset_total)
+        cfg_error_round();
+    end
     high_rates = 1'b1;
     while (saturated_at < 0 || $realtime < saturated_time_start + saturated_time)
       traffic($realtime + 1000.0);
@@ -762,26 +919,46 @@ module crossing_tb;
     late["cfg seen"] = dut.u_reset_join.u_cfg_seen_sync.late_count;
     late["core hold"] = dut.u_reset_join.u_core_hold_sync.late_count;
     late["core seen"] = dut.u_reset_join.u_core_seen_sync.late_count;
-    late_least = 1 << 30;
-    foreach (late[name])
-      if (late[name] < late_least)
-        late_least = late[name];
+
+    // Most synchronizer inputs change at edges of the other clock, whose phase
+    // drifts, or at clk edges that the core picks, so late resolution is
+    // always required of them. The config acknowledge and core seen change
+    // only a bounded number of clk periods after a cfg_clk edge, and are
+    // required only where those periods and the late window reach past the
+    // shortest cfg_clk period. The acknowledge changes in a take or a clear,
+    // at most 4 periods after the edge that toggled the request or raised cfg
+    // hold or cfg seen (to the first clk edge, a late cycle, the second flop,
+    // the acknowledge flop). Core seen rises at most 6 periods after cfg hold
+    // rises (the same first 3, then link reset, settled and seen) and falls
+    // sooner.
+    late_periods["config acknowledge"] = 4;
+    late_periods["core seen"] = 6;
+    foreach (late[name]) begin
+      late_possible[name] = !late_periods.exists(name)
+                            || late_periods[name] * clk_period + late_window_ps * 0.001 > cfg_nominal;
+      if (late_possible[name] && late[name] == 0)
+        fail("coverage", $sformatf("synchronizer %s never resolved late", name));
+    end
 
     if (core_resets < 50 || core_resets != core_reset_total)
       fail("coverage", $sformatf("%0d core resets run", core_resets));
     // The cycle after the link turns idle starts at most four clk periods
     // after the acknowledge's cfg_clk edge. Unless those periods and the late
-    // window reach past the shortest cfg_clk period of 4 ns, no core reset
-    // can start near the next edge, and mode 2 only ever times out.
-    race_possible = 4.0 * clk_period + late_window_ps * 0.001 > 4.0;
+    // window reach past the shortest cfg_clk period, no core reset can start
+    // near the next edge, and mode 2 only ever times out.
+    race_possible = 4.0 * clk_period + late_window_ps * 0.001 > cfg_nominal;
     if (launch_chances < 20 || (race_possible && race_chances < 10))
       fail("coverage", $sformatf("only %0d core resets met a copy due in their first cycle, %0d near a cfg_clk edge", launch_chances, race_chances));
     if (saturated_at < 0 || saturated_reads < 100)
       fail("coverage", $sformatf("saturation read %0d times", saturated_reads));
-    if (first_cycle_reads != core_resets + cfg_reset_total)
-      fail("coverage", $sformatf("%0d reads in the first cycle after a reset, %0d resets", first_cycle_reads, core_resets + cfg_reset_total));
-    if (late_least == 0)
-      fail("coverage", "a synchronizer never resolved late");
+    if (first_cycle_reads != core_resets + cfg_reset_total + error_reset_total)
+      fail("coverage", $sformatf("%0d reads in the first cycle after a reset, %0d resets", first_cycle_reads,
+           core_resets + cfg_reset_total + error_reset_total));
+    // A copy sent with the request at 0 meets an acknowledge returned to 0,
+    // so the rounds must send the error's copy at both levels.
+    if (error_resets != error_reset_total || error_levels[0] < 3 || error_levels[1] < 3)
+      fail("coverage", $sformatf("%0d configuration resets with an error, %0d and %0d checked with the request at 0 and 1",
+           error_resets, error_levels[0], error_levels[1]));
     foreach (bursts_by_rate[i])
       if (bursts_by_rate[i] == 0)
         fail("coverage", $sformatf("no burst at %0d%%", RATES[i]));
@@ -807,15 +984,23 @@ module crossing_tb;
       $display("crossing: core resets near a cfg_clk edge not required, 4 clk periods and the late window are %0.3f ns",
                4.0 * clk_period + late_window_ps * 0.001);
     $display("crossing: configuration resets %0d, reads of 0 before core_ready %0d, reads in the first cycle after a reset %0d",
-             cfg_reset_total, zero_before_ready, first_cycle_reads);
+             cfg_reset_total + error_reset_total, zero_before_ready, first_cycle_reads);
+    $display("crossing: configuration resets with an error %0d, its copy taken before the reset %0d, sent with the request at 0 %0d and at 1 %0d, in flight at the reset's first edge %0d",
+             error_resets, error_taken_before, error_levels[0], error_levels[1], error_in_flight);
+    $display("crossing: configuration resets with an error checked, counted from %0.3f to %0.3f ns after the reset's first edge",
+             error_offset_least, error_offset_most);
     // The bench drives the synchronized resets, so the pin synchronizer's
     // three cycles are added to the times measured here.
     $display("crossing: worst from a configuration reset to count_scale 0 at the core %0.3f ns plus 3 cfg_clk",
              worst_scale_return);
     $display("crossing: worst from a configuration reset to core_ready %0.3f ns plus 3 cfg_clk", worst_ready_after_cfg);
     $display("crossing: worst from a core reset to core_ready %0.3f ns plus 3 clk", worst_ready_after_core);
-    foreach (late[name])
+    foreach (late[name]) begin
       $display("crossing: synchronizer %s resolved late %0d times", name, late[name]);
+      if (!late_possible[name])
+        $display("crossing: synchronizer %s not required to resolve late, %0d clk periods and the late window are %0.3f ns, no more than the cfg_clk period of %0.3f ns",
+                 name, late_periods[name], late_periods[name] * clk_period + late_window_ps * 0.001, cfg_nominal);
+    end
     foreach (failures_by_kind[kind])
       $display("crossing: failures of kind %s: %0d", kind, failures_by_kind[kind]);
 
diff --git a/tb/osem_engine_tb.sv b/tb/osem_engine_tb.sv
index c2e85f3..0e2969f 100644
--- a/tb/osem_engine_tb.sv
+++ b/tb/osem_engine_tb.sv
@@ -2425,6 +2425,103 @@ module osem_engine_tb;
     end
   endtask
 
+  // format errors counted around a configuration reset
+  localparam int AROUND_TRIALS = 10;
+
+  // a subset's first beat whose four valid slots all carry a reserved bit
+  function automatic logic [255:0] reserved_first_beat();
+    logic [255:0] beat = reserved_beat(4);
+    beat[208] = 1'b1;
+    return beat;
+  endfunction
+
+  // a subset's first beat with every slot empty, which changes only SUBSET_COUNT
+  function automatic logic [255:0] empty_first_beat();
+    logic [255:0] beat = '0;
+    beat[195:180] = 16'd1000;
+    beat[205:196] = 10'd9;
+    beat[208] = 1'b1;
+    return beat;
+  endfunction
+
+  task automatic run_format_around_reset();
+    int error_index;
+    int empty_index;
+    int taken;
+    int length;
+    logic [31:0] errors;
+    logic [31:0] value;
+    real fall;
+    real fell_at;
+    real offset;
+    real taken_at;
+    string what;
+    step = "format errors around a configuration reset";
+    measure_clocks();
+    stream_gap_pct = 0;
+    error_index = total_beats;
+    add_beat(reserved_first_beat(), 1'b0);
+    empty_index = total_beats;
+    add_beat(empty_first_beat(), 1'b0);
+    analyse_stream();
+    set_control(IRQ_ERROR);
+    reg_read(ERROR_COUNT, errors);
+    errors &= COUNT_BITS;
+    if (errors > 32'hffff - 4 * AROUND_TRIALS) fail($sformatf("ERROR_COUNT %0d before the errors around configuration resets", errors));
+
+    for (int trial = 0; trial < AROUND_TRIALS; trial++) begin
+      // One more status copy in every other trial, so that the copy of the errors
+      // leaves with the request at either level.
+      if (trial % 2) begin
+        stream_run(empty_index, empty_index + 1);
+        status_age();
+      end
+      reg_write(STATUS, FLAG_BITS);
+      reg_expect(STATUS, FLAG_BITS, 32'h0, "before errors around a configuration reset");
+
+      // cfg_rst_n falls half a cycle after E0, and the beat is taken from
+      // `offset` ns after that on, from 2 ns before the fall to 12 ns after it
+      offset = -2.0 + 1.5 * trial;
+      length = 5 - (trial / 2) % 4;
+      wait (cfg_done_count == cfg_q_tail);
+      @(posedge cfg_clk);
+      fall = $realtime + 1.5 * cfg_ns;
+      taken = stream_taken;
+      fork
+        begin
+          @(posedge cfg_clk);
+          cfg_reset_cycles = length;
+          busy_expected = 1'b0;
+          wait (cfg_rst_n === 1'b0);
+          fell_at = $realtime;
+          wait (cfg_rst_n === 1'b1);
+        end
+        begin
+          while ($realtime + clk_ns < fall + offset) @(posedge clk);
+          stream_next = error_index;
+          stream_end = error_index + 1;
+          stream_enable = 1'b1;
+          wait (stream_taken > taken);
+          taken_at = $realtime - clk_ns / 2.0;
+        end
+      join
+      wait_core_ready();
+      reg_write(CONTROL, IRQ_ERROR);
+      status_age();
+      errors += 4;
+
+      what = $sformatf("four errors taken %0.3f ns after cfg_rst_n fell for %0d cycles", taken_at - fell_at, length);
+      reg_read(STATUS, value);
+      $display("format trial around a reset %0d: %s, STATUS %03h, stat_irq %b", trial, what, value & STATUS_BITS, stat_irq);
+      if (!(value & FORMAT_ERROR))
+        fail($sformatf("format error counted around a configuration reset was lost: %s, STATUS %03h, stat_irq %b",
+                       what, value & STATUS_BITS, stat_irq));
+      else if ((value & STATUS_BITS) != (CORE_READY | FORMAT_ERROR) || stat_irq !== 1'b1)
+        fail($sformatf("STATUS %03h and stat_irq %b after %s, expected 102 and 1", value & STATUS_BITS, stat_irq, what));
+      reg_expect(ERROR_COUNT, COUNT_BITS, errors, $sformatf("after %s", what));
+    end
+  endtask
+
   // The cases are taken from the source tree of this file, so that a patched copy of the
   // sources reads its own.
   function automatic string source_folder(input string path);
@@ -2468,6 +2565,7 @@ module osem_engine_tb;
         run_reset_cfg();
         run_command_across_reset();
         run_format_after_reset();
+        run_format_around_reset();
       end
       "registers": begin
         run_registers();
diff --git a/tb/runs.txt b/tb/runs.txt
index faf4d64..0458ac1 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -51,8 +51,13 @@
     after the last beat of the one before (the sink holds that beat), the last one with 40 or
     more beats of the one before to go, and a load written likewise during a load; the new
     command's COMMAND bit and stat_busy stay set and STATUS.done clear until its own last beat,
-    and the transfer runs and is compared; last, six beats of four format errors, each taken 1
-    to 12 ns after a 4-cycle configuration reset, must set format_error
+    and the transfer runs and is compared; then six beats of four format errors, each taken 1
+    to 12 ns after a 4-cycle configuration reset, must set format_error; last, ten first beats
+    of a subset with four format errors, taken from 2 ns before cfg_rst_n falls to 12 ns after
+    it in resets of 2 to 5 cycles, every other one after one more status copy so that the copy
+    of the errors leaves with its request at either level: once core_ready is back and the age
+    bound has passed, STATUS must read 102, stat_irq must be high with irq_error written again,
+    and ERROR_COUNT must count the errors
 +test=registers +seed=8
     reset values in the first cycle after power-on, CONTROL read and write, back-to-back requests,
     RW1S and RW1C, read-only bits, unused and aliased addresses, load and unload with both bits
