=======================================
10: Top, global route of the whole spine
=======================================

The top was taken for the first time through its clock tree and global
route, on the slice's final abstract and timing views, in seven trials on the
committed RTL. The first one, on the 86-row spine with the SRAMs end to end,
overflowed in the middle of the spine:

.. code-block:: text

   Metal2   109013   72268   66.29%   0 / 12 /  8900
   Metal3   224911  149313   66.39%  10 /  0 / 22037
   Total   1064043  558333   52.47%  14 / 18 / 45446
   Tightest area (2534.4, 1267.2) (2563.2, 1296.0) um: 413% of what
   detailed routing can fill; 4.1% of the die is above 100%.

Three causes were found in turn, each from the nets named in the congestion
report and the positions of their pins.

The antenna diodes of the slice pins were placed at the wrong edge of each
slice, because the test for a pin near the slice's top edge compared
database units against 100 um as if it were 100 units. Every probe net then
ran from its die edge through the centre channel into the spine and back.
With the test in microns the diodes stand beside their pins, and the overflow
fell by half.

The grid's TopMetal1 straps in the spine were 5 um wide every 20 um. The via
stack from each rail to a strap blocks every Metal2 and Metal4 track under
the strap, so a quarter of the vertical tracks were lost. Straps of 2.2 um,
one of each net every 75.6 um, lose under 6 %.

The two SRAMs, end to end from x = 1,892 um, reached under the spine pins of
the east slices (1,980 to 2,661 um) and blocked Metal2 to Metal4 across the
middle of the spine along their whole length. Every route from those pins
had to turn west before it could cross the spine. Stacked at the east end,
from x = 2,676 um, with their pin edges facing each other across 140 um of
rows, they leave the pins free.

A lower placement density (0.48 against 0.60) was tried once, with the diode
fault still in place. It drew logic into the margin rows beside the centre
channel and doubled the overflow, so the density stayed at 0.60.

The figures of the trials are given in the table below, at global route.

=====  ===========================================  =========  ==========  ==========
Trial  Change                                       Overflow   Setup WNS   Hold WNS
=====  ===========================================  =========  ==========  ==========
1      86-row spine, SRAMs end to end               45,446     -1.725 ns   +0.10 ns
2      100-row spine, diodes at the slice pins      52,635     -0.537 ns   not read
3      density 0.48                                 96,426     -0.944 ns   not read
4      buffers between ports and slice pins         54,286     -0.473 ns   not read
5      diodes beside their pins                     27,130     -2.059 ns   not read
6      TopMetal1 straps 2.2 um every 75.6 um        19,952     -6.528 ns   not read
7      SRAMs stacked at the east end                662        +0.832 ns   +0.10 ns
=====  ===========================================  =========  ==========  ==========

The setup misses of trials 5 and 6 were inside the merger's reader, whose
paths ran through nets of up to 0.28 pF around the SRAMs, driven by cells of
the smallest drive. They were gone in trial 7. Trial 7 reached 31,735 cells,
566,214 um2 of cells and 40.5 % utilization. Its tightest area is 110 % at
(1468.8, 1137.6) um, beside the spine pins of ``u_slice2``.

Not checked at this stage: timing on extracted parasitics, which waits for
detailed routing, and the IR drop of the grid.
