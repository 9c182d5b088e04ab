=====================================================================
22: Parasitics at each corner, the router's wire loops, release 1.1
=====================================================================

Release 1.0 timed every corner after routing on one nominal extraction, in
the flow and in its hand-off SPEF files, and the router left wire loops at
the top. This run changes the stages after routing to extract as sign-off
does, writes the hand-off parasitics by corner, routes the looped nets
again, and builds both levels with the planned core clock trunk of run 21.
Every layout was built by ``make final-top`` at 8 threads. The RTL is still
that of commit ``a6cb0de``, and the slice's layout is unchanged: its final
DEF is byte for byte that of run 20.

Parasitics in the flow
======================

The final stage and the top's ECO stages extracted with the kit's rules,
wrote one SPEF and read it at the slow and the fast corner alike. Sign-off
extracts with the technology LEF's cut resistances (20 ohm a Via1 cut, where
the platform's RC script leaves 2 ohm in the database) and scales the
capacitance by 1.12 at slow and 0.88 at fast. On the top of run 20 the flow
therefore read +0.781 ns of slow setup where sign-off read +0.454 ns.

The layout tool's own extraction was tried first, on the top of run 20 at
the slow corner in ``func_on``, timed against sign-off's +0.454 ns. The
tool's timer on sign-off's own SPEF read +0.454 ns, so the gap lies in the
parasitics. The results are given in the table below.

=============================================  ===========  ===========
Extraction                                     Wire (pF)    Setup (ns)
=============================================  ===========  ===========
Sign-off's, nominal                            424.6        +0.454
Flow, nominal, platform via values             433.7        +0.781
Flow, LEF cut resistances                      433.7        +0.743
Flow, LEF cut resistances, capacitance x1.12   433.7        +0.377
Flow, older engine (79f63564), same            425.2        +0.442
=============================================  ===========  ===========

The older engine came closest, but on the first layout of this run it still
read the top's slow setup 20 ps (functional modes) and 30 ps (scan shift)
below sign-off's. The stages after routing now write the layout as DEF and
run OpenROAD's extractor on it with the kit's rules and the LEF's cut
resistances (``flow/common/parasitics.tcl``, ``extract_rc.tcl``), and write
the capacitance times 1.12 for slow, 1 for typical and 0.88 for fast. The
slice's typical SPEF from the flow equals sign-off's line for line.

The port budgets count from the registers' mean clock arrival, so a session
that reads its constraints before the wires times its ports on unloaded
clocks. With sign-off's own SPEF read after the constraints, the slice's
scan-shift hold at slow read +0.259 ns against sign-off's +0.201 ns. Every
stage after routing now reads the constraints again once the wires are in,
and the wires again after them for the loads that the constraints set. The
hold stage reads each mode's constraints this way, and each of its six
scenes takes its own corner's file.

The flow's worst slacks of every mode and corner, from ``make flow-timing``
on the final layouts, are given in the table below beside the sign-off's
whole runs of this run.

::

  =========  ==========  ======  ========  ========  ======  ========  ========  ======
  Level      Mode        Corner     Setup  Sign-off      ps      Hold  Sign-off      ps
  =========  ==========  ======  ========  ========  ======  ========  ========  ======
  tru_slice  func        slow      +1.322    +1.322      +0    +0.351    +0.351      +0
  tru_slice  func        typ       +2.880    +2.880      +0    +0.218    +0.218      +0
  tru_slice  func        fast      +3.582    +3.581      +0    +0.122    +0.122      +0
  tru_slice  scan_shift  slow     +23.989   +23.988      +1    +0.201    +0.201      -1
  tru_slice  scan_shift  typ      +25.148   +25.148      +0    +0.115    +0.115      +0
  tru_slice  scan_shift  fast     +25.791   +25.791      +0    +0.059    +0.059      +0
  tru_top    func_on     slow      +0.839    +0.811     +28    +0.262    +0.262      +0
  tru_top    func_on     typ       +2.315    +2.315      +0    +0.157    +0.157      +0
  tru_top    func_on     fast      +2.994    +2.994      +0    +0.100    +0.104      -4
  tru_top    func_off    slow      +0.937    +0.937      +0    +0.262    +0.262      +0
  tru_top    func_off    typ       +2.315    +2.315      +0    +0.157    +0.157      +0
  tru_top    func_off    fast      +2.994    +2.994      +0    +0.100    +0.104      -4
  tru_top    scan_shift  slow     +18.072   +18.105     -33    +0.262    +0.262      +0
  tru_top    scan_shift  typ      +18.739   +18.759     -20    +0.157    +0.156      +0
  tru_top    scan_shift  fast     +19.124   +19.138     -14    +0.100    +0.104      -4
  =========  ==========  ======  ========  ========  ======  ========  ========  ======

  FLOW TIMING FAIL: more than 20 ps apart, tru_top func_on slow setup: flow +0.8391 ns, sign-off +0.8110 ns
  FLOW TIMING FAIL: more than 20 ps apart, tru_top scan_shift slow setup: flow +18.0724 ns, sign-off +18.1049 ns
  FLOW TIMING FAIL: more than 20 ps apart, tru_top scan_shift typ setup: flow +18.7389 ns, sign-off +18.7594 ns

Twenty-seven of the 30 figures lie within 20 ps. The three others differ in
the timers, not in the parasitics, since the flow's SPEF files are the
sign-off's:

* ``func_on`` at slow, flow 28 ps better. On the worst path
  (``u_trig_seq.u_pwr_seq.clamp_en_q`` to ``u_reg_ring.u_file.rsp_rdata[7]``)
  the NOR gate ``u_clamp3.u_run_open`` has its other input held at 0 by
  ``test_mode``. Sign-off's timer gives its output a slew of 0.107 ns and
  the layout tool's 0.045 ns, with the same delay, and the next OR gate
  then takes 0.283 against 0.255 ns. ``func_off`` holds the clamps and
  times other paths, and agrees to the picosecond.
* ``scan_shift`` at slow and typical, flow 33 and 20 ps worse. The worst
  paths are the ring outputs, whose port budgets count from a reference
  register. The layout tool derates that register's clock path early and
  credits the common part back, and sign-off's timer takes it late without
  the derate, 26 to 33 ps of the leaf buffers' 5 % derates.

The hold stage and its guard run in the layout tool, so they read the
first kind of path up to 28 ps better than sign-off. The top's setup margin
in the flow is 0.1 ns. ``make flow-timing-selftest`` times the top at slow
on the nominal SPEF, as the flow did before, and the table fails it
(+1.049 against +0.811 ns).

Hand-off parasitics
===================

The views and the hand-off now take the final stage's files of each corner.
``make handoff-check`` read every mode and corner with the hand-off and the
sign-off parasitics 0 ps apart in worst setup and hold, and the hand-off
SDCs within 3 ps of sign-off's figures. The check now fails beyond 20 ps
between the two sets of parasitics (``HANDOFF_TOLERANCE_PS``). With the
top's nominal SPEF planted as its slow one, ``make handoff-selftest`` found
``func_on`` at slow at +1.050 against +0.811 ns and stopped, and its five
other faults stopped it as before.

Wire loops
==========

The router's wiring check listed 35 wire loops on the top after detailed
routing of run 20 and 20 after the ECO stages. None was on a clamp cell's
own pin. 31 were on the ``A`` pin of an ``sg13g2_antennanp`` diode, whose
pin is two Metal1 pads joined by a bar, placed beside the first load of a
slice output net (``u_clampN.slice_*``, mostly a repair buffer). The router
ran Metal1 from the load's pin onto the diode's bar and also entered the
diode's pad by a via, so wire and pin closed a ring, and its final cleanup
kept them. The four others were the same on flip-flop pins. Routing the
whole top with Metal2 as its lowest layer removed every loop but moved the
clock nets onto other layers and cost 5 ps of hold, and holding only the
2,212 diode nets above Metal1 cost 31 ps of setup, so neither was kept.

The detailed route stage now takes the nets that its first route left with
a loop, holds their wires above Metal1 while their pins keep Metal1 access,
and routes them again (``LOOP_NET_LAYERS`` at the top, the hook in
``tools/``). In this run the first route left 12 nets with loops, and the
wiring check found none after the second route, after each ECO stage and in
the final layout. The router's own DRC count was 0 in every stage.

Core clock
==========

Run 21 traced why the grid change of run 20 moved the top's tree stage, and
planned the core clock's trunk from the floorplan. The figures of
``clk_core`` at the slow corner, by ``scripts/clock_tree_report.tcl`` on the
final netlist with the sign-off's slow SPEF and the ``func_on``
constraints, are given in the table below. Stages count the cells from the
port, the clock gate included. Arrivals are late, in ns.

========================  ===============  ===============
Figure                    Run 20           Run 22
========================  ===============  ===============
Register stages           12               14 to 16
Register arrival, min     2.491            2.214
Register arrival, mean    2.537            2.304
Register arrival, max     2.608            2.393
Register spread           0.117            0.178
Slice clock pins          1.295 to 1.303   1.002 to 1.008
Slice pin stages          6                5
SRAM clock pins           2.547 to 2.567   2.300 to 2.340
========================  ===============  ===============

The trunk's taps and delay buffers make the register paths deeper, and the
registers' mean arrival follows the slice pins by the slices' own latency
as before. Launch and capture of the worst ``func_on`` path share the trunk
down to ``clk_trunk_pair2`` and get 0.139 ns of common path credit.

Top before and after
====================

The top's figures of release 1.0 and of this run are given in the table
below, from the sign-off's whole runs.

==============================  ======================  ======================
Figure                          Run 20                  Run 22
==============================  ======================  ======================
Cells, final                    33,694                  33,687
Cell area (um2)                 649,777                 658,716
Setup WNS, slow (ns)            +0.454                  +0.811
Hold WNS, worst corner (ns)     +0.087                  +0.104
Power at the workload (mW)      307.6                   310.9
Drop VDD_AON                    7.05 mV, 0.59 %         7.50 mV, 0.62 %
Drop VDD_CAP                    5.50 mV, 0.46 %         5.50 mV, 0.46 %
Drop VSS                        8.72 mV, 0.73 %         9.06 mV, 0.75 %
Global route, over capacity     1 track on 1 edge       23 tracks on 22 edges
Router wire loops, final        20                      0
Hold stage                      1 endpoint, 85 cells    6 endpoints, 172 cells
DRC, extra rules                0                       see below
==============================  ======================  ======================

The worst setup is now ``u_trig_seq.u_pwr_seq.clamp_en_q`` to
``u_reg_ring.u_file.rsp_rdata[7]``, through a clamp select and the register
file's read multiplexer. Global routing ends with 22 gcell edges over the
router's reduced capacity, all with free tracks (run 21's layout with the
trunk had 54). The tightest area is at
(2707, 1282) um, beside the east end's SRAMs, at 97 % of what detailed
routing can fill, and detailed routing left no violation. The hold stage
now sees the fast corner's smaller capacitance and finds more endpoints.

Release runs
============

The top's figures were written to ``runs/signoff.csv`` by a whole run with
``--record`` (SIGNOFF PASS, 30 checks), at commit ``7528596``. The slice's
layout and figures are unchanged, and its whole run on this flow passed with
its record check (SIGNOFF PASS, 30 checks, the kit's extra DRC rules
included). The top's DRC with the kit's extra rules ran in a run of its own
(``signoff/tru_top.drc_extra.toml``, own output folder) on the new GDS: 862
rules in 2,066 s, no marker.

A clean clone of ``7528596``, with an empty build folder, then ran ``make
signoff SIGNOFF_FLAGS="--release -j 8"`` on ten cores: both levels from the
RTL to GDS, the whole sign-off of each with the release bars, and the
project's own checks. The clone's DEF, netlist, LEF and Liberty views of both
levels equal the working build's byte for byte, their SPEF files differ
only in the date line, and their GDS files compare equal cell for cell and
shape for shape. The release runs' record check found every figure equal to
the record. Their results are given in the table below.

==============================  ======================  ======================
Figure                          Slice                   Top
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 30        SIGNOFF PASS, 31
Setup WNS, slow (ns)            +1.322                  +0.811
Hold WNS, worst corner (ns)     +0.059                  +0.104
Power at the workload (mW)      64.1                    310.9
Worst drop                      0.034 % (VSS)           0.75 % (VSS)
Lines, branches                 99.2 %, 98.1 %          98.2 %, 97.4 %
Mutants, all and control        27 of 30, 15 of 20      27 of 30, 17 of 20
==============================  ======================  ======================

The own checks passed in the clone, and on the working build ``make -k
checks checks-selftest`` passed too, where every selftest found its fault. The drop sums of both levels are 0.63 % on
VDD_AON, 0.48 % on VDD_CAP and 0.79 % on VSS, against 1.6 %. Flat timing
reads +0.811 ns of setup at slow and +0.063 ns of hold at fast, the latter
inside a slice. Scan shift passes through all 5 slice and 29 top chains,
and the memory test reads 0x10F. ``make handoff handoff-check
handoff-selftest``, ``make flow-timing-selftest``, ``make
eco-hold-guard-selftest``, ``make clock-domains-check`` and ``make
clock-domains-selftest`` passed on the same layouts. ``make flow-timing``
fails on the three figures given above.

Not run and open points
=======================

* Three of the 30 flow and sign-off figures lie 20 to 33 ps apart, as given
  above. The timers differ there, and the layout tool's timer can't be
  changed from the flow.
* Repair still moves data cells off the supply rails that sag most, by the
  grid (run 21), so data paths and setup still move with the grid.
* The registers pass 14 to 16 cells of clock tree, where run 20's had 12,
  and their arrival spread is 0.178 ns against 0.117 ns.
* Density rules were not run at either level, as their configurations set.
