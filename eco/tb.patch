diff -ruN a/tb/mdd_tb.sv b/tb/mdd_tb.sv
--- a/tb/mdd_tb.sv
+++ b/tb/mdd_tb.sv
@@ -36,7 +36,29 @@
   localparam logic [15:0] REG_DESC0 = 16'h2000;
   localparam logic [15:0] REG_DESC1 = 16'h3000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D44_0002;
+
+  localparam logic [31:0] CLEAR_COUNTERS = 32'h4;
+
+  // The access cycle ends at the third core edge after the ring edge that takes the request's last
+  // flit (two synchronizer stages, then the access), or at the fourth when the first stage samples late.
+  localparam int ACCESS_FIRST = 3;
+  localparam int ACCESS_SPREAD = 1;
+
+  // latest filter count, in core cycles after the crossing of the block that follows the deciding one
+  localparam int FILTER_LATE = 24;
+
+  localparam int NUM_COUNTERS = 10;
+  localparam int INDEX_PASSED = 0;
+  localparam int INDEX_DUPLICATE = 1;
+  localparam int INDEX_BAD = 2;
+  localparam int INDEX_FILTERED = 3;
+  localparam int INDEX_PARK_DROP = 4;
+  localparam int INDEX_REPLAY_DISCARD = 5;
+  localparam int INDEX_ABANDON = 6;
+  localparam int INDEX_UNKNOWN = 7;
+  localparam int INDEX_RECORDS = 8;
+  localparam int INDEX_OVERFLOW = 9;
 
   localparam logic [31:0] A_ADDRESS = 32'hEF01_0101;
   localparam logic [15:0] A_PORT = 16'd14310;
@@ -322,6 +344,7 @@
     frame_rec fr;
     fr = send(lane, 32'hFFFF_0000, payload, gap, cfg, 0);
     filtered_sent++;
+    filtered_frames.push_back(fr);
   endfunction
 
   // the wire time of a frame that one feed lost
@@ -474,7 +497,7 @@
   int bad_source[logic [31:0]];
   bit seen_start[logic [31:0]];
 
-  // counts since the last core reset
+  // counts since the last core reset or counter clear
   int count_passed = 0;
   int count_bad = 0;
   int count_windows = 0;
@@ -484,6 +507,27 @@
   bit overflow_allowed = 0;
   bit filtered_exact = 0;
 
+  // When each count event can have been raised, for the counters that a clear cuts. A packet's
+  // events lie between the edge of its first lane block and the take of its last beat.
+  typedef struct {
+    int low;
+    int high;
+    bit bad;
+    int unknown_low;
+    int unknown_high;
+    int windows;
+  } packet_event_t;
+
+  int record_takes[$];
+  packet_event_t packet_events[$];
+  frame_rec filtered_frames[$];
+
+  // access cycles the last clear may have had, 0 after a core reset
+  int cut_low = 0;
+  int cut_high = 0;
+  int packets_marked = 0;
+  int filtered_marked = 0;
+
   // workload figure
   logic [31:0] rate_low = '0;
   logic [31:0] rate_high = '0;
@@ -624,6 +668,52 @@
     end
   endfunction
 
+  // core cycle whose ending edge is the last at or before t
+  function automatic int cycle_of(realtime t);
+    int ps;
+    int period;
+    ps = int'(t * 1000.0);
+    period = int'(core_period * 1000.0);
+    if (ps < 137)
+      return 0;
+    return (ps - 137) / period + 1;
+  endfunction
+
+  // frame byte whose arrival shows that the frame is filtered
+  function automatic int filter_byte(frame_rec fr);
+    int tag;
+    tag = fr.cfg.vlan ? 4 : 0;
+    if (fr.cfg.ethertype != 16'h0800)
+      return 13 + tag;
+    if (fr.cfg.ip_version != 4'd4)
+      return 14 + tag;
+    if (fr.cfg.dst_ip != lane_cfg[fr.lane].dst_ip)
+      return 33 + tag;
+    return 37 + tag + 4 * fr.cfg.ip_option_words;
+  endfunction
+
+  // The filter count of a frame comes after the block holding the deciding byte has crossed into
+  // the core, and within the latency bound of a record counted from the block after it, with margin.
+  function automatic void filter_window(frame_rec fr, output int low, output int high);
+    int block;
+    block = frame_byte_block(filter_byte(fr), fr.cfg.lane4_start);
+    low = (fr.block_time[block] == 0) ? core_cycle : cycle_of(fr.block_time[block] + lane_period[fr.lane]) + 3;
+    block = (block + 1 < fr.blocks) ? block + 1 : fr.blocks - 1;
+    high = (fr.block_time[block] == 0) ? core_cycle : cycle_of(fr.block_time[block] + lane_period[fr.lane]);
+    high += FILTER_LATE;
+  endfunction
+
+  function automatic void log_packet_events(frame_rec fr, bit bad, int unknown_low, int unknown_high, int windows);
+    packet_event_t e;
+    e.low = cycle_of(fr.block_time[0]);
+    e.high = core_cycle;
+    e.bad = bad;
+    e.unknown_low = unknown_low;
+    e.unknown_high = unknown_high;
+    e.windows = windows;
+    packet_events.push_back(e);
+  endfunction
+
   function automatic void check_packet();
     beat_t last;
     int n;
@@ -709,13 +799,14 @@
                      fr.allowed));
       return;
     end
+    messages = parse_messages(fr.payload);
     if (status != STATUS_GOOD) begin
       unknown_exact = 0;
+      log_packet_events(fr, 1'b1, 0, messages.size(), windows);
       return;
     end
 
     // records, message by message, each from one schema version
-    messages = parse_messages(fr.payload);
     pos = 0;
     unknown = 0;
     foreach (messages[m]) begin
@@ -782,6 +873,7 @@
     if (pos != windows)
       fail($sformatf("packet %h gives %0d window records, %0d expected", seq, windows, pos));
     count_unknown += unknown;
+    log_packet_events(fr, 1'b0, unknown, unknown, windows);
   endfunction
 
   // bookkeeping when the core reset pin falls
@@ -801,6 +893,13 @@
     count_abandon = 0;
     unknown_exact = 1;
     filtered_sent = 0;
+    record_takes.delete();
+    packet_events.delete();
+    filtered_frames.delete();
+    cut_low = 0;
+    cut_high = 0;
+    packets_marked = 0;
+    filtered_marked = 0;
     foreach (shadow.valid[t])
       shadow.valid[t] = 0;
     push_schema();
@@ -849,6 +948,8 @@
         b.accept = $realtime;
         b.stalled = tready_low_time;
         beats.push_back(b);
+        if (m_axis_tuser[27] === 1'b0)
+          record_takes.push_back(core_cycle);
         beat_pending = 0;
         held = 0;
         last_beat_time = $realtime;
@@ -927,6 +1028,24 @@
     end
   end
 
+  // the core cycle at the ring edge that takes the last flit of a request for this node
+  int ring_in_flit = 0;
+  bit ring_in_request = 0;
+  int ring_taken_cycle = 0;
+  int access_low = 0;
+
+  always @(posedge ring_clk) begin
+    if (ring_in_valid !== 1'b1) begin
+      ring_in_flit = 0;
+    end else begin
+      if (ring_in_flit == 0)
+        ring_in_request = ring_in_data[11] == 1'b0 && ring_in_data[15:12] == 4'h0;
+      if (ring_in_flit == 3 && ring_in_request)
+        ring_taken_cycle = core_cycle;
+      ring_in_flit = (ring_in_flit + 1) % 4;
+    end
+  end
+
   function automatic void push_flits(int idle, logic [15:0] f0, logic [15:0] f1, logic [31:0] data);
     repeat (idle) begin
       ring_flit_valid.push_back(1'b0);
@@ -972,6 +1091,7 @@
       if (write && status == 0 && read_data != data)
         fail($sformatf("ring write response to %h carries %h, not the write data %h", address, read_data, data));
     end
+    access_low = ring_taken_cycle + ACCESS_FIRST;
     ring_busy = 0;
   endtask
 
@@ -1113,6 +1233,188 @@
     reg_write(REG_COMMAND, value);
   endtask
 
+  // counters, in register order from CNT_PASSED
+  typedef logic [31:0] counts_t[NUM_COUNTERS];
+
+  function automatic string counter_name(int index);
+    string names[NUM_COUNTERS] = '{"CNT_PASSED", "CNT_DUPLICATE", "CNT_BAD", "CNT_FILTERED", "CNT_PARK_DROP",
+                                   "CNT_REPLAY_DISCARD", "CNT_ABANDON", "CNT_UNKNOWN_TEMPLATE", "CNT_RECORDS",
+                                   "CNT_OVERFLOW"};
+    return names[index];
+  endfunction
+
+  task automatic read_counters(output counts_t value);
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      reg_read(CNT_PASSED + 16'(i), value[i]);
+  endtask
+
+  function automatic int takes_between(int low, int high);
+    int n;
+    n = 0;
+    foreach (record_takes[i])
+      if (record_takes[i] >= low && record_takes[i] <= high)
+        n++;
+    return n;
+  endfunction
+
+  // The bench's counts restart at a clear, with what was logged since its request. Its access cycle
+  // is one of two after the ring edge that took the request, until a read of CNT_RECORDS tells them
+  // apart.
+  function automatic void mark_clear();
+    packets_marked = packet_events.size();
+    filtered_marked = filtered_frames.size();
+  endfunction
+
+  function automatic void counters_cleared();
+    packet_event_t e;
+    cut_low = access_low;
+    cut_high = access_low + ACCESS_SPREAD;
+    count_passed = 0;
+    count_bad = 0;
+    count_windows = 0;
+    count_unknown = 0;
+    unknown_exact = 1;
+    for (int k = packets_marked; k < packet_events.size(); k++) begin
+      e = packet_events[k];
+      count_passed++;
+      count_bad += e.bad;
+      count_windows += e.windows;
+      count_unknown += e.unknown_low;
+      if (e.bad)
+        unknown_exact = 0;
+    end
+    count_abandon = 0;
+    filtered_sent = filtered_frames.size() - filtered_marked;
+    filtered_exact = 1;
+    overflow_allowed = 0;
+  endfunction
+
+  task automatic clear_counters(logic [31:0] value = CLEAR_COUNTERS);
+    mark_clear();
+    reg_write(REG_COMMAND, value);
+    counters_cleared();
+  endtask
+
+  // A read in access cycle R after a clear in cycle C returns the records taken in cycles C - 1 to
+  // R - 3. Narrows low and high to the clear cycles that explain the value, and leaves the read
+  // cycles that do in read_first and read_last.
+  int read_first = 0;
+  int read_last = 0;
+
+  function automatic void check_records(logic [31:0] value, int read_low, ref int low, ref int high,
+                                        input string what);
+    int first;
+    int last;
+    int counted;
+    first = -1;
+    last = -1;
+    read_first = read_low + ACCESS_SPREAD;
+    read_last = read_low;
+    for (int c = low; c <= high; c++)
+      for (int r = read_low; r <= read_low + ACCESS_SPREAD; r++)
+        if (takes_between(c - 1, r - 3) == value) begin
+          if (first < 0)
+            first = c;
+          last = c;
+          if (r < read_first)
+            read_first = r;
+          if (r > read_last)
+            read_last = r;
+        end
+    if (first < 0) begin
+      counted = takes_between(low - 1, read_low - 3);
+      fail($sformatf("%s: CNT_RECORDS reads %0d, but %0d records were taken from cycle %0d (a clear in %0d to %0d) to the read in %0d to %0d",
+                     what, value, counted, low - 1, low, high, read_low, read_low + ACCESS_SPREAD));
+      return;
+    end
+    low = first;
+    high = last;
+  endfunction
+
+  // Once the traffic has settled: every counter against the events seen on either side of the last
+  // clear. Where an event's cycle cannot be told from the ports the count may fall either way, and
+  // the bench takes the value read as its new start. Counters in quiet must read 0, and with exact
+  // set the bench's own counts since the clear must hold.
+  task automatic check_after_clear(string what, bit [NUM_COUNTERS-1:0] quiet = '0, bit exact = 0,
+                                   int abandon_slack = 0);
+    counts_t value;
+    int read_low;
+    int sure[NUM_COUNTERS];
+    int maybe[NUM_COUNTERS];
+    int low;
+    int high;
+    packet_event_t e;
+    frame_rec fr;
+    int ranged[5] = '{INDEX_PASSED, INDEX_BAD, INDEX_UNKNOWN, INDEX_FILTERED, INDEX_ABANDON};
+    for (int i = 0; i < NUM_COUNTERS; i++) begin
+      reg_read(CNT_PASSED + 16'(i), value[i]);
+      if (i == INDEX_RECORDS)
+        read_low = access_low;
+    end
+
+    check_records(value[INDEX_RECORDS], read_low, cut_low, cut_high, what);
+
+    foreach (sure[i]) begin
+      sure[i] = 0;
+      maybe[i] = 0;
+    end
+    foreach (packet_events[k]) begin
+      e = packet_events[k];
+      if (e.low >= cut_high) begin
+        sure[INDEX_PASSED]++;
+        sure[INDEX_BAD] += e.bad;
+        sure[INDEX_UNKNOWN] += e.unknown_low;
+        maybe[INDEX_UNKNOWN] += e.unknown_high - e.unknown_low;
+      end else if (e.high >= cut_low) begin
+        maybe[INDEX_PASSED]++;
+        maybe[INDEX_BAD] += e.bad;
+        maybe[INDEX_UNKNOWN] += e.unknown_high;
+      end
+    end
+    foreach (filtered_frames[k]) begin
+      fr = filtered_frames[k];
+      filter_window(fr, low, high);
+      if (low >= cut_high)
+        sure[INDEX_FILTERED]++;
+      else if (high >= cut_low)
+        maybe[INDEX_FILTERED]++;
+    end
+    sure[INDEX_ABANDON] = count_abandon;
+    maybe[INDEX_ABANDON] = abandon_slack;
+
+    foreach (ranged[k])
+      if (value[ranged[k]] < sure[ranged[k]] || value[ranged[k]] > sure[ranged[k]] + maybe[ranged[k]])
+        fail($sformatf("%s: %s reads %0d, expected %0d to %0d for a clear in cycle %0d to %0d", what,
+                       counter_name(ranged[k]), value[ranged[k]], sure[ranged[k]], sure[ranged[k]] + maybe[ranged[k]],
+                       cut_low, cut_high));
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      if ((quiet[i] || (i == INDEX_OVERFLOW && !overflow_allowed)) && value[i] != 0)
+        fail($sformatf("%s: %s reads %0d, expected 0", what, counter_name(i), value[i]));
+    if (exact && (value[INDEX_PASSED] != count_passed || value[INDEX_BAD] != count_bad
+                  || value[INDEX_RECORDS] != count_windows || value[INDEX_FILTERED] != filtered_sent
+                  || (unknown_exact && value[INDEX_UNKNOWN] != count_unknown)))
+      fail($sformatf("%s: passed %0d bad %0d records %0d filtered %0d unknown %0d, expected %0d %0d %0d %0d %0d",
+                     what, value[INDEX_PASSED], value[INDEX_BAD], value[INDEX_RECORDS], value[INDEX_FILTERED],
+                     value[INDEX_UNKNOWN], count_passed, count_bad, count_windows, filtered_sent, count_unknown));
+
+    count_windows = value[INDEX_RECORDS];
+    count_passed = value[INDEX_PASSED];
+    count_bad = value[INDEX_BAD];
+    count_unknown = value[INDEX_UNKNOWN];
+    filtered_sent = value[INDEX_FILTERED];
+    count_abandon = value[INDEX_ABANDON];
+    unknown_exact = 1;
+    filtered_exact = 1;
+  endtask
+
+  // packets after a resynchronize are numbered from first
+  function automatic void expect_restart(logic [31:0] first);
+    restart_pending = 1;
+    restart_low = first;
+    restart_old_set = exp_set;
+    restart_old = exp_next;
+  endfunction
+
   // waits
   task automatic core_cycles(int n);
     repeat (n)
@@ -2460,35 +2762,513 @@
     reg_check(REG_DESC0 + 16'(4 * 104), shadow.table0[104][31:0], '1, "DESC0[104][0] kept through the core reset");
   endtask
 
-  // run selection
+  // counter clear
+
+  localparam bit [NUM_COUNTERS-1:0] QUIET_ALL = '1;
+  localparam bit [NUM_COUNTERS-1:0] QUIET_DROPS = (1 << INDEX_DUPLICATE) | (1 << INDEX_PARK_DROP)
+                                                  | (1 << INDEX_REPLAY_DISCARD) | (1 << INDEX_OVERFLOW);
+
+  task automatic wait_first_beat(logic [31:0] seq);
+    while (!first_beat_seen.exists(16'(seq)))
+      @(posedge core_clk);
+  endtask
+
+  task automatic fill_counters(inout logic [31:0] seq, output counts_t value);
+    byte_q p;
+    frame_cfg c;
+    note("every counter counts before the first clear");
+    feed[LANE_B].push_idle(15);
+    for (logic [31:0] s = seq; s < seq + 4; s++)
+      send_both(s, make_payload(s, 220, STYLE_MIXED));
+    p = make_payload(seq + 4, 220, STYLE_MIXED);
+    c = cfg_of(LANE_A);
+    c.bad_fcs = 1;
+    void'(send(LANE_A, seq + 4, p, 3, c));
+    void'(send(LANE_B, seq + 4, p));
+    c = cfg_of(LANE_A);
+    c.dst_ip = 32'hEF09_0909;
+    send_filtered(LANE_A, c, make_payload(58100, 100, STYLE_MIXED));
+    c = cfg_of(LANE_B);
+    c.dst_port = 16'd999;
+    send_filtered(LANE_B, c, make_payload(58101, 100, STYLE_MIXED));
+    c = cfg_of(LANE_R);
+    c.dst_port = 16'd999;
+    send_filtered(LANE_R, c, make_payload(58102, 100, STYLE_MIXED));
+    expect_through(seq + 4);
+    expect_bad(seq + 4, LANE_A, STATUS_FCS, "bad leading copy");
+    settle(200);
+
+    // a copy behind the floor and a replay of a number already passed
+    void'(send(LANE_A, seq + 1, make_payload(seq + 1, 220, STYLE_MIXED), 3, null, 0));
+    void'(send(LANE_R, seq + 2, make_payload(seq + 2, 220, STYLE_MIXED), 3, null, 0));
+    settle(200);
+
+    // a gap abandoned, with the late feed's copies dropped as already parked
+    p = make_payload(seq + 5, 200, STYLE_MIXED);
+    lose(LANE_A, p);
+    lose(LANE_B, p);
+    send_both(seq + 6, make_payload(seq + 6, 200, STYLE_MIXED));
+    send_both(seq + 7, make_payload(seq + 7, 200, STYLE_MIXED));
+    settle(300);
+    abandon_armed = 1;
+    count_abandon++;
+    command(32'h2);
+    expect_through(seq + 7);
+    if (abandon_armed)
+      fail("the abandon before the clear passed no packet with gap skipped");
+    settle(200);
+
+    // the output held until the lane of the copy being passed loses words
+    overflow_allowed = 1;
+    feed[LANE_B].push_idle(15);
+    send_both(seq + 8, make_payload(seq + 8, 1400, STYLE_T5));
+    sent[frame_key(LANE_A, seq + 8)].allowed = ALLOW_GOOD | ALLOW_TRUNCATED;
+    sent[frame_key(LANE_B, seq + 8)].allowed = ALLOW_GOOD | ALLOW_TRUNCATED;
+    wait_first_beat(seq + 8);
+    @(posedge core_clk);
+    #0.1;
+    m_axis_tready = 1'b0;
+    core_cycles(400);
+    #0.1;
+    m_axis_tready = 1'b1;
+    expect_through(seq + 8);
+    settle(300);
+    seq += 9;
+
+    read_counters(value);
+    if (value[INDEX_PASSED] != count_passed || value[INDEX_BAD] != count_bad || value[INDEX_RECORDS] != count_windows
+        || value[INDEX_ABANDON] != count_abandon || value[INDEX_FILTERED] != filtered_sent)
+      fail($sformatf("before the clear: passed %0d bad %0d records %0d abandon %0d filtered %0d, expected %0d %0d %0d %0d %0d",
+                     value[INDEX_PASSED], value[INDEX_BAD], value[INDEX_RECORDS], value[INDEX_ABANDON],
+                     value[INDEX_FILTERED], count_passed, count_bad, count_windows, count_abandon, filtered_sent));
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      if (value[i] == 0)
+        fail($sformatf("%s has not counted before the clear", counter_name(i)));
+  endtask
+
+  task automatic commands_without_clear(logic [31:0] seq, counts_t earlier);
+    logic [31:0] values[5] = '{32'h0, 32'h2, 32'h3, 32'h1, 32'hFFFF_FFF8};
+    counts_t value;
+    note("COMMAND without bit 2, and data bit 2 written elsewhere, keeps every counter");
+    expect_restart(seq);
+    foreach (values[i])
+      command(values[i]);
+    reg_write(REG_FILTER_ENABLE, 32'h3F);
+    reg_write(REG_A_PORT, {16'h0, A_PORT});
+    reg_write(REG_B_PORT, {16'h0, B_PORT});
+    reg_write(REG_R_ADDRESS, R_ADDRESS);
+    reg_write(REG_DESC0 + 16'(4 * 250), CLEAR_COUNTERS);
+    staged[0][0] = CLEAR_COUNTERS;
+    staged_known[0][0] = 1;
+    reg_write(CNT_RECORDS, CLEAR_COUNTERS, 2);
+    reg_write(REG_ID, CLEAR_COUNTERS, 2);
+    reg_write(16'h0003, CLEAR_COUNTERS, 2);
+    reg_check(REG_COMMAND, 32'h0, '1, "COMMAND");
+    reg_check(REG_STATUS, 32'h0, 32'h0000_0007, "STATUS after the resynchronize");
+    read_counters(value);
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      if (value[i] != earlier[i])
+        fail($sformatf("%s reads %0d after writes without a clear, %0d before", counter_name(i), value[i], earlier[i]));
+  endtask
+
+  task automatic clear_alone(counts_t earlier);
+    note("clear alone, with reads in the accesses just before and just after it");
+    reg_check(CNT_BAD, earlier[INDEX_BAD], '1, "in the access before the clear");
+    clear_counters();
+    reg_check(CNT_BAD, 32'h0, '1, "in the access after the clear");
+    check_after_clear("clear alone", QUIET_ALL, 1);
+    reg_check(REG_FILTER_ENABLE, 32'h3F, '1, "FILTER_ENABLE after the clear");
+    reg_check(REG_A_ADDRESS, A_ADDRESS, '1, "A_ADDRESS after the clear");
+    reg_check(REG_DIRECTORY + 5, {1'b1, 3'b000, shadow.directory[5]}, '1, "DIRECTORY[5] after the clear");
+  endtask
+
+  task automatic clear_with_commands(inout logic [31:0] seq);
+    byte_q p;
+    frame_cfg c;
+    frame_rec fr;
+    logic [31:0] s;
+
+    note("clear with bits 31:3 set while a gap is open: the gap and next_seq stay");
+    s = seq;
+    feed[LANE_B].push_idle(10);
+    send_both(s, make_payload(s, 200, STYLE_MIXED));
+    send_both(s + 1, make_payload(s + 1, 200, STYLE_MIXED));
+    p = make_payload(s + 2, 200, STYLE_MIXED);
+    lose(LANE_A, p);
+    lose(LANE_B, p);
+    for (logic [31:0] n = s + 3; n <= s + 5; n++)
+      send_both(n, make_payload(n, 200, STYLE_MIXED));
+    settle(300);
+    reg_check(REG_STATUS, 32'h0000_0303, 32'h00FF_FF07, "STATUS with three packets parked");
+    reg_check(CNT_PASSED, 2, '1, "in the access before the clear");
+    clear_counters(32'hFFFF_FFFC);
+    check_after_clear("clear with bits 31:3 set", QUIET_ALL, 1);
+    reg_check(REG_STATUS, 32'h0000_0303, 32'h00FF_FF07, "STATUS after the clear");
+    reg_check(REG_NEXT_SEQ, s + 2, '1, "NEXT_SEQ after the clear");
+    reg_check(REG_PARK_HEAD, s + 3, '1, "PARK_HEAD after the clear");
+
+    note("clear and abandon in one write: the abandon is counted after the clear");
+    c = cfg_of(LANE_A);
+    c.dst_ip = 32'hEF09_0909;
+    send_filtered(LANE_A, c, make_payload(58110, 100, STYLE_MIXED));
+    void'(send(LANE_B, s, make_payload(s, 200, STYLE_MIXED), 3, null, 0));
+    settle(200);
+    reg_check(CNT_FILTERED, 1, '1, "in the access before the clear with abandon");
+    abandon_armed = 1;
+    clear_counters(32'h6);
+    count_abandon = 1;
+    reg_check(CNT_ABANDON, 1, '1, "in the access after the clear with abandon");
+    expect_through(s + 5);
+    if (abandon_armed)
+      fail("the abandon written with the clear passed no packet with gap skipped");
+    settle(200);
+    // the parked packets can be passed only after the abandon, so all they count follows the clear
+    check_after_clear("clear with abandon", QUIET_DROPS | (1 << INDEX_FILTERED) | (1 << INDEX_BAD), 1);
+
+    note("clear and resynchronize in one write, in the middle of a passed packet");
+    s += 6;
+    p = make_payload(s, 1400, STYLE_T5);
+    fr = send(LANE_A, s, p);
+    fr.allowed = ALLOW_GOOD | ALLOW_ABORTED;
+    lose(LANE_B, p);
+    wait_first_beat(s);
+    expect_restart(s + 1);
+    clear_counters(32'h5);
+    feed[LANE_B].push_idle(15);
+    for (logic [31:0] n = s + 1; n <= s + 3; n++)
+      send_both(n, make_payload(n, 200, STYLE_MIXED));
+    expect_through(s + 3);
+    expect_bad(s, LANE_A, STATUS_ABORTED, "packet passed when the resynchronize came");
+    settle(200);
+    // the resynchronize ends the packet after the clear, and its bad end counts
+    reg_check(CNT_BAD, 1, '1, "after the clear with resynchronize");
+    check_after_clear("clear with resynchronize", (1 << INDEX_REPLAY_DISCARD) | (1 << INDEX_OVERFLOW)
+                      | (1 << INDEX_ABANDON) | (1 << INDEX_FILTERED));
+
+    note("clear, resynchronize and abandon in one write while a gap is open");
+    s += 4;
+    p = make_payload(s, 200, STYLE_MIXED);
+    lose(LANE_A, p);
+    lose(LANE_B, p);
+    send_both(s + 1, make_payload(s + 1, 200, STYLE_MIXED));
+    send_both(s + 2, make_payload(s + 2, 200, STYLE_MIXED));
+    c = cfg_of(LANE_B);
+    c.dst_port = 16'd999;
+    send_filtered(LANE_B, c, make_payload(58111, 100, STYLE_MIXED));
+    settle(300);
+    reg_check(REG_STATUS, 32'h0000_0203, 32'h00FF_FF07, "STATUS with two packets parked");
+    expect_restart(s + 3);
+    clear_counters(32'h7);
+    reg_check(REG_STATUS, 32'h0, 32'h00FF_FF07, "STATUS after the write of 7");
+    send_both(s + 3, make_payload(s + 3, 200, STYLE_MIXED));
+    send_both(s + 4, make_payload(s + 4, 200, STYLE_MIXED));
+    expect_through(s + 4);
+    if (seen_start.exists(s + 1) || seen_start.exists(s + 2))
+      fail("a packet parked before the write of 7 was passed");
+    settle(200);
+    check_after_clear("clear with resynchronize and abandon", (1 << INDEX_REPLAY_DISCARD) | (1 << INDEX_OVERFLOW) |
+                      (1 << INDEX_FILTERED), 1, 1);
+    seq = s + 5;
+  endtask
+
+  // Parked packets drain at one record a core cycle, so the value of CNT_RECORDS after the clear
+  // fixes its access cycle C. A record taken in C - 1 is counted and one taken in C - 2 is not.
+  task automatic clear_in_stream(inout logic [31:0] seq, input int lead);
+    byte_q p;
+    logic [31:0] d;
+    logic [31:0] before_value;
+    int before_low;
+    logic [31:0] after_value[2];
+    int after_low[2];
+    int clear_low;
+    int low;
+    int high;
+    int read_edges[3];
+    d = seq;
+    note($sformatf("clear in a stream of one record a cycle, %0d cycles into the drain", lead));
+    feed[LANE_B].push_idle(10);
+    p = make_payload(d, 200, STYLE_T5);
+    lose(LANE_A, p, 2);
+    lose(LANE_B, p, 2);
+    for (logic [31:0] s = d + 1; s <= d + 4; s++)
+      send_both(s, make_payload(s, 1398, STYLE_DENSE), 2);
+    settle(300);
+    reg_check(REG_STATUS, 32'h0000_0403, 32'h00FF_FF07, "STATUS with the backlog parked");
+    void'(send(LANE_R, d, p, 2));
+    wait_first_beat(d + 1);
+    core_cycles(lead);
+
+    reg_read(CNT_RECORDS, before_value);
+    before_low = access_low;
+    low = cut_low;
+    high = cut_high;
+    clear_counters();
+    clear_low = access_low;
+    foreach (after_value[i]) begin
+      reg_read(CNT_RECORDS, after_value[i]);
+      after_low[i] = access_low;
+    end
+    expect_through(d + 4);
+    settle(300);
+    check_after_clear("clear in the stream",
+                      QUIET_DROPS | (1 << INDEX_FILTERED) | (1 << INDEX_BAD) | (1 << INDEX_ABANDON));
+
+    if (cut_low != cut_high) begin
+      fail($sformatf("the stream does not fix the clear's cycle: %0d to %0d", cut_low, cut_high));
+    end else begin
+      for (int k = 1; k <= 3; k++)
+        if (takes_between(cut_low - k, cut_low - k) != 1)
+          fail($sformatf("no record was taken in cycle C - %0d of the clear in cycle %0d", k, cut_low));
+      note($sformatf("clear in cycle %0d, the core edge %0d after the ring edge that took its last flit", cut_low,
+                     cut_low - clear_low + ACCESS_FIRST));
+    end
+    check_records(before_value, before_low, low, high, "read in the access before the clear");
+    read_edges[0] = (read_first == read_last) ? read_first - before_low + ACCESS_FIRST : 0;
+    foreach (after_value[i]) begin
+      low = cut_low;
+      high = cut_high;
+      check_records(after_value[i], after_low[i], low, high, $sformatf("read %0d after the clear", i + 1));
+      read_edges[i + 1] = (read_first == read_last) ? read_first - after_low[i] + ACCESS_FIRST : 0;
+    end
+
+    // The simulation has no metastability, so every request crosses in the same number of core
+    // edges. The reads that the stream places on one cycle give that number, and the clear must match.
+    foreach (read_edges[i])
+      if (read_edges[i] != 0 && cut_low == cut_high && read_edges[i] != cut_low - clear_low + ACCESS_FIRST)
+        fail($sformatf("the clear acts at the core edge %0d after the ring edge that took its request, read %0d at the edge %0d",
+                       cut_low - clear_low + ACCESS_FIRST, i, read_edges[i]));
+    seq = d + 5;
+  endtask
+
+  // Frames that the header stages filter, on all three lanes, with the replay frame sent with the
+  // clear's request and the A and B frames offset ns later, so that the count events of all three
+  // fall around the clear's access cycle.
+  task automatic clear_among_filtered(real offset);
+    frame_cfg c;
+    note($sformatf("filtered frames on lanes A, B and replay around a clear, %0.1f ns after its request", offset));
+    settle(100);
+    @(posedge ring_clk);
+    #1.0;
+    fork
+      clear_counters();
+      begin
+        c = cfg_of(LANE_R);
+        c.dst_port = 16'd999;
+        send_filtered(LANE_R, c, make_payload(58121, 60, STYLE_MIXED));
+        #(offset);
+        for (int lane = LANE_A; lane <= LANE_B; lane++) begin
+          c = cfg_of(lane);
+          c.dst_ip = 32'hEF09_0909;
+          send_filtered(lane, c, make_payload(58120, 60, STYLE_MIXED));
+        end
+      end
+    join
+    settle(200);
+    check_after_clear($sformatf("filtered frames %0.1f ns after the clear's request", offset),
+                      QUIET_ALL & ~(1 << INDEX_FILTERED));
+    note($sformatf("CNT_FILTERED reads %0d after the clear", filtered_sent));
+  endtask
+
+  // filtered frames on all three lanes well after a clear, whose counts land in one or two cycles
+  task automatic filtered_together(real offset);
+    frame_cfg c;
+    note($sformatf("filtered frames on lanes A, B and replay together, A and B %0.1f ns after replay", offset));
+    settle(100);
+    clear_counters();
+    @(posedge ring_clk);
+    #1.0;
+    c = cfg_of(LANE_R);
+    c.dst_port = 16'd999;
+    send_filtered(LANE_R, c, make_payload(58125, 60, STYLE_MIXED));
+    #(offset);
+    for (int lane = LANE_A; lane <= LANE_B; lane++) begin
+      c = cfg_of(lane);
+      c.dst_ip = 32'hEF09_0909;
+      send_filtered(lane, c, make_payload(58126, 60, STYLE_MIXED));
+    end
+    settle(200);
+    check_after_clear("filtered frames together", QUIET_ALL & ~(1 << INDEX_FILTERED), 1);
+  endtask
+
+  task automatic clear_after_core_reset();
+    frame_cfg c;
+    int status;
+    logic [31:0] value;
+    int refused;
+    note("clear in the first access that reaches the registers after a core reset");
+    settle(100);
+    core_reset(20);
+    // Frames that fail the fixed checks, since a core reset disables the filters. The first pair
+    // starts at the 12th lane edge and is counted before the clear, the second around it.
+    for (int lane = LANE_A; lane <= LANE_B; lane++) begin
+      for (int i = 0; i < 10; i++)
+        feed[lane].push(1'b1, START_BLOCK, null, 0);
+      c = cfg_of(lane);
+      if (lane == LANE_A)
+        c.ethertype = 16'h86DD;
+      else
+        c.ip_version = 4'd6;
+      send_filtered(lane, c, make_payload(58130 + lane, 60, STYLE_MIXED), 8);
+      send_filtered(lane, c, make_payload(58132 + lane, 60, STYLE_MIXED));
+    end
+    core_cycles(5);
+    @(posedge ring_clk);
+    refused = 0;
+    mark_clear();
+    forever begin
+      ring_access(1'b1, REG_COMMAND, CLEAR_COUNTERS, status, value, 0);
+      if (status == 0)
+        break;
+      if (status != 1 || refused == 4) begin
+        fail($sformatf("clear after the core reset answered with status %0d after %0d refusals", status, refused));
+        break;
+      end
+      refused++;
+    end
+    counters_cleared();
+    note($sformatf("the clear was the first access served, after %0d answered not ready", refused));
+    settle(200);
+    check_after_clear("clear in the first access after a core reset", QUIET_ALL & ~(1 << INDEX_FILTERED));
+    note($sformatf("CNT_FILTERED reads %0d after the clear", filtered_sent));
+    configure_filters();
+    enable_templates(TEMPLATE_T5 | TEMPLATE_T12 | TEMPLATE_T20);
+  endtask
+
+  task automatic clear_mid_traffic(inout logic [31:0] seq);
+    byte_q p;
+    frame_cfg c;
+    frame_rec replay;
+    logic [31:0] g;
+    g = seq;
+    note("clear in mid-traffic with lanes A, B and replay active");
+    feed[LANE_B].push_idle(20);
+    send_both(g, make_payload(g, 300, STYLE_MIXED));
+    send_both(g + 1, make_payload(g + 1, 300, STYLE_MIXED));
+    p = make_payload(g + 2, 300, STYLE_MIXED);
+    lose(LANE_A, p);
+    lose(LANE_B, p);
+    for (logic [31:0] s = g + 3; s <= g + 9; s++) begin
+      send_both(s, make_payload(s, 300, STYLE_MIXED));
+      if (s == g + 3) begin
+        c = cfg_of(LANE_A);
+        c.dst_port = 16'd999;
+        send_filtered(LANE_A, c, make_payload(58140, 60, STYLE_MIXED));
+      end
+      if (s == g + 4) begin
+        c = cfg_of(LANE_B);
+        c.dst_ip = 32'hEF09_0909;
+        send_filtered(LANE_B, c, make_payload(58141, 60, STYLE_MIXED));
+      end
+    end
+    wait_blocks(sent[frame_key(LANE_A, g + 3)], 0);
+    replay = send(LANE_R, g + 2, p);
+    c = cfg_of(LANE_R);
+    c.dst_port = 16'd999;
+    send_filtered(LANE_R, c, make_payload(58142, 60, STYLE_MIXED));
+    wait_blocks(replay, 20);
+    clear_counters();
+    expect_through(g + 9);
+    expect_once_from(g + 2, LANE_R, "replay during the clear");
+    settle(300);
+    check_after_clear("clear in mid-traffic",
+                      (1 << INDEX_REPLAY_DISCARD) | (1 << INDEX_ABANDON) | (1 << INDEX_OVERFLOW));
+
+    note("exact counts after the clear");
+    feed[LANE_A].push_idle(10);
+    for (logic [31:0] s = g + 10; s <= g + 15; s++)
+      send_both(s, make_payload(s, 250, STYLE_MIXED));
+    c = cfg_of(LANE_R);
+    c.dst_ip = 32'h0A00_0065;
+    send_filtered(LANE_R, c, make_payload(58143, 60, STYLE_MIXED));
+    expect_through(g + 15);
+    seq = g + 16;
+  endtask
+
+  task automatic test_clear();
+    logic [31:0] seq;
+    counts_t earlier;
+    bring_up(TEMPLATE_T5 | TEMPLATE_T12 | TEMPLATE_T20, 1);
+    note("ID over the ring");
+    reg_check(REG_ID, 32'h4D44_0002, '1, "ID of release 1.1");
+
+    seq = 3000;
+    fill_counters(seq, earlier);
+    commands_without_clear(seq, earlier);
+    clear_alone(earlier);
+    clear_with_commands(seq);
+    clear_in_stream(seq, 30);
+    clear_in_stream(seq, 150);
+    for (int trial = 0; trial < 8; trial++)
+      clear_among_filtered(33.0 + 0.45 * trial);
+    for (int trial = 0; trial < 4; trial++)
+      filtered_together(33.5 + 0.45 * trial);
+    clear_after_core_reset();
+    clear_mid_traffic(seq);
+  endtask
+
+  // all five reset pins low again, so that a further test in the same run starts as from power-on
+  task automatic power_down();
+    @(posedge core_clk);
+    #0.29;
+    core_rst_n = 1'b0;
+    rxa_rst_n = 1'b0;
+    rxb_rst_n = 1'b0;
+    rxr_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    foreach (feed[i])
+      void'(feed[i].flush());
+    foreach (staged_known[t, k])
+      staged_known[t][k] = 0;
+    overflow_allowed = 0;
+    m_axis_tready = 1'b1;
+    repeat (10)
+      @(posedge ring_clk);
+  endtask
+
+  // run selection, where +test=a,b runs a and then b from power-on
   initial begin
+    string list;
+    string tests[$];
+    int start;
     $timeformat(-9, 3, " ns", 0);
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "skew";
-    $display("test %s", test_name);
+    if (!$value$plusargs("test=%s", list))
+      list = "skew";
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
     fork
       begin
-        case (test_name)
-          "skew": test_skew();
-          "loss": test_loss();
-          "badcopy": test_badcopy();
-          "gap_noise": test_gap_noise();
-          "workload": test_workload();
-          "wrap": test_wrap();
-          "replay": test_replay();
-          "schema": test_schema();
-          "resets": test_resets();
-          "stall": test_stall();
-          "corners": test_corners();
-          "mutants": test_mutants();
-          default: fail($sformatf("unknown test %s", test_name));
-        endcase
-        final_checks();
+        foreach (tests[t]) begin
+          test_name = tests[t];
+          $display("test %s", test_name);
+          if (t > 0)
+            power_down();
+          case (test_name)
+            "skew": test_skew();
+            "loss": test_loss();
+            "badcopy": test_badcopy();
+            "gap_noise": test_gap_noise();
+            "workload": test_workload();
+            "wrap": test_wrap();
+            "replay": test_replay();
+            "schema": test_schema();
+            "resets": test_resets();
+            "stall": test_stall();
+            "corners": test_corners();
+            "mutants": test_mutants();
+            "clear": test_clear();
+            default: fail($sformatf("unknown test %s", test_name));
+          endcase
+          final_checks();
+        end
         report_and_finish();
       end
       begin
-        #100000;
-        fail("watchdog: the run did not finish in 100 us");
+        #(100000.0 * tests.size());
+        fail($sformatf("watchdog: the run did not finish in %0d us", 100 * tests.size()));
         report_and_finish();
       end
     join_none
