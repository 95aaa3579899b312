diff --git a/tb/crossing_tb.sv b/tb/crossing_tb.sv
new file mode 100644
index 0000000..1f4be4d
--- /dev/null
+++ b/tb/crossing_tb.sv
@@ -0,0 +1,779 @@
+`timescale 1ns/1ps
+
+module crossing_tb;
+
+  localparam int AGE_CLK_CYCLES = 7;
+  localparam int AGE_CFG_CYCLES = 6;
+  localparam int CORE_START = 8;
+  localparam int REPORT_LIMIT = 20;
+  localparam realtime TIME_LIMIT = 2.0e6;
+
+  localparam logic [5:0] STATUS = 6'h02;
+  localparam logic [5:0] ERROR_COUNT = 6'h03;
+  localparam logic [5:0] SUBSET_COUNT = 6'h04;
+  localparam logic [5:0] SATURATION_COUNT = 6'h05;
+
+  localparam logic [31:0] FORMAT_ERROR = 32'h2;
+  localparam logic [31:0] CORE_ABORT = 32'h4;
+  localparam logic [31:0] CORE_READY = 32'h100;
+  localparam logic [31:0] FLAGS = 32'hf;
+  localparam logic [31:0] STATUS_BITS = 32'h10f;
+
+  localparam int RATES [9] = '{1, 2, 5, 10, 20, 35, 50, 75, 100};
+
+  // register file and its crossings
+  logic        cfg_clk = 1'b0;
+  logic        cfg_rst = 1'b1;
+  logic        cfg_req = 1'b0;
+  logic        cfg_we = 1'b0;
+  logic [5:0]  cfg_addr = '0;
+  logic [31:0] cfg_wdata = '0;
+  logic        cfg_ack;
+  logic [31:0] cfg_rdata;
+  logic        stat_busy;
+  logic        stat_irq;
+  logic        clk = 1'b0;
+  logic        rst = 1'b1;
+  logic        config_valid;
+  logic [2:0]  count_scale;
+  logic        command_load;
+  logic        command_unload;
+  logic [15:0] error_count = '0;
+  logic [15:0] subset_count = '0;
+  logic        ratio_clipped = 1'b0;
+
+  osem_regs dut (
+    .cfg_clk(cfg_clk),
+    .cfg_rst(cfg_rst),
+    .cfg_req(cfg_req),
+    .cfg_we(cfg_we),
+    .cfg_addr(cfg_addr),
+    .cfg_wdata(cfg_wdata),
+    .cfg_ack(cfg_ack),
+    .cfg_rdata(cfg_rdata),
+    .stat_busy(stat_busy),
+    .stat_irq(stat_irq),
+    .clk(clk),
+    .rst(rst),
+    .scan_en(1'b0),
+    .config_valid(config_valid),
+    .count_scale(count_scale),
+    .command_load(command_load),
+    .command_unload(command_unload),
+    .command_done_load(1'b0),
+    .command_done_unload(1'b0),
+    .error_count(error_count),
+    .subset_count(subset_count),
+    .ratio_clipped(ratio_clipped)
+  );
+
+  // run settings
+  function automatic int setting(string name, int value);
+    void'($value$plusargs({name, "=%d"}, value));
+    return value;
+  endfunction
+
+  function automatic realtime period_setting(string name, realtime value);
+    void'($value$plusargs({name, "=%f"}, value));
+    return value;
+  endfunction
+
+  realtime clk_period = period_setting("period_ns", 0.889);
+  int seed = setting("seed", 1);
+  int core_reset_total = setting("core_resets", 200);
+  int cfg_reset_total = setting("cfg_resets", 40);
+  int late_window_ps = setting("late_window_ps", 889);
+  realtime mixed_time = 25000.0;
+  realtime saturated_time = 10000.0;
+
+  int failures = 0;
+  int failures_by_kind [string];
+
+  function automatic void fail(string kind, string message);
+    failures++;
+    if (!failures_by_kind.exists(kind))
+      failures_by_kind[kind] = 0;
+    failures_by_kind[kind]++;
+    if (failures <= REPORT_LIMIT || failures_by_kind[kind] == 1)
+      $error("crossing: %s at %0.3f ns", message, $realtime);
+  endfunction
+
+  // values that a count held, with the time each was taken and the core reset it followed
+  class count_history;
+    longint base = 0;
+    logic [15:0] values [$];
+    realtime starts [$];
+    int epochs [$];
+    longint floor = 0;
+    int min_epoch = 0;
+    realtime worst_age = 0.0;
+    realtime least_margin = 1.0e9;
+
+    function new();
+      values.push_back(16'd0);
+      starts.push_back(0.0);
+      epochs.push_back(0);
+    endfunction
+
+    function void push(logic [15:0] value, realtime now, int epoch);
+      values.push_back(value);
+      starts.push_back(now);
+      epochs.push_back(epoch);
+      while (starts.size() > 2 && starts[1] < now - 500.0) begin
+        void'(values.pop_front());
+        void'(starts.pop_front());
+        void'(epochs.pop_front());
+        base++;
+      end
+    endfunction
+
+    function realtime held_until(int k);
+      return k + 1 < values.size() ? starts[k + 1] : 1.0e30;
+    endfunction
+
+    // Reads must walk the history in order, so the earliest entry at or after
+    // the last one read is taken, and the age is that of the latest. Where
+    // none fits, the result says why: the value was not held within the
+    // bound, or only before a count already read, or only before a core reset
+    // already seen.
+    function string take(logic [15:0] value, realtime sampled, realtime oldest);
+      realtime age;
+      string result = "age";
+      bit found = 1'b0;
+      for (longint i = base; i < base + values.size(); i++) begin
+        int k = int'(i - base);
+        if (starts[k] >= sampled)
+          break;
+        if (held_until(k) <= oldest || values[k] !== value)
+          continue;
+        if (epochs[k] < min_epoch) begin
+          result = "pre-reset";
+          continue;
+        end
+        if (i < floor) begin
+          result = "order";
+          continue;
+        end
+        if (!found)
+          floor = i;
+        found = 1'b1;
+        age = held_until(k) > sampled ? 0.0 : sampled - held_until(k);
+      end
+      if (!found)
+        return result;
+      if (age > worst_age)
+        worst_age = age;
+      if (sampled - oldest - age < least_margin)
+        least_margin = sampled - oldest - age;
+      return "";
+    endfunction
+
+    function realtime last_held(logic [15:0] value, realtime sampled);
+      realtime last = -1.0;
+      for (int k = 0; k < values.size(); k++)
+        if (starts[k] < sampled && values[k] === value)
+          last = held_until(k);
+      return last;
+    endfunction
+
+    function string window(realtime sampled, realtime oldest);
+      string text = "";
+      for (int k = 0; k < values.size(); k++)
+        if (starts[k] < sampled && held_until(k) > oldest)
+          text = {text, $sformatf(" %h", values[k])};
+      return text;
+    endfunction
+  endclass
+
+  count_history saturation_history = new();
+  count_history error_history = new();
+  count_history subset_history = new();
+
+  // clocks
+  realtime next_cfg_rise = 0.0;
+  realtime cfg_period = 4.0;
+
+  // Edges are placed on whole picoseconds, so a period of 0.7995 ns runs as
+  // periods of 799 and 800 ps in turn.
+  initial begin
+    longint tenths;
+    longint now_ps;
+    longint edge_ps;
+    tenths = longint'(clk_period * 10000.0);
+    now_ps = 0;
+    for (longint half = 1; ; half++) begin
+      edge_ps = half * tenths / 20;
+      #((edge_ps - now_ps) / 1000.0);
+      clk = ~clk;
+      now_ps = edge_ps;
+    end
+  end
+
+  // cfg_clk runs at 4 ns plus 0 to 6 ps drawn each cycle, so its phase
+  // against clk drifts by about 3 ps a cycle
+  initial begin
+    realtime low;
+    process::self().srandom(seed * 7 + 1);
+    forever begin
+      low = 2.0 + ($urandom % 7) * 0.001;
+      cfg_period = low + 2.0;
+      next_cfg_rise = $realtime + low;
+      cfg_clk = 1'b0;
+      #(low) cfg_clk = 1'b1;
+      #2.0;
+    end
+  end
+
+  // core side
+  bit mirror = 1'b1;
+  bit high_rates = 1'b0;
+  int error_budget = 0;
+  bit reset_armed = 1'b0;
+  bit power_up_done = 1'b0;
+  int core_resets = 0;
+  realtime reset_started = 0.0;
+  realtime release_time = 0.0;
+  realtime driver_free = 0.0;
+  int launch_chances = 0;
+  int race_chances = 0;
+  string reset_kind = "";
+  int resets_by_kind [string];
+  int phase_bins [8];
+  int bursts_by_rate [9];
+  longint pulses = 0;
+  longint saturated_at = -1;
+  realtime saturated_time_start = 0.0;
+  realtime last_cfg_rise = 0.0;
+
+  logic [15:0] saturation_model = '0;
+
+  always @(posedge cfg_clk)
+    last_cfg_rise = $realtime;
+
+  initial begin
+    int running;
+    int burst_left;
+    int gap_left;
+    int rate;
+    int reset_left;
+    int reset_wait;
+    int mode;
+    bit rst_before;
+    bit reset_edge;
+    logic [15:0] next_saturation;
+    logic [15:0] next_error;
+    logic [15:0] next_subset;
+    logic next_clipped;
+    bit fire;
+    bit idle_next;
+    bit near_edge;
+    realtime rise;
+    int length;
+    int index;
+    int step;
+
+    process::self().srandom(seed * 7 + 2);
+    running = 0;
+    burst_left = 0;
+    gap_left = 0;
+    rate = 0;
+    reset_left = 0;
+    reset_wait = -1;
+    mode = 0;
+    rst_before = 1'b1;
+    repeat (40) @(posedge clk);
+    rst <= 1'b0;
+    power_up_done = 1'b1;
+
+    forever begin
+      @(posedge clk);
+      reset_edge = rst && !rst_before;
+      rst_before = rst;
+
+      // the counter as the interface defines it, and the core's other counts
+      next_saturation = rst ? 16'd0 : ratio_clipped && saturation_model != 16'hffff ? saturation_model + 16'd1 : saturation_model;
+      if (ratio_clipped && !rst)
+        pulses++;
+      if (rst)
+        next_error = 16'd0;
+      else if (mirror)
+        next_error = next_saturation;
+      else begin
+        next_error = error_count;
+        if (error_budget > 0 && running >= CORE_START) begin
+          step = $urandom % 5;
+          if (step > error_budget)
+            step = error_budget;
+          error_budget -= step;
+          next_error = 17'(error_count) + 17'(step) > 17'h0ffff ? 16'hffff : error_count + 16'(step);
+        end
+      end
+      next_subset = rst ? 16'd0 : running >= CORE_START && $urandom % 1500 == 0 ? subset_count + 16'd1 : subset_count;
+
+      if (reset_edge) begin
+        saturation_history.push(next_saturation, $realtime, core_resets);
+        error_history.push(next_error, $realtime, core_resets);
+        subset_history.push(next_subset, $realtime, core_resets);
+        if (!dut.link_reset && dut.status_idle && dut.status_changed) begin
+          reset_kind = "copy due in the first cycle";
+          launch_chances++;
+          if (mode == 2)
+            race_chances++;
+        end else if (!dut.status_idle)
+          reset_kind = "copy in flight";
+        else
+          reset_kind = "link idle";
+        if (!resets_by_kind.exists(reset_kind))
+          resets_by_kind[reset_kind] = 0;
+        resets_by_kind[reset_kind]++;
+      end else begin
+        if (next_saturation !== saturation_model)
+          saturation_history.push(next_saturation, $realtime, core_resets);
+        if (next_error !== error_count)
+          error_history.push(next_error, $realtime, core_resets);
+        if (next_subset !== subset_count)
+          subset_history.push(next_subset, $realtime, core_resets);
+      end
+      if (next_saturation == 16'hffff && saturated_at < 0) begin
+        saturated_at = pulses;
+        saturated_time_start = $realtime;
+      end
+      saturation_model = next_saturation;
+      error_count <= next_error;
+      subset_count <= next_subset;
+
+      // the core counts only once it has had the configuration for a few cycles
+      running = rst || !config_valid ? 0 : running + 1;
+
+      // clipped bursts of 1% to 100% of cycles
+      next_clipped = 1'b0;
+      if (running >= CORE_START) begin
+        if (burst_left > 0) begin
+          next_clipped = $urandom % 100 < rate;
+          burst_left--;
+        end else if (gap_left > 0) begin
+          gap_left--;
+        end else begin
+          index = high_rates ? 6 + $urandom % 3 : $urandom % 9;
+          rate = RATES[index];
+          bursts_by_rate[index]++;
+          burst_left = 50 + $urandom % 4000;
+          gap_left = $urandom % 400;
+        end
+      end else if (reset_edge) begin
+        burst_left = 0;
+      end
+      ratio_clipped <= next_clipped;
+
+      // Core resets start after a random wait (mode 0), in the cycle in which
+      // the status link turns idle (mode 1), or in such a cycle whose next edge
+      // lands within the late window before a cfg_clk edge (mode 2). Without
+      // the hold-off a copy would leave in that cycle, and in mode 2 its
+      // request and the reset's hold reach their synchronizers together. The
+      // acknowledge synchronizer's first flop gives the idle cycle an edge
+      // ahead.
+      if (reset_left > 0) begin
+        reset_left--;
+        if (reset_left == 0)
+          rst <= 1'b0;
+      end else if (reset_armed && !rst) begin
+        if (reset_wait < 0) begin
+          mode = $urandom % 3;
+          reset_wait = mode == 0 ? $urandom % 64 : 1000;
+        end
+        idle_next = dut.status_idle == 1'b0 && dut.u_status_link.u_acknowledge_sync.first == dut.u_status_link.request;
+        rise = next_cfg_rise > $realtime + clk_period ? next_cfg_rise : next_cfg_rise + cfg_period;
+        near_edge = rise - ($realtime + clk_period) < late_window_ps * 0.001;
+        fire = reset_wait == 0 || (mode == 1 && idle_next && burst_left > 0) || (mode == 2 && idle_next && near_edge && burst_left > 0);
+        reset_wait--;
+        if (fire) begin
+          // long enough that the driver is free to read in the first cycle after it
+          length = 2 + $urandom % 39;
+          while ($realtime + length * clk_period < driver_free - 1.9)
+            length++;
+          rst <= 1'b1;
+          reset_left = length;
+          core_resets++;
+          reset_started = $realtime;
+          release_time = $realtime + length * clk_period;
+          phase_bins[int'(($realtime - last_cfg_rise) / cfg_period * 8.0) % 8]++;
+          reset_armed = 1'b0;
+          reset_wait = -1;
+        end
+      end
+    end
+  end
+
+  // register port monitor
+  realtime cfg_edges [8];
+  longint cfg_edge_count = 0;
+  bit access_pending = 1'b0;
+  logic [5:0] access_address;
+  bit access_write;
+  realtime access_sampled;
+  realtime access_oldest;
+
+  bit recovering = 1'b1;
+  bit count_before_ready = 1'b0;
+  int zero_before_ready = 0;
+  int reads [6];
+  int saturated_reads = 0;
+  int first_cycle_reads = 0;
+  realtime reset_end = -1.0;
+
+  function automatic void check_count(string register, count_history history, logic [31:0] data, realtime sampled, realtime oldest);
+    logic [15:0] value = data[15:0];
+    string result;
+    realtime last;
+    if (data[31:16] !== 16'd0) begin
+      fail("read", $sformatf("%s read %h, upper half not 0", register, data));
+      return;
+    end
+    if (recovering && value === 16'd0) begin
+      zero_before_ready++;
+      return;
+    end
+    result = history.take(value, sampled, oldest);
+    if (result == "age" && history == saturation_history && history.window(sampled, oldest) == " ffff")
+      result = "saturation";
+    if (result != "") begin
+      last = history.last_held(value, sampled);
+      fail(result, $sformatf("%s read %h, sampled at %0.3f ns, %s; it held%s from %0.3f ns on", register, value, sampled,
+                     last < 0.0 ? "a value the count did not hold recently" : $sformatf("%0.3f ns after the count last held it", sampled - last),
+                     history.window(sampled, oldest), oldest));
+      return;
+    end
+    if (recovering)
+      count_before_ready = 1'b1;
+  endfunction
+
+  function automatic void check_status(logic [31:0] data, realtime sampled);
+    if ((data & ~STATUS_BITS) !== 32'd0)
+      fail("read", $sformatf("STATUS read %h", data));
+    if (recovering) begin
+      if (data & CORE_READY)
+        recovering = 1'b0;
+      else if (count_before_ready)
+        fail("ready", "a count arrived before core_ready");
+    end
+    if (!(data & CORE_READY) && core_resets > 0 && sampled > reset_started) begin
+      saturation_history.min_epoch = core_resets;
+      error_history.min_epoch = core_resets;
+      subset_history.min_epoch = core_resets;
+    end
+  endfunction
+
+  // A read is checked at its cfg_ack. Its age bound runs back from the edge
+  // that sampled the request, over six cfg_clk cycles and then seven clk
+  // periods. While ERROR_COUNT mirrors the clipped count, both registers are
+  // held to the one history, so a copy with fields of two launches breaks
+  // its order.
+  always @(posedge cfg_clk) begin
+    if (access_pending) begin
+      access_pending = 1'b0;
+      if (cfg_ack !== 1'b1)
+        fail("read", "no cfg_ack in the cycle after the request");
+      else if (!access_write) begin
+        case (access_address)
+          STATUS: check_status(cfg_rdata, access_sampled);
+          ERROR_COUNT: check_count("ERROR_COUNT", mirror ? saturation_history : error_history, cfg_rdata, access_sampled, access_oldest);
+          SUBSET_COUNT: check_count("SUBSET_COUNT", subset_history, cfg_rdata, access_sampled, access_oldest);
+          SATURATION_COUNT: begin
+            check_count("SATURATION_COUNT", saturation_history, cfg_rdata, access_sampled, access_oldest);
+            if (cfg_rdata === 32'h0000_ffff && saturated_at >= 0)
+              saturated_reads++;
+          end
+          default: ;
+        endcase
+        reads[access_address < 6 ? access_address : 0]++;
+      end
+    end
+
+    cfg_edges[cfg_edge_count % 8] = $realtime;
+    cfg_edge_count++;
+    if (cfg_req === 1'b1 && cfg_ack === 1'b0 && cfg_rst === 1'b0) begin
+      access_pending = 1'b1;
+      access_address = cfg_addr;
+      access_write = cfg_we;
+      access_sampled = $realtime;
+      access_oldest = cfg_edge_count > AGE_CFG_CYCLES ? cfg_edges[(cfg_edge_count - 1 - AGE_CFG_CYCLES) % 8] : 0.0;
+      access_oldest -= AGE_CLK_CYCLES * clk_period;
+      if (reset_end >= 0.0) begin
+        if ($realtime > reset_end && $realtime - reset_end < cfg_period + 0.0005)
+          first_cycle_reads++;
+        reset_end = -1.0;
+      end
+    end
+  end
+
+  // register accesses, entered and left at a falling edge of cfg_clk
+  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] value, output logic [31:0] data);
+    driver_free = $realtime + 2 * cfg_period + 0.02;
+    cfg_req = 1'b1;
+    cfg_we = write;
+    cfg_addr = address;
+    cfg_wdata = value;
+    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
+    data = cfg_rdata;
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    cfg_we = 1'b0;
+    cfg_addr = '0;
+    cfg_wdata = '0;
+  endtask
+
+  task automatic read(input logic [5:0] address, output logic [31:0] data);
+    access(1'b0, address, '0, data);
+  endtask
+
+  task automatic idle(input int cycles);
+    repeat (cycles) begin
+      driver_free = $realtime + cfg_period + 0.01;
+      @(negedge cfg_clk);
+    end
+  endtask
+
+  task automatic read_any();
+    logic [31:0] data;
+    int choice = $urandom % 10;
+    read(choice < 4 ? SATURATION_COUNT : choice < 7 ? ERROR_COUNT : choice < 9 ? STATUS : SUBSET_COUNT, data);
+  endtask
+
+  // both counts of one copy, in either order
+  task automatic read_pair();
+    logic [31:0] data;
+    if ($urandom % 2) begin
+      read(SATURATION_COUNT, data);
+      read(ERROR_COUNT, data);
+    end else begin
+      read(ERROR_COUNT, data);
+      read(SATURATION_COUNT, data);
+    end
+  endtask
+
+  task automatic traffic(input realtime finish);
+    logic [31:0] data;
+    while ($realtime < finish) begin
+      if ($urandom % 4 == 0)
+        idle(1 + $urandom % 3);
+      if ($urandom % 10 == 0)
+        read(($urandom % 2) ? STATUS : SUBSET_COUNT, data);
+      else
+        read_pair();
+    end
+  endtask
+
+  task automatic wait_ready();
+    logic [31:0] data;
+    int tries = 0;
+    do begin
+      read(STATUS, data);
+      tries++;
+    end while (!(data & CORE_READY) && tries < 200);
+    if (!(data & CORE_READY))
+      fail("ready", "core_ready did not rise");
+  endtask
+
+  // configuration reset alone, with a read in the first cycle after it
+  task automatic cfg_reset_round();
+    logic [31:0] data;
+    int tries = 0;
+    repeat ($urandom % 5)
+      read_any();
+    idle($urandom % 4);
+    cfg_rst = 1'b1;
+    recovering = 1'b1;
+    count_before_ready = 1'b0;
+    idle(2 + $urandom % 7);
+    cfg_rst = 1'b0;
+    reset_end = $realtime;
+    read(SATURATION_COUNT, data);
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
+  endtask
+
+  // core reset alone during clipped bursts
+  task automatic core_reset_round();
+    logic [31:0] data;
+    int tries;
+    bit was_down;
+    bit flagged;
+    logic [15:0] errors;
+
+    // a stable error count that is not 0, and the flags clear
+    error_budget = 1 + $urandom % 300;
+    while (error_budget > 0)
+      read_any();
+    errors = error_count;
+    tries = 0;
+    do begin
+      read(ERROR_COUNT, data);
+      tries++;
+    end while (data[15:0] !== errors && tries < 50);
+    if (data[15:0] !== errors)
+      fail("read", $sformatf("ERROR_COUNT reads %h, the core holds %h", data[15:0], errors));
+    access(1'b1, STATUS, FLAGS, data);
+    read(STATUS, data);
+    if (data & FORMAT_ERROR)
+      fail("format_error", $sformatf("STATUS.format_error set with a stable ERROR_COUNT (%h)", data));
+    repeat ($urandom % 4)
+      read(SATURATION_COUNT, data);
+
+    // reads go on until the reset starts and while it runs, and one is
+    // sampled in the first cfg_clk cycle after it
+    reset_armed = 1'b1;
+    while (reset_armed)
+      read(SATURATION_COUNT, data);
+    forever begin
+      if (next_cfg_rise > release_time)
+        break;
+      if (release_time > $realtime + 6.1)
+        read(($urandom % 2) ? STATUS : SATURATION_COUNT, data);
+      else
+        idle(1);
+    end
+    reset_end = release_time;
+    read(SATURATION_COUNT, data);
+
+    // core_ready falls and returns, the reset sets core_abort and leaves
+    // format_error clear
+    tries = 0;
+    was_down = 1'b0;
+    flagged = 1'b0;
+    forever begin
+      read(STATUS, data);
+      if ((data & FORMAT_ERROR) && !flagged) begin
+        fail({"format_error, ", reset_kind}, $sformatf("STATUS.format_error set by core reset %0d with ERROR_COUNT %h", core_resets, errors));
+        flagged = 1'b1;
+      end
+      if (!(data & CORE_READY))
+        was_down = 1'b1;
+      else if (was_down)
+        break;
+      read(SATURATION_COUNT, data);
+      tries++;
+      if (tries > 100) begin
+        fail("ready", $sformatf("core_ready did not return after core reset %0d", core_resets));
+        break;
+      end
+    end
+    if (!(data & CORE_ABORT))
+      fail({"core_abort, ", reset_kind}, $sformatf("STATUS.core_abort not set by core reset %0d", core_resets));
+    read_pair();
+    read(STATUS, data);
+    if ((data & FORMAT_ERROR) && !flagged)
+      fail({"format_error, ", reset_kind}, $sformatf("STATUS.format_error set after core reset %0d with ERROR_COUNT %h", core_resets, errors));
+  endtask
+
+  initial begin
+    int late [string];
+    int late_least;
+    bit race_possible;
+    string text;
+    process::self().srandom(seed * 7 + 3);
+
+    // power-up, configuration side first
+    idle(16);
+    cfg_rst = 1'b0;
+    wait (power_up_done);
+    @(negedge cfg_clk);
+    wait_ready();
+
+    // mixed bursts, then configuration resets, then saturation
+    traffic($realtime + mixed_time);
+    for (int i = 0; i < cfg_reset_total; i++)
+      cfg_reset_round();
+    high_rates = 1'b1;
+    while (saturated_at < 0 || $realtime < saturated_time_start + saturated_time)
+      traffic($realtime + 1000.0);
+    high_rates = 1'b0;
+
+    // core resets, with ERROR_COUNT set apart from the clipped count
+    mirror = 1'b0;
+    for (int i = 0; i < core_reset_total; i++)
+      core_reset_round();
+    traffic($realtime + 1000.0);
+
+    // coverage
+    late["status request"] = dut.u_status_link.u_request_sync.late_count;
+    late["status acknowledge"] = dut.u_status_link.u_acknowledge_sync.late_count;
+    late["config request"] = dut.u_config_link.u_request_sync.late_count;
+    late["config acknowledge"] = dut.u_config_link.u_acknowledge_sync.late_count;
+    late["cfg hold"] = dut.u_reset_join.u_cfg_hold_sync.late_count;
+    late["cfg seen"] = dut.u_reset_join.u_cfg_seen_sync.late_count;
+    late["core hold"] = dut.u_reset_join.u_core_hold_sync.late_count;
+    late["core seen"] = dut.u_reset_join.u_core_seen_sync.late_count;
+    late_least = 1 << 30;
+    foreach (late[name])
+      if (late[name] < late_least)
+        late_least = late[name];
+
+    if (core_resets < 50 || core_resets != core_reset_total)
+      fail("coverage", $sformatf("%0d core resets run", core_resets));
+    // The cycle after the link turns idle starts at most four clk periods
+    // after the acknowledge's cfg_clk edge. Unless those periods and the late
+    // window reach past the shortest cfg_clk period of 4 ns, no core reset
+    // can start near the next edge, and mode 2 only ever times out.
+    race_possible = 4.0 * clk_period + late_window_ps * 0.001 > 4.0;
+    if (launch_chances < 20 || (race_possible && race_chances < 10))
+      fail("coverage", $sformatf("only %0d core resets met a copy due in their first cycle, %0d near a cfg_clk edge", launch_chances, race_chances));
+    if (saturated_at < 0 || saturated_reads < 100)
+      fail("coverage", $sformatf("saturation read %0d times", saturated_reads));
+    if (first_cycle_reads != core_resets + cfg_reset_total)
+      fail("coverage", $sformatf("%0d reads in the first cycle after a reset, %0d resets", first_cycle_reads, core_resets + cfg_reset_total));
+    if (late_least == 0)
+      fail("coverage", "a synchronizer never resolved late");
+    foreach (bursts_by_rate[i])
+      if (bursts_by_rate[i] == 0)
+        fail("coverage", $sformatf("no burst at %0d%%", RATES[i]));
+
+
+    $display("crossing: reads %0d of SATURATION_COUNT, %0d of ERROR_COUNT, %0d of SUBSET_COUNT, %0d of STATUS",
+             reads[5], reads[3], reads[4], reads[2]);
+    $display("crossing: worst age read from SATURATION_COUNT %0.3f ns, least margin to the bound %0.3f ns",
+             saturation_history.worst_age, saturation_history.least_margin);
+    $display("crossing: clipped pulses %0d, 0xffff reached after %0d, %0d reads of 0xffff", pulses, saturated_at, saturated_reads);
+    text = "";
+    foreach (bursts_by_rate[i])
+      text = {text, $sformatf(" %0d", bursts_by_rate[i])};
+    $display("crossing: bursts at 1 2 5 10 20 35 50 75 100 %% of cycles:%s", text);
+    text = "";
+    foreach (phase_bins[i])
+      text = {text, $sformatf(" %0d", phase_bins[i])};
+    $display("crossing: core resets %0d, by cfg_clk phase in eighths:%s", core_resets, text);
+    foreach (resets_by_kind[kind])
+      $display("crossing: core resets with %s: %0d", kind, resets_by_kind[kind]);
+    $display("crossing: core resets with a copy due in the first cycle near a cfg_clk edge: %0d", race_chances);
+    if (!race_possible)
+      $display("crossing: core resets near a cfg_clk edge not required, 4 clk periods and the late window are %0.3f ns",
+               4.0 * clk_period + late_window_ps * 0.001);
+    $display("crossing: configuration resets %0d, reads of 0 before core_ready %0d, reads in the first cycle after a reset %0d",
+             cfg_reset_total, zero_before_ready, first_cycle_reads);
+    foreach (late[name])
+      $display("crossing: synchronizer %s resolved late %0d times", name, late[name]);
+    foreach (failures_by_kind[kind])
+      $display("crossing: failures of kind %s: %0d", kind, failures_by_kind[kind]);
+
+    if (failures == 0)
+      $display("crossing: pass");
+    else
+      $error("crossing: fail, %0d failures", failures);
+    $finish;
+  end
+
+  initial begin
+    #(TIME_LIMIT);
+    fail("coverage", "time limit");
+    $error("crossing: fail, %0d failures", failures);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/models/osem_sync_jitter.sv b/tb/models/osem_sync_jitter.sv
new file mode 100644
index 0000000..2a635b5
--- /dev/null
+++ b/tb/models/osem_sync_jitter.sv
@@ -0,0 +1,72 @@
+`timescale 1ns/1ps
+
+// Bench model of osem_sync, compiled in its place. The constraints bound every
+// path between clk and cfg_clk to one clk period (+late_window_ps=, 889 by
+// default), so a change of d may still be on its way to the first flop at an
+// edge up to that long after it left.
+// Such a change resolves to the old value at that edge with the chance given
+// by +late_percent=, and q follows a cycle late.
+module osem_sync #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] first;
+  logic [WIDTH-1:0] waited;
+  realtime changed [WIDTH];
+
+  int late_percent;
+  int late_window_ps;
+  int unsigned state;
+  int late_count;
+
+  function automatic int unsigned draw();
+    state ^= state << 13;
+    state ^= state >> 17;
+    state ^= state << 5;
+    return state;
+  endfunction
+
+  // a stream of its own for each instance, from the seed and the path
+  initial begin
+    string path;
+    int seed;
+    seed = 1;
+    late_percent = 50;
+    late_window_ps = 889;
+    late_count = 0;
+    waited = '0;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("late_percent=%d", late_percent));
+    void'($value$plusargs("late_window_ps=%d", late_window_ps));
+    path = $sformatf("%m");
+    state = 32'h9e37_79b9 ^ (seed * 32'h0100_0193);
+    for (int i = 0; i < path.len(); i++)
+      state = (state ^ path[i]) * 32'h0100_0193;
+    if (state == 0)
+      state = 1;
+  end
+
+  for (genvar i = 0; i < WIDTH; i++) begin : bits
+    always @(d[i])
+      changed[i] = $realtime;
+  end
+
+  always @(posedge clk) begin
+    for (int i = 0; i < WIDTH; i++) begin
+      if (d[i] !== first[i] && !$isunknown({d[i], first[i]}) && !waited[i]
+          && $realtime - changed[i] < late_window_ps * 0.001 && draw() % 100 < late_percent) begin
+        waited[i] = 1'b1;
+        late_count++;
+      end else begin
+        first[i] <= d[i];
+        waited[i] = 1'b0;
+      end
+    end
+    q <= first;
+  end
+
+endmodule
