=======================================
02: Slice grid, rails cut off by Metal5
=======================================

The first power grid joined the Metal1 rails to Metal5 straps of 2 um at a
40 um pitch, and those to TopMetal1. The grid step failed:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (791.5200, 196.3400) - (1753.9200, 276.1600) on Metal1 for nets: VDD_CAP, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east-west in this kit, so no via can join them.
The rails were then joined to TopMetal1 through via stacks. The step still
failed, now on exactly the rails that lay under a Metal5 strap, because the
strap takes the Metal5 level of every stack below it. Centring the straps on
rails of their own net failed the same way. Centred between two rails, 2 um
straps still cut one neighbouring rail each (62 channels), and so did 1.6 um
straps, while 1.2 um straps passed. Above 1.4 um the kit asks for two cuts in
each via, and the larger via pads no longer clear the strap.

The grid that passed is given in the table below.

==========  ======================  ======================
Setting     First try               Final
==========  ======================  ======================
Rails to    Metal5                  TopMetal1
Metal5      2.0 um, on the rails    1.2 um, between rails
Channels    all rows                none
==========  ======================  ======================

Not checked: static IR drop, which waits for a routed database and the
workload's power.
