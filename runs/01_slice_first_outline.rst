==============================
01: Slice, first-estimate core
==============================

The first placement of the slice RTL used the architecture's first estimate,
a core of 3,644 sites by 308 rows (1,749.12 x 1,164.24 um). It was made on
the slice RTL as it stood before its first commit.

Synthesis gave 14,222 cells with 3,794 flops and 279,649 um2 of cells. The
scan swap added 55,160 um2, and repair in placement 23,829 um2. The stage
lines of the run were:

.. code-block:: text

   stage floorplan    cells  14218  cell area 334809 um2  utilization 46.8 %  WNS  1.009 ns
   stage detail_place cells  17950  cell area 358638 um2  utilization 48.0 %  WNS  0.878 ns

The worst path runs from the SRAM clock to its read register at the macro
pins: 6.74 ns of clock-to-output and one buffer, with 0.88 ns to spare. This
is the path that the architecture expected to bind.

At 48.0 % the first estimate is 4 points under the 52 % target, because the
scan flops and repair came out smaller than the 0.44 mm2 that the estimate
allowed. The outline was set from this run's real area, as given in the table
below.

=====================  ======================  ======================
Figure                 Run 01                  Run 03
=====================  ======================  ======================
Core                   1,749.12 x 1,164.24 um  1,680.96 x 1,118.88 um
Utilization            48.0 %                  52.1 %
WNS                    +0.878 ns               +0.890 ns
=====================  ======================  ======================

Not run: clock tree, routing and any corner but slow.
