================================================================
28: Ring frame spacing with slower crossings
================================================================

A ring master that kept the 24 ring cycles between frame starts that
interface section 7.1 gave could lose a frame after a master access, with
the crossing times that section 7.2 allows in silicon. The RTL and both
layouts are release 3.0's. The spacing in section 7.1 is now 27 ring cycles,
derived from the node's busy time, and a bench test runs the frame spacing
sweeps on an RTL copy whose handshake synchronisers take one more edge. Two
statements at the ports (interface 3.2 and integration notes 5) were
corrected in the same session, in the documents alone.

1. Cause
========

The ring node keeps a frame from its first byte until the last byte has been
sent, and the acknowledge of a master access comes only when the word passes
the head of the master copy, up to 25 core cycles after the register file
takes the access. In simulation, where each synchroniser takes two edges,
such an access keeps the node busy for 24 ring cycles at the phases that the
bench reaches: the unchanged RTL loses frames at 23 ring cycles and none at
24. With a third flop behind ``u_sync_req`` and ``u_sync_ack`` of
``rtl/top/reg_ring.sv``, the extra edge of section 7.2, frames at 24 ring
cycles after an access that waited for its word are lost::

    BENCH FAIL [67012000] master write in OFF at phase 15: the frame 24 ring cycles after it was lost
    BENCH FAIL [527273000] RING_STATUS after the master writes in ON (0x0011): expected 0x00000000, read 0x00000001
    BENCH FAIL: 32 checks failed in ring

Eighteen frames were lost at 8.333 ns, six in each of the three sweeps
(master writes in ``OFF``, reads and writes in ``ON``), at the phases whose
access waits longest. The held writes around ``RELOAD`` lost none, since
they are acknowledged at once.

2. Mend
=======

The requirements set no ring spacing, so the RTL stays as it is and the
interface gives the spacing that holds. The node's busy time with one more
edge in each crossing, for an access that waits a whole turn, is given in
the table below.

=====================================================  ===========
Step                                                   Ring cycles
=====================================================  ===========
frame received, request raised                         9
request to acknowledge (30 ``clk_core`` cycles)        5
acknowledge synchroniser and the response edge         4
frame sent                                             8
total                                                  26
=====================================================  ===========

The 26th cycle is needed only where the acknowledge rises just after a ring
edge, which the clock-to-output delays of silicon give and a zero-delay run
does not. One cycle of margin makes 27, which also covers a ``clk_core`` as
slow as 100 MHz. The spacings at which the copy with the extra flops and the
unchanged RTL pass are given in the table below (frame spacing part of the
ring run, 8.333 ns unless named).

==============================  =========  =========  =========  ==========  ==========
RTL                             23         24         25         26          27
==============================  =========  =========  =========  ==========  ==========
unchanged                       fails      passes     \-         \-          passes
one more edge in each crossing  \-         fails      passes     passes      passes
==============================  =========  =========  =========  ==========  ==========

The copy passed at 25 and 26 ring cycles in 112 runs: ring start phases of
0 to 41 ns, ring offsets of 0, 50, -400 and +400 ppm, at 8.333 and 7.5 ns.
At 24 it failed with seeds 1 to 6 at 8.333 and 7.9 ns (32 and 29 failed
checks).

3. Test
=======

``make bench-late-crossings`` (``tb/late_crossings.sh``, ``tb/README.rst``
section 9) applies ``tests/crossings/ring_handshake_late.patch`` to a copy
of the RTL and runs the frame spacing part of the ring run on it
(``+spacing_only``). The run must pass at 8.333 and 7.5 ns at the bench's
spacing, now 27 ring cycles (``+ring_spacing``), and fail at 24, the
spacing before the mend::

    crossing pass ring_handshake_late at 8.333 ns
    crossing pass ring_handshake_late at 7.5 ns
    crossing seen ring_handshake_late with +ring_spacing=24: BENCH FAIL [67012000] master write in OFF at phase 15: the frame 24 ring cycles after it was lost

The script was seen failing on two bad headers: a rule of 24 ring cycles
(``CROSSING FAIL`` at both periods) and an earlier rule of 26 that the copy
passes (``CROSSING MISSED``). CI runs it as its own step.

The faulty copy ``ring_spacing_held_ack`` now fails at the new spacing
("``ID`` read 27 ring cycles after the write was lost"), and
``make bench-faults`` saw 39 of 39 copies. Every bench run passed at 8.333,
7.9 and 7.5 ns, and a sweep of 24 drawn clock settings (seed 106, 288 runs)
had no failure.

4. Statements at the ports
==========================

Interface section 3.2 said that a message in the transmit FIFO is lost at
``rst_core_n``, and also that the link side enters reset two or three
``clk_lnk`` edges after the assertion. A message that the transmitter takes
before then is sent whole, and the section now says so. The integration
notes (section 5) now require ``test_mode`` to change only while the three
reset ports are asserted, since each link FIFO side's reset follows the port
resets in test mode. Both were corrected from runs reported against release
3.0 with ``LINK_CTRL.copies`` 4 to 7 and with ``test_mode`` lowered after
the resets. Those runs are not part of the project's bench, and no test was
added for them.

5. Sign-off
===========

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean clone of
``48008a4``, the commit of the mend and its test, with an empty build folder
(31.9 minutes, exit 0). It built both layouts again, byte for byte release
3.0's (slice DEF ``a730d746``, top DEF ``a9baf285``), and signed them off
with the new bench::

    SIGNOFF PASS tru_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tru_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed in the same call, and the record check compared 23 of
23 figures with ``runs/signoff.csv``. The figures equal run 27's: setup
+1.136 ns and hold +0.098 ns at the top, coverage 98.5 % and 97.5 %,
mutants 27 of 30 and 19 of 20 (top), 99.2 % and 98.1 %, 27 of 30 and 18 of
20 (slice by the top bench). Before it, the sign-off command's lock, design,
bench, coverage and mutant checks passed on the working tree at both levels
(slice with its own bench: 99.6 % and 99.4 %, 30 of 30 and 19 of 20).

CI (``bash .ci/run``, empty HOME) passed on a clean clone of ``7d4d9de``,
14 steps, 0 failed, in 649 s; the new step ``bench_late_crossings`` took
5 s.

6. Not run and open
===================

* No zero-delay run shows the 26th busy cycle of the budget in section 2.
* The two statements of section 4 have no bench run.
* The trailer sweep's failure in sweep seed 104 (run 27 section 3) stays a
  listed miss, its cause not traced.
* The hand-off views and their check, the kit's extra DRC rules on the top
  GDS, density rules and ``make flow-timing`` were not run for release 3.0.
