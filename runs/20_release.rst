=============================================================
20: Slit rule at the top, and the release runs of both levels
=============================================================

The build folder had been emptied, so both levels were built again from a
checkout of the run 18 commits by ``make final-top``, eight threads on eight
cores. The slice and the top came out with run 18's figures (22,617 and
33,889 cells, 419,872 and 650,159 um2), and both levels passed a whole
sign-off run with the release bars. The top's DRC with the kit's extra
rules, which the top's sign-off leaves out at its size, then ran once on its
GDS (``signoff/tru_top.drc_extra.toml``) and found 14 markers. This run
fixed their cause in the top's power grid, built the top again and signed
off both levels with the release bars.

Extra rules on the top
======================

All 14 markers were of the slit rule, which allows no TopMetal1 or
TopMetal2 area wider than 30 um in both directions. They covered the whole
of the widest supply shapes, as given in the table below.

==========  =====  ================================================  ==========
Rule        Count  Shapes                                            Width (um)
==========  =====  ================================================  ==========
Slt.c.TM1   4      the west and east margin corridors, north and      32.84
                   south of the spine
Slt.c.TM2   2      the west and east margin corridors                 32.84
Slt.c.TM2   4      the VDD_CAP and VSS trunks at the die's west and   100.00
                   east edges
Slt.c.TM2   4      the trunks that widen into the centre channel      117.42
==========  =====  ================================================  ==========

The grid script (``flow/tru_top/pdn.tcl``) now draws every TopMetal1 and
TopMetal2 shape that is wider than 28 um in both directions as strips along
its length, at most 28 um wide and 5 um apart: four strips in a trunk, two in
a corridor. The fingers now cross their whole trunk in place of reaching
5 um into it, and a 10 um bar under each tap joins the strips at the die
edge. The spine's straps already crossed the corridors. The grid stage's
connectivity check passes on all three nets, with 3,959 TopVia2 arrays.

The DRC with the extra rules on the new GDS ran 862 rules in 2,094 s and
left no marker.

Effect on the top
=================

Synthesis, floorplan and placement were unchanged up to detailed placement
(29,842 cells, +1.276 ns). The tree stage and those after it came out
differently: 31,195 cells after the tree against 31,440, and 33,694 in the
final layout. Why the grid changed the tree stage was not traced. The
figures of the top before and after are given in the table below, from
the sign-off's whole runs.

==============================  ====================  ====================
Figure                          Run 18 layout         Run 20 layout
==============================  ====================  ====================
Cells, final                    33,889                33,694
Cell area (um2)                 650,159               649,777
Setup WNS, slow (ns)            +0.629                +0.454
Hold WNS, worst corner (ns)     +0.085                +0.087
Power at the workload (mW)      307.6                 307.6
Drop VDD_AON                    5.86 mV, 0.49 %       7.05 mV, 0.59 %
Drop VDD_CAP                    9.14 mV, 0.76 %       5.50 mV, 0.46 %
Drop VSS                        10.5 mV, 0.88 %       8.72 mV, 0.73 %
Global route overflow           1                     1
Router wire loops after ECOs    4                     20
DRC, extra rules                14 markers            0
==============================  ====================  ====================

The worst setup path is still the register file's read multiplexer, from
``u_reg_ring.u_file.acc_addr[5]`` to ``rsp_rdata[7]``, now 0.175 ns worse.
The VDD_CAP drop fell: run 18 read 9.14 mV at ``u_slice2`` and 1 to 2 mV
at the other slices, and the worst is now 5.50 mV at ``u_slice3``, with
every finger joined to every strip of its trunk. Which part of the change
removed the drop at ``u_slice2`` was not traced. VDD_AON rose by 1.2 mV, in
line with the 5 um of width that each corridor lost, and its worst point is
a slice clock gate in the spine (``u_slice_gate2``). The router's wiring
check lists 35 wire loops after detailed routing, all on Metal1 and 27 of
them at clamp cells (``build/tru_top/reports/route_wiring.rpt``), and counts
20 after the ECO stages, where run 18 had 4. A loop joins a net to itself
and breaks no rule, and the sign-off's DRC and LVS pass with them.

Release runs
============

The figures of the new top were written to ``runs/signoff.csv`` by a whole
run of each level with ``--record`` (SIGNOFF PASS, 29 checks for the slice
and 30 for the top), since a release run compares with the record and
writes none. Commit ``2569d79`` holds them. A clean clone of that commit,
with an empty build folder, then ran ``make signoff
SIGNOFF_FLAGS="--release -j 8"``, pinned to eight cores: both levels from
the RTL to GDS, the whole sign-off of each with the release bars, and the
project's own checks.

The clone's layouts equal those of the working build: the DEF, netlist,
LEF, Liberty views and parasitics of both levels byte for byte, and the GDS
files record for record apart from the dates in their library and structure
headers. The release runs' record check found every figure equal to the
record. Their results are given in the table below.

==============================  ======================  ======================
Figure                          Slice                   Top
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 30        SIGNOFF PASS, 31
Setup WNS, slow (ns)            +1.322                  +0.454
Hold WNS, worst corner (ns)     +0.059                  +0.087
Power at the workload (mW)      64.1                    307.6
Worst drop                      0.034 % (VSS)           0.73 % (VSS)
Lines, branches                 99.2 %, 98.1 %          98.2 %, 97.4 %
Mutants, all and control        27 of 30, 15 of 20      27 of 30, 17 of 20
DRC                             590 main rules, clean   590 main rules, clean
LVS                             clean                   clean
==============================  ======================  ======================

A release leaves out the kit's extra DRC rules at either level, because
both have over 10,000 cells, and leaves out the slice's extra bench
(``tb/slice_tb.sv``), which in the recording run had raised the slice's
branches to 98.8 % and its mutants to 28 of 30. The extra rules ran on both
final GDS files all the same: in the slice's recording run (862 rules, no
marker) and in the top's run of its own described above.

The own checks (``make -k checks``) passed in the clone, as they did on the
working build with ``make -k checks-selftest``, where every selftest found
its fault. The drop sums of both levels are 0.59 % on VDD_AON, 0.48 % on
VDD_CAP and 0.76 % on VSS, against 1.6 %. Flat timing reads +0.454 ns of
setup and +0.087 ns of hold, equal to the top's sign-off. On the working
build, ``make handoff handoff-check handoff-selftest`` wrote the hand-off
views of both levels
and read every mode's SDC at every corner in a fresh session: the SDCs give
the sign-off's slack within 4 ps on the top and 15 ps on the slice, and the
hand-off parasitics read 0.33 ns more setup at slow on the top's worst path
than the sign-off's own extraction. The floorplan script reads 40.8 % on the
final top, the stage guards' selftests stop on their faults, and the link
model (``make model``) finds no error in 607,432 states.

The hand-off check's worst slacks are given in the table below in ns, as
``make handoff-check`` wrote it (``build/handoff/check/timing.rst``), with
the columns of ``runs/19_handoff.rst``: Setup and Hold are the
sign-off's, SO SPEF the hand-off SDC on the sign-off's parasitics and
Hand-off the hand-off SDC on the hand-off parasitics.

=========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======
Level      Mode        Corner     Setup   SO SPEF  Hand-off  SDC ps   RC ps      Hold   SO SPEF  Hand-off  SDC ps   RC ps
=========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======
tru_slice  func        slow      +1.322    +1.322    +1.314      +0      -8    +0.351    +0.351    +0.336      +0     -15
tru_slice  func        typ       +2.880    +2.866    +2.863     -14      -3    +0.218    +0.218    +0.221      +0      +3
tru_slice  func        fast      +3.581    +3.567    +3.569     -15      +2    +0.122    +0.136    +0.135     +13      -1
tru_slice  scan_shift  slow     +23.988   +23.980   +24.135      -9    +155    +0.201    +0.209    +0.198      +8     -11
tru_slice  scan_shift  typ      +25.148   +25.134   +25.136     -14      +2    +0.115    +0.128    +0.118     +12     -10
tru_slice  scan_shift  fast     +25.791   +25.777   +25.717     -15     -60    +0.059    +0.072    +0.065     +13      -8
tru_top    func_on     slow      +0.454    +0.454    +0.784      +0    +330    +0.253    +0.253    +0.239      +0     -14
tru_top    func_on     typ       +2.519    +2.518    +2.515      +0      -4    +0.155    +0.151    +0.151      -3      +0
tru_top    func_on     fast      +3.117    +3.121    +3.085      +4     -36    +0.087    +0.084    +0.084      -4      +0
tru_top    func_off    slow      +0.454    +0.454    +0.784      +0    +330    +0.253    +0.253    +0.239      +0     -14
tru_top    func_off    typ       +2.519    +2.518    +2.515      +0      -4    +0.155    +0.151    +0.151      -3      +0
tru_top    func_off    fast      +3.117    +3.121    +3.085      +4     -36    +0.087    +0.084    +0.084      -4      +0
tru_top    scan_shift  slow     +18.038   +18.039   +18.119      +2     +80    +0.253    +0.253    +0.239      +0     -14
tru_top    scan_shift  typ      +18.723   +18.725   +18.726      +2      +2    +0.155    +0.151    +0.151      -3      +0
tru_top    scan_shift  fast     +19.118   +19.120   +19.089      +2     -31    +0.087    +0.084    +0.084      -4      +0
=========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======


Not run and open points
=======================

* Density rules were not run at either level, as both sign-off
  configurations set.
* The top counts each slice at the planned 65 mW, so its power and drop
  figures are estimates for that part; the slice's own run reads 64.1 mW.
* The hand-off parasitics are one nominal extraction for all three
  corners (0.33 ns optimistic at slow on the top's worst path).
* The flow's own slow-corner timing after routing reads +0.781 ns on the
  top against the sign-off's +0.454 ns.
* The cause of the different clock tree after the grid change was not
  traced, nor which part of it removed run 18's drop at ``u_slice2``.
* The router's 20 wire loops after the top's ECO stages were not removed.
