======================
03: Slice, placed core
======================

The slice was placed on the core derived from run 01, 3,502 sites by 296
rows, from the committed RTL. The stage lines were:

.. code-block:: text

   stage floorplan    cells  14733  cell area 332817 um2  utilization 50.7 %  WNS  1.009 ns
   stage detail_place cells  18553  cell area 357756 um2  utilization 52.1 %  WNS  0.890 ns

The worst path is again the SRAM read into its register at the macro pins,
with 0.890 ns to spare. ``make ci-flow`` passed on this run: the constraints
read with no warning, no endpoint is unconstrained, the four macros are
fixed, inside the core, on the grid and apart, 17,594 supply pins are on
their nets, both grids are connected, the floorplan check passed at 51.5 %
after global placement, and the netlist after global placement is
equivalent to the RTL with ``scan_en`` held at 0:

.. code-block:: text

   utilization 51.5 % (target 52 +/- 3)
   scan clk_core: 3677 flops in 4 chains, 920 per chain (at most 1000)
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL, with the
false path to ``scan_out`` open until the chains are stitched.

Not run: chain stitching, routing, and the fast corner for hold.
