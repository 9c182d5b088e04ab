=====================================
Balbriggan-TRU checks beside sign-off
=====================================

1. Design
=========

The sign-off command judges the bench, equivalence, the timing of each level,
the layout and the decks. The hub has its own checks for what it leaves out:
a four-state reset simulation, the off and on cycle behind the clamps, the
memory test and the scan shift on the netlists, the static drop of both
levels added per rail, the timing of the top with the slices flat, and the
scan chains traced in the final layouts. Each
check is a make target in ``checks.mk``. It exits non-zero when it fails or
cannot run, and a missing netlist, report or section counts as a failure.
Every check has a selftest that plants one fault and must see the check
report it. The simulator's command lines are kept in ``tools/sim_checks.mk``
(see ``tools/README.rst``).

The checks are given in the table below.

===================  ===========================================  ===============================================
Target               Checks                                       Design under test
===================  ===========================================  ===============================================
``xcheck``           no control output unknown after reset        top RTL, top netlist with the slice netlist
``clampcheck``       off and on cycle, clamps, reload, capture    top RTL, top netlist with the slice netlist
``bistsim``          ``CAP_CTRL.bist`` passes                     top and slice netlists
``scansim``          shift through every chain                    stitched slice netlist, stitched top netlist
``irsum``            slice drop plus top drop per rail            both levels' sign-off reports
``flat-timing``      setup and hold with the slices flat          both levels' final netlists and parasitics
``slice-shape``      3:2 outline of the slice                     the slice's final DEF
``chain-trace``      scan chains from port to port as stitched    both levels' final databases
``rdc-check``        no register samples another reset domain's   top RTL, elaborated
                     asynchronous clear
===================  ===========================================  ===============================================

2. Running
==========

``make -k checks`` runs every check and ``make -k checks-selftest`` every
selftest. The RTL and netlist runs of ``xcheck`` and ``clampcheck`` are
separate targets (``xcheck-rtl``, ``xcheck-netlist`` and so on), so ``-k``
reports both when one fails. Results go to ``build/checks`` unless
``CHECK_DIR`` names another folder. The simulations run on 4 threads pinned
to ``CHECK_CPUS`` (4 to 7 by default).

The inputs are given in the table below, with the variable that can point a
check at another file.

======================  ===============================================  ====================================
Variable                Default                                          Made by
======================  ===============================================  ====================================
``TOP_NETLIST``         ``build/tru_top/synth/tru_top.v``                ``make synth-top``
``SLICE_NETLIST``       ``build/tru_slice/synth/tru_slice.v``            ``make synth-slice``
``SCAN_TOP_NETLIST``    ``build/tru_top/final/tru_top.v``                layout, final database
``SCAN_SLICE_NETLIST``  ``build/tru_slice/final/tru_slice.v``            layout, final database
``SCAN_TOP_REPORT``     ``build/tru_top/reports/scan_chains.rpt``        layout, scan stitching
``SCAN_SLICE_REPORT``   ``build/tru_slice/reports/scan_chains.rpt``      layout, scan stitching
``SIGNOFF_DIR``         ``build/signoff``                                sign-off runs of both levels
``FLAT_SLICE_LIB``      ``build/tru_slice/final/tru_slice``              the slice's timing views
======================  ===============================================  ====================================

The top netlist holds the slices as black boxes. They take the slice netlist
when it exists and the slice RTL otherwise.

``make eco-checks ECO=NAME`` runs the checks of the top on the final layout
of an ECO of the top, in ``build/checks_NAME``. The four-state and off and
on runs then take the ECO's patched copy of the RTL and of the benches, the
netlist runs the ECO's final netlist and chain report, and ``irsum`` and
``flat-timing`` its sign-off run ``build/signoff/tru_top_NAME``. It adds the
floorplan rules on the ECO's layout (``make floorplan-final ECO=NAME``), the
list of spare flops in use against the ECO's report (``make
eco-spares-check``) and the chain trace (``make eco-chains``). ``make
signoff`` runs it for the ECO of the current release.

3. Four-state reset check
=========================

The bench ``tb/xcheck_tb.sv`` holds every input at an idle value, asserts
all three resets and releases them one domain at a time. Each control output
is then sampled just before the rising edge of its own clock for 400 core
cycles: ``pwr_off_req``, ``up_tvalid``, ``up_tlast`` and ``scan_out`` on
``clk_core``, ``ltx_valid`` on ``clk_lnk`` and ``ring_out_valid`` on
``clk_ring``. Every sample must be known and equal to the reset value
(``pwr_off_req`` 1, the rest 0). ``scan_out`` must also be 0 in every
sample, since ``test_mode`` is low: the layout ends each chain on an AND gate
with ``test_mode``, and the top's functional modes leave ``scan_out`` untimed
on the strength of this assertion (``doc/constraints.rst``).

The check runs four times: the RTL from unknown registers, the RTL from
random register contents, the top netlist from unknown registers and the top
netlist from random contents. The netlists run with the kit's cell and SRAM
models and without specify blocks. A random start runs the top in two states,
so such a run judges the reset values only.

4. Off and on cycle
===================

The bench ``tb/netsim_tb.sv`` (``+test=clamp``) drives the hub as the board
and the chip do: a ring master, a regulator that raises ``pwr_good`` 20
cycles after ``pwr_off_req`` falls and drops it 10 cycles after it rises, a
trigger link sender and probe streams that change a few groups at every edge.
The run has the following steps.

1. The last comparator (2) of slice 0 (on the marker ``0x5AA5`` in groups 15
   and 14) and the post-trigger count of 120 are written to the master copy while
   the slices are off.
2. Power-up through ``PWR_CTRL``, then a capture that the marker word
   freezes. Every buffer line written is compared with the reference model
   (``tb/tru_model.sv``), read from the kit's SRAM models, and then every
   beat of the drain's upload.
3. Power-down. Every output port of ``u_slice0`` to ``u_slice3`` is then
   forced unknown, as a slice without supply drives it.
4. 4,000 core cycles with the slices off, ``CAP_CTRL.run`` set, the probes
   running and six trigger messages received. At every edge all 744 clamp
   outputs must be 0 and every top output known. The hub must not arm,
   slice status must read 0, and each message must be forwarded unchanged.
5. Release of the forces, power-up with reload, and a second capture compared
   line by line and beat by beat with the model. Only the reloaded comparator
   can freeze it.

Throughout the run the bench also holds the power sequence's own order: the
off request rises only with every clamp closed and the slice clock low, the
slice clock runs for at least 16 edges with ``rst_n`` low at power-up, and
the clamps open at least 4 cycles after the last configuration write.
The release is counted from the edge that takes the last write at the
``u_slice0`` pins to the edge after which the clamp select opens.

In the netlist the clamp outputs are escaped nets, one a bit. The target
collects their names from the netlist into an include file and stops if it
does not find all 744. The clamp state is read at the output of the kept
select gate ``u_clampN.u_pass``, which has the same name in both views.

5. Memory test on the netlists
==============================

The same bench (``+test=bist``) powers the slices up, writes
``CAP_CTRL.bist`` and polls ``BIST_STATUS`` until the four slices and the top
are done. No fail bit may be set. The run uses the top and slice netlists
with the kit's SRAM models, so all six macros are tested through their
BIST ports.

6. Scan shift
=============

``scripts/scansim.py`` reads the chain reports of the layout and writes the
length of every scan port into an include file for ``scripts/scansim_tb.sv``.
At the top, ports 0 to 19 run through the slices (port ``5s + k`` is chain
``k`` of ``u_slice<s>``) and ports 20 to 28 are the top's own chains. A chain
report with a gap, a repeated position, a missing port or a chain of more
than 1,000 flops stops the check.

The bench ties every clock port to one 25 MHz clock, holds ``test_mode``,
``scan_en`` and ``pwr_good`` at 1 and the resets released, and shifts a
random pattern into every chain for its length plus 256 cycles. A chain
passes when all 256 bits leave it exactly its length later and the sequence
does not match at one cycle less or more. ``scansim-slice`` runs the slice's
5 chains and ``scansim-top`` the top's 29.

7. Static drop of both levels
=============================

The drops of the slice and the top add, so the limit of 2 % at 1.25 times
the peak workload is held as 1.6 % at the workload's power for each rail.
``scripts/irsum.py`` reads the figure of each rail (item ``drop/NET`` of the
``ir`` check) from the report of each level's sign-off run and adds them.
The slice must report VDD_CAP and VSS, and the top VDD_AON, VDD_CAP and VSS.
VDD_AON has no slice part. A missing report, check or rail fails.

8. Flat timing
==============

``scripts/flat_timing.tcl`` runs in the static timing analyser, one session
for each mode and corner. It reads the kit's libraries of the corner, links
the top's final netlist with the slice's final netlist, reads the top's
parasitics and the slice's for each of ``u_slice0`` to ``u_slice3``, applies
the mode's SDC with the clock trees marked built and the clocks propagated,
and reports the worst setup and hold slack and their totals. Every driver
must carry parasitics, or the session stops. The same modes are also timed
with the slices as their timing views, for comparison with the top's own
sign-off. The modes are ``func_on``, ``func_off`` and ``scan_shift``, and the
corners slow (1.08 V, 125 C) and fast (1.32 V, -40 C).

Each corner has a session of its own because the analyser, with two corners
defined, kept only the last of the four ``read_spef -path`` reads of a
corner, which left three slices without parasitics.

The check fails when any input is missing, when fewer than 12 rows come out,
or when a flat row has negative setup or hold slack. The rows on the timing
views are not judged here, since the top's sign-off judges them.

9. Slice outline
================

The requirements give the slice as a 3:2 rectangle. The layout checks of
the floorplan hold its utilization, keep-out, pins and layers, and
``scripts/slice_shape.py`` holds its shape. It reads the die area and the
rows from the slice's final DEF and requires the width over the height of
the die and of the core to lie within 1 % of 1.5.

9.1 Reset-domain crossings
--------------------------

``scripts/rdc_check.py`` elaborates the top's RTL with the kit's cell and
SRAM models, takes each clock's own reset as its domain (``rst_core_n``,
``rst_lnk_n``, ``rst_ring_n``), and follows each register's data input back
through logic to the registers that drive it. A register fails when one of
those is cleared asynchronously by a reset of another domain, because its
sample can then change between this register's clock edges. Synchroniser
first stages (``*.meta_q``, ``*_meta_n_q``) are exempt, and ``test_mode`` and
``scan_en`` are held at 0.

10. Selftests
=============

Each selftest and the fault that it plants are given in the table below. A
selftest passes only when the check reports that fault in its own words, so a
compile error or a crash fails it.

=========================  =============================================  ==========================================
Target                     Fault                                          Seen as
=========================  =============================================  ==========================================
``xcheck-selftest``        ``tests/faults/xcheck_lost_reset.patch``:      ``pwr_off_req`` unknown in reset
                           the off request register loses its reset
                           ``tests/faults/xcheck_scan_out_high.patch``:   ``scan_out`` not held at 0 with
                           ``scan_out[20]`` tied high                     ``test_mode`` low
``clampcheck-selftest``    ``tests/faults/clamp_open_bit.patch``:         clamp output ``st_wrap`` unknown while
                           ``st_wrap`` passes without its clamp           the slices are off, in all four clamps
``bistsim-selftest``       ``tests/faults/sram_stuck_bit.patch`` on a     ``BIST_STATUS`` fail bits of the four
                           copy of the kit's SRAM model: read bit 0       slices and the top
                           stuck at 1 at address 5
``scansim-selftest``       the scan inputs of positions 10 and 11 of      slice chain 2 matches at one cycle less
                           slice chain 2 swapped in a netlist copy
``irsum-selftest``         ``tests/cases/irsum``: VSS drops of 0.58 %     rail over 1.6 %, rail without a figure,
                           and 1.05 %, a report without VDD_AON, an       report missing
                           absent report
``flat-timing-selftest``   an absent top netlist, ``empty.spef`` as the   input missing, parasitics missing,
                           slices' parasitics, and ``tight.sdc`` with     negative slack
                           0.5 ns clocks (both in
                           ``tests/cases/flat_timing``)
``slice-shape-selftest``   ``tests/cases/slice_shape/square.def``: a      outline not within 1 % of 1.5
                           square outline
``chain-trace-selftest``   the slice's list with the first two flops of   chains differ from the list, spare flop
                           chain 0 swapped; ``SPARE_PREFIX`` set to       on chain 0, chain 0 holds 798 flops
                           ``u_buffer.lane_data``; ``CHAIN_LIMIT`` 500;   over 500, one clocked flop on no chain
                           ``tests/faults/chain_bypass.tcl`` on a copy
                           of the slice: the sixth flop of chain 0
                           bypassed, its own Q on its SCD
                           ``tests/faults/eco_spare_chain.tcl`` on        passes with its report; spare flop not a
                           copies of the top with one spare flop in       used spare on chain 24, used spare flop
                           service: stitched without its report, left     on no chain, chain 24 ends short of its
                           off the chains, the chain cut after it, a      scan output, chain 24 forks
                           second SCD on its Q
``rdc-check-selftest``     ``tests/faults/rdc_fifo_both_resets.patch``:   31 registers sample another domain's
                           each link FIFO side cleared by either          clear, ``u_link_tx.busy_q`` and
                           domain's reset                                 ``u_trig_seq.op_valid_q`` among them
=========================  =============================================  ==========================================

11. Results
===========

The results below come from the checks that ``make signoff`` ran on a clean
clone of commit ``ffc3a92`` after both release runs of run 24, on the final
netlists of both levels, and from ``make -k checks-selftest`` on the same
layouts in the working build.
``xcheck`` and ``clampcheck`` also ran on the RTL in the same call.

===============  ====================================  ========  ===================================================
Check            Run                                   Result    Figures
===============  ====================================  ========  ===================================================
xcheck           RTL, unknown and random start         pass      2,014 samples, 0 unknown, wrong or ``scan_out``
                                                                 not 0
xcheck           final netlists, both starts           pass      2,014 samples, 0 unknown, wrong or ``scan_out``
                                                                 not 0
clampcheck       RTL and final netlists                pass      clamp outputs 0 in 3,093,552 bit samples over
                                                                 4,158 cycles off, ``scan_out`` never unknown;
                                                                 6 of 6 triggers forwarded; clamps open 5 cycles
                                                                 after the last write; 16 reset edges; 1,682
                                                                 buffer lines and 9,904 upload beats equal to the
                                                                 model after the reload
bistsim          final netlists                        pass      ``BIST_STATUS`` = 0x10F
scansim          final slice netlist                   pass      5 chains of 794 to 798 flops
scansim          final top and slice netlists          pass      29 chains: 20 through the slices, 7 x 843
                                                                 (``clk_core``), 419 (``clk_lnk``), 97
                                                                 (``clk_ring``)
irsum            sign-off reports of run 24            pass      VDD_AON 0.63 %, VDD_CAP 0.48 %, VSS 0.80 %
                                                                 (limit 1.6 %)
flat-timing      sign-off outputs of run 24            pass      worst flat setup +0.721 ns (slow), hold
                                                                 +0.077 ns (fast)
slice-shape      final slice DEF                       pass      die 1.4966, core 1.4981
===============  ====================================  ========  ===================================================

The flat timing rows are given in the table below, in ns.

==========  ========  ======  =======  =========  =======  ========
Mode        View      Corner  Setup    Setup TNS  Hold     Hold TNS
==========  ========  ======  =======  =========  =======  ========
func_on     flat      slow    0.739    0.000      0.258    0.000
func_on     flat      fast    2.884    0.000      0.088    0.000
func_off    flat      slow    0.721    0.000      0.258    0.000
func_off    flat      fast    2.863    0.000      0.088    0.000
scan_shift  flat      slow    18.225   0.000      0.258    0.000
scan_shift  flat      fast    19.181   0.000      0.077    0.000
func_on     abstract  slow    0.722    0.000      0.258    0.000
func_on     abstract  fast    2.863    0.000      0.088    0.000
func_off    abstract  slow    0.721    0.000      0.258    0.000
func_off    abstract  fast    2.863    0.000      0.088    0.000
scan_shift  abstract  slow    18.225   0.000      0.258    0.000
scan_shift  abstract  fast    19.181   0.000      0.088    0.000
==========  ========  ======  =======  =========  =======  ========

The flat worst setup path at slow (+0.721 ns) is the top's own, from the
upload input ``up_tready`` into the output FIFO's commit pointer, and equals
the top's sign-off figure. The worst flat hold (+0.077 ns) is a scan-shift
path inside a slice, whose own sign-off reads +0.044 ns at its ports'
budgets, and the top's own paths read +0.088 ns on both views. Flat timing
and the hand-off check count the spare groups' open outputs apart from the
drivers that must carry parasitics (4,048 flat, 1,104 at the top alone, 736
in the slice), through ``scripts/annotation.tcl``. The selftest's empty slice
SPEF still stops the check.

Every selftest found its fault in ``make -k checks-selftest``, the chain
trace's four included (section 13), and ``make check-floorplan-selftest``
saw each of its thirteen planted floorplans fail on its own rule. The CI
checks of the placed slice take exactly the spare flops as unclocked; with
``SPARE_PREFIX=none_`` they fail on the 32 spare clock pins.

The stage guards of the layout flow have selftests of their own, given in
the table below (``flow/guards.mk``). The first two ran on the layouts of
run 22, with ``make flow-timing-selftest``, whose planted nominal SPEF at
the slow corner failed the flow-timing table (section 2.8 of
``doc/floorplan.rst``). ``eco-metal-selftest`` ran on the final top of
release 2.0.

==============================  ===============================================  ==========================================
Target                          Fault                                            Seen as
==============================  ===============================================  ==========================================
``clock-domains-selftest``      an output FIFO SRAM's clock pin moved onto a     ``changed clock pin ...A_CLK: clk_lnk
                                ``clk_lnk`` leaf in a copy of the top's          after the tree, clk_core before it``,
                                clock-tree database                              the check stops
``eco-hold-guard-selftest``     three delay cells before the worst functional    ``setup below 0.1`` in func_on and
                                endpoint ahead of the hold stage, and a mode     func_off slow, the stage stops with no
                                without constraints                              database; ``mode absent can't be read``
``eco-metal-selftest``          the ECO stage on the final top with a trial      each stops the stage with no database
                                spare flop and a moved register, an added        (``doc/eco.rst`` section 4)
                                buffer, the flop off the chains or a setup
                                margin of 1.0 ns, and the moved register in a
                                functional ECO
==============================  ===============================================  ==========================================

Misses found by these checks on earlier layouts, and mended since: the final
netlists of runs 11 and 12 drove ``scan_out`` from the last flop of each
chain, which was unknown after reset where the chain ended on a flop
without reset; every chain now ends on an AND gate with ``test_mode``. The
first flat run had shown a scan-shift hold miss of -1.603 ns on the
crossings into core registers, which the clock-latency ECO of run 12
cleared. The merger took slice read data one cycle too early, and
``ARM_LO`` kept the last armed stamp after power-down; both were mended in
the RTL before the freeze.

12. Hand-off check
==================

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL``
from the final layouts and the sign-off runs' outputs. Each mode's SDC is read
on the final database at the slow corner, with the flow's parasitics and the
clock trees marked built, and written back, so that the port budgets hold
numbers on a reference register and the file sources nothing. The contents
list ``README.rst`` is written only when every file is there and every file
that a sign-off run read has the hash that the run recorded.

``make handoff-check`` reads the hand-off files alone and builds nothing.
``scripts/handoff_timing.tcl`` runs in the static timing analyser, one session
for each level, mode, corner and set of parasitics, with only the corner's
libraries: the kit's cells and SRAMs, and at the top the slice's hand-off
timing view for ``u_slice0`` to ``u_slice3``. A session links the hand-off
netlist, reads the parasitics and requires every driver to carry them. The
SDC must source nothing, give every port delay as a number and read without a
warning. Each mode and corner runs once with the hand-off parasitics and once
with the sign-off's own extraction (``parasitics/CORNER.spef``), so that a
difference in the constraints can be told from one in the parasitics.
``scripts/handoff_table.py`` then sets the worst setup and hold slack of every
session beside the sign-off's figures (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``). The check fails when a file, session or
figure is missing, when a slack can't be read, when any slack is negative,
and when the hand-off parasitics give a worst setup or hold slack more than
20 ps from that on the sign-off's parasitics at any mode and corner
(``HANDOFF_TOLERANCE_PS``).

``make handoff-selftest`` plants the faults in the table below, each in a copy
of the slice's or the top's hand-off folder or sign-off results.

=======================================  ========================================================================
Fault                                    Seen as
=======================================  ========================================================================
no scan-shift SDC                        the mode's SDC is missing
functional SDC without a clock           no setup slack in the mode
functional SDC that sources ``sdc.tcl``  the SDC reads another file
the top's nominal SPEF as its slow one   ``func_on`` setup at slow more than 20 ps from the sign-off's parasitics
GDS with one byte appended               the GDS differs from the signed-off one
no VSS voltages from the solver          the drop reports stop on VSS
=======================================  ========================================================================

On the layouts of run 22 the check read every slack of the 15 modes and
corners, all positive. The hand-off and the sign-off parasitics give the same
worst slacks to the picosecond, where run 20's nominal SPEF moved the top's
worst setup at slow by +0.33 ns, and the hand-off SDCs give the sign-off's
slack within 3 ps (``runs/22_release_1_1.rst``). Every selftest found its
fault.

13. Scan chain trace
====================

``make chain-trace`` reads the final database of each level with its
functional constraints and traces every scan input. From ``scan_in[k]`` the
trace follows buffers, delay cells and inverter pairs to the next ``SCD``
pin, and from that flop's ``Q`` on, until no ``SCD`` pin follows. The last
``Q`` must then reach ``scan_out[k]`` through the AND gate with
``test_mode``. At the top, a scan input that is not in the top's list must
reach one slice's ``scan_in[j]``, and that slice's ``scan_out[j]`` must reach
``scan_out[k]`` through its clamp. The traced chains are written to
``build/checks/chain_trace/LEVEL/chains.rpt``.

The check fails on any of the faults below:

- the traced chains differ from the stitched list
  (``build/LEVEL/reports/scan_chains.rpt``) in any chain, position or flop;
- a flop that a clock of the functional constraints reaches is on no chain;
- a chain holds more than ``CHAIN_LIMIT`` flops (1,000) or flops of two clocks;
- a flop whose name starts with ``SPARE_PREFIX`` (``spare_``) is on a chain,
  unless an ECO's report lists it as used;
- a spare flop that an ECO's report lists as used is on no chain;
- a chain forks, runs inverted into an ``SCD`` pin, or ends short of its
  scan output.

``make checks`` runs it, so ``make signoff`` runs it on both levels. The ECO
stage of ``doc/eco.rst`` runs the same trace against its start's list, with
the spare flops that the ECO used inserted at the links where they were
stitched (``NAME_spares_used.rpt``) and the flops that it leaves off the
chains named in ``ECO_OFF_CHAIN``. ``make eco-chains ECO=NAME`` runs it so on
the ECO's final layout.

The results on the final layouts of release 2.0 (run 24, the clean clone's
``make signoff``) are given in the table below.

=========  ==============================================  ========  ==========================================
Level      Chains                                          Result    Figures
=========  ==============================================  ========  ==========================================
tru_slice  5 chains, ``clk_core``                          pass      3,986 flops (794 to 798 a chain), 3,986
                                                                     clocked flops
tru_top    9 chains of its own, 20 through the slices      pass      6,417 flops: 7 x 843 (``clk_core``), 419
                                                                     (``clk_lnk``), 97 (``clk_ring``), 6,417
                                                                     clocked flops
=========  ==============================================  ========  ==========================================

The selftest stopped the check on each of its four planted faults on the
slice (section 10). Its planted spare prefix first reached the trace through
the environment, where the level's own setting overrode it, and the selftest
failed because the check passed; it is now passed as a make variable. On
the top, with the trial spare flop of ``tests/faults/eco_spare_trial.tcl``
stitched into chain 24, the check passed with 844 flops on that chain and
stopped on each of the four plants of section 10. The faults of a chain of
two clocks and of one that runs inverted have not been seen to fail, since
no layout or plant has had them.

Release 1.2 had ``make eco1-checks``, which ran these checks on ECO 1's
layout and its sign-off run and passed (run 23), and ECO 1's stage compared
its chains with release 1.1's. Both left main with ECO 1.

14. ECO checks
==============

A metal-only ECO has four checks of its own beside the stage's stops, given
in the table below with their results on ECO 2 (run 25). ``make eco-checks
ECO=eco2`` runs the checks of sections 3 to 9 and 13 on the ECO's layout,
netlist and sign-off run, and all passed there.

=======================  ===========================================  ======================================
Check                    Stops on                                     ECO 2
=======================  ===========================================  ======================================
``make eco-plan``        a pivot net unequal to its function in any   7 pivots equal in 4,096 states; the
                         of 4,096 random states, a case that no       plan's 72 spares within 300 um
                         state reaches, a cell without a spare
                         within ``ECO_SPARE_LIMIT``
``make eco-masks``       a held GDS layer or placed cell changed      9 masks changed, Metal1 to Metal5 and
                         against the start                            Via1 to Via4; none held
``make eco-skew``        a leaf or sink without a clock arrival       largest move of an old sink 18 ps
``make floorplan-``      spares in use that the plan does not name,   72 of 1,440 in use, unused groups'
``final ECO=eco2``       a spare flop in use off the chains, and the  worst register distance 146.7 um
                         rules of section 10 on the unused spares
=======================  ===========================================  ======================================

Each was seen to fail once. ``make eco-pivots-selftest`` swaps the arm and
local-win pivots, and the check fails on both (279 of 4,096 states differ).
``make eco-masks`` runs once more with the changed Metal2 held and fails
on it and on the Via1 and Via2 cells. The floorplan rules fail the planted
ECO cases of ``tests/cases/spares_eco_bad``, among them a spare flop in use
left off the chains (``chain_member``). The skew report is a figure and has
no bound.
