==========================================
12: Top, detailed route and first sign-off
==========================================

The layout of run 10 was routed in detail, filled and streamed with the
slices' and the SRAMs' layouts, and the whole sign-off of the top was run on
it in ``func_on``, ``func_off`` and ``scan_shift``. The router left no
violation in the signal wiring after its antenna rounds, and 29 rings of
wire, which it does not count as violations. The first route had also left 9,673 markers in the grid, all
on TopVia2 and TopMetal1, where two via arrays fell on one crossing wherever
a strap of the grid lay inside a wider TopMetal1 shape of its net, and where
the ground edge buses stood 1 um from the slices and 1.2 um from the via
stacks of the margin rows. One array a crossing and 2 um of space cleared
them in the next route.

The sign-off found three faults of the layout:

.. code-block:: text

   FAIL  antenna   4 nets break an antenna rule: net13543 on Metal4 at
         u_slice0/trg_stamp[47] (ratio 287.99, at most 200.00), net13553 on
         Metal4 at u_slice3/ts_now[44] (ratio 306.65, at most 200.00), ...
   FAIL  slack     hold/scan_shift/slow_1p08V_125C: -1.6035 ns,
         u_reg_ring.u_node.req to u_reg_ring.u_sync_req.meta_q;
         245 of 12190 endpoints miss, by 167.5 ns in all
   FAIL  crossings scan_out[22] takes u_link_rx.u_fifo.store_q with no
         select, enable or clock gate that follows from a listed synchroniser

The antenna misses are long Metal4 wires into slice inputs. The diode beside
each such pin was joined to the net only on Metal5, so it did not yet protect
the gate when Metal4 was etched. Every slice input but the clock now has a
buffer of its own beside the pin, and the long wire ends on the buffer's
gate.

The hold misses are crossings into core registers in scan shift, where every
clock port carries the one test clock. The core tree is balanced against the
slices' latency and reached its registers at 2.70 ns, the ring tree at
0.52 ns. An ECO on the routed database (``flow/tru_top/eco_clocks.tcl``) adds
a chain of buffers at the root of the link and ring trees until their mean
latency matches the core tree's at the slow corner (11 and 15 stages) and
routes the 28 touched nets again.

Scan chains 22 and 23 ended on a link FIFO word and a ring frame register,
both data read across a clock boundary. The chains now end clear of such
flops.

With the slices counted at the planned 65 mW each (the slice's views carry
no power, so ``macro_mw`` gives it), the IR check read 1.04 % on VSS, 12.5 mV
at ``u_slice3``, against 1.0 %. The ground trunks also carry the spine's
current. Trunks of 100 um in place of 80 um passed it. The wider trunks moved
some wires, and one scan input then missed hold by 1.7 ps at the fast
corner. The flow repairs hold only under the functional constraints, where
the scan inputs are held, so a second ECO stage (``flow/tru_top/eco_hold.tcl``)
repairs hold under the scan-shift constraints with a margin of 0.05 ns. It
found 7 endpoints and added 106 buffers.

The figures of the layouts are given in the table below. Those of the
later ones come from runs of single checks on their final layouts.

=================================  ==============  ==============  ==============
Figure                             Run 10 layout   Buffers, ECO    Trunks 100 um
=================================  ==============  ==============  ==============
Global route overflow (tracks)     662             174             176
Router violations                  0               0               0
Cells                              31,862          32,359          32,464
Cell area (um2)                    567,174         572,637         573,467
Setup WNS, flow (ns)               +0.878          +0.908          +0.902
Hold, scan shift, slow (ns)        -1.6035         met             met
Antenna nets                       4               0               0
IR drop on VSS                     not run         1.04 %          passed
Sign-off slack items passed        60 of 66        66 of 66        see README
=================================  ==============  ==============  ==============

The single checks on the final layout reported:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.81614 hold_slack_ns=0.1029
   PASS  power        5 of 5 items passed
   PASS  ir           3 of 3 items passed
   figures: power_mw=301.3
   FAIL  crossings    10 of 12 items passed   (scan outputs 22 and 23)

The scan outputs 22 and 23 still crossed on the final layout, because the
functional modes timed every ``scan_out`` port against ``clk_core``, so the
last flop of the link and ring chains reached a core-timed port whatever it
was. With those two ports on their chains' clocks in the constraints, the
crossing check passes on the final layout.

The two ECO stages are run by hand between detailed route and final,
because the build has no rule for a level's own stages yet. The final layout
was made by ``make LEVEL=tru_top route``, then the layout tool on
``flow/tru_top/eco_clocks.tcl`` (from ``detail_route.odb``) and on
``flow/tru_top/eco_hold.tcl`` with ``SDC_FILE`` set to the scan-shift
constraints, then ``flow/common/final.tcl`` and ``flow/common/stream_gds.py``
as the Makefile's ``final`` rules run them.

The whole sign-off's DRC of the first layout had not finished when this
record was written, so no DRC count is recorded, and DRC and LVS were not run
on the final layout.
