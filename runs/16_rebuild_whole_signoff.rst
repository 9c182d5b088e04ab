====================================================================
16: Both levels rebuilt from the committed files, whole sign-off runs
====================================================================

Both levels were built again from synthesis to GDS by ``make final-top``
(8 threads), with four changes, and each level then had its whole sign-off
run (``signoff run signoff/LEVEL.toml -j 8 --record``), first the slice and
then the top, which reads the slice's verdict for its ``levels`` check.

Changes
=======

* Scan outputs (``flow/common/scan_stitch.tcl``). Each chain's last flop now
  drives its ``scan_out`` port through an ``sg13g2_and2_1`` with
  ``test_mode``, so that the port is low in functional mode, as the RTL ties
  it. The stitched chains had ended on flops without reset, and ``scan_out``
  was unknown after reset on the final netlists (the two open rows of
  ``signoff/pending``).
* Constraints. The slice's functional mode lost its false path to
  ``scan_out``, which matched no path once the gates were in (the sign-off's
  exceptions check failed it in the first whole run of the slice). The top
  keeps its own, which the clamp enables' constant paths to the slices'
  chain outputs need; the four-state reset check now asserts that
  ``scan_out`` is 0 with ``test_mode`` low, with a selftest. The slice's
  sign-off configuration lost the allowance for an unread ``test_mode``,
  which the gates now read (the structure check failed the unused
  allowance in the same run).
* Top setup margin (``flow/tru_top/config.mk``). The top rebuilt from the
  committed files met setup in sign-off by only +0.008 ns, while the flow
  read +0.563 ns. The worst path ran from ``u_reg_ring.u_file.drain_pulse``
  along the spine to ``u_merger.u_reader.line[6]``, 7 ns of it in wires
  driven by ``sg13g2_buf_1`` repeaters, and sign-off counts the slow corner's
  wire capacitance at 1.12 times the extraction rules'. Setup is now repaired
  with 0.5 ns to spare (sign-off +0.661 ns with the margin alone).
* Top rows beside the SRAMs (``flow/tru_top/floorplan.tcl``): 8 sites of
  halo in place of 4, for the 32 NW.b1 markers of run 15.

The layouts built by ``make final-top`` in a fresh clone of commit
``68e310f`` into an empty build folder were the same as the ones signed off:
the DEFs, netlists, constraints and timing views were equal byte for byte,
and the GDS files had equal sizes and differed, record by record, only in
the date stamps of the library and cell headers.

Slice
=====

The first whole run failed two checks, exceptions and structure, for the
reasons above; the second, on the same layout, passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tru_slice: 28 passed; not applicable: frozen, rebuilt,
         levels, goals, faults, record

DRC ran the kit's main and extra rules (862 rules), no marker. The record
check is not applicable in a run with ``--record``, which wrote the figures
of ``runs/signoff.csv``.

Top
===

Two more faults came out on the way to the top's verdict.

* Clock of an output FIFO SRAM. With the new slice views the top's layout
  took another course, and its scan-shift hold stage met 152 endpoints at
  -0.90 ns (1 endpoint at +0.02 ns before) and added 695 delay cells, which
  broke functional setup by 1.74 ns. The worst paths ended at the
  ``A_BIST_CLK`` of ``u_merger.u_fifo.u_bank1.u_macro``, clocked from a
  ``clk_lnk`` leaf: the clock tree stage joins each SRAM's clock pins to the
  nearest leaf with room, and the nearest had been one of the link tree's.
  The SRAM would have run on the wrong clock. The stage now takes only a
  leaf that clocks a register which shared the SRAM's clock net before the
  tree (``flow/common/clock_tree.tcl``); with it the hold stage found 3
  endpoints and added 162 cells. This layout was never signed off, so it is
  not known whether the sign-off's equivalence check would have caught it.
* Timing views. The slice's views are written under its functional
  constraints, which hold ``test_mode`` at 0, so once the chain ends were
  gated the views lost the clock-to-output arcs of ``scan_out``. The top's
  crossings check then found the slices' ``scan_out`` pins with no clock,
  its constrained check 16 top ``scan_out`` endpoints untimed in
  ``func_off`` and ``scan_shift``, and its exceptions check the false path
  of ``func_off`` matching no path. The views now leave ``test_mode`` free
  (``flow/common/views.tcl``), and ``func_off`` has no exception on
  ``scan_out``. A ``static`` crossing entry that had been listed for the
  arc-less pins was taken out again.
The first whole run of the top, on the layout built before the view and
clock-tree changes, failed crossings, constrained and exceptions for the
reasons of the second item, and passed every other check, DRC and LVS
included. The second, on the rebuilt layout, was stopped after 15 minutes
when its crossings check failed the ``static`` entry, which the new views
had left matching nothing. The third passed:

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  slack        66 of 66 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS tru_top: 30 passed; not applicable: frozen, rebuilt,
         faults, record

DRC ran the kit's main rules (590 rules) on the merged GDS with the slices
and SRAMs as black boxes, no marker; the NW.b1 markers of run 15 are gone.
The kit's extra rules and density were not run at the top, as its
configuration sets. LVS compared 91,750 instances and 31,621 nets. The
``levels`` check read the slice's passing report of the same GDS.

Figures
=======

The figures of the two whole runs are given in the table below, from the
sign-off command's report of each run (``runs/signoff.csv``); the top's
power and drop count each slice at the planned 65 mW.

==============================  ================  ================
Figure                          Slice             Top
==============================  ================  ================
Setup slack, slow corner        +0.644 ns         +0.789 ns
Hold slack, worst corner        +0.042 ns         +0.090 ns
Cells at synthesis              14,734            19,728
Cells in the final layout       24,027            32,373
Cell area                       413,712 um2       572,282 um2
Global route overflow           12                684
Power                           61.89 mW          300.4 mW
                                (capture)         (drain)
Static drop                     0.028 % VDD_CAP,  0.40 % VDD_AON,
                                0.038 % VSS       0.74 % VDD_CAP,
                                                  0.86 % VSS
Line and branch coverage        98.8 %, 97.5 %    98.1 %, 97.2 %
Mutants caught, all and         27 of 30,         27 of 30,
control                         15 of 20          17 of 20
==============================  ================  ================

The layout figures are those of the final layouts that ``make final-top``
builds from commit ``29e35ed`` with the sign-off configurations of the
commit after it. The scan chains hold 4 x 928 flops in the slice, and 5 x
811, 808, 416 and 97 in the top.

Not run here: the kit's extra DRC rules at the top, and density at either
level. The project's own checks on these layouts are given in
``doc/checks.rst``.
