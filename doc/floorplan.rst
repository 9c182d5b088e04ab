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

Every size below is derived from the first placement of the committed RTL.
The figures come from the stage reports in ``build/LEVEL/reports`` and are
estimates before routing: clocks are ideal up to the clock tree, wires are
estimated from placement, and the top sees the slice as the abstract of its
placed layout, without timing across it.

2. Slice
========

2.1 Outline
-----------

The slice is drawn with the probe edge north, the spine edge south and the
keep-out in the south-east corner. The core is a 3:2 rectangle at 52 %
utilization, counted as cells and macros over the core less the keep-out.
The first placement of the slice RTL gave the areas in the table below, from
which the core follows.

===========================================  ================
Quantity                                     Value
===========================================  ================
Cells after detailed placement               358,638 um2
Four 512x64 SRAMs (784.48 x 191.34 um)       600,410 um2
Core less keep-out at 52 %                   1,844,323 um2
Keep-out, 200 x 200 um                       40,000 um2
Core for a 3:2 rectangle                     1,681 x 1,121 um
Core on the grid, 3,502 sites x 296 rows     1,680.96 x 1,118.88 um
Die, with 4.80 um and 3.78 um margins        1,690.56 x 1,126.44 um
===========================================  ================

The width is a whole number of 0.48 um sites and the height a whole number of
3.78 um rows, so that the mirrored copies in the top keep their pins on the
routing tracks. The margins are ten sites and one row.

2.2 SRAM column
---------------

The four SRAMs stand in a column flush with the west core edge, in two pairs.
Their pins are all on one long edge, so the lower SRAM of each pair is
mirrored (MX) and both pin edges face a shared channel. Each channel spans
19 whole rows above the row boundary next to the lower SRAM, which gives
73.26 um between the SRAMs and 71.82 um of rows for the lane registers. The
pairs stand back to back. The macros are found by their master
(``get_cells -filter "ref_name == ..."``) and placed in the order of their
names, lane 0 at the bottom.

The macro positions are given in the table below, in die coordinates.

=========  ===========  ==============================  ============
SRAM       Orientation  Lower left (um)                 Pin edge
=========  ===========  ==============================  ============
lane 0     MX           4.80, 3.78                      north
lane 1     R0           4.80, 268.38                    south
lane 2     MX           4.80, 459.72                    north
lane 3     R0           4.80, 725.76                    south
=========  ===========  ==============================  ============

The column ends 917.10 um up, and the 205 um of rows above it hold part of
the input stage under the probe pins. The logic fills the 897 um east of the
column. Every route between the SRAM pins and the logic leaves a channel by
its east mouth, so a soft placement blockage covers 60 um either side of
each mouth and keeps other logic out of it.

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
north      129    ``prb_data[0..63]``, ``prb_valid``,                 20 to 1,670.56
                  ``prb_data[64..127]``
south      355    ``rd_*``, ``bist_*``, ``st_*``, ``clk_core``,       799.28 to 1,480.56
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

2.6 Scan
--------

Every flop is swapped for its scan twin after the floorplan and before the
grid (``flow/common/scan_swap.tcl``). The enable goes to ``scan_en`` and each
scan input to the flop's own output until the chains are stitched by
location. The first synthesis gave 3,677 flops, all on ``clk_core``, which
fill four chains with 920 flops each, under the limit of 1,000.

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
under the limit of 40 um. The spine height follows from the first top
synthesis. The top's cells after detailed placement (495,754 um2) and the
two 256x64 SRAMs (186,361 um2) fill a spine of 325 um at 60 %, so the spine
is 86 rows (325.08 um). The die is then 3,500.64 x 2,653.56 um.

The top places its cells in the spine and in the margins and channel around
the slices, so the utilization over all that area is lower than in the spine
alone. The floorplan check holds it at 41 % with 5 points either way.

3.2 Spine SRAMs and ports
-------------------------

The two SRAMs of the output FIFO stand end to end at the east end of the
spine, centred in its height in R0, with about 100 um of rows above and
below them for the clamps and hit combine at the slices' spine pins.

Each probe port is placed on its die edge straight above or below the slice
pin that it feeds, found through the placed slice's pin, so the probe input
buffers sit in the margin rows. ``clk_core`` enters on the north edge at the
centre channel. The link, upload and ``clk_lnk`` ports are spread over the
spine's height on the east edge, and the ring, reset, power and test ports on
the west edge.

3.3 Power grid
--------------

The top's grid in this trial carries VDD_AON and VSS on Metal1 rails,
TopMetal1 straps in the margins, the centre channel and the spine, and
TopMetal2 straps along the spine. Over each slice, TopMetal2 straps of
VDD_CAP and VSS, interleaved at 40 um, cross every TopMetal1 strap of the
slice and join it by vias. The trunks that feed these straps from the edge
taps, the six VDD_CAP and VSS taps and four VDD_AON taps on the north and
south edges, and the VDD_AON buses are not yet drawn.

3.4 Scan
--------

The first top synthesis gave 4,798 flops on ``clk_core``, 416 on ``clk_lnk``
and 97 on ``clk_ring``. Six core chains hold 800 flops each, and the link and
ring chains hold all of their domains, under the limit of 1,000.

4. Results
==========

The results of the placed levels are given in the table below, at the slow
corner with the 5 % derates and 250 ps setup uncertainty of the constraints.
Slack before the clock tree is on ideal clocks.

======================  ===============  ===============  ===============
Figure                  Slice, placed    Slice, routed    Top, placed
                                         globally
======================  ===============  ===============  ===============
Cells                   18,553           19,202           24,128
Cell area (um2)         357,756          370,482          500,571
Utilization             52.1 %           52.7 %           41.1 %
Setup WNS (ns)          +0.890           +0.961           +0.972
Setup TNS (ns)          0                0                0
Hold WNS (ns)           not timed        +0.09            not timed
======================  ===============  ===============  ===============

The slice's global route uses 22 % of the routing resources, with an
overflow of 6,989 tracks, 2.9 % of the die above what detailed routing can
fill, mostly on Metal3 in the mouths of the SRAM channels. Freeing the mouths
and repairing after a first global route, with hold repaired last in an
incremental route, brought the overflow to 6,098 tracks with setup met by
1.253 ns and hold by 0.10 ns. The run records in
``runs/`` give the causes and the figures of each run.

Pictures of the placed levels are in ``doc/floorplan_tru_slice.png`` and
``doc/floorplan_tru_top.png``. They are drawn by ``flow/common/picture.tcl``
from the placed DEF, without the supply wiring.
