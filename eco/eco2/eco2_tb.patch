ECO 2 (release 2.1), testbench: the model of the armed stamp's source and of
the held stamp's, ID 0x54525502, ARM_HI checked wherever a run reads it, and
the run armsource. Applied by make eco-sources ECO=eco2 after eco2_rtl.patch.

diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,8 @@
 ``tru_model`` holds the reference model: the slice packer (change masks, key
 records, the quiet flush, line headers, wrap and freeze), the merger (parsing
 from the oldest line, epoch age, time order, ties to the lower slice, upload
-beats), the link message format with its CRC-8, the ring frame format and the
+beats), the arming rules with the source of the armed stamp and of the held
+stamp, the link message format with its CRC-8, the ring frame format and the
 register map. The comparator count of a slice is the package's constant
 ``NUM_TRIGGERS`` (3), and every run that covers comparators takes its count
 from there. The sequences and checks live in the class ``tru_bench``, which
@@ -99,9 +100,10 @@
                     enabled and the others at reset (no early hit), capture
                     through power-up against the model, power-down mid-drain
                     (abort trailer at a record boundary), armed stamp cleared,
-                    capture after a power cycle against the model, a power-down
-                    once the trailer is formed (whole packet, abort 0),
-                    ``pwr_good`` lost.
+                    a ``PWR_STATUS`` read timed to reach the core in ``RELOAD``
+                    at the next power-up, capture after a power cycle against
+                    the model, a power-down once the trailer is formed (whole
+                    packet, abort 0), ``pwr_good`` lost.
 ``resets``          Ring, link and core reset alone in mid-traffic, with the
                     effects of the interface specification, and a transfer in the
                     first cycle after each synchroniser releases.
@@ -163,8 +165,28 @@
                     after it. Clears at, and executed at, the first core edge
                     after the link synchroniser releases, in the first ring frame
                     after a ring reset, and held over a core reset.
+``armsource``       Added with ECO 2 (release 2.1). After every step ``ARM_HI`` is  ECO 2, section 10
+                    compared with the model, bits 20:16 giving the source and
+                    local flag and bits 31:21 reading 0. A local arm keeps the
+                    ``HUB_ID`` of its cycle through a later write, and the next
+                    local arm takes the new number. Received stamps of the hub's
+                    epoch, later, equal and earlier, and local stamps earlier and
+                    later than the armed one. A short sweep finds the cycle in
+                    which a local and a received trigger meet, and there the local
+                    stamp earlier, the received stamp earlier and an equal pair
+                    are checked. A local arm converted by a ``REEPOCH`` write, a
+                    received trigger of the previous epoch, and held stamps of the
+                    next epoch (first, earlier, equal, later) released by a
+                    received re-epoch with the earliest one's source, which a
+                    second received re-epoch converts. Clears by rearm and by
+                    power-down, and the ``ID`` of revision 2.
 ==================  ==============================================================  ===================
 
+Since ECO 2 every run that reads the armed stamp also compares the whole
+``ARM_HI`` word with the source and local flag that the stamp must carry, and
+the ``ID`` check of every run expects revision 2. The ``link`` run checks the
+winner's source at every attempt of its meeting sweeps.
+
 The slice bench ``slice_tb`` drives one ``tru_slice`` alone and checks the
 read acceptance of the interface specification (section 4.7) at every cycle.
 A request made while ``st_state`` shows ``IDLE`` or ``FROZEN`` must be
@@ -176,6 +198,36 @@
 ``FROZEN`` whether or not its reads are refused, so only this bench checks it.
 The slice's sign-off configuration runs it as an extra bench.
 
+The ``armsource`` run was seen to fail on faulty RTL. It was built with this
+testbench in a folder outside the repository, once on the release 2.0 RTL and
+once on each of seven copies of the ECO 2 RTL, each with one fault in the
+source logic of ``trig_seq``, and run alone. The copies are not kept. On the
+release 2.0 RTL the ``ID`` check and 23 ``ARM_HI`` checks failed, every
+armed step reading bits 20:16 as 0. The table below gives the checks that
+failed on each faulty copy.
+
+============================================  ===================================================
+Fault                                         Checks that failed (read against expected)
+============================================  ===================================================
+A released held stamp takes the source of     held stamp released by its re-epoch and the
+the message in the operation register         conversion that follows (source 1 against 7)
+An equal held stamp replaces the held source  the same two (source 2 against 7)
+A later held stamp replaces the held source   the same two (source 8 against 7)
+Equal stamps in one cycle give the local      equal stamps in one cycle (source 5 and local 1
+source and flag                               against source 3 and local 0)
+A re-epoch that converts the armed stamp      local arm after a ``REEPOCH`` write (source 3 and
+also rewrites its source                      local 0 against 5 and 1), released stamp after a
+                                              received re-epoch (source 4 against 7)
+A local arm reads the current ``HUB_ID``      ``HUB_ID`` written after a local arm (source 10
+                                              against 5)
+Source and flag not cleared with the stamp    every rearm, the four held stamps and the
+                                              power-down (10 checks)
+============================================  ===================================================
+
+The ``power`` run's read in ``RELOAD`` was seen to fail in the same way, on a
+copy whose reload engine reports done from reset on. The sequencer then
+reached ``ON`` at once, and the read gave 0x0D against 0x1B.
+
 4. Meeting sweeps
 =================
 
@@ -190,19 +242,23 @@
 by exactly one cycle from one attempt to the next. The sweeps are given in
 the table below.
 
-================================  ===========  ========  ===========================================  ==================================
-Sweep                             Run          Attempts  Meeting found by                             Checked
-================================  ===========  ========  ===========================================  ==================================
-local against received trigger    ``link``     3 x 9     the mark time, which keeps its distance to   forwarded message first, earlier
-                                                         the local stamp until the received trigger   stamp wins, equal pair counts as
-                                                         comes first                                  received
-rearm against local trigger       ``link``     9         the one attempt that neither arms nor        clear wins over the candidate
-                                                         originates, between arms before and after
-rearm against freeze edge         ``link``     9         not seen, the outcome is the same in every   slices capture, no mark, no late
-                                                         order                                        flag, hub unarmed
-``REEPOCH`` against a burst       ``reepoch``  10        not seen, the burst moves by one cycle per   every trigger forwarded, both
-                                                         write across the 9.6-cycle message period    copies sent, stamps converted
-================================  ===========  ========  ===========================================  ==================================
+================================  =============  ========  ===========================================  ==================================
+Sweep                             Run            Attempts  Meeting found by                             Checked
+================================  =============  ========  ===========================================  ==================================
+local against received trigger    ``link``       3 x 9     the mark time, which keeps its distance to   forwarded message first, earlier
+                                                           the local stamp until the received trigger   stamp wins, equal pair counts as
+                                                           comes first                                  received, the winner's source
+local against received trigger    ``armsource``  5 + 3     the mark time, as in ``link``, over five     the winner's source and local flag
+                                                           attempts with the local stamp earlier        at the meeting for each stamp
+                                                                                                        order, and for an equal pair one
+                                                                                                        cycle before it
+rearm against local trigger       ``link``       9         the one attempt that neither arms nor        clear wins over the candidate
+                                                           originates, between arms before and after
+rearm against freeze edge         ``link``       9         not seen, the outcome is the same in every   slices capture, no mark, no late
+                                                           order                                        flag, hub unarmed
+``REEPOCH`` against a burst       ``reepoch``    10        not seen, the burst moves by one cycle per   every trigger forwarded, both
+                                                           write across the 9.6-cycle message period    copies sent, stamps converted
+================================  =============  ========  ===========================================  ==================================
 
 The leads in ``tru_tb.sv`` (``LOCAL_LEAD``, ``CLEAR_LEAD``, ``FREEZE_LEAD``,
 ``REEPOCH_LEAD``) place the meeting in the middle of each sweep. The trigger
@@ -240,7 +296,8 @@
 
 The clamp release 4 cycles after the last configuration write, the slice reset
 length and the reload order cannot be seen at the ports, so the power run
-checks them only through their effects. The mark
+checks them only through their effects. Its ``PWR_STATUS`` read in ``RELOAD``
+shows only that the sequencer stays there beyond the first 14 cycles. The mark
 pointer is checked against the lines written between 16 cycles before the
 trigger word and the mark time, because its cycle is not specified. Which record
 of a slice a rearm cuts depends on the drain's timing, so the ``axi`` run
@@ -260,3 +317,11 @@
 burst. The round trip of an overflow through the second synchroniser is not
 given in edges, so one further set just after a clear is allowed, except while
 ``clk_lnk`` is held and the waiting overflow cannot come through.
+
+The cycle in which a ``HUB_ID`` write takes effect against a local arm is not
+specified, so the ``armsource`` run writes ``HUB_ID`` only well clear of an
+arm. The load edge of a received re-epoch is not seen at the ports either, so
+that run takes the offset of its last re-epoch from the converted stamp and
+checks only that the load falls between a hub time read before the message and
+the twelfth core edge after its last beat. Its source fields are checked
+exactly, and the conversion itself is checked in the ``reepoch`` run.
diff -ru a/tb/tru_model.sv b/tb/tru_model.sv
--- a/tb/tru_model.sv
+++ b/tb/tru_model.sv
@@ -29,7 +29,7 @@
   localparam int REG_SLICE_STATUS = 'h0040;
   localparam int REG_MASTER       = 'h0100;
 
-  localparam int ID_VALUE = 32'h5452_5501;
+  localparam int ID_VALUE = 32'h5452_5502;
 
   // slice status words, at REG_SLICE_STATUS + 16 s
   localparam int SST_STATE      = 0;
@@ -263,6 +263,123 @@
   endfunction
 
   // ==========================================================================
+  // Arming and the source of the armed stamp
+  // ==========================================================================
+
+  localparam longint STAMP_MASK = 64'hFFFF_FFFF_FFFF;
+
+  // ARM_HI as read: stamp bits 47:32, source hub in 19:16, local flag in 20
+  function automatic int unsigned arm_high(longint stamp, int source, bit local_flag);
+    return {11'd0, local_flag, source[3:0], stamp[47:32]};
+  endfunction
+
+  // The hub's armed stamp with its source, and the held stamp of the next
+  // epoch with its own. The bench calls it only while the hub can arm.
+  class arm_model;
+    int     epoch;
+    longint offset;
+    bit     have_offset;
+    bit     armed;
+    longint stamp;
+    int     source;
+    bit     local_flag;
+    bit     held;
+    longint held_stamp;
+    int     held_source;
+
+    function new();
+      epoch = 0;
+      offset = 0;
+      have_offset = 0;
+      clear();
+    endfunction
+
+    // CAP_CTRL.rearm and power-down
+    function void clear();
+      armed = 0;
+      stamp = 0;
+      source = 0;
+      local_flag = 0;
+      held = 0;
+      held_stamp = 0;
+      held_source = 0;
+    endfunction
+
+    function bit arm(longint candidate, int candidate_source, bit from_local);
+      if (armed && candidate >= stamp)
+        return 0;
+      armed = 1;
+      stamp = candidate;
+      source = candidate_source;
+      local_flag = from_local;
+      return 1;
+    endfunction
+
+    // A received trigger of this or the previous epoch is a candidate
+    function bit candidate_of(int message_epoch, longint message_stamp, output longint candidate);
+      candidate = message_stamp;
+      if (message_epoch == epoch)
+        return 1;
+      candidate = (message_stamp + offset) & STAMP_MASK;
+      return message_epoch == ((epoch + 3) & 3) && have_offset;
+    endfunction
+
+    // A local trigger that arms the hub also originates a message
+    function bit local_trigger(longint trigger_stamp, int hub_id);
+      return arm(trigger_stamp, hub_id, 1);
+    endfunction
+
+    // A received trigger from another hub
+    function void received(int message_epoch, int message_source, longint message_stamp);
+      longint candidate;
+      if (message_epoch == ((epoch + 1) & 3)) begin
+        if (!held || message_stamp < held_stamp) begin
+          held = 1;
+          held_stamp = message_stamp;
+          held_source = message_source;
+        end
+      end else if (candidate_of(message_epoch, message_stamp, candidate)) begin
+        void'(arm(candidate, message_source, 0));
+      end
+    endfunction
+
+    // A local and a received candidate in one cycle: the earlier stamp wins
+    // and an equal pair counts as received.
+    function bit both(longint trigger_stamp, int hub_id, int message_epoch, int message_source,
+                      longint message_stamp);
+      longint candidate;
+      if (!candidate_of(message_epoch, message_stamp, candidate) || trigger_stamp < candidate)
+        return local_trigger(trigger_stamp, hub_id);
+      void'(arm(candidate, message_source, 0));
+      return 0;
+    endfunction
+
+    // An applied re-epoch converts the armed stamp and keeps its source. The
+    // held stamp is a candidate if the new epoch is its own, and is dropped
+    // either way.
+    function void reepoch(int new_epoch, longint new_offset);
+      bit released;
+      released = held && new_epoch == ((epoch + 1) & 3);
+      if (armed)
+        stamp = (stamp + new_offset) & STAMP_MASK;
+      offset = new_offset;
+      have_offset = 1;
+      epoch = new_epoch & 3;
+      if (released)
+        void'(arm(held_stamp, held_source, 0));
+      held = 0;
+    endfunction
+
+    function int unsigned arm_lo();
+      return stamp[31:0];
+    endfunction
+
+    function int unsigned arm_hi();
+      return armed ? arm_high(stamp, source, local_flag) : 0;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Register ring frames
   // ==========================================================================
 
diff -ru a/tb/tru_tb.sv b/tb/tru_tb.sv
--- a/tb/tru_tb.sv
+++ b/tb/tru_tb.sv
@@ -310,6 +310,20 @@
     value = {high[15:0], low};
   endtask
 
+  // Armed stamp, with the whole ARM_HI word for its source fields
+  task read_arm(output longint stamp, output int unsigned high);
+    int unsigned low;
+    reg_read(REG_ARM_LO, low);
+    reg_read(REG_ARM_HI, high);
+    stamp = {high[15:0], low};
+  endtask
+
+  function void check_arm_high(int unsigned seen, int unsigned expected, string what);
+    if (seen != expected)
+      fail($sformatf("%s: ARM_HI expected 0x%08h (source %0d, local %0d), read 0x%08h (source %0d, local %0d)",
+                     what, expected, expected[19:16], expected[20], seen, seen[19:16], seen[20]));
+  endfunction
+
   // Read a register until the masked value matches
   task reg_poll(int addr, int unsigned mask, int unsigned expected, int attempts, string what,
                           output int unsigned data);
@@ -753,6 +767,7 @@
     int            rate;
     logic [63:0]   message;
     bit            got;
+    int unsigned   high;
 
     bring_up(1);
     write_post(POST_RECEIVED);
@@ -772,8 +787,9 @@
       read_slice_status(s, received[s]);
       check_value(received[s].mark_stamp, stamp, $sformatf("slice %0d mark stamp of the received trigger", s));
     end
-    reg_read48(REG_ARM_LO, ts_read);
+    read_arm(ts_read, high);
     check_value(ts_read, stamp, "ARM_LO/HI after the received trigger");
+    check_arm_high(high, arm_high(stamp, OTHER_HUB, 0), "received trigger");
     ltx_expect_none(20, "no message originated for a received trigger");
 
     // full-rate capture with a local trigger on slice 2
@@ -1357,7 +1373,7 @@
       check(core_edge < hit_edge, $sformatf("slice %0d comparator %0d written after its word", slice, unit));
       while (core_edge < hit_edge + 20)
         tick();
-      expect_armed(clock.hub(hit_edge, 0), $sformatf("slice %0d comparator %0d on word %0d", slice, unit, word));
+      expect_armed(clock.hub(hit_edge, 0), HUB, 1, $sformatf("slice %0d comparator %0d on word %0d", slice, unit, word));
 
       // A post-trigger count written while armed waits for the next arm
       if (step == 0) begin
@@ -1554,22 +1570,26 @@
     ltx_expect(message, 60, what);
   endtask
 
-  task expect_armed(longint stamp, string what);
+  task expect_armed(longint stamp, int source, bit local_flag, string what);
     int unsigned data;
+    int unsigned high;
     longint      armed;
     reg_read(REG_CAP_STATUS, data);
     check(data[8] == 1, {what, ": CAP_STATUS.armed clear"});
-    reg_read48(REG_ARM_LO, armed);
+    read_arm(armed, high);
     check_value(armed, stamp, {what, ": armed stamp"});
+    check_arm_high(high, arm_high(stamp, source, local_flag), what);
   endtask
 
   task expect_unarmed(string what);
     int unsigned data;
+    int unsigned high;
     longint      armed;
     reg_read(REG_CAP_STATUS, data);
     check(data[8] == 0, {what, ": CAP_STATUS.armed set"});
-    reg_read48(REG_ARM_LO, armed);
+    read_arm(armed, high);
     check_value(armed, 0, {what, ": armed stamp"});
+    check_arm_high(high, 0, what);
   endtask
 
   task run_link();
@@ -1586,6 +1606,7 @@
     int unsigned   data;
     slice_status_t status;
     real           gap;
+    int unsigned   high;
 
     // forwarding while the slices are off
     bring_up(0);
@@ -1625,7 +1646,7 @@
     reg_read48(REG_TS_LO, estimate);
     received = estimate + 10000;
     link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, received), "received trigger forwarded");
-    expect_armed(received, "received trigger");
+    expect_armed(received, OTHER_HUB, 0, "received trigger");
     ltx_expect_none(10, "no message originated for a received trigger");
     for (int s = 0; s < 4; s++) begin
       read_slice_status(s, status);
@@ -1638,7 +1659,8 @@
     comparator(0, 0, full_word(0, later_edge) & 'hFFFF, 'hFFFF, 1'b1);
     while (core_edge < later_edge + 20)
       tick();
-    reg_read48(REG_ARM_LO, local_stamp);
+    read_arm(local_stamp, high);
+    check_arm_high(high, arm_high(local_stamp, HUB, 1), "local trigger after a received one");
     clock.calibrate(0, local_stamp, local_edge);
     check(local_stamp < received && local_stamp > estimate,
           $sformatf("local trigger at edge %0d does not re-arm: armed stamp 0x%0h, received stamp 0x%0h, estimate 0x%0h",
@@ -1656,11 +1678,11 @@
 
     // equal, later and earlier received stamps
     link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp), "equal stamp forwarded");
-    expect_armed(local_stamp, "equal received stamp");
+    expect_armed(local_stamp, HUB, 1, "equal received stamp");
     link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp + 10), "later stamp forwarded");
-    expect_armed(local_stamp, "later received stamp");
+    expect_armed(local_stamp, HUB, 1, "later received stamp");
     link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp - 5), "earlier stamp forwarded");
-    expect_armed(local_stamp - 5, "earlier received stamp");
+    expect_armed(local_stamp - 5, OTHER_HUB, 0, "earlier received stamp");
     ltx_expect_none(10, "no message originated for received stamps");
 
     // own messages come back
@@ -1670,7 +1692,7 @@
     link_send(messages, corrupt, edges);
     ltx_expect_none(60, "own messages returned");
     reg_expect(REG_LINK_RETURNS, 2, "LINK_RETURNS");
-    expect_armed(local_stamp - 5, "own messages returned");
+    expect_armed(local_stamp - 5, OTHER_HUB, 0, "own messages returned");
 
     // an own message with an earlier stamp is counted and does nothing else
     reg_read(REG_CAP_STATUS, data);
@@ -1680,7 +1702,7 @@
     link_send(messages, corrupt, edges);
     ltx_expect_none(60, "earlier own message returned");
     reg_expect(REG_LINK_RETURNS, 3, "LINK_RETURNS after an earlier own message");
-    expect_armed(local_stamp - 5, "earlier own message returned");
+    expect_armed(local_stamp - 5, OTHER_HUB, 0, "earlier own message returned");
 
     // local before received, with three copies
     write_post(3000);
@@ -1694,13 +1716,13 @@
     while (core_edge < local_edge + 20)
       tick();
     local_stamp = clock.hub(local_edge, 0);
-    expect_armed(local_stamp, "local trigger");
+    expect_armed(local_stamp, HUB, 1, "local trigger");
     for (int copy = 0; copy < 3; copy++)
       ltx_expect(link_message(MSG_TRIGGER, 0, HUB, local_stamp), 200, $sformatf("originated trigger, copy %0d of 3", copy));
     gap = ltx_time[ltx_next - 1] - ltx_time[ltx_next - 3];
     check(gap > 159.0 && gap < 161.0, $sformatf("three copies over %0.1f ns, not back to back", gap));
     link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp + 20), "later stamp after a local arm");
-    expect_armed(local_stamp, "later stamp after a local arm");
+    expect_armed(local_stamp, HUB, 1, "later stamp after a local arm");
 
     // two copies from another hub, back to back
     messages.delete();
@@ -1709,13 +1731,13 @@
     link_send(messages, corrupt, edges);
     ltx_expect(messages[0], 60, "first copy forwarded");
     ltx_expect(messages[1], 60, "second copy forwarded");
-    expect_armed(local_stamp - 3, "copies from another hub");
+    expect_armed(local_stamp - 3, OTHER_HUB, 0, "copies from another hub");
     ltx_expect_none(10, "no message originated for received copies");
 
     // forwarding while frozen
     wait_states(ST_FROZEN, 40, "slices freeze");
     link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0010), "trigger forwarded while frozen");
-    expect_armed(local_stamp - 3, "trigger while frozen");
+    expect_armed(local_stamp - 3, OTHER_HUB, 0, "trigger while frozen");
 
     // a freeze time that wraps past 2^48 has already passed
     write_post('h200);
@@ -1785,7 +1807,7 @@
   // lead time. Its last beat is sampled 75 ns later, and the link edge after
   // that one writes it into the receive FIFO.
   task trigger_meeting(int delta, int offset, output longint armed, output longint mark_time,
-                       output bit originated, output bit forward_first);
+                       output bit originated, output bit forward_first, output int unsigned fields);
     real          start;
     longint       base;
     longint       word_edge;
@@ -1814,7 +1836,8 @@
         originated = 1;
       else if (sent[i] != message)
         fail($sformatf("meeting sweep: unexpected message %s", msg_text(sent[i])));
-    reg_read48(REG_ARM_LO, armed);
+    read_arm(armed, fields);
+    fields = fields >> 16;
     reg_read48(status_addr(0, SST_MARK_TIME), mark_time);
     armed -= local_stamp;
     mark_time -= local_stamp;
@@ -1931,11 +1954,13 @@
     longint mark [3][2*SWEEP+1];
     bit     originated [3][2*SWEEP+1];
     bit     forward_first [3][2*SWEEP+1];
+    int unsigned fields [3][2*SWEEP+1];
     int     meet;
     for (int order = 0; order < 3; order++)
       for (int offset = -SWEEP; offset <= SWEEP; offset++)
         trigger_meeting(1 - order, offset, armed[order][offset + SWEEP], mark[order][offset + SWEEP],
-                        originated[order][offset + SWEEP], forward_first[order][offset + SWEEP]);
+                        originated[order][offset + SWEEP], forward_first[order][offset + SWEEP],
+                        fields[order][offset + SWEEP]);
     meet = 0;
     while (meet < 2 * SWEEP && mark[0][meet + 1] == mark[0][0])
       meet++;
@@ -1952,6 +1977,9 @@
       check(originated[1][i] == (i < meet), {at, ": equal stamps and the messages originated"});
       check_value(armed[2][i], -1, {at, ": armed stamp with the received stamp earlier"});
       check(originated[2][i] == (i < meet), {at, ": received stamp earlier and the messages originated"});
+      check_arm_high(fields[0][i] << 16, arm_high(0, HUB, 1), {at, ", local stamp earlier"});
+      check_arm_high(fields[1][i] << 16, arm_high(0, i < meet ? HUB : OTHER_HUB, i < meet), {at, ", equal stamps"});
+      check_arm_high(fields[2][i] << 16, arm_high(0, OTHER_HUB, 0), {at, ", received stamp earlier"});
     end
   endtask
 
@@ -2011,6 +2039,7 @@
     bit            complete;
     bit            frozen [4];
     int unsigned   data;
+    int unsigned   high;
     slice_status_t status [4];
     bring_up(1);
     reg_write(REG_LINK_DELAY, DELAY);
@@ -2075,7 +2104,7 @@
       read_slice_status(s, status[s]);
     end
     reg_expect(REG_EPOCH, 3, "EPOCH after a resent re-epoch");
-    reg_read48(REG_ARM_LO, armed);
+    read_arm(armed, high);
     streams(PROBE_FULL, 0);
 
     // while draining
@@ -2134,6 +2163,7 @@
       check_value(msg_stamp(originated[copy]), clock.hub(trigger_edge, segment[2]), "stamp of the trigger in epoch 2");
     stamp = clock.hub(trigger_edge, segment[3]);
     check_value(armed, stamp, "armed stamp converted by the re-epoch");
+    check_arm_high(high, arm_high(stamp, HUB, 1), "local arm converted by a received re-epoch");
     for (int s = 0; s < 4; s++) begin
       check_value(status[s].mark_stamp, stamp, $sformatf("slice %0d mark stamp converted", s));
       check(status[s].mark_time > clock.hub(trigger_edge, segment[2]) &&
@@ -2151,18 +2181,19 @@
       tick();
     force_word(0, trigger_edge, marker_word(0));
     wait_core(40);
-    reg_read48(REG_ARM_LO, stamp);
+    read_arm(stamp, high);
+    check_arm_high(high, arm_high(stamp, HUB, 1), "local arm in epoch 0");
     clock.calibrate(segment[4], stamp, trigger_edge);
     for (int copy = 0; copy < 2; copy++)
       ltx_expect(link_message(MSG_TRIGGER, 0, HUB, stamp), 200, "originated trigger in epoch 0");
     link_expect_forward(link_message(MSG_TRIGGER, 2, OTHER_HUB, stamp - 1000), "trigger two epochs old");
-    expect_armed(stamp, "trigger two epochs old");
+    expect_armed(stamp, HUB, 1, "trigger two epochs old");
     link_expect_forward(link_message(MSG_TRIGGER, 1, OTHER_HUB, 1), "trigger of a later epoch");
-    expect_armed(stamp, "trigger of a later epoch");
+    expect_armed(stamp, HUB, 1, "trigger of a later epoch");
     link_expect_forward(link_message(MSG_TRIGGER, 3, OTHER_HUB,
                                      stamp - 5 - (clock.offset[segment[4]] - clock.offset[segment[3]])),
                         "trigger of the previous epoch");
-    expect_armed(stamp - 5, "trigger of the previous epoch, converted");
+    expect_armed(stamp - 5, OTHER_HUB, 0, "trigger of the previous epoch, converted");
 
     // REEPOCH writes while armed, each sent so that it reaches the core
     // during a burst of received triggers. The burst starts one cycle later
@@ -2183,7 +2214,7 @@
       tick();
     force_word(0, trigger_edge, marker_word(0));
     wait_core(20);
-    expect_armed(clock.hub(trigger_edge, segment[4]), "marker word before the REEPOCH writes");
+    expect_armed(clock.hub(trigger_edge, segment[4]), HUB, 1, "marker word before the REEPOCH writes");
     for (int copy = 0; copy < 2; copy++)
       ltx_expect(link_message(MSG_TRIGGER, 0, HUB, clock.hub(trigger_edge, segment[4])), 200,
                  "originated trigger before the REEPOCH writes");
@@ -2234,7 +2265,7 @@
       check(forwards == BURST && copies == 2,
             $sformatf("REEPOCH write %0d during a burst: %0d of %0d triggers forwarded, %0d of 2 copies", attempt,
                       forwards, BURST, copies));
-      reg_read48(REG_ARM_LO, armed);
+      read_arm(armed, high);
     end
     probe_segment = segment[5];
     streams_start(PROBE_RANDOM, 0);
@@ -2270,11 +2301,223 @@
           "hub time does not start from the last REEPOCH write");
     stamp = clock.hub(trigger_edge, segment[5]);
     check_value(armed, stamp, "armed stamp converted by a REEPOCH write");
+    check_arm_high(high, arm_high(stamp, HUB, 1), "local arm converted by REEPOCH writes");
     for (int s = 0; s < 4; s++)
       check_value(mark_stamp[s], stamp, $sformatf("slice %0d mark stamp converted by a REEPOCH write", s));
   endtask
 
   // ==========================================================================
+  // Run: source of the armed stamp
+  // ==========================================================================
+
+  arm_model arming;
+
+  task expect_arming(string what);
+    int unsigned data;
+    int unsigned low;
+    int unsigned high;
+    reg_read(REG_CAP_STATUS, data);
+    check(data[8] == arming.armed, $sformatf("%s: CAP_STATUS.armed reads %0d", what, data[8]));
+    reg_read(REG_ARM_LO, low);
+    reg_read(REG_ARM_HI, high);
+    check_value(low, arming.arm_lo(), {what, ": ARM_LO"});
+    check_arm_high(high, arming.arm_hi(), what);
+  endtask
+
+  // A hit on comparator 0 of slice 2, whose mask and enable are already set.
+  // The first hit of a time segment calibrates it.
+  task local_arm(int hub_id, int segment, string what, output longint hit_edge);
+    longint      stamp;
+    int unsigned high;
+    hit_edge = core_edge + 400;
+    reg_write(master_addr(2, 0), full_word(2, hit_edge) & 'hFFFF);
+    check(core_edge < hit_edge - 20, {what, ": comparator written too late"});
+    while (core_edge < hit_edge + 20)
+      tick();
+    if (!clock.known[segment]) begin
+      read_arm(stamp, high);
+      clock.calibrate(segment, stamp, hit_edge);
+    end
+    stamp = clock.hub(hit_edge, segment);
+    if (arming.local_trigger(stamp, hub_id))
+      for (int copy = 0; copy < 2; copy++)
+        ltx_expect(link_message(MSG_TRIGGER, arming.epoch, hub_id, stamp), 200, $sformatf("%s: copy %0d", what, copy));
+    else
+      ltx_expect_none(60, {what, ": message originated"});
+    expect_arming(what);
+  endtask
+
+  task receive(int epoch, int source, longint stamp, string what);
+    link_expect_forward(link_message(MSG_TRIGGER, epoch, source, stamp), {what, ": forward"});
+    arming.received(epoch, source, stamp);
+    expect_arming(what);
+  endtask
+
+  task clear_arming(string what);
+    rearm();
+    arming.clear();
+    expect_arming(what);
+  endtask
+
+  // One attempt of a meeting sweep against the model, with the local stamp
+  // as 0. The distance is that of the local trigger after the received one.
+  task meeting_attempt(int delta, int offset, int distance, string what, output longint mark_time);
+    longint      armed;
+    bit          originated;
+    bit          forward_first;
+    int unsigned fields;
+    bit          local_armed;
+    trigger_meeting(delta, offset, armed, mark_time, originated, forward_first, fields);
+    arming.clear();
+    if (distance < 0) begin
+      local_armed = arming.local_trigger(0, HUB);
+      arming.received(0, OTHER_HUB, delta);
+    end else if (distance == 0) begin
+      local_armed = arming.both(0, HUB, 0, OTHER_HUB, delta);
+    end else begin
+      arming.received(0, OTHER_HUB, delta);
+      local_armed = arming.local_trigger(0, HUB);
+    end
+    check_value(armed, arming.stamp, {what, ": armed stamp after the local one"});
+    check(originated == local_armed, $sformatf("%s: message originated %0d", what, originated));
+    check_arm_high(fields << 16, arming.arm_hi() & 'hFFFF_0000, what);
+  endtask
+
+  task run_armsource();
+    localparam int     POST = 'h10_0000;
+    localparam int     NEW_HUB = 'hA;
+    localparam longint AHEAD = 50000;
+    localparam longint TIME1 = 48'h0000_0100_0000;
+    localparam longint TIME2 = 48'h0003_0000_0000;
+    localparam longint TIME3 = 48'h8421_0000_0000;
+    localparam int     TRIES = 2;
+    longint      hit_edge;
+    longint      stamp;
+    longint      now;
+    longint      converted;
+    longint      write_low;
+    longint      write_high;
+    longint      read_edge;
+    longint      beat_edge;
+    longint      offset;
+    longint      mark [2*TRIES+1];
+    longint      mark_time;
+    int          meet;
+    int          segment;
+    int unsigned high;
+    int unsigned data;
+    logic [63:0] message;
+    bit          got;
+
+    // ID of revision 2, checked at bring-up, and nothing armed
+    bring_up(1);
+    arming = new();
+    expect_arming("after reset");
+    write_post(POST);
+    comparator(2, 0, full_word(2, 0) & 'hFFFF, 'hFFFF, 1'b1);
+    start_run();
+    streams(PROBE_FULL, 0);
+
+    // a local arm keeps the HUB_ID of its cycle
+    local_arm(HUB, 0, "local arm", hit_edge);
+    reg_write(REG_HUB_ID, NEW_HUB);
+    expect_arming("HUB_ID written after a local arm");
+    clear_arming("rearm after a local arm");
+    local_arm(NEW_HUB, 0, "local arm after the HUB_ID write", hit_edge);
+    reg_write(REG_HUB_ID, HUB);
+
+    // received stamps of the hub's epoch, and local ones against them
+    clear_arming("rearm after a second local arm");
+    reg_read48(REG_TS_LO, now);
+    stamp = now + AHEAD;
+    receive(0, 'hC, stamp, "received trigger");
+    receive(0, 'h9, stamp + 10, "later received stamp");
+    receive(0, 'h6, stamp, "equal received stamp");
+    receive(0, 'hD, stamp - 20, "earlier received stamp");
+    local_arm(HUB, 0, "earlier local stamp", hit_edge);
+    receive(0, 'h1, clock.hub(hit_edge, 0) - 3, "earlier received stamp after a local arm");
+    local_arm(HUB, 0, "later local stamp", hit_edge);
+
+    // Local and received candidates in one cycle. The mark time with the
+    // local stamp earlier finds the meeting, as in the link run's sweep.
+    reg_write(REG_LINK_CTRL, 1);
+    for (int attempt = -TRIES; attempt <= TRIES; attempt++)
+      meeting_attempt(1, attempt, 0, $sformatf("local stamp earlier at offset %0d", attempt), mark[attempt + TRIES]);
+    meet = 0;
+    while (meet < 2 * TRIES && mark[meet + 1] == mark[0])
+      meet++;
+    note($sformatf("armsource: local and received triggers meet at offset %0d", meet - TRIES));
+    check(meet > 0 && meet < 2 * TRIES, "armsource: the triggers never meet inside the sweep");
+    meeting_attempt(0, meet - TRIES, 0, "equal stamps in one cycle", mark_time);
+    meeting_attempt(0, meet - TRIES - 1, -1, "equal stamps, local one cycle earlier", mark_time);
+    meeting_attempt(-1, meet - TRIES, 0, "received stamp earlier in one cycle", mark_time);
+    reg_write(REG_LINK_CTRL, 2);
+
+    // a REEPOCH write converts a local arm and keeps its source
+    clear_arming("rearm after the meetings");
+    local_arm(HUB, 0, "local arm before a REEPOCH write", hit_edge);
+    streams_off();
+    write_low = core_edge;
+    reg_write(REG_REEPOCH, TIME1);
+    write_high = core_edge;
+    segment = clock.add_segment(1);
+    expect_reepoch_copies(2, 1, TIME1, TIME1 + write_high - write_low, "REEPOCH write while armed");
+    read_arm(converted, high);
+    clock.calibrate(segment, converted, hit_edge);
+    check(write_low <= TIME1 - clock.offset[segment] && TIME1 - clock.offset[segment] <= write_high,
+          $sformatf("local arm converted to 0x%0h, which puts the REEPOCH write outside its access", converted));
+    arming.reepoch(1, clock.offset[segment] - clock.offset[0]);
+    expect_arming("local arm after a REEPOCH write");
+
+    // a received trigger of the previous epoch is converted
+    clear_arming("rearm in epoch 1");
+    receive(0, 'hB, clock.hub(core_edge, 0) + AHEAD, "received trigger of the previous epoch");
+    clear_arming("rearm after a received arm");
+
+    // The earliest held stamp of epoch 2 keeps its source and arms at the
+    // re-epoch. Two more messages follow it so that its source has left the
+    // receive FIFO by then. The hub is not armed at the re-epoch, so the
+    // offset given to the model is taken from the last beat and is not used
+    // again.
+    receive(2, 'hE, TIME2 + AHEAD, "held stamp");
+    receive(2, 'h7, TIME2 + AHEAD - 5, "earlier held stamp");
+    receive(2, 'h2, TIME2 + AHEAD - 5, "equal held stamp");
+    receive(2, 'h1, TIME2 + AHEAD + 10, "later held stamp");
+    link_expect_forward(link_message(MSG_TRIGGER, 2, 'h8, TIME2 + AHEAD + 20), "second later held stamp");
+    arming.received(2, 'h8, TIME2 + AHEAD + 20);
+    link_expect_forward(link_message(MSG_TRIGGER, 3, 'hF, TIME2), "trigger two epochs ahead");
+    arming.received(3, 'hF, TIME2);
+    link_send_one(link_message(MSG_REEPOCH, 2, OTHER_HUB, TIME2), beat_edge);
+    ltx_take(60, message, got);
+    check(got && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == 2 && msg_source(message) == OTHER_HUB,
+          "re-epoch to epoch 2 not forwarded");
+    arming.reepoch(2, TIME2 - clock.hub(beat_edge, segment));
+    expect_arming("held stamp released by its re-epoch");
+
+    // A received re-epoch converts the released stamp and keeps its source.
+    // The hub time at the load lies between a read before the message and
+    // the twelfth edge after its last beat.
+    read_edge = core_edge;
+    reg_read48(REG_TS_LO, now);
+    link_send_one(link_message(MSG_REEPOCH, 3, 'h4, TIME3), beat_edge);
+    ltx_take(60, message, got);
+    check(got && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == 3 && msg_source(message) == 'h4,
+          "re-epoch to epoch 3 not forwarded");
+    read_arm(converted, high);
+    offset = converted - arming.stamp;
+    check(TIME3 - offset >= now - 4 && TIME3 - offset <= now + beat_edge + 12 - read_edge,
+          $sformatf("held arm converted to 0x%0h, not by a load of 0x%0h after hub time 0x%0h", converted, TIME3, now));
+    arming.reepoch(3, offset);
+    expect_arming("released stamp after a received re-epoch");
+
+    // power-down clears the stamp and its source
+    reg_write(REG_PWR_CTRL, 0);
+    reg_poll(REG_PWR_STATUS, 'h7, PWR_OFF, 10, "sequencer reaches OFF", data);
+    arming.clear();
+    expect_arming("power-down");
+  endtask
+
+  // ==========================================================================
   // Run: power sequence
   // ==========================================================================
 
@@ -2282,6 +2525,34 @@
   longint off_request_rise;
   longint power_good_rise;
 
+  // A PWR_STATUS read whose frame starts with the wait for pwr_good, like the
+  // held write of the ring run, reaches the core about 14 cycles into
+  // RELOAD. The reload's 26 writes keep the sequencer there for longer.
+  task power_up_read_in_reload();
+    localparam int RELOAD_LEAD = 30;
+    logic [63:0] reply;
+    bit          got;
+    int unsigned data;
+    regulator_auto = 0;
+    reg_write(REG_PWR_CTRL, 1);
+    while (vif.pwr_off_req !== 1'b0)
+      tick();
+    ring_tag = (ring_tag + 1) & 8'hFF;
+    fork
+      ring_send_now(ring_frame(OP_READ, 0, 0, 0, REG_PWR_STATUS, 0, ring_tag), 8);
+      begin
+        wait_core(RELOAD_LEAD);
+        @(negedge vif.clk_core);
+        vif.pwr_good = 1'b1;
+      end
+    join
+    ring_receive(ring_tag, 200, reply, got);
+    check(got && frame_done(reply) && !frame_error(reply), "PWR_STATUS read during RELOAD not answered");
+    check_value(frame_data(reply) & 'h3F, 'h18 | PWR_RELOAD, "PWR_STATUS read during RELOAD");
+    regulator_auto = 1;
+    reg_poll(REG_PWR_STATUS, 'h7, PWR_ON, 10, "sequencer reaches ON", data);
+  endtask
+
   task run_power();
     longint        request_edge;
     longint        on_edge;
@@ -2289,6 +2560,7 @@
     longint        first_edge;
     longint        armed;
     int unsigned   data;
+    int unsigned   high;
     int            previous;
     slice_status_t status [4];
     bit            frozen [4];
@@ -2339,8 +2611,9 @@
 
     // the first trigger word arms with its own stamp
     freeze_on_marker(0, 30, 150, 0, trigger_edge, status);
-    reg_read48(REG_ARM_LO, armed);
+    read_arm(armed, high);
     check_value(armed, status[0].mark_stamp, "armed stamp is the trigger word's");
+    check_arm_high(high, arm_high(armed, HUB, 1), "trigger word after power-up");
     for (int s = 0; s < 4; s++)
       frozen[s] = 1;
     reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
@@ -2402,7 +2675,7 @@
     link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, clock.hub(core_edge, 0) + 500),
                         "trigger forwarded after power-down");
     expect_unarmed("trigger after power-down");
-    power_up();
+    power_up_read_in_reload();
     expect_unarmed("power-up after a trigger while off");
     for (int s = 0; s < 4; s++) begin
       slice_status_t fresh;
@@ -3506,6 +3779,7 @@
       "power":    run_power();
       "resets":   run_resets();
       "linkclear": run_linkclear();
+      "armsource": run_armsource();
       default:    fail($sformatf("no run named %s", test_name));
     endcase
     finish_bench();
