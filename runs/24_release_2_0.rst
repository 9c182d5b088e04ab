================================================================
24: Release 2.0, ECO 1 in the RTL, spare cells, full scan
================================================================

Release 1.2 carried ECO 1 as a functional ECO on the routed release 1.1 top,
with no spare cells and with ECO 1's ten flops off the scan chains. Release
2.0 is a new base of both levels. ECO 1's patches were applied to ``rtl/``
and ``tb/`` at commit ``67f5e9c``, the new RTL freeze, and both levels were
laid out again from the RTL on the release 1.1 floorplans, with spare cell
groups placed after global placement and every functional flop stitched.
ECO 1's configuration, patches and targets left main, and its stage became
the general ECO stage of ``doc/eco.rst``. Every layout was built at 8
threads on cores 0 to 7.

1. RTL, bench and scan
======================

The eleven bench runs passed on the patched RTL at both levels, with
``linkclear`` now in the top's design file. The top's synthesis grew from
20,996 cells (release 1.2's ECO netlist) to 21,083, with the same 6,417
registers. The stitch took ECO 1's ten flops with the rest: the top's seven
core chains now hold 843 flops each and the link chain 419 (842 and 416
before), and the slice's chains are unchanged. ``make chain-trace`` traced
every chain of both final layouts from its scan input to its scan output
and found every clocked flop on a chain, no spare flop on one, no chain over
1,000 flops and one clock to each chain::

    chain 20: 843 flops, clk_core
    chain 27: 419 flops, clk_lnk
    chain 28: 97 flops, clk_ring
    CHAIN TRACE PASS: 6417 flops in 9 chains of at most 1000, one clock each, 6417 clocked flops

2. Spare cells
==============

The plan was reviewed before the spares were built, by one reviewer who had
only the requirements and the plan. The twelve findings are rows SP-1 to
SP-12 of ``doc/design_review.rst``. The serious ones were that the top's
groups over the SRAMs moved onto the clock taps' sites, that the plan left
the slice's full sign-off out, and that a spare flop used later would again
be off the chains. Groups now keep 40 um from each trunk column, both
levels are signed off whole here, and integration notes section 10 gives
the stitch of a used spare flop. Each group gained a tie-high cell and an
antenna diode, and the spare rule gained checks for supply, group box,
status, tap clearance and chains, each with a planted case.

Each group holds 30 cells (288.49 um2): a scan flop with reset, four NAND2,
four NOR2, two AOI21, an OAI21, a MUX2, an XOR2, six inverters, two buffers,
six tie-low cells, a tie-high cell and a diode. The mix follows the cells
that ECO 1 added (floorplan 5.1). The figures of the final layouts are given
in the table below (``make floorplan-final``, ``make spare-fit``).

=====================================  ==================  ==================
Figure                                 Slice               Top
=====================================  ==================  ==================
Groups, cells                          32, 960             48, 1,440
Spare area, share of 1.2's cells       9,232 um2, 2.2 %    13,848 um2, 2.1 %
Utilization with, without spares       52.1 %, 51.6 %      41.8 %, 41.1 %
Worst register to group, Euclidean     148.7 um            146.7 um
Worst register to group, Manhattan     205.3 um            207.1 um
Registers with one group in reach      49.4 %              11.5 %
Nearest clock tap to a group           \-                  36.8 um
Spare flops without a clock            32                  48
=====================================  ==================  ==================

Of ECO 1's 321 added cells, taken at their sites in release 1.2's layout,
148 would have fitted the spares within 150 um greedily and 168 at most, so
ECO 1 as a whole would not have been a metal-only ECO on this base.

3. Flow fixes on the way
========================

The first top build with spares stopped in the scan-shift hold stage::

    Error: eco_hold.tcl, 143 nets without parasitics: 1057 drivers, such as rebuffer4967/Y

The open spare outputs were 1,056 of them, which the annotation check now
leaves out. The last was an inverter that setup repair at detailed
placement had left without loads. Cells that drive nothing are now removed
after each repair, spares kept (one in the top, none in the slice).

The first complete build then lost 365 ps of setup and 105 ps of hold in the
slice against release 1.2 (sign-off +0.957 and +0.017 ns). The worst path is
the SRAM read to ``u_buffer.u_sram3.read_data[5]``, and the SRAM's clock
arrived 441 ps later (1.134 against 0.693 ns). The tree stage hangs each
SRAM three tree buffers above a leaf, and its climb stopped at the first net
that had no room for the SRAM's two clock pins. The spare groups moved 3,348
of 3,986 registers by a median 3.9 um at legalization, the tree builder
answered with fuller nets (788 buffers of six to eight sinks, against 968
of mostly five), and every SRAM stopped one level above a leaf, with no
warning. The worst hold moved to ``rd_addr[3]`` into
``u_buffer.u_sram1.u_macro/A_ADDR[1]``, whose later clock at the fast corner
raised the hold requirement. The channel groups stand 48 um or more from
every buffer on the SRAM clock paths, and the clock nets routed within 5 to
32 % of their pins' bounding boxes, so neither a detour nor a blocked site
was the cause. The climb now passes over a full net and takes the highest
net with room within three levels, and the stage stops if an SRAM lands
lower. All four SRAMs then hung three levels up again. The top's stages now
take the slice's views as inputs, so that the new slice reran them.

4. Top timing against release 1.2
=================================

The top's worst setup at slow fell from +0.789 ns (``func_on``) and
+0.860 ns (``func_off``) to +0.721 ns in both modes, and the typical and fast
corners lost 224 and 129 ps. All four figures now come from one path, the
upload input ``up_tready`` to ``u_merger.u_fifo.commit_ptr[9]``, which was
already the worst at typical and fast in release 1.2. Re-timed with
sign-off's parasitics, each figure equal to sign-off's within 0.1 ps, its
cells took 0.444 ns more at slow: synthesis of the same merger RTL now gives
17 cells of drive 1 where release 1.2 had 12 logic cells, five of drive 2.
The clocks, the input delay's reference and the port net moved by 31 ps or
less, all in the path's favour, and its wires add about 10 ps in both
releases. Its cells lie in one patch of 60 by 50 um, clear of the nearest
spare groups (22 and 46). Setup repair acts only below its margin of 0.1 ns,
so the path kept its small cells. A wider margin would gain at most 115 ps,
since the next paths stand at +0.836 and +0.921 ns, and was not tried.

The ``func_on`` path of runs 22 and 23, from
``u_trig_seq.u_pwr_seq.clamp_en_q`` through a clamp select and the register
file's read multiplexer to ``rsp_rdata``, was traced on the release 1.1 and
1.2 layouts. Its data arrival of 6.80 ns is about 2.75 ns of wire, 2.47 ns of
logic (seven levels of read multiplexer) and 1.59 ns of clamp and
``test_mode`` gating. The sequencer and the register file lie 262 um apart,
but slice 3's clamp gates stand at its pins about 1 mm east, as the
floorplan requires, so the path runs out and back along the spine in one
cycle through repeaters of the smallest size, put in only for the 400 um
wire limit. It has no exception and is a real single-cycle path: the clamps
change at the SETTLE-to-ON edge and at the second edge of DOWN (interface
5.2), a ring read may land on the next edge (interface 7.2), and slice status
reads 0 while the clamps are closed (interface 7.3). A multicycle path would
need an assertion that no status read follows a clamp change, which is false
by design, and case analysis on ``clamp_en_q`` would leave the clamp changes
untimed in every mode. No fix in the constraints is therefore justified, and
in release 2.0 the path reads +1.212 ns, 423 ps better than in release 1.2,
from the new placement alone.

The worst recovery check, from ``u_rst_core.sync_q`` to the asynchronous
resets of the spine, fell from +3.220 to +2.713 ns. Repair built the reset
net as a chain of 20 small buffers after the test multiplexer where release
1.2 had 14, along the same stretch of the spine, and the synchroniser moved
150 um. It sets no figure of the table. Hold lost at most 16 ps at any mode
and corner of the top. The slice's figures are within 15 ps of release 1.2's
but for gains, once its SRAM clocks hang three levels up again (section 3).

5. Before and after
===================

The sign-off figures of release 2.0 against those of release 1.2 (the slice
of release 1.1 and the top as ``tru_top-eco1``, run 23) are given in the
table below, as ``make release-table`` writes them from both levels' whole
runs with ``--record`` and ``runs/release_1_2_figures.csv``. Slacks are in
ns, drops in percent of the supply, utilization as sign-off counts it
(cells and macros over the core). The release runs read the same figures.

=========  =========================================  =========  =========  =======
Level      Figure                                     Before     After      Change
=========  =========================================  =========  =========  =======
both       drop_sum_VDD_AON_pct                       0.626      0.626      +0.000
both       drop_sum_VDD_CAP_pct                       0.484      0.481      -0.002
both       drop_sum_VSS_pct                           0.789      0.798      +0.009
tru_slice  cell_area_um2                              419,872    422,209    +0.6 %
tru_slice  drc_violations                             0          0          +0
tru_slice  drop_VDD_CAP_pct                           0.025      0.023      -0.002
tru_slice  drop_VSS_pct                               0.034      0.034      -0.000
tru_slice  hold_slack_func_fast_1p32V_m40C_ns         +0.122     +0.132     +10 ps
tru_slice  hold_slack_func_slow_1p08V_125C_ns         +0.351     +0.384     +33 ps
tru_slice  hold_slack_func_typ_1p20V_25C_ns           +0.218     +0.226     +8 ps
tru_slice  hold_slack_scan_shift_fast_1p32V_m40C_ns   +0.059     +0.044     -15 ps
tru_slice  hold_slack_scan_shift_slow_1p08V_125C_ns   +0.201     +0.192     -9 ps
tru_slice  hold_slack_scan_shift_typ_1p20V_25C_ns     +0.115     +0.104     -12 ps
tru_slice  placed_cells                               22,617     22,987     +1.6 %
tru_slice  power_mw                                   64.15      63.13      -1.6 %
tru_slice  router_violations                          0          0          +0
tru_slice  setup_slack_func_fast_1p32V_m40C_ns        +3.581     +3.568     -13 ps
tru_slice  setup_slack_func_slow_1p08V_125C_ns        +1.322     +1.316     -6 ps
tru_slice  setup_slack_func_typ_1p20V_25C_ns          +2.880     +2.986     +107 ps
tru_slice  setup_slack_scan_shift_fast_1p32V_m40C_ns  +25.791    +25.886    +95 ps
tru_slice  setup_slack_scan_shift_slow_1p08V_125C_ns  +23.988    +24.273    +285 ps
tru_slice  setup_slack_scan_shift_typ_1p20V_25C_ns    +25.148    +25.312    +165 ps
tru_slice  synth_cells                                16,050     16,050     +0.0 %
tru_slice  utilisation_pct                            50.90      51.02      +0.117
tru_slice  verdict                                    PASS       PASS
tru_slice  wire_length_um                             1,546,633  1,536,925  -0.6 %
tru_top    cell_area_um2                              661,051    670,595    +1.4 %
tru_top    drc_violations                             0          0          +0
tru_top    drop_VDD_AON_pct                           0.626      0.626      +0.000
tru_top    drop_VDD_CAP_pct                           0.459      0.459      +0.000
tru_top    drop_VSS_pct                               0.755      0.764      +0.009
tru_top    hold_slack_func_off_fast_1p32V_m40C_ns     +0.104     +0.088     -16 ps
tru_top    hold_slack_func_off_slow_1p08V_125C_ns     +0.262     +0.258     -5 ps
tru_top    hold_slack_func_off_typ_1p20V_25C_ns       +0.157     +0.147     -10 ps
tru_top    hold_slack_func_on_fast_1p32V_m40C_ns      +0.104     +0.088     -16 ps
tru_top    hold_slack_func_on_slow_1p08V_125C_ns      +0.262     +0.258     -5 ps
tru_top    hold_slack_func_on_typ_1p20V_25C_ns        +0.157     +0.147     -10 ps
tru_top    hold_slack_scan_shift_fast_1p32V_m40C_ns   +0.104     +0.088     -16 ps
tru_top    hold_slack_scan_shift_slow_1p08V_125C_ns   +0.262     +0.258     -5 ps
tru_top    hold_slack_scan_shift_typ_1p20V_25C_ns     +0.156     +0.147     -10 ps
tru_top    placed_cells                               33,895     35,282     +4.1 %
tru_top    power_mw                                   310.92     310.99     +0.0 %
tru_top    router_violations                          0          0          +0
tru_top    setup_slack_func_off_fast_1p32V_m40C_ns    +2.992     +2.863     -129 ps
tru_top    setup_slack_func_off_slow_1p08V_125C_ns    +0.860     +0.721     -139 ps
tru_top    setup_slack_func_off_typ_1p20V_25C_ns      +2.313     +2.089     -224 ps
tru_top    setup_slack_func_on_fast_1p32V_m40C_ns     +2.992     +2.863     -129 ps
tru_top    setup_slack_func_on_slow_1p08V_125C_ns     +0.789     +0.721     -69 ps
tru_top    setup_slack_func_on_typ_1p20V_25C_ns       +2.313     +2.089     -224 ps
tru_top    setup_slack_scan_shift_fast_1p32V_m40C_ns  +19.138    +19.181    +43 ps
tru_top    setup_slack_scan_shift_slow_1p08V_125C_ns  +18.106    +18.225    +120 ps
tru_top    setup_slack_scan_shift_typ_1p20V_25C_ns    +18.759    +18.833    +73 ps
tru_top    synth_cells                                20,996     21,077     +0.4 %
tru_top    utilisation_pct                            88.89      88.98      +0.095
tru_top    verdict                                    PASS       PASS
tru_top    wire_length_um                             2,656,136  2,715,198  +2.2 %
=========  =========================================  =========  =========  =======

The traced losses are those of section 4. Hold lost at most 16 ps at any
mode and corner, and 15 ps at the slice's scan shift. The top's cells grew
by 1,387, of which 1,440 spare cells, and its wire by 2.2 %; power and drops
moved by less than 0.01 points.

6. Release runs
===============

Both levels' whole runs with ``--record`` (SIGNOFF PASS, ``tru_slice`` 29
checks and ``tru_top`` 30) wrote ``runs/signoff.csv`` at commit
``67e742c``, and the slice's run, which is not a release run, ran the kit's
extra DRC rules (862 rules, no marker). The top's extra rules ran on its own
final GDS (``signoff/tru_top.drc_extra.toml``, the drc check alone): 862
rules in 2,172 s, no marker. A clean clone of ``67e742c`` with an empty build
folder then ran ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on ten
cores. Both release runs passed, with every figure equal to the record, but
the own checks stopped in flat timing, on the 4,048 open outputs of the
spare groups::

    Found 4048 unannotated drivers.
    Error: flat_timing.tcl, 76 flat timing: parasitics are missing on some nets

The check now counts them apart (commit ``ffc3a92``, checks 11), and a clean
clone of ``ffc3a92`` ran ``make signoff`` again. Its layouts, netlists and
views equal those of the working build byte for byte (slice DEF
``a730d746...``, top DEF ``97bd62f6...``). The results are given in the table
below.

==============================  ======================  ======================
Figure                          Slice                   Top
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 30        SIGNOFF PASS, 31
Setup WNS, slow (ns)            +1.316                  +0.721
Hold WNS, worst corner (ns)     +0.044                  +0.088
Power at the workload (mW)      63.1                    311.0
Worst drop                      0.034 % (VSS)           0.76 % (VSS)
Lines, branches                 99.2 %, 98.1 %          98.4 %, 97.6 %
Mutants, all and control        27 of 30, 15 of 20      27 of 30, 17 of 20
==============================  ======================  ======================

Every own check passed in the clone: the four-state check, the off and on
cycle and the memory test (``BIST_STATUS`` = 0x10F) on the netlists, scan
shift through all 29 chains, drop sums of 0.63 % (VDD_AON), 0.48 %
(VDD_CAP) and 0.80 % (VSS) against 1.6 %, flat timing (+0.721 ns setup,
+0.077 ns hold), the slice's shape, the floorplan and spare rules on both
final layouts and the chain trace of both levels.

``make flow-timing`` compared the flow's worst slacks of every mode and
corner with sign-off's on these layouts. 27 of the 30 figures lie within
20 ps. The top's ``scan_shift`` setup at slow reads 29 ps lower in the flow,
at the port budgets whose reference register the layout tool derates early
(run 22). The slice's ``func`` hold at slow and typical reads 41 and 30 ps
lower in the flow, which was not traced. All three stay listed as misses;
the flow is the more pessimistic in each.

7. Hand-off
===========

``make handoff handoff-check handoff-selftest`` passed on the clean clone
after the release runs: 18 files for the slice and 21 for the top, each
listed with its SHA-256 in the folder's ``README.rst``, from the GDS and
views that the release runs read. The check timed the 15 modes and corners
on the hand-off files alone. The hand-off constraints are within 3 ps of
sign-off's slacks and the hand-off SPEF files within 0 ps, and all six
planted faults were found. The hand-off chain lengths are those of
section 1, and integration notes section 8.2 says what changed for the
integrator.

8. What failed or went unchecked
================================

* CI's slice flow step failed on a clean clone of ``9d6065c``: its check of
  the placed slice listed the 32 spare flops' tied clock pins as unclocked.
  It now takes exactly the spare flops, their count equal to those placed,
  and fails on them again with ``SPARE_PREFIX=none_`` (commit ``50823d9``).
* The hand-off check stopped on the slice's 736 spare outputs as flat timing
  did, and the chain trace's selftest passed its planted spare prefix,
  which the level's own setting had overridden (commit ``9d6065c``). The
  hand-off ran on a clean clone of ``ffc3a92`` brought forward to
  ``50823d9``, whose changes touch no stage of the flow.
* Synthesis of the top gave 21,002 cells at 2 threads and 21,073 at 8 from
  the same RTL and settings, so every build of the release, the clean
  clones' included, ran at 8 threads.
* Not run: a rehearsal of a metal-only ECO on the spares, density rules, the
  trace of the slice's flow-to-sign-off hold gap, and setup repair with a
  wider margin on the upload input path.
* The top's worst register is 3.3 um inside the spare rule's 150 um.
