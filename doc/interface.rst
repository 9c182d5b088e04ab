==========================================
Balbriggan-TRU interface and register file
==========================================

1. Overview
===========

Balbriggan-TRU records the changes of four 128-bit probe streams into four
circular buffers, one in each capture slice, and uploads the frozen windows in
timestamp order. This document gives what is seen at the ports of both levels
(``tru_top`` and ``tru_slice``), the formats of the buffer lines, link messages,
ring frames and upload packets, and the register file. It is written so that a
testbench and a reference model can be built from it alone.

All times are in ``clk_core`` cycles unless a clock is named. Bit 0 is the least
significant bit. Multi-byte fields are little-endian inside buffer lines and
upload beats, and big-endian (most significant byte first) on the trigger link
and the register ring.

2. Hub time
===========

The hub time is a 48-bit count kept by ``ts_counter`` on ``clk_core``. After
``rst_core_n`` is released it counts up by one at every ``clk_core`` edge. A
re-epoch (section 6.4) loads it with a new value.

The time of a probe word, called its record time, is the hub time that the slice
registers together with the word. Every slice sees the same hub time at the same
edge, so words presented to the four probe ports at one edge carry one record
time. The trigger stamp of a local trigger is the record time of the word that
hit. The mark time and the arm time in slice status are hub times taken by the
slice (section 4.7).

3. Top-level ports
==================

3.1 Port list
-------------

The ports of ``tru_top`` are given in the table below. Inputs are sampled and
outputs are launched on the rising edge of the clock named in the last column.

======================  =====  =====  =======  ===========================================
Port                    Dir    Width  Clock    Function
======================  =====  =====  =======  ===========================================
``clk_core``            in     1      \-       core clock, 120 MHz
``clk_lnk``             in     1      \-       link clock, 100 MHz, forwarded by the PHY
``clk_ring``            in     1      \-       ring clock, 20 MHz
``rst_core_n``          in     1      async    core reset, active low
``rst_lnk_n``           in     1      async    link reset, active low
``rst_ring_n``          in     1      async    ring reset, active low
``prbN_data``           in     128    core     probe word of slice N (N = 0 to 3)
``prbN_valid``          in     1      core     probe word valid
``lrx_data``            in     8      lnk      received link beat
``lrx_valid``           in     1      lnk      received beat valid
``ltx_data``            out    8      lnk      transmitted link beat
``ltx_valid``           out    1      lnk      transmitted beat valid
``up_tdata``            out    64     core     upload data
``up_tvalid``           out    1      core     upload valid
``up_tlast``            out    1      core     last beat of an upload packet
``up_tready``           in     1      core     upload ready
``ring_in_data``        in     8      ring     ring byte in
``ring_in_valid``       in     1      ring     ring byte in valid
``ring_out_data``       out    8      ring     ring byte out
``ring_out_valid``      out    1      ring     ring byte out valid
``pwr_good``            in     1      async    VDD_CAP is within range
``pwr_off_req``         out    1      core     request to turn VDD_CAP off
``scan_en``             in     1      test     scan shift enable
``test_mode``           in     1      test     test mode
``scan_in``             in     29     test     scan chain inputs
``scan_out``            out    29     test     scan chain outputs
======================  =====  =====  =======  ===========================================

3.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain. While a domain is in reset its ports accept
nothing and its outputs are low (``up_tvalid``, ``ltx_valid``,
``ring_out_valid``). The reset of one domain alone has the effects given in the
table below.

==============  ==========================================================================
Reset           Effect
==============  ==========================================================================
``rst_core_n``  Every core register, the register file and the master configuration
                return to their reset values. The sequencer returns to ``OFF``, so the
                clamps are asserted, the slice clocks stop and ``pwr_off_req`` is
                asserted. Both link FIFOs are emptied. A message already being sent
                on ``ltx_*`` is completed. The link side of each FIFO enters reset
                two or three ``clk_lnk`` edges after the assertion, and a message
                that the transmitter takes from the transmit FIFO before then, with
                its first beat by the fourth ``clk_lnk`` edge after the assertion,
                is sent whole. Every other message in the transmit FIFO is lost.
                A FIFO side that leaves its own reset
                stays in reset until it has seen the other side in reset, so
                while ``clk_lnk`` is stopped the core side stays in reset, and
                messages pushed then are dropped and counted.
                A ring request in flight gets no acknowledge until the
                core leaves reset, and is then executed. The node takes the
                acknowledge through a two-stage synchroniser on ``clk_ring`` that
                ``rst_core_n`` does not reset, at the first ``clk_ring`` edge after
                the execution edge, and sees it at the second. An access executed
                before the reset is executed a second time after it when
                ``rst_core_n`` is asserted before that first edge. When the reset
                comes at that edge or later, the node sends the frame with the
                result from before the reset, which the register file keeps
                through it: a read returns the register's value, an unmapped read
                sets error and keeps the frame's data, and a write is answered done
                with its effect cleared by the reset. Such an access is not
                executed again when ``rst_core_n`` is held low for at least 100 ns
                (two ``clk_ring`` periods).
``rst_lnk_n``   The link receiver and transmitter and both link FIFOs are reset. Beats
                on ``lrx_*`` are ignored. After the release no beat starts a message
                until ``lrx_valid`` has been low for one ``clk_lnk`` cycle, so a
                message in progress and those that follow it back to back are
                ignored. The core side of each FIFO enters reset two or three
                ``clk_core`` edges after the assertion. A message that the core
                pushes in those cycles is lost with the FIFO and not counted, and a
                message already in the receive FIFO can still be taken then. A
                message being sent on ``ltx_*`` is cut short
                and ``ltx_valid`` falls, so the next hub sees a framing error. Messages
                pushed by the core while the link is in reset are dropped and counted.
                Originated trigger and re-epoch copies are not pushed then. They wait
                and are sent once the reset ends, a re-epoch copy with the hub time of
                its own entry. A forwarded re-epoch that waits for an idle transmitter
                waits in the same way. The error counts in ``LINK_ERR`` are kept. Its
                receive overflow flag is cleared when the FIFO's core side enters
                reset and held clear until that side leaves reset, three ``clk_core``
                edges after the link synchroniser releases.
``rst_ring_n``  The ring node is reset and ring bytes are dropped. A register access
                whose frame was fully received before the reset is either executed in
                the core or not, and its frame is not forwarded. The core is not
                affected. ``RING_STATUS.dropped`` is cleared.
==============  ==========================================================================

The first transfer after a reset ends is accepted in the first cycle after the
synchroniser releases: a probe word, a ring byte and an upload beat each
behave then as in any later cycle, and a link beat starts a message if
``lrx_valid`` was low in the cycle before.

4. Capture slice
================

4.1 Slice ports
---------------

The slice ports are given in the table below. The top keeps the same names on
the pins of ``u_slice0`` to ``u_slice3``. Every slice output is registered.

=================  =====  =====  ==================================================
Port               Dir    Width  Function
=================  =====  =====  ==================================================
``clk_core``       in     1      gated core clock
``rst_n``          in     1      synchronous reset, active low
``prb_data``       in     128    probe word
``prb_valid``      in     1      probe word valid
``ts_now``         in     48     hub time
``ts_epoch``       in     2      epoch number
``trg_arm``        in     1      arm request, one cycle
``trg_stamp``      in     48     trigger stamp of the arm request
``trg_hit``        out    1      a comparator hit, one cycle per word
``ctl_run``        in     1      capture enable, level
``ctl_rearm``      in     1      restart capture with an empty buffer, one cycle
``ctl_restart``    in     1      restart capture after a re-epoch, one cycle
``cfg_we``         in     1      configuration write
``cfg_addr``       in     8      configuration word address
``cfg_wdata``      in     32     configuration write data
``rd_req``         in     1      buffer read request
``rd_addr``        in     11     buffer read address {line[8:0], lane[1:0]}
``rd_data``        out    64     buffer read data
``rd_valid``       out    1      buffer read data valid
``st_state``       out    2      capture state (section 4.3)
``st_wptr``        out    9      next line to be written
``st_wrap``        out    1      the buffer has wrapped
``st_late``        out    1      the last arm came after its freeze time
``st_mark_stamp``  out    48     trigger stamp of the mark
``st_mark_ptr``    out    9      write pointer when the mark was taken
``st_mark_time``   out    48     hub time when the mark was taken
``bist_start``     in     1      start the memory test, one cycle
``bist_done``      out    1      memory test finished, level
``bist_fail``      out    1      memory test found a fault, level
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     5      scan chain inputs
``scan_out``       out    5      scan chain outputs
=================  =====  =====  ==================================================

4.2 Probe words and change records
----------------------------------

A probe word is taken at every edge with ``prb_valid`` high. Cycles with
``prb_valid`` low carry no word and are not compared. The word is split into
sixteen 8-bit groups (group g is ``prb_data[8g+7:8g]``) and compared with the
previous valid word, whatever the capture state. Bit g of the change mask is
set when group g differs.

A word with a nonzero change mask produces a change record. A key record is made
instead, with mask 0xFFFF and all sixteen groups, for the following words:

* the first word after capture starts (``ctl_run`` rising, or ``ctl_rearm``),
* the first word after ``ctl_restart``,
* the first word with a nonzero change mask once 32 lines have been written
  since the last key record, counting the line in which it started.

The first two are key records even when the word is unchanged. A partial line
that is flushed because the word's own delta saturates counts toward the 32
lines before the word is judged.

The bytes of a record are given in the table below. A record is 4 to 20 bytes
long.

=======  ============================================================
Bytes    Content
=======  ============================================================
0 to 1   change mask, little-endian
2 to 3   time delta, little-endian
4 on     the changed groups, one byte each, in ascending group order
=======  ============================================================

The time delta is the record time minus the record time of the previous record
of the slice, saturated at 0xFFFF. The first record after capture starts, the
first record after ``ctl_restart`` and a record after a gap of 65,535 cycles or
more carry 0xFFFF, and such a record
always starts a new line, whose header gives its time.

When 65,535 cycles have passed since the last record, the partial line is
flushed (section 4.4). Nothing more is written until the next change.

4.3 Capture states
------------------

The capture state is given in ``st_state`` with the codes in the table below.

====  ===========  ================================================================
Code  State        Behaviour
====  ===========  ================================================================
0     ``IDLE``     Nothing is recorded. Reads and the memory test are accepted.
1     ``CAPTURE``  Records are written. Hits are reported. An arm request arms.
2     ``ARMED``    As ``CAPTURE``, and the buffer freezes at the freeze time.
3     ``FROZEN``   Nothing is written. Reads are accepted.
====  ===========  ================================================================

The slice registers ``ctl_run``, ``ctl_rearm``, ``ctl_restart`` and
``trg_arm`` at the same edge as the probe word, and a request acts before the
word registered with it is judged. The word registered with a rising
``ctl_run``, or with ``ctl_rearm`` while ``ctl_run`` is high, is the first
recorded. The word registered with ``ctl_run`` low is not recorded.

The state changes are:

* ``IDLE`` to ``CAPTURE`` when ``ctl_run`` is high and was low in the cycle
  before, or at ``ctl_rearm`` with ``ctl_run`` high. The buffer is emptied
  (write pointer 0, wrap flag clear, mark fields 0, late flag clear).
* ``FROZEN`` to ``CAPTURE`` at ``ctl_rearm`` with ``ctl_run`` high, with the
  buffer emptied. A rearm with ``ctl_run`` low goes to ``IDLE``. A change of
  ``ctl_run`` alone leaves a slice in ``FROZEN``.
* ``CAPTURE`` or ``ARMED`` at ``ctl_rearm``: the buffer is emptied and the
  state becomes ``CAPTURE``, or ``IDLE`` if ``ctl_run`` is low. A rearm in any
  state clears the write pointer, the wrap flag, the mark fields and the late
  flag. A rearm at the edge at which the buffer would freeze wins, so the
  buffer does not freeze.
* ``CAPTURE`` or ``ARMED`` to ``IDLE`` when ``ctl_run`` is low. The partial
  line is flushed.
* ``CAPTURE`` to ``ARMED`` at ``trg_arm``. The mark is taken: the mark stamp is
  ``trg_stamp``, the mark pointer is the write pointer as it stood before
  the edge that loads the mark, and the mark time is ``ts_now`` at that edge,
  one edge after the slice registers ``trg_arm``. The freeze time is ``trg_stamp`` plus the
  post-trigger count, fixed at the arm, so a count written while armed applies
  from the next arm.
* ``ARMED`` at ``trg_arm``: the mark stamp and the freeze time are replaced
  (the top sends this after a re-epoch, section 6.4). The mark pointer and the
  mark time are kept.
* ``ARMED`` to ``FROZEN`` at the first edge whose record time is equal to or
  greater than the freeze time, whether or not ``prb_valid`` is high then. A
  word registered at that edge is the last recorded, and the partial line is
  flushed after it. If the freeze time has already passed when the arm
  arrives, the buffer freezes at once and ``st_late`` is set.
* An arm request in ``IDLE`` or ``FROZEN`` is ignored, and so is one registered
  with ``ctl_rearm`` or with ``ctl_run`` low. ``rst_n`` low returns the slice to
  ``IDLE`` with every status field 0. With ``CAP_CTRL.run`` already 1 at a
  power-up, the slices start a capture when their reset ends in ``RELOAD``.

An arm is judged at the edge that registers it, against the new freeze time.
If the record time of that edge is greater than the freeze time, the buffer
freezes at once and ``st_late`` is set one edge after the mark. If it is
equal, the buffer freezes at once and ``st_late`` stays clear. The freeze time
is compared with the record time as a 48-bit unsigned number, so a stamp plus
post-trigger count that wraps past 2^48 freezes at once and sets ``st_late``.

``ctl_restart`` in ``CAPTURE`` or ``ARMED`` flushes the partial line and makes
the next recorded word a key record. The buffer contents and the mark are kept.
A restart and a freeze at the same edge both apply. After a re-epoch the top
presents ``ctl_restart`` together with the first ``ts_now`` of the new time
base, and the converted ``trg_arm`` no later than that, so that no word of the
new time base is judged against the old freeze time.

``st_state`` leaves ``CAPTURE`` or ``ARMED`` only once the last line of the
capture is in the SRAMs. It shows ``IDLE`` 8 edges after the edge that
registers ``ctl_run`` low, and ``FROZEN`` 9 edges after the freeze edge. Reads
and ``bist_start`` are refused until then. A rearm shows in ``st_state`` one
edge after the slice registers it, and ``ARMED`` shows together with the mark.

4.4 Buffer lines
----------------

The buffer holds 512 lines of 256 bits. Lane k of a line (bits 64k+63 to 64k)
is stored in SRAM k at the line's address. Lane 0 is the line header and lanes
1 to 3 hold 24 record bytes. Record byte i of a line is line bits 64+8i+7 to
64+8i. Records are packed byte by byte and run on from one line into the next.

The header fields are given in the table below.

=========  ==========  ====================================================
Bits       Field       Content
=========  ==========  ====================================================
47 to 0    time        record time of the first record that starts here
52 to 48   offset      byte offset of that record (0 to 23)
53         start       1 when a record starts in this line
54         key         1 when a key record starts in this line
59 to 55   count       number of valid record bytes (1 to 24)
61 to 60   epoch       ``ts_epoch`` of the word whose bytes begin the line
63 to 62   reserved    0
=========  ==========  ====================================================

A line is written when its 24 bytes are full or when it is flushed. A flushed
line has fewer than 24 valid bytes and the rest are 0. A line with ``start``
equal to 0 holds only the tail of a record that began in the line before, and
its time and offset fields are 0. A reader that starts at such a line skips it.
At most one line is written per cycle, so any change pattern sustains one word
per cycle.

The write pointer counts lines written since capture started, modulo 512, and
``st_wrap`` is set when it first returns to 0. The oldest line of a frozen
buffer is line 0 if ``st_wrap`` is 0, else the line at ``st_wptr``. The buffer
holds ``st_wptr`` lines if ``st_wrap`` is 0, else 512.

At a rearm the lines of the old capture that are still in the slice pipeline
are discarded. One line that is already on its way to the SRAMs is still
written at its old address, so the lines beyond the write pointer of a buffer
that has not wrapped have no defined content.

4.5 Trigger comparators
-----------------------

The slice has ``NUM_TRIGGERS`` value-and-mask comparators, 3 in this design
(k = 0 to 2). Comparator k hits a word when its enable bit is set and
``((word ^ value_k) & mask_k) == 0``. ``trg_hit`` is high for one cycle, two
cycles after the edge that registered the word, when any comparator hits a
valid word taken in ``CAPTURE`` or ``ARMED``. Every such word counts, from the
first word of the capture to the freeze word, whether or not it changed. A
mask of 0 matches every word, so every enable bit resets to 0.

4.6 Configuration words
-----------------------

The slice configuration is written over ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``. It cannot be read back from the slice; the top keeps the master
copy (section 7.4). The word addresses are given in the table below, with
i = 0 to 3 the word of a value or a mask. Addresses not listed are ignored,
among them 0x18 to 0x1F, which would hold a fourth comparator.

==============  ==========================================  =====
Address         Content                                     Reset
==============  ==========================================  =====
8k + i          value of comparator k, bits 32i+31 to 32i    0
8k + 4 + i      mask of comparator k, bits 32i+31 to 32i     0
0x20            comparator enables, bit k for comparator k   0
0x21            post-trigger count (32 bits)                 0
==============  ==========================================  =====

A write takes effect for words registered from the second edge after it.

4.7 Buffer reads
----------------

A read request with ``rd_addr`` = {line, lane} returns that lane in
``rd_data`` with ``rd_valid`` high for one cycle, launched at the second edge
after the edge that samples the request, as ``trg_hit`` is timed from its
word. One request can be made in every cycle. Requests are accepted in
``IDLE`` and ``FROZEN`` only, and never while the memory test runs. A request
that is not accepted returns nothing. A request in the first cycle in which
``st_state`` shows ``IDLE`` after a rearm can be refused, because a line of the
old capture may be written then.

4.8 Memory test
---------------

``bist_start`` in ``IDLE`` starts a March C- test of the four SRAMs through
their test ports. The elements are
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``, where 0
and 1 are the all-zero and all-one words. ``bist_done`` and ``bist_fail`` are
cleared at the start and ``bist_done`` is set at the end, with ``bist_fail``
set if any read differed. The test takes exactly 10 x 512 accesses of each
SRAM and leaves every word 0. ``bist_done`` is set 5,124 edges after the edge
that takes ``bist_start``. ``bist_start`` in another state, or while the test
runs, is ignored.
``ctl_run`` and ``ctl_rearm`` are ignored while the test runs, and a rise of
``ctl_run`` during the test is lost.

5. Clamps, clocks and power sequence
====================================

5.1 Clamps
----------

Every slice output passes an AND gate in the always-on top before it is used.
While the clamp enable is asserted every slice output reads 0 in the top. When
``test_mode`` is high the clamps are open while ``pwr_good`` is high and closed
while it is low, whatever the sequencer state.

5.2 Power states
----------------

The sequencer states are given in the table below, with the outputs that they
hold.

====  ===========  =======  ===========  ============  ===============
Code  State        Clamps   Slice clock  ``rst_n``     ``pwr_off_req``
====  ===========  =======  ===========  ============  ===============
0     ``OFF``      closed   stopped low  low           1
1     ``WAIT``     closed   stopped low  low           0
2     ``RESET``    closed   running      low           0
3     ``RELOAD``   closed   running      high          0
4     ``SETTLE``   closed   running      high          0
5     ``ON``       open     running      high          0
6     ``DOWN``     closed   stopped low  low           0
====  ===========  =======  ===========  ============  ===============

Power-up starts when ``PWR_CTRL.on`` changes from 0 to 1. A change made while
the sequencer is still in ``DOWN`` is kept and starts the power-up once ``OFF``
is reached. The sequencer goes to ``WAIT`` and drops ``pwr_off_req``. Once
``pwr_good`` is seen high through its synchroniser it goes to ``RESET`` for 16
cycles with the clock running, then to ``RELOAD`` while the reload engine writes
every slice's configuration (section 7.5). ``SETTLE`` lasts 4 cycles after the
last configuration write, and the clamps open in ``ON``.

Power-down starts when ``PWR_CTRL.on`` is written 0 in any state but ``OFF``,
or when ``pwr_good`` falls while in ``RESET`` to ``ON``. In ``DOWN`` the slice
clocks are stopped low in the first cycle, the clamps close in the second and
``pwr_off_req`` is asserted in the third, when the state becomes ``OFF``. A
fall of ``pwr_good`` also sets ``PWR_STATUS.lost``, which stays set until the
next power-up starts. After such a loss the sequencer stays in ``OFF`` until
``PWR_CTRL.on`` is written 0 and then 1. Power-down clears the armed stamp of
the hub and aborts a drain (section 8.4).

In test mode ``pwr_off_req`` is held low and the slice clock gates are enabled
through their test enable.

6. Trigger link
===============

6.1 Beats and messages
----------------------

A message is 64 bits sent as eight beats on consecutive ``clk_lnk`` edges with
the valid signal high, most significant byte first. A beat counter restarts
when the valid signal is low, so a message cut short is dropped and counted as
a framing error. Messages can follow each other with no idle cycle. The fields
are given in the table below.

=========  ========  =====================================================
Bits       Field     Content
=========  ========  =====================================================
63 to 62   type      0 trigger, 1 re-epoch, 2 and 3 reserved
61 to 60   epoch     epoch of the stamp (trigger) or the new epoch (re-epoch)
59 to 56   source    hub number of the originating hub
55 to 8    stamp     trigger stamp, or the sender's hub time (re-epoch)
7 to 0     crc       CRC-8 of bits 63 to 8
=========  ========  =====================================================

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0,
no reflection and no final XOR, over the seven bytes in the order sent. A
message with a wrong CRC is dropped and counted.

A received message enters the receive FIFO at the ``clk_lnk`` edge after the
one that takes its last beat, or after the one that takes the low valid
signal of a message cut short. When the FIFO holds nothing older, a CRC or
framing error is counted at the fourth ``clk_core`` edge after that entry edge,
and a message of this hub's own is counted in ``LINK_RETURNS`` at the fifth.
A message that finds the FIFO full at its entry edge is lost and sets the
receive overflow flag (section 7.3). The FIFO holds four entries, and the core
takes one at each of its edges, an error at once and a message unless a
re-epoch is being applied, so the FIFO fills only while ``clk_core`` is stopped
or far slower than ``clk_lnk``. With ``clk_core`` stopped and the FIFO empty,
the fifth message overflows it.

6.2 Forwarding
--------------

The hubs form a ring: each hub's transmitter feeds the next hub's receiver.
Every received message with a good CRC whose source differs from ``HUB_ID`` is
forwarded, in every state of the hub, including while the slices are off.
Trigger and reserved messages are forwarded unchanged. A re-epoch message is
forwarded with its stamp replaced by the forwarding hub's own hub time at the
cycle in which the message enters the transmit FIFO. A received message whose
source equals ``HUB_ID`` is not forwarded and is counted in ``LINK_RETURNS``.
It has no other effect, so a hub never applies its own re-epoch twice.

When a forwarded and an originated message are ready in the same cycle, the
forwarded one enters the transmit FIFO first. The transmit FIFO holds four
messages. A message that finds it full, or in reset, is dropped and counted in
``LINK_ERR``. Originated copies never find it full,
because each waits until the FIFO has at least two free entries, which keeps
one entry free for a forward. Re-epochs, forwarded or originated, wait for an
idle transmitter (section 6.4). Forwarded triggers can overtake a waiting
re-epoch, and originated trigger copies wait behind it.

6.3 Triggers and arming
-----------------------

The hub is armed with one stamp at a time. It arms only while the clamps are
open and at least one slice is in ``CAPTURE`` or ``ARMED``. A candidate stamp
arms the hub if the hub is not armed or the stamp is earlier than the armed
stamp. Arming sends ``trg_arm`` with the stamp to all four slices. A stamp equal
to the armed stamp, or later, changes nothing. The candidates are:

* a local trigger, from any slice's ``trg_hit`` after the clamp,
* a received trigger message whose epoch equals the hub's epoch,
* a received trigger message from the previous epoch, its stamp converted by
  the offset of the last re-epoch (section 6.4),
* a held stamp, when the re-epoch to its epoch is applied.

A received trigger message whose epoch is the hub's epoch plus one (modulo 4)
is held, because it can overtake the re-epoch that it depends on: a hub that
applies a re-epoch can originate a trigger before the next copy of that
re-epoch has arrived, and the next hub may have lost the earlier copy. The hub
keeps the earliest held stamp. The held stamp becomes a candidate when the hub
applies the re-epoch to its epoch, and is discarded when the hub applies a
re-epoch to any other epoch, at ``CAP_CTRL.rearm``, at power-down and while a
capture has ended as given below. A held stamp received between a rise of
``CAP_CTRL.run`` and the first cycle in which a slice shows ``CAPTURE`` is
therefore dropped, as a trigger of the hub's epoch is ignored then.

Trigger messages of any other epoch are forwarded and not acted on. When a local
trigger and a received one are candidates in the same cycle, the earlier stamp
wins and an equal pair counts as received.

A local trigger that arms the hub originates a trigger message, with the hub's
source number and epoch. It is sent ``LINK_CTRL.copies`` times back to back,
without waiting for it to return, so that a copy lost to a CRC error is replaced
by the next. Forwarded messages can come between the copies, and the copies
follow a re-epoch that is waiting to be sent. The post-trigger count must cover
the ring's round trip plus the copies' duration (8 link cycles each). A hub that
receives its arm after the freeze time freezes at once and sets ``st_late`` in
every slice.

The hub's armed stamp is cleared by ``CAP_CTRL.rearm``, by power-down, and
in every cycle after one in which no slice is in ``CAPTURE`` or ``ARMED`` and
at least one is ``IDLE``. The last clear ends a capture that ``ctl_run`` low
ended, also when other slices are left ``FROZEN``, so a capture started by a
rise of ``CAP_CTRL.run`` starts with the hub unarmed, as one started by a
rearm does, and ``CAP_STATUS.armed``, ``ARM_LO`` and ``ARM_HI`` read 0 while
the slices are idle. This clear never meets a candidate, because the hub arms
only from the cycle after a slice shows ``CAPTURE``. A clear by a rearm or a
power-down wins over a candidate in the same cycle, which then neither arms
the hub nor originates a message.

From release 2.1 (section 11) the hub keeps the source of its armed stamp
with it, as the table below gives, and ``ARM_HI`` reads it (section 7.3). The source and the local flag change
whenever the armed stamp is replaced by a candidate, including an earlier stamp
that arms the hub again, and not when a re-epoch converts the armed stamp. A
local and a received candidate in the same cycle follow the rule above: the
winner's source is kept, and an equal pair keeps the received message's source.
The source and the flag are cleared to 0 with the armed stamp, by the same
three clears, and read 0 while the hub is not armed.

================================================  ====================================  =====
Candidate that arms the hub                       Source                                Local
================================================  ====================================  =====
local trigger                                     ``HUB_ID`` in the cycle of the arm    1
received trigger of the hub's epoch               the message's source                  0
received trigger of the previous epoch            the message's source                  0
held stamp released by a re-epoch                 the source of the message that the    0
                                                  held stamp came from
================================================  ====================================  =====

A held stamp keeps the source of its message. When an earlier stamp of the
same epoch replaces it, its source is replaced too, and a later or equal stamp
changes neither. A released held stamp is a candidate like a received
trigger: against a local trigger in the same cycle the earlier stamp wins,
and an equal pair keeps the held stamp and its source. A released stamp that
cannot arm the hub, because the clamps are closed or no slice captures, is
dropped with its source.

A local arm takes ``HUB_ID`` as it was before the arm's edge, so a
``HUB_ID`` write that the register file executes at that edge applies from
the next arm. Originated trigger copies carry ``HUB_ID`` as it is when each
is sent, so ``HUB_ID`` must be written only while no slice is in
``CAPTURE`` or ``ARMED``; otherwise the copies and ``ARM_HI`` can give
different sources.

``ARM_LO`` and ``ARM_HI`` are two reads and are not latched together, and a
read executed at the edge of an arm or a clear returns the value before that
edge. A ``CAP_CTRL.rearm`` is itself a register access, so no read meets it.
Once every slice has frozen no candidate can arm the hub, so reads
after the freeze give the stamp and source of one arm, while reads during a
capture can pair the stamp of one arm with the source of a later one. The
source 0 with bit 20 low is both a received stamp from hub 0 and the value
of a hub that is not armed, which ``CAP_STATUS.armed`` tells apart.

6.4 Re-epoch
------------

A re-epoch starts when ``REEPOCH`` is written. The hub loads the written value
into its hub time, advances its epoch by one (modulo 4) and originates a
re-epoch message that carries the new epoch and the hub time at which the
message enters the transmit FIFO, sent ``LINK_CTRL.copies`` times. The written
value is latched, and the re-epoch is applied in the first cycle in which no
received message is waiting. With no received message waiting, the word
registered at the fifth edge after the one that executes a ``REEPOCH`` write
has the written value as its record time. No received message is taken in a cycle that
applies a re-epoch, local or received, so a message that arrives then waits
one cycle.

Every copy of a re-epoch, originated or forwarded, enters the transmit FIFO
only when the transmitter is idle, which is when the FIFO has been empty for 2
cycles and the serializer is not sending. The time from the stamp's sample to
the wire is then fixed. The copies are therefore not back to back but 16 to 17
core cycles apart with each clock within 400 ppm of its nominal frequency. Waiting copies of the same epoch and
source are counted and sent in turn, each with its own entry time. A re-epoch
of another epoch or source replaces those still waiting. A re-epoch can wait
without bound while the ring keeps the transmitter busy.

Re-epochs must be originated by one hub of the ring only, and ``REEPOCH`` must
not be written again on it before the ring's round trip plus the copies'
duration (17 core cycles a copy) has passed. The other hubs take their time from
its messages. These are rules for the software, and the hardware does not check
them. When two hubs originate re-epochs to the same epoch, each ignores the
other's message and their times stay apart. When re-epochs follow closer
together, or come from two hubs in turn, a copy or a trigger message of an older
epoch can still be on the ring and reach a hub two epochs later, where it is not
acted on.

A received re-epoch message whose epoch differs from the hub's epoch is applied:
the hub time is loaded with the message's stamp plus ``LINK_DELAY``, and the
epoch with the message's epoch. A re-epoch message whose epoch equals the hub's
is not applied again. Either way it is forwarded. ``LINK_DELAY`` is set to the
cycles from the sender's time sample to the load in this hub, so that the hubs'
times agree within 2 cycles. That agreement rests on every copy entering an
idle transmitter, so the cycles from sample to load vary only by the
clock-domain crossings.

Applying a re-epoch, local or received, does the following in every state:

* The offset (new time minus old time) is kept for converting later trigger
  stamps of the previous epoch.
* An armed stamp is converted by the offset and sent again to the slices with
  ``trg_arm``, so every hub keeps the same window. A hub that is not armed
  has no stamp to convert, and ``ARM_LO`` and ``ARM_HI`` stay 0.
* Slices in ``CAPTURE`` or ``ARMED`` get ``ctl_restart``. Frozen buffers are
  left alone.

The epoch of each line is kept in its header, and the merger orders lines of an
older epoch first (section 8.2).

7. Register ring and register file
==================================

7.1 Ring frames
---------------

A frame is eight bytes on consecutive ``clk_ring`` edges with the valid signal
high. The bytes are given in the table below.

======  ===========================================================
Byte    Content
======  ===========================================================
0       bits 7 to 6 op (0 none, 1 write, 2 read, 3 reserved),
        bit 5 done, bit 4 error, bits 3 to 0 hop count
1       register address, bits 15 to 8
2       register address, bits 7 to 0
3 to 6  data, most significant byte first
7       tag, passed on unchanged
======  ===========================================================

Each node receives a whole frame before it sends it on. A frame with op 1 or 2,
done 0 and hop count 0 is executed by this node: a write writes the data, a read
replaces the data with the register's value, and done is set. An address that is
not in the map sets error as well and leaves the data of the frame as it came,
so such a write changes nothing. An executed frame's error bit is replaced by
the access's result, whatever it held. Any other frame with op 1 or 2 and done 0 has
its hop count decremented. Frames with done set, op 0 or op 3 are forwarded
unchanged.

The node sends the frame on ``ring_out_*`` once the core has acknowledged the
access, on eight consecutive edges. A node can hold one frame, so the ring
master must leave at least 27 ring cycles between frame starts. With one more
edge in each crossing (section 7.2) a node is busy for up to 26 ring cycles
from a frame's first byte, as the table below gives for an access that waits
longest for a master word. The last cycle of the spacing is margin, which also
covers a ``clk_core`` as slow as 100 MHz.

=====================================================  ===========
Step                                                   Ring cycles
=====================================================  ===========
frame received and the request raised                  9
request to acknowledge: up to 4 edges into the         5
register file, 25 waiting for the word and 1 to raise
the acknowledge (30 ``clk_core`` cycles at 120 MHz)
acknowledge synchroniser (three edges) and the edge    4
that takes the response
frame sent                                             8
=====================================================  ===========

A frame whose first byte arrives while the node is busy is dropped, and
``RING_STATUS.dropped`` is set at that byte and stays set until ``rst_ring_n``.
A frame cut short, with the valid signal low before its eighth byte, is
discarded without setting ``dropped``.

7.2 Crossing to the core
------------------------

The ring node passes each access to the register file as a request with held
address and data, synchronised into ``clk_core``, and gets an acknowledge
synchronised back. The data is stable while the request is high. A new
request is raised only while the acknowledge is low, so after a ring reset in
mid-handshake the next access waits until the core has finished the last one.
An access to the master configuration waits in the core until its word comes
round the master copy, up to 8 x ``NUM_TRIGGERS`` + 1 = 25 core cycles, except
a write held during ``RELOAD``, which is acknowledged at once (section 7.4).

The node raises the request at the second ``clk_ring`` edge after the one that
takes the frame's last byte. The register file takes the access at the third
``clk_core`` edge after the request rises and executes any other access at the
next edge. A request that is high when the core leaves reset is taken at the
third ``clk_core`` edge after the core synchroniser releases. These edge counts
hold in simulation, where a synchroniser takes exactly two edges. In silicon
each crossing can take one edge more.

7.3 Register map
----------------

The registers are given in the table below. Unlisted addresses set the ring
error bit on access. RW registers read back what was written, RO registers
ignore writes, and W1 bits read 0 and act when written 1. RW1C registers hold
counters and flags that read their value and are cleared by a write (write one
to clear): a write with any bit of a field set clears that field, and a field
written with all bits 0 keeps its value.

=============  ================  ====  ===========================================  ===========
Address        Name              Type  Bits                                         Reset
=============  ================  ====  ===========================================  ===========
0x0000         ``ID``            RO    31:0 0x54525502 (0x54525501 before 2.1)      0x54525502
0x0001         ``HUB_ID``        RW    3:0 hub number                               0
0x0002         ``PWR_CTRL``      RW    0 on (slices powered)                        0
0x0003         ``PWR_STATUS``    RO    2:0 state, 3 ``pwr_good`` after its          0x10
                                       synchroniser, 4 clamps closed, 5 lost
0x0004         ``CAP_CTRL``      RW    0 run; W1: 1 rearm, 2 drain, 3 bist          0
0x0005         ``CAP_STATUS``    RO    7:0 slice states (2 bits each), 8 armed,     0
                                       9 draining, 10 drain done, 11 aborted,
                                       15:12 late flags
0x0006         ``ARM_LO``        RO    31:0 armed stamp bits 31:0                   0
0x0007         ``ARM_HI``        RO    15:0 armed stamp bits 47:32; from release    0
                                       2.1, 19:16 source hub of the armed stamp
                                       and 20 local (6.3)
0x0008         ``LINK_CTRL``     RW    2:0 copies (0 counts as 1)                   2
0x0009         ``LINK_DELAY``    RW    15:0 cycles added to a received re-epoch     0
0x000A         ``REEPOCH``       W     31:0 new hub time (bits 47:32 become 0)      \-
0x000B         ``EPOCH``         RO    1:0 epoch                                    0
0x000C         ``TS_LO``         RO    31:0 hub time bits 31:0; a read latches HI   0
0x000D         ``TS_HI``         RO    15:0 latched hub time bits 47:32             0
0x000E         ``LINK_ERR``      RW1C  7:0 CRC errors, 15:8 framing errors,         0
                                       23:16 transmit drops, 24 receive overflow
0x000F         ``LINK_RETURNS``  RW1C  15:0 own messages returned                   0
0x0010         ``BIST_STATUS``   RO    3:0 slice done, 7:4 slice fail, 8 top done,  0
                                       9 top fail
0x0011         ``RING_STATUS``   RO    0 dropped                                    0
0x0040 + 16s   slice s status    RO    s = 0 to 3, words as below
 + 0                                   1:0 state, 2 wrap, 3 late                    0
 + 1                                   8:0 write pointer                            0
 + 2                                   8:0 mark pointer                             0
 + 3, + 4                              mark stamp bits 31:0, 47:32                  0
 + 5, + 6                              mark time bits 31:0, 47:32                   0
0x0100 + 64s   slice s master    RW    s = 0 to 3, words as in 4.6
 + 0 to 0x17                           31:0 values and masks of comparators 0 to 2  0
 + 0x20                                2:0 comparator enables                       0
 + 0x21                                31:0 post-trigger count                      0
=============  ================  ====  ===========================================  ===========

Writes to RO registers are ignored without an error, and ``REEPOCH`` reads 0.
The slices register ``CAP_CTRL.run`` and ``CAP_CTRL.rearm`` at the edge after
the one that executes the write.
Bits not named in the table read 0, ``ARM_HI`` bits 31:21 among them. The
``ID`` value 0x54525502 is revision 2 of the part (section 11); revision 1 read
0x54525501.
In the master configuration, words 0x18 to 0x1F and 0x22 to 0x3F are
unmapped, and enable bits 31 to 3 read 0. ``TS_LO`` reads the hub time as the
slices receive it (``ts_now``). ``PWR_STATUS`` bit 4 is the sequencer's clamp
enable, which ``test_mode`` does not change.

Counters saturate at their maximum. Slice status, and the slice fields of
``CAP_STATUS`` and ``BIST_STATUS``, read 0 while the clamps are closed, because
they are taken after the clamps.

The five fields of ``LINK_ERR`` and ``LINK_RETURNS`` are cleared at the
``clk_core`` edge after the one that executes the write, and the acknowledge
does not wait for the clear. An event that is counted at the edge of the clear
is counted after it, so the field then reads 1. A saturated counter is cleared
to 0 and counts again. Bits 31 to 25 of ``LINK_ERR`` and 31 to 16 of
``LINK_RETURNS`` clear nothing.

The receive overflow flag (``LINK_ERR`` bit 24) is kept on ``clk_core``. An
overflow changes a toggle on ``clk_lnk``, which is synchronized into
``clk_core``, and the flag is set at the third ``clk_core`` edge after the
message's entry edge (section 6.1). The core returns each change to
``clk_lnk`` through a second synchronizer, and the overflows that occur before
the change has come back wait as one more change, made when it has. Any number
of overflows therefore sets the flag, also while ``clk_core`` is stopped or
slow, and an overflow that waited can set the flag again after a clear. A
clear is a core access alone. It completes while ``clk_lnk`` is stopped and
while the link domain is in reset. A flag set at the edge of the clear stays
set. The flag is held clear while the core side of the receive FIFO is in
reset, that is from the assertion of ``rst_core_n``, or from two or three
``clk_core`` edges after the assertion of ``rst_lnk_n``, until the third
``clk_core`` edge after both synchronisers have released.

7.4 Master configuration
------------------------

The register file keeps every slice's configuration words. A write to a master
word is also written to the slice when the sequencer is in ``SETTLE`` or
``ON``, and the slice takes it at the second edge after the one that
executes it. A ring write to a master word during ``RELOAD``, or before the
reload has ended, is acknowledged at its execution edge and applied once the
sequencer has left ``RELOAD`` and the reload has ended, when its word next
comes round the master copy. It goes to the master, and to the slice if the
sequencer is in ``SETTLE`` or ``ON``, at most 79 cycles after the
acknowledge. The register file takes no other access until then, so a read of
the word made after the write's acknowledge returns the written value. At the
spacing of section 7.1 the next request reaches the core later than that and
does not wait. Reads of master words are not held. In ``OFF``,
``WAIT``, ``RESET`` and ``DOWN`` only the master is written.

7.5 Reload
----------

The reload engine writes every configuration word of all four slices, the four
slices in parallel, one word a cycle: the post-trigger count, then each
comparator's value and mask words, then the enables last. It starts when the
master copy next presents the post-trigger count, up to
8 x ``NUM_TRIGGERS`` + 1 = 25 cycles after ``RELOAD`` is entered, and writes
the 8 x ``NUM_TRIGGERS`` + 2 = 26 words on consecutive cycles. ``RELOAD``
lasts 29 to 54 cycles: up to 25 cycles of waiting for the post-trigger count,
the 26 words on consecutive cycles, and 3 cycles through the configuration
bus and the sequencer. ``SETTLE`` follows.

8. Readout and upload
=====================

8.1 Drain
---------

``CAP_CTRL.drain`` starts a drain of every slice in ``FROZEN``. The drain
reads every slice that shows ``FROZEN`` in ``st_state`` at the second edge
after the one that executes the write. The merger reads
each such buffer from its oldest line, skips lines with ``start`` 0 until the
first line that holds a record start, and parses records from that line's
offset. The first record parsed in a line takes the line header's time. Every
later record takes the time of the record before plus its delta. A record that
is cut off by the end of the buffer is dropped. Slices in other states are not
read.

When the parse position reaches a line's count, the rest of the line is
skipped. Parsing resumes at the next line with ``start`` 1, from its offset,
as for the oldest line.

``CAP_STATUS.draining`` is set from the start of the drain until the trailer
has left the port, and drain done is set then. ``CAP_CTRL.drain`` is ignored
while a drain or the memory test of the top runs. A write of ``CAP_CTRL.run``
during a drain leaves the frozen slices in ``FROZEN`` (section 4.3), so the
drain goes on.

The merger re-reads each record's lanes after choosing it, so a drain with
``up_tready`` held high takes up to 16 cycles for each record uploaded. A
full buffer of 20-byte records in every slice (about 2,500 records) takes
about 35,000 cycles.

Every record in the packet is whole and as the buffer held it when the drain
started. A record is sent only when every buffer lane that holds a byte of it
was read in this drain while its slice stayed in ``FROZEN``. A slice that
leaves ``FROZEN`` during the drain (at a rearm, for example) is dropped from
the drain at its last whole record, even when it freezes again before the
merger reads it once more. A record whose lanes were still being read when
the slice left is not sent. The records sent of such a slice are therefore
the first ones of its window, in order, and the trailer counts only the
records sent.

8.2 Merge order
---------------

Records are uploaded in order of epoch age first (oldest epoch first, age being
the hub's epoch minus the line's epoch, modulo 4) and then record time, with
ties going to the lower slice number. The hub's epoch is taken when the drain
starts, and a record's epoch is that of the line in which it starts. Record
times compare as 48-bit unsigned numbers, so the hub time must be re-epoched
before it would wrap inside a capture window (2^48 cycles, about 27 days at
120 MHz).

8.3 Upload packet
-----------------

A drain sends one packet on the AXI4-Stream port. Each record is sent as one
header beat followed by its data beats. The beat layouts are given in the
table below.

==============  ============  =====================================================
Beat            Bits          Content
==============  ============  =====================================================
record header   47:0          record time
                59:48         0
                61:60         line epoch
                63:62         slice number
record data     15:0          change mask (first data beat)
                then          changed groups in ascending order, one byte each,
                              packed from bit 16 of the first data beat and on into
                              the next beats, the last beat padded with 0
trailer         0             abort
                7:1           0
                31:8          number of records in the packet
                63:32         0
==============  ============  =====================================================

A record with n changed groups has 1 + ceil((2 + n) / 8) beats. The
trailer's abort bit is set only by a power-down (section 8.4), so a slice
dropped from a drain by a rearm leaves it 0. The trailer is
the last beat of the packet and the only one with ``up_tlast`` high. A drain
with no frozen slice sends a trailer alone.

The port follows AXI4-Stream: a beat moves at an edge with ``up_tvalid`` and
``up_tready`` both high, and a beat once offered is held unchanged until it
moves. ``up_tready`` may change in any cycle.

8.4 Abort
---------

Power-down during a drain stops the merger at once, because the slice clocks
stop in the same cycle and a read in flight never returns. Every record whose
beats are all in the output FIFO is sent, and a record that is only partly
written is removed from the FIFO. A trailer with abort set follows. ``CAP_STATUS.aborted`` is set until the next drain. The trailer
counts the records actually sent. A power-down in the cycle that forms the
trailer, or after it, does not abort the drain, so the trailer has abort 0
and ``CAP_STATUS.aborted`` stays clear. The flag always equals the abort bit
of the last trailer.

8.5 Output FIFO
---------------

The output FIFO holds 512 beats in two 256 x 64 SRAMs, even entries in one and
odd entries in the other. When a write and a read meet on one SRAM in one
cycle, the read goes first and the write waits one cycle in a one-entry
register.

9. Memory test of the top
=========================

``CAP_CTRL.bist`` starts the memory test in every slice in ``IDLE`` and in the
two top SRAMs, when no drain runs. Results are in ``BIST_STATUS``. The top
test starts at the second edge after the one that executes the write, and
clears top done and top fail. When
``CAP_CTRL.drain`` and ``CAP_CTRL.bist`` are written together, the drain runs
and neither test starts.

The top test runs March C- on both SRAMs at once, with the elements of section
4.8, first with the all-one word as background and then with the all-zero
word, so it leaves every word 0. It takes 20 x 256 accesses of each SRAM, and
top done is set 5,124 cycles after the test starts. The slices start their
own test one cycle after the top.

A slice that is not in ``IDLE`` ignores the request (section 4.8), so a request
while capturing tests the top SRAMs alone and the capture goes on. A request
while a test runs does not restart it. The top test goes on, and a slice that
is testing ignores the request.

The top test runs in the always-on domain and is not stopped by a power-down.
A slice test stops with the slice clock and is lost with VDD_CAP. Its done and
fail bits read 0 while the clamps are closed, and stay 0 after the slice reset
of the next power-up.

10. Concurrent requests
=======================

The table below lists every place where two requests can meet on one register,
address or resource, with the outcome, the section that specifies it and the
testbench run that covers it.

======================================================  ==============================================  ========  ===================
Meeting point                                           Outcome                                         Section   Run
======================================================  ==============================================  ========  ===================
Ring write to a master word during its reload           acknowledged at once, written to the master     7.4       ``ring``
                                                        and the slice when the reload has ended, and
                                                        read back as written meanwhile
Ring access while the slices are off                    master words written in the master only and     7.3, 7.4  ``ring``, ``power``
                                                        reloaded at power-up, slice status reads 0
Ring frame while the node holds one                     dropped, ``RING_STATUS.dropped`` set, and no    7.1       ``ring``
                                                        frame 27 ring cycles after the last is dropped
                                                        in any sequencer state, also with one more
                                                        edge in each handshake crossing
Ring access and ``rst_core_n``                          executed after the reset, twice if the reset    3.2       ``resets``
                                                        came before the node's synchroniser took the
                                                        acknowledge, else answered with the result
                                                        from before the reset
``CAP_CTRL.drain`` during a drain                       ignored, one packet                             8.1       ``axi``
``CAP_CTRL.run`` during a drain                         frozen slices stay frozen, the drain goes on    4.3, 8.1  ``axi``
``CAP_CTRL.rearm`` during a drain                       the slice is dropped from the drain at its      8.1       ``axi``
                                                        last whole record
``CAP_CTRL.bist`` during a drain                        ignored by the top and the slices               9         ``axi``
Power-down during a drain                               packet closed at a record boundary with an      8.4       ``power``
                                                        abort trailer
Power-down once the trailer is formed, or in the        packet whole, abort 0 and                       8.4       ``power``
cycle that forms it                                     ``CAP_STATUS.aborted`` clear
Rise of ``CAP_CTRL.run`` after a capture ended by run   the hub starts unarmed, and the first recorded  4.3, 6.3  ``armsource``
low                                                     word can arm it
Re-epoch while the hub is not armed                     ``ARM_LO`` and ``ARM_HI`` stay 0                6.4       ``armsource``
Drain and test requested in one write                   the drain runs and no test starts               9         ``bist``
Rearm and drain requested in one write                  the rearm acts first, so the drain reads no     4.3, 8.1  not run
                                                        slice and sends a trailer alone
Rearm and test requested in one write                   the rearm acts first, so the slices test only   4.3, 9    not run
                                                        when run is low, and the top test runs
Run or rearm written during the memory test             ignored, a rise of run is lost                  4.8       ``bist``
``CAP_CTRL.drain`` during the memory test               ignored                                         8.1       ``bist``
``CAP_CTRL.bist`` during the memory test                ignored, the test is not restarted              4.8, 9    ``bist``
Power-down during the memory test                       the top test ends normally, the slice test is   9         ``bist``
                                                        lost
``CAP_CTRL.bist`` while capturing                       the top SRAMs are tested alone, the capture     9         ``bist``
                                                        goes on
Local and received trigger in one cycle                 the earlier stamp arms, an equal pair counts    6.3       ``link``,
                                                        as received; ``ARM_HI`` gives the winner's                ``armsource``
                                                        source
Released held stamp and local trigger in one cycle      the earlier stamp arms, an equal pair keeps     6.3       ``armsource``
                                                        the held stamp and its source
``HUB_ID`` write and a local arm at one edge            the arm takes the old ``HUB_ID``, the new one   6.3       ``armsource``
                                                        applies from the next arm
``ARM_HI`` read and an arm or a power-down at one edge  the read returns the value before the edge      6.3, 7.3  ``armsource``
Forwarded and originated message in one cycle           the forwarded message enters the FIFO first     6.2       ``link``
Rearm or power-down and a candidate in one cycle        the clear wins, nothing is armed or originated  6.3       ``link``,
                                                        and ``ARM_HI`` bits 20:16 read 0                          ``armsource``
Rearm and freeze at one edge                            the rearm wins, the buffer is emptied           4.3       ``link``
``REEPOCH`` write and a received message in one cycle   the message is taken first, the re-epoch in     6.4       ``reepoch``
                                                        the next cycle with none waiting
Re-epoch while capturing or armed, written or received  restart, armed stamp converted, window kept     6.4       ``reepoch``
Re-epoch during a drain, written or received            frozen buffers left alone, merge order by the   6.4, 8.2  ``reepoch``
                                                        epoch at the drain start
Write and read on one output FIFO SRAM                  the read goes first, the write waits one cycle  8.5       ``axi``
A ``LINK_ERR`` or ``LINK_RETURNS`` clear and an         the field is cleared and the event counted      7.3       ``linkclear``
increment of that field at one edge                     after it, so it reads 1
Clear of a saturated counter                            the field reads 0 and counts again              7.3       ``linkclear``
Clear of one field while another counts                 only the field written is cleared, the other    7.3       ``linkclear``
                                                        keeps its count
Clear whose request is high when ``rst_core_n`` ends    taken at the third core edge after the          3.2, 7.2  ``linkclear``
                                                        synchroniser releases, every field reads 0
Clear at the first core edge after the link             executed, the counts kept through the link      3.2, 7.3  ``linkclear``
synchroniser releases                                   reset are cleared, the flag reads 0
Clear in a frame that starts at the first ring edge     executed                                        3.2, 7.3  ``linkclear``
after the ring synchroniser releases
Overflow flag clear and the flag set at one edge        the flag stays set and reads 1                  7.3       ``linkclear``
Overflow flag clear while ``clk_lnk`` is stopped        the access completes and the flag reads 0       7.3       ``linkclear``
Overflow flag clear while ``rst_lnk_n`` is asserted     the access completes and the flag reads 0       3.2, 7.3  ``linkclear``
Link reset released in back-to-back traffic             no message until ``lrx_valid`` has been low,    3.2, 6.1  ``resets``
                                                        and a message that starts with the first beat
                                                        after a low cycle is taken
Core reset while ``clk_lnk`` is stopped                 the core side of each link FIFO stays in reset  3.2       ``resets``
                                                        until the link side has been reset, so no
                                                        message is sent again
======================================================  ==============================================  ========  ===================

11. Revisions
=============

The part's revision is the low byte of ``ID``. The table below gives what each
release changed at the ports and in the register file. The changes of
releases 1.2 and 2.1 were made on the routed top of the previous release, as
ECOs (the implementation notes give their method), and release 1.2 kept the
``ID`` of 1.1. Release 3.0 mends behaviour at the ports without a change of
the register map and keeps the ``ID`` of 2.1. Every other section of this
document holds for release 3.0, and for earlier releases except where it
names one or where the table below gives a change.

========  =======  ===========  =====================================================
Release   ``ID``   Change       What software sees
========  =======  ===========  =====================================================
1.0, 1.1  ...01    none         the first register map
1.2       ...01    ECO 1        ``LINK_ERR`` fields and ``LINK_RETURNS`` are cleared by
                                a write of one (7.3); the receive overflow flag is
                                set from ``clk_lnk`` and kept on ``clk_core``
2.0       ...01    none         the same register map as 1.2
2.1       ...02    ECO 2        ``ARM_HI`` bits 19:16 give the source hub of the armed
                                stamp and bit 20 whether a local trigger armed the hub
                                (6.3, 7.3); ``ID`` reads 0x54525502
3.0       ...02    mends        a capture started by run starts unarmed (6.3); a
                                re-epoch leaves an unarmed hub at 0 (6.4); no link beat
                                starts a message after a link reset until ``lrx_valid``
                                has been low (3.2); each link FIFO side enters the
                                other domain's reset on its own clock, and errors and
                                returns count one core edge later (3.2, 6.1); a ring
                                reply keeps its result through a core reset (3.2); a
                                master write in ``RELOAD`` is acknowledged at once
                                (7.4); ``CAP_STATUS.aborted`` equals the trailer's
                                abort bit (8.4)
========  =======  ===========  =====================================================

Software tells revision 2 from revision 1 by ``ID`` alone. On revision 1,
``ARM_HI`` bits 20:16 read 0 whatever armed the hub. Releases 2.1 and 3.0 read the same
``ID``, and software that must tell them apart cannot do so from the
register file.

