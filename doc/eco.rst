===========================================
Balbriggan-TRU ECO 1: clearable link counters
===========================================

1. Change
=========

Release 1.1 counts link errors and returned messages in ``LINK_ERR`` and
``LINK_RETURNS``, which saturate and are cleared only by a reset. Once 255
CRC errors are counted, software cannot tell whether the link still fails
without a core reset, which also ends the capture. ECO 1 makes each of the
five fields clearable by a ring write, with the addresses and the field
layout kept. The encoding, the clear timing and the meetings with increments
and resets are specified in ``doc/interface.rst`` sections 3.2, 6.1, 7.2, 7.3
and 10.

The change is made as a functional ECO on the release 1.1 routed top. The
slice, the RTL frozen at release 1.1 and every release 1.1 script are left as
they are, so ``make final-top`` still rebuilds the release 1.1 database. The
RTL, reference model and testbench changes are patches in ``eco/``, which
``make`` applies to a copy under ``build/``.

2. Logic
========

2.1 Clear requests
------------------

The register file decodes a write to ``LINK_ERR`` or ``LINK_RETURNS`` into one
clear request for each field that has a bit of the write data set. The
requests are registered, as the W1 bits of ``CAP_CTRL`` are, and act for one
core cycle, one cycle after the write is executed. The acknowledge does not
wait for them.

The registers changed and added are given in the table below. The receive
overflow register and its synchronizer keep their release 1.1 names and scan
positions, and take a new function.

======================================  ==========  ==================================================
Register                                Clock       Change
======================================  ==========  ==================================================
``u_reg_ring.u_file.clear_*``           clk_core    added, one clear request for each field
``u_link_rx.crc_errors_q``              clk_core    cleared by its request, an increment counts after
``u_link_rx.frame_errors_q``            clk_core    as above
``u_link_tx.tx_drops_q``                clk_core    as above
``u_trig_seq.link_returns_q``           clk_core    as above
``u_link_rx.overflow_q``                clk_lnk     a toggle at an overflow, reset by the FIFO's
                                                    write side reset
``u_link_rx.overflow_pending_q``        clk_lnk     added, overflows that wait for the acknowledge
``u_link_rx.u_overflow_ack_sync``       clk_lnk     added, synchronizes the core's copy back as the
                                                    acknowledge
``u_link_rx.u_overflow_sync``           clk_core    synchronizes the toggle, reset by the FIFO's read
                                                    side reset
``u_link_rx.overflow_seen_q``           clk_core    added, the toggle value last seen
``u_link_rx.overflow_flag_q``           clk_core    added, the flag read at ``LINK_ERR`` bit 24
``u_reg_ring.u_file.rsp_rdata[24]``     clk_core    reads the new flag in place of the synchronizer
======================================  ==========  ==================================================

The link FIFO (``async_fifo``) gains an output that gives the state of its
read side reset, as it already gives that of its write side.

2.2 Receive overflow crossing
-----------------------------

The receive FIFO overflows on the ``clk_lnk`` side, where a write finds the
FIFO full. Release 1.1 held the flag there and synchronized the level into
``clk_core``. A clear from the ring would then need a handshake with a clock
that the link PHY may stop. ECO 1 keeps the flag in ``clk_core`` instead. The
``clk_lnk`` side toggles ``overflow_q`` at an overflow, the toggle crosses
through the project's two-flop synchronizer wrapper (``u_overflow_sync``), and
each change of the synchronized value sets ``overflow_flag_q``. A clear is a
core-side write alone, so it completes while ``clk_lnk`` is stopped or the
link domain is in reset.

The FIFO overflows only while ``clk_core`` is stopped or far slower than
``clk_lnk``, so the core cannot be relied on to see every change of the
toggle. The core's copy (``overflow_seen_q``) therefore returns to ``clk_lnk``
through a second synchronizer (``u_overflow_ack_sync``), and the toggle changes
again only when the copy equals it. Overflows in the meantime set
``overflow_pending_q``, which makes one more change once the copy has come
back. The flag is thus set by any number of overflows. A plain toggle, as first
planned, lost an even number of overflows while ``clk_core`` was stopped
(section 4, E1-10).

The toggle, the pending bit and the returned copy are reset by the FIFO's write
side reset, and the synchronizer and ``overflow_seen_q`` by its read side
reset. Both are asserted asynchronously by either ``rst_core_n`` or
``rst_lnk_n``, so the toggle and its copies return to 0 together and a reset
makes no false change, also with ``clk_lnk`` stopped. The flag itself is
reset by the read side reset, which keeps the rule of release 1.1 that a link
reset clears it.

The two crossings are listed in the sign-off configuration of the ECO as
synchronisers from ``u_link_rx.overflow_q`` and ``u_link_rx.overflow_seen_q``.
Release 1.1 needed a hold delay cell on the first path in scan shift, where
all three clocks are timed together, and the ECO keeps it.

2.3 Scan
--------

The ten added flops are scan flops, as every flop of the top is, but they
are left off the chains, with the scan enable on their select and their own
output on the scan input. Stitching them in would change the length and order
of the frozen chains and of the hand-off. The reused overflow flops keep their
chain positions. The added flops are not observed by a scan test, which
``doc/integration.rst`` section 5 states.

3. Implementation
=================

3.1 Steps
---------

The ECO is one scripted stage on the release 1.1 routed database:

1. The patched RTL copy is synthesized with the release 1.1 settings.
2. The fan-in cone of every changed or added register, back to registers,
   ports and macro pins, is copied from that netlist into the database, with
   new instance and net names. Registers keep their names, so the cone
   inputs are found by register name, and cone logic that the database
   already has, seen through buffers and inverter pairs, is reused rather
   than copied. The cells that drove the old cones and drive nothing else are
   removed.
3. Fill is removed and the new cells are placed in free sites near their
   loads, with every cell of the start database locked. The added flops join
   the clock tree at a leaf of their own clock that has room under the fanout
   limit of 8. A start net that has no room for a new load gives one of its
   loads to a new buffer.
4. The changed nets are routed again incrementally, hold and setup are
   repaired on the ECO's own cells in every mode, antennas are checked and
   repaired, the fill is renewed and the routed wires are extracted at each
   corner, as the final stage does.

3.2 Estimates
-------------

The bounds of the ECO's goals are set from the patched netlist before the
layout run, by ``make eco1-estimate``. The copied cones and the buffers for
full start nets give the cells added, and the cones that they replace in the
start database give the cells removed. The nets rerouted are the nets with a
pin on an added or removed cell, and the router also moves some of their
neighbours. A trial change of two counters rerouted 321 nets against an
estimate of 251, so the bound on nets rerouted is 1.5 times the estimate and
the other bounds are the estimate plus a third. No start cell is moved.

3.3 Sign-off
------------

``signoff/tru_top_eco1.toml`` signs off the ECO under the name
``tru_top-eco1``, with the locked limits of the top unchanged. Its
``[frozen]`` table starts from the release 1.1 final database and keeps the
pins, the pin order, the outline, the placement and the clock tree, with the
added flops under ``except``. Its synthesis netlist is the patched copy's, and
its design file names the patched RTL.
