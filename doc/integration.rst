============================
Balbriggan-TRU integration
============================

1. Design
=========

``tru_top`` is a hard block of 3,604.32 x 2,819.88 um with two supplies and
three asynchronous clocks. Its four capture slices sit on
VDD_CAP, which the board regulator turns off when no debug session is open,
and the rest of the block sits on VDD_AON. The ports, formats and registers
are given in *Balbriggan-TRU interface and register file*, and the plan in
*Balbriggan-TRU specification*.

2. Supplies
===========

The supplies are given in the table below. The taps are on TopMetal2.

==========  =======  =========================================  ==========================
Supply      Voltage  Feeds                                      Taps
==========  =======  =========================================  ==========================
VDD_AON     1.2 V    the top logic, clamps and top SRAMs        4, north and south edges
VDD_CAP     1.2 V    ``u_slice0`` to ``u_slice3`` with SRAMs    6, north and south edges
VSS         0 V      both domains                               6, north and south edges
==========  =======  =========================================  ==========================

The taps are pins 10 um deep at the north and south die edges, at the x
positions given in the table below, alike on both edges. Each is a TopMetal2
pin of its net in the LEF abstract and in the pin order file.

=========  ================================================================
Supply     Tap spans in x (um)
=========  ================================================================
VDD_AON    1.00 to 33.84, 3,570.48 to 3,603.32
VDD_CAP    39.84 to 139.84, 1,804.66 to 1,822.08, 1,822.08 to 1,922.08
VSS        1,682.24 to 1,782.24, 1,782.24 to 1,799.66, 3,464.48 to 3,564.48
=========  ================================================================

The static drop is at most 2 % on each rail at 1.25 times the peak workload,
which is 1.6 % at the workload's own power, measured from the taps. The
block's share is split between the levels: 1.0 % in the top and 0.6 % inside
a slice. The chip's supply network must hold its own drop to the taps outside
that budget, and feed every tap. The sign-off runs of run 22 read the drops
given in the table below, summed over both levels with each slice at its
planned 65 mW at the top.

=========  ============  ============  ============  =========
Rail       Slice         Top           Sum           Limit
=========  ============  ============  ============  =========
VDD_AON    \-            0.62 %        0.63 %        1.6 %
VDD_CAP    0.025 %       0.46 %        0.48 %        1.6 %
VSS        0.034 %       0.75 %        0.79 %        1.6 %
=========  ============  ============  ============  =========

For the chip's own drop analysis the block draws 310.9 mW at the drain
workload (typical corner, 1.2 V), of which each slice counts at 65 mW. A
slice's own sign-off run measures 64.1 mW at its capture peak. The hand-off
drop reports (``build/handoff/LEVEL/ir``) give the worst point of each rail.

The 200 x 200 um corners of the slices that face the block centre are left
free for the chip's monitor of VDD_CAP: no cell, wire or pin of the block's
own layers up to TopMetal1 is inside them. They lie at x 1,582.24 to
1,782.24 um and 1,822.08 to 2,022.08 um, and y 1,002.04 to 1,202.04 um and
1,617.84 to 1,817.84 um (the four combinations).

3. Power sequence
=================

The block asks for VDD_CAP to be turned off with ``pwr_off_req`` and learns
that it is good from ``pwr_good``. The chip must follow the sequence below.

* Power-down. After ``PWR_CTRL.on`` is written 0, the block stops the slice
  clocks low, asserts the clamps and then raises ``pwr_off_req``. The
  regulator may remove VDD_CAP only while ``pwr_off_req`` is high.
* Power-up. After ``PWR_CTRL.on`` is written 1, the block drops
  ``pwr_off_req``. The regulator must raise ``pwr_good`` only once VDD_CAP is
  within range, and hold it high while the rail stays in range. The block
  then resets the slices for 16 cycles with the clock running, reloads their
  configuration and opens the clamps. From ``pwr_good`` high this takes at
  most 2 cycles of synchroniser, 16 of reset, 54 of reload and 4 of
  settling, 76 ``clk_core`` cycles (0.63 us at 120 MHz).
* Loss. If ``pwr_good`` falls while the slices are powered, the block powers
  down at once and sets ``PWR_STATUS.lost``. ``pwr_good`` must stay low for
  at least two ``clk_core`` cycles to be seen, because it is only sampled
  through a synchroniser.

``pwr_good`` is asynchronous and is synchronized in the block. ``pwr_off_req``
is a registered ``clk_core`` output and is high after ``rst_core_n``.

4. Clamps
=========

Every slice output passes an AND gate in the always-on top before it is used,
so every clamp value is 0. The clamped ports are given in the table below.

=================================================================  ===========
Slice outputs                                                      Clamp value
=================================================================  ===========
``trg_hit``                                                        0
``rd_data``, ``rd_valid``                                          0
``st_state``, ``st_wptr``, ``st_wrap``, ``st_late``                0
``st_mark_stamp``, ``st_mark_ptr``, ``st_mark_time``               0
``bist_done``, ``bist_fail``                                       0
``scan_out``                                                       0
=================================================================  ===========

The clamp enable is the register ``clamp_en_q`` in the power sequencer
(``u_trig_seq/u_pwr_seq``), and the gates are instances of module ``clamp``.
The UPF records these gates as the isolation of PD_CAP, so no tool adds a
second set.

5. Test mode and scan
=====================

Scan runs only with VDD_CAP on. With ``test_mode`` high the clamps are open
while ``pwr_good`` is high and closed while it is low, whatever the sequencer
state. ``test_mode`` also holds ``pwr_off_req`` low and enables the slice
clock gates through their test enable, so shifting never requests a
power-down. The tester must therefore raise VDD_CAP and ``pwr_good`` before
scan.

With ``test_mode`` high every reset synchronizer is bypassed and each domain's
reset follows its port, so shifting through the synchronizer flops never
resets the logic behind them. The reset ports must be held high during shift.
``test_mode`` changes only while ``rst_core_n``, ``rst_lnk_n`` and
``rst_ring_n`` are asserted. In test mode each link FIFO side's reset follows
the port resets, so a side that never saw the other side in reset would wait
for it without end once ``test_mode`` falls, and the link would stop or send
old messages again.

The block has 29 chains of at most 1,000 flip-flops each, shifted at 25 MHz
on every clock port with ``scan_en`` and ``test_mode`` high. Chains 0 to 19
run through the slices (five per slice, 798 flip-flops or fewer), chains 20
to 26 through the top on ``clk_core`` (843 each in release 2.0; in release
2.1 chain 24 holds 848 and chain 25 holds 847), chain 27 on ``clk_lnk``
(419) and chain 28 on ``clk_ring`` (97). Each chain holds one clock domain.
The hand-off's ``tru_top.chains`` and scan DEF give each release's chains.

Every functional flip-flop of both levels is on a chain, the ten that
ECO 1 added in release 1.2 included, which are now part of the RTL, and the
nine spare flip-flops that ECO 2 took into use in release 2.1. The unused
spare flip-flops are not (section 10).

6. Port timing
==============

The port budgets are given in the table below as the delay outside the block,
relative to the clock of the port. Inputs and outputs are launched and sampled
on the rising edge.

=============================  =======  ========  ===========  ===========
Ports                          Clock    Period    Input delay  Output delay
=============================  =======  ========  ===========  ===========
``prb0_*`` to ``prb3_*``       core     8.333 ns  3.3 ns
``lrx_*``                      lnk      10.0 ns   5.0 ns
``ltx_*``                      lnk      10.0 ns                5.0 ns
``up_tready``                  core     8.333 ns  3.75 ns
``up_tdata``, ``up_tvalid``,   core     8.333 ns               3.75 ns
``up_tlast``
``ring_in_*``                  ring     50.0 ns   20 ns
``ring_out_*``                 ring     50.0 ns                20 ns
``scan_in``, ``scan_out``      test     40.0 ns   10 ns        10 ns
=============================  =======  ========  ===========  ===========

The probe budget assumes that the deserializers are placed next to the north
and south edges. ``clk_lnk`` is forwarded by the link PHY with ``lrx_*``.
``rst_core_n``, ``rst_lnk_n``, ``rst_ring_n``, ``pwr_good``, ``scan_en`` and
``test_mode`` are asynchronous or static and carry no budget.

7. Pins
=======

The pin sides are given in the table below. The order of the pins along each
edge, with each pin's layer, position and size, is in the pin order file of
the hand-off (``LEVEL.pins``).

=======  ==========================================================================================
Edge     Ports
=======  ==========================================================================================
north    ``prb0_*``, ``prb1_*``, ``clk_core`` at the centre channel, supply taps
south    ``prb2_*``, ``prb3_*``, supply taps
east     ``lrx_*``, ``ltx_*``, ``clk_lnk``, ``up_*``
west     ``ring_in_*``, ``ring_out_*``, ``clk_ring``, resets, ``pwr_good``, ``pwr_off_req``,
         ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=======  ==========================================================================================

8. Hand-off views
=================

``make handoff`` writes the views below from the final layouts of the
current release (``build/tru_slice`` and ``build/tru_top``) and their
sign-off runs into ``build/handoff/LEVEL``, where LEVEL is ``tru_top`` or
``tru_slice``,
and ``make handoff-check`` times every mode's constraints at every corner on
them. The corners are slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C). A ``README.rst`` in each folder lists
every file with its SHA-256 sum, and is written only when the GDS and the
views that a sign-off run read are the ones it read.

=============  ==================================================  =========================================
View           File in ``build/handoff/LEVEL``                      Use
=============  ==================================================  =========================================
layout         ``LEVEL.gds``                                       chip assembly
abstract       ``LEVEL.lef``                                       chip floorplan and routing
timing         ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``     chip timing
netlist        ``LEVEL.v``                                         chip netlist and simulation
parasitics     ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``  flat timing across the hierarchy
constraints    ``LEVEL.MODE.sdc``, one a mode                      stand-alone, port delays as numbers
power intent   ``LEVEL.upf``                                       domains, supplies and isolation
pin order      ``LEVEL.pins``                                      every pin with edge, layer and position
scan chains    ``LEVEL.scan.def``, ``LEVEL.chains``                chip test: chains in shift order, lengths
drop reports   ``ir/RAIL.txt``, ``ir/ir_LEVEL_RAIL.png``           static drop of each rail, worst point
=============  ==================================================  =========================================

The scan DEF holds each chain of the level from its ``scan_in`` to its
``scan_out`` port, the flops in shift order with ``SCD`` in and ``Q`` out, and
each chain in a partition named after its clock. At the top a chain through a
slice is one element, the slice instance with its chain's pins and length.
Both files are written from the level's chain report, and the first element
of each chain is traced from its port in the final DEF.

The modes are ``func`` and ``scan_shift`` for the slice, and ``func_on``,
``func_off`` and ``scan_shift`` for the top. The parasitics are extracted as
the sign-off extracts them, with the kit's rules and the technology LEF's cut
resistances, and each file holds one corner, as given in the table below.
The top's drop reports count each slice at its planned 65 mW.

===================  =====================  ===============================
File                 Corner                 Wire capacitance
===================  =====================  ===============================
``LEVEL_slow.spef``  slow (1.08 V, 125 C)   maximum, the nominal times 1.12
``LEVEL_typ.spef``   typical (1.2 V, 25 C)  nominal
``LEVEL_fast.spef``  fast (1.32 V, -40 C)   minimum, the nominal times 0.88
===================  =====================  ===============================

8.1 Release 1.2
---------------

Release 1.2 (commit ``26df47b``, run 23) handed off the slice of release 1.1
and the top from the layout of ECO 1, signed off as ``tru_top-eco1``. Against
release 1.1 its top differed as given in the table below. Ports, pins, the
outline, the supplies, the power intent and the constraints were unchanged.

==============================  ===========================================================
Item                            Change in release 1.2
==============================  ===========================================================
``LINK_ERR``, ``LINK_RETURNS``  write one to clear (``doc/interface.rst`` section 7.3)
Receive overflow flag           set by any number of overflows and cleared by a ring write
                                or a reset of either link FIFO side
Top netlist, GDS, SPEF, views   321 cells added and 113 removed in the spine, no cell of
                                release 1.1 moved, 758 nets routed again
Top timing                      setup +0.789 ns and hold +0.104 ns at sign-off, against
                                +0.811 and +0.104 ns
Scan                            the same chains and lengths, ten added flops off the chains
==============================  ===========================================================

From release 2.0 the ECO's change is part of the RTL, and the hand-off takes
the top from its own final layout again.

8.2 Release 2.0
---------------

Release 2.0 hands off both levels from new layouts, laid out from the RTL
with ECO 1 in it on the floorplans of release 1.1. Against release 1.2 they
differ as given in the table below. Ports, pins and their order, the
outlines, the supplies, the power intent, the constraints and the register
map are unchanged.

==============================  ===========================================================
Item                            Change in release 2.0
==============================  ===========================================================
Spare cells                     32 groups in the slice and 48 at the top, named
                                ``spare_*``, off the chains and off the clock trees
                                (section 10)
Scan chains                     every functional flop on a chain: the top's seven core
                                chains hold 843 flops and its link chain 419 (842 and 416
                                in release 1.2); the slice's chains are unchanged
Slice layout and views          new layout, 22,987 cells against 22,617; setup +1.316 ns
                                and hold +0.044 ns at sign-off, against +1.322 and +0.059
Top layout and views            new layout, 35,282 cells against 33,895; setup +0.721 ns
                                and hold +0.088 ns at sign-off, against +0.789 and +0.104
==============================  ===========================================================

8.3 Release 2.1
---------------

Release 2.1 is ECO 2 on the routed top of release 2.0, a metal-only change
on the top's spare cells. The slice and its views are those of release 2.0.
Against release 2.0 the top differs as given in the table below. Ports,
pins and their order, the outline, the supplies, the power intent, the
constraints, the LEF abstract's pins and every mask below Metal1 and above
Metal5 are unchanged.

==============================  ===========================================================
Item                            Change in release 2.1
==============================  ===========================================================
Register map                    ``ARM_HI`` bits 19:16 give the source hub of the armed
                                stamp and bit 20 a local arm (interface 6.3, 7.3)
``ID``                          0x54525502, revision 2 (0x54525501 before)
Spare cells                     72 of the top's 1,440 in use in twelve groups: 9 flops,
                                13 a21oi, 13 nand2, 11 nor2, 18 inv, 4 mux2, 4 buf_2
                                (section 10.5)
Scan chains                     the nine new registers stitched into top chains 24 and 25,
                                which hold 848 and 847 flops; the scan DEF and chain
                                table are new
Top netlist, DEF, GDS           Metal1 to Metal5 and their vias changed on about 190
                                nets; every cell in the same place
Top timing views, parasitics    written again from the ECO's layout
==============================  ===========================================================

8.4 Release 3.0
---------------

Release 3.0 lays the top out again from the RTL with ECO 2 in it and seven
mends at the ports (``doc/interface.rst`` section 11). The slice is release
2.0's, built again byte for byte. Against release 2.1 the top differs as
given in the table below. Ports, the register map, the outline, the
supplies, the power intent, the constraints and the pin script are
unchanged. The hand-off views of release 3.0 have not been written; ``make
handoff`` and ``make handoff-check`` write and time them from the release
layouts.

==============================  ===========================================================
Item                            Change in release 3.0
==============================  ===========================================================
Behaviour at the ports          interface sections 3.2, 6.1, 6.3, 6.4, 7.2, 7.4 and 8.4;
                                ``ID`` stays 0x54525502
Link FIFOs                      three-stage pointer synchronisers and side resets taken
                                on each side's own clock; the arm latency is 8 cycles
Spare cells                     48 groups, 1,440 cells, none in use (72 in use in 2.1)
Scan chains                     seven core chains of 848 (the last 842), the link chain
                                438 and the ring chain 97 flops
Top layout                      new, 35,752 cells; setup +1.136 ns and hold +0.098 ns at
                                sign-off, against +0.279 and +0.088
==============================  ===========================================================

9. Power intent
===============

``upf/tru_top.upf`` describes two domains: PD_TOP on VDD_AON for the top and
PD_CAP on VDD_CAP for ``u_slice0`` to ``u_slice3``. Its power state table has
VDD_CAP on and off with VDD_AON on. It has no retention strategy, because the
master configuration stays in the always-on register file and the reload
engine writes it back after power-up. The case for keeping only the state that
a wake-up would otherwise have to rebuild is made in *Retention Strategies*
(section "Not every flop should get this"). Here that state is already always
on, so no flop needs a retention supply, and the check list in *How do you
write a retention strategy with set_retention, and what supplies does it
need?* (section "What To Check") has nothing to cover. ``upf/tru_slice.upf``
gives the slice as one domain on VDD_CAP for the slice's own runs.

10. Spare cells
===============

Both levels of release 2.0 hold groups of spare cells for metal-only ECOs,
as given in the table below. Every spare cell is named ``spare_GG_TYPE_K``
(group, master without ``sg13g2_``, index), so ``get_cells spare_*`` finds
them in each level's netlist and database. Their placement, distance rule
and checks are given in section 5 of the floorplan document.

==================  ==========  ============
Cell                Slice       Top
==================  ==========  ============
sg13g2_sdfrbpq_1    32          48
sg13g2_nand2_1      128         192
sg13g2_nor2_1       128         192
sg13g2_a21oi_1      64          96
sg13g2_o21ai_1      32          48
sg13g2_mux2_1       32          48
sg13g2_xor2_1       32          48
sg13g2_inv_1        192         288
sg13g2_buf_2        64          96
sg13g2_tiehi        32          48
sg13g2_antennanp    32          48
sg13g2_tielo        192         288
Groups              32          48
==================  ==========  ============

Every input of a spare cell, the diode's included, is tied low through a tie
cell of its own group, and every output, the tie-high cell's included, is
open. The spare flops are held in reset with the clock pin tied, so they are
on no clock tree and on no scan chain, and the chain lengths of section 5
count none of them. The four slices hold 128 spare flops and the top 48, in
addition to the flops that the chains hold.

10.1 Metal-only ECOs
--------------------

A metal-only ECO changes only the wiring and vias. It disconnects spare
inputs from their ties, connects them and the spare outputs to the changed
nets, and may leave a tie cell without loads. It must not move, add, remove
or resize a cell, change a well or diffusion, or use a fill cell. The spares
of one ECO cell should come from the groups within the rule distance of its
site (150 um), so that no new net is longer than about 210 um of routed
wire.

A logic 1 is taken from the group's ``sg13g2_tiehi``, whose output is open
until then. A logic 0 is taken from a ``sg13g2_tielo`` of the group that
has a pin to spare, or from the tie that the re-tied pins free.

10.2 Using a spare flop
-----------------------

A spare flop put into service as a register is re-tied as given in the table
below. Each pin leaves its tie net.

==========  ==================================================================
Pin         Connection
==========  ==================================================================
D           the new logic
CLK         the nearest leaf net of the register's own clock tree
            (``clk_core``, ``clk_lnk`` or ``clk_ring``) with fewer than
            eight loads and no clock gate above it
RESET_B     the domain's reset net or the nearest branch of its buffer tree
            with fewer than eight loads, or the group's tie-high output for
            a register without an asynchronous reset
SCE         the scan enable net of the level (``scan_en`` after its buffer
            tree), the nearest branch with fewer than eight loads
SCD         the Q of a neighbouring flop on the same clock's chain
Q           the new loads, and the SCD of the neighbour's old successor
==========  ==================================================================

The flop must then be stitched into a chain, or it repeats the fault of
ECO 1, whose ten flops were left off the chains. The nearest link between
two flops of a chain of the same clock is split: the flop takes the
neighbour's Q on its SCD, and the neighbour's old successor takes the flop's
Q. Where hold cells stand in that link, they stay ahead of the flop. The
chain lengths of section 5 are then updated from the ECO's traced list
(``build/LEVEL_NAME/reports/scan_chains.rpt``), and no chain may exceed
1,000 flops. The slice's chains hold 798 flops and the top's ``clk_core``
chains 843, so every chain has room. The ECO stage does this re-tie and
stitch through the procedures of ``doc/eco.rst`` section 3.1.

A new sink on a clock leaf changes that leaf's load and its skew, which the
tree was balanced without. After every ECO that uses a spare flop, setup and
hold are timed again with extracted parasitics in every mode at the slow and
fast corners, with the clock skew at the ECO's registers reported against
the tree's before the ECO.

10.3 Power domains
------------------

The slice's spares are on VDD_CAP and go off with it, so they serve the
slice's own logic only. A slice ECO applies to all four copies. The top's
spares are on VDD_AON. A top spare input may take a slice output only after
that output's clamp, because the unclamped output floats while the slices
are off and the always-on gate would then pass an unknown value and draw
crossbar current. A function that must work with the slices off is never
put into a slice spare.

10.4 Antennas
-------------

The router's antenna repair inserts diodes, which a metal-only ECO may not
do. A long new net is mended with layer jumpers, or with the group's own
``sg13g2_antennanp``, which is taken off its tie and connected to the net
next to the gate input that it protects. The ECO fails on any diode that the
repair would add.

10.5 Spares used by ECO 2
-------------------------

ECO 2 (release 2.1) took the top spares given in the table below from
groups 8 to 13 and 32 to 37, along the trigger sequencer and the register
file. The implementation notes (ECO section) give each cell's function and
distance.

==================  =====  ====
Cell                Used   Left
==================  =====  ====
sg13g2_sdfrbpq_1    9      39
sg13g2_nand2_1      13     179
sg13g2_nor2_1       11     181
sg13g2_a21oi_1      13     83
sg13g2_o21ai_1      0      48
sg13g2_mux2_1       4      44
sg13g2_xor2_1       0      48
sg13g2_inv_1        18     270
sg13g2_buf_2        4      92
sg13g2_antennanp    0      48
==================  =====  ====

Of their 24 logic cells and flops, groups 8 to 13 keep 17, 15, 14, 13, 10
and 22, and groups 32 to 37 keep 19, 23, 20, 22, 19 and 22; the other 36
groups are whole. Each
of the 48 groups still holds unused cells, and the worst distance from a top
register to the nearest group with unused cells stays 146.7 um (rule
150 um). A later ECO near the trigger sequencer will find no spare flop in
groups 9 to 13 and 34 to 37, and should plan on groups 8, 14, 32, 33 and 38.

