# ------------------------------------------------------------------------------
# rf_cluster_eco1_tb.patch  Credit stall tests and revision 1 identifiers
# ------------------------------------------------------------------------------

diff -ruN a/tb/cluster/rf_cluster_bench_pkg.sv b/tb/cluster/rf_cluster_bench_pkg.sv
--- a/tb/cluster/rf_cluster_bench_pkg.sv
+++ b/tb/cluster/rf_cluster_bench_pkg.sv
@@ -6,6 +6,12 @@
 
   import rf_model_pkg::*;
 
+  typedef struct {
+    int          sampled;
+    int          left;
+    logic [31:0] data;
+  } stall_read_t;
+
   // ---------------------------------------------------------------------------
   // Cluster model with core-reset pull handling
   // ---------------------------------------------------------------------------
@@ -18,6 +24,11 @@
   class rf_cluster_checker;
     rf_cluster_model model;
     int              optional_tags[int];
+    logic [63:0]     stall_replies[int];
+    stall_read_t     stall_pending[int];
+    stall_read_t     stall_log[$];
+    longint          stall_reads;
+    longint          stall_exact;
 
     function new(real period);
       model = new(period);
@@ -47,11 +58,50 @@
       model.enable_values.merge(previous);
       model.enable_unsure_until = t + settle_ns;
       optional_tags.delete();
+      stall_replies.delete();
+      stall_pending.delete();
     endfunction
 
+    // A CREDIT_STALL reply can come back before the bench knows at which edge
+    // its request left the queue, so it is held until then.
     function string pull_reply(int tag, logic [63:0] data);
+      string message;
       if (optional_tags.exists(tag))
         optional_tags.delete(tag);
+      if (model.stall_read_open(tag)) begin
+        stall_replies[tag] = data;
+        return "";
+      end
+      message = model.pull_reply(tag, data);
+      if (stall_pending.exists(tag)) begin
+        stall_pending[tag].data = data[31:0];
+        stall_log.push_back(stall_pending[tag]);
+        stall_pending.delete(tag);
+      end
+      return message;
+    endfunction
+
+    // left is -1 when the leaving edge is only bounded
+    function string stall_read_left(int tag, int sampled, int left);
+      stall_read_t record;
+      logic [63:0] data;
+      if (!model.stall_read_open(tag))
+        return "";
+      stall_reads++;
+      if (left >= 0 && model.stall_reads[tag] != null && model.stall_reads[tag].free == 0)
+        stall_exact++;
+      model.stall_read_resolve(tag);
+      record.sampled = sampled;
+      record.left    = left;
+      record.data    = 'x;
+      if (!stall_replies.exists(tag)) begin
+        stall_pending[tag] = record;
+        return "";
+      end
+      data = stall_replies[tag];
+      stall_replies.delete(tag);
+      record.data = data[31:0];
+      stall_log.push_back(record);
       return model.pull_reply(tag, data);
     endfunction
 
diff -ruN a/tb/cluster/rf_cluster_tb.sv b/tb/cluster/rf_cluster_tb.sv
--- a/tb/cluster/rf_cluster_tb.sv
+++ b/tb/cluster/rf_cluster_tb.sv
@@ -216,6 +216,9 @@
                reads_checked, scoreboard.model.pulls.replies, beats_sent, fill_pulses, event_pulses);
       if (credits_timed > 0)
         $display("push credits timed %0d, least margin %0.3f ns", credits_timed, credit_margin);
+      if (scoreboard.stall_reads > 0)
+        $display("CREDIT_STALL read-backs %0d, %0d of them with every bit known", scoreboard.stall_reads,
+                 scoreboard.stall_exact);
     end
     if (errors == 0)
       $display("BENCH PASS");
@@ -641,6 +644,12 @@
       core_live           = 1'b0;
       $display("core_rst_n asserted at %0.3f ns (core edge %0d)", now, core_edge);
       scoreboard.core_reset(now);
+      link_window_start = bus_edge + 1;
+      link_window_end   = bus_edge + LINK_ASSERT_EDGES;
+      for (int bus = 0; bus < 2; bus++)
+        foreach (head_items[bus][i])
+          if (head_items[bus][i].target < 8)
+            head_items[bus][i].maybe_cut = 1'b1;
     end
     if (core_release_request) begin
       core_rst_n          <= 1'b1;
@@ -693,6 +702,7 @@
     int target;
     int thread;
     int word;
+    int start_edge;
   } pull_command_t;
 
   int            bus_edge;
@@ -720,7 +730,9 @@
   int            bus_window_end;
   int            directed_launch_core_edge;
   bit            random_config;
+  bit            random_stall_writes;
   int            reserved_partition;
+  logic [7:0]    reserved_mask;
 
   int            pull_mode;
   int            grant_mode;
@@ -773,13 +785,15 @@
     if (kind < 86) begin
       do
         target = $urandom % 8;
-      while (target == avoid || target == reserved_partition);
+      while (target == avoid || target == reserved_partition || reserved_mask[target]);
       return fill_request(target, bus * 3 + $urandom % 3, 1 + $urandom % 6);
     end
     if (kind < 93) begin
       address = $urandom % 8;
       if (address == 1 && !random_config)
         address = 0;
+      if (address == 3 && !random_stall_writes)
+        address = 2;
       return config_request(address, address == 1 ? 32'($urandom % 256) : $urandom);
     end
     return fill_request(9 + $urandom % 7, $urandom % 8, 1 + $urandom % 3);
@@ -896,6 +910,8 @@
       return pull_forced;
     if (pull_request_link.held == 0)
       return request;
+    if (pull_queue.size() > 0 && bus_edge < pull_queue[0].start_edge)
+      return request;
     if (pull_queue.size() > 0) begin
       command = pull_queue[0];
     end else if (pull_mode == MODE_WORKLOAD) begin
@@ -947,11 +963,221 @@
     endcase
   endfunction
 
+  // ===========================================================================
+  // Queue heads and CREDIT_STALL
+  // ===========================================================================
+
+  // The heads of the ingress queues and of the pull request queue are not
+  // visible. An item is taken to have left its queue HEAD_CREDIT_LAG edges
+  // before the bench sees the credit that it frees, and to reach the head of
+  // an empty queue HEAD_LATENCY edges after its port sampled it. The pull
+  // request queue is taken to return its credits as the ingress queues do.
+  // After a bus reset the grant and the first returned credits share one
+  // port, so leaving edges are known only once a cycle without a credit has
+  // followed the grant; until then every event of that port is uncertain.
+  localparam int HEAD_LATENCY      = 2;
+  localparam int HEAD_CREDIT_LAG   = 2;
+  localparam int LINK_ASSERT_EDGES = 16;
+  localparam int PULL_PORT         = 2;
+  localparam int NO_EDGE           = -1000000;
+
+  typedef struct {
+    int          sampled;
+    int          target;
+    int          word;
+    logic [31:0] data;
+    bit          maybe_cut;
+    int          tag;
+  } head_item_t;
+
+  typedef struct {
+    int port;
+    int sampled;
+    int left;
+    int target;
+    int word;
+  } head_leave_t;
+
+  // Four queues, not three: Verilator 5.046 drops a push_back to an array of
+  // queues whose size is not a power of two when the index is a variable.
+  head_item_t  head_items [4][$];
+  int          head_left [3];
+  bit          head_settled [3];
+  int          head_credits [3];
+  bit          head_credit_now [3];
+  int          link_window_start;
+  int          link_window_end;
+  int          request_start [2][8];
+  bit          head_logging;
+  head_leave_t head_log [$];
+  int          refusal_log [8][$];
+
+  function automatic bit is_stall_write(head_item_t item);
+    return item.target == 8 && item.word % 8 == 3;
+  endfunction
+
+  // A reply frees its tag before the credit shows its request leaving, so
+  // only CREDIT_STALL read-backs, whose replies are held, keep their tags.
+  function automatic bit is_stall_read(head_item_t item);
+    return item.target == 8 && item.word == 3;
+  endfunction
+
+  function automatic void heads_restart();
+    for (int port = 0; port < 3; port++) begin
+      head_items[port].delete();
+      head_left[port]       = NO_EDGE;
+      head_settled[port]    = 1'b0;
+      head_credits[port]    = 0;
+      head_credit_now[port] = 1'b0;
+    end
+  endfunction
+
+  function automatic void head_push(int bus, push_beat_t beat, int edge_index);
+    head_item_t item;
+    int         target = int'(beat.target);
+    item.sampled   = edge_index;
+    item.target    = target;
+    item.word      = int'(beat.word);
+    item.data      = beat.data[31:0];
+    item.tag       = -1;
+    item.maybe_cut = 1'b0;
+    if (target < 8) begin
+      if (!scoreboard.model.open[bus][target])
+        request_start[bus][target] = edge_index;
+      // a request that starts before the link reset certainly asserts may be cut by it
+      item.maybe_cut = scoreboard.model.cut[bus][target] ||
+                       (request_start[bus][target] >= link_window_start &&
+                        request_start[bus][target] <= link_window_end);
+    end
+    head_items[bus].push_back(item);
+  endfunction
+
+  function automatic void head_pull(pull_request_t request, int edge_index);
+    head_item_t item;
+    item.sampled   = edge_index;
+    item.target    = int'(request.target);
+    item.word      = int'(request.word);
+    item.data      = '0;
+    item.tag       = int'(request.tag);
+    item.maybe_cut = 1'b0;
+    head_items[PULL_PORT].push_back(item);
+  endfunction
+
+  // a beat of the partition on a port whose leaving edges are not yet known may have armed it
+  function automatic bit armed_elsewhere(int part, int edge_index, int bus, int index);
+    for (int port = 0; port < 2; port++)
+      if (!head_settled[port])
+        foreach (head_items[port][i])
+          if (!(port == bus && i == index) && head_items[port][i].target == part &&
+              head_items[port][i].sampled + HEAD_LATENCY <= edge_index)
+            return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Every item credited so far left before the first edge without a credit
+  // that follows the grant, and every later one leaves at its credit.
+  function automatic void heads_settle(int port, int edge_index);
+    int credited = head_credits[port] - INGRESS_DEPTH;
+    head_settled[port] = 1'b1;
+    head_left[port]    = edge_index - 1;
+    for (int i = 0; i < credited && head_items[port].size() > 0; i++) begin
+      head_item_t item = head_items[port].pop_front();
+      if (port == PULL_PORT) begin
+        if (is_stall_read(item))
+          check(scoreboard.stall_read_left(item.tag, item.sampled, -1));
+      end else if (item.target < 8)
+        scoreboard.model.stall.taken(item.target, edge_index - 1, !item.maybe_cut);
+    end
+  endfunction
+
+  function automatic void head_left_at(int port, head_item_t item, int edge_index);
+    head_leave_t record;
+    if (edge_index < item.sampled + HEAD_LATENCY)
+      fail($sformatf("%s item sampled at bus edge %0d left its queue at edge %0d, before the head latency of %0d edges",
+                     port == PULL_PORT ? "pull request" : $sformatf("push%0d", port), item.sampled, edge_index,
+                     HEAD_LATENCY));
+    head_left[port] = edge_index;
+    if (head_logging) begin
+      record.port    = port;
+      record.sampled = item.sampled;
+      record.left    = edge_index;
+      record.target  = item.target;
+      record.word    = item.word;
+      head_log.push_back(record);
+    end
+  endfunction
+
+  // Called at every live bus edge once its credits are seen: settles the
+  // edge HEAD_CREDIT_LAG edges back.
+  function automatic void heads_edge();
+    int  edge_index = bus_edge - HEAD_CREDIT_LAG;
+    bit  in_window  = edge_index >= link_window_start && edge_index <= link_window_end;
+    head_item_t item;
+
+    for (int port = 0; port < 3; port++)
+      if (!head_settled[port] && head_credits[port] >= INGRESS_DEPTH && !head_credit_now[port])
+        heads_settle(port, edge_index);
+
+    // read-backs leaving at this edge see the value before it
+    if (head_settled[PULL_PORT]) begin
+      if (head_credit_now[PULL_PORT] && head_items[PULL_PORT].size() > 0) begin
+        item = head_items[PULL_PORT].pop_front();
+        head_left_at(PULL_PORT, item, edge_index);
+        if (is_stall_read(item)) begin
+          scoreboard.model.stall_read_at(item.tag);
+          check(scoreboard.stall_read_left(item.tag, item.sampled, edge_index));
+        end
+      end
+    end else
+      foreach (head_items[PULL_PORT][i])
+        if (is_stall_read(head_items[PULL_PORT][i]) && head_items[PULL_PORT][i].sampled + HEAD_LATENCY <= edge_index)
+          scoreboard.model.stall_read_at(head_items[PULL_PORT][i].tag);
+
+    // push heads: a beat through, a refused head, or events of unknown edge
+    for (int bus = 0; bus < 2; bus++) begin
+      if (head_settled[bus]) begin
+        if (head_credit_now[bus] && head_items[bus].size() > 0) begin
+          item = head_items[bus].pop_front();
+          head_left_at(bus, item, edge_index);
+          if (item.target < 8 && !in_window)
+            scoreboard.model.stall.taken(item.target, edge_index, !item.maybe_cut);
+          if (is_stall_write(item))
+            scoreboard.model.stall.cleared(item.data, 1'b1);
+        end else if (head_items[bus].size() > 0) begin
+          item = head_items[bus][0];
+          if (item.target < 8 && item.sampled + HEAD_LATENCY <= edge_index && head_left[bus] < edge_index) begin
+            scoreboard.model.stall.refused(item.target, edge_index, !item.maybe_cut && !in_window,
+                                           armed_elsewhere(item.target, edge_index, bus, -1));
+            if (head_logging)
+              refusal_log[item.target].push_back(edge_index);
+          end
+        end
+      end else
+        foreach (head_items[bus][i]) begin
+          item = head_items[bus][i];
+          if (item.sampled + HEAD_LATENCY <= edge_index) begin
+            if (item.target < 8)
+              scoreboard.model.stall.refused(item.target, edge_index, 1'b0,
+                                             armed_elsewhere(item.target, edge_index, bus, i));
+            if (is_stall_write(item))
+              scoreboard.model.stall.cleared(item.data, 1'b0);
+          end
+        end
+    end
+
+    scoreboard.model.stall.edge_done();
+    if (edge_index == link_window_end)
+      scoreboard.model.stall.disarm();
+    for (int port = 0; port < 3; port++)
+      head_credit_now[port] = 1'b0;
+  endfunction
+
   // Commit of the transfers sampled at this edge
   function automatic void commit_bus(real now);
     for (int bus = 0; bus < 2; bus++) begin
       push_beat_t beat = push_launched[bus];
       if (beat.valid && !beat.ignore) begin
+        head_push(bus, beat, bus_edge);
         scoreboard.model.push_beat(bus, beat.target, beat.thread, beat.word, beat.last, beat.data, now);
         beats_sent++;
         if (bus == 0 && credit_part >= 0)
@@ -962,9 +1188,11 @@
           push_beat_edges[bus].push_back(bus_edge);
       end
     end
-    if (pull_launched.valid && !pull_launched_ignore)
+    if (pull_launched.valid && !pull_launched_ignore) begin
       check(scoreboard.model.pull_request(pull_launched.target, pull_launched.thread, pull_launched.word,
                                        pull_launched.tag, now));
+      head_pull(pull_launched, bus_edge);
+    end
     if (credit_launched && !credit_launched_ignore)
       check(pull_beat_link.grant());
   endfunction
@@ -991,6 +1219,8 @@
     end
     if (value) begin
       check(link.grant());
+      head_credits[port]++;
+      head_credit_now[port] = 1'b1;
       if (port < 2)
         scoreboard.model.push_credit(port, $realtime);
       if (port == 0 && credit_part >= 0)
@@ -1058,6 +1288,7 @@
     if (bus_live && scoreboard != null) begin
       commit_bus(now);
       sample_bus();
+      heads_edge();
       if (bus_first_check && bus_edge - bus_release_edge > FIRST_CREDIT_EDGE + 1)
         bus_first_check = 1'b0;
     end
@@ -1081,6 +1312,7 @@
       end
       pull_request_link.restart();
       pull_beat_link.restart();
+      heads_restart();
     end
     if (bus_release_request) begin
       bus_rst_n          <= 1'b1;
@@ -2257,6 +2489,483 @@
   endtask
 
   // ===========================================================================
+  // Credit stalls
+  // ===========================================================================
+
+  task automatic stall_reads(int count, int start_edge);
+    pull_command_t command;
+    command.target     = 8;
+    command.thread     = 0;
+    command.word       = 3;
+    command.start_edge = start_edge;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < count; i++)
+      pull_queue.push_back(command);
+  endtask
+
+  task automatic stall_write(int bus, logic [31:0] value, int start_edge);
+    push_request_t request = config_request(3, value);
+    request.start_edge = start_edge;
+    push_queue[bus].push_back(request);
+  endtask
+
+  function automatic push_request_t single_beat(int part, int thread, int start_edge);
+    push_request_t request = fill_request(part, thread, 1);
+    request.start_edge = start_edge;
+    return request;
+  endfunction
+
+  task automatic stall_trace_start();
+    head_log.delete();
+    scoreboard.stall_log.delete();
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 8; k++)
+      refusal_log[k].delete();
+    head_logging = 1'b1;
+  endtask
+
+  function automatic int head_left_edge(int port, int sampled);
+    foreach (head_log[i])
+      if (head_log[i].port == port && head_log[i].sampled == sampled)
+        return head_log[i].left;
+    return NO_EDGE;
+  endfunction
+
+  function automatic int beats_left_before(int port, int part, int edge_index);
+    int count = 0;
+    foreach (head_log[i])
+      if (head_log[i].port == port && head_log[i].target == part && head_log[i].left < edge_index)
+        count++;
+    return count;
+  endfunction
+
+  function automatic bit refused_at(int part, int edge_index);
+    foreach (refusal_log[part][i])
+      if (refusal_log[part][i] == edge_index)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit stall_read_found(int edge_index, bit by_sample, output logic [31:0] data);
+    foreach (scoreboard.stall_log[i])
+      if ((by_sample ? scoreboard.stall_log[i].sampled : scoreboard.stall_log[i].left) == edge_index) begin
+        data = scoreboard.stall_log[i].data;
+        return 1'b1;
+      end
+    data = 'x;
+    return 1'b0;
+  endfunction
+
+  // read-back that left its queue at the edge (or was sampled there), compared under mask
+  task automatic expect_stall(int edge_index, logic [7:0] mask, logic [7:0] expected, string what,
+                              bit by_sample = 1'b0);
+    logic [31:0] data;
+    string       how = "left its queue at";
+    if (by_sample)
+      how = "sampled at";
+    if (!stall_read_found(edge_index, by_sample, data))
+      fail($sformatf("%s: no CREDIT_STALL read-back %s bus edge %0d", what, how, edge_index));
+    else if ((data[7:0] & mask) !== (expected & mask) || data[31:8] !== 24'd0)
+      fail($sformatf("%s: CREDIT_STALL read-back %s bus edge %0d returned %08h, expected %02h in bits %02h",
+                     what, how, edge_index, data, expected & mask, mask));
+  endtask
+
+  // the newest read-back once everything before it has settled
+  task automatic expect_stall_now(logic [7:0] mask, logic [7:0] expected, string what);
+    logic [31:0] data;
+    int          waited = 0;
+    scoreboard.stall_log.delete();
+    stall_reads(1, 0);
+    while (scoreboard.stall_log.size() == 0 && waited < 400) begin
+      @(negedge bus_clk);
+      waited++;
+    end
+    if (scoreboard.stall_log.size() != 1)
+      fail($sformatf("%s: %0d CREDIT_STALL read-backs logged for one request", what, scoreboard.stall_log.size()));
+    else begin
+      data = scoreboard.stall_log[0].data;
+      if ((data[7:0] & mask) !== (expected & mask) || data[31:8] !== 24'd0)
+        fail($sformatf("%s: CREDIT_STALL read %08h, expected %02h in bits %02h", what, data, expected & mask, mask));
+    end
+  endtask
+
+  task automatic drain_partition(int part, int bus);
+    engine_mode[part] = MODE_GPR_ONLY;
+    wait_push_credits_back(bus, 600);
+    wait_bus(200);
+    engine_mode[part] = MODE_IDLE;
+  endtask
+
+  // Partition k reads only its read-transfer file, so nothing drains, and takes
+  // FILL_ENTRIES + 1 beats: the last waits at the head with a count of zero.
+  task automatic stall_zero_count(int part);
+    int            bus = part % 2;
+    int            start;
+    int            first;
+    push_request_t request;
+
+    engine_mode[part] = MODE_RTF_ONLY;
+    wait_core(10);
+    stall_trace_start();
+    start              = bus_edge + 4;
+    request            = fill_request(part, 7, FILL_ENTRIES + 1);
+    request.start_edge = start;
+    push_queue[bus].push_back(request);
+    stall_reads(24, start + FILL_ENTRIES - 4);
+    wait_bus(FILL_ENTRIES + 60);
+
+    if (refusal_log[part].size() == 0)
+      fail($sformatf("partition %0d: no head on push%0d waited with a count of zero", part, bus));
+    else begin
+      first = refusal_log[part][0];
+      if (beats_left_before(bus, part, first) != FILL_ENTRIES)
+        fail($sformatf("partition %0d: first refusal at bus edge %0d after %0d beats, not %0d", part, first,
+                       beats_left_before(bus, part, first), FILL_ENTRIES));
+      expect_stall(first, 8'h01 << part, 8'h00, $sformatf("partition %0d before its first refusal", part));
+      expect_stall(first + 1, 8'h01 << part, 8'h01 << part, $sformatf("partition %0d refused with a count of zero",
+                                                                      part));
+    end
+    head_logging = 1'b0;
+    drain_partition(part, bus);
+  endtask
+
+  // Partition k is left one credit, then takes one beat from each bus in one
+  // cycle. The winner alternates, so each bus loses once.
+  task automatic stall_contest(int part);
+    int            start;
+    int            head;
+    int            left [2];
+    int            winner [2];
+    push_request_t request;
+
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 2; round++) begin
+      stall_write(round, 32'h1 << part, 0);
+      wait_config_applied(round);
+      engine_mode[part] = MODE_RTF_ONLY;
+      wait_core(10);
+
+      // count of 1
+      push_queue[round].push_back(fill_request(part, 4, FILL_ENTRIES - 1));
+      wait_push_credits_back(round, 200);
+      wait_bus(4);
+
+      stall_trace_start();
+      start = bus_edge + 4;
+      push_queue[0].push_back(single_beat(part, 5, start));
+      push_queue[1].push_back(single_beat(part, 6, start));
+      stall_reads(12, start - 4);
+      wait_bus(40);
+      head = start + 1 + HEAD_LATENCY;
+      /*verilator unroll_disable*/
+      for (int bus = 0; bus < 2; bus++)
+        left[bus] = head_left_edge(bus, start + 1);
+      if ((left[0] == head) == (left[1] == head))
+        fail($sformatf("contest for the last credit of partition %0d: beats left at bus edges %0d and %0d, one of them expected at %0d",
+                       part, left[0], left[1], head));
+      winner[round] = (left[0] == head) ? 0 : 1;
+      if (!refused_at(part, head))
+        fail($sformatf("contest for the last credit of partition %0d: no refusal seen at bus edge %0d", part, head));
+      expect_stall(head, 8'h01 << part, 8'h00, "lost contest, value before the refusal");
+      expect_stall(head + 1, 8'h01 << part, 8'h01 << part, "lost contest at a count of 1");
+      head_logging = 1'b0;
+      drain_partition(part, 1 - winner[round]);
+    end
+    if (winner[0] == winner[1])
+      fail($sformatf("push%0d won both contests for the last credit of partition %0d", winner[0], part));
+  endtask
+
+  // Bits 1, 3, 4 and 6 are cleared in three steps, one of them at an edge at
+  // which partition 1 is refused.
+  task automatic stall_clears();
+    int            start;
+    int            written;
+    int            other;
+    push_request_t request;
+
+    // no bit of 7:0 in the data
+    stall_trace_start();
+    start = bus_edge + 4;
+    stall_write(0, 32'hFFFF_FF00, start);
+    stall_reads(8, start - 2);
+    wait_bus(30);
+    written = head_left_edge(0, start + 1);
+    expect_stall(written + 1, 8'hFF, 8'hFF, "write of bits 31:8 alone");
+
+    // one write
+    stall_trace_start();
+    start = bus_edge + 4;
+    stall_write(0, 32'h5A5A_5AA5, start);
+    stall_reads(8, start - 2);
+    wait_bus(30);
+    written = head_left_edge(0, start + 1);
+    expect_stall(written, 8'hFF, 8'hFF, "value before a write of 5a5a5aa5");
+    expect_stall(written + 1, 8'hFF, 8'h5A, "value after a write of 5a5a5aa5");
+
+    // set and clear of bit 1 at one edge
+    engine_mode[1] = MODE_RTF_ONLY;
+    wait_core(10);
+    push_queue[0].push_back(fill_request(1, 3, FILL_ENTRIES + 1));
+    wait_bus(FILL_ENTRIES + 20);
+    stall_trace_start();
+    start = bus_edge + 4;
+    stall_write(1, 32'h0000_0012, start);
+    stall_reads(8, start - 2);
+    wait_bus(30);
+    written = head_left_edge(1, start + 1);
+    if (!refused_at(1, written))
+      fail($sformatf("partition 1 was not refused at bus edge %0d, where the write left", written));
+    expect_stall(written, 8'hFF, 8'h5A, "value before a refusal and a write of 12 at one edge");
+    expect_stall(written + 1, 8'hFF, 8'h4A, "refusal and write of 12 at one edge");
+    head_logging = 1'b0;
+    drain_partition(1, 0);
+
+    // both buses at one edge
+    stall_trace_start();
+    start = bus_edge + 4;
+    stall_write(0, 32'h0000_000A, start);
+    stall_write(1, 32'h0000_0048, start);
+    stall_reads(8, start - 2);
+    wait_bus(30);
+    written = head_left_edge(0, start + 1);
+    other   = head_left_edge(1, start + 1);
+    if (written != other)
+      fail($sformatf("writes sampled together left at bus edges %0d and %0d", written, other));
+    expect_stall(written, 8'hFF, 8'h4A, "value before writes of 0a and 48 at one edge");
+    expect_stall(written + 1, 8'hFF, 8'h00, "writes of 0a and 48 at one edge");
+    head_logging = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Each reset in mid-traffic
+  // ---------------------------------------------------------------------------
+
+  task automatic stall_traffic(bit on);
+    /*verilator unroll_disable*/
+    for (int engine = 0; engine < ENGINES; engine++)
+      if (!reserved_mask[engine])
+        engine_mode[engine] = on ? MODE_RANDOM : MODE_IDLE;
+    push_mode[0] = on ? MODE_RANDOM : MODE_IDLE;
+    push_mode[1] = on ? MODE_RANDOM : MODE_IDLE;
+    pull_mode    = on ? MODE_RANDOM : MODE_IDLE;
+    grant_mode   = on ? GRANT_RANDOM : GRANT_ALWAYS;
+  endtask
+
+  // A partition of the mask is held in stall, with its bit set, while the others carry traffic.
+  task automatic stall_hold(int part, int bus);
+    engine_mode[part] = MODE_RTF_ONLY;
+    wait_core(10);
+    push_queue[bus].push_back(fill_request(part, 2, FILL_ENTRIES + 6));
+  endtask
+
+  // The bus reset clears the register. The first beats, for partitions 0 and
+  // 1, and a read-back go at the first edge at which the senders hold credits,
+  // and wait for their partitions' initial grant, which sets no bit.
+  task automatic stall_bus_reset();
+    int edge_zero;
+    int first;
+
+    reserved_mask       = 8'h13;
+    random_stall_writes = 1'b0;
+    stall_traffic(1'b1);
+    stall_hold(4, 0);
+    wait_core(600);
+    stall_reads(1, 0);
+    wait_core(100);
+
+    assert_bus_reset();
+    stall_traffic(1'b0);
+    engine_mode[4] = MODE_IDLE;
+    wait_bus(20);
+    stall_trace_start();
+    push_queue[0].push_back(single_beat(0, 3, 0));
+    push_queue[1].push_back(single_beat(1, 3, 0));
+    stall_reads(1, 0);
+    release_bus_reset();
+    edge_zero = bus_release_edge + 1;
+    first     = edge_zero + FIRST_CREDIT_EDGE + 1;
+    wait_push_credits_back(0, 200);
+    wait_push_credits_back(1, 200);
+    wait_pulls_done(400);
+
+    expect_stall(first, 8'hFF, 8'h00, "first read-back after a bus reset", 1'b1);
+    /*verilator unroll_disable*/
+    for (int bus = 0; bus < 2; bus++) begin
+      if (head_left_edge(bus, first) == NO_EDGE)
+        fail($sformatf("no beat sampled on push%0d at bus edge %0d after the bus reset", bus, first - edge_zero));
+      if (refusal_log[bus].size() == 0)
+        fail($sformatf("the first beat for partition %0d did not wait for the initial grant", bus));
+    end
+    head_logging = 1'b0;
+    expect_stall_now(8'h03, 8'h00, "initial grant after a bus reset");
+
+    stall_traffic(1'b1);
+    wait_core(600);
+    reserved_mask       = 8'h00;
+    random_stall_writes = 1'b1;
+    quiesce(8000);
+  endtask
+
+  // A core reset keeps the register, with bit 6 set by a partition held in
+  // stall earlier. Push1 and the consumer are quiet before the reset, so that
+  // a beat for partition 3 and a read-back are presented in the first whole
+  // bus cycle after the reset ends, while push0 carries traffic throughout.
+  task automatic stall_core_reset();
+    int first;
+
+    reserved_mask       = 8'h4C;
+    random_stall_writes = 1'b0;
+    stall_traffic(1'b1);
+    stall_hold(6, 1);
+    wait_core(300);
+    push_mode[1]   = MODE_IDLE;
+    pull_mode      = MODE_IDLE;
+    engine_mode[6] = MODE_IDLE;
+    wait_push_credits_back(1, 600);
+    wait_pulls_done(1000);
+    stall_reads(1, 0);
+    wait_pulls_done(400);
+
+    /*verilator unroll_disable*/
+    for (int engine = 0; engine < ENGINES; engine++)
+      engine_mode[engine] = MODE_IDLE;
+    wait_engines_idle();
+    assert_core_reset();
+    wait_core(40);
+    stall_trace_start();
+    push_queue[0].push_back(single_beat(2, 4, 0));
+    release_core_reset();
+    first = bus_edge + 2;
+    push_queue[1].push_back(single_beat(3, 4, first - 1));
+    stall_reads(1, first - 1);
+    wait_bus(10);
+    push_mode[0] = MODE_IDLE;
+    wait_push_credits_back(0, 600);
+    wait_push_credits_back(1, 600);
+    wait_pulls_done(400);
+
+    expect_stall(first, 8'h4C, 8'h40, "first read-back after a core reset", 1'b1);
+    if (head_left_edge(1, first) == NO_EDGE)
+      fail($sformatf("no beat sampled on push1 at bus edge %0d, the first after the core reset", first));
+    if (refusal_log[3].size() == 0)
+      fail("the first beat for partition 3 after the core reset did not wait for the initial grant");
+    head_logging = 1'b0;
+    expect_stall_now(8'h0C, 8'h00, "initial grant after a core reset");
+
+    stall_traffic(1'b1);
+    wait_core(600);
+    reserved_mask       = 8'h00;
+    random_stall_writes = 1'b1;
+    quiesce(8000);
+  endtask
+
+  // The link reset outlasts the bus reset here: the core reset comes while
+  // partitions 4 and 5 hold both buses in stall, and the bus reset is
+  // asserted and released inside it. The bus side then runs while the links
+  // stay in reset, so the first beats, for partitions 0 and 7, wait at the
+  // heads through the rest of the core reset and the initial grant. Another
+  // beat for partition 1 and a read-back go at the first bus edge after the
+  // core reset ends. A stall of partition 0 afterwards shows it armed again.
+  task automatic stall_link_reset();
+    int edge_zero;
+    int first;
+    int after_core;
+
+    reserved_mask       = 8'hB3;
+    random_stall_writes = 1'b0;
+    stall_traffic(1'b1);
+    push_mode[0] = MODE_IDLE;
+    push_mode[1] = MODE_IDLE;
+    stall_hold(4, 0);
+    stall_hold(5, 1);
+    wait_bus(FILL_ENTRIES + 40);
+    expect_stall_now(8'h30, 8'h30, "partitions 4 and 5 held in stall");
+
+    /*verilator unroll_disable*/
+    for (int engine = 0; engine < ENGINES; engine++)
+      engine_mode[engine] = MODE_IDLE;
+    pull_mode = MODE_IDLE;
+    wait_engines_idle();
+    assert_core_reset();
+    wait_core(12);
+    assert_bus_reset();
+    wait_bus(20);
+    stall_trace_start();
+    push_queue[0].push_back(single_beat(0, 5, 0));
+    push_queue[1].push_back(single_beat(7, 5, 0));
+    stall_reads(1, 0);
+    release_bus_reset();
+    edge_zero = bus_release_edge + 1;
+    first     = edge_zero + FIRST_CREDIT_EDGE + 1;
+    wait_bus(40);
+    release_core_reset();
+    after_core = bus_edge + 2;
+    push_queue[0].push_back(single_beat(1, 5, after_core - 1));
+    stall_reads(1, after_core - 1);
+    wait_push_credits_back(0, 400);
+    wait_push_credits_back(1, 400);
+    wait_pulls_done(400);
+
+    expect_stall(first, 8'hFF, 8'h00, "first read-back after a bus reset inside a core reset", 1'b1);
+    expect_stall(after_core, 8'hFF, 8'h00, "first read-back after the core reset ends", 1'b1);
+    if (head_left_edge(0, first) == NO_EDGE || head_left_edge(1, first) == NO_EDGE)
+      fail($sformatf("first beats not sampled at bus edge %0d after the bus reset", first - edge_zero));
+    if (head_left_edge(0, after_core) == NO_EDGE)
+      fail($sformatf("no beat sampled on push0 at bus edge %0d, the first after the core reset", after_core));
+    if (refusal_log[0].size() == 0 || refusal_log[7].size() == 0)
+      fail("the first beats after the link reset did not wait at the heads");
+    head_logging = 1'b0;
+    expect_stall_now(8'hFF, 8'h00, "initial grant after a link reset");
+
+    // partition 0 armed by its first credit
+    stall_zero_count(0);
+    expect_stall_now(8'h01, 8'h01, "stall of partition 0 after the link reset");
+
+    stall_traffic(1'b1);
+    wait_core(600);
+    reserved_mask       = 8'h00;
+    random_stall_writes = 1'b1;
+    quiesce(8000);
+  endtask
+
+  // one reset case alone, for a short run
+  task automatic run_stall_reset(int which);
+    case (which)
+      0:       stall_bus_reset();
+      1:       stall_core_reset();
+      default: stall_link_reset();
+    endcase
+    sweep();
+  endtask
+
+  task automatic run_credit_stall();
+    // revision 1 in ID and IDCODE
+    queue_pull(8, 0, 0);
+    wait_pulls_done(400);
+    tap_check_idcode();
+
+    // the initial grant after power-on sets no bit
+    expect_stall_now(8'hFF, 8'h00, "after power-on");
+
+    /*verilator unroll_disable*/
+    for (int part = 0; part < 8; part++)
+      stall_zero_count(part);
+    expect_stall_now(8'hFF, 8'hFF, "after a stall of every partition");
+    stall_clears();
+    /*verilator unroll_disable*/
+    for (int part = 0; part < 8; part++)
+      stall_contest(part);
+    expect_stall_now(8'hFF, 8'hFF, "after a contest on every partition");
+    stall_write(1, 32'hFFFF_FFFF, 0);
+    wait_config_applied(1);
+
+    stall_bus_reset();
+    stall_core_reset();
+    stall_link_reset();
+    sweep();
+  endtask
+
+  // ===========================================================================
   // Memory BIST through the test access port
   // ===========================================================================
 
@@ -2396,7 +3105,9 @@
     bus_window_end            = 1 << 30;
     push_logging              = 1'b0;
     random_config             = 1'b0;
+    random_stall_writes       = 1'b1;
     reserved_partition        = -1;
+    reserved_mask             = 8'h00;
     pull_mode                 = MODE_IDLE;
     grant_mode                = GRANT_ALWAYS;
     pull_rotation             = 0;
@@ -2455,6 +3166,13 @@
     end
     for (int tag = 0; tag < 64; tag++)
       tag_quarantine[tag] = 0;
+    heads_restart();
+    link_window_start = NO_EDGE;
+    link_window_end   = NO_EDGE;
+    head_logging      = 1'b0;
+    for (int bus = 0; bus < 2; bus++)
+      for (int k = 0; k < 8; k++)
+        request_start[bus][k] = NO_EDGE;
     pull_req_valid  = 1'b0;
     pull_req_target = '0;
     pull_req_thread = '0;
@@ -2488,16 +3206,20 @@
 
     power_on();
     case (test_name)
-      "workload":      run_workload();
-      "core_reset":    run_core_reset();
-      "bus_reset":     run_bus_reset();
-      "pull_order":    run_pull_order();
-      "config_events": run_config_events();
-      "hazards":       run_hazards();
-      "mbist":         run_mbist(1'b0);
-      "mbist_fault":   run_mbist(1'b1);
-      "random":        run_random();
-      default:         fail($sformatf("unknown test %s", test_name));
+      "workload":         run_workload();
+      "core_reset":       run_core_reset();
+      "bus_reset":        run_bus_reset();
+      "pull_order":       run_pull_order();
+      "config_events":    run_config_events();
+      "hazards":          run_hazards();
+      "mbist":            run_mbist(1'b0);
+      "mbist_fault":      run_mbist(1'b1);
+      "random":           run_random();
+      "credit_stall":     run_credit_stall();
+      "stall_bus_reset":  run_stall_reset(0);
+      "stall_core_reset": run_stall_reset(1);
+      "stall_link_reset": run_stall_reset(2);
+      default:            fail($sformatf("unknown test %s", test_name));
     endcase
     wait_core(10);
     finish_run();
diff -ruN a/tb/gate/gate_bist_tb.sv b/tb/gate/gate_bist_tb.sv
--- a/tb/gate/gate_bist_tb.sv
+++ b/tb/gate/gate_bist_tb.sv
@@ -11,7 +11,7 @@
   localparam real         TckPeriod      = 20.0;
   localparam int          Partitions     = 8;
   localparam int          PartitionSrams = 5;
-  localparam logic [31:0] IdCode         = 32'h0052_4601;
+  localparam logic [31:0] IdCode         = 32'h1052_4601;
   localparam logic [3:0]  IrMbist        = 4'b1000;
   localparam int          MbistLength    = 17;
 
diff -ruN a/tb/model/rf_model_pkg.sv b/tb/model/rf_model_pkg.sv
--- a/tb/model/rf_model_pkg.sv
+++ b/tb/model/rf_model_pkg.sv
@@ -49,8 +49,14 @@
 //   push_credit(bus, t)  credit seen by the sender; a configuration write is
 //                        certain once the credits of every beat up to it are back
 //   pull_request(target, thread, word, tag, t), pull_reply(tag, data)
-//                        target 8 reads ID, EVENT_ENABLE, BIST_STATUS or 0 for
-//                        reserved, targets 9 to 15 return zeros
+//                        target 8 reads ID, EVENT_ENABLE, BIST_STATUS,
+//                        CREDIT_STALL or 0 for reserved, targets 9 to 15
+//                        return zeros; a CREDIT_STALL read is allowed any
+//                        value until stall_read_resolve(tag)
+//   stall                CREDIT_STALL, driven by the bench at bus edges
+//   stall_read_at(tag)   the read may leave its queue at the edge being built
+//   stall_read_resolve(tag)
+//                        every edge at which the read may have left is seen
 //   event_sent(source, engine, thread, t)
 //                        routed when EVENT_ENABLE bit source is set, pulse due
 //                        at t + 3 periods; optional while the bit may change
@@ -63,6 +69,16 @@
 //   bus_reset(t)         configuration registers return to reset values
 //   settle(t)            every ingress queue empty and fill buffer drained
 //
+// credit_stall (CREDIT_STALL; bits are 0, 1 or unsure; edges are bus edges)
+//   taken(part, edge, certain)           a beat for the partition left a head
+//                        at edge: refusals from that edge on are armed
+//   refused(part, edge, certain, maybe_armed)
+//                        a head for the partition was refused at edge
+//   cleared(data, certain)               write to address 3 leaving at edge
+//   edge_done()          applies the edge's sets and clears, set over clear
+//   read()               value before the edge being built
+//   disarm()             link reset; reset() for the bus reset
+//
 // fill_drain (one partition, every beat the last of its request)
 //   written(t)           beat written into the fill buffer at edge t, which
 //                        the ready pulse in the next cycle shows
@@ -86,26 +102,29 @@
   localparam int          INGRESS_DEPTH   = 8;
   localparam int          PULL_REQ_DEPTH  = 4;
   localparam int          PULL_BEAT_DEPTH = 4;
-  localparam logic [31:0] ID_VALUE        = 32'h0052_4601;
+  localparam logic [31:0] ID_VALUE        = 32'h1052_4601;
   localparam logic [31:0] ENABLE_RESET    = 32'h0000_00FF;
 
   // ---------------------------------------------------------------------------
   // Value set
   // ---------------------------------------------------------------------------
 
+  // Bits set in free may take either value in every entry.
   class value_set;
     bit          any;
+    logic [31:0] free;
     logic [31:0] values[$];
 
     function new(bit unknown = 1);
-      any = unknown;
+      any  = unknown;
+      free = '0;
     endfunction
 
     function bit has(logic [31:0] value);
       if (any)
         return 1;
       foreach (values[i])
-        if (values[i] === value)
+        if ((values[i] & ~free) === (value & ~free))
           return 1;
       return 0;
     endfunction
@@ -116,7 +135,8 @@
     endfunction
 
     function void assign_value(logic [31:0] value);
-      any = 0;
+      any  = 0;
+      free = '0;
       values.delete();
       values.push_back(value);
     endfunction
@@ -124,12 +144,14 @@
     function void merge(value_set other);
       if (other.any)
         any = 1;
+      free |= other.free;
       foreach (other.values[i])
         add(other.values[i]);
     endfunction
 
     function value_set copy();
       value_set result = new(any);
+      result.free = free;
       foreach (values[i])
         result.values.push_back(values[i]);
       return result;
@@ -145,6 +167,8 @@
           text = {text, " "};
         text = {text, $sformatf("%08h", values[i])};
       end
+      if (free != 0)
+        text = {text, $sformatf(" with bits %08h free", free)};
       return {text, "}"};
     endfunction
   endclass
@@ -626,6 +650,96 @@
   endclass
 
   // ---------------------------------------------------------------------------
+  // Credit stall register
+  // ---------------------------------------------------------------------------
+
+  // The bench finds each refusal from the credits of the ingress queues and
+  // calls this class once for every bus edge, in order. Events whose edge or
+  // cause the bench cannot pin down come in as not certain and leave the bit
+  // unsure until a certain set or clear.
+  class credit_stall;
+    localparam int NEVER = 32'h7FFF_FFFF;
+
+    logic [7:0] value;
+    logic [7:0] unsure;
+    int         armed_from       [8];
+    int         maybe_armed_from [8];
+    logic [7:0] set_certain;
+    logic [7:0] set_maybe;
+    logic [7:0] clear_certain;
+    logic [7:0] clear_maybe;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      value  = '0;
+      unsure = '0;
+      disarm();
+      set_certain   = '0;
+      set_maybe     = '0;
+      clear_certain = '0;
+      clear_maybe   = '0;
+    endfunction
+
+    function void disarm();
+      for (int k = 0; k < 8; k++) begin
+        armed_from[k]       = NEVER;
+        maybe_armed_from[k] = NEVER;
+      end
+    endfunction
+
+    // The first beat through after a link reset shows that a credit came back.
+    function void taken(int part, int edge_index, bit certain);
+      if (certain && edge_index < armed_from[part])
+        armed_from[part] = edge_index;
+      if (edge_index < maybe_armed_from[part])
+        maybe_armed_from[part] = edge_index;
+    endfunction
+
+    function bit armed(int part, int edge_index);
+      return edge_index >= armed_from[part];
+    endfunction
+
+    function void refused(int part, int edge_index, bit certain, bit maybe_armed = 0);
+      if (certain && armed(part, edge_index))
+        set_certain[part] = 1'b1;
+      else if (armed(part, edge_index) || maybe_armed || edge_index >= maybe_armed_from[part])
+        set_maybe[part] = 1'b1;
+    endfunction
+
+    function void cleared(logic [31:0] data, bit certain);
+      if (certain)
+        clear_certain |= data[7:0];
+      else
+        clear_maybe |= data[7:0];
+    endfunction
+
+    function value_set read();
+      value_set result = new(0);
+      result.assign_value({24'd0, value});
+      result.free = {24'd0, unsure};
+      return result;
+    endfunction
+
+    // set wins over clear at one edge
+    function void edge_done();
+      logic [7:0] maybe_only = clear_maybe & ~clear_certain;
+      logic [7:0] after_clear_value;
+      logic [7:0] after_clear_unsure;
+      after_clear_value  = value & ~clear_certain & ~maybe_only;
+      after_clear_unsure = (unsure & ~clear_certain) | (maybe_only & (value | unsure));
+      value  = after_clear_value | set_certain;
+      unsure = (after_clear_unsure | (set_maybe & ~after_clear_value)) & ~set_certain;
+      set_certain   = '0;
+      set_maybe     = '0;
+      clear_certain = '0;
+      clear_maybe   = '0;
+    endfunction
+  endclass
+
+  // ---------------------------------------------------------------------------
   // Cluster
   // ---------------------------------------------------------------------------
 
@@ -649,9 +763,12 @@
     bit           open[2][8];
     bit           cut[2][8];
     real          core_period;
+    credit_stall  stall;
+    value_set     stall_reads[int];
 
     function new(real period = 1.0);
       pulls = new();
+      stall = new();
       for (int k = 0; k < 8; k++)
         part[k] = new($sformatf("u_part%0d", k), k, pulls);
       core_period = period;
@@ -761,13 +878,47 @@
           0:       low.assign_value(ID_VALUE);
           1:       low = enable_values.copy();
           2:       low = bist_values.copy();
+          3:       low = new(1);
           default: low.assign_value(0);
         endcase
       end else
         low.assign_value(0);
+      if (target == 8 && word == 3)
+        stall_reads[tag] = null;
       return pulls.request(tag, (target == 8) ? 8 : 9, thread, word, low, high, t);
     endfunction
 
+    // -------------------------------------------------------------------------
+    // CREDIT_STALL read-back
+    // -------------------------------------------------------------------------
+
+    function bit stall_read_open(int tag);
+      return stall_reads.exists(tag);
+    endfunction
+
+    // every value the register holds before one of the edges seen is allowed
+    function void stall_read_at(int tag);
+      value_set now_value;
+      logic [31:0] differ;
+      if (!stall_reads.exists(tag))
+        return;
+      now_value = stall.read();
+      if (stall_reads[tag] == null) begin
+        stall_reads[tag] = now_value;
+        return;
+      end
+      differ = stall_reads[tag].values[0] ^ now_value.values[0];
+      stall_reads[tag].free |= now_value.free | differ;
+    endfunction
+
+    function void stall_read_resolve(int tag);
+      if (!stall_reads.exists(tag))
+        return;
+      if (stall_reads[tag] != null && pulls.outstanding.exists(tag))
+        pulls.outstanding[tag].low = stall_reads[tag];
+      stall_reads.delete(tag);
+    endfunction
+
     function string pull_reply(int tag, logic [63:0] data);
       return pulls.reply(tag, data);
     endfunction
@@ -810,6 +961,8 @@
         end
       end
       reset_config();
+      stall.reset();
+      stall_reads.delete();
       pulls.drop(-1);
     endfunction
 
