=======================================
14: Slice, whole sign-off, final layout
=======================================

The whole sign-off of the slice (``signoff run signoff/tru_slice.toml
--record``) ran on the final layout of run 11, the RTL of commit ``1f6c931``
and the bench with the gate-level and mutant fixes. Every check passed, DRC
with the kit's main and extra rules and LVS included. The run ended with
SIGNOFF FAIL on one item only, because the pending list still held a row for
the missing record, which this run then wrote:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row tru_slice:record: remove the row
   SIGNOFF FAIL tru_slice (not signed off): 28 passed; failed: record

The row was removed. ``runs/signoff.csv`` holds the figures that this run
recorded; it is written by the sign-off command's ``--record`` option and is
not edited by hand.

A second whole run on the same layout and pending list, without
``--record``, then passed every check and held the run's figures to the
recorded ones:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tru_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The main figures of the run are given in the table below.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack, slow          +0.641 ns
Hold slack, worst corner   +0.058 ns
Cells at synthesis         14,734
Cell area                  411,549 um2
Power, capture window      61.58 mW
Capture rate               1000 per 1000
Mark latency               6 cycles
Arm latency                7 cycles
=========================  ==============

Not run here: the top's whole sign-off on its final layout, which the
slice's verdict does not cover.
