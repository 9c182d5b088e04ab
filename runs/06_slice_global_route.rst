===================================
06: Slice, clock tree, global route
===================================

The placed slice of run 03 went through the clock tree, setup and hold
repair with a hold margin of 0.1 ns, and global routing. The stage lines
were:

.. code-block:: text

   stage clock_tree   cells  19202  cell area 370482 um2  utilization 52.7 %  WNS  1.292 ns
   stage global_route cells  19202  cell area 370482 um2  utilization 52.7 %  WNS  0.961 ns
   worst slack min 0.09

The worst setup path after global routing runs from the port ``rd_addr[10]``
to the address pins of the lane 3 SRAM, with 0.961 ns to spare. Global
routing left overflow:

.. code-block:: text

   Metal2   32.66 %   0 /  7 / 1046
   Metal3   31.82 %  10 /  0 / 4023
   Metal4   23.71 %   0 /  2 /  669
   Metal5   14.44 %   4 /  0 / 1251
   Total    22.17 %  14 /  9 / 6989
   Tightest area (748.8, 720.0) (777.6, 748.8) um: 149 % of what detailed routing can fill; 2.9 % of the die is above 100 %

Most of the overflow lies in the two SRAM channels between 500 and 790 um,
on Metal3. Each channel holds 1,200 to 1,560 cells at 43 % density,
among them 258 tie cells for the SRAMs' constant pins and about 430 small
buffers, and every route between the SRAM pins and the logic passes its
east mouth. The next step is to keep the channel for the lane registers
alone: a soft blockage at the mouth, one shared tie cell for each SRAM, and
the SRAMs' constant pins tied at the macro. Global routing left 8 pins over
their slew limit on long nets (``load_slew*``), which repair after global
routing is to clear.

Not run: detailed routing, extraction and the fast corner's own hold report.
