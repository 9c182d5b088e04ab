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
``ECO_REMOVE_FILL``     0                                           1 where the edit adds cells
``ECO_FANOUT``          8                                           loads a net of the ECO may drive
``ECO_OFF_CHAIN``       empty                                       flops that stay off the chains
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
in the order in which they run.

====  ===================================================================  ==========================
Step  Work                                                                 Script
====  ===================================================================  ==========================
1     fill removed where set, incremental global route started, places     ``eco.tcl``
      and masters of the start recorded
2     the edit                                                             ``ECO_EDIT``
3     detailed placement with every start cell locked                      ``eco_route.tcl``
4     wires of the touched nets destroyed, global route ended, detailed    ``eco_route.tcl``
      route; nets with wire loops routed again where the level sets
      ``LOOP_NET_LAYERS``
5     up to three antenna rounds of diodes, held placement and route       ``eco_antenna.tcl``
6     every mode of ``ECO_MODES`` at the slow and fast corner on the       ``eco_timing.tcl``
      extracted wires, and the limits on the ECO's nets
7     where a scene misses or a limit breaks: repair on the ECO's cells    ``eco.tcl``
      and nets with every other cell and net held, then steps 3 to 6
      again
8     cell list (``NAME_cells.rpt``) and chain trace against the start's   ``chain_trace.tcl``
      list
9     fill, global connect, extraction at three corners, GDS and views     ``final.tcl``
====  ===================================================================  ==========================

The make targets are given in the table below. Each takes ``ECO=NAME``.

====================  ================================================================
Target                Work
====================  ================================================================
``eco-sources``       the patches applied to a copy of ``rtl/`` and ``tb/``
``eco-synth``         synthesis of the patched RTL, the netlist that the ECO's
                      sign-off compares its final netlist with
``eco-final``         the start release, then the ECO's stage and final stage
``eco-chains``        the release chain trace (``doc/checks.rst`` section 13) on the
                      ECO's final database
``eco-spares``        the spare flops that the ECO's report ``NAME_spares_used.rpt``
                      names, written as the ``[frozen]`` exception of its sign-off
                      configuration (``signoff/LEVEL_NAME.spares.toml``)
``eco-spares-check``  that committed list held to the report, failing when it is stale
====================  ================================================================

The top's own stages after routing (``eco_clocks.tcl`` and ``eco_hold.tcl``
in ``flow/tru_top``) use the same route and timing scripts. A make of an
ECO's folder without its settings stops, because it would rebuild the
level's flow there over the ECO's database.

3.1 Metal-only ECO with spare cells
-----------------------------------

Spare cells are placed by the flow, with names that start with
``SPARE_PREFIX``, their inputs tied and their outputs open. A metal-only ECO
keeps ``ECO_REMOVE_FILL`` at 0 and starts from the final database. Its edit
moves spare inputs from their ties to the nets of the change and the loads
of the change to spare outputs, and adds each of those nets to ``touched``.
No cell is added or moved, so the held placement leaves the fill and every
mask below the routing as they are. A spare flop taken into use is joined to
a leaf of its clock's tree and stays off the chains, under
``ECO_OFF_CHAIN``. A spare flop is never stitched into a chain, and the
chain trace fails when one is.

4. Checks and stops
===================

The stage stops and writes no database in each case given in the table
below.

==========================================================  =====================  =========================================
Stop                                                        Step                   Seen failing
==========================================================  =====================  =========================================
a start cell moved by the held placement                    3, 5, 7                no
a net still over the antenna rule after three rounds        5                      no
a scene without its extraction, or with less wire than      6                      no
the others
a scene below the setup margin or below 0 for hold after    7                      in ``eco_hold.tcl`` (``make
repair                                                                             eco-hold-guard-selftest``)
a net of the ECO over ``ECO_FANOUT`` or a slew or           7                      trial edit with ``ECO_FANOUT`` 0
capacitance limit after repair
a chain that differs from the start's list, a clocked flop  8                      ``make chain-trace-selftest``
off the chains and not in ``ECO_OFF_CHAIN``, a chain over
``CHAIN_LIMIT`` or of two clocks, a spare flop on a chain
a patch that needs fuzz or leaves a reject                  sources                no
==========================================================  =====================  =========================================

The general stage was run on the final top of the current release with a
trial edit that put one buffer on a net of the register file, in a scratch
folder and not as a design change. It added the one cell, routed 2 nets
again, found no antenna fault, passed all six scenes and traced the 29
chains equal to the release's. After the stage, the ECO is judged by its own
sign-off configuration, by ``make eco-chains`` and by the checks of
``doc/checks.rst`` with their netlist and sign-off settings pointed at the
ECO's folder.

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
