================================================================
25: Release 2.1, ECO 2 on the spares of release 2.0
================================================================

ECO 2 adds the source hub and local flag of the armed stamp to ``ARM_HI`` and
moves ``ID`` to 0x54525502 (interface 6.3, 7.3, 10 and 11). It is a
metal-only ECO on the routed top of release 2.0 that takes only spare cells
placed by release 2.0, and it is the first use of the spares. The RTL and
bench of release 2.0 stay frozen; the change is ``eco/eco2/eco2_rtl.patch``
and ``eco/eco2/eco2_tb.patch``. The ECO notes' section 6 give the plan and
the layout's connections, and this record what was run. Every layout step
ran at 8 threads on cores 0 to 7.

1. RTL and bench
================

The RTL patch adds nine registers to ``trig_seq`` (the armed stamp's source
and local flag, and the held stamp's source) and the ``ARM_HI`` bits to the
register file's read multiplexer. The bench patch was written from the
specification: the model keeps both sources, every run that reads ``ARM_HI``
compares the whole word, and the twelfth run ``armsource`` checks every case
of 6.3 and, after the review, the three meeting points that the ECO adds to
section 10, each swept one core edge at a time against the model. It fails
on the release 2.0 RTL (24 checks, the first
``ID (0x0000): expected 0x54525502, read 0x54525501``) and on twelve faulty
copies of the new logic, which ``tb/README.rst`` lists.

=====================================  ===========================================
Figure                                 Result on the patched RTL
=====================================  ===========================================
Bench runs                             12 of 12 pass, about 7 s in all
Coverage, lines and branches           98.4 %, 97.7 % (1,595 of 1,621; 626 of 641)
Mutants, all and control               28 of 30, 17 of 20
=====================================  ===========================================

The netlist runs of the first whole sign-off failed in the power run from an
all-ones start::

    BENCH FAIL [824839000] sparse window of 413 beats does not fit the output FIFO

The bench's own bound on its sparse window is 400 beats, and the extra
register reads of the patched power run moved the window. Its change rate
went from 10 to 5 per mille; the bench and gate simulation then passed (17
and 24 items).

2. Plan and review
==================

The arm decision comes out of three 48-bit compares, so the patch does not
rebuild the registers' cones. It is written on seven pivot nets of the
release 2.0 netlist (arm, local win, clear, held take and three read
decodes), each checked against the patched RTL on 4,096 random states, with
stamps made equal in part of them. ``make eco-pivots-selftest`` fails the
check with two pivots swapped (279 states differ). The patch was synthesised
to the spare types and assigned to spares by ``make eco-plan``.

The plan was reviewed before the layout by one reviewer who had only the
requirements, the specification and the plan. The nineteen findings are
rows EC2-1 to EC2-19 of ``doc/design_review.rst``; three were serious. The
flop clock rule could have taken a gated leaf (the stage takes only ungated
leaves), the patch lets an arm win over a clear (the arm pivot holds the
clear, which equivalence proves), and random stamps never met (the check now
makes them meet, and sign-off's equivalence is the proof).

3. Layout
=========

The ECO stage ran three times. The first run capped routing at Metal5 to
hold TopMetal1, and the router then routed the 74 nets with TopMetal1 wire
anew, the clock trunks among them::

    [WARNING DRT-9675] 74 nets have wire above the top routing layer and are routed anew.

It also missed setup by 1.468 ns, on the arm path into the new flops: the
arm decision arrives at 7.33 ns and the area-synthesised patch put six cells
in four groups behind it, with a 1.08 ns nand2 driving a long wire. The
second run held TopMetal1 by giving it no room in the global route instead,
and improved the patch's sites; it still missed by 1.160 ns. The third
synthesised the patch against the pivots' arrival times, tapped each late
pivot with a spare buffer, placed each new flop by its D logic and moved the
held-take pivot to an equal net with room for a load::

    metal-only after the edit: no cell added, removed, resized or moved
    CHAIN TRACE PASS: 6426 flops in 9 chains of at most 1000, one clock each, 6426 clocked flops, 9 used spares
    nets routed again: 169
    antenna metal-only: 0 nets over the rule
    before func_on      slow       0.277     0.258  pass
    before func_on      fast       2.862     0.087  pass
    metal-only after the route: no cell added, removed, resized or moved

The ECO takes 72 of the top's 1,440 spares from twelve groups: 9 flops, 13
a21oi, 13 nand2, 11 nor2, 18 inverters, 4 mux2 and 4 buffers, within
214.5 um of their sites (a flop; the logic within 136.2 um). The spine
picture ``doc/tru_top_eco2_spine.png`` marks the twelve groups apart. The
nine flops are on top chains 24 and 25 (848 and 847 flops), and
``make floorplan-final ECO=eco2`` passes with the unused groups' worst
register distance at 146.7 um.

``make eco-skew`` compared the clock arrival at every sink of the fifteen
leaves that the ECO changed. The new sinks sit within 1 ps of their leaf's
mean, and no sink that was on a leaf before moved more than 18 ps (slow) or
7 ps (fast). ``make eco-masks`` compared the GDS with release 2.0's::

    Metal1.drawing                                 230       144  tru_top
    Metal2.drawing                                 500       892  tru_top
    Metal5.drawing                                  23       164  tru_top
    vias placed (Metal4/Metal5/Via4)                19       215  tru_top
    MASKS PASS: no held layer changed (NWell, nBuLay, Activ, GatPoly, pSD, nSD, Cont, ThickGateOx, TopVia1, TopMetal1, TopVia2, TopMetal2, cells placed)

Nine masks changed, Metal1 to Metal5 and Via1 to Via4; the same comparison
with Metal2 held fails.

4. Sign-off
===========

The first whole run of ``tru_top-eco2`` in the working build, with
``--record``, passed every timing, logic and layout check but three. The
netlist runs failed in the power run (section 1). DRC, LVS and ``levels``
judged the inside of the slice, because the slice's GDS had been streamed
again with a new time stamp at the start of the work, so no sign-off run of
its own matched it, and the SRAM bit cells inside then broke M2.b (5,152
markers) and the pin grid rule::

    fail rule/M2.b: 5152 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (3531.38, 2156.94) in tru_top ...
    error inside/tru_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The stream now writes no time stamps, so two streams of one layout give the
same bytes. ``frozen`` passed with the nine spare flops as the clock tree's
exception, ``equiv`` and ``rtl`` proved the ECO's netlist (6 of 6 items
each), and the goals read 0 cells added, removed, resized and moved and 192
nets routed again.

The release runs were made from a clean clone with an empty build folder by
``make signoff SIGNOFF_FLAGS="--release -j 8"`` at ``dcd8140``, which built
release 2.0's slice and top and ECO 2 on them and signed off each
configuration in turn. ``tru_slice`` and ``tru_top`` passed. ``tru_top-eco2``
failed only its record check, because the record committed at ``dcd8140``
held the figures that the working run had written before its bench; the
whole record was committed at ``e863709`` and the ECO's release run made
again on the same clone. The own checks of ``make signoff`` passed on both
releases' layouts: four-state reset, off-on cycle and memory test on the
netlists, scan shift through the 29 chains (the longest 848), drop sums
(VDD_AON 0.627, VDD_CAP 0.481, VSS 0.799 %), flat timing (setup +0.279 ns,
hold +0.077 ns inside the slices), the floorplan and spare rules, and the
chain trace with the nine spare flops in use.

5. Before and after
===================

The top's sign-off figures of release 2.1 (``tru_top-eco2``) against release
2.0's (``tru_top``, run 24, ``runs/release_2_0_figures.csv``) are given in the
table below, as ``make release-table`` writes them from the release runs of
the clean clone; the slice is release 2.0's and its rows are unchanged.
Slacks are in ns, drops in percent of the supply, and the drop sums add the
slice's own drops.

=========  =========================================  =========  =========  =======
Level      Figure                                     Before     After      Change
=========  =========================================  =========  =========  =======
both       drop_sum_VDD_AON_pct                       0.626      0.627      +0.001
both       drop_sum_VDD_CAP_pct                       0.481      0.481      +0.000
both       drop_sum_VSS_pct                           0.798      0.799      +0.000
tru_top    cell_area_um2                              670,595    670,595    +0.0 %
tru_top    drc_violations                             0          0          +0
tru_top    drop_VDD_AON_pct                           0.626      0.627      +0.001
tru_top    drop_VDD_CAP_pct                           0.459      0.459      +0.000
tru_top    drop_VSS_pct                               0.764      0.765      +0.000
tru_top    hold_slack_func_off_fast_1p32V_m40C_ns     +0.088     +0.088     +0 ps
tru_top    hold_slack_func_off_slow_1p08V_125C_ns     +0.258     +0.258     +0 ps
tru_top    hold_slack_func_off_typ_1p20V_25C_ns       +0.147     +0.147     +0 ps
tru_top    hold_slack_func_on_fast_1p32V_m40C_ns      +0.088     +0.088     +0 ps
tru_top    hold_slack_func_on_slow_1p08V_125C_ns      +0.258     +0.258     +0 ps
tru_top    hold_slack_func_on_typ_1p20V_25C_ns        +0.147     +0.147     +0 ps
tru_top    hold_slack_scan_shift_fast_1p32V_m40C_ns   +0.088     +0.088     +0 ps
tru_top    hold_slack_scan_shift_slow_1p08V_125C_ns   +0.258     +0.258     +0 ps
tru_top    hold_slack_scan_shift_typ_1p20V_25C_ns     +0.147     +0.147     +0 ps
tru_top    placed_cells                               35,282     35,282     +0.0 %
tru_top    power_mw                                   310.99     311.05     +0.0 %
tru_top    router_violations                          0          0          +0
tru_top    setup_slack_func_off_fast_1p32V_m40C_ns    +2.863     +2.862     -0 ps
tru_top    setup_slack_func_off_slow_1p08V_125C_ns    +0.721     +0.279     -442 ps
tru_top    setup_slack_func_off_typ_1p20V_25C_ns      +2.089     +2.088     -0 ps
tru_top    setup_slack_func_on_fast_1p32V_m40C_ns     +2.863     +2.862     -0 ps
tru_top    setup_slack_func_on_slow_1p08V_125C_ns     +0.721     +0.279     -442 ps
tru_top    setup_slack_func_on_typ_1p20V_25C_ns       +2.089     +2.088     -0 ps
tru_top    setup_slack_scan_shift_fast_1p32V_m40C_ns  +19.181    +19.181    +0 ps
tru_top    setup_slack_scan_shift_slow_1p08V_125C_ns  +18.225    +18.225    +0 ps
tru_top    setup_slack_scan_shift_typ_1p20V_25C_ns    +18.833    +18.833    +0 ps
tru_top    synth_cells                                21,077     21,129     +0.2 %
tru_top    utilisation_pct                            88.98      88.98      +0.000
tru_top    verdict                                    PASS       PASS
tru_top    wire_length_um                             2,715,198  2,728,992  +0.5 %
=========  =========================================  =========  =========  =======

The ECO's own figures against release 2.0 are given in the table below.

==========================================  ================================
Figure                                      Release 2.1 against 2.0
==========================================  ================================
Cells added, removed, resized, moved        0, 0, 0, 0 (sign-off goals)
Spares taken into use                       72 of 1,440, twelve groups
Nets routed again                           169 by the stage, 192 with
                                            changed wiring by sign-off
                                            (plan 160 to 170, goal 80 to 400)
Masks changed                               Metal1 to Metal5, Via1 to Via4
Masks held                                  every base layer, TopVia1,
                                            TopMetal1, TopVia2, TopMetal2
Clock skew at the ECO's 15 leaves           new sinks within 1 ps of their
                                            leaf's mean; old sinks moved at
                                            most 18 ps (slow), 7 ps (fast)
Scan chains 24 and 25                       843 and 843 to 848 and 847 flops
==========================================  ================================

The one loss over 50 ps is the slow corner's setup in both functional
modes, from +0.721 to +0.279 ns. It is the new path from the arm decision
into ``arm_source_q[1]`` (``spare_35_sdfrbpq_1_0``)::

     5   32.5848    0.4373    0.3808    7.3159 ^ _17404_/Y (sg13g2_nor2_1)
     4   34.8678    0.1347    0.3405    7.6564 ^ spare_11_buf_2_1/X (sg13g2_buf_2)
     1    5.4802    0.0989    0.1297    7.7861 v spare_11_nand2_1_1/Y (sg13g2_nand2_1)
     4   76.0022    0.9740    0.7926    8.5787 ^ spare_11_nor2_1_3/Y (sg13g2_nor2_1)
     1   58.8633    0.6840    0.9507    9.5295 v spare_12_a21oi_1_0/Y (sg13g2_a21oi_1)
     1    4.5225    0.1522    0.2047    9.7342 ^ spare_35_nand2_1_3/Y (sg13g2_nand2_1)
                                        0.2790   slack (MET)

The arm decision leaves the release's compare logic at 7.32 ns, behind its
own five loads, and the patch adds 2.4 ns, of which 1.7 ns are two minimum-size
gates driving 76 and 59 fF of wire between groups 11, 12 and 35. A spare
buffer could drive those nets, at the cost of another plan round; the path
meets the margin of 0.1 ns, so none was taken. Release 2.0's worst path,
``up_tready`` to ``u_merger.u_fifo.commit_ptr[9]``, is unchanged at
+0.721 ns, and the typical and fast corners and every hold figure moved by
less than 1 ps.

6. Release runs again, and the extra rules
==========================================

The build folders of the release runs were lost with the machine before the
kit's extra DRC rules had finished on the ECO's GDS. The release was
therefore built again from a clean clone of ``dcce429`` with an empty build
folder, whose commits after ``e863709`` change only documents. One
``make signoff SIGNOFF_FLAGS="--release -j 8"`` built both levels and the
ECO and signed off the three configurations in turn::

    SIGNOFF PASS tru_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tru_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tru_top-eco2: 32 passed; not applicable: rebuilt, faults

The ECO's run passed ``frozen`` (12 of 12), ``equiv`` and ``rtl`` (6 of 6
each), ``bench`` (17), ``gatesim`` (24), ``levels``, ``goals`` (9 of 9) and
``record`` (23 of 23) among its 32 checks. The layouts equal those of the
first release runs byte for byte (the DEF files of release 2.0's top and of
the ECO), and ``make release-table`` wrote the table of section 5 again
unchanged. The own checks in the same call passed on release 2.0's layouts
and on the ECO's: four-state reset, off-on cycle and memory test on the
netlists, scan shift through the 29 chains, drop sums (VDD_AON 0.627,
VDD_CAP 0.481, VSS 0.799 %), flat timing, the floorplan and spare rules and
the chain trace (6,426 flops, 9 used spares). Flat timing of the ECO's
layout, in ns, is given below::

    Mode       View     Corner     Setup  Setup TNS      Hold   Hold TNS
    func_on    flat     slow      0.279      0.000     0.258      0.000
    func_on    flat     fast      2.884      0.000     0.088      0.000
    func_off   flat     slow      0.279      0.000     0.258      0.000
    func_off   flat     fast      2.862      0.000     0.088      0.000
    scan_shift flat     slow     18.225      0.000     0.258      0.000
    scan_shift flat     fast     19.181      0.000     0.077      0.000

The whole call took 54 minutes. The kit's extra DRC rules then ran once on
the ECO's GDS by ``make drc-extra-eco``
(``signoff/tru_top_eco2.drc_extra.toml``, the ``drc`` check alone, in an
output folder of its own)::

    PASS  drc          3 of 3 items passed, 2202 s
            note: black boxes, not checked inside: tru_slice (passed in build/signoff/tru_slice/report.json)
            note: density was not checked

It ran the kit's 862 rules on the top outside the slice and the SRAMs,
found no marker and took 37 minutes (release 2.0's top took 2,172 s, run
24). Density rules were not run, as at every release.

7. Hand-off
===========

``make handoff handoff-check handoff-selftest`` then passed on the same
clean clone in 5 minutes: 20 files for the slice and 23 for the top, each
listed with its SHA-256 in its folder's ``README.rst``. The top's views,
netlist, GDS, parasitics, scan DEF and chain table come from the ECO's
final layout and its sign-off run (``tru_top-eco2``); the slice's are
release 2.0's. The check timed the 15 modes and corners on the hand-off
files alone; the hand-off constraints are within 3 ps of sign-off's slacks
and the hand-off parasitics within 0 ps::

    Level      Mode        Corner     Setup   SO SPEF  Hand-off  SDC ps   RC ps      Hold   SO SPEF  Hand-off  SDC ps   RC ps
    tru_top    func_on     slow      +0.279    +0.279    +0.279      +0      +0    +0.258    +0.258    +0.258      +0      +0
    tru_top    func_on     fast      +2.862    +2.861    +2.861      -1      +0    +0.088    +0.086    +0.086      -2      +0
    HANDOFF CHECK PASS: 15 modes and corners, both parasitics, every slack read, hand-off parasitics within 20 ps of sign-off's

The selftest's seven planted faults each stopped the check (a missing mode,
a slack that cannot be read, constraints that source a file, nominal
parasitics at the slow corner, a GDS that was not signed off, a rail
without voltages and a swapped chain list). Integration notes section 8.3
says what changed for the integrator: the register map, ``ID``, the spares
used and the chain lengths. The hand-off on the first clean clone
(``dcd8140`` brought forward to ``e863709``) had passed with the same file
counts.

8. What failed or went unchecked
================================

* The first whole run of ``tru_top-eco2`` failed in the netlists' power run
  (section 1) and inside the slice's GDS (section 4); the first release run
  failed its record check (section 4). Each was fixed and run again.
* The first two ECO stage runs missed setup by 1.468 and 1.160 ns (section
  3); only the third run's layout is released.
* ``make flow-timing`` was not run on the ECO's layout, since its stage
  times every mode and corner itself (section 3); on release 2.0 it fails on
  three of its 30 figures (run 24).
* Not run: density rules at either level, as the sign-off configurations
  set.
* The pivot check is a sieve of 4,096 random states with equal stamps
  forced; the proof of the patch is sign-off's equivalence of the final
  netlist with the synthesised patched RTL and with the RTL.
* The bench sweeps find the arm, clear and release edges before checking
  them, so a fault that moves an anchor and all after it by one cycle is not
  seen (``tb/README.rst``).
* ``ARM_LO`` and ``ARM_HI`` are not latched together; interface 6.3 says to
  read them after the freeze.
* Groups 9 to 13 and 34 to 37 have no spare flop left for a later ECO near
  the trigger sequencer.
* The new arm path is the top's worst at +0.279 ns (section 5); a spare
  buffer on its two long nets was not tried.
