========================
04: Top, first synthesis
========================

The first top synthesis, on the top RTL as it stood before its first commit,
gave 38,845 cells with 7,672 flops, against the plan's 14,000 cells. The
floorplan check failed on the scan rule:

.. code-block:: text

   scan clk_core: 7159 flops in 6 chains, 1194 per chain (at most 1000)
   FAIL scan: clk_core: 7159 flops need 1194 per chain in 6 chains, over 1000

The master configuration then moved to a circulating loop per slice in the
RTL, and the committed top gave 19,373 cells with 4,798 core flops, 800 per
chain. The spine was sized from each synthesis, as given in the table below.

=====================  ================  ================
Figure                 Run 04            Run 05
=====================  ================  ================
Cells after synthesis  38,845            19,373
Core flops             7,159             4,798
Cells after placement  49,811            24,128
Spine                  80 rows           86 rows
Utilization            65.4 %            41.1 %
WNS                    +0.645 ns         +0.972 ns
=====================  ================  ================

At 80 rows the first synthesis filled the spine and margins to 65 %, which
would have needed 91 rows. With the committed RTL the spine alone holds the
top's cells and SRAMs at 60 % in 86 rows (325.08 um). Run 05 also narrowed
the margins in x from 40.32 um to 39.84 um, under the limit of 40 um.

During global placement of run 04 the worst path was the core reset from
its synchroniser through the test-mode multiplexer to the merger's FIFO
flags, strung through 17 rebuffer cells by the timing-driven placer (slack
-11.1 ns). Repair in detailed placement cleared it to +0.645 ns, and the
clock tree will take this net over.

Not run: timing across the slices, which the abstract does not carry; the
top's clock tree and routing; the supply taps and trunks of the grid.
