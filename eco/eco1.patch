diff --git a/rtl/top/intrados_lpm.sv b/rtl/top/intrados_lpm.sv
index e6a8717..9d04ec9 100644
--- a/rtl/top/intrados_lpm.sv
+++ b/rtl/top/intrados_lpm.sv
@@ -392,6 +392,7 @@ module intrados_lpm
     .in_reset        (in_reset),
     .out_of_service  (out_of_service),
     .running         (run),
+    .stop_request    (stop_req),
     .occupancy       (occupancy),
     .lost_valid      (lost_valid),
     .lost_amount     (lost_amount),
diff --git a/rtl/top/ring_node.sv b/rtl/top/ring_node.sv
index e429211..b5c96f5 100644
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -26,6 +26,7 @@ module ring_node
   input  logic [CHANNELS-1:0]       in_reset,
   input  logic [CHANNELS-1:0]       out_of_service,
   input  logic [CHANNELS-1:0]       running,
+  input  logic [CHANNELS-1:0]       stop_request,
   input  logic [3:0]                occupancy,
   input  logic [CHANNELS-1:0]       lost_valid,
   input  logic [CHANNELS-1:0][8:0]  lost_amount,
@@ -226,7 +227,7 @@ module ring_node
     case (access_address)
       ADDR_ID:      selected = ID_VALUE;
       ADDR_CONTROL: selected = {23'd0, gating_enable, reset_request, stop_bit};
-      ADDR_STATUS:  selected = {12'd0, occupancy, running, out_of_service, in_reset, stopped};
+      ADDR_STATUS:  selected = {8'd0, stop_request, occupancy, running, out_of_service, in_reset, stopped};
       default:      selected = 32'd0;
     endcase
     for (int c = 0; c < CHANNELS; c++) begin
diff --git a/tb/lpm_ref_pkg.sv b/tb/lpm_ref_pkg.sv
index dfda821..ce77b04 100644
--- a/tb/lpm_ref_pkg.sv
+++ b/tb/lpm_ref_pkg.sv
@@ -1016,4 +1016,193 @@ package lpm_ref_pkg;
     endfunction
   endclass
 
+  // -------------------------------------------------------------------------
+  // Channel states and STATUS
+  // -------------------------------------------------------------------------
+
+  localparam int CHANNELS = 4;
+
+  localparam bit [7:0] ADDRESS_CONTROL = 8'h01;
+  localparam bit [7:0] ADDRESS_STATUS  = 8'h02;
+  localparam bit [7:0] ADDRESS_RELEASE = 8'h03;
+
+  // States of the channel table, as counted over the reads
+  localparam int STATE_RUNNING    = 0;
+  localparam int STATE_DRAIN_LOW  = 1;
+  localparam int STATE_DRAIN_HIGH = 2;
+  localparam int STATE_STOPPED    = 3;
+  localparam int STATE_IN_RESET   = 4;
+  localparam int STATE_WAITING    = 5;
+  localparam int STATE_OUT        = 6;
+  localparam int STATE_RESTARTING = 7;
+  localparam int STATES           = 8;
+
+  // Rows of the channel table as {stopped, in reset, out of service, running, stop request}
+  localparam bit [7:0][4:0] TABLE_ROWS = {5'b00010, 5'b00000, 5'b00001, 5'b10001,
+                                          5'b01001, 5'b01101, 5'b00101, 5'b10101};
+
+  // Ring accesses follow one another, so each write has taken effect before
+  // the next read is taken. The ports do not show the cycle at which stop_req
+  // changes, so a channel's stop request bit is predicted as 0 when no stop
+  // or reset has been requested since it last read 0, as 1 when it last read
+  // 1 and its stop bit has stayed set or it has stayed out of service since,
+  // and is left free otherwise.
+  class lpm_status_model;
+    int       errors;
+    int       error_limit;
+
+    // What the ring has written
+    bit [3:0] stop_bit;
+    bit [3:0] reset_asked;
+
+    // What the reads have shown
+    bit [3:0] asked;
+    bit [3:0] asked_since_read;
+    bit [3:0] last_high;
+    bit [3:0] may_fall;
+    bit [3:0] out_of_service;
+    bit [3:0] reset_seen;
+    bit [3:0] restarting;
+    bit [3:0] high_at_reset;
+
+    // Counts
+    int       read_count;
+    int       exact_count;
+    int       state_count [STATES];
+    int       out_reads;
+
+    function new();
+      errors      = 0;
+      error_limit = 30;
+      read_count  = 0;
+      exact_count = 0;
+      out_reads   = 0;
+      foreach (state_count[s])
+        state_count[s] = 0;
+      high_at_reset = '0;
+      clear();
+    endfunction
+
+    function void fail(string message);
+      errors++;
+      if (errors <= error_limit)
+        $display("ERROR %0t STATUS %s", $time, message);
+    endfunction
+
+    function void clear();
+      stop_bit         = '0;
+      reset_asked      = '0;
+      asked            = '0;
+      asked_since_read = '0;
+      last_high        = '0;
+      may_fall         = '0;
+      out_of_service   = '0;
+      reset_seen       = '0;
+      restarting       = '0;
+    endfunction
+
+    function void chip_reset();
+      high_at_reset = last_high;
+      clear();
+    endfunction
+
+    // A fall is allowed while the stop bit is clear and the channel is not
+    // known to be out of service
+    function void note_fall_allowed();
+      may_fall |= ~stop_bit & ~out_of_service;
+    endfunction
+
+    // One answered ring access to this node
+    function void ring_access(bit write, bit [7:0] address, bit [31:0] data, bit [31:0] reply);
+      if (write && address == ADDRESS_CONTROL) begin
+        stop_bit          = data[3:0];
+        reset_asked      |= data[7:4];
+        asked            |= data[3:0] | data[7:4];
+        asked_since_read |= data[3:0] | data[7:4];
+        note_fall_allowed();
+      end else if (write && address == ADDRESS_RELEASE) begin
+        out_of_service &= ~data[3:0];
+        note_fall_allowed();
+      end else if (!write && address == ADDRESS_CONTROL) begin
+        reset_asked &= reply[7:4];
+      end else if (!write && address == ADDRESS_STATUS) begin
+        check_read(reply);
+      end
+    endfunction
+
+    function void check_read(bit [31:0] value);
+      read_count++;
+      note_fall_allowed();
+      if (value[31:24] != 0)
+        fail($sformatf("%h: STATUS[31:24] reads %h, not 0", value, value[31:24]));
+
+      for (int n = 0; n < CHANNELS; n++) begin
+        bit [4:0] row;
+        bit       legal;
+        bit       high;
+        int       state;
+        row  = {value[n], value[4 + n], value[8 + n], value[12 + n], value[20 + n]};
+        high = value[20 + n];
+
+        // Table of channel states
+        legal = 1'b0;
+        for (int r = 0; r < 8; r++)
+          legal |= (TABLE_ROWS[r] == row);
+        if (!legal)
+          fail($sformatf("%h: channel %0d reads stopped %b, in reset %b, out of service %b, running %b and stop request (STATUS[23:20]) %b, which is no state of the channel table",
+                         value, n, row[4], row[3], row[2], row[1], row[0]));
+
+        // Prediction from the requests and the last read
+        if (high && !asked[n])
+          fail($sformatf("%h: STATUS[23:20] shows channel %0d's stop request, but no stop or reset was requested since it last read 0",
+                         value, n));
+        if (!high && last_high[n] && !may_fall[n])
+          fail($sformatf("%h: STATUS[23:20] shows no stop request for channel %0d, but it read 1 before and since then its stop bit has stayed set or it has stayed out of service",
+                         value, n));
+        exact_count += int'(!asked[n] || (last_high[n] && !may_fall[n]) || row[4:1] != 0);
+
+        // State, for the counts
+        if (value[12 + n])
+          state = STATE_RUNNING;
+        else if (value[4 + n])
+          state = STATE_IN_RESET;
+        else if (value[n])
+          state = value[8 + n] ? STATE_OUT : STATE_STOPPED;
+        else if (value[8 + n] || (high && reset_seen[n]))
+          state = STATE_WAITING;
+        else if (high)
+          state = STATE_DRAIN_HIGH;
+        else if (!asked_since_read[n] && (last_high[n] || restarting[n]))
+          state = STATE_RESTARTING;
+        else
+          state = STATE_DRAIN_LOW;
+        state_count[state]++;
+        out_reads += int'(value[8 + n]);
+
+        // What the next read is judged against
+        reset_seen[n]       |= value[4 + n];
+        out_of_service[n]    = value[8 + n];
+        restarting[n]        = (state == STATE_RESTARTING);
+        asked_since_read[n]  = 1'b0;
+        if (high) begin
+          last_high[n] = 1'b1;
+          may_fall[n]  = 1'b0;
+        end else begin
+          last_high[n]  = 1'b0;
+          reset_seen[n] = 1'b0;
+          asked[n]      = stop_bit[n] | reset_asked[n];
+        end
+      end
+    endfunction
+
+    function void report();
+      $display("CHECKED STATUS reads %0d, stop request bits with one allowed value %0d, of channels out of service %0d",
+               read_count, exact_count, out_reads);
+      $display("CHECKED STATUS states: running %0d, draining before stop_req %0d, draining after %0d, stopped %0d, in reset %0d, waiting for stop_ack %0d, out of service %0d, restarting %0d",
+               state_count[STATE_RUNNING], state_count[STATE_DRAIN_LOW], state_count[STATE_DRAIN_HIGH],
+               state_count[STATE_STOPPED], state_count[STATE_IN_RESET], state_count[STATE_WAITING],
+               state_count[STATE_OUT], state_count[STATE_RESTARTING]);
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/lpm_tb.sv b/tb/lpm_tb.sv
index 3e36faa..8c6200d 100644
--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -312,6 +312,9 @@ module lpm_tb;
   bit [31:0] control_shadow;
   longint    reset_request_cycle [4];
 
+  // Channel states that STATUS must show
+  lpm_status_model status_model;
+
   // Write commands each controller must see
   int        rldram_writes_done;
   bit [3:0]  write_count_exact;
@@ -781,9 +784,12 @@ module lpm_tb;
   int        ring_seen_resets [$];
   bit        ring_busy;
   int        chip_resets;
+  longint    ring_taken_cycle;
 
   always @(posedge clk_ring) begin
     ring_cycle++;
+    if (ring_in_valid)
+      ring_taken_cycle = core_cycle;
     if (!rst_n) begin
       if (ring_out_valid && $realtime > reset_fall_ns)
         fail("ring_out_valid high during rst_n");
@@ -846,6 +852,8 @@ module lpm_tb;
           fail($sformatf("ring answer %h to request at address %h, expected %h", packet, address, expected));
         if (resets_at_arrival != resets_at_send)
           fail($sformatf("ring answer %h after a chip reset that followed its request", packet));
+        else
+          status_model.ring_access(write, address, data, packet[31:0]);
       end else begin
         @(posedge clk_ring);
       end
@@ -1120,6 +1128,7 @@ module lpm_tb;
     reset_fall_ns = $realtime;
     rst_n = 1'b0;
     chip_resets++;
+    status_model.chip_reset();
     flush_pending();
     for (int n = 0; n < 4; n++)
       controllers[n].reset_controller();
@@ -1222,6 +1231,8 @@ module lpm_tb;
     $display("CHECKED depths %0d %0d %0d %0d %0d %0d, hit %0d miss %0d ecc %0d", depth_count[0], depth_count[1],
              depth_count[2], depth_count[3], depth_count[4], depth_count[5], status_count[0], status_count[1],
              status_count[2]);
+    status_model.report();
+    errors += status_model.errors;
     $display("ERRORS %0d", errors);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1313,7 +1324,8 @@ module lpm_tb;
   endtask
 
   task automatic run_stop_storm();
-    longint start_cycle;
+    longint    start_cycle;
+    bit [31:0] reply;
     make_mixed_prefixes(220, 6);
     set_controllers(8, 32, 10);
     start_up();
@@ -1330,6 +1342,8 @@ module lpm_tb;
     start_cycle = core_cycle;
     while (events < 420 && core_cycle - start_cycle < 38000) begin
       storm_event();
+      if (random.chance(60))
+        ring_read(REG_STATUS, reply);
       wait_cycles(random.range(0, 12));
     end
     storm_running = 1'b0;
@@ -1372,6 +1386,20 @@ module lpm_tb;
     expect_register(REG_STATUS, 32'h0000_F000, "STATUS after rst_n");
   endtask
 
+  // First access after a chip reset that met stop_req high
+  int status_after_reset_reads;
+
+  task automatic status_after_chip_reset();
+    bit [31:0] reply;
+    ring_read(REG_STATUS, reply);
+    if (reply[23:20] != 4'd0)
+      fail($sformatf("STATUS[23:20] reads %b right after a chip reset, expected 0000", reply[23:20]));
+    if (reply != 32'h0000_F000)
+      fail($sformatf("STATUS reads %h right after a chip reset, expected 0000f000", reply));
+    if (status_model.high_at_reset != 0)
+      status_after_reset_reads++;
+  endtask
+
   // Controller clock stopped from the next fall of rst_n for a given time
   task automatic hold_mclk(int channel, real length_ns);
     @(negedge rst_n);
@@ -1462,11 +1490,16 @@ module lpm_tb;
     end
     wait_quiet(4000, "after the resets with a stopped clock");
 
-    // Each channel reset alone in mid-traffic
+    // Each channel reset alone in mid-traffic, with STATUS read through it
     traffic_on = 1'b1;
     for (int n = 0; n < 4; n++) begin
+      longint start;
       wait_cycles(random.range(100, 300));
       request_reset(n);
+      start = core_cycle;
+      do
+        ring_read(REG_STATUS, reply);
+      while (!reply[12 + n] && core_cycle - start < 6000);
       wait_reset_done(n, 6000);
     end
 
@@ -1494,17 +1527,22 @@ module lpm_tb;
     events += 4;
     for (int n = 0; n < 4; n++)
       wait_reset_done(n, 6000);
+
+    // Another channel stopped through each of these chip resets
     for (int offset = 0; offset < 40; offset += 3) begin
       int channel;
       channel = offset % 4;
       traffic_on = 1'b1;
       wait_cycles(random.range(50, 150));
+      set_stop((channel + 2) % 4, 1'b1);
+      ring_read(REG_STATUS, reply);
       request_reset(channel);
       wait_cycles(offset);
       traffic_on = 1'b0;
       chip_reset(RST_MIN_NS);
       events++;
       repeat (4) @(posedge clk_ring);
+      status_after_chip_reset();
       expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a chip reset during a channel reset");
       expect_every_channel_serves(32, "after a chip reset during a channel reset");
     end
@@ -1517,6 +1555,9 @@ module lpm_tb;
     repeat (4) @(posedge clk_ring);
     expect_every_channel_serves(48, "after back-to-back chip resets");
     expect_counters_zero(REG_LOST, "LOST");
+    $display("CHECKED STATUS first reads after a chip reset that met stop_req high %0d", status_after_reset_reads);
+    if (status_after_reset_reads == 0)
+      fail("no STATUS read followed a chip reset that met stop_req high");
     compare_memories();
   endtask
 
@@ -1768,6 +1809,87 @@ module lpm_tb;
         fail($sformatf("channel %0d served no lookup after RELEASE", n));
   endtask
 
+  // Channel 0 alone, with every thread waiting on a silent controller and
+  // dsp_fifo full, so a lookup waits in dispatch and stop_req stays low until
+  // the drain time-out resets the channel and raises it
+  int forced_low_reads;
+
+  task automatic full_timeout_round();
+    bit [31:0] reply;
+    bit [31:0] lost_count;
+    longint    taken;
+    int        lost;
+    traffic_on = 1'b0;
+    wait_quiet(8000, "before the time-out of a full channel");
+    for (int other = 1; other < 4; other++)
+      set_stop(other, 1'b1);
+    wait_status(32'h0000_000E, 32'h0000_000E, 2000, "channels 1 to 3 stopped");
+    controllers[0].holding = 1'b1;
+    for (int i = 0; i < THREADS + 12; i++)
+      push_lookup(channel_keys[random.below(channel_keys.size())]);
+    wait_cycles(2 * THREADS + 200);
+    request_reset(0);
+    taken = ring_taken_cycle;
+    ring_read(REG_STATUS, reply);
+    if (reply[20])
+      fail("STATUS[23:20] shows channel 0's stop request while a lookup waits in dispatch for its full dsp_fifo");
+    for (int other = 1; other < 4; other++)
+      set_stop(other, 1'b0);
+
+    // Read within the 16 cycles of the forced reset. Reads started 4,093 to
+    // 4,108 cycles after the node took the reset request land there.
+    while (core_cycle < taken + 4100)
+      @(posedge clk_core);
+    ring_read(REG_STATUS, reply);
+    if (!reply[4] || !reply[8])
+      fail($sformatf("STATUS %h: the read missed channel 0's forced reset", reply));
+    else if (!reply[20])
+      fail($sformatf("STATUS %h: STATUS[23:20] shows no stop request for channel 0 in the reset forced by the drain time-out",
+                     reply));
+    else
+      forced_low_reads++;
+    barred_now[0] = 1'b1;
+    write_count_exact[0] = 1'b0;
+    wait_status(32'h0000_0101, 32'h0000_0101, 2000, "channel 0 out of service");
+
+    // Every lookup of channel 0 is lost, the one in dispatch included
+    while (request_queue.size() > 0 || presenting)
+      @(posedge clk_core);
+    while (core_cycle - last_answer_cycle < 600)
+      @(posedge clk_core);
+    lost = 0;
+    for (int t = 0; t < 256; t++)
+      if (pending[t].busy && pending[t].kind == KIND_LOOKUP)
+        lost++;
+    ring_read(REG_LOST, lost_count);
+    if (lost_count != 32'(lost))
+      fail($sformatf("LOST0 reads %0d, but %0d lookups are unanswered after the time-out of a full channel", lost_count, lost));
+    if (lost < THREADS)
+      fail($sformatf("only %0d lookups were lost from a full channel", lost));
+    for (int t = 0; t < 256; t++) begin
+      if (pending[t].busy && pending[t].kind == KIND_LOOKUP) begin
+        release_tag(8'(t));
+        lost_declared++;
+      end
+    end
+    ring_write(REG_LOST, 32'd0);
+
+    // Controller reset, RELEASE, and channel 0 serves again
+    controllers[0].reset_controller();
+    controllers[0].holding = 1'b0;
+    restarts[0]++;
+    barred_now[0] = 1'b0;
+    ring_write(REG_RELEASE, 32'h0000_0001);
+    wait_status(32'h0000_1000, 32'h0000_1000, 4000, "channel 0 running after RELEASE");
+    answered_by_channel[0] = 0;
+    traffic_on = 1'b1;
+    wait_cycles(600);
+    traffic_on = 1'b0;
+    wait_quiet(6000, "after the time-out of a full channel");
+    if (answered_by_channel[0] == 0)
+      fail("channel 0 served no lookup after RELEASE");
+  endtask
+
   task automatic run_mute();
     make_mixed_prefixes(160, 5);
     set_controllers(8, 24, 0);
@@ -1776,6 +1898,8 @@ module lpm_tb;
     response_timeout = 30000;
     mute_round(1, 2);
     mute_round(3, 0);
+    full_timeout_round();
+    $display("CHECKED STATUS reads in a reset forced while stop_req was low %0d", forced_low_reads);
     compare_memories();
   endtask
 
@@ -2932,6 +3056,7 @@ module lpm_tb;
     // rst_n may start low with no falling edge, and a register then resets
     // only at its own clock edges. Outputs are judged in reset once two edges
     // of the slowest clock have passed.
+    status_model = new();
     rst_n = 1'b0;
     reset_fall_ns = 3.0 + 2.0 * CLK_RING_PERIOD;
     req_valid = 1'b0;
@@ -2945,6 +3070,7 @@ module lpm_tb;
       seed = 1;
     if (!$value$plusargs("error_limit=%d", error_limit))
       error_limit = 30;
+    status_model.error_limit = error_limit;
     random = new(64'(seed) * 64'd7919 + 64'd17);
     ref_model = new(64'(seed));
     for (int n = 0; n < 4; n++)
@@ -3005,6 +3131,8 @@ module lpm_tb;
     read_armed = '0;
     mclk_held = '0;
     watch_drain = 1'b0;
+    status_after_reset_reads = 0;
+    forced_low_reads = 0;
     for (int t = 0; t < 256; t++) begin
       pending[t].busy = 1'b0;
       free_tags.push_back(8'(t));
@@ -3044,7 +3172,7 @@ module lpm_tb;
   initial begin
     #(2_000_000.0);
     fail("watchdog: the run did not finish within 2 ms");
-    $display("ERRORS %0d", errors);
+    $display("ERRORS %0d", errors + status_model.errors);
     $display("BENCH FAIL");
     $finish;
   end
