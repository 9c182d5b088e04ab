ECO 1 testbench patch: write-one-to-clear link counters in the model and the linkclear run
Applied with patch -p1 after eco/eco1_rtl.patch to a copy of the release 1.1 testbench (make eco1-sources).

--- a/tb/tru_model.sv
+++ b/tb/tru_model.sv
@@ -88,6 +88,97 @@
   endfunction
 
   // ==========================================================================
+  // Link counters
+  // ==========================================================================
+
+  // Fields of LINK_ERR and LINK_RETURNS, which clear on a write with any bit
+  // of the field set and keep their value on a write of zeros
+  localparam int LINK_CRC      = 0;
+  localparam int LINK_FRAMING  = 1;
+  localparam int LINK_DROPS    = 2;
+  localparam int LINK_OVERFLOW = 3;
+  localparam int LINK_RETURNED = 4;
+  localparam int LINK_FIELDS   = 5;
+
+  function automatic int field_register(int field);
+    return field == LINK_RETURNED ? REG_LINK_RETURNS : REG_LINK_ERR;
+  endfunction
+
+  function automatic int field_low(int field);
+    case (field)
+      LINK_FRAMING:  return 8;
+      LINK_DROPS:    return 16;
+      LINK_OVERFLOW: return 24;
+      default:       return 0;
+    endcase
+  endfunction
+
+  function automatic int field_width(int field);
+    case (field)
+      LINK_OVERFLOW: return 1;
+      LINK_RETURNED: return 16;
+      default:       return 8;
+    endcase
+  endfunction
+
+  function automatic int unsigned field_mask(int field);
+    return ((64'd1 << field_width(field)) - 1) << field_low(field);
+  endfunction
+
+  function automatic string field_name(int field);
+    case (field)
+      LINK_CRC:      return "CRC errors";
+      LINK_FRAMING:  return "framing errors";
+      LINK_DROPS:    return "transmit drops";
+      LINK_OVERFLOW: return "receive overflow";
+      default:       return "own messages returned";
+    endcase
+  endfunction
+
+  // Write-one-to-clear registers and the bits that clear something
+  function automatic bit rw1c_register(int addr, output int unsigned clearing);
+    clearing = 0;
+    for (int field = 0; field < LINK_FIELDS; field++)
+      if (field_register(field) == addr)
+        clearing |= field_mask(field);
+    return clearing != 0;
+  endfunction
+
+  class link_counters;
+    int unsigned count [LINK_FIELDS];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      foreach (count[field])
+        count[field] = 0;
+    endfunction
+
+    // Counters saturate, and the overflow flag is a one-bit count
+    function void add(int field);
+      if (count[field] < (64'd1 << field_width(field)) - 1)
+        count[field]++;
+    endfunction
+
+    function void write(int addr, int unsigned data);
+      for (int field = 0; field < LINK_FIELDS; field++)
+        if (field_register(field) == addr && (data & field_mask(field)) != 0)
+          count[field] = 0;
+    endfunction
+
+    function int unsigned value(int addr);
+      int unsigned result;
+      result = 0;
+      for (int field = 0; field < LINK_FIELDS; field++)
+        if (field_register(field) == addr)
+          result |= count[field] << field_low(field);
+      return result;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Random numbers
   // ==========================================================================
 
--- a/tb/tru_tb.sv
+++ b/tb/tru_tb.sv
@@ -37,6 +37,10 @@
   logic         test_mode;
   logic [28:0]  scan_in;
   logic [28:0]  scan_out;
+
+  // clock stops, held low
+  logic         core_hold;
+  logic         lnk_hold;
 endinterface
 
 // ============================================================================
@@ -96,6 +100,8 @@
   longint core_edge;
   real    edge_time [$];
   longint ring_edge;
+  real    ring_time [2];
+  real    link_time [2];
 
   // Wake just after a core edge, once the edge count has moved on
   task tick();
@@ -2592,6 +2598,650 @@
   endtask
 
   // ==========================================================================
+  // Run: link counter clears
+  // ==========================================================================
+
+  // A write to LINK_ERR or LINK_RETURNS clears at the fifth core edge after
+  // its ring request rises, and a link event is counted three (errors) or
+  // four (own messages) core edges after it enters the receive FIFO. Both
+  // are placed from predicted edge times, so each meeting is made in one
+  // attempt. Where an edge falls within the margin of a crossing, a clock is
+  // held for a few nanoseconds to move its phase and the plan is made again.
+
+  localparam real EDGE_MARGIN   = 0.5;
+  localparam int  CLEAR_EDGE    = 5;
+  localparam int  ERROR_EDGE    = 3;
+  localparam int  RETURN_EDGE   = 4;
+  localparam int  OVERFLOW_EDGE = 3;
+
+  link_counters counters;
+
+  // Core edge n, past or predicted from the last two edges
+  function real core_time(longint n);
+    real period;
+    if (n <= core_edge)
+      return edge_time[n - 1];
+    period = edge_time[core_edge - 1] - edge_time[core_edge - 2];
+    return edge_time[core_edge - 1] + (n - core_edge) * period;
+  endfunction
+
+  function longint next_core_edge(real at);
+    longint n;
+    n = core_edge;
+    while (n > 2 && core_time(n) > at)
+      n--;
+    while (core_time(n) <= at)
+      n++;
+    return n;
+  endfunction
+
+  // First core edge after a time, or -1 where an edge lies within the margin
+  function longint core_edge_after(real at);
+    longint n;
+    n = next_core_edge(at);
+    if (core_time(n) - at < EDGE_MARGIN || at - core_time(n - 1) < EDGE_MARGIN)
+      return -1;
+    return n;
+  endfunction
+
+  // First link edge inside a window, or -1
+  function real link_edge_between(real low, real high);
+    real period;
+    real at;
+    period = link_time[1] - link_time[0];
+    at = link_time[1] + period * $ceil((low + EDGE_MARGIN - link_time[1]) / period);
+    return at <= high - EDGE_MARGIN ? at : -1.0;
+  endfunction
+
+  task core_pause(real length);
+    vif.core_hold = 1'b1;
+    @(negedge vif.clk_core);
+    #(length);
+    vif.core_hold = 1'b0;
+    wait_core(2);
+  endtask
+
+  task link_pause(real length);
+    vif.lnk_hold = 1'b1;
+    @(negedge vif.clk_lnk);
+    #(length);
+    vif.lnk_hold = 1'b0;
+    repeat (2) @(posedge vif.clk_lnk);
+    #0.01;
+  endtask
+
+  // Ring edge at which a frame may start, and the time at which the request
+  // of a frame started there rises
+  task ring_slot(output real request);
+    while (ring_edge - ring_last_start < 26)
+      @(negedge vif.clk_ring);
+    @(negedge vif.clk_ring);
+    request = $realtime + 9.5 * (ring_time[1] - ring_time[0]);
+  endtask
+
+  // Frame from the ring edge that the caller waited for
+  task ring_bytes(logic [63:0] frame);
+    ring_last_start = ring_edge;
+    for (int b = 0; b < 8; b++) begin
+      vif.ring_in_valid = 1'b1;
+      vif.ring_in_data = frame[63 - 8*b -: 8];
+      @(negedge vif.clk_ring);
+    end
+    vif.ring_in_valid = 1'b0;
+    vif.ring_in_data = 8'h00;
+  endtask
+
+  // A message, cut after a number of beats or whole at 8, that enters the
+  // receive FIFO at the link edge of a given time
+  task link_send_entering(logic [63:0] message, int beats, real entry);
+    real         period;
+    real         first;
+    logic [63:0] messages [$];
+    logic [63:0] corrupt [$];
+    longint      edges [$];
+    period = link_time[1] - link_time[0];
+    first = entry - period * (beats < 8 ? beats + 1.5 : 8.5);
+    do
+      @(negedge vif.clk_lnk);
+    while ($realtime < first - period - 0.1);
+    check($realtime < first - period + 0.1, "link message planned too late for its entry edge");
+    messages.push_back(message);
+    link_send(messages, corrupt, edges, beats);
+  endtask
+
+  // One event of a field: a CRC error, a message cut after three beats or a
+  // message of this hub's own
+  function logic [63:0] event_message(int field, output int beats);
+    beats = field == LINK_FRAMING ? 3 : 8;
+    case (field)
+      LINK_CRC:      return link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0E00) ^ 64'h1;
+      LINK_RETURNED: return link_message(MSG_TRIGGER, 0, HUB, 48'h0000_0000_0E00);
+      default:       return link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0E00);
+    endcase
+  endfunction
+
+  // Let the last message enter the receive FIFO and the core take it
+  task link_settle();
+    repeat (2) @(posedge vif.clk_lnk);
+    wait_core(6);
+  endtask
+
+  task link_event(int field);
+    logic [63:0] messages [$];
+    logic [63:0] corrupt [$];
+    longint      edges [$];
+    int          beats;
+    messages.push_back(event_message(field, beats));
+    link_send(messages, corrupt, edges, beats);
+    counters.add(field);
+  endtask
+
+  task expect_counters(string what);
+    reg_expect(REG_LINK_ERR, counters.value(REG_LINK_ERR), {what, ": LINK_ERR"});
+    reg_expect(REG_LINK_RETURNS, counters.value(REG_LINK_RETURNS), {what, ": LINK_RETURNS"});
+  endtask
+
+  task counters_write(int addr, int unsigned data, string what);
+    reg_write(addr, data);
+    counters.write(addr, data);
+    expect_counters(what);
+  endtask
+
+  // A clear and the count of a link event, offset core edges after it
+  task clear_meeting(int addr, int unsigned data, int field, int offset, string what);
+    real         request;
+    real         entry;
+    longint      first_edge;
+    longint      count_edge;
+    logic [63:0] message;
+    logic [63:0] reply;
+    int          beats;
+    int          count_after;
+    bit          got;
+    message = event_message(field, beats);
+    count_after = field == LINK_RETURNED ? RETURN_EDGE : ERROR_EDGE;
+    link_settle();
+    entry = -1.0;
+    for (int attempt = 0; attempt < 8 && entry < 0.0; attempt++) begin
+      ring_slot(request);
+      first_edge = core_edge_after(request);
+      if (first_edge < 0) begin
+        core_pause(2.5);
+        continue;
+      end
+      count_edge = first_edge + CLEAR_EDGE - 1 + offset;
+      entry = link_edge_between(core_time(count_edge - count_after), core_time(count_edge - count_after + 1));
+      if (entry < 0.0)
+        link_pause(4.0);
+    end
+    if (entry < 0.0) begin
+      fail({what, ": no clock phase places the meeting"});
+      return;
+    end
+    ring_tag = (ring_tag + 1) & 8'hFF;
+    fork
+      ring_bytes(ring_frame(OP_WRITE, 0, 0, 0, addr, data, ring_tag));
+      link_send_entering(message, beats, entry);
+    join
+    ring_receive(ring_tag, 100, reply, got);
+    check(got && frame_done(reply) && !frame_error(reply), {what, ": write not acknowledged"});
+    if (offset < 0) begin
+      counters.add(field);
+      counters.write(addr, data);
+    end else begin
+      counters.write(addr, data);
+      counters.add(field);
+    end
+    expect_counters(what);
+  endtask
+
+  // Messages of this hub's own while clk_core is held: four fill the receive
+  // FIFO and every further one overflows it
+  task overflow_burst(int messages_sent = 5);
+    logic [63:0] messages [$];
+    logic [63:0] corrupt [$];
+    longint      edges [$];
+    for (int m = 0; m < messages_sent; m++)
+      messages.push_back(link_message(MSG_TRIGGER, 0, HUB, 48'h0000_0000_0F00 + m));
+    link_send(messages, corrupt, edges);
+    repeat (2) @(posedge vif.clk_lnk);
+    for (int m = 0; m < 4; m++)
+      counters.add(LINK_RETURNED);
+  endtask
+
+  task overflow(int messages_sent = 5);
+    link_settle();
+    vif.core_hold = 1'b1;
+    @(negedge vif.clk_core);
+    overflow_burst(messages_sent);
+    vif.core_hold = 1'b0;
+    counters.add(LINK_OVERFLOW);
+    wait_core(10);
+  endtask
+
+  // An overflow that waited for the previous change to come back can set the
+  // flag once more just after a clear, so a second clear is allowed before
+  // the flag must read 0 and stay clear.
+  task overflow_clear(string what);
+    int unsigned data;
+    reg_write(REG_LINK_ERR, 32'h0100_0000);
+    counters.write(REG_LINK_ERR, 32'h0100_0000);
+    reg_read(REG_LINK_ERR, data);
+    check_value(data & 32'h00FF_FFFF, counters.value(REG_LINK_ERR), {what, ": LINK_ERR counts after the clear"});
+    if (data[24]) begin
+      note({what, ": flag set again after the first clear"});
+      reg_write(REG_LINK_ERR, 32'h0100_0000);
+    end
+    expect_counters({what, ": flag cleared"});
+    expect_counters({what, ": flag still clear"});
+  endtask
+
+  task stopped_overflows(int messages_sent);
+    string what;
+    what = $sformatf("%0d messages into a stopped clk_core", messages_sent);
+    overflow(messages_sent);
+    expect_counters({what, ": flag set"});
+    overflow_clear(what);
+  endtask
+
+  // Own messages back to back while clk_core gives one edge per few message
+  // periods. The core takes at most one message at each edge, so the own
+  // messages counted can be bounded but not predicted, and are read.
+  task slow_core_overflows(int messages_sent, int messages_per_edge);
+    logic [63:0] messages [$];
+    logic [63:0] corrupt [$];
+    longint      edges [$];
+    longint      burst_edges;
+    real         gap;
+    int unsigned data;
+    int unsigned taken;
+    bit          sending;
+    string       what;
+    what = $sformatf("%0d messages with one clk_core edge per %0d message periods", messages_sent,
+                     messages_per_edge);
+    for (int m = 0; m < messages_sent; m++)
+      messages.push_back(link_message(MSG_TRIGGER, 0, HUB, 48'h0000_0000_0C00 + m));
+    link_settle();
+    gap = messages_per_edge * 8.0 * (link_time[1] - link_time[0]) - core_period;
+    vif.core_hold = 1'b1;
+    @(negedge vif.clk_core);
+    sending = 1'b1;
+    fork
+      begin
+        link_send(messages, corrupt, edges);
+        repeat (2) @(posedge vif.clk_lnk);
+        sending = 1'b0;
+      end
+      while (sending) begin
+        #(gap);
+        vif.core_hold = 1'b0;
+        @(posedge vif.clk_core);
+        vif.core_hold = 1'b1;
+        @(negedge vif.clk_core);
+      end
+    join
+    vif.core_hold = 1'b0;
+    burst_edges = edges[messages_sent - 1] - edges[0] + 1;
+    check(messages_sent - 4 - burst_edges >= 2, $sformatf("%s: %0d core edges leave fewer than two overflows",
+                                                         what, burst_edges));
+    wait_core(10);
+    reg_read(REG_LINK_RETURNS, data);
+    taken = data - counters.count[LINK_RETURNED];
+    check(taken >= 4 && taken <= 4 + burst_edges,
+          $sformatf("%s: %0d own messages counted, expected 4 to %0d", what, taken, 4 + burst_edges));
+    note($sformatf("%s: %0d own messages counted in %0d core edges", what, taken, burst_edges));
+    counters.count[LINK_RETURNED] = data;
+    counters.add(LINK_OVERFLOW);
+    expect_counters({what, ": flag set"});
+    overflow_clear(what);
+  endtask
+
+  // Seven messages into a stopped clk_core: the fifth changes the toggle and
+  // the sixth and seventh wait as one change until the first has come back
+  // on clk_lnk. With clk_lnk held after the burst, that cannot happen, so a
+  // clear holds until clk_lnk restarts and the waiting change sets the flag.
+  task waiting_overflow();
+    string what;
+    what = "7 messages into a stopped clk_core, clk_lnk held after them";
+    link_settle();
+    vif.core_hold = 1'b1;
+    @(negedge vif.clk_core);
+    overflow_burst(7);
+    vif.lnk_hold = 1'b1;
+    @(negedge vif.clk_lnk);
+    vif.core_hold = 1'b0;
+    counters.add(LINK_OVERFLOW);
+    wait_core(10);
+    expect_counters({what, ": flag set"});
+    counters_write(REG_LINK_ERR, 32'h0100_0000, {what, ": flag cleared with an overflow waiting"});
+    wait_core(20);
+    expect_counters({what, ": flag still clear while clk_lnk is held"});
+
+    vif.lnk_hold = 1'b0;
+    repeat (4) @(posedge vif.clk_lnk);
+    wait_core(10);
+    counters.add(LINK_OVERFLOW);
+    expect_counters({what, ": waiting overflow sets the flag after clk_lnk restarts"});
+    counters_write(REG_LINK_ERR, 32'h0100_0000, {what, ": flag cleared after the waiting overflow"});
+    expect_counters({what, ": flag still clear with nothing waiting"});
+  endtask
+
+  // A clear of the overflow flag whose request rises a number of core edges
+  // before clk_core is held for an overflow. The flag is set at the third
+  // core edge after the restart, which counts from the overflow's entry.
+  task overflow_meeting(int stop_after, string what);
+    real         request;
+    longint      first_edge;
+    longint      set_edge;
+    logic [63:0] reply;
+    bit          got;
+    link_settle();
+    first_edge = -1;
+    for (int attempt = 0; attempt < 8 && first_edge < 0; attempt++) begin
+      ring_slot(request);
+      first_edge = core_edge_after(request);
+      if (first_edge < 0)
+        core_pause(2.5);
+    end
+    if (first_edge < 0) begin
+      fail({what, ": no clock phase places the meeting"});
+      return;
+    end
+    ring_tag = (ring_tag + 1) & 8'hFF;
+    fork
+      ring_bytes(ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_ERR, 32'h0100_0000, ring_tag));
+      begin
+        while (core_edge < first_edge + stop_after - 1)
+          tick();
+        vif.core_hold = 1'b1;
+        @(negedge vif.clk_core);
+        overflow_burst();
+        vif.core_hold = 1'b0;
+      end
+    join
+    ring_receive(ring_tag, 100, reply, got);
+    check(got && frame_done(reply) && !frame_error(reply), {what, ": write not acknowledged"});
+    set_edge = first_edge + stop_after - 1 + OVERFLOW_EDGE;
+    if (set_edge < first_edge + CLEAR_EDGE - 1) begin
+      counters.add(LINK_OVERFLOW);
+      counters.write(REG_LINK_ERR, 32'h0100_0000);
+    end else begin
+      counters.write(REG_LINK_ERR, 32'h0100_0000);
+      counters.add(LINK_OVERFLOW);
+    end
+    expect_counters(what);
+  endtask
+
+  // A trigger from another hub, with rst_lnk_n asserted between two core
+  // edges after its entry. A forward that the core pushes while the link is
+  // in reset is dropped and counted, but the cycle of the push is not
+  // specified, so the reset moves by one core edge per attempt. The link
+  // leaves reset after each attempt.
+  task link_drops(string what);
+    longint      last_edge;
+    longint      entry_edge;
+    int unsigned data;
+    int unsigned drops;
+    drops = counters.count[LINK_DROPS];
+    for (int lead = 1; lead <= 6; lead++) begin
+      link_settle();
+      link_send_one(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0D00 + lead), last_edge);
+      entry_edge = next_core_edge(link_time[1] + (link_time[1] - link_time[0]));
+      while (core_edge < entry_edge + lead - 1)
+        tick();
+      #((core_time(core_edge) + core_time(core_edge + 1)) / 2.0 - $realtime);
+      vif.rst_lnk_n = 1'b0;
+      repeat (3) @(negedge vif.clk_lnk);
+      vif.rst_lnk_n = 1'b1;
+    end
+    link_settle();
+    reg_read(REG_LINK_ERR, data);
+    check(data[23:16] > drops, $sformatf("%s: transmit drops %0d, none counted in six link resets", what, data[23:16]));
+    note($sformatf("%s: %0d transmit drops", what, data[23:16] - drops));
+    counters.count[LINK_DROPS] = data[23:16];
+    counters.count[LINK_OVERFLOW] = 0;
+    check_value(data, counters.value(REG_LINK_ERR), {what, ": LINK_ERR after the link resets"});
+  endtask
+
+  task link_reset_assert();
+    @(negedge vif.clk_lnk);
+    vif.rst_lnk_n = 1'b0;
+    counters.count[LINK_OVERFLOW] = 0;
+    repeat (3) @(negedge vif.clk_lnk);
+  endtask
+
+  // Release of rst_lnk_n such that the first core edge after the link
+  // synchroniser releases is a given core edge after the request of a write
+  task link_release_meeting(int addr, int unsigned data, int after, string what);
+    real         request;
+    real         release_time;
+    real         period;
+    longint      first_edge;
+    logic [63:0] reply;
+    bit          got;
+    release_time = -1.0;
+    for (int attempt = 0; attempt < 8 && release_time < 0.0; attempt++) begin
+      ring_slot(request);
+      first_edge = core_edge_after(request);
+      if (first_edge < 0) begin
+        core_pause(2.5);
+        continue;
+      end
+      release_time = link_edge_between(core_time(first_edge + after - 2), core_time(first_edge + after - 1));
+      if (release_time < 0.0)
+        link_pause(4.0);
+    end
+    if (release_time < 0.0) begin
+      fail({what, ": no clock phase places the meeting"});
+      return;
+    end
+    ring_tag = (ring_tag + 1) & 8'hFF;
+    period = link_time[1] - link_time[0];
+    fork
+      ring_bytes(ring_frame(OP_WRITE, 0, 0, 0, addr, data, ring_tag));
+      begin
+        do
+          @(negedge vif.clk_lnk);
+        while ($realtime < release_time - 1.5 * period - 0.1);
+        check($realtime < release_time - 1.5 * period + 0.1, {what, ": link reset release planned too late"});
+        vif.rst_lnk_n = 1'b1;
+      end
+    join
+    ring_receive(ring_tag, 100, reply, got);
+    check(got && frame_done(reply) && !frame_error(reply), {what, ": write not acknowledged"});
+    counters.write(addr, data);
+    expect_counters(what);
+  endtask
+
+  task saturate(int field);
+    logic [63:0] messages [$];
+    logic [63:0] corrupt [$];
+    longint      edges [$];
+    int          beats;
+    messages.push_back(event_message(field, beats));
+    for (int m = 1; m < 256; m++)
+      messages.push_back(messages[0]);
+    link_send(messages, corrupt, edges, field == LINK_FRAMING ? 1 : beats);
+    for (int m = 0; m < 256; m++)
+      counters.add(field);
+    wait_core(10);
+    expect_counters($sformatf("%s saturated", field_name(field)));
+    counters_write(REG_LINK_ERR, 32'd1 << (field_low(field) + 7),
+                   $sformatf("saturated %s cleared", field_name(field)));
+    link_event(field);
+    wait_core(10);
+    expect_counters($sformatf("%s counting again after the clear", field_name(field)));
+  endtask
+
+  task run_linkclear();
+    int          counter_registers [2] = '{REG_LINK_ERR, REG_LINK_RETURNS};
+    int          meeting_fields [3] = '{LINK_CRC, LINK_FRAMING, LINK_RETURNED};
+    logic [63:0] frame;
+    logic [63:0] reply;
+    bit          got;
+    counters = new();
+    bring_up(0);
+    expect_counters("after reset");
+
+    // counts of every kind
+    for (int m = 0; m < 2; m++)
+      link_event(LINK_CRC);
+    for (int m = 0; m < 3; m++)
+      link_event(LINK_FRAMING);
+    for (int m = 0; m < 2; m++)
+      link_event(LINK_RETURNED);
+    wait_core(10);
+    expect_counters("two CRC errors, three framing errors and two own messages");
+
+    // overflow flag set with clk_core held, then cleared
+    overflow();
+    expect_counters("receive overflow");
+    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared");
+
+    // A link reset keeps the counts and clears the flag. A clear in the reset
+    // completes, and one at the first core edge after the synchroniser
+    // releases clears the counts kept. The flag's toggle is odd when the
+    // reset starts, so a toggle that returned to 0 on one side only would
+    // set the flag after it.
+    link_drops("first link resets");
+    overflow();
+    link_reset_assert();
+    expect_counters("link reset with the flag set");
+    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared while rst_lnk_n is asserted");
+    link_release_meeting(REG_LINK_ERR, 32'hFFFF_FFFF, CLEAR_EDGE,
+                         "LINK_ERR cleared at the first core edge after the link reset");
+
+    link_event(LINK_CRC);
+    link_event(LINK_FRAMING);
+    link_drops("second link resets");
+    overflow();
+    link_reset_assert();
+    counters_write(REG_LINK_ERR, 32'h0100_FF00, "framing errors and flag cleared while rst_lnk_n is asserted");
+    link_release_meeting(REG_LINK_ERR, 32'h0000_00FF, CLEAR_EDGE - 1,
+                         "CRC errors cleared by a write executed at the first core edge after the link reset");
+    wait_core(20);
+    expect_counters("overflow flag after the link reset");
+
+    // write-one-to-clear encoding, with all five fields counting
+    for (int m = 0; m < 3; m++)
+      link_event(LINK_CRC);
+    for (int m = 0; m < 2; m++)
+      link_event(LINK_FRAMING);
+    overflow();
+    expect_counters("every field counting");
+    foreach (counter_registers[i]) begin
+      int unsigned clearing;
+      void'(rw1c_register(counter_registers[i], clearing));
+      counters_write(counter_registers[i], 0, $sformatf("0x%04h written with zeros", counter_registers[i]));
+      counters_write(counter_registers[i], ~clearing, $sformatf("0x%04h written outside its fields",
+                                                               counter_registers[i]));
+    end
+    counters_write(REG_LINK_ERR, 32'h0000_0040, "CRC errors cleared by bit 6");
+    counters_write(REG_LINK_ERR, 32'h0000_2000, "framing errors cleared by bit 13");
+    counters_write(REG_LINK_ERR, 32'h0004_0000, "transmit drops cleared by bit 18");
+    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared by bit 24");
+    counters_write(REG_LINK_RETURNS, 32'h0000_0100, "LINK_RETURNS cleared by bit 8");
+
+    // a clear and an increment of the same field, one edge apart and at one edge
+    foreach (meeting_fields[i]) begin
+      int field;
+      field = meeting_fields[i];
+      for (int offset = -1; offset <= 1; offset++) begin
+        link_event(field);
+        wait_core(10);
+        clear_meeting(field_register(field), 32'd1 << (field_low(field) + (offset + 1) * (field_width(field) / 3)),
+                      field, offset, $sformatf("%s counted %0d core edges after their clear", field_name(field), offset));
+      end
+    end
+
+    // a clear of one field while another counts
+    link_event(LINK_CRC);
+    link_event(LINK_FRAMING);
+    link_event(LINK_RETURNED);
+    wait_core(10);
+    clear_meeting(REG_LINK_ERR, 32'h0000_0001, LINK_FRAMING, 0, "CRC errors cleared while a framing error counts");
+    clear_meeting(REG_LINK_ERR, 32'h0000_0100, LINK_CRC, 0, "framing errors cleared while a CRC error counts");
+    clear_meeting(REG_LINK_RETURNS, 32'h0000_0001, LINK_CRC, 0, "LINK_RETURNS cleared while a CRC error counts");
+    link_event(LINK_RETURNED);
+    wait_core(10);
+    clear_meeting(REG_LINK_ERR, 32'hFFFF_FFFF, LINK_RETURNED, 0, "LINK_ERR cleared while an own message counts");
+
+    // overflow flag set one edge before its clear, at it and one edge after
+    overflow_meeting(1, "overflow flag set one core edge before its clear");
+    overflow_meeting(2, "overflow flag set at the edge of its clear");
+    overflow_meeting(3, "overflow flag set one core edge after its clear");
+
+    // one to four overflows in one clk_core stop
+    for (int messages_sent = 5; messages_sent <= 8; messages_sent++)
+      stopped_overflows(messages_sent);
+
+    // overflows while clk_core runs far slower than clk_lnk
+    slow_core_overflows(12, 3);
+    slow_core_overflows(16, 2);
+
+    // an overflow that waited sets the flag again after a clear
+    waiting_overflow();
+
+    // clear with clk_lnk stopped
+    vif.lnk_hold = 1'b1;
+    @(negedge vif.clk_lnk);
+    wait_core(20);
+    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared while clk_lnk is stopped");
+    vif.lnk_hold = 1'b0;
+    wait_core(20);
+    expect_counters("overflow flag after clk_lnk restarts");
+
+    // saturated counters clear and count again
+    saturate(LINK_FRAMING);
+    saturate(LINK_CRC);
+
+    // clear in a frame that starts at the first ring edge after a ring reset
+    link_event(LINK_CRC);
+    link_event(LINK_FRAMING);
+    wait_core(10);
+    @(negedge vif.clk_ring);
+    vif.rst_ring_n = 1'b0;
+    repeat (4) @(negedge vif.clk_ring);
+    vif.rst_ring_n = 1'b1;
+    repeat (2) @(posedge vif.clk_ring);
+    ring_tag = (ring_tag + 1) & 8'hFF;
+    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_ERR, 32'hFFFF_FFFF, ring_tag), 8);
+    ring_receive(ring_tag, 100, reply, got);
+    check(got && frame_done(reply) && !frame_error(reply), "LINK_ERR write in the first ring cycle after reset lost");
+    counters.write(REG_LINK_ERR, 32'hFFFF_FFFF);
+    expect_counters("LINK_ERR cleared by the first frame after a ring reset");
+
+    // clear whose request is high when the core reset ends
+    link_event(LINK_CRC);
+    link_event(LINK_RETURNED);
+    wait_core(10);
+    ring_tag = (ring_tag + 1) & 8'hFF;
+    frame = ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_ERR, 32'hFFFF_FFFF, ring_tag);
+    fork
+      ring_send_now(frame, 8);
+      begin
+        repeat (4) @(negedge vif.clk_ring);
+        @(negedge vif.clk_core);
+        vif.rst_core_n = 1'b0;
+      end
+    join
+    repeat (4) @(posedge vif.clk_ring);
+    ring_receive(ring_tag, 1, reply, got);
+    check(!got, "LINK_ERR write acknowledged during core reset");
+    @(negedge vif.clk_core);
+    vif.rst_core_n = 1'b1;
+    ring_receive(ring_tag, 100, reply, got);
+    check(got && frame_done(reply) && !frame_error(reply), "LINK_ERR write held over core reset not acknowledged");
+    counters.reset();
+    expect_counters("LINK_ERR write executed after a core reset");
+    reg_write(REG_HUB_ID, HUB);
+    link_event(LINK_CRC);
+    link_event(LINK_RETURNED);
+    wait_core(10);
+    expect_counters("counting after a core reset");
+  endtask
+
+  // ==========================================================================
   // Edge handlers, called by the bench top
   // ==========================================================================
 
@@ -2707,6 +3357,7 @@
 
   function void ring_rise();
     ring_edge++;
+    ring_time = '{ring_time[1], $realtime};
     if (!ring_reset_acted) begin
       ring_reset_acted = vif.rst_ring_n === 1'b0;
       return;
@@ -2727,6 +3378,7 @@
   endfunction
 
   function void link_rise();
+    link_time = '{link_time[1], $realtime};
     if (!lnk_reset_acted) begin
       lnk_reset_acted = vif.rst_lnk_n === 1'b0;
       return;
@@ -2853,6 +3505,7 @@
       "reepoch":  run_reepoch();
       "power":    run_power();
       "resets":   run_resets();
+      "linkclear": run_linkclear();
       default:    fail($sformatf("no run named %s", test_name));
     endcase
     finish_bench();
@@ -2965,18 +3618,31 @@
       bus.scan_out = dut_scan_out;
 
   // The clocks start at unrelated phases so that no two edge trains line up.
+  // A hold stops a clock low after its next falling edge, and the clock
+  // rises half a period after the hold is released, so a hold also moves
+  // the clock's phase.
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 8.333;
+    bus.core_hold = 1'b0;
     bus.clk_core = 1'b0;
     #0.4;
-    forever #(core_period / 2.0) bus.clk_core = ~bus.clk_core;
+    forever begin
+      #(core_period / 2.0) bus.clk_core = 1'b1;
+      #(core_period / 2.0) bus.clk_core = 1'b0;
+      wait (!bus.core_hold);
+    end
   end
 
   initial begin
+    bus.lnk_hold = 1'b0;
     bus.clk_lnk = 1'b0;
     #2.9;
-    forever #5.0 bus.clk_lnk = ~bus.clk_lnk;
+    forever begin
+      #5.0 bus.clk_lnk = 1'b1;
+      #5.0 bus.clk_lnk = 1'b0;
+      wait (!bus.lnk_hold);
+    end
   end
 
   initial begin
