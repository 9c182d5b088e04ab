=========
Floorplan
=========

1. Design
=========

Balbriggan-TRU is laid out in two levels. The capture slice ``tru_slice`` is
hardened once and placed four times in the always-on top ``tru_top``, as a
2x2 array around an east-west spine that holds all top logic. Both levels are
built by ``make place`` from a clean checkout, through synthesis, floorplan,
scan flop swap, power grid, global placement and detailed placement with
repair. The stage scripts are in ``flow/``, the settings of each level in
``flow/LEVEL/config.mk``, and the tools behind each step are listed in
``tools/README.rst``.

The slice's outline is derived from its final layout of run 18 and the top's
die from its final layout of run 20, and the other
sizes from the placements and routes named where they are given. Stage
figures come from the stage reports in ``build/LEVEL/reports``, and final
timing, power and drop from the sign-off command.

2. Slice
========

2.1 Outline
-----------

The slice is drawn with the probe edge north, the spine edge south and the
keep-out in the south-east corner. The core is a 3:2 rectangle whose final
layout is at 52 % utilization, counted as cells and macros over the core less
the keep-out. The 52 % is taken on the final layout, because every stage after
the floorplan adds cells. The stages of the slice's build with three
comparators (run 18) are given in the table below, with each stage's
utilization on the outline that follows from them.

============================================  =======  ============  ===========
Stage, and what it adds                       Cells    Area (um2)    Utilization
============================================  =======  ============  ===========
Synthesis                                     16,061   303,293       \-
Floorplan: scan twins of the flops            16,050   361,688       49.0 %
Global placement: chains, scan gates          17,689   371,553       49.5 %
Detailed placement: ties, port buffers,       19,981   387,226       50.3 %
electrical and setup repair
Clock tree: tree and hold repair              21,348   410,243       51.5 %
Global route: repair on routed estimates      22,614   419,856       51.9 %
Final                                         22,617   419,872       51.9 %
============================================  =======  ============  ===========

The final cells fall into the classes given in the table below, by the names
that the layout flow gives to the cells it adds (``scripts/cell_classes.py``
on the final netlist of run 18).

============================  =======  ============
Class                         Cells    Area (um2)
============================  =======  ============
Logic and flops               14,651   349,357
Setup repair buffers          2,616    18,073
Wire length repeaters         1,222    9,166
Tie cells                     1,400    10,161
Clock tree buffers            968      14,327
Slew and fanout buffers       721      5,461
Hold delay cells              553      7,769
Port buffers                  473      5,451
Scan stitch and antenna       13       107
Total                         22,617   419,872
============================  =======  ============

Every flop of the kit has a reset pin, so each flop without a reset has a
tied pin. With a tie cell for each tied pin the slice held 4,517 tie cells
(32,783 um2); neighbours now share one, up to 8 pins within 100 um. The
SRAM's hold time on ``A_DIN`` is 0.25 to 0.41 ns at the fast corner. With
its clock pin on a leaf of the register tree, each of the 256 data bits
carried two ``sg13g2_dlygate4sd3_1`` and a buffer, about 770 of the slice's
873 hold cells. The SRAMs now hang three tree buffers above a leaf (section
2.7), and 553 hold cells remain (run 18).

The core follows from the final areas, as given in the table below.

===========================================  ================
Quantity                                     Value
===========================================  ================
Cells of the final layout                    419,872 um2
Four 512x64 SRAMs (784.48 x 191.34 um)       600,410 um2
Core less keep-out at 52 %                   1,962,081 um2
Keep-out, 200 x 200 um                       40,000 um2
Core for a 3:2 rectangle                     1,733 x 1,155 um
Core on the grid, 3,610 sites x 306 rows     1,732.80 x 1,156.68 um
Die, with 4.80 um and 3.78 um margins        1,742.40 x 1,164.24 um
Die area                                     2,028,572 um2
===========================================  ================

The width is a whole number of 0.48 um sites and the height a whole number of
3.78 um rows, so that the mirrored copies in the top keep their pins on the
routing tracks. The margins are ten sites and one row. The die is 1.001
times the die that the 3:2 outline at 52 % gives for the final cells, which
the sign-off's outline goal holds within 0.95 to 1.05.

2.2 SRAM column
---------------

The four SRAMs stand in a column flush with the west core edge, in two pairs.
Their pins are all on one long edge, so the lower SRAM of each pair is
mirrored (MX) and both pin edges face a shared channel. Each channel spans
40 whole rows above the row boundary next to the lower SRAM, which gives
152.64 um between the SRAMs. Rows closer than 1.8 um to an SRAM are cut:
the Metal1 rail on top of the row under the upper SRAM would overlap the
SRAM's own Metal1, and the first row above the lower SRAM would leave less
p-well than rule NW.b1 asks between the n-wells. So 38 rows (143.64 um)
remain. The pairs stand back to back. The macros are found by their master
(``get_cells -filter "ref_name == ..."``) and placed in the order of their
names, lane 0 at the bottom.

Every wire between an SRAM pair and the logic leaves its channel by the east
mouth, since the SRAMs block Metal1 to Metal4 and the vertical layers cannot
cross them. The first placed and routed slice had about 420 nets through each
mouth: the 256 data bits of the pair, their addresses and controls, and the
buffers and scan links on them. The mouth carries about 2.8 tracks a micron
on Metal3 and Metal5 at the router's adjustments, so the channel needs at
least 150 um, which 40 rows give. The derivation and the trials of other
widths are in run 09.

The macro positions are given in the table below, in die coordinates.

=========  ===========  ==============================  ============
SRAM       Orientation  Lower left (um)                 Pin edge
=========  ===========  ==============================  ============
lane 0     MX           4.80, 3.78                      north
lane 1     R0           4.80, 347.76                    south
lane 2     MX           4.80, 539.10                    north
lane 3     R0           4.80, 884.52                    south
=========  ===========  ==============================  ============

The column ends 1,075.86 um up, and the 84.6 um of rows above it hold part
of the input stage under the probe pins. The logic fills the 948 um east of
the column.

The 128 registers on each SRAM's data pins (write data out of them and read
data into them) fill the four rows along its pin edge, each as near its pin
as the row allows, and are fixed there by the floorplan script. A soft
placement blockage covers the rest of each channel and 60 um east of its
mouth, so that only buffers and tie cells join the lane registers there. The
read multiplexer pairs lanes of different channels, and its gates, when
placed inside a channel, drew read data round the west end of the column.

2.3 Keep-out
------------

The 200 x 200 um south-east corner of the die is left to the chip's monitor
of VDD_CAP. It is a hard placement blockage and an obstruction on Metal1 to
Metal5 and TopMetal1, the rows under it are cut, and the power grid and the
pins stay out of it. The TopMetal1 straps above it start at 201.64 um.

2.4 Pins
--------

The pins are placed in a fixed order, spread evenly along their edge, so
that the top can line up its ports and spine registers with them. All are on
Metal2. The edges are given in the table below.

=========  =====  ==================================================  =====================
Edge       Pins   Order, west to east                                 Span (um)
=========  =====  ==================================================  =====================
north      129    ``prb_data[0..63]``, ``prb_valid``,                 26.40 to 1,717.30
                  ``prb_data[64..127]``
south      356    ``rd_*``, ``bist_*``, ``st_*``, ``clk_core``,       800.16 to 1,531.20
                  ``rst_n``, ``trg_*``, ``ts_*``, ``ctl_*``,
                  ``cfg_*``, ``scan_*``, ``test_mode``
=========  =====  ==================================================  =====================

The south span runs from 10 um east of the SRAM column to 10 um west of the
keep-out, so the read data leaves next to the SRAM channels.

2.5 Power grid
--------------

The slice's supplies are VDD_CAP and VSS. Every grid layer is given in the
table below.

==========  ==========  ==============  ==============================================
Layer       Width (um)  Pitch (um)      Use
==========  ==========  ==============  ==============================================
Metal1      0.44        3.78            rails on every row boundary
Metal5      1.20        37.80 a pair    straps across the whole slice and the SRAMs'
                                        Metal4 supply pins; VDD_CAP and VSS 18.90 apart
TopMetal1   5.00        50.00 a pair    straps over the full height, the block's supply
                                        pins; VDD_CAP at 12.5, VSS at 37.5
==========  ==========  ==============  ==============================================

The Metal1 rails run parallel to Metal5, so they reach TopMetal1 through via
stacks at every TopMetal1 crossing. A Metal5 strap cuts those stacks for any
rail under it, and a strap wider than 1.4 um also cuts the stacks of the
neighbouring rails because its vias need two cuts. The Metal5 straps are
therefore 1.2 um wide and centred between two rails. The SRAMs join the grid
through vias from their Metal4 pins to the Metal5 straps that cross them.

The top feeds each slice from a TopMetal2 comb (section 3.3): a VDD_CAP trunk
80 um wide along the slice's west side as placed and a VSS trunk along its
east side, and fingers 20 um wide, one pair every 80 um from 15 um above its
south edge, that cross the TopMetal1 straps and join those of their own net.
The slice's static drop is computed with its supplies fed only at these
joins (``[power] sources`` in ``signoff/tru_slice.toml``), written by
``make LEVEL=tru_slice ir-sources``. The four placements move the trunks and
the finger phase in the slice's own frame, so the script takes, for each net,
the placement whose feed points lie farthest from the load, with every
cell's and SRAM's area weighing the square of its distance to the nearest
point. That is R180 for VDD_CAP (475 points) and R0 for VSS (510 points). A
strap under its own trunk is joined over its whole length and is given a
point every 20 um.

2.6 Scan
--------

Every flop is swapped for its scan twin before the floorplan
(``flow/common/scan_swap.tcl``). The enable goes to ``scan_en`` and each scan
input to the flop's own output until the chains are stitched by location
after global placement (``flow/common/scan_stitch.tcl``). The slice has
3,986 flops, all on ``clk_core``, in five chains of 798 (the last 794), under
the limit of 1,000 and the 950 at which a chain is added.

The flops are split into five strips of equal count from west to east, one
chain each, from ``scan_in[k]`` to ``scan_out[k]`` with k counted from the
west. A chain runs up the west half of its strip and down the east half, in
bands of 20 um swept from alternate ends, so that it starts and ends near
the south edge where its ports are. No chain ends on the first stage of a
synchroniser. The last flop drives its ``scan_out`` port through an AND gate
with ``test_mode``, so that the port stays low in functional mode, as the RTL
ties it, whatever the last flop holds after reset. The order of every chain
is written to ``build/tru_slice/reports/scan_chains.rpt``, one flop a line
as chain, position and instance name, position 0 next to ``scan_in``. The
enable is left free during layout, so that shift paths get hold repair and
``scan_en`` gets its buffer tree.

2.7 Clock tree
--------------

``clk_core`` has one tree, built with a skew bound of 0.15 ns and at most
eight sinks on every leaf, the cells' fanout limit. The tree builder gave the
SRAMs a tree of their own, which clocked them 1.1 ns ahead of the lane
registers, so their clock pins are taken off before the tree and joined to
the tree afterwards, on a net of their own clock; a leaf is of their own
clock when it drives a register that shared their net before the tree. (At
the top, the nearest leaf regardless of clock once put an output FIFO SRAM
on the ``clk_lnk`` tree, run 16.) In the slice each SRAM hangs on the net
three tree buffers above a leaf (``MACRO_CLOCK_LEVELS``), taken from the
leaves within 100 um of the nearest one that climb furthest with room for
its two clock pins under the fanout limit. A full net on the way is passed
over, and the stage stops if an SRAM lands lower than three levels, because
the tree's fanout changes from build to build: in release 2.0's first build
every net one level up was full, each SRAM hung one buffer above a leaf,
and its clock came 0.44 ns later (run 24). That clocks the SRAMs about 0.2 ns ahead of
their lane registers at the fast corner, which covers most of the write
data's hold time and gives the read path the same time more. The top's
SRAMs stay on leaves.

The stage records the clock at every register, clock-gate and macro clock
pin before the tree and stops, writing no database, if any pin has another
clock, none or two after the tree, the macro reconnection and the repairs
(``flow/common/clock_domains.tcl``; ``make clock-domains-selftest`` moves an
output FIFO SRAM's clock pin onto a ``clk_lnk`` leaf and sees the stage
stop). The constraints are read again after the tree, because the port
budgets count from the registers' mean clock arrival.

2.8 Routing and final views
---------------------------

Signals route on Metal2 to Metal5, with Metal1 for pin access. The global
router's capacity is reduced by 55 % on Metal2, 40 % on Metal3 and 15 % on
Metal4 and Metal5. Antenna diodes are added after the global route and again
on the routed nets while any rule is broken. Fill cells carry no decaps,
because the kit's decap cells break its Metal1 spacing rule next to routed
wires.

After routing, the final stage, and at the top the ECO stages, extract the
routed wires as the sign-off does, with the kit's rules and the technology
LEF's cut resistances, and write one SPEF a corner: the nominal values for
typical, and the capacitance times 1.12 for slow and times 0.88 for fast
(``SLOW_WIRE_CAP_SCALE``, ``FAST_WIRE_CAP_SCALE``,
``flow/common/parasitics.tcl``). Each corner is timed on its own file. The
constraints are read again once the wires are in, because the port budgets
count from the registers' mean clock arrival. The views and the hand-off
take the same files. ``make flow-timing`` times every mode at every corner
on the final layouts, a session each (``flow/common/mode_timing.tcl``), and
sets the worst slacks beside the sign-off's, failing beyond 20 ps.

The final database is written as DEF and netlist, and the GDS is streamed
from the DEF with the layouts of the kit's cells and the SRAM. The LEF
abstract and a Liberty view for each of the slow, typical and fast corners
are written from the final database, each view in a session with only its
own corner's libraries, from the constraints without port driving cells and
with ``test_mode`` left free, so that the scan outputs keep their
clock-to-output arcs. The final layout is shown in
``doc/tru_slice_final.png``, drawn by ``make LEVEL=tru_slice final-picture``
from the final DEF of run 18.

3. Top
======

3.1 Outline
-----------

The slices form a 2x2 array around the spine. Every keep-out faces the block
centre and every probe edge its die edge, with the orientations given in the
table below.

============  ==========  ===========  ===========================
Instance      Position    Orientation  Keep-out corner
============  ==========  ===========  ===========================
``u_slice0``  north-west  R0           south-east
``u_slice1``  north-east  MY           south-west
``u_slice2``  south-west  MX           north-east
``u_slice3``  south-east  R180         north-west
============  ==========  ===========  ===========================

The margins at the die edges are 39.84 um (83 sites) in x and 37.80 um
(10 rows) in y, and the channel between the slice columns is 39.84 um, all
under the limit of 40 um. The first spine of 86 rows, sized from the first
top synthesis at 60 %, overflowed by 45,446 tracks in global routing in the
middle of the spine, where the wires to all four slices meet, and 100 rows
held run 16's top at 38.7 % after detailed placement
(``runs/10_top_global_route.rst``). With three comparators and the merger's
fix the top's cells grow by about 73,000 um2 after detailed placement. A
spine of 108 rows held them at 38.8 %, and the spine has 110 rows
(415.80 um), which keeps the cell density at detailed placement at 38.6 %,
under run 16's 38.7 %. Global routing then ends one track over on one gcell
edge (run 18).

The die follows from the slices and the spine, as given in the table below
for the final layout of run 20. The rows of the spine and of the edge
margins hold the top's own cells and its two SRAMs at 52 %, so the top's die
is the one that 52 % gives for its final cells and SRAMs, beside four slice
dies, the channel and the margins.

===========================================  ==========================
Quantity                                     Value
===========================================  ==========================
Slice die (section 2.1)                      1,742.40 x 1,164.24 um
Top cells of the final layout                649,777 um2
Two 256x64 SRAMs                             186,361 um2
Rows at 52 %                                 1,607,958 um2
Rows of the layout (spine and edge rows)     1,607,671 um2, 52.0 %
Spine, 110 rows                              415.80 um
Die width, two slices, channel, margins      3,604.32 um
Die height, two slices, spine, margins       2,819.88 um
Die area                                     10,163,750 um2
===========================================  ==========================

The final top of run 22 has 658,716 um2 of cells, with the trunk, the
deeper tree and more hold cells, which with the SRAMs fill 52.6 % of the
same rows. The die was kept, since the 0.6 points lie inside the floorplan
check's band and routing closed on it.

The west and east margins and the centre channel beside the slices keep no
rows, because they carry the supply corridors. The north and south margins
keep their four middle rows for the probe input buffers and the antenna
diodes of the probe pins. The utilization over the core less the slices is
lower than in the spine alone, and the floorplan check holds it at 41 % with
5 points either way.

3.2 Spine SRAMs and ports
-------------------------

The two SRAMs of the output FIFO stand one above the other at the east end of
the spine, flush with its long edges, the lower one in MX and the upper one
in R0, so that their pin edges face each other across 178.2 um of rows that
hold the FIFO and the link and upload logic. They span x = 2,780.00 to
3,564.48 um, east of the east slices' spine pins (2,033 to 2,764 um). Placed
end to end, as first planned for a lower spine, they reached under those pins
and cut every Metal2 to Metal4 route from them across the spine, which left
19,952 tracks of overflow. Stacked, the overflow fell to 662. The rows stop
8 sites (3.84 um) short of each SRAM's sides: the SRAM's n-well reaches its
east edge, and with 4 sites the fill cells beside it left 1.68 um of p-well
against the 1.8 um of rule NW.b1 (32 markers in run 15).

Each probe port is placed on its die edge straight above or below the slice
pin that it feeds, found through the placed slice's pin. A buffer and an
antenna diode stand beside every slice input but the clock, in the margin rows
for the probe inputs and in the spine's edge rows for the others, and a diode
beside every gate that a slice output drives. The buffer keeps the long net
of the top away from the slice pin. Without it the router joined some diodes
only on Metal5, and the Metal4 wire into the slice pin broke the antenna rule
(ratio 288 against 200). ``clk_core`` enters on the north edge at the
centre channel. The link, upload and ``clk_lnk`` ports are spread over the
rows between the SRAMs on the east edge, and the ring, reset, power and test
ports over the spine's height on the west edge.

3.3 Power grid
--------------

The top's supplies are VDD_AON for its own cells, VDD_CAP for the slices and
a shared VSS. TopMetal2 carries all three, and TopMetal1 joins them to the
rails and to the slices' supply pins. Every supply enters at TopMetal2 pins on
the north and south die edges, as given in the table below (x in um, each pin
10 um deep at its edge).

=========  ====  ==================================================================
Net        Taps  Positions on each edge (north and south alike)
=========  ====  ==================================================================
VDD_AON    4     1.00 to 33.84 and 3,570.48 to 3,603.32 (west and east margins)
VDD_CAP    6     39.84 to 139.84 (west slice), 1,804.66 to 1,822.08 and
                 1,822.08 to 1,922.08 (east slice, channel half and its strip)
VSS        6     1,682.24 to 1,782.24 and 1,782.24 to 1,799.66 (west slice, its
                 strip and channel half), 3,464.48 to 3,564.48 (east slice)
=========  ====  ==================================================================

Each slice is fed by a TopMetal2 comb. A VDD_CAP trunk runs over the slice's
west strip and a VSS trunk over its east strip, each from its taps at the
nearer die edge to the spine. Fingers 20 um wide leave the trunks every
80 um, VDD_CAP and VSS in turn, 40 um apart, and stop 10 um short of the
other trunk. They cross the slice's TopMetal1 straps and join those of their
own net by TopVia2 arrays. The trunks beside the centre channel widen into it
up to a 5 um slit at its middle, and carry two taps each. Each finger crosses
its own trunk. The few TopMetal1 straps of the slice that lie
under a trunk of the other net are fed through the slice's own Metal5
straps. The VSS trunks end in the spine's edge straps. The VDD_CAP trunks pass through gaps in those straps to a
6 um VDD_CAP strap on each side of the spine, and a 10 um TopMetal1 link
across the spine joins the two, so that the four combs form one net. These
joins carry no supply current, because every comb has taps of its own.

The kit's slit rule (Slt.c) allows no TopMetal1 or TopMetal2 area that is
wider than 30 um in both directions. Every wider shape is therefore drawn as
strips along its length, at most 28 um wide and 5 um apart: a trunk of
100 um as four strips of 21.25 um, a trunk that widens into the channel
(117.42 um) as four strips of 25.6 um, and each margin corridor on both
layers as two strips of 13.92 um. The fingers and the spine's straps cross
the strips, and a 10 um bar under each tap joins them at the die edge, so no
solid area wider than 28 um remains. Each strip also takes TopVia2 arrays to
every TopMetal1 shape of its net that it crosses.

VDD_AON reaches the spine through three corridors. In the west and east
margins a 32.84 um TopMetal2 corridor runs from the north taps to the south
taps above a TopMetal1 corridor of the same width. Along each of the north and
south edges an always-on TopMetal1 bus of 7.5 um joins the two taps of that
edge and feeds the centre channel's TopMetal1 corridor, 16.4 um wide, which
crosses the spine from edge bus to edge bus. A 7.5 um VSS bus lies along each
edge beside the slices and is fed by the VSS trunks above it. The north and
south margins keep their four middle rows for the probe input buffers, whose
TopMetal1 straps reach up or down to the bus of their own net. Across the
spine, four VDD_AON straps and five VSS straps of 20 um alternate on
TopMetal2 over TopMetal1 straps of 2.2 um, one of each net every 75.6 um. The
rails reach those straps by via stacks, which block every Metal2 and Metal4
track under a strap, so the straps are kept narrow and sparse. The two 256x64
SRAMs join the TopMetal1 straps through Metal5 straps across their Metal4
supply pins.

The grid is written by ``flow/tru_top/pdn.tcl``, which finds the slices, their
TopMetal1 pins and the SRAMs by query. The stage ends with a connectivity
check of each of the three nets, which passes with every shape connected.

3.3.1 Sizing
~~~~~~~~~~~~

The top's share of the static drop is 1.0 % of 1.2 V, which is 12 mV on each
net at the workload's own power (the specification's 2 % at 1.25 times the
peak, less the slice's 0.6 %). A slice draws about 65 mW at its capture peak,
which is 54 mA from VDD_CAP and back through VSS. TopMetal2 has 14.5 mohm a
square and a TopVia2 cut 2.2 ohm. The VDD_CAP trunk carries the whole slice
current across the 37.8 um margin and then sheds it evenly along the
1,164 um of the slice, so its drop is I x R(37.8 + 1,164 / 2) / W. Each of the
14 fingers of a net carries 1/14 of the current, shed evenly along about
1,570 um from one end, so its drop is (I / 14) x R x 1,570 / (2 W). The
figures are given in the table below for the chosen widths. A trunk of
100 um holds 85 um of metal in its four strips, which the trunk's figure
counts.

==================================  ===============  ==============
Part of the path                    Width            Drop (mV)
==================================  ===============  ==============
Trunk, tap to far finger            100 um           5.8
Finger, trunk to far end            20 um            2.2
TopVia2 arrays, about 30 cuts each  \-               under 0.1
Total, VDD_CAP or slice VSS         \-               8.0 (0.67 %)
==================================  ===============  ==============

A trunk of 50 um would have reached 11.9 mV, too close to the limit for an
estimate of the slice's power. The fingers cover half of the TopMetal2 over
the slices, inside the kit's density range of 25 to 70 %.

The sign-off's static analysis, with every slice at the planned 65 mW and the
top's own cells at the drain phase's activity (301.3 mW in all), first read
1.04 % on VSS with trunks of 80 um, 12.5 mV at ``u_slice3``, where the ground
trunks also carry the spine's current. Trunks of 100 um brought every net
under the limit, with the figures given in section 4. The slice's power is
the plan's estimate, because the slice's timing views carry none, so these
figures are estimates too.

3.4 Clock trees
---------------

The core clock has a trunk that is planned from the floorplan
(``flow/tru_top/clock_trunk.tcl``), and the tree builder builds only below
its 16 taps. Every trunk cell stands on the row site nearest a point that
the script derives from the slices' outlines, the spine and the core, and
is held there, as given in the table below (run 21). The core is split into
8 columns of 450.54 um, and each column has a tap in the south and the north
half of the spine. The rows are cut around the SRAMs, so the taps of the two
east columns stand in the rows between them.

=========================  ==============  ========================================  ==========================
Cell                       Type            Position (um)                             Drives
=========================  ==============  ========================================  ==========================
``clk_trunk_root``         sg13g2_buf_16   north margin row at the port, (1802.40,   1,190 um down the centre
                                           2804.76)                                  channel
``clk_trunk_entry``        sg13g2_buf_16   top spine row at the channel, (1802.40,   centre and slice branches
                                           1614.06)
``clk_trunk_centre``       sg13g2_buf_16   spine centre line at the channel          delay buffers, halves
``clk_trunk_west``         sg13g2_buf_16   centre line at 2/8 of the core width      two column pairs
``clk_trunk_east``         sg13g2_buf_16   centre line at 6/8 of the core width      two column pairs
``clk_trunk_pairN``        sg13g2_buf_16   centre line at 1/8, 3/8, 5/8 and 7/8      four taps
``clk_tap_Cs``, ``Cn``     sg13g2_buf_8    centre of column C, at 1/4 and 3/4 of     tree of that column and
                                           the spine height                          half
``clk_trunk_slices_*``     sg13g2_buf_16   centre line under the slice clock pins    two slice clock gates
``u_slice_gateN``          sg13g2_slgcp_1  spine edge row under the slice clock pin  ``clk_trunk_u_sliceN``
``clk_trunk_u_sliceN``     sg13g2_buf_16   beside its gate                           the slice clock pin
=========================  ==============  ========================================  ==========================

The tree builder balances each tap's tree on its own, and a tap of 128
registers came out 0.3 ns shallower than one of 734. After the tree, buffers
beside the early taps bring each to the latest one, and buffers after
``clk_trunk_centre`` then delay every tap until the registers' mean arrival
follows the slice clock pins by the slices' own latency. The slice's timing
view gives its clock tree at the slow corner as 1.16 to 1.20 ns for 40 to
100 ps of slew at its pin, about 1.18 ns, which is 1.24 ns with the 5 % late
derate (``SLICE_CLOCK_LATENCY``). The tree builder without a trunk had put the
registers 1.237 ns behind the slice pins (run 20). The buffers are counted
from the gap and 0.09 ns a buffer, with a second round for the rest, and
run 22 has 28 of them, 4 after the centre and the rest at the taps. The whole tree is then
held in place, because the repair that follows moves cells off the supply
rails that sag most by its own estimate, which depends on the grid (run 21
gives the evidence). The two output FIFO SRAMs keep their handling of
section 2.7 and hang on leaves of the trees of taps ``7s`` and ``6n``. The
registers reach their clock through 14 to 16 cells, 2.21 to 2.39 ns after
the port at the slow corner, and the slice clock pins through 5 cells after
1.00 ns. ``scripts/clock_tree_report.tcl`` gives these figures from a final
netlist and the sign-off's slow SPEF (run 22).

The link and ring trees reach their registers after 0.5 to 1.0 ns. In scan
shift every clock port carries the one test clock, so every crossing into a
core register failed hold, by up to 1.60 ns at the slow corner on 245
endpoints. After routing, a chain of buffers at the root of the link and ring
trees delays each to the core tree's mean latency (11 and 13 stages in run
20, 9 and 11 in run 22), with the nets of moved cells routed again
(``flow/tru_top/eco_clocks.tcl``). Both clocks are asynchronous to the core
in function, and their port budgets count from the mean arrival
at their registers, so the chains cost nothing else. A second stage
(``flow/tru_top/eco_hold.tcl``) repairs hold under the scan-shift constraints
with a margin of 0.05 ns, because the flow repairs hold only in function,
where the scan inputs are held. It loads the functional modes beside scan
shift and repairs with the functional setup margin, so that its delay cells
do not lengthen a functional path past it. Each mode is timed at the slow
and the fast corner on that corner's extraction (section 2.8), before the
repair and again after the touched nets are routed, and the stage stops,
writing no database, when any mode misses (``make eco-hold-guard-selftest``
puts delay cells on a functional path and sees it stop). In run 22 it found
6 endpoints and added 172 buffers, where run 20, on one nominal extraction,
found 1 and added 85.

The flow times the slow corner with the wire capacitance scaled by 1.12, as
the sign-off extracts it (``SLOW_WIRE_CAP_SCALE``, ``flow/common/wire_rc.tcl``).
Without the scale the rebuilt top of run 16 met setup in sign-off by only
+0.008 ns where the flow read +0.563 ns: the worst path ran from the
register file's drain request along the spine to the merger, on 400 um
repeaters of ``sg13g2_buf_1``, which repair left alone because the flow's
estimate passed them. The drain and test requests are now registered again
beside the merger, repair may not add ``sg13g2_buf_1`` at the top
(``REPAIR_DONT_USE``), and setup is repaired with 0.1 ns to spare
(``SETUP_SLACK_MARGIN``), in place of the 0.5 ns of run 16.

3.5 Scan
--------

Synthesis with three comparators gives 5,887 flops on ``clk_core``, 416 on
``clk_lnk`` and 97 on ``clk_ring`` (run 17). Six core chains would hold 981
flops, over the 950 at which a chain is added, so the top has seven core
chains on ports 20 to 26, and the link and ring chains on ports 27 and 28
hold all of their domains. In the final layout of run 18 the core chains
hold 842 flops each, the link chain 416 and the ring chain 97. As
in the slice, each chain reaches its ``scan_out`` port through an AND gate
with ``test_mode``.

4. Results
==========

The results of the levels are given in the table below, at the slow
corner with the 5 % derates and 250 ps setup uncertainty of the constraints.
Slack after detailed placement is the flow's, on ideal clocks. The final
figures are the sign-off command's, from extracted parasitics, with hold at
the worst corner and mode (run 18 for the slice, run 22 for the top); the
top's time the slices by their views.

======================  ===============  ===============  ===============  ===============
Figure                  Slice, placed    Slice, final     Top, placed      Top, final
======================  ===============  ===============  ===============  ===============
Cells                   19,981           22,617           29,412           33,687
Cell area (um2)         387,226          419,872          601,142          658,716
Utilization             50.3 %           51.9 %           38.4 %           41.2 %
Setup WNS (ns)          +0.876           +1.322           +0.715           +0.811
Setup TNS (ns)          0                0                0                0
Hold WNS (ns)           not timed        +0.059           not timed        +0.104
======================  ===============  ===============  ===============  ===============

Utilization is counted as cells and macros over the core less the keep-out,
as the CI floorplan script counts it; at the top the core less the slices
includes the margins and the channel, which keep no rows. The final slice's
51.9 % is inside that script's 52 +/- 3 %, and its die is 1.001 times the one
that the 3:2 outline at 52 % gives for its final cells.

The final slice's global route ended 8 tracks over on 8 gcell edges and the
top's 23 tracks over on 22, all on edges with free tracks, and the detailed
routes leave no violation in the sign-off's routing and DRC checks. The
top's static IR drops at 310.9 mW, with each slice at the planned 65 mW, are
7.50 mV (0.62 %) on VDD_AON, 5.50 mV (0.46 %) on VDD_CAP and 9.06 mV
(0.75 %) on VSS, under the top's share of 1.0 % (run 22). The slice's own run reads
64.1 mW and 0.025 % and 0.034 %. The final layouts are drawn in
``doc/tru_slice_final.png`` and ``doc/tru_top_final.png`` by
``flow/common/picture.tcl`` from the final DEFs of runs 18 and 22.

Pictures of the placed levels are in ``doc/floorplan_tru_slice.png`` and
``doc/floorplan_tru_top.png``. They are drawn by ``flow/common/picture.tcl``
from the placed DEF, without the supply wiring.

5. Spare cells
==============

Release 2.0 places groups of spare cells in both levels, so that a
metal-only ECO can change the logic by rewiring. They are put in by
``flow/common/spares.tcl`` in the global placement stage, after the scan
stitch, at the group centres that ``flow/LEVEL/spares.tcl`` derives from
the floorplan. The settings are in the spare cell section of
``flow/LEVEL/config.mk``.

5.1 Group
---------

The group holds the cell types that a functional fix in this design needs,
in the proportions that ECO 1 used. ECO 1 added 321 cells (run 23): 297 in
the copied cones and the ten new flops, and 24 repair buffers. Each of them
can be rebuilt from the group's types, as given in the table below, which
takes 522 spare cells. The mapping holds the function, not the drive, so an
ECO 1 cell of drive 2 maps onto the group's drive 1 cells. ``sg13g2_buf_8``
has no match in the group and counts as unfit.

=====================  =====  =====================================
ECO 1 type             Added  Spare cells for one
=====================  =====  =====================================
inv                    35     inv
nor2                   32     nor2
nand2                  30     nand2
o21ai                  26     o21ai
a21oi                  24     a21oi
nor3                   19     2 nor2, inv
buf                    39     buf
buf_8                  3      none
and2                   15     nand2, inv
xnor2                  11     xor2, inv
nor2b                  11     nor2, inv
sdfrbpq                10     flop
nor4                   10     2 nor2, nand2, inv
a221oi                 10     2 a21oi, inv
xor2                   8      xor2
nand3                  7      2 nand2, inv
nand4                  6      2 nand2, nor2, inv
nand2b                 6      nand2, inv
a22oi                  5      a21oi, nand2, inv
a21o                   4      a21oi, inv
and3                   4      2 nand2, 2 inv
nand3b                 3      2 nand2, 2 inv
or2                    1      nor2, inv
mux2                   1      mux2
and4                   1      2 nand2, nor2
=====================  =====  =====================================

Inverters make 30 % of those cells, NOR2 and NAND2 21 % each, AOI21 10 %,
buffers 8 %, OAI21 5 %, XOR2 4 % and flops 2 %. The group follows these
shares with at least one cell of every type, and adds one ``sg13g2_tiehi``
and one ``sg13g2_antennanp``, as given in the table below. The flop is the
flow's own scan flop with reset. Every input, the diode's included, is tied
low through one of the group's six ``sg13g2_tielo`` cells, eight pins at most
a tie. The flop is therefore held in reset with its clock pin tied, and every
output is open. The tie-high cell gives an ECO a logic 1 inside the group
(a register without reset, a mux select), and its output stays open until it
is used. The diode lets a metal-only ECO protect a long new net, because
the router's antenna repair would otherwise insert a diode, which is a
base-layer change.

==================  =====  ====  ==========
Cell                Count  Pins  Area (um2)
==================  =====  ====  ==========
sg13g2_sdfrbpq_1    1      5     63.50
sg13g2_nand2_1      4      8     29.03
sg13g2_nor2_1       4      8     29.03
sg13g2_a21oi_1      2      6     18.14
sg13g2_o21ai_1      1      3     9.07
sg13g2_mux2_1       1      3     18.14
sg13g2_xor2_1       1      2     14.52
sg13g2_inv_1        6      6     32.66
sg13g2_buf_2        2      2     18.14
sg13g2_tiehi        1      \-    7.26
sg13g2_antennanp    1      1     5.44
sg13g2_tielo        6      \-    43.55
Group               30     44    288.49
==================  =====  ====  ==========

A group is laid in two abutting rows. The lower row holds the flop, the
multiplexer, the diode, the XOR, the AOI and OAI gates and three ties
(39.84 um), and the upper row the NANDs, NORs, inverters, buffers, the
tie-high cell and the other three ties (36.48 um), so that no tie net leaves
its row. The group's outline is therefore 39.84 x 7.56 um, which the spare
rule holds within 40 x 8 um (``SPARE_GROUP_BOX``).

5.2 Amount
----------

The amount is about 2 % of each level's standard-cell area in release 1.2,
as derived in the table below. The group count is set by the placement rule
of section 5.3, and the tie-high cell and the diode add 4.6 % to a group.

=================================  ==============  ==============
Figure                             Slice           Top
=================================  ==============  ==============
Standard cells of release 1.2      419,872 um2     658,716 um2
2 % of them                        8,397 um2       13,174 um2
Groups of 288.49 um2 in 2 %        29.1            45.7
Groups placed                      32              48
Spare cells                        960             1,440
Spare area                         9,232 um2       13,848 um2
Share of release 1.2's cells       2.20 %          2.10 %
=================================  ==============  ==============

The utilization of the final layouts is given with and without the spares in
the table below (release 2.0, section 5.6). It is counted as in section 4,
cells and macros over the core less the keep-out in the slice and less the
slices at the top.

=====================================  ==============  ==============
Figure                                 Slice           Top
=====================================  ==============  ==============
Standard cells, final                  422,209 um2     670,595 um2
Utilization with spares                52.1 %          41.8 %
Utilization without spares             51.6 %          41.1 %
=====================================  ==============  ==============

The slice keeps its outline of 3,610 sites by 306 rows.

5.3 Placement
-------------

The level scripts find the regions by query and lay a lattice of group
centres over the registers in each. The common script moves every centre to
the nearest site on which the whole group fits in two rows, clear of the
cells that are already fixed, and holds the group there (FIRM). The rows are
cut at the SRAMs and the keep-out before, so a centre over an SRAM or in the
keep-out moves to the rows beside it.

In the slice there are three regions:

* The logic field, the extent of the registers east of the SRAM column,
  which holds the compaction, the rotate of the packer, the record and the
  SRAM-strip control. It gets a lattice of 4 columns and 6 lines, about 217
  by 192 um (``SPARE_FIELD_COLUMNS``, ``SPARE_FIELD_LINES``).
* The two SRAM channels, found from the SRAM pairs. Three groups stand on
  the middle rows of each channel between the lane registers, spread from
  the westmost lane register to the column's east edge
  (``SPARE_CHANNEL_GROUPS``).
* The rows above the SRAM column, where part of the input stage sits, with
  two groups over its registers (``SPARE_ABOVE_GROUPS``).

At the top all registers lie in the spine, which is found between the north
and south slice rows. The groups form two lines of 24 over the registers'
extent (``SPARE_LINE_GROUPS``), at a quarter and three quarters of the spine
height, moved 3 rows towards the long edges (``SPARE_LINE_OFFSET_ROWS``).
The tree stage puts the clock taps and their delay buffers at exactly a
quarter and three quarters, centred on the eight trunk columns, and holds
them there. Over the SRAMs both move to the rows between them, where the row
offset no longer parts them. Every group therefore keeps 36 um from a trunk
column's centre line (``SPARE_TAP_MARGIN``), so that the built taps, which
stand up to 6 um off the line with their delay buffers, are at least 30 um
from every group (``SPARE_TAP_CLEARANCE``). With a margin of 30 um the
first build of release 2.0 left five groups 24.2 to 28.7 um from a tap or
delay buffer. The nearest tap of the release 3.0 layout is 31.0 um from its
group.
The spine with its groups marked is drawn in ``doc/tru_top_spine.png``.

5.4 Distance rule
-----------------

The distance of a register to a group is taken from the register's centre to
the centre of the group's outline. The rule is Euclidean and is 150 um at
both levels (``SPARE_DISTANCE``). It is taken from the built lattices, not
from the planned ones:

* In the slice the worst case is a lane register in an SRAM channel, half
  the channel pitch (129 um) along the channel from its group and 72 um off
  the middle line, 148.7 um on the final layout.
* At the top the line pitch is 144.1 um west of the SRAMs. The five groups
  of each line over the SRAMs move to the rows between them (y = 1,330.6 and
  1,489.3 um against 1,292.8 and 1,523.3 um), and the margin moves the
  groups beside each trunk column by up to 56 um along the line. The worst
  register, ``u_merger.u_reader.byte_pos[7]`` in the middle of the spine
  beside the column at 2,478 um, is 147.5 um from its nearest group. With a
  margin of 40 um the first release 3.0 layout left 203 um between the
  groups beside that column, and the same register 150.6 um from its group.

The top therefore keeps only 2.5 um to the rule, and a changed placement can
break it, which the spare rule then reports. The routed
length of an ECO net is nearer the Manhattan distance, which the check prints
next to the rule's figure. The figures of the final layouts are given in the
table below.

======  ==========  ===============  ===============  ==============================================
Level   Rule (um)   Euclidean (um)   Manhattan (um)   Worst register (Euclidean)
======  ==========  ===============  ===============  ==============================================
Slice   150         148.7            205.3            ``u_buffer.lane_data[128]``
Top     150         147.5            208.0            ``u_merger.u_reader.byte_pos[7]``
======  ==========  ===============  ===============  ==============================================

A register near a lattice point reaches only the one group there. The shares
of registers by the number of groups within the rule are given in the table
below. Where only one group is in reach, the ECO has one flop, one XOR2, one
multiplexer, two AOI21, one OAI21, four NAND2, four NOR2, six inverters and
two buffers. That covers an enabled register with reset, one comparator bit,
a changed select or a polarity, but no two-flop synchronizer, no second
register and no 8-bit group compare. Such a fix needs groups from beyond
the rule and a longer net, which must then be timed as in the integration
notes. The amount was not raised, because about 2 % of the cell area is
already spent. Half the slice's registers reach one group only.

===========================  ======  ======
Groups in reach              Slice   Top
===========================  ======  ======
1                            49.4 %  8.5 %
2                            49.4 %  76.8 %
3                            1.2 %   11.4 %
4 or more                    0.1 %   3.3 %
===========================  ======  ======

5.5 Insertion and checks
------------------------

The groups are inserted after global placement, so the placer never sees
them, and after the scan stitch, so no chain takes their flops. The
protections through the later stages are given in the table below.

==================  ============================================================
Stage               Protection
==================  ============================================================
Legalization        the groups are FIRM, so the other cells are placed around
                    them
Tie repair          the spare tie nets stay dont_touch, which the repair keeps
                    whole, and the stage releases only the other tie nets
Tie sharing         the gates and ties are dont_touch, whose ties the sharing
                    leaves alone
Repair              gates and ties are dont_touch and never resized or
                    removed; the flop has only constant inputs
Dead cells          cells named ``spare_*`` are kept by the removal of cells
                    that drive nothing
Clock tree          the flop's clock pin is on a tie net, not on a clock net;
                    the clock-domain guard stops when a spare clock pin has a
                    clock or when the pins without a clock are not exactly the
                    spare flops' (32 in the slice, 48 at the top)
Parasitic checks    the open outputs drive no net, so the flow's annotation
                    checks leave them out of the count of drivers without
                    parasitics
Fill and routing    ordinary cells, with the tie nets routed as signals
==================  ============================================================

Every spare cell is named ``spare_GG_TYPE_K``, with GG the group, TYPE the
master without its ``sg13g2_`` prefix and K the index in the group, so
``get_cells spare_*`` finds them all and ``get_cells spare_07_*`` one group.

The floorplan rules (``scripts/check_floorplan.py``, run by ``make
check-floorplan``, the CI flow and ``make floorplan-final``) check the spares
of a placed or final layout. Each rule and its planted case in
``tests/cases/spares_bad`` are given in the table below. ``make
check-floorplan-selftest`` runs every case, which must fail its own rule and
no other, and ``tests/cases/spares_good``, which must pass.

==================  ==========================================================
Rule                Fails on
==================  ==========================================================
``spare_count``     a group that does not hold exactly the group's cells, or a
                    wrong number of groups
``spare_name``      a spare cell not named after its master
``spare_tie``       an input not on a tie of its own group, or a tie with a
                    load outside its group or more than eight loads
``spare_output``    a spare output that drives a net
``spare_clock``     a flop clock that is not tied
``spare_chain``     a spare flop in the chain report
``chain_member``    a flop outside the spares that is on no chain
``spare_supply``    a spare whose power pin is not on ``SPARE_SUPPLY``
                    (VDD_CAP in the slice, VDD_AON at the top) or whose ground
                    pin is not on VSS, as the DEF connects them
``spare_box``       a group outline over 40 x 8 um
``spare_status``    a spare that is not FIRM or FIXED
``spare_tap``       a group within 30 um of a clock tap, trunk or delay buffer
                    (``clk_tap_*``, ``clk_trunk_*``) of a layout after the
                    tree; such a layout without any of them also fails
``spare_distance``  a register farther from every group than the rule
``spare_used``      in an ECO's layout, a spare in use that the ECO's report
                    does not name, or one that it names and that is not in use
==================  ==========================================================

The rule also prints the worst Manhattan distance, the shares of section 5.4
and the cells in reach of the register that reaches the fewest groups.

On the final layout of a metal-only ECO (``make floorplan-final ECO=NAME``)
the rule is given the ECO's report of the spare cells it uses
(``NAME_spares_used.rpt``). A spare is in use when an input has left the
ties of its group, when an output has loads, or, for a tie, when it drives a
pin outside its group. The spares in use must be exactly those that the
report names. They are exempt from ``spare_tie``, ``spare_clock`` and
``spare_output``, and a tie whose pins were all taken may drive nothing.
Every other rule holds for them as for the unused ones, so they must stay in
their group's box, FIRM or FIXED, on ``SPARE_SUPPLY`` and off the chains.
The rule prints the spares in use by type and by group and the cells left
in each group. The distance rule is then measured to the groups that still
hold an unused cell besides their ties, and the spare flops in use count as
registers. The planted ECO cases in ``tests/cases/spares_eco_bad`` are a
report that leaves out a spare in use (``spare_used``), a spare in use on
the other supply (``spare_supply``), one moved out of its group's box
(``spare_box``) and a group with every cell in use, which leaves a register
beyond the rule (``spare_distance``). ``tests/cases/spares_eco`` holds a
flop, an inverter and the tie-high cell in use, which must pass with its
report and fail ``spare_tie``, ``spare_clock`` and ``spare_output`` without
it. ``make check-floorplan-selftest`` runs them all.

5.6 Results
-----------

Both levels of release 2.0, with the group of section 5.1, were built from
the RTL to GDS at 8 threads by ``make final-top``. The flow's worst setup
slacks at each stage are given in the table below against the release 1.2
build, in ns, at the slow corner, with the final hold at the fast corner.

==================  ==============  ==============  ==============  ==============
Stage               Slice, 1.2      Slice, 2.0      Top, 1.2        Top, 2.0
==================  ==============  ==============  ==============  ==============
Global placement    -0.750          -0.750          -0.180          +0.373
Detailed placement  +0.876          +0.876          +0.715          +0.549
Clock tree          +1.139          +1.310          +0.876          +1.033
Global route        +0.903          +0.798          +0.480          +0.224
Final               +1.322          +1.316          +0.839          +0.720
Hold, final         +0.12           +0.12           +0.10           +0.09
==================  ==============  ==============  ==============  ==============

The floorplan rules pass on both final layouts with every spare rule of
section 5.5, the nearest tap at 36.8 um from a group
(``clk_tap_0n_delay11574``, group 25). The tree stage's guard counts 32 and
48 clock pins without a clock, all of them spare flops. Every flop outside
the spares is on a chain (3,986 in the slice, 6,417 at the top), and the
slice's placed netlist, spares included, is proved equal to the RTL by the
equivalence checker (an earlier build of the same release). The whole
sign-off of both levels with the spares is run 24. The
final layouts are drawn in ``doc/tru_slice_final.png`` and
``doc/tru_top_final.png`` with a square on each group.

5.7 ECO 1 fit
-------------

``scripts/eco1_charges.py`` takes each of ECO 1's 321 added cells at the
centre of its site in the ECO's final layout of release 1.2, whose top
floorplan is that of release 2.0, and writes them to
``scripts/eco1_added_cells.txt``. ECO 1's ten flops are registers of
release 2.0 now. They are counted at their own sites like the other cells,
each needing one spare flop, and the distance rule measures them as
registers.

``make spare-fit`` maps every cell onto the group's cells by the table of
section 5.1 and takes all the spares of one cell from the groups within
150 um of its site. A cell fits when all the cells it needs are found. Two
allocations are given: greedy, the cells with the fewest groups in reach
first and the nearest group first, and the exact maximum, an integer program
over classes of like cells solved by the SMT solver z3, with each allocation
checked as a flow per cell type. ``tests/cases/spare_fit_greedy`` holds three
XOR2 cells that greedy fits two of and the exact allocation all three, and
``make spare-fit`` runs it first. On the final top of release 2.0, 21 groups
lie within reach of the cells. They hold 126 inverters, 84 NAND2, 84 NOR2,
42 AOI21, 42 buffers and 21 each of the other types, against ECO 1's need of
154 inverters, 109 NOR2, 108 NAND2, 53 AOI21 and 39 buffers. So 148 of the
321 cells fit greedily and 168 at most, as given by type in the table below,
and ECO 1 as a whole would not have been a metal-only ECO on these spares.
The fit counts cells only. It does not route the nets that feed a cell from
registers farther away.

==================  =====  ======  =====
ECO 1 master        Added  Greedy  Exact
==================  =====  ======  =====
sg13g2_buf_2        38     26      28
sg13g2_inv_1        34     21      23
sg13g2_nor2_1       32     16      23
sg13g2_nand2_1      28     17      21
sg13g2_o21ai_1      26     7       7
sg13g2_a21oi_1      24     10      10
sg13g2_nor3_1       19     6       5
sg13g2_and2_1       13     6       8
sg13g2_nor2b_1      11     2       4
sg13g2_xnor2_1      11     5       5
sg13g2_a221oi_1     10     0       0
sg13g2_nor4_1       10     5       3
sg13g2_sdfrbpq_1    10     6       6
sg13g2_xor2_1       8      4       5
sg13g2_nand3_1      7      3       2
sg13g2_nand4_1      6      1       0
sg13g2_a22oi_1      5      1       5
sg13g2_nand2b_1     5      3       3
sg13g2_a21o_1       3      1       1
sg13g2_buf_8        3      0       0
sg13g2_nand3b_1     3      1       1
sg13g2_and2_2       2      1       1
sg13g2_and3_1       2      0       0
sg13g2_and3_2       2      2       0
sg13g2_nand2_2      2      1       2
sg13g2_a21o_2       1      0       1
sg13g2_and4_1       1      1       0
sg13g2_buf_1        1      1       1
sg13g2_inv_2        1      0       1
sg13g2_mux2_1       1      1       1
sg13g2_nand2b_2     1      0       1
sg13g2_or2_1        1      0       0
Total               321    148     168
==================  =====  ======  =====
