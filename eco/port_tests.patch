--- a/tb/osem_engine_tb.sv
+++ b/tb/osem_engine_tb.sv
@@ -93,6 +93,7 @@
 
   bit stream_enable = 1'b0;
   bit stream_hold_first = 1'b0;
+  bit stream_in_reset = 1'b0;
   int stream_next = 0;
   int stream_end = 0;
   int stream_gap_pct = 0;
@@ -120,6 +121,7 @@
 
   int sink_gap_pct = 0;
   bit sink_ready = 1'b0;
+  bit sink_hold_last = 1'b0;
   bit unload_take = 1'b0;
   bit unload_pending = 1'b0;
   bit unload_started = 1'b0;
@@ -160,6 +162,7 @@
   bit cfg_ack_q = 1'b0;
   bit busy_expected = 1'b0;
   bit cfg_early = 1'b0;
+  bit cfg_in_reset = 1'b0;
   bit cfg_q_we [CFG_SLOTS];
   logic [5:0] cfg_q_addr [CFG_SLOTS];
   logic [31:0] cfg_q_wdata [CFG_SLOTS];
@@ -330,7 +333,7 @@
 
     // stream source
     if (mat_take) mat_busy = 1'b0;
-    if (!mat_busy && stream_enable && rst_drive && stream_next < stream_end
+    if (!mat_busy && stream_enable && (rst_drive || stream_in_reset) && stream_next < stream_end
         && !(stream_hold_first && stream_beat[stream_next][208]) && !draw_gap(stream_gap_pct)) begin
       mat_busy = 1'b1;
       mat_index = stream_next;
@@ -366,7 +369,7 @@
     if (dma_busy) sl_in_data <= load_image[dma_index];
 
     // slice sink
-    sink_ready = !draw_gap(sink_gap_pct);
+    sink_ready = !draw_gap(sink_gap_pct) && !(sink_hold_last && unload_beats == IMAGE_BEATS - 1);
     sl_out_ready <= sink_ready;
 
     // outputs after the last edge
@@ -454,7 +457,7 @@
     end
     if (!rst_drive) cfg_strict = 1'b0;
 
-    if (!cfg_active && (rst_drive || (cfg_early && settled)) && cfg_done_count < cfg_q_tail) begin
+    if (!cfg_active && (rst_drive || cfg_in_reset || (cfg_early && settled)) && cfg_done_count < cfg_q_tail) begin
       slot = cfg_done_count % CFG_SLOTS;
       cfg_active = 1'b1;
       cfg_we <= cfg_q_we[slot];
@@ -1058,6 +1061,18 @@
     reg_write(STATUS, FORMAT_ERROR);
     check_counts(32'hffff, case_subsets, case_saturations, "after clearing format_error");
 
+    // ERROR_COUNT no longer changes, yet a new error must set format_error again
+    step = "format error at 0xffff";
+    add_beat(reserved_beat(1), 1'b0);
+    analyse_stream();
+    reg_expect(STATUS, FLAG_BITS, 32'h0, "before an error with ERROR_COUNT at 0xffff");
+    stream_run(total_beats - 1, total_beats);
+    status_age();
+    reg_expect(STATUS, STATUS_BITS, CORE_READY | FORMAT_ERROR, "after an error with ERROR_COUNT at 0xffff");
+    expect_irq(1'b1, "with format_error at 0xffff and irq_error");
+    check_counts(32'hffff, case_subsets, case_saturations, "after an error at 0xffff");
+    reg_write(STATUS, FORMAT_ERROR);
+
     // SATURATION_COUNT up to 0xffff exactly, then held there, with two rays of ratio 0 on
     // the way. The first clipped beat also ends the ray that the reserved beats left open.
     step = "saturation count";
@@ -1947,6 +1962,469 @@
                  "after four runs of the case");
   endtask
 
+  // port rules at the resets, the count scale and the format error flag
+
+  real clk_ns = 0.889;
+  real cfg_ns = 4.0;
+
+  task automatic measure_clocks();
+    real start;
+    @(posedge clk);
+    start = $realtime;
+    @(posedge clk);
+    clk_ns = $realtime - start;
+    @(posedge cfg_clk);
+    start = $realtime;
+    @(posedge cfg_clk);
+    cfg_ns = $realtime - start;
+  endtask
+
+  // the age bound of 6 cfg_clk plus 7 clk cycles, from a beat's take, since the core counts
+  // the beat in the cycle after it
+  task automatic status_age();
+    core_cycles(8);
+    cfg_cycles(6);
+  endtask
+
+  // A 2-cycle core reset: rst_n falls after the edge E0 at which this returns and rises after
+  // E2. The ports must be closed at E3, whose values are those seen after E2.
+  string pulse_what;
+
+  task automatic core_pulse(input string what);
+    pulse_what = what;
+    core_reset(2);
+    fork
+      begin
+        repeat (3) @(negedge clk);
+        if (mat_ready !== 1'b0 || sl_in_ready !== 1'b0 || sl_out_valid !== 1'b0)
+          fail($sformatf("%s: port open at the third clk edge of a 2-cycle core reset, after rst_n rose: mat_ready %b sl_in_ready %b sl_out_valid %b",
+                         pulse_what, mat_ready, sl_in_ready, sl_out_valid));
+      end
+    join_none
+  endtask
+
+  task automatic clear_after_core_reset(input logic [31:0] flags, input string what);
+    wait_core_release();
+    settle();
+    wait_core_ready();
+    reg_expect(COMMAND, COMMAND_BITS, 32'h0, what);
+    reg_expect(STATUS, FLAG_BITS, flags, what);
+    reg_write(STATUS, FLAG_BITS);
+  endtask
+
+  // A write of CONTROL around a 2-cycle configuration reset, its request first high at edge
+  // `first`, where cfg_rst_n falls after E0 and rises after E2. cfg_ack at an edge is read at
+  // the falling edge before it, where the bench samples, and cfg_rst_n at the edge itself.
+  localparam logic [31:0] PULSE_CONTROL = 32'h0000_0105;
+
+  task automatic register_pulse(input int first);
+    int slot;
+    int ack_edge = 0;
+    bit pin_low = 1'b0;
+    bit after_pulse = 1'b0;
+    logic [31:0] value;
+    wait (cfg_done_count == cfg_q_tail);
+    @(posedge cfg_clk);
+    if (first == 0) reg_push(1'b1, CONTROL, PULSE_CONTROL, slot);
+    @(posedge cfg_clk);
+    cfg_reset_cycles = 2;
+    busy_expected = 1'b0;
+    for (int edge_number = 1; ack_edge == 0 || edge_number <= 3; edge_number++) begin
+      if (edge_number == first) reg_push(1'b1, CONTROL, PULSE_CONTROL, slot);
+      @(negedge cfg_clk);
+      if (cfg_ack === 1'b1 && edge_number == 3)
+        fail("cfg_ack high at the third cfg_clk edge of a 2-cycle configuration reset, after cfg_rst_n rose");
+      if (cfg_ack === 1'b1 && ack_edge == 0) ack_edge = edge_number;
+      @(posedge cfg_clk);
+      if (cfg_rst_n === 1'b0) pin_low = 1'b1;
+      if (ack_edge == edge_number) after_pulse = pin_low && cfg_rst_n === 1'b1;
+      if (edge_number > 40) begin
+        fail($sformatf("no cfg_ack for the write of CONTROL first requested at E%0d", first));
+        return;
+      end
+    end
+    wait_core_ready();
+    reg_read(CONTROL, value);
+    $display("register reset trial: request first high at E%0d, cfg_ack at E%0d, CONTROL %03h", first, ack_edge, value & CONTROL_BITS);
+    compare_register(CONTROL, value, CONTROL_BITS, after_pulse ? PULSE_CONTROL : 32'h0,
+                     $sformatf("written with its request first high at E%0d and acknowledged at E%0d, %s cfg_rst_n rose",
+                               first, ack_edge, after_pulse ? "after" : "before"));
+  endtask
+
+  task automatic run_reset_edges();
+    int first_bp;
+    int base;
+    step = "2-cycle core reset in a load";
+    check_full_rate = 1'b0;
+    measure_clocks();
+    set_control(case_k);
+    reg_write(STATUS, FLAG_BITS);
+    for (int phase = 0; phase < 2; phase++) begin
+      load_image = image_in;
+      start_load(0);
+      wait (load_beats >= 200 + 300 * phase);
+      @(posedge cfg_clk);
+      core_cycles(2 * phase);
+      core_pulse("load");
+      clear_after_core_reset(CORE_ABORT | COMMAND_ABORT, "after a 2-cycle core reset in a load");
+    end
+
+    step = "2-cycle core reset in an unload";
+    for (int phase = 0; phase < 2; phase++) begin
+      start_unload(CAPTURE);
+      wait (unload_beats >= 200 + 300 * phase);
+      @(posedge cfg_clk);
+      core_cycles(2 * phase + 1);
+      core_pulse("unload");
+      clear_after_core_reset(CORE_ABORT | COMMAND_ABORT, "after a 2-cycle core reset in an unload");
+    end
+
+    // the reset cuts the subset in its forward projection, and the rest is dropped
+    step = "2-cycle core reset in a forward projection";
+    load_image = image_in;
+    load_and_check(0);
+    first_bp = first_backprojection(0);
+    stream_gap_pct = 0;
+    stream_in_reset = 1'b1;
+    for (int phase = 0; phase < 3; phase++) begin
+      base = stream_taken;
+      stream_start(0, case_beats);
+      wait_taken(base + (phase + 1) * first_bp / 5);
+      core_cycles(phase);
+      core_pulse("forward projection");
+      wait_stream();
+      core_cycles(DRAIN_LIMIT);
+      clear_after_core_reset(CORE_ABORT, "after a 2-cycle core reset in a forward projection");
+      reg_expect(SUBSET_COUNT, COUNT_BITS, 0, "after a subset cut by a 2-cycle core reset");
+    end
+    stream_in_reset = 1'b0;
+
+    // The source offers the subset's first beat from the edge after the pin rises. The
+    // first three subsets are cut by a long reset in their forward projection, which
+    // leaves the image as loaded, and the last one runs to its end.
+    step = "subset offered at the third edge of a core reset";
+    for (int phase = 0; phase < 4; phase++) begin
+      @(posedge cfg_clk);
+      core_cycles(phase);
+      core_pulse("first beat of a subset");
+      stream_start(0, (phase < 3) ? 16 : case_beats);
+      wait_stream();
+      if (phase < 3) begin
+        status_age();
+        reg_expect(SUBSET_COUNT, COUNT_BITS, 1, "after a subset offered at the third clk edge of a 2-cycle core reset");
+        core_reset(30);
+      end else begin
+        core_cycles(DRAIN_LIMIT);
+        expect_image = image_out;
+        unload_and_check(EXACT);
+        check_counts(case_errors, 1, case_saturations, "after a subset offered at the third clk edge of a 2-cycle core reset");
+        reg_expect(STATUS, FLAG_BITS, CORE_ABORT, "after the subset");
+        reg_write(STATUS, FLAG_BITS);
+        break;
+      end
+      clear_after_core_reset(CORE_ABORT, "after a subset cut in its forward projection");
+    end
+
+    // the second round moves each pulse by half a clk period against clk
+    step = "register write at a 2-cycle configuration reset";
+    cfg_in_reset = 1'b1;
+    for (int round = 0; round < 2; round++)
+      for (int first = 0; first <= 4; first++) begin
+        cfg_cycles(round);
+        register_pulse(first);
+      end
+    cfg_in_reset = 1'b0;
+  endtask
+
+  // count scale of a subset whose first beat waits out the drain after a backprojection
+  localparam int SCALE_PASSES = 2;
+  localparam logic [31:0] SCALE_LATE = 32'h6;
+
+  task automatic run_scale_sample();
+    int slot;
+    int boundary;
+    int differences;
+    real taken_at;
+    real sampled_at;
+    string delays;
+    logic [31:0] saturations;
+    step = "count scale written while a subset's first beat waits";
+    use_case("sustained");
+    measure_clocks();
+    if (case_k != 2 || subset_total < 2) fail("the count scale test needs a case with k = 2 and two subsets or more");
+    stream_gap_pct = 0;
+    set_control(case_k);
+    reg_write(STATUS, FLAG_BITS);
+    reg_read(SATURATION_COUNT, saturations);
+    for (int pass = 0; pass < SCALE_PASSES; pass++) begin
+      delays = "";
+      load_image = image_in;
+      load_and_check(0);
+      stream_start(0, case_beats);
+
+      // the request is sampled at the first or second cfg_clk edge from 4 ns after the take
+      for (int subset = 1; subset < subset_total; subset++) begin
+        boundary = subset_first[subset];
+        if (!stream_beat[boundary - 1][207]) fail($sformatf("subset %0d does not follow a backprojection", subset));
+        // the bench knows of a take at the falling edge before it
+        wait (mat_take && mat_index == boundary);
+        @(posedge clk);
+        taken_at = $realtime;
+        cfg_cycles(1 + (pass + subset) % 2);
+        reg_push(1'b1, CONTROL, SCALE_LATE, slot);
+        @(posedge cfg_clk);
+        sampled_at = $realtime;
+        reg_wait(slot);
+        if ($realtime - sampled_at > cfg_ns || sampled_at - taken_at < 4.0 || sampled_at - taken_at > 12.0)
+          fail($sformatf("count scale written %0.3f ns after the first beat of subset %0d, acknowledged %0.3f ns after that",
+                         sampled_at - taken_at, subset, $realtime - sampled_at));
+        delays = {delays, $sformatf(" %0.3f", sampled_at - taken_at)};
+        wait (last_taken_index >= boundary + 4);
+        reg_write(CONTROL, case_k);
+      end
+
+      wait_stream();
+      core_cycles(DRAIN_LIMIT);
+      start_unload(CAPTURE);
+      wait_unload();
+      check_command_done(UNLOAD);
+      differences = image_differences(snapshot, image_out, "", 1'b0);
+      $display("count scale pass %0d: count_scale 6 sampled%s ns after the first beats of subsets 1 to %0d, %0d voxels differ from k = 2",
+               pass, delays, subset_total - 1, differences);
+      if (differences > 0)
+        fail($sformatf("count scale pass %0d: %0d voxels differ from the model's image with k = 2, count_scale 6 sampled%s ns after the subsets' first beats",
+                       pass, differences, delays));
+      check_saturations(saturations + (pass + 1) * case_saturations, "with k = 2 in every subset");
+    end
+  endtask
+
+  // commands written after a configuration reset that a transfer runs across
+  localparam int COMMAND_TRIALS = 8;
+  localparam int COMMAND_LEFT = 40;
+  localparam int COMMAND_START_LIMIT = 1000;
+  localparam int COMMAND_RESET_BEAT = 300;
+  localparam int COMMAND_NEXT_BEATS = 200;
+
+  bit follow_new = 1'b0;
+  bit follow_ended = 1'b0;
+
+  // The transfer of the command written after the reset follows the last beat of the one
+  // that ran across it, so the bench's books move to it there. This ends at `last_watched`
+  // beats of the new transfer, or when it has not started COMMAND_START_LIMIT cycles after the
+  // old one.
+  task automatic follow_transfer(input bit load, input int last_watched, output bit ran);
+    longint ended;
+    follow_new = 1'b0;
+    if (load) begin
+      wait (load_beats == IMAGE_BEATS);
+      load_image = other_image;
+      load_beats = 0;
+      load_started = 1'b0;
+      dma_next = 0;
+      dma_wait = 0;
+      dma_enable = 1'b1;
+      load_pending = 1'b1;
+    end else begin
+      wait (unload_beats == IMAGE_BEATS);
+      unload_beats = 0;
+      unload_started = 1'b0;
+      unload_mismatches = 0;
+      unload_pending = 1'b1;
+    end
+    follow_new = 1'b1;
+    ended = core_cycle;
+    while (!(load ? load_started : unload_started) && core_cycle - ended < COMMAND_START_LIMIT) @(posedge clk);
+    ran = load ? load_started : unload_started;
+    if (ran) wait ((load ? load_beats : unload_beats) >= last_watched);
+    follow_ended = 1'b1;
+  endtask
+
+  // COMMAND, stat_busy and STATUS read until follow_transfer ends. A read that returns before
+  // then was sampled before the new transfer's last beat, and only the first wrong read of a
+  // trial is reported.
+  task automatic watch_command(input logic [31:0] bits, input string what);
+    int slot;
+    int moved;
+    bit busy;
+    bit reported = 1'b0;
+    logic [31:0] command_value;
+    logic [31:0] status_value;
+    while (!follow_ended) begin
+      reg_push(1'b0, COMMAND, 32'h0, slot);
+      reg_push(1'b0, STATUS, 32'h0, slot);
+      reg_wait(slot - 1);
+      busy = stat_busy === 1'b1;
+      reg_wait(slot);
+      if (follow_ended || reported) continue;
+      command_value = reg_result(slot - 1) & COMMAND_BITS;
+      status_value = reg_result(slot) & STATUS_BITS;
+      moved = !follow_new ? 0 : (bits == LOAD) ? load_beats : unload_beats;
+      if ((command_value & bits) != bits || !busy || (status_value & DONE) != 0) begin
+        reported = 1'b1;
+        fail($sformatf("%s: COMMAND %h, stat_busy %b and STATUS %03h before the transfer's last beat, %0d of its beats moved",
+                       what, command_value, busy, status_value, moved));
+      end
+    end
+  endtask
+
+  task automatic run_command_across_reset();
+    int slot;
+    int offset;
+    int last_watched;
+    int left;
+    bit ran;
+    real base;
+    real target;
+    real sampled_at;
+    real last_at;
+    string what;
+    int offsets [COMMAND_TRIALS] = '{-8, -4, 0, 4, 8, 12, 17, 22};
+    measure_clocks();
+    sink_gap_pct = 0;
+    set_control(IRQ_DONE);
+    reg_write(STATUS, FLAG_BITS);
+
+    // Each unload but the last is written near the end of the one before, and the last
+    // one early, while the one before has COMMAND_LEFT beats or more to go.
+    step = "unload across a configuration reset";
+    expect_image = image_out;
+    start_unload(EXACT);
+    for (int trial = 0; trial <= COMMAND_TRIALS; trial++) begin
+      wait (unload_beats >= COMMAND_RESET_BEAT);
+      cfg_reset(4);
+      wait (cfg_reset_cycles == 0);
+      wait_core_ready();
+      follow_ended = 1'b0;
+      if (trial < COMMAND_TRIALS) begin
+        // the sink holds the last beat, so that it is taken `offset` cycles before the
+        // request is sampled at the eighth cfg_clk edge from here
+        offset = offsets[trial];
+        if (unload_beats >= IMAGE_BEATS - 1) fail("the unload reached its last beat before the sink could hold it");
+        sink_hold_last = 1'b1;
+        wait (unload_beats == IMAGE_BEATS - 1);
+        @(posedge cfg_clk);
+        base = $realtime;
+        target = base + 8.0 * cfg_ns - offset * clk_ns;
+        fork
+          begin
+            cfg_cycles(7);
+            reg_push(1'b1, COMMAND, UNLOAD, slot);
+            reg_wait(slot);
+            sampled_at = $realtime - cfg_ns / 2.0;
+          end
+          begin
+            while ($realtime + 1.5 * clk_ns < target) @(posedge clk);
+            sink_hold_last = 1'b0;
+            wait (unload_beats == IMAGE_BEATS);
+            last_at = $realtime - clk_ns / 2.0;
+          end
+        join
+        last_watched = COMMAND_NEXT_BEATS;
+        what = $sformatf("unload written %0d clk cycles %s the last beat of one that ran across a configuration reset",
+                         (offset < 0) ? -offset : offset, (offset < 0) ? "before" : "after");
+      end else begin
+        reg_push(1'b1, COMMAND, UNLOAD, slot);
+        reg_wait(slot);
+        left = IMAGE_BEATS - unload_beats;
+        if (left < COMMAND_LEFT) fail($sformatf("the unload was written with %0d beats of the one before to go", left));
+        last_watched = IMAGE_BEATS;
+        what = $sformatf("unload written %0d beats before the end of one that ran across a configuration reset", left);
+      end
+      fork
+        follow_transfer(1'b0, last_watched, ran);
+        watch_command(UNLOAD, what);
+      join
+      if (trial < COMMAND_TRIALS)
+        $display("command trial %0d: unload written %0.1f clk cycles after the last beat of the one before, the new one %s",
+                 trial, (sampled_at - last_at) / clk_ns, ran ? "ran" : "did not run");
+      if (!ran) begin
+        fail($sformatf("%s: no sl_out_valid within %0d cycles of the last beat", what, COMMAND_START_LIMIT));
+        unload_pending = 1'b0;
+        reg_write(STATUS, FLAG_BITS);
+        if (trial < COMMAND_TRIALS) start_unload(EXACT);
+      end
+    end
+    if (ran) begin
+      wait_unload();
+      check_command_done(UNLOAD);
+    end
+
+    step = "load across a configuration reset";
+    load_image = image_in;
+    other_image = image_out;
+    start_load(0);
+    wait (load_beats >= COMMAND_RESET_BEAT);
+    cfg_reset(4);
+    wait (cfg_reset_cycles == 0);
+    wait_core_ready();
+    follow_ended = 1'b0;
+    reg_push(1'b1, COMMAND, LOAD, slot);
+    reg_wait(slot);
+    left = IMAGE_BEATS - load_beats;
+    if (left < COMMAND_LEFT) fail($sformatf("the load was written with %0d beats of the one before to go", left));
+    what = $sformatf("load written %0d beats before the end of one that ran across a configuration reset", left);
+    fork
+      follow_transfer(1'b1, IMAGE_BEATS, ran);
+      watch_command(LOAD, what);
+    join
+    if (ran) begin
+      check_command_done(LOAD);
+      expect_image = image_out;
+      unload_and_check(EXACT);
+    end else begin
+      fail($sformatf("%s: no sl_in_ready within %0d cycles of the last beat", what, COMMAND_START_LIMIT));
+      dma_enable = 1'b0;
+      dma_abort = 1'b1;
+      load_pending = 1'b0;
+    end
+  endtask
+
+  // format errors counted just after a configuration reset
+  localparam int FLAG_TRIALS = 6;
+
+  task automatic run_format_after_reset();
+    int index;
+    int taken;
+    logic [31:0] errors;
+    logic [31:0] value;
+    real rise;
+    real delay;
+    real taken_at;
+    step = "format errors after a configuration reset";
+    measure_clocks();
+    stream_gap_pct = 0;
+    index = total_beats;
+    add_beat(reserved_beat(4), 1'b0);
+    analyse_stream();
+    stream_run(index, index + 1);
+    settle();
+    reg_read(ERROR_COUNT, errors);
+    if ((errors & COUNT_BITS) == 0 || (errors & COUNT_BITS) > 32'hffff - 4 * FLAG_TRIALS)
+      fail($sformatf("ERROR_COUNT %0d before the configuration resets", errors & COUNT_BITS));
+
+    // the beat is taken 1 to 12 ns after cfg_rst_n rises
+    for (int trial = 0; trial < FLAG_TRIALS; trial++) begin
+      delay = 1.0 + 2.0 * trial;
+      cfg_reset(4);
+      wait (cfg_rst_n === 1'b0);
+      wait (cfg_rst_n === 1'b1);
+      rise = $realtime;
+      if (delay > clk_ns) #(delay - clk_ns);
+      taken = stream_taken;
+      stream_start(index, index + 1);
+      wait (stream_taken > taken);
+      taken_at = $realtime - clk_ns / 2.0;
+      wait_core_ready();
+      status_age();
+      errors = (errors & COUNT_BITS) + 4;
+      reg_read(STATUS, value);
+      $display("format trial %0d: four errors taken %0.3f ns after cfg_rst_n rose, STATUS %03h", trial, taken_at - rise, value & STATUS_BITS);
+      compare_register(STATUS, value, FORMAT_ERROR, FORMAT_ERROR,
+                       $sformatf("after four errors taken %0.3f ns after cfg_rst_n rose", taken_at - rise));
+      reg_expect(ERROR_COUNT, COUNT_BITS, errors, $sformatf("after four errors taken %0.3f ns after cfg_rst_n rose", taken_at - rise));
+    end
+  endtask
+
   // The cases are taken from the source tree of this file, so that a patched copy of the
   // sources reads its own.
   function automatic string source_folder(input string path);
@@ -1982,9 +2460,19 @@
 
     case (test_name)
       "workload": run_workload();
-      "reset_core": run_reset_core();
-      "reset_cfg": run_reset_cfg();
-      "registers": run_registers();
+      "reset_core": begin
+        run_reset_core();
+        run_scale_sample();
+      end
+      "reset_cfg": begin
+        run_reset_cfg();
+        run_command_across_reset();
+        run_format_after_reset();
+      end
+      "registers": begin
+        run_registers();
+        run_reset_edges();
+      end
       "load_forward": begin
         run_load_forward();
         use_case("midphase");
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -15,9 +15,9 @@
     format errors of every kind, header errors on the first beat of a backprojection phase after
     open runs and high bank words; ERROR_COUNT, STATUS.format_error, stat_irq with irq_error and
     its clear; random gaps; then about 16,400 beats of reserved-bit errors bring ERROR_COUNT to
-    within 3 of 0xffff, then to exactly 0xffff, and more errors leave it there; then 65,538
-    clipped single-beat rays, with two rays of ratio 0 among them, do the same for
-    SATURATION_COUNT
+    within 3 of 0xffff, then to exactly 0xffff, and more errors leave it there; format_error
+    cleared at 0xffff must be set again by one more error, with stat_irq; then 65,538 clipped
+    single-beat rays, with two rays of ratio 0 among them, do the same for SATURATION_COUNT
 +test=revisit +seed=4
     revisited ratio words and bins of an earlier subset that must read as zero, also in the word
     that the earlier subset left in the stores' line and the new one writes first; random gaps
@@ -34,15 +34,25 @@
     mid-backprojection (every voxel its old or its new value); subset_first waiting in the first
     cycle of mat_ready; core_abort, command_abort, irq_abort; then the extremes case with a core
     reset amid the clipped ratios of its first forward projection, SATURATION_COUNT read in the
-    first cycle after it and 0 after it, and the whole case again for the model's count; last,
-    the core resets against a format error described below
+    first cycle after it and 0 after it, and the whole case again for the model's count; then
+    the core resets against a format error described below; last, the sustained case twice
+    without gaps, with count_scale written 6 while the first beat of each later subset waits out
+    the drain after the backprojection (request sampled 4 to 12 ns after the beat is taken) and
+    2 again once the beat has moved on: image and SATURATION_COUNT of k = 2
 +test=reset_cfg +seed=7
     sustained case: long configuration reset in mid-subset (registers read in the first cycle
     after it, the subset completes with its own k), 2-cycle configuration reset in
     mid-backprojection (a write in the first cycle after it takes effect), configuration reset
     in mid-unload (the unload completes and is not reported); counts resent; then the extremes
     case with a configuration reset amid the clipped ratios of its first forward projection,
-    SATURATION_COUNT read in the first cycle after it, then the first subset's count resent
+    SATURATION_COUNT read in the first cycle after it, then the first subset's count resent;
+    then commands across configuration resets: ten unloads in a row, each but the last crossed
+    by a 4-cycle configuration reset, each next one written from 8 clk cycles before to 22
+    after the last beat of the one before (the sink holds that beat), the last one with 40 or
+    more beats of the one before to go, and a load written likewise during a load; the new
+    command's COMMAND bit and stat_busy stay set and STATUS.done clear until its own last beat,
+    and the transfer runs and is compared; last, six beats of four format errors, each taken 1
+    to 12 ns after a 4-cycle configuration reset, must set format_error
 +test=registers +seed=8
     reset values in the first cycle after power-on, CONTROL read and write, back-to-back requests,
     RW1S and RW1C, read-only bits, unused and aliased addresses, load and unload with both bits
@@ -51,7 +61,10 @@
     which only core_abort is set and the counts read 0, stat_busy, stat_irq for every enable,
     every register read in a configuration reset and the first cycle after it; the error beat's
     ratio clips, so SATURATION_COUNT is 1 before each core reset, read in the first cycle after
-    it, and ignores writes
+    it, and ignores writes; then 2-cycle resets at the ports (below): core resets in a load, an
+    unload and a forward projection with mat_valid high throughout, core resets with a subset's
+    first beat offered from E3 on (subset counted, the last one run and compared), and CONTROL
+    written around configuration resets with the request first high at E0 to E4
 +test=load_forward +seed=9
     load followed at once by a forward phase: the stream waits during the load, whose first beat
     comes 30 cycles late; no beat may be taken until the load is done; then the midphase run
@@ -93,6 +106,12 @@
 the beats that end a clipped ray in clipped.hex, with their number in word 5 of meta.hex and
 the number of unclipped ratios at exactly 0xffff in word 6.
 
+In the checks of 2-cycle resets, E1 is the first rising edge of the domain's clock after its
+reset pin falls, and the pin rises after E2. At E3 the synchronized reset acts, and mat_ready,
+sl_in_ready and sl_out_valid, or cfg_ack, must be low. A transfer at E1 or E2 may be taken and
+is aborted. A register write acknowledged after cfg_rst_n rose must read back once core_ready
+is 1, and one acknowledged before must read 0.
+
 The same runs with OSEM_PROBES defined also check every update issue against the
 round-robin order and print FIGURE ratio_latency_max and
 FIGURE update_latency_max; `make check-latency` runs them with OSEM_LATENCY_BOUNDS too,
