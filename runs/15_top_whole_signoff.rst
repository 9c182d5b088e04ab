=================================================
15: Top, whole sign-off on the layout of run 12
=================================================

The whole sign-off of the top (``signoff run signoff/tru_top.toml -j 8
--record``) ran on the final layout of run 12, with the slice's layout of
run 11 and its passing whole run of run 14 beside it. That layout had been
built at commit ``b1662c7``, before commit ``e6cb032`` changed the top's scan
port constraints, so it was not the layout that the committed files rebuild;
the run was made to put every class of violation on the table before the
rebuild of run 16. It took 25 minutes on 8 cores, DRC and LVS included.

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  sdc          31 of 31 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/NW.b1: 32 of '5.1.NW.b1 : Min. PWell width between NWell
         regions (different net) is 1.8 um' at (3461.64, 1447.74) in tru_top,
         (3461.64, 1515.78) in tru_top, (3461.64, 1508.22) in tru_top and 29 more
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL tru_top (not signed off): 29 passed; failed: drc;
         not applicable: frozen, rebuilt, faults, record

Every check but DRC passed, LVS with the slices and SRAMs as black boxes.
The 32 markers stand in one column, 16 beside the east edge of each output
FIFO SRAM, between x = 3460.8 and 3462.48 um, one every two rows. The SRAM's
n-well reaches its east edge at x = 3460.8 um, the rows east of it began
4 sites (1.92 um) further on, and the fill cells there carry an n-well
0.24 um past their outline, which left 1.68 um of p-well against the rule's
1.8 um. On the west edges the rows end 2.24 um from the SRAM, and no marker
was found there. The rows now stop 8 sites short of the SRAMs on both sides
(``flow/tru_top/floorplan.tcl``).

The run wrote the top's figures to ``runs/signoff.csv``; they were taken
out again, since the layout was replaced. Its main figures were setup
+0.816 ns, hold +0.103 ns, 19,693 cells at synthesis and 301.3 mW.

Not run here: the kit's extra DRC rules (off at the top, as in its
configuration) and density.
