--- a/rtl/dbp_top_port_core.sv
+++ b/rtl/dbp_top_port_core.sv
@@ -44,7 +44,8 @@
   localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_ACTIVE_DATA0 = 8'h28;
   localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_ACTIVE_DATA1 = 8'h2C;
   localparam logic [CFG_ADDRESS_BITS-1:0] ADDRESS_ACTIVE_DATA2 = 8'h30;
-  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h1};
+  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h2};
+  localparam int LEVEL_HIGH = 3 * BUFFER_DEPTH / 4;
   localparam int PROFILE_HIGH_BITS = PROFILE_BITS - 2 * CFG_DATA_BITS;
 
   typedef enum logic [1:0] {
@@ -60,6 +61,7 @@
   logic                          select_q;
   logic [READY_COUNT_BITS-1:0]   ready_count_q;
   logic                          overflow_q;
+  logic                          level_high_q;
   logic                          profile_valid_q;
   logic [PROFILE_INDEX_BITS-1:0] selected_q;
   logic [CFG_DATA_BITS-1:0]      status;
@@ -190,6 +192,16 @@
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
+      level_high_q <= 1'b0;
+    end else if (level >= BUFFER_LEVEL_BITS'(LEVEL_HIGH)) begin
+      level_high_q <= 1'b1;
+    end else if (serve && held_write && held_address == ADDRESS_STATUS_CLEAR && held_data[2]) begin
+      level_high_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
       profile_valid_q <= 1'b0;
       selected_q <= '0;
     end else if (select) begin
@@ -198,7 +210,7 @@
     end
   end
 
-  assign status = CFG_DATA_BITS'({selected_q, level, 6'b000000, overflow_q, profile_valid_q});
+  assign status = CFG_DATA_BITS'({selected_q, level, 5'b00000, level_high_q, overflow_q, profile_valid_q});
 
   // read data
   always_comb begin
--- a/tb/dbp_tb.sv
+++ b/tb/dbp_tb.sv
@@ -12,6 +12,7 @@
   localparam int RESET_SETTLE_EDGES = 4;
   localparam int DEPTH_LIMIT = 24;
   localparam int ACCESS_CYCLES_LIMIT = 10;
+  localparam int LEVEL_HIGH = 96;
   localparam real CFG_PERIOD_NS = 10.0;
   localparam real DRIVE_DELAY_NS = 1.0;
 
@@ -34,12 +35,12 @@
   localparam logic [7:0] ADDRESS_ACTIVE_DATA0 = 8'h28;
   localparam logic [7:0] ADDRESS_ACTIVE_DATA1 = 8'h2C;
   localparam logic [7:0] ADDRESS_ACTIVE_DATA2 = 8'h30;
-  localparam logic [31:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h1};
+  localparam logic [31:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h2};
 
   // STATUS fields
   localparam int STATUS_PROFILE_VALID = 0;
   localparam int STATUS_OVERFLOW = 1;
-  localparam int STATUS_RESERVED = 2;
+  localparam int STATUS_LEVEL_HIGH = 2;
 
   // input patterns
   localparam int PATTERN_EVERY = 0;
@@ -156,6 +157,7 @@
 
   // edge counts and reset tracking
   longint clk_edge = 0;
+  real clk_rise_time = 0.0;
   longint cfg_edge = 0;
   int edges_since_release = 0;
   int cfg_edges_since_release = 0;
@@ -321,6 +323,7 @@
   // input monitor: what the core accepts
   always @(posedge clk) begin
     clk_edge++;
+    clk_rise_time = $realtime;
     if (rst_n !== 1'b1)
       edges_since_release = 0;
     else if (edges_since_release < OPEN)
@@ -685,7 +688,7 @@
     cfg_read_expect(ADDRESS_ACTIVE_DATA2, 32'(profile[PROFILE_BITS-1:64]), '1, {what, ", ACTIVE_DATA2"});
   endtask
 
-  task automatic check_status(int profile_valid, int overflow, int reserved, int level, int selected, string what);
+  task automatic check_status(int profile_valid, int overflow, int level_high, int level, int selected, string what);
     logic [31:0] expected;
     logic [31:0] mask;
     expected = '0;
@@ -698,9 +701,9 @@
       expected[STATUS_OVERFLOW] = overflow[0];
       mask[STATUS_OVERFLOW] = 1'b1;
     end
-    if (reserved >= 0) begin
-      expected[STATUS_RESERVED] = reserved[0];
-      mask[STATUS_RESERVED] = 1'b1;
+    if (level_high >= 0) begin
+      expected[STATUS_LEVEL_HIGH] = level_high[0];
+      mask[STATUS_LEVEL_HIGH] = 1'b1;
     end
     if (level >= 0) begin
       expected[15:8] = 8'(level);
@@ -904,6 +907,7 @@
       end
     join
     trail(STYLE_REALISTIC);
+    check_status(1, 0, 0, 0, first, "after the subcarrier rate");
   endtask
 
   task automatic run_random_gaps();
@@ -925,7 +929,7 @@
         for (int i = 0; i < 6; i++) begin
           repeat (stimulus::range(100, 500)) @(posedge clk);
           select_profile(indices[stimulus::range(0, 3)]);
-          check_status(1, 0, -1, -1, -1, "between gaps");
+          check_status(1, 0, 0, -1, -1, "between gaps");
         end
       end
     join
@@ -1000,17 +1004,17 @@
     idle(4);
     if (dropped_vectors != extra)
       fail($sformatf("bench dropped %0d vectors, expected %0d", dropped_vectors, extra));
-    check_status(1, 1, 0, BUFFER_DEPTH, first, "full and held");
+    check_status(1, 1, 1, BUFFER_DEPTH, first, "full and held");
     cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h1);
-    check_status(1, 1, 0, BUFFER_DEPTH, -1, "after a clear write without bit 1");
+    check_status(1, 1, 1, BUFFER_DEPTH, -1, "after a clear write without bit 1");
     cfg_read_expect(ADDRESS_STATUS_CLEAR, 32'h0, '1, "STATUS_CLEAR");
     cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
-    check_status(1, 0, 0, BUFFER_DEPTH, -1, "after clearing the overflow");
+    check_status(1, 0, 1, BUFFER_DEPTH, -1, "after clearing the overflow");
     send_stream(2, STYLE_REALISTIC, PATTERN_EVERY);
     idle(4);
-    check_status(1, 1, 0, BUFFER_DEPTH, -1, "after two more vectors");
+    check_status(1, 1, 1, BUFFER_DEPTH, -1, "after two more vectors");
     cfg_write_register(ADDRESS_STATUS_CLEAR, 32'hFFFF_FFFF);
-    check_status(1, 0, 0, BUFFER_DEPTH, -1, "after the second clear");
+    check_status(1, 0, 1, BUFFER_DEPTH, -1, "after the second clear");
 
     // a clear while vectors are still dropped leaves the bit set
     fork
@@ -1021,20 +1025,20 @@
       end
     join
     idle(4);
-    check_status(1, 1, 0, BUFFER_DEPTH, -1, "after a clear among drops");
+    check_status(1, 1, 1, BUFFER_DEPTH, -1, "after a clear among drops");
     cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
-    check_status(1, 0, 0, BUFFER_DEPTH, -1, "after the third clear");
+    check_status(1, 0, 1, BUFFER_DEPTH, -1, "after the third clear");
     select_profile(second);
     set_hold(1'b0);
     idle(BUFFER_DEPTH + 40);
-    check_status(1, 0, 0, 0, second, "drained");
+    check_status(1, 0, 1, 0, second, "drained");
     checkpoint("after the overflow");
 
     // exactly full is no overflow
     set_hold(1'b1);
     send_stream(BUFFER_DEPTH, STYLE_FULL, PATTERN_EVERY);
     idle(4);
-    check_status(1, 0, 0, BUFFER_DEPTH, -1, "exactly full");
+    check_status(1, 0, 1, BUFFER_DEPTH, -1, "exactly full");
 
     // Released while vectors keep arriving, the full buffer drops every vector written up to and in the
     // cycle of the first read. That read is found from the first result, which leaves a fixed number of
@@ -1053,12 +1057,266 @@
       end
     join
     checkpoint("after the release among arrivals");
-    check_status(1, 1, 0, 0, -1, "after the release among arrivals");
+    check_status(1, 1, 1, 0, -1, "after the release among arrivals");
     cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
-    check_status(1, 0, 0, 0, -1, "drained again");
+    check_status(1, 0, 1, 0, -1, "drained again");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h4);
+    check_status(1, 0, 0, 0, -1, "after clearing level_high");
     trail(STYLE_REALISTIC);
     if (dropped_vectors <= extra + 2)
       fail($sformatf("bench dropped only %0d vectors in all", dropped_vectors));
+
+    // the level_high flag through holds below, at and above the threshold
+    exercise_level_high();
+  endtask
+
+  // the feeder held while the empty buffer fills to count vectors
+  task automatic fill_held(int count, int pattern);
+    set_hold(1'b1);
+    send_stream(count, STYLE_REALISTIC, pattern);
+    idle(4);
+  endtask
+
+  task automatic drain(string where);
+    set_hold(1'b0);
+    checkpoint(where);
+  endtask
+
+  // STATUS polled while a slow fill crosses the threshold. The flag follows the level by one edge, so a read
+  // that shows 96 may still show it clear.
+  task automatic poll_threshold(int count);
+    int polls;
+    int crossed;
+    logic [31:0] data;
+    int level;
+    polls = 0;
+    crossed = 0;
+    set_hold(1'b1);
+    fork
+      begin
+        send_stream(LEVEL_HIGH - 8, STYLE_REALISTIC, PATTERN_EVERY);
+        for (int i = 0; i < count - (LEVEL_HIGH - 8); i++) begin
+          send(stimulus::vector(STYLE_REALISTIC));
+          idle(stimulus::range(20, 80));
+        end
+        traffic_stop = 1'b1;
+      end
+      begin
+        while (!traffic_stop) begin
+          cfg_read_register(ADDRESS_STATUS, data);
+          read_checks++;
+          polls++;
+          level = int'(data[15:8]);
+          crossed += level >= LEVEL_HIGH - 8 && level <= LEVEL_HIGH + 8;
+          if (level < LEVEL_HIGH && data[STATUS_LEVEL_HIGH] !== 1'b0)
+            fail($sformatf("STATUS %h: level_high set at a level of %0d", data, level));
+          if (level > LEVEL_HIGH && data[STATUS_LEVEL_HIGH] !== 1'b1)
+            fail($sformatf("STATUS %h: level_high clear at a level of %0d", data, level));
+        end
+      end
+    join
+    traffic_stop = 1'b0;
+    idle(4);
+    $display("INFO %0d STATUS reads during the slow fill, %0d of them within 8 of the threshold", polls, crossed);
+    if (crossed < 4)
+      fail($sformatf("only %0d STATUS reads fell near the threshold", crossed));
+  endtask
+
+  // a vector a cycle until the one taken at stream_last_edge, leaving out stream_skip cycles when asked
+  longint stream_last_edge = -1;
+  int stream_skip = 0;
+
+  task automatic stream_steady();
+    forever begin
+      @(negedge clk);
+      if (stream_last_edge >= 0 && clk_edge >= stream_last_edge)
+        break;
+      if (stream_skip > 0) begin
+        stream_skip--;
+        in_valid = 1'b0;
+        in_data = stimulus::garbage();
+      end else begin
+        in_valid = 1'b1;
+        in_data = stimulus::vector(STYLE_REALISTIC);
+      end
+    end
+    in_valid = 1'b0;
+    in_data = stimulus::garbage();
+    stream_last_edge = -1;
+  endtask
+
+  // clk edges up to the cfg_clk edge that takes the request, leaving out one at the same instant, which the
+  // core's synchronizer samples before the request rises
+  task automatic wait_take(output longint take_edge);
+    wait (cfg_req === 1'b1);
+    @(posedge cfg_clk);
+    take_edge = clk_edge;
+    if (clk_rise_time == $realtime)
+      take_edge--;
+  endtask
+
+  // One access at the end of a stream that holds the level at 96, with the hold released. The stream ends
+  // with the vector taken one clk edge after the cfg_clk edge that takes the access, so the level falls
+  // from 96 at an edge close to the one at which the core serves it. Returns what a read returns.
+  task automatic access_at_fall(logic [7:0] address, bit write, logic [31:0] data, output logic [31:0] read_data);
+    logic [31:0] status;
+    longint take_edge;
+    int level;
+    set_hold(1'b1);
+    send_stream(LEVEL_HIGH - 6, STYLE_REALISTIC, PATTERN_EVERY);
+    fork
+      stream_steady();
+      begin
+        set_hold(1'b0);
+        cfg_read_register(ADDRESS_STATUS, status);
+        level = int'(status[15:8]);
+        if (level < LEVEL_HIGH || level >= BUFFER_DEPTH)
+          fail($sformatf("the release among arrivals left a level of %0d", level));
+        stream_skip = level - LEVEL_HIGH;
+        wait (stream_skip <= 0);
+        repeat (4) @(posedge clk);
+        check_status(1, 0, 1, LEVEL_HIGH, -1, "a vector a cycle at a level of 96");
+        repeat (PORT_FREE_EDGES + 1) @(posedge cfg_clk);
+        fork
+          if (write)
+            cfg_write_register(address, data);
+          else
+            cfg_read_register(address, read_data);
+          begin
+            wait_take(take_edge);
+            stream_last_edge = take_edge + 1;
+          end
+        join
+      end
+    join
+    idle(4);
+  endtask
+
+  // STATUS[2] level_high, set at an edge at which the buffer holds 96 or more
+  task automatic exercise_level_high();
+    int index;
+    int count;
+    int extra;
+    logic [31:0] data;
+    bit completed;
+    int level;
+    minimum_vectors += 1200;
+    cfg_read_expect(ADDRESS_ID, POSITIONS_PER_TILE == 1 ? 32'h4442_5012 : 32'h4442_5022, '1, "ID of revision 2");
+    index = stimulus::range(0, 127);
+    write_profile(index, stimulus::profile(1'b0));
+    select_profile(index);
+    check_status(1, 0, 0, 0, index, "before any traffic");
+    send_stream(60, STYLE_REALISTIC, PATTERN_EVERY);
+    checkpoint("before the first hold");
+
+    // a hold that peaks one short of the threshold sets nothing
+    fill_held(LEVEL_HIGH - 1, PATTERN_GAPS);
+    check_status(1, 0, 0, LEVEL_HIGH - 1, -1, "held at a level of 95");
+    drain("after a peak of 95");
+    check_status(1, 0, 0, 0, -1, "drained after a peak of 95");
+
+    // one that reaches it sets the flag, which stays set after the drain
+    fill_held(LEVEL_HIGH, PATTERN_EVERY);
+    check_status(1, 0, 1, LEVEL_HIGH, -1, "held at a level of 96");
+    drain("after a peak of 96");
+    check_status(1, 0, 1, 0, -1, "drained after a peak of 96");
+    cfg_write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    cfg_write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+    cfg_access(ADDRESS_STATUS_CLEAR, 1'b0, 32'hFFFF_FFFF, data, completed);
+    if (!completed || data !== 32'h0)
+      fail($sformatf("a read of STATUS_CLEAR with cfg_wdata high gave %h", data));
+    check_status(1, 0, 1, 0, -1, "after writes of bit 2 elsewhere and a read of STATUS_CLEAR");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
+    check_status(1, 0, 1, 0, -1, "after a clear of the overflow bit alone");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'hFFFF_FFFB);
+    check_status(1, 0, 1, 0, -1, "after a clear with bit 2 low");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h4);
+    check_status(1, 0, 0, 0, -1, "after a clear of bit 2");
+    cfg_read_expect(ADDRESS_STATUS_CLEAR, 32'h0, '1, "STATUS_CLEAR");
+
+    // a clear served while the level is 96 or more meets a set at its edge and leaves the flag set
+    count = LEVEL_HIGH + stimulus::range(0, 20);
+    fill_held(count, PATTERN_GAPS);
+    check_status(1, 0, 1, count, -1, "held above the threshold");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h4);
+    check_status(1, 0, 1, count, -1, "after a clear above the threshold");
+    drain("after the clear above the threshold");
+    check_status(1, 0, 1, 0, -1, "drained after the clear above the threshold");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h4);
+    check_status(1, 0, 0, 0, -1, "after a clear below the threshold");
+
+    // a hold that lets the buffer fill and overflow, with the flag cleared at a full buffer
+    extra = stimulus::range(2, 6);
+    dropped_vectors = 0;
+    fill_held(BUFFER_DEPTH + extra, PATTERN_EVERY);
+    if (dropped_vectors != extra)
+      fail($sformatf("bench dropped %0d vectors, expected %0d", dropped_vectors, extra));
+    check_status(1, 1, 1, BUFFER_DEPTH, -1, "full and held");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h2);
+    check_status(1, 0, 1, BUFFER_DEPTH, -1, "full, after a clear of the overflow bit");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h6);
+    check_status(1, 0, 1, BUFFER_DEPTH, -1, "full, after a clear of both bits");
+    drain("after the full buffer");
+    check_status(1, 0, 1, 0, -1, "drained after the full buffer");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h6);
+    check_status(1, 0, 0, 0, -1, "after a clear of both bits");
+
+    // A clear served at the last edge at which the level is 96 meets the set of that edge and leaves the flag
+    // set. That edge is not seen at the pins, so a STATUS read at the same place in an equal fall gives the
+    // level at the edge that serves the access.
+    access_at_fall(ADDRESS_STATUS, 1'b0, '0, data);
+    level = int'(data[15:8]);
+    $display("INFO a STATUS read at the fall from 96 returned a level of %0d", level);
+    if (level > LEVEL_HIGH || level < LEVEL_HIGH - 4)
+      fail($sformatf("a STATUS read at the fall from 96 returned a level of %0d", level));
+    checkpoint("after a read at the fall");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h4);
+    check_status(1, 0, 0, 0, -1, "before a clear at the fall");
+    access_at_fall(ADDRESS_STATUS_CLEAR, 1'b1, 32'h4, data);
+    checkpoint("after a clear at the fall");
+    check_status(1, 0, level >= LEVEL_HIGH, 0, -1, "after a clear at the fall");
+    cfg_write_register(ADDRESS_STATUS_CLEAR, 32'h4);
+
+    // STATUS read while the flag sets
+    poll_threshold(LEVEL_HIGH + 12);
+    check_status(1, 0, 1, LEVEL_HIGH + 12, -1, "after the slow fill");
+    drain("after the slow fill");
+
+    // core reset clears it, and traffic through the reset and the flush sets nothing
+    fill_held(LEVEL_HIGH + stimulus::range(0, 4), PATTERN_EVERY);
+    check_status(1, 0, 1, -1, -1, "held before the core reset");
+    fork
+      send_stream(0, STYLE_REALISTIC, PATTERN_EVERY);
+      begin
+        repeat (stimulus::range(5, 15)) @(posedge clk);
+        core_reset(stimulus::range(3, 10));
+        wait_ready_after_reset();
+        check_status(0, 0, 0, -1, 0, "after the core reset, traffic running");
+        select_profile(index);
+        repeat (100) @(posedge clk);
+        check_status(1, 0, 0, -1, index, "traffic after the core reset");
+        traffic_stop = 1'b1;
+      end
+    join
+    checkpoint("after the core reset");
+    core_reset(stimulus::range(3, 10));
+    wait_ready_after_reset();
+    check_status(0, 0, 0, 0, 0, "idle after a second core reset");
+    select_profile(index);
+
+    // running dry at the subcarrier rate and among gaps sets nothing
+    send_stream(500, STYLE_REALISTIC, PATTERN_RATE);
+    check_status(1, 0, 0, -1, index, "at the subcarrier rate");
+    send_stream(300, STYLE_REALISTIC, PATTERN_GAPS);
+    checkpoint("after the gaps");
+    check_status(1, 0, 0, 0, index, "after the subcarrier rate and the gaps");
+    trail(STYLE_REALISTIC);
+  endtask
+
+  task automatic run_level_high();
+    minimum_vectors = 0;
+    start_run();
+    exercise_level_high();
   endtask
 
   task automatic run_profile_switch();
@@ -1328,7 +1586,7 @@
           check_status(0, 0, 0, -1, 0, "after a PROFILE_READ that follows the core reset");
           cfg_write_register(ADDRESS_PROFILE_DATA0, 32'h1234_5678);
           select_profile(trial == 1 ? first : second);
-          check_status(1, 0, -1, -1, trial == 1 ? first : second, "after the select that follows the reset");
+          check_status(1, 0, 0, -1, trial == 1 ? first : second, "after the select that follows the reset");
           repeat (100) @(posedge clk);
           traffic_stop = 1'b1;
         end
@@ -2342,7 +2600,7 @@
     for (int v = 0; v < first_dropped + dropped; v++)
       send(case_workload_in[v]);
     idle(4);
-    check_status(1, 1, 0, BUFFER_DEPTH, 10, "model overflow case");
+    check_status(1, 1, 1, BUFFER_DEPTH, 10, "model overflow case");
     set_hold(1'b0);
     for (int v = first_dropped + dropped; v < count; v++)
       send(case_workload_in[v]);
@@ -2389,7 +2647,7 @@
     case (test_name)
       "reset_offsets": watchdog_ns = 500000.0;
       "host_order": watchdog_ns = 200000.0;
-      "empty_edge", "profile_switch", "cfg_reset", "core_reset": watchdog_ns = 50000.0;
+      "empty_edge", "overflow", "profile_switch", "cfg_reset", "core_reset", "level_high": watchdog_ns = 50000.0;
       default: watchdog_ns = 30000.0;
     endcase
 
@@ -2399,6 +2657,7 @@
       "random_gaps": run_random_gaps();
       "empty_edge": run_empty_edge();
       "overflow": run_overflow();
+      "level_high": run_level_high();
       "profile_switch": run_profile_switch();
       "impulse": run_impulse();
       "core_reset": run_core_reset();
--- a/tests/dbp_four_state_tb.sv
+++ b/tests/dbp_four_state_tb.sv
@@ -8,7 +8,7 @@
   // figures of the interface contract
   localparam int ACTING_EDGES = 3;
   localparam int IGNORED_EDGES = 4;
-  localparam logic [31:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h1};
+  localparam logic [31:0] ID_VALUE = {8'h44, 8'h42, 8'h50, 4'(POSITIONS_PER_TILE), 4'h2};
 
   // register map
   localparam logic [7:0] ADDRESS_ID = 8'h00;
