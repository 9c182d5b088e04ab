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
81           top         simulator  528          0 failed (bench of ``9346f10``)
82           ECO 2       simulator  576          1 bist failure (bench of ``9346f10``), traced
82           ECO 2       simulator  576          0 failed (bench of ``b53311c``)
91, 95       top         simulator  2 x 528      0 failed (bench of ``b53311c``)
92           ECO 2       simulator  576          0 failed (bench of ``b53311c``)
93           top         Verilator  528          0 failed (bench of ``b53311c``)
94           ECO 2       Verilator  576          0 failed (bench of ``b53311c``)
82           ECO 2       simulator  576          0 failed (final bench, ``7da5ea3``)
93           top         Verilator  528          0 failed (final bench)
96           top         simulator  528          0 failed (final bench)
97           ECO 2       Verilator  576          0 failed (final bench)
===========  ==========  =========  ===========  ========================================

Section 7 traces the seed 82 failure. With the bench's time precision
declared, every run again passes at 8.333, 7.9 and 7.5 ns on both RTLs in
the project's simulator (``make bench-periods``) and at 7.5 ns in the
Verilator build, and the 30 faulty copies are all seen (43 s; 34 s on the
final bench, where every run again passes at the three periods).

The check benches pass at the three periods (``make check-periods``) on the
RTL, and on release 2.1's netlists at the three periods
(``xcheck-netlist``, ``clampcheck-netlist``, ``bistsim``).

5. Sign-off of release 2.1's layouts with the revised bench
===========================================================

Whole runs with the bench before the mutant tests
-------------------------------------------------

Release 2.1's layouts were built from a clean clone of ``b64d57a``; the
DEF files of the slice, of release 2.0's top and of the ECO equal release
2.1's byte for byte (``a730d746``, ``97bd62f6``, ``8eacdc66``). A whole
sign-off of each configuration with ``--record`` then passed with the bench
as it stood before the mutant tests::

    SIGNOFF PASS tru_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tru_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tru_top-eco2: 31 passed; not applicable: rebuilt, faults, record

The record it wrote, ``runs/signoff.csv``, is byte for byte the file of
release 2.1, because the workload run keeps the stated periods and every
other figure comes from the unchanged layouts.

Release runs of the final bench
-------------------------------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of
``7da5ea3`` with an empty build folder built the three layouts, whose DEF
files again equal release 2.1's byte for byte (``a730d746``, ``97bd62f6``,
``8eacdc66``), signed off the three configurations with the release bars and
compared the record, and ran every own check in the same call (47.9 min,
exit 0)::

    SIGNOFF PASS tru_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tru_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tru_top-eco2: 32 passed; not applicable: rebuilt, faults

The record check compared 23 of 23 figures in each configuration with
``runs/signoff.csv``, which is unchanged. The bench passed 13, 16 and 17
items and the gate simulation 20, 22 and 24 (the final netlists among them,
from four initial states). Excerpts of the own checks of the same call::

    SCANSIM PASS (5 slice chains; 29 top chains on release 2.0 and on the ECO)
    VDD_AON 0.626 / 0.627 %, VDD_CAP 0.481 %, VSS 0.798 / 0.799 % of 1.60   IRSUM PASS
    FLAT TIMING PASS (release 2.0 and ECO)
    die 1742.40 x 1164.24 1.4966, core 1.4981   SHAPE PASS
    CHAIN TRACE PASS: 3986 flops in 5 chains (slice), 6417 in 9 (top), 6426 with 9 used spares (ECO)
    PIVOTS PASS: 7 pivots, 0 failed
    XCHECK PASS, NETSIM PASS, floorplan check passed

The first release run, on a clean clone of ``b53311c``, passed ``tru_slice``
and failed the gate simulation of both tops (section 7); nothing else
differed.

The bench figures and the function checks against release 2.1 are given
below; release 2.1's come from its release runs (runs 24 and 25), release
2.2's from the release runs above.

=================================  ===========  ===========
Figure                             Release 2.1  Release 2.2
=================================  ===========  ===========
Probe words recorded per 1000      1000         1000
Mark latency, cycles               6            6
Arm latency, cycles                7            7
Drain cycles per record            13.83        13.83
Top coverage, lines and branches   98.4, 97.6   98.4, 97.6
ECO 2 coverage                     98.4, 97.7   98.4, 97.7
Slice coverage (own bench)         99.2, 98.1   99.2, 98.1
Top mutants, all and control       27/30 17/20  28/30 19/20
ECO 2 mutants                      28/30 17/20  28/30 19/20
Slice mutants (own bench)          27/30 15/20  27/30 18/20
=================================  ===========  ===========

The top's coverage is that of release 2.0's RTL, which release 2.1 keeps
for ``tru_top``. The bench figures are unchanged because the workload run
keeps the stated clock periods with no offset.

6. What failed or went unchecked
================================

* On the bench of ``9346f10``, setting 43 of seed 82 (ECO 2's bench) failed
  the bist run in the project's simulator; section 7 gives the cause, a
  bench fault, and its fix. The first release run then failed the gate
  simulation on the fix's own side effect (section 7), fixed in
  ``7da5ea3``.
* Every run in the project's simulator before ``b53311c`` had its bench
  delays rounded to 1 ns; the sweeps and faulty copies of sections 3 and 4
  were run again on the final bench only as far as the table of section 4
  shows (seeds 82, 93, 96 and 97, and all 30 copies).
* No RTL fault was found, so nothing was added to ``signoff/pending``.
* The hand-off views were not written again, and the kit's extra DRC rules
  not run, since the layouts are release 2.1's byte for byte.
* ``bench_delay_rounded`` is seen in the project's simulator only; the
  Verilator build does not round the class's delays with it.
* Weaknesses left, in ``tb/README.rst`` sections 6 and 8: no synchroniser
  that resolves either way near an edge is modelled; the freeze sweep is
  centred on the clear sweep's meeting; the 600-cycle leads of the workload
  and axi runs leave 31 to 38 cycles at 7.5 ns; the sparse window has no
  records after its trigger; no core reset is asserted during a drain; the
  carry windows of the random run rest on a re-epoch load about 7 edges after
  its last beat; three plan helpers predict core edges in three similar
  functions; six surviving mutants cannot be shown at the ports.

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

The first release run (clean clone of ``b53311c``) then failed the gate
simulation of both tops: seven runs of the synthesised top and three of the
final netlists failed from random initial state seed 2 or all ones, each by
a message on ``ltx`` before any was expected::

    BENCH FAIL [3072000] trigger forwarded while off: sent type 1 epoch 2 source 9 stamp 0x1d3a64daec38 crc 0xb4, expected type 0 epoch 0 source 3 stamp 0x000000123456 crc 0x1a

The precision check had run in the run's own thread before the ports were
first driven, so for its 1.301 ns the resets and link inputs were undriven,
and the netlists, whose flops start in a drawn state, came out of that time
with a message in flight. The RTL runs had not shown it. The check now runs
in a thread of its own (``7da5ea3``), the ports are driven at time 0 as
before, and the sign-off command's gate simulation passed 22 of 22 items on
release 2.0's top and 24 of 24 on the ECO's (``--only gatesim`` on the
first release run's layouts).
