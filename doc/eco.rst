=====================
Balbriggan-TRU ECOs
=====================

1. Method
=========

An ECO changes a level after its layout is signed off, without a new run of
the flow. The RTL and the scripts of the start release stay as they are, so
``make final-top`` still rebuilds the start database. The ECO is a script on
that database, and any RTL, reference model or testbench change is a patch
in ``eco/NAME/``, which ``make`` applies to a copy under ``build/NAME``. The
ECO is signed off under its own configuration, ``signoff/LEVEL_NAME.toml``,
with the locked limits of its level, a ``[frozen]`` table on the start
database and goals of its own.

The ECO starts from its level's final database (``build/LEVEL/final``) and
runs as that level in a folder of its own, ``build/LEVEL_NAME``. Its stage
takes the place of the routed stages there, and the level's final stage then
fills, extracts the routed wires at each corner and writes the GDS and the
views, as it does for a release. The hand-off takes such a layout only where
``HANDOFF_TOP`` in the ``Makefile`` names its folder and sign-off run.

2. What an ECO supplies
=======================

An ECO brings the files given in the table below. Everything else is the
general stage of section 3.

==============================  ===================================================
File                            Contents
==============================  ===================================================
``flow/LEVEL/NAME.mk``          the settings of table 2.1
``flow/LEVEL/NAME.tcl``         the edit, named by ``ECO_EDIT``
``eco/NAME/*.patch``            RTL, reference model and testbench changes, if any
``signoff/LEVEL_NAME.toml``     the ECO's sign-off configuration
==============================  ===================================================

2.1 Settings
------------

The settings and their defaults are given in the table below. Those from the
level's ``config.mk`` and ``eco.mk`` apply unless the ECO sets them again.

======================  ==========================================  ===========================================
Variable                Default                                     Meaning
======================  ==========================================  ===========================================
``ECO_LEVEL``           none, must be set                           ``tru_slice`` or ``tru_top``
``ECO_EDIT``            none, must be set                           the edit script
``ECO_START_DIR``       ``build/LEVEL/final``                       folder of the start database
``ECO_START_CHAINS``    ``build/LEVEL/reports/scan_chains.rpt``     stitched chains of the start
``ECO_METAL_ONLY``      0                                           1 for a metal-only ECO (section 3.1)
``ECO_REMOVE_FILL``     0                                           1 where the edit adds cells, never in a
                                                                    metal-only ECO
``ECO_FANOUT``          8                                           loads a net of the ECO may drive
``ECO_OFF_CHAIN``       empty                                       flops that stay off the chains, never a
                                                                    used spare flop
``ECO_MODES``           ``func_on func_off scan_shift`` (top),      modes timed after the route, the
                        ``func scan_shift`` (slice)                 functional one first
``ECO_PATCHES``         ``eco/NAME/*.patch``                        patches applied to the copy
``SPARE_PREFIX``        ``spare_``                                  name prefix of the spare cells
``CHAIN_LIMIT``         1000                                        flops a chain may hold
``SETUP_SLACK_MARGIN``  the level's                                 setup margin of the timing and repair
``SCAN_HOLD_MARGIN``    the level's                                 hold margin of the repair
======================  ==========================================  ===========================================

Every flop named in ``ECO_OFF_CHAIN`` needs a written reason in the settings
file, and the integration notes must list it, because scan patterns will not
observe it.

2.2 Edit script
---------------

The edit script is sourced after the start database is read, its fill
removed where ``ECO_REMOVE_FILL`` is 1, its places recorded in
``start_places`` and the incremental global route started. It edits the
database in ``block`` with plain database commands and adds every net whose
pins it changed to the dict ``touched``, keyed by net name. New cells get a
place near their loads and status ``PLACED``. Start cells must not be moved.
The nets of new cells are added to ``touched`` by the stage.

3. Stages
=========

The stage is ``flow/common/eco.tcl``. Its steps are given in the table below,
in the order in which they run. Where a step differs in a metal-only ECO,
the table gives both.

====  ===================================================================  ==========================
Step  Work                                                                 Script
====  ===================================================================  ==========================
1     fill removed where set, incremental global route started, places     ``eco.tcl``
      and masters of the start recorded
2     the edit, the report of the spare flops that it used                 ``ECO_EDIT``,
      (``NAME_spares_used.rpt``), in a metal-only ECO the cell check,      ``eco_spares.tcl``,
      and the chain trace of step 8                                        ``chain_trace.tcl``
3     detailed placement with every start cell locked                      ``eco_route.tcl``
4     wires of the touched nets destroyed, global route ended, detailed    ``eco_route.tcl``
      route; nets with wire loops routed again where the level sets
      ``LOOP_NET_LAYERS``
5     up to three antenna rounds of diodes, held placement and route;      ``eco_antenna.tcl``,
      in a metal-only ECO the antenna check alone                          ``eco.tcl``
6     every mode of ``ECO_MODES`` at the slow and fast corner on the       ``eco_timing.tcl``
      extracted wires, and the limits on the ECO's nets
7     where a scene misses or a limit breaks: repair on the ECO's cells    ``eco.tcl``
      and nets with every other cell and net held, then steps 3 to 6
      again; in a metal-only ECO no repair, and the stage stops
8     cell list (``NAME_cells.rpt``), chain trace against the start's      ``chain_trace.tcl``
      list with the used spare flops, in a metal-only ECO the cell check
      again
9     fill, global connect, extraction at three corners, GDS and views     ``final.tcl``
====  ===================================================================  ==========================

The make targets are given in the table below. Each takes ``ECO=NAME``.

=======================  ================================================================
Target                   Work
=======================  ================================================================
``eco-sources``          the patches applied to a copy of ``rtl/`` and ``tb/``
``eco-synth``            synthesis of the patched RTL, the netlist that the ECO's sign-
                         off compares its final netlist with
``eco-plan``             a metal-only ECO's pivot check, patch synthesis and spare
                         allocation (section 6)
``eco-pivots-selftest``  the pivot check on a map with two pivots swapped, which must
                         fail
``eco-final``            the start release, then the ECO's stage and final stage
``eco-chains``           the release chain trace (``doc/checks.rst`` section 13) on the
                         ECO's final database, against ``ECO_START_CHAINS`` with the
                         spare flops of ``NAME_spares_used.rpt`` at their links
``eco-skew``             clock arrivals at the sinks of the leaves that the ECO changed,
                         before and after, at the slow and fast corners
``eco-picture``          the spine of the ECO's layout with the groups that gave spares
                         marked apart
``eco-spares``           the spare flops that the ECO's report ``NAME_spares_used.rpt``
                         names, written as the ``[frozen]`` exception of its sign-off
                         configuration (``signoff/LEVEL_NAME.spares.toml``)
``eco-spares-check``     that committed list held to the report, failing when it is stale
=======================  ================================================================

The top's own stages after routing (``eco_clocks.tcl`` and ``eco_hold.tcl``
in ``flow/tru_top``) use the same route and timing scripts. The metal-only
steps therefore stand in ``eco.tcl`` and ``eco_spares.tcl``, which the
release flow does not read, so that a change to them leaves the start
release as built. A make of an ECO's folder without its settings stops,
because it would rebuild the level's flow there over the ECO's database.

3.1 Metal-only ECO with spare cells
-----------------------------------

Spare cells are placed by the flow, with names that start with
``SPARE_PREFIX``, their inputs tied and their outputs open. A metal-only ECO
sets ``ECO_METAL_ONLY`` to 1, keeps ``ECO_REMOVE_FILL`` at 0 and starts from
the final database. Its edit moves spare inputs from their ties to the nets
of the change and the loads of the change to spare outputs, and adds each of
those nets and each tie net that loses a pin to ``touched``. A tie cell may
be left without loads, but it is never removed. No cell is added, removed,
resized or moved, so the held placement leaves the fill and every mask below
the routing as they are. The stage checks this after the edit and again
before it writes its database.

The edit takes spare flops with the procedures of
``flow/common/eco_spares.tcl``, given in the table below. They change
connections only, and they add every net that they change to ``touched``.

==========================================  ============================================================
Procedure                                   Work
==========================================  ============================================================
``connect_spare_flop SPARE CLOCK RESET``    puts the flop into service as integration notes section
                                            10.2 gives. ``CLK``, ``RESET_B`` and ``SCE`` leave their tie.
                                            Nets are near by the Manhattan distance to their nearest
                                            cell. ``CLK`` goes to the nearest leaf of ``CLOCK``'s tree that
                                            has fewer than ``ECO_FANOUT`` loads and no clock gate above
                                            it. ``RESET_B`` goes to the nearest net with room in the
                                            buffer tree of the net ``RESET``, or to the group's
                                            ``sg13g2_tiehi`` output where ``RESET`` is ``high``.
                                            ``SCE`` goes to the nearest net with room in the scan
                                            enable's buffer tree. Returns the flop.
``stitch_spare_flop SPARE``                 stitches the flop into a chain of its clock, as given
                                            below
``move_pin CELL PIN NET``                   moves a pin from its net to another, for ``D`` and the
                                            loads of the change
``output_net CELL PIN``                     the net on an output, made where the output is open
``write_used_spares FILE``                  the report of the used spare flops, written by the stage
==========================================  ============================================================

The stitch splits the link between two neighbouring flops A and B of a
chain of the flop's clock. The spare's ``SCD`` takes the net on B's ``SCD``,
which is A's ``Q`` or, where hold cells stand in the link, their output, and
B's ``SCD`` takes the spare's ``Q``. Of all such links the one that adds the
least Manhattan wire is taken, counted from the driver of B's ``SCD`` to the
spare and on to B, less the direct way, on a chain that holds fewer than
``CHAIN_LIMIT`` flops. Only links between two flops
are split, so the first and last flop of every chain stay as stitched, and
no chain comes to end on a synchroniser's first stage. The procedures stop
the edit when a spare is already in use or an input is off its tie, or when
no leaf, net or link has room.

``NAME_spares_used.rpt`` holds one line per used flop, in the order in which
the edit took them, with the fields given in the table below. A flop that
was not stitched has ``-`` in its chain, after and before fields.

==============  ===============================================
Field           Contents
==============  ===============================================
spare           the spare flop
chain           the scan chain index, as in ``scan_chains.rpt``
after           the flop whose scan output now feeds the spare
before          the flop that now takes the spare's ``Q``
clock           the clock named by the edit
clock_net       the clock leaf
reset_net       the reset net or tie-high net
enable_net      the scan enable net
==============  ===============================================

The chain trace inserts each used flop into the start's list at its link
and compares the chains with that list, so every chain that took a flop is
one longer. A used spare flop on no chain fails the trace, whether or not
``ECO_OFF_CHAIN`` names it, and so does any other spare flop on a chain.

The router's antenna repair would insert diodes, so a metal-only ECO has no
antenna rounds. The stage checks every net, and where any breaks the rule it
writes ``NAME_antennas.rpt``, names the touched nets among them and stops.
The edit then connects the group's ``sg13g2_antennanp`` next to the gate
input or breaks the net with a jumper to a higher layer.

The repair of step 7 would insert or resize cells too. In a metal-only ECO
the stage stops instead on a scene below the setup margin or below 0 for
hold, or on a limit broken on the ECO's nets, and names up to ten endpoints
per path group of each failing scene and check. The edit then mends a hold miss with spare buffers or
inverter pairs on the failing input.

4. Checks and stops
===================

The stage stops and writes no database in each case given in the table
below. A stop is marked as seen failing only where a planted case made it
fail. ``make eco-metal-selftest`` (``flow/guards.mk``) runs the stage on the
final top with the trial edit of ``tests/faults/eco_spare_trial.tcl`` and
one planted fault each, in ``build/tru_top/guards``, and ``make
chain-trace-selftest`` plants its chain faults on copies of the top with
the same trial flop (``doc/checks.rst`` section 13).

==========================================================  =======  =========================================
Stop                                                        Step     Seen failing
==========================================================  =======  =========================================
metal-only: a cell added, removed, resized or moved since   2, 8     after the edit: ``eco_moved`` (a start
the start                                                            register moved by one site) and
                                                                     ``eco_added`` (a ``sg13g2_buf_2`` on the
                                                                     spare's ``D``); removed, resized and the
                                                                     check after the route: no
metal-only: ``ECO_REMOVE_FILL`` set to 1                    1        no
a spare flop taken that is not free, or no clock leaf,      2        no
reset net, scan enable net or chain link with room
a start cell moved by the held placement                    3, 5, 7  ``eco_moved_functional``, the same
                                                                     register with ``ECO_METAL_ONLY`` 0
a net still over the antenna rule after three rounds        5        no
metal-only: any net over the antenna rule                   5        no; a load 1.85 mm away on the trial
                                                                     flop's ``Q`` routed without a fault
a scene without its extraction, or with less wire than      6        no
the others
a scene below the setup margin or below 0 for hold after    7        in ``eco_hold.tcl``, by
repair                                                               ``make eco-hold-guard-selftest``
a net of the ECO over ``ECO_FANOUT`` or a slew or           7        trial edit with ``ECO_FANOUT`` 0
capacitance limit after repair
metal-only: a scene below the setup margin or below 0 for   7        ``eco_setup_margin``: setup margin
hold, or a limit broken, endpoints named                             1.0 ns, func_on and func_off slow at
                                                                     0.720 ns, three endpoints each; hold
                                                                     and limits: no
chains that differ from the start's list with the used      2, 8     ``swapped``, ``spare_unlisted``
spare flops at their links
a clocked flop off the chains and not in ``ECO_OFF_CHAIN``  2, 8     ``bypass``
a used spare flop on no chain                               2, 8     ``eco_off_chain`` (the stage after the
                                                                     edit), ``spare_unstitched``
a spare flop on a chain that is not a used one              2, 8     ``spare``, ``spare_unlisted``
a chain that ends short of its scan output                  2, 8     ``spare_short``: the flop after the
                                                                     trial spare on its own ``Q``
a chain that forks                                          2, 8     ``spare_fork``: the next flop but one on
                                                                     the trial spare's ``Q`` as well
a chain over ``CHAIN_LIMIT``                                2, 8     ``long`` (limit 500)
a chain of two clocks, or inverted into an ``SCD`` pin      2, 8     no
a patch that needs fuzz or leaves a reject                  sources  no
==========================================================  =======  =========================================

The general stage was run on the final top of release 2.0 with a trial
edit that put one buffer on a net of the register file, in a scratch
folder and not as a design change. It added the one cell, routed 2 nets
again, found no antenna fault, passed all six scenes and traced the 29
chains equal to the release's.

The metal-only stage was run on the same database with the trial edit of
``tests/faults/eco_spare_trial.tcl``, also in a scratch build folder. The
edit put ``spare_10_sdfrbpq_1_0`` into service on ``clk_core`` as a toggle
flop, with its ``Q`` through ``spare_10_inv_1_0`` onto its ``D``. Its clock
is the leaf ``clknet_leaf_36_clk_tap_3s_out``, 22.1 um away, and its reset
is a branch of the timestamp counter's reset tree. The stitch took chain 24
between ``u_trig_seq.op_time_q[28]`` and ``u_trig_seq.local_stamp_q[28]``,
so that chain holds 844 flops. The stage added, removed, resized and moved
no cell, routed 8 nets again, found no antenna fault and wrote its
database, and ``make eco-chains`` traced 6,418 flops with the one used
spare. The six scenes after the route equal those of the start, as given
in the table below in ns. The skew at the new clock sink against the tree
before the ECO, which integration notes section 10.2 asks for, is not
reported by the stage.

==========  ======  ===========  ==========
Mode        Corner  Setup        Hold
==========  ======  ===========  ==========
func_on     slow    +0.720       +0.258
func_on     fast    +2.862       +0.087
func_off    slow    +0.720       +0.258
func_off    fast    +2.862       +0.087
scan_shift  slow    +18.211      +0.258
scan_shift  fast    +19.175      +0.087
==========  ======  ===========  ==========

After the stage, the ECO is judged by its own sign-off configuration, by
``make eco-chains`` and by the checks of ``doc/checks.rst`` with their
netlist and sign-off settings pointed at the ECO's folder.

5. ECO 1 (release 1.2)
======================

ECO 1 made the five fields of ``LINK_ERR`` and ``LINK_RETURNS`` clearable by a
ring write and kept the receive overflow flag on ``clk_core`` behind a toggle
(``doc/interface.rst`` sections 7.3 and 10). It was a functional ECO on the
release 1.1 routed top, built, signed off as ``tru_top-eco1`` and handed off
as release 1.2 from commit ``26df47b``, and run 23 records it.

Its stage copied the fan-in cone of every changed register from a synthesis
of the patched RTL into the database, with the cones estimated before the
layout. It added 321 cells, removed 113, moved no release 1.1 cell and
routed 758 nets again. Ten added flops stayed off the chains. The figures
after the ECO were setup +0.789 ns and hold +0.104 ns at sign-off.

Release 2.0 takes ECO 1's RTL change into ``rtl/`` and builds both levels
from the RTL again, so the ECO's configuration left main. The parts of its
stage that a later ECO reuses became the general stage of section 3, as the
table below gives. The others stand in ``26df47b``.

====================================================  ===================================================
ECO 1 at ``26df47b``                                  On main
====================================================  ===================================================
incremental route, held placement, wire destruction   ``flow/common/eco_route.tcl``
antenna rounds                                        ``flow/common/eco_antenna.tcl``
modes, extraction, timing, limits, held repair        ``flow/common/eco_timing.tcl``, ``eco.tcl``
chain trace against the release                       ``flow/common/chain_trace.tcl``, and
                                                      ``make chain-trace`` as a release check
fill, global connect, extraction at each corner       ``flow/common/final.tcl``, as before
patched copy of ``rtl/`` and ``tb/``                  ``flow/eco_stage.mk`` (``eco-sources``)
cone copy, estimate and goal bounds                   left main: a metal-only ECO adds no cells
figures and die picture                               left main: the figures read the cone estimate,
                                                      and the picture needs an added cell
====================================================  ===================================================

6. ECO 2 (release 2.1)
======================

ECO 2 adds the source hub and local flag of the armed stamp to ``ARM_HI`` and
moves ``ID`` to 0x54525502 (``doc/interface.rst`` sections 6.3, 7.3 and 11).
It is a metal-only ECO on the release 2.0 top: every cell of the change is a
spare that release 2.0 placed, and only wiring and vias change. The RTL
change is ``eco/eco2/eco2_rtl.patch``; the testbench and model change is
``eco/eco2/eco2_tb.patch``.

6.1 Registers and cones
-----------------------

The patch adds nine registers in ``trig_seq`` and changes the next state of
seven bits of the register file's read data, as given in the table below.

================================  ======  ==========================================================
Register                          Bits    Next state
================================  ======  ==========================================================
``u_trig_seq.held_source_q``      4       the operation's message source when the held stamp is taken
``u_trig_seq.arm_source_q``       4       at an arm, ``HUB_ID`` for a local win, else the held source
                                          for a released stamp or the message source; cleared by a
                                          clear, kept otherwise
``u_trig_seq.arm_local_q``        1       at an arm, the local win; cleared by a clear
``u_reg_ring.u_file.rsp_rdata``   20:16   the old next state, or the new fields on a read of ``ARM_HI``
``u_reg_ring.u_file.rsp_rdata``   1:0     the old next state, with bit 1 set and bit 0 cleared on a
                                          read of ``ID``
================================  ======  ==========================================================

The cones are not synthesised again from the RTL, because the arm decision
alone is three 48-bit compares. The patch ``eco/eco2/eco2_patch.sv`` reads
seven existing nets of the release 2.0 netlist instead, given in the table
below with the function that each must have. ``make eco-plan ECO=eco2``
checks each against the patched RTL on 4,096 random register states and
stops on any difference. Register addresses are biased towards the low map
so that the decodes are seen true, and the compared stamp registers are made
equal in a quarter of the states and one count apart in an eighth, since
random 48-bit stamps never meet. The report counts the states that reach
each case the ECO depends on (a clear with a candidate, earlier and equal
stamps while armed, equal local and received candidates, an equal held
stamp, and 19 reads of ``ARM_HI`` and 14 of ``ID``), and fails on a case
that no state reaches. All seven pivots are equal in every state, and
``make eco-pivots-selftest`` shows the check failing with two of them
swapped. The random states are a sieve, not a proof: the proof is sign-off's
equivalence of the ECO's final netlist with the synthesised patched RTL and
with the RTL itself, register by register.

=============  ============  ===================================================================
Port           Net           Function
=============  ============  ===================================================================
arm_now        ``_03033_``   a candidate arms the hub in this cycle
local_wins     ``_02897_``   the local candidate wins
clear_n        ``_02941_``   no ``CAP_CTRL.rearm`` pulse and no power-down
held_take      ``net10546``  the operation's stamp becomes the held stamp
read_low       ``_01586_``   register file executes a read with address bits 15:5 all 0
addr_low_7     ``_01798_``   address bits 4:0 are 7
read_id_n      ``_02376_``   not a read of address 0 being executed
=============  ============  ===================================================================

The other inputs are register outputs: ``op_candidate_q``, ``op_forward_q``,
``op_message_q[51:48]``, ``HUB_ID`` and the new registers. The operation
register holds the received message without its CRC byte, so bits 51:48 are
the source field of bits 59:56 on the link (interface 6.1). A candidate with
the forward flag low is a released held stamp, because a received trigger
candidate always has its forward flag set in the same cycle (the flag is
written from the same take of the receive FIFO and only the source decides
it), and a release never takes a message. The bench's ``armsource`` run
covers both kinds.

6.2 Cells and their spares
--------------------------

The patch is synthesised with only the spare group's logic types allowed and
with ``sg13g2_o21ai_1`` left out as well, against the inputs' arrival times
in ``eco/eco2/eco2_patch.sdc`` (the arm and local-win decisions at 7.0 ns,
the held take at 6.5 ns and the old read data at 6.0 ns, of 8.333 ns). A
group holds one o21ai, so a first plan with it took ten o21ai from ten
groups and placed one of them 281 um from its site. Each late pivot enters
the patch through a spare ``sg13g2_buf_2``, because the pivots drive their
own critical loads. The patch is 63 cells, given in the table below, with
the nine flops on spare ``sg13g2_sdfrbpq_1`` cells.

==================  =====  ======  ==============
Cell                Used   Spares  Worst distance
==================  =====  ======  ==============
sg13g2_nand2_1      13     192     115.1 um
sg13g2_nor2_1       11     192     115.9 um
sg13g2_a21oi_1      13     96      136.2 um
sg13g2_inv_1        18     288     127.3 um
sg13g2_mux2_1       4      48      102.5 um
sg13g2_buf_2        4      96      113.2 um
sg13g2_sdfrbpq_1    9      48      214.5 um
==================  =====  ======  ==============

Each cell's site is the mean of the pins that it connects, found by repeated
averaging with the existing nets' drivers and the moved flops held. Late
inputs and outputs (``[weights]`` in the map) pull harder, so that the arm
logic sits by its driver and the read-data gates by their flops, and a new
flop sits by the logic of its D, since its Q launches early. The flops are
assigned first, and each type is then assigned to the spares of that type
by a least-total-distance flow within 300 um of the site. The allocation
uses twelve groups (8 to 13 and 32 to 37), shown in the spine picture
``doc/tru_top_eco2_spine.png``, and makes 72 new nets of about 9.2 mm by
half-perimeter. ``build/tru_top_eco2/plan/eco2_plan.rpt`` lists every cell
with its spare and distance and every net with its estimated length.

The first allocation, from a patch synthesised for area, missed setup by
1.47 ns on the arm path: the arm decision arrives 7.3 ns into the cycle and
then crossed six patch cells in four groups. The arrival times, the buffer
taps and the weighted sites took the same path to +0.277 ns. The held-take
pivot also moved from ``net4885`` to ``net10546``, an equal net with four
loads, because the first had eight and the tap made nine, over the fanout
limit.

6.3 Spare flops
---------------

Each new register takes a spare flop as ``doc/integration.rst`` section 10.2
gives: the nearest ``clk_core`` leaf without a clock gate above it and with
fewer than eight sinks, the nearest net of the reset tree of
``u_trig_seq.armed_q``, the nearest net of the scan enable tree, and the
flop-to-flop link of a ``clk_core`` chain that adds the least wire, which it
splits. The connections that the ECO stage made are given in the table
below (``build/tru_top_eco2/reports/eco2_spares_used.rpt``).

=============================  ======================  ===============================  =====  ======================================
Register                       Spare                   Clock leaf                       Chain  Link split (after, before)
=============================  ======================  ===============================  =====  ======================================
``held_source_q[0]``           ``spare_37``            ``clknet_leaf_35_clk_tap_4n``    25     ``u_link_tx.u_fifo.store_q[3][20]``,
                                                                                               ``u_link_rx.u_fifo.rd_bin_q[0]``
``held_source_q[1]``           ``spare_13``            ``clknet_leaf_25_clk_tap_4s``    25     ``u_link_rx.u_fifo.u_wr_gray_sync``
                                                                                               ``.meta_q[1]``, ``.meta_q[2]``
``held_source_q[2]``           ``spare_36``            ``clknet_leaf_11_clk_tap_4n``    25     ``spare_37``, ``u_link_rx.u_fifo``
                                                                                               ``.rd_bin_q[0]``
``held_source_q[3]``           ``spare_12``            ``clknet_leaf_19_clk_tap_4s``    25     ``op_stamp_q[47]``, ``trg_stamp_q[44]``
``arm_source_q[0]``            ``spare_11``            ``clknet_leaf_48_clk_tap_3s``    24     ``op_stamp_q[33]``, ``held_stamp_q[34]``
``arm_source_q[1]``            ``spare_35``            ``clknet_leaf_46_clk_tap_3n``    24     ``op_message_q[4]``, ``op_stamp_q[15]``
``arm_source_q[2]``            ``spare_34``            ``clknet_leaf_41_clk_tap_3n``    24     ``ts_now_q[4]``, ``ts_now_q[3]``
``arm_source_q[3]``            ``spare_10``            ``clknet_leaf_36_clk_tap_3s``    24     ``op_time_q[28]``, ``local_stamp_q[28]``
``arm_local_q``                ``spare_09``            ``clknet_leaf_10_clk_tap_3s``    24     ``u_pwr_seq.state_q[2]``,
                                                                                               ``u_pwr_seq.slice_clk_en_q``
=============================  ======================  ===============================  =====  ======================================

The registers are in ``u_trig_seq`` and the spares are the groups' flops
(``spare_GG_sdfrbpq_1_0``); the leaves end in ``_out``. Chains 24 and 25
are top ``clk_core`` core chains, so no slice chain and no slice pin is
touched, and they grow from 843 to 848 and 847 flops. The clock arrival at
every sink of the fifteen leaves that the ECO changed (the nine above and
the six of the seven moved read-data flops) is reported before and after by
``make eco-skew``: the new sinks sit within 1 ps of their leaf's mean, and
no sink that was on a leaf before moved more than 18 ps.

6.4 Hold, antennas and masks
----------------------------

No cell may be added, so neither the router's antenna repair nor timing
repair runs, and the stage stops on an antenna fault or a timing miss with
the nets and endpoints named. Some new paths are short: ``op_message_q``
reaches ``held_source_q`` through one mux, and each split chain link is a
direct Q to scan-input path between flops on different leaves. Hold is
therefore checked at the fast corner in every mode on the extracted wires,
and a miss would be mended by a further plan round with spare
``sg13g2_buf_2`` cells or inverter pairs in the path. An antenna fault would
take the group's ``sg13g2_antennanp``, wired to the faulty net, or a jumper.
The ECO's layout met hold with +0.087 ns and had no antenna fault.

The masks below Metal1 (every well, diffusion, poly and contact mask) and
TopMetal1, TopVia1, TopMetal2 and TopVia2 are held and compared with
release 2.0 by sign-off (``[frozen]`` ``base_layers`` and ``layers``). The
global route of the ECO gives TopMetal1 no room (``ECO_HELD_LAYERS``), so
the nets routed again stay on Metal2 to Metal5. The top routing layer itself
is not lowered, because a first run with Metal5 as the top layer routed the
74 nets with TopMetal1 wire anew, the clock trunks among them.

6.5 Nets routed again
---------------------

The plan estimated 160 nets routed again before the first layout: the new
nets, the existing nets that gain a pin (pivots, register outputs and the
read data nets that now feed the patch), the tie nets of the spares taken
into use, and for each flop its clock leaf, reset, scan enable and chain
link. ECO 1 routed 1.47 times its estimate again, because the router also
moves neighbouring wires, so the sign-off goal ``nets_rerouted`` is bounded
at 80 to 400, half to two and a half times the estimate. The final plan
estimates 170 (72 new nets, 24 existing nets with new pins, 38 tie nets and
36 flop connections); the stage routed 169 nets again, and sign-off counts
192 nets whose wiring changed.

6.6 Release 3.0
---------------

Release 3.0 takes ECO 2's RTL and bench changes into ``rtl/`` and ``tb/``
and lays the top out from the RTL again, so ECO 2's configuration left the
build and CI. Its patches (``eco/eco2``), flow settings
(``flow/tru_top/eco2.mk`` and ``eco2.tcl``), design description
(``designs/tru_top_eco2.json``) and sign-off configuration
(``signoff/tru_top_eco2.toml``) stay in the tree and run at commit
``7da5ea3`` (release 2.2), where ``make signoff`` builds ECO 2 on the
release 2.0 top. The general stage of section 3 is unchanged.
