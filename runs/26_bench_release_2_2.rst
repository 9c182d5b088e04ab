================================================================
26: Release 2.2, the bench at every clock ratio
================================================================

The next speed grade runs ``clk_core`` at 7.5 ns, and its closure holds the
bench unchanged, so the bench must first be right at that clock. Release 2.1's
bench passed every run at 8.333 ns, where ``clk_ring`` is exactly 6.0 core
periods and ``clk_lnk`` 1.2, so every crossing met the core at the same few
phases in every attempt. With ``clk_core`` at 7.5 ns, its link run failed its
clear sweep and its resets run its transmit drop::

    BENCH FAIL [690089000] clear sweep: outcomes bbbbbbaaa, expected one meeting between triggers before and after the clear
    BENCH FAIL [20839000] no transmit drop counted during link reset

The RTL and the layouts of release 2.1 are unchanged; release 2.2 is the
revised bench and its sign-off. The bench now runs ``clk_lnk`` and
``clk_ring`` free with a frequency offset of each run's own (0 to 400 ppm,
``tb/README.rst`` section 1), so that their phase to ``clk_core`` walks
through every relation during a run.

1. Failures and their causes
============================

The offsets alone, at 8.333 ns, failed the link and resets runs as well, and
drawn settings of period, offsets and phases (``tb/sweep.sh``) failed four
runs of the release RTL and ECO 2's ``armsource``. Each failure was traced in
the waveform or in printed edge times to a plan of the bench that assumed one
crossing latency. None is a fault of the RTL: in every traced case the RTL
did what the interface specification gives. The causes are given in the
table below.

==============================  ===============================================================
Failure                         Cause
==============================  ===============================================================
link, meeting sweep (order,     The first beat was placed on a fixed grid of 12.9 + 10.0 k ns.
equal, earlier stamp, mark      At -350 ppm the link edges drift 3.5 ns per 10 us from it, so
time)                           the first core edge after the message's FIFO entry moved by one
                                edge between attempts. At 8.333 ns, 294604.753 ns entry against
                                a planned 294597.9 ns put the take one edge late, and the
                                attempt taken as the meeting did not meet.
link, clear sweep               The rearm frame was placed on a fixed 38.7 + 50 k ns grid and
                                its base taken 375 ns after the first byte. The request rises
                                500 ns after it; at 8.333 ns those 125 ns always hold 15 core
                                edges, at 7.5 ns 16 or 17 by phase, so the distance ran
                                5, 5, 4, 2, 2, 1, -1, -1, -2 and skipped the meeting.
resets, transmit drop           The link reset was asserted after the third beat of the first
                                forward, expecting the second forward still unpushed. At
                                7.5 ns the push came 3.75 ns before the reset, so nothing was
                                dropped, which the specification allows (section 3.2).
power, sparse window            The window is 356 cycles of random changes; where the random
                                sequence stands depends on the ring accesses' core edges. It
                                came to 433 beats at 7.9 ns against the bench's own bound of
                                400 (mean about 390).
linkclear, no phase places      A fixed 2.5 ns core hold or 4 ns link hold before the next ring
the meeting                     slot, which moves the request by 50 ns: near 7.92 ns the two
                                cancel and eight tries never reached a good phase.
random, packet not finished     A drain of 5,094 records at 7.547 ns needed more than the fixed
                                60,000 cycles.
reepoch, ``REEPOCH`` sweep      Ten one-cycle steps no longer cover the 10.7-cycle message
                                period at 7.5 ns, and the meeting could not be seen at all.
ring, enables in ``RELOAD``     The write was timed assuming 6 core cycles a ring cycle; the
                                check passed whether or not the write was held.
armsource (ECO 2), rearm and    The link run's grids (above); 61 and 29 of 96 drawn settings.
equal-stamp sweeps
==============================  ===============================================================

The ring and reepoch plans passed in the drawn settings but would not have
seen their meeting; two faulty copies (section 3) pass release 2.1's bench.

2. Bench changes
================

Every plan that depends on which core edge a crossing lands on now places
it from the measured edges of the clocks: ``clk_core`` from its last two
edges, ``clk_lnk`` and ``clk_ring`` from their last edge and the run's
period. A link message enters the receive FIFO at the link edge 8.5 periods
after its first beat, and a ring frame raises its request 9.5 ring periods
after its first byte (interface 6.1 and 7.2); where a crossing would fall
within the margin of a core edge, a later edge is used or one clock is held
low for a few nanoseconds. Each sweep still finds its meeting from the ports
and checks every attempt exactly against the model. The changes are given in
the table below.

====================  ======================================================================
Run                   Change
====================  ======================================================================
link                  Messages and rearms start at planned edges; the leads count from the
                      first core edge after the crossing (``CLEAR_LEAD`` 0, ``FREEZE_LEAD``
                      4); the freeze sweep is centred on the clear sweep's meeting.
linkclear             One hold, sized to centre the crossing, while the frame goes out;
                      link edges from the run's period.
resets                A link reset after each of the first eight core edges that follow a
                      message's entry (none at the first, at most one drop each, one at
                      least); a ``LINK_DELAY`` write across a core reset before and after
                      the ring node sees its acknowledge.
power                 The sparse window's words are held once its packet could reach 400
                      beats (381 to 383 beats in every setting).
reepoch               Fourteen writes placed -3 to +10 edges from the burst's first message;
                      the converted stamps give the load edge, late at one distance only.
ring                  The enables write taken ten cycles into ``RELOAD`` from the edges,
                      and acknowledged more than 26 cycles after it was taken.
random                The drain waits 16 cycles a record plus a beat a ready cycle.
armsource (ECO 2)     Ring accesses and the held stamp's re-epoch from the run's periods
                      and the link run's plans; the power run's ``PWR_STATUS`` read placed
                      ten cycles into ``RELOAD``.
====================  ======================================================================

The check benches ``tb/xcheck_tb.sv`` and ``tb/netsim_tb.sv`` take
``+period_ns`` and run the same offset clocks; none of their plans depends
on a crossing latency. ``tb/slice_tb.sv`` has one clock and was left as it
was.

3. Faulty copies and surviving mutants
======================================

Each changed plan and sweep was seen failing on a faulty copy of the RTL
that breaks its meeting rule; the 29 copies are the patches of
``tests/faults/bench``, listed in ``tb/README.rst`` section 7, and
``make bench-faults`` requires each named run to fail with its line and the
same run on the unchanged RTL to pass::

    fault seen reepoch_message_second: BENCH FAIL [380674000] REEPOCH sweep: no message distance explains the delayed loads (00000000000000)
    fault seen ring_reload_unheld: BENCH FAIL [586494000] enables written during RELOAD acknowledged between edges 4 and 10 after the edge that took it
    fault seen resets_drop_uncounted: BENCH FAIL [35280000] no transmit drop counted in 8 link resets across a forward
    bench faults: 29 of 29 seen, 10 s

A thirtieth copy, ``bench_delay_rounded``, breaks the bench's own time
precision (section 7); with it, ``make bench-faults`` printed
``bench faults: 30 of 30 seen, 43 s``.

Release 2.1's bench passes on ``reepoch_message_second`` and
``ring_reload_unheld``. The sign-off draw left five mutants at the top and
seven in the slice. Tests were added for five of them: the random run now
crosses three carries of the hub time with the write pointers read while
lines are open (top 103 and 107, slice 108), the quiet run's key record
shows in the upload (slice 94), the bist run times its ``BIST_STATUS`` reads
against the done bits (slice 93), and the slice bench cuts memory tests by
one-edge resets (slice 109, which counts only in the slice's extra bench).
The other six cannot be shown at the ports, for the reasons in
``tb/README.rst`` section 8; for the first two an induction proof of
equality at every cycle was run in a scratch folder and is not part of the
repository. The slice bench now also reads one lane in consecutive cycles,
which shows a buffer SRAM clocked on the falling edge
(``make slice-reads-selftest``), a mutant that the top cannot show.

4. Runs at each period
======================

Every run passes with ``clk_core`` at 8.333, 7.9 and 7.5 ns on the release
RTL (11 runs) and on ECO 2's patched RTL (12 runs), in the project's
simulator, and at 7.5 ns in a Verilator build as the sign-off command makes
it. Over the work, drawn settings of period, offsets and phases were run in
both simulators on every stage of the bench; the last stages' sweeps, in
runs over 48 settings each, are given below. The two bist failures of the
seeds marked below were the timed ``BIST_STATUS`` read, whose ring slots near
8.333 ns all fell within the margin for many cycles; the plan now moves the
core phase in that case, and each failing setting then passed.

===========  ==========  =========  ===========  ========================================
Seed         Design      Simulator  Runs         Result
===========  ==========  =========  ===========  ========================================
21, 22, 23   top         Verilator  3 x 528      0 failed (before the mutant tests)
31, 32       ECO 2       Verilator  2 x 576      0 failed (before the mutant tests)
61, 62       both        simulator  528, 576     0 failed (before the mutant tests)
71, 74       top         both       2 x 528      1 and 2 bist failures, fixed
75, 76       ECO 2       both       2 x 576      1 bist failure, fixed; 0 failed
81           top         simulator  528          0 failed (final bench)
82           ECO 2       simulator  576          1 bist failure (bench of ``9346f10``), traced
82           ECO 2       simulator  576          0 failed (bench with its time precision)
91, 95       top         simulator  2 x 528      0 failed (bench with its time precision)
92           ECO 2       simulator  576          0 failed (bench with its time precision)
93           top         Verilator  528          0 failed (bench with its time precision)
94           ECO 2       Verilator  576          0 failed (bench with its time precision)
===========  ==========  =========  ===========  ========================================

Section 7 traces the seed 82 failure. With the bench's time precision
declared, every run again passes at 8.333, 7.9 and 7.5 ns on both RTLs in
the project's simulator (``make bench-periods``) and at 7.5 ns in the
Verilator build, and the 30 faulty copies are all seen (43 s).

The check benches pass at the three periods (``make check-periods``) on the
RTL, and on release 2.1's netlists at the three periods
(``xcheck-netlist``, ``clampcheck-netlist``, ``bistsim``).

5. Sign-off of release 2.1's layouts with the revised bench
===========================================================

Release 2.1's layouts were built from a clean clone of ``b64d57a``; the
DEF files of the slice, of release 2.0's top and of the ECO equal release
2.1's byte for byte (``a730d746``, ``97bd62f6``, ``8eacdc66``). A whole
sign-off of each configuration with ``--record`` then passed with the bench
as it stood before the mutant tests::

    SIGNOFF PASS tru_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tru_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tru_top-eco2: 31 passed; not applicable: rebuilt, faults, record

The ECO's run passed ``bench`` (17 items) and ``gatesim`` (24, the final
netlist among them) with the offset clocks. The record it wrote,
``runs/signoff.csv``, is byte for byte the file of release 2.1, because the
workload run keeps the stated periods and every other figure comes from the
unchanged layouts. The bench figures against release 2.1 are given below.

=================================  ===========  ===========
Figure                             Release 2.1  This bench
=================================  ===========  ===========
Probe words recorded per 1000      1000         1000
Mark latency, cycles               6            6
Arm latency, cycles                7            7
Drain cycles per record            13.83        13.83
=================================  ===========  ===========

6. What failed or went unchecked
================================

* The release runs (``make signoff SIGNOFF_FLAGS=--release`` on a clean
  clone of the final commit) were not made: the work reached the final bench
  too late in the session to finish them and CI within its time. There is
  therefore no release 2.2; release 2.1 stays the current release, and its
  layouts and RTL are unchanged.
* The whole sign-off runs of section 5 used the bench before the mutant
  tests of section 3 and the last fix of the bist plan. The final bench ran
  the sign-off command's lock, design, bench, coverage and mutant checks of
  the top and of ECO 2 in CI, and those of the slice once (README).
* On the final bench, setting 43 of seed 82 (ECO 2's bench) failed once in
  the bist run: ``no ring slot places the BIST_STATUS read 5128 edges after
  the request``. It stays a listed miss of that plan; its cause was not
  traced.
* CI passed on a clean clone of ``9346f10`` (16 passed, 0 failed, 722 s).
  Coverage and mutants of the final bench: top 98.4 % and 97.6 %, 28 of 30
  and 19 of 20; ECO 2 98.4 % and 97.7 %, 28 of 30 and 19 of 20; slice by its
  own bench 99.2 % and 98.1 %, 27 of 30 and 18 of 20 (release 2.1: 27 of 30
  and 15 of 20 for the slice, 17 of 20 control mutants for the top).
* No RTL fault was found, so nothing was added to ``signoff/pending``.
* The hand-off views were not written again, and the kit's extra DRC rules
  not run, since the layouts are release 2.1's.
* Weaknesses left, in ``tb/README.rst`` sections 6 and 8: no synchroniser
  that resolves either way near an edge is modelled; the freeze sweep is
  centred on the clear sweep's meeting; the 600-cycle leads of the workload
  and axi runs leave 31 to 38 cycles at 7.5 ns; the sparse window has no
  records after its trigger; no core reset is asserted during a drain; the
  carry windows of the random run rest on a re-epoch load about 7 edges after
  its last beat; three plan helpers predict core edges in three similar
  functions.

7. The bist miss: delays rounded to 1 ns
========================================

Setting 43 of seed 82 (ECO 2's bench, ``clk_core`` 7.5 ns, ``clk_lnk``
+462 ppm, ``clk_ring`` -192 ppm, phases 8.447 and 21.113 ns) failed the
bist run in the project's simulator::

    BENCH FAIL [168989000] no ring slot places the BIST_STATUS read 5128 edges after the request

The plan had chosen a ring slot whose request fell 0.500 ns after core edge
22,537 on the edges as they ran, and held ``clk_core`` for five periods
(37.5 ns) while the frame went out, so that the frame would be taken at
edge 22,535. Printing the hold's edges showed that it lasted 38.0 ns: the
core edges moved 0.5 ns later, onto the request's rising edge, and the
prediction fell inside its margin. The bench's class lies in the compilation
unit's scope, which the ```timescale`` directive of ``tb/tru_tb.sv`` does not
reach (IEEE 1800-2017, 3.14.2.3); the project's simulator gives that scope a
precision of 1 ns, so every delay of the class was rounded to a whole
nanosecond (37.5 ns to 38, the 1.3 ns and 2.9 ns phase steps to 1 and 3, the
0.01 ns after each core edge to none). The Verilator build, whose default
precision is 1 ps, ran the same delays exactly, which is why only the
project's simulator failed, and only where a rounded hold moved an edge onto
a planned crossing. No RTL fault is involved.

``tb/tru_tb.sv`` now declares ``timeunit 1ns`` and ``timeprecision 1ps`` in
that scope, and every run checks at its start that delays of 0.001 ns and
1.3 ns take exactly that long. The check was seen failing on the bench
without the two declarations (both delays rounded, in the quiet run) and is
kept as the faulty copy ``bench_delay_rounded`` (a precision of 1 ns), which
``make bench-faults`` requires to fail; in the Verilator build that copy's
delays are not rounded and its run passes, so it is seen in the project's
simulator only. The failing setting then passed, and the sweeps of section 4
were run again on this bench. All earlier runs in the project's simulator
(sections 1 to 4 and release 2.1's) had the rounded delays; the sign-off
command's bench, coverage and mutants, built with Verilator, had exact ones.
