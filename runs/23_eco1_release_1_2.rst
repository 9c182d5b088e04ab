================================================================
23: ECO 1, clearable link counters, release 1.2
================================================================

Release 1.1 counted link errors and returned messages in counters that only a
reset cleared. ECO 1 makes the five fields of ``LINK_ERR`` and
``LINK_RETURNS`` clearable by a ring write (``doc/interface.rst`` sections
7.3 and 10) and keeps the receive overflow flag on ``clk_core``
(``doc/eco.rst``). It is a functional ECO on the release 1.1 routed top: the
frozen RTL of ``a6cb0de`` and the release 1.1 scripts are unchanged, the RTL
and testbench changes are the patches ``eco/eco1_rtl.patch`` and
``eco/eco1_tb.patch``, and ``make final-eco1`` runs the scripted stage on the
release 1.1 database. The slice does not change. Every layout was built at 8
threads. The development build and both release clones gave the same ECO
DEF. The rebuilt release 1.1 slice has run 22's DEF byte for byte (SHA-256
``59bf96cf...``), and the rebuilt release 1.1 top gives run 22's sign-off
figures to the last digit (setup +0.811024 ns, hold +0.103893 ns, cell area
658,716.1 um2, wire 2,638,247 um).

1. Review and change
====================

The change, its crossing and the ECO plan were reviewed against the
specification before the patch was written. The nine findings are rows E1-1
to E1-9 of ``doc/design_review.rst``. The serious one was that the plan
removed the release's overflow register and its synchroniser, three flops
stitched into chains 25 and 27. They are reused instead, with their names and
chain positions, so the chains and the hand-off's chain lengths are those of
release 1.1.

The testbench, written from the specification, then found that six messages
sent into a stopped ``clk_core`` left the overflow flag clear (E1-10). The
plain toggle of the first patch changed back before the core had sampled it,
and the FIFO overflows only when the core is stopped or slow. The toggle now
changes again only after the core's copy has come back through a second
synchroniser, and overflows in the meantime wait as one pending change. The
``linkclear`` run fails on the first patch at six and eight messages and at
an overflow that waits for ``clk_lnk``, and passes on the second.

2. ECO figures
==============

``make eco1-estimate`` counted the ECO from the patched netlist before the
layout run. The sign-off goals were bounded from it: cells within a third
of the estimate and nets within a half, since a trial change had rerouted
321 nets against an estimate of 251. The figures are given in the table
below.

==================  ========  ==========  ==========  ==========
Figure              Estimate  Goal        Layout      Sign-off
==================  ========  ==========  ==========  ==========
Cells added         297       198 to 396  321         321
Cells removed       113       75 to 150   113         113
Cells resized       \-        \-          0           0
Cells moved         0         0           0           0
Nets rerouted       516       344 to 774  645         758
==================  ========  ==========  ==========  ==========

The stage copied the fan-in cones of 43 changed registers and added 10
flops. Cone logic that the start database already held, seen through its
buffers, inverter pairs and delay cells, was reused. The read mux of
``rsp_rdata[24]`` kept its cells, and only its leaf moved from the old
synchroniser's output to the new flag, after a SAT proof that the cone is
otherwise unchanged. Of the 321 cells added, 24 buffers came from the repair
round: ``clear_frame_errors`` had 9 loads (the new flop's own scan input is
the ninth), and the repair also buffered 8 long or coupled nets. Wire length
grew by 17,889 um to 2,656,136 um, 17,872 um of it on new nets. Each added flop
was clocked from a leaf of its own clock with room below the fanout of 8:
seven on ``clk_core`` and three on ``clk_lnk``. The router left no violation,
antenna or wire loop.

The picture below shows the die with the added cells in red and the removed
ones in blue, each drawn as a 12 um square (``doc/tru_top_eco1.png``, from
``scripts/eco_picture.py`` in ``make final-eco1``). They lie in the register
file and link logic west of the spine's centre.

.. image:: ../doc/tru_top_eco1.png

3. Before and after
===================

Release 1.1's figures are those of run 22's whole sign-off, the ECO's those of
the whole sign-off of ``tru_top-eco1`` on its layout (recorded with
``--record``). The worst slacks at every mode and corner are given in the
table below, in ns.

==========  ======  ===========  ===========  ==========  ==========
Mode        Corner  Setup, 1.1   Setup, 1.2   Hold, 1.1   Hold, 1.2
==========  ======  ===========  ===========  ==========  ==========
func_on     slow    +0.811       +0.789       +0.262      +0.262
func_on     typ     +2.315       +2.313       +0.157      +0.157
func_on     fast    +2.994       +2.992       +0.104      +0.104
func_off    slow    +0.937       +0.860       +0.262      +0.262
func_off    typ     +2.315       +2.313       +0.157      +0.157
func_off    fast    +2.994       +2.992       +0.104      +0.104
scan_shift  slow    +18.105      +18.106      +0.262      +0.262
scan_shift  typ     +18.759      +18.759      +0.156      +0.156
scan_shift  fast    +19.138      +19.138      +0.104      +0.104
==========  ======  ===========  ===========  ==========  ==========

The other figures are given in the table below.

==============================  ===========  ===========
Figure                          Release 1.1  Release 1.2
==============================  ===========  ===========
Cells in the final layout       33,687       33,895
Cell area (um2)                 658,716      661,050
Cells at synthesis              20,879       20,996
Power at the workload (mW)      310.85       310.92
Drop, VDD_AON                   0.62 %       0.63 %
Drop, VDD_CAP                   0.46 %       0.46 %
Drop, VSS                       0.75 %       0.76 %
Drop sum with the slice, VSS    0.79 %       0.79 %
Flat setup and hold, slow/fast  +0.811/      +0.789/
                                +0.063       +0.061
==============================  ===========  ===========

Setup at slow fell by 22 ps in ``func_on`` and by 77 ps in ``func_off``. The
``func_off`` path was traced in the layout tool on both final layouts with
the slow SPEF. Its worst path now runs from ``u_link_rx.u_fifo.rd_gray_q[0]``
to ``u_trig_seq.op_offset_q[47]`` (+0.860 ns). The first gate,
``_17988_``, compares the read pointer for the FIFO's empty flag, and the
copied counter cones reuse its output: the net ``_03805_`` went from 2 to 3
pins and from 3.7 to 25.3 fF, and the gate from 0.226 to 0.429 ns, so this
path fell from +1.171 to +0.860 ns. The ``func_on`` worst path still starts
at ``u_trig_seq.u_pwr_seq.clamp_en_q`` and crosses the register file's read
mux, now to ``rsp_rdata[3]`` (+0.789 ns) where it ended at ``rsp_rdata[7]``
(+0.811 ns). It was not traced further. Both stay well above the limit of 0,
and the flat hold of 0.061 ns is inside the slices.

4. Checks
=========

The ECO's whole sign-off gave SIGNOFF PASS with 31 checks passed, among them
``frozen`` (pins, pin order, outline, placement and clock tree unchanged but
for the 113 removed cells and the 10 added flops listed under ``except``),
``goals``, ``equiv`` and ``rtl`` against the patched copy, ``crossings`` with
the two overflow synchronisers, DRC (main rules) and LVS. The testbench on the
patched RTL reached 98.4 % of lines and 97.6 % of branches. Mutants: 27 of 30,
and 17 of 20 in control logic, with the one mutant drawn in the new code
caught by ``linkclear``. The six survivors are the release's own (reload
done, merge select, the SRAM clock, slice test and record).

The project's own checks on the ECO's layout (``make eco1-checks``) all
passed: scan shift through all 29 chains, the four-state check after reset on
the RTL and the netlist, the netlist simulations of the memory test and of an
off and on cycle, the drop sum (0.79 % on VSS), flat timing with the slices
in every mode at slow and fast, and the floorplan rules. The ECO stage itself
stops when a start cell moves, when the chains differ from release 1.1's, or
when an ECO net breaks a fanout, slew or capacitance limit
(``make eco1-chains-selftest`` shows the chain check failing on two swapped
flops). The equivalence checker proved the final netlist equal to the patched
RTL (``make eco1-equivalence``).

5. What failed on the way
=========================

* The first estimate copied the four slices into the cones, since the cone
  walk went through their pins: 350 cells and 963 start nets. Cones now stop
  at every macro and at every cell without a combinational arc.
* The first plan copied the whole read mux of ``rsp_rdata[24]`` (225 cells,
  the clamp gates among them) for a change of one leaf (E1-3).
* A delay cell on the overflow synchroniser's input was not seen through, so
  its first flop looked changed and the release's hold cell would have gone.
* A floorplan check run with the ECO's folder as the top's level rebuilt the
  release flow in that folder and overwrote the ECO's final database. It was
  rebuilt, with the same DEF, and ``make eco1-checks`` now reads the layout
  directly.
* The toggle of the first RTL patch lost an even number of overflows (E1-10).

6. Release runs and hand-off
============================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of commit
``6f2e059`` built the slice, the release 1.1 top and the ECO, ran the three
whole sign-off runs with the release bars and the own checks on both tops.
All three gave SIGNOFF PASS with the release bars: ``tru_slice`` with 30
checks, ``tru_top`` (release 1.1) with 31 and ``tru_top-eco1`` with 32, the
record check among them. Every own check passed on both tops, and
``make signoff`` ended with status 0. The ECO's final DEF
of the clone equals that of the development build. The first release clone,
of an earlier commit, passed the same three runs and checks, but its
``make handoff`` ran the top's hand-off in the ECO's folder without the ECO's
settings, rebuilt the release flow there over the ECO's database, and the
contents list then refused the GDS as not the signed-off one. The hand-off
now takes the ECO's settings, and a make of that folder without them stops.

``make handoff handoff-check handoff-selftest`` passed on the clone:
21 files for the top and 18 for the slice, every one of the 15 modes and
corners timed with both sets of parasitics, and every planted fault found. The hand-off constraints of the top give the sign-off's slack
within 1 ps at every mode and corner, and its parasitics within 0 ps, as the
table below shows (ns).

::

  =========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======
  Level      Mode        Corner     Setup   SO SPEF  Hand-off  SDC ps   RC ps      Hold   SO SPEF  Hand-off  SDC ps   RC ps
  =========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======
  tru_top    func_on     slow      +0.789    +0.789    +0.789      +0      +0    +0.262    +0.262    +0.262      +0      +0
  tru_top    func_on     fast      +2.992    +2.992    +2.992      +0      +0    +0.104    +0.104    +0.104      +0      +0
  tru_top    func_off    slow      +0.860    +0.860    +0.860      +0      +0    +0.262    +0.262    +0.262      +0      +0
  tru_top    scan_shift  slow     +18.106   +18.106   +18.106      +0      +0    +0.262    +0.262    +0.262      +0      +0
  tru_top    scan_shift  fast     +19.138   +19.137   +19.137      -1      +0    +0.104    +0.104    +0.104      +0      +0
  =========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======

CI (``bash .ci/run`` with an empty home) passed on a clean clone, 10 steps
and none failed, in 15.7 minutes on 5 cores, of which the ECO's bench,
coverage and mutants took 7.8 minutes.

7. Not run, and weaknesses
==========================

* The top's DRC with the kit's extra rules was not run on the ECO's GDS, as
  the sign-off configuration sets for a design of this size. Run 22 ran it on
  release 1.1 (no marker).
* The flow reads the ECO's slow setup in ``func_on`` 29 ps above sign-off, the
  timer gap that run 22 traced to a NOR gate with a held input.
* The ten added flops are off the scan chains, so their input logic is not
  covered by a scan test (``doc/integration.rst`` section 5).
* Only the DEF was compared between repeated builds of the ECO.
* The proof that allows the reconnected leaf runs on an open tool's SAT
  solver inside the estimate. The final netlist is proved by the equivalence
  checker and sign-off.
