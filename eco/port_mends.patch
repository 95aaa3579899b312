diff --git a/rtl/osem_engine.sv b/rtl/osem_engine.sv
index 00d6684..b792b03 100644
--- a/rtl/osem_engine.sv
+++ b/rtl/osem_engine.sv
@@ -50,6 +50,13 @@ module osem_engine #(
   logic         cfg_rst;
   logic         rst_n_synced;
   logic         cfg_rst_n_synced;
+  logic         stream_ready;
+  logic         slice_in_ready;
+  logic         slice_out_valid;
+  logic         register_ack;
+  logic         link_reset;
+  logic         error_counted;
+  logic [2:0]   beat_scale;
 
   logic         take;
   logic         hold;
@@ -165,6 +172,16 @@ module osem_engine #(
   assign rst = ~(test_mode ? rst_n : rst_n_synced);
   assign cfg_rst = ~(test_mode ? cfg_rst_n : cfg_rst_n_synced);
 
+  // The port flags are registers that the reset clears only at its first
+  // edge, so the synchronized reset holds them low from the cycle before, and
+  // no port takes a transfer at an edge at which the reset acts. The gates
+  // take the synchronizer's output, not the test multiplexer's, so that no
+  // path runs from a reset pin to an output port.
+  assign mat_ready = stream_ready & rst_n_synced;
+  assign sl_in_ready = slice_in_ready & rst_n_synced;
+  assign sl_out_valid = slice_out_valid & rst_n_synced;
+  assign cfg_ack = register_ack & cfg_rst_n_synced;
+
   assign scan_out = 8'd0;
 
   // registers
@@ -175,7 +192,7 @@ module osem_engine #(
     .cfg_we              (cfg_we),
     .cfg_addr            (cfg_addr),
     .cfg_wdata           (cfg_wdata),
-    .cfg_ack             (cfg_ack),
+    .cfg_ack             (register_ack),
     .cfg_rdata           (cfg_rdata),
     .stat_busy           (stat_busy),
     .stat_irq            (stat_irq),
@@ -190,7 +207,9 @@ module osem_engine #(
     .command_done_unload (command_done_unload),
     .error_count         (error_count),
     .subset_count        (subset_count),
-    .ratio_clipped       (ratio_valid && ratio_clipped)
+    .error_counted       (error_counted),
+    .ratio_clipped       (ratio_valid && ratio_clipped),
+    .link_reset          (link_reset)
   );
 
   // stream input and sequencer
@@ -205,6 +224,7 @@ module osem_engine #(
     .mat_ray_count     (mat_ray_count),
     .mat_vox_last      (mat_vox_last),
     .mat_vox_index     (mat_vox_index),
+    .count_scale       (count_scale),
     .take              (take),
     .hold              (hold),
     .advance           (advance),
@@ -218,6 +238,7 @@ module osem_engine #(
     .beat_ray_last     (beat_ray_last),
     .beat_ray_bin      (beat_ray_bin),
     .beat_ray_count    (beat_ray_count),
+    .beat_scale        (beat_scale),
     .new_phase         (new_phase),
     .ray_first         (ray_first),
     .entry_ok          (entry_ok),
@@ -235,12 +256,14 @@ module osem_engine #(
   ) u_sequencer (
     .clk                 (clk),
     .rst                 (rst),
+    .link_reset          (link_reset),
     .mat_valid           (mat_valid),
-    .mat_ready           (mat_ready),
+    .mat_ready           (stream_ready),
     .take                (take),
     .beat_valid          (beat_valid),
     .spare_valid         (spare_valid),
     .beat_subset_first   (beat_subset_first),
+    .beat_scale          (beat_scale),
     .beat_phase          (beat_phase),
     .beat_ray_last       (beat_ray_last),
     .new_phase           (new_phase),
@@ -259,7 +282,6 @@ module osem_engine #(
     .line_release        (line_release),
     .bank_idle           (bank_idle),
     .config_valid        (config_valid),
-    .count_scale         (count_scale),
     .command_load        (command_load),
     .command_unload      (command_unload),
     .command_done_load   (command_done_load),
@@ -268,6 +290,7 @@ module osem_engine #(
     .start_unload        (start_unload),
     .slice_done          (slice_done),
     .error_count         (error_count),
+    .error_counted       (error_counted),
     .subset_count        (subset_count)
   );
 
@@ -470,9 +493,9 @@ module osem_engine #(
     .rst          (rst),
     .scan_en      (scan_en),
     .sl_in_valid  (sl_in_valid),
-    .sl_in_ready  (sl_in_ready),
+    .sl_in_ready  (slice_in_ready),
     .sl_in_data   (sl_in_data),
-    .sl_out_valid (sl_out_valid),
+    .sl_out_valid (slice_out_valid),
     .sl_out_ready (sl_out_ready),
     .sl_out_data  (sl_out_data),
     .start_load   (start_load),
diff --git a/rtl/osem_regs.sv b/rtl/osem_regs.sv
index 0ac469d..82512ac 100644
--- a/rtl/osem_regs.sv
+++ b/rtl/osem_regs.sv
@@ -23,8 +23,10 @@ module osem_regs (
   input  logic        command_done_unload,
   input  logic [15:0] error_count,
   input  logic [15:0] subset_count,
+  input  logic        error_counted,
   // added in release 1.1: one pulse for each clipped ratio
-  input  logic        ratio_clipped
+  input  logic        ratio_clipped,
+  output logic        link_reset
 );
 
   localparam logic [5:0] CONTROL_ADDRESS = 6'h00;
@@ -34,7 +36,6 @@ module osem_regs (
   localparam logic [5:0] SUBSET_COUNT_ADDRESS = 6'h04;
   localparam logic [5:0] SATURATION_COUNT_ADDRESS = 6'h05;
 
-  logic        link_reset;
   logic        link_block;
   logic        cfg_link_reset;
   logic        cfg_link_block;
@@ -84,13 +85,14 @@ module osem_regs (
   logic [4:0]  config_held;
 
   logic        status_take;
-  logic [50:0] status_held;
+  logic [51:0] status_held;
   logic        arrived_done_load;
   logic        arrived_done_unload;
   logic [15:0] arrived_error_count;
   logic [15:0] arrived_subset_count;
   logic        arrived_ready;
   logic [15:0] arrived_saturation_count;
+  logic        arrived_error;
 
   logic        load_requested;
   logic        unload_requested;
@@ -100,6 +102,9 @@ module osem_regs (
   logic        done_unload_waiting;
   logic        done_load_event;
   logic        done_unload_event;
+  logic        error_waiting;
+  logic        error_in_flight;
+  logic        error_event;
   logic        status_idle;
   logic        status_changed;
   logic        status_launch;
@@ -229,7 +234,7 @@ module osem_regs (
       // A core reset clears the status copy at its source while a copy may still be
       // on its way, so a copy that says the core is not ready stands for the reset
       // and never for a format error.
-      status_format_error <= (status_format_error && !(write_status && cfg_wdata[1])) || (status_take && core_ready && arrived_ready && arrived_error_count != error_copy);
+      status_format_error <= (status_format_error && !(write_status && cfg_wdata[1])) || (status_take && arrived_ready && arrived_error);
       status_core_abort <= (status_core_abort && !(write_status && cfg_wdata[2])) || (cfg_core_in_reset && core_ready) || (status_take && core_ready && !arrived_ready);
       status_command_abort <= (status_command_abort && !(write_status && cfg_wdata[3])) || refuse || (cfg_core_in_reset && (pending_load || pending_unload));
     end
@@ -245,6 +250,7 @@ module osem_regs (
   assign arrived_subset_count = status_held[33:18];
   assign arrived_ready = status_held[34];
   assign arrived_saturation_count = status_held[50:35];
+  assign arrived_error = status_held[51];
 
   // cleared as soon as the core's reset is seen, so that no count from before it
   // is read after it
@@ -337,7 +343,27 @@ module osem_regs (
   assign done_load_event = done_load_waiting || command_done_load;
   assign done_unload_event = done_unload_waiting || command_done_unload;
   assign status_changed = {saturation_count, config_valid, subset_count, error_count} != status_held[50:2];
-  assign status_launch = (status_changed || done_load_event || done_unload_event) && status_idle && !link_reset;
+  assign status_launch = (status_changed || done_load_event || done_unload_event || error_event) && status_idle && !link_reset;
+
+  // An error is reported as an event, not as a change of ERROR_COUNT, which
+  // holds at 0xffff and is resent after a configuration reset. The event is
+  // kept until the copy that carries it is acknowledged, so a link reset that
+  // drops the copy sends it again, and only a core reset loses it.
+  assign error_event = error_waiting || error_counted;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_waiting <= 1'b0;
+      error_in_flight <= 1'b0;
+    end else if (status_launch) begin
+      error_waiting <= 1'b0;
+      error_in_flight <= error_event;
+    end else begin
+      error_waiting <= error_event || (error_in_flight && link_reset);
+      if (status_idle || link_reset)
+        error_in_flight <= 1'b0;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (link_reset || status_launch) begin
@@ -350,15 +376,15 @@ module osem_regs (
   end
 
   osem_handshake #(
-    .WIDTH(51)
+    .WIDTH(52)
   ) u_status_link (
     .source_clk(clk),
     .source_reset(link_reset),
     .source_send(status_launch),
-    .source_data({saturation_count, config_valid, subset_count, error_count, done_unload_event, done_load_event}),
+    .source_data({error_event, saturation_count, config_valid, subset_count, error_count, done_unload_event, done_load_event}),
     .source_idle(status_idle),
     .destination_clk(cfg_clk),
-    .destination_reset(cfg_link_block),
+    .destination_reset(cfg_link_block || cfg_rst),
     .destination_take(status_take),
     .held(status_held)
   );
diff --git a/rtl/osem_sequencer.sv b/rtl/osem_sequencer.sv
index f52deb7..3e01839 100644
--- a/rtl/osem_sequencer.sv
+++ b/rtl/osem_sequencer.sv
@@ -5,6 +5,7 @@ module osem_sequencer #(
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        link_reset,
 
   input  logic        mat_valid,
   output logic        mat_ready,
@@ -13,6 +14,7 @@ module osem_sequencer #(
   input  logic        beat_valid,
   input  logic        spare_valid,
   input  logic        beat_subset_first,
+  input  logic [2:0]  beat_scale,
   input  logic        beat_phase,
   input  logic        beat_ray_last,
   input  logic        new_phase,
@@ -33,7 +35,6 @@ module osem_sequencer #(
   input  logic [3:0]  bank_idle,
 
   input  logic        config_valid,
-  input  logic [2:0]  count_scale,
   input  logic        command_load,
   input  logic        command_unload,
   output logic        command_done_load,
@@ -43,6 +44,7 @@ module osem_sequencer #(
   input  logic        slice_done,
 
   output logic [15:0] error_count,
+  output logic        error_counted,
   output logic [15:0] subset_count
 );
 
@@ -74,6 +76,8 @@ module osem_sequencer #(
 
   logic        load_reported;
   logic        unload_reported;
+  logic        load_unreported;
+  logic        unload_unreported;
   logic        want_load;
   logic        want_unload;
 
@@ -168,8 +172,21 @@ module osem_sequencer #(
   // The ready flop lets one more beat in after the command is seen, and a transfer must not
   // overtake it. STOP runs the beats already taken as RUN does, and the drain starts once the
   // front register is empty and ready is low. The spare only fills behind a held front beat.
-  assign want_unload = config_valid & command_unload & ~unload_reported;
-  assign want_load = config_valid & command_load & ~load_reported;
+  assign want_unload = config_valid & command_unload & ~unload_reported & ~link_reset;
+  assign want_load = config_valid & command_load & ~load_reported & ~link_reset;
+
+  // A transfer that a link reset finds running completes without a done
+  // pulse, because its command is gone and a later command must not take the
+  // completion as its own.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      load_unreported <= 1'b0;
+      unload_unreported <= 1'b0;
+    end else begin
+      load_unreported <= state == LOAD && (load_unreported || link_reset);
+      unload_unreported <= state == UNLOAD && (unload_unreported || link_reset);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -215,15 +232,15 @@ module osem_sequencer #(
         end
         UNLOAD: begin
           if (slice_done) begin
-            command_done_unload <= 1'b1;
-            unload_reported <= 1'b1;
+            command_done_unload <= !(unload_unreported || link_reset);
+            unload_reported <= !(unload_unreported || link_reset);
             state <= DRAIN;
           end
         end
         default: begin
           if (slice_done) begin
-            command_done_load <= 1'b1;
-            load_reported <= 1'b1;
+            command_done_load <= !(load_unreported || link_reset);
+            load_reported <= !(load_unreported || link_reset);
             state <= DRAIN;
           end
         end
@@ -244,15 +261,17 @@ module osem_sequencer #(
   always_ff @(posedge clk) begin
     if (rst) begin
       error_count <= 16'd0;
+      error_counted <= 1'b0;
       subset_count <= 16'd0;
       scale <= 3'd0;
     end else begin
+      error_counted <= advance & |entry_error;
       if (advance) begin
         error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
       end
       if (subset_start) begin
         subset_count <= subset_count + 16'd1;
-        scale <= count_scale;
+        scale <= beat_scale;
       end
     end
   end
diff --git a/rtl/osem_stream_in.sv b/rtl/osem_stream_in.sv
index 5d6d274..9e7eb48 100644
--- a/rtl/osem_stream_in.sv
+++ b/rtl/osem_stream_in.sv
@@ -10,6 +10,7 @@ module osem_stream_in (
   input  logic [15:0]  mat_ray_count,
   input  logic [3:0]   mat_vox_last,
   input  logic [47:0]  mat_vox_index,
+  input  logic [2:0]   count_scale,
 
   input  logic         take,
   input  logic         hold,
@@ -25,6 +26,7 @@ module osem_stream_in (
   output logic         beat_ray_last,
   output logic [9:0]   beat_ray_bin,
   output logic [15:0]  beat_ray_count,
+  output logic [2:0]   beat_scale,
 
   output logic         new_phase,
   output logic         ray_first,
@@ -36,7 +38,7 @@ module osem_stream_in (
   output logic [3:0]   new_word
 );
 
-  localparam int BEAT_BITS = 209;
+  localparam int BEAT_BITS = 212;
 
   logic [BEAT_BITS-1:0] incoming;
   logic [BEAT_BITS-1:0] front;
@@ -60,7 +62,8 @@ module osem_stream_in (
   logic [3:0]           bin_error;
   logic [7:0]           header_word [4];
 
-  assign incoming = {mat_data, mat_subset_first, mat_phase, mat_ray_last, mat_ray_bin, mat_ray_count, mat_vox_last, mat_vox_index};
+  // the count scale travels with the beat from the cycle in which it is taken
+  assign incoming = {count_scale, mat_data, mat_subset_first, mat_phase, mat_ray_last, mat_ray_bin, mat_ray_count, mat_vox_last, mat_vox_index};
 
   // front and spare registers
   // The ready flop cannot see a beat that needs a drain until it sits in the front register,
@@ -88,7 +91,7 @@ module osem_stream_in (
     end
   end
 
-  assign {beat_data, beat_subset_first, beat_phase, beat_ray_last, beat_ray_bin, beat_ray_count, beat_vox_last, beat_vox_index} = front;
+  assign {beat_scale, beat_data, beat_subset_first, beat_phase, beat_ray_last, beat_ray_bin, beat_ray_count, beat_vox_last, beat_vox_index} = front;
 
   // phase and ray boundaries
   assign new_phase = beat_subset_first | ~phase_known | (beat_phase != last_phase);
diff --git a/tb/crossing_tb.sv b/tb/crossing_tb.sv
index 1f4be4d..fd925a9 100644
--- a/tb/crossing_tb.sv
+++ b/tb/crossing_tb.sv
@@ -8,6 +8,7 @@ module crossing_tb;
   localparam int REPORT_LIMIT = 20;
   localparam realtime TIME_LIMIT = 2.0e6;
 
+  localparam logic [5:0] CONTROL = 6'h00;
   localparam logic [5:0] STATUS = 6'h02;
   localparam logic [5:0] ERROR_COUNT = 6'h03;
   localparam logic [5:0] SUBSET_COUNT = 6'h04;
@@ -39,6 +40,7 @@ module crossing_tb;
   logic        command_load;
   logic        command_unload;
   logic [15:0] error_count = '0;
+  logic        error_counted = 1'b0;
   logic [15:0] subset_count = '0;
   logic        ratio_clipped = 1'b0;
 
@@ -64,7 +66,9 @@ module crossing_tb;
     .command_done_unload(1'b0),
     .error_count(error_count),
     .subset_count(subset_count),
-    .ratio_clipped(ratio_clipped)
+    .error_counted(error_counted),
+    .ratio_clipped(ratio_clipped),
+    .link_reset()
   );
 
   // run settings
@@ -340,6 +344,7 @@ module crossing_tb;
       end
       saturation_model = next_saturation;
       error_count <= next_error;
+      error_counted <= !rst && next_error !== error_count;
       subset_count <= next_subset;
 
       // the core counts only once it has had the configuration for a few cycles
@@ -574,10 +579,55 @@ module crossing_tb;
       fail("ready", "core_ready did not rise");
   endtask
 
+  // recovery after each reset, from the release of the synchronized reset
+  bit measure_resets = 1'b0;
+  bit scale_pending = 1'b0;
+  realtime cfg_released = -1.0;
+  realtime scale_released = 0.0;
+  realtime core_released = -1.0;
+  realtime worst_scale_return = 0.0;
+  realtime worst_ready_after_cfg = 0.0;
+  realtime worst_ready_after_core = 0.0;
+
+  always @(negedge cfg_rst)
+    if (measure_resets) begin
+      cfg_released = $realtime;
+      scale_released = $realtime;
+      scale_pending = count_scale != 3'd0;
+    end
+
+  always @(negedge rst)
+    if (measure_resets)
+      core_released = $realtime;
+
+  always @(count_scale)
+    if (scale_pending && count_scale == 3'd0) begin
+      scale_pending = 1'b0;
+      if ($realtime - scale_released > worst_scale_return)
+        worst_scale_return = $realtime - scale_released;
+    end
+
+  always @(posedge dut.core_ready) begin
+    if (cfg_released >= 0.0 && $realtime - cfg_released > worst_ready_after_cfg)
+      worst_ready_after_cfg = $realtime - cfg_released;
+    if (core_released >= 0.0 && $realtime - core_released > worst_ready_after_core)
+      worst_ready_after_core = $realtime - core_released;
+    cfg_released = -1.0;
+    core_released = -1.0;
+  end
+
   // configuration reset alone, with a read in the first cycle after it
   task automatic cfg_reset_round();
     logic [31:0] data;
     int tries = 0;
+
+    // a count scale at the core that the reset must return to 0
+    access(1'b1, CONTROL, 32'(1 + $urandom % 7), data);
+    while (count_scale == 3'd0 && tries < 20) begin
+      read_any();
+      tries++;
+    end
+    tries = 0;
     repeat ($urandom % 5)
       read_any();
     idle($urandom % 4);
@@ -686,6 +736,7 @@ module crossing_tb;
     wait (power_up_done);
     @(negedge cfg_clk);
     wait_ready();
+    measure_resets = 1'b1;
 
     // mixed bursts, then configuration resets, then saturation
     traffic($realtime + mixed_time);
@@ -757,6 +808,12 @@ module crossing_tb;
                4.0 * clk_period + late_window_ps * 0.001);
     $display("crossing: configuration resets %0d, reads of 0 before core_ready %0d, reads in the first cycle after a reset %0d",
              cfg_reset_total, zero_before_ready, first_cycle_reads);
+    // The bench drives the synchronized resets, so the pin synchronizer's
+    // three cycles are added to the times measured here.
+    $display("crossing: worst from a configuration reset to count_scale 0 at the core %0.3f ns plus 3 cfg_clk",
+             worst_scale_return);
+    $display("crossing: worst from a configuration reset to core_ready %0.3f ns plus 3 cfg_clk", worst_ready_after_cfg);
+    $display("crossing: worst from a core reset to core_ready %0.3f ns plus 3 clk", worst_ready_after_core);
     foreach (late[name])
       $display("crossing: synchronizer %s resolved late %0d times", name, late[name]);
     foreach (failures_by_kind[kind])
