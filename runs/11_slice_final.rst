=====================================
11: Slice, routed, final and sign-off
=====================================

The slice of run 09 went through detailed routing, antenna repair, fill,
the GDS merge and its hand-off views, and then through two whole sign-off
runs. The router left no marker after ``finish_route``, and the router's
antenna cure left no violation.

The first whole run failed three layout checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  lvs          9 of 10 items passed
         fail macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 2 faults at the macro's edge:
         a wire touches its inner Metal1 at (397.04, 884.63), ... (397.04, 347.87)
   FAIL  drc          3 of 4 items passed
         fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
         (different net) is 1.8 um' at (397.72, 195.76) in tru_slice

The scan inputs had no buffer because the port buffering of the layout skips
inputs under case analysis, and ``scan_in`` is held at 0 in the functional
constraints. The stitching script now puts a buffer on each scan input. The
upper SRAM of each pair stands on a row boundary, and the Metal1 rail of the
row under it overlapped the SRAM's own Metal1 by 0.22 um along its whole
width. Moving that SRAM up by 0.48 um or 0.84 um left some of its pins with
no access point, so the row under it is cut instead. The first row above each
lower SRAM starts 1.44 um above it and, where its n-well is at the bottom,
left less than the 1.8 um of p-well that NW.b1 asks. Rows closer than 1.8 um
to an SRAM are now cut (``cut_rows -halo_width_y 1.8``), which costs one row
on each side of each channel and none of its routing tracks. The first run
also read a hold slack of 0.008 ns, so the hold margin of the flow went from
0.1 to 0.15 ns.

The figures of the two layouts are given in the table below, from the
sign-off runs at the slow corner for setup and the worst corner for hold.

====================  ============  ============
Figure                First layout  Final layout
====================  ============  ============
Overflow (tracks)     11            9
Router markers        0             0
Setup WNS (ns)        +0.701        +0.641
Hold WNS (ns)         +0.008        +0.058
Cells                 23,729        23,828
Cell area (um2)       409,777       411,549
Utilization           53.7 %        53.8 %
Clock skew (ns)       0.142         0.116
Power (mW)            not run       61.58
IR drop VDD_CAP, VSS  not run       0.038 %
====================  ============  ============

Power is taken over the workload's capture window (75,127 to 85,137 ns) and
the static drop with each rail fed only at the points where the top's comb
joins the slice's TopMetal1 straps, for the placement that leaves the load
farthest from them (R180 for VDD_CAP, R0 for VSS). The drop of 0.46 mV is
far under the slice's share of 0.6 %, because every TopMetal1 strap is fed
every 80 um.

On the final layout every layout and timing check passed. The lines of the
sign-off runs on it (one without the rule decks, one of the decks alone) were:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  gatesim      14 of 20 items passed
         fail synth/test=link: fails from seed1: BENCH FAIL [205889000] cut message on ltx

The two failures lie outside the layout. ``test_mode`` is a slice port that
no slice logic reads, and the link, ring and resets runs fail from one
random start state on both the synthesized and the final netlist, in the
top's logic around the slice.

Not checked here: the kit's antenna deck with the stricter diode rule, metal
density after fill (``[decks] density`` is off), and timing across the
slice's edge at the top, which waits for the top's flat timing run.
