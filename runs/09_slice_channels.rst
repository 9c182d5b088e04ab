===================================
09: Slice, SRAM channels and ties
===================================

Run 07 left 6,098 tracks of overflow, mostly on Metal3 inside the two SRAM
channels. This run first stitched the scan chains and built the clock tree
with a skew bound (overflow 6,822, the starting figure below), then changed
one cause at a time and judged each at global route. Every step below ran
from synthesis to global route with the flow as committed at that step.

The cause was the cross-section of each channel's east mouth. Every wire
between an SRAM pair and the logic leaves through it, and the mouth could
carry about 2.8 tracks a micron on Metal3 and Metal5 together at the
adjustments of the time. A count of the nets with pins both inside and
outside each channel gave the demand:

.. code-block:: text

   channel 195.12-268.38: cells 1642, nets crossing mouth 392
   channel 651.06-725.76: cells 1484, nets crossing mouth 372
   violation type: Horizontal congestion
        comment: capacity:20 usage:33 congestion:13
        bbox = (784.8000, 201.6000) - (792.0000, 208.8000)

The 256 data bits of a pair (write data into the lane registers, read data
out of them) and its addresses and controls need about 290 tracks, and
buffering and logic placed inside the channel raised that to 390, against
about 200 in a 73 um channel.

Two more causes showed once the channels were wider. The read multiplexer
pairs lane 1 with lane 2, which lie in different channels, so the placer put
its gates at the west end of a channel and drew the other lane's read data
round the SRAM column through the 4.8 um die margin (``Vertical congestion``
at x = 0, capacity 11, usage 19). The reset pins of the registers without
reset shared one tie net, which the timing-driven placer buffered across the
whole die in about 3,000 cells, some of them along the same margin.

The fixes, in the order tried, are given in the table below. Overflow is in
tracks over the adjusted capacity, from the final incremental route.

=================================================  ========  ========================
Step                                               Overflow  Tightest area
=================================================  ========  ========================
scan stitched, bounded tree, 19-row channels       6,822     151 %, west margin
channels of 30 rows (113 um)                       1,491     133 %, west margin
lane registers fixed, whole channel kept free      1,951     138 %, west margin
channels of 40 rows (151 um)                       177       89 %, channel A mouth
channels of 42 rows (159 um)                       256       121 %, west margin
40 rows, Metal3 adjustment 0.40                    228       112 %, west margin
40 rows, mouth blockage 100 um                     329       112 %, west margin
40 rows, Metal2 0.55 and Metal3 0.40               102       98 %, west margin
tie nets held through placement, split after it    23        86 %, channel A mouth
=================================================  ========  ========================

The channels are now 40 rows each. The 128 registers on each SRAM's data pins
are placed by script in the four rows along its pin edge, each as near its
pin as the row allows, and fixed. A soft blockage covers the rest of each
channel and 60 um east of its mouth, so that only buffers and tie cells join
them there. Channels of 42 rows left the rows above the column too thin and
moved the overflow to the west margin again, and a wider blockage east of the
mouths added overflow there. The Metal2 and Metal3 adjustments were eased
because the detailed router found free tracks on every overfull edge
(``all have free tracks``) and routed the 177-track layout with no marker.
Tie nets are held whole with ``set_dont_touch`` through global placement and
split to one tie cell a pin before legalization, which removed the buffered
tie tree and left 4,243 tie cells beside their registers.

The figures before and after are given in the table below, at the slow
corner on the estimates of the global route stage.

=================  ============  ============
Figure             Run 07        This run
=================  ============  ============
Overflow (tracks)  6,098         23
Setup WNS (ns)     +1.253        +0.747
Hold WNS (ns)      +0.10         +0.10
Cells              20,171        23,725
Cell area (um2)    381,136       409,755
Utilization        53.3 %        54.9 %
=================  ============  ============

The remaining 23 tracks lie at the north-east corner of channel A, where its
nets turn north along the SRAM above. Detailed routing was started on this
result (run 10). Not run here: extraction, the fast corner's own report and
any check of the placement beyond the global route.
