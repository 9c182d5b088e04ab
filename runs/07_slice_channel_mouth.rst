====================================
07: Slice, channel mouths and repair
====================================

Run 06 left its tightest global-route area at the east mouth of an SRAM
channel. This run repeated run 06 on the same netlist three ways: as it was,
with a soft placement blockage 60 um either side of each channel's east
mouth, and with that blockage plus design, setup and hold repair after a
first global route, followed by a second global route.

.. code-block:: text

   as run 06     Total 21.56 %  14 / 8 / 6695   Tightest area (748.8, 259.2): 147 %
   mouths free   Total 21.50 %  13 / 8 / 6278   Tightest area (734.4, 259.2): 138 %
   with repair   Total 21.76 %  14 / 8 / 6146   Tightest area (0.0, 619.2):   145 %
   hold last     Total 21.80 %  13 / 8 / 6098   Tightest area (0.0, 619.2):   141 %

Freeing the mouths took 6 % off the overflow and moved the tightest area off
the mouth, to the west end of the upper channel. It also let the BIST result
register move away from the SRAM read registers, and the path between them
failed by 0.355 ns at global routing. That path starts at
``u_buffer.u_sram3.read_data[17]``, crosses ten levels of logic of the
memory test's compare and ends at ``u_bist.bist_fail``. Placement saw it
through a buffer that drove 0.455 pF with a slew of 2.85 ns, which only the
global route showed. Repair after the first global route cleared it and all
slew limits.

The figures of the three are given in the table below.

=================  ===========  ============  ===========  ===========
Figure             As run 06    Mouths free   With repair  Hold last
=================  ===========  ============  ===========  ===========
Overflow (tracks)  6,695        6,278         6,146        6,098
Setup WNS (ns)     +0.888       -0.355        +0.597       +1.253
Hold WNS (ns)      +0.09        not read      -0.29        +0.10
Cells              19,041       19,099        20,135       20,171
=================  ===========  ============  ===========  ===========

With repair after the first route, hold failed by 0.29 ns at the fast
corner from the packer's line registers into the lane registers in the
channel. The lane registers' clock arrives 0.52 ns after the packer's, and
the second global route undid the hold buffers of the first. Hold repair now
comes last, inside an incremental global route, which met hold with the
0.1 ns margin. The remaining overflow is on Metal3 inside both channels,
where every route between the SRAM pins and the logic runs.

Not run: detailed routing, so neither overflow figure has been checked
against the router.
