=====================================
Balbriggan-TRU timing constraints
=====================================

1. Clocks and modes
===================

The design has three clocks that are asynchronous to each other. Each level
is timed in every mode at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C) with extracted parasitics. The periods by mode are given in
the table below.

============  ===========  ============  ==============  ===============================
Clock         ``func_on``  ``func_off``  ``scan_shift``  Source
============  ===========  ============  ==============  ===============================
``clk_core``  8.333 ns     8.333 ns      40.0 ns         north edge, centre channel
``clk_lnk``   10.0 ns      10.0 ns       40.0 ns         east edge, forwarded by the PHY
``clk_ring``  50.0 ns      50.0 ns       40.0 ns         west edge
============  ===========  ============  ==============  ===============================

The slice has the modes ``func`` and ``scan_shift``, with ``clk_core`` at
8.333 ns and 40.0 ns. Every clock has an uncertainty of 0.25 ns for setup and
0.05 ns for hold, and cells and nets are derated by 5% early and late. The
SRAMs and the hardened slice have slow, typical and fast views, so no instance
needs the 10% derate of a typical-only view.

In scan shift every clock port carries the one 25 MHz tester clock, so the
three clocks are timed together in that mode and the crossing bounds of
section 5 are not applied.

The modes differ by case analysis, as the table below shows.

==============  ==========================================================
Mode            Held values
==============  ==========================================================
``func_on``     ``scan_en``, ``test_mode`` and ``scan_in`` at 0, also at the
                clamps' test-mode gates
``func_off``    as ``func_on``, and the clamp enable register at 1 and the
                enables of the slice clock gates at 0
``scan_shift``  ``scan_en``, ``test_mode`` and ``pwr_good`` at 1
==============  ==========================================================

2. Files
========

Each level and mode has one SDC file, which sources the shared parts so that
every figure is written once. The files are listed in the table below. Port
budgets count from the mean clock arrival at the registers, through the
sign-off helper ``at_mean_arrival``, so they are read after the clocks, the
case analysis and the loads. A flow sources the mode file again once the
clock tree is built.

=============================  ===========================================
File                           Contents
=============================  ===========================================
``tru_common.tcl``             uncertainty, derates, port drivers and loads
``tru_slice.ports.tcl``        slice port budgets by interface
``tru_slice.func.sdc``         slice, functional
``tru_slice.scan_shift.sdc``   slice, scan shift
``tru_top.func.tcl``           top functional clocks and test inputs
``tru_top.ports.tcl``          top port budgets and asynchronous inputs
``tru_top.crossings.tcl``      bounds between the asynchronous clocks
``tru_top.func_on.sdc``        top, functional with the slices running
``tru_top.func_off.sdc``       top, functional with the slices off
``tru_top.scan_shift.sdc``     top, scan shift
=============================  ===========================================

Every input is driven by ``sg13g2_buf_4`` and every clock port by
``sg13g2_buf_8``, and every output carries 20 fF. The timing views of the
hardened slice are written with the environment variable
``SDC_PORT_DRIVERS=0``, because a timing model otherwise counts the port
driver's delay into every arc.

3. Top port budgets
===================

The top's budgets are the customer's and stand in the locked limits. They are
given in the table below, as the time after the clock edge at which an input
arrives or before it at which an output is needed. The minimum is 0 ns on
every port.

===================================  ============  ========  ========
Ports                                Clock         Input     Output
===================================  ============  ========  ========
``prb*``                             ``clk_core``  3.3 ns
``up_tready``, ``up_t*``             ``clk_core``  3.75 ns   3.75 ns
``pwr_off_req``                      ``clk_core``            2.0 ns
``lrx_*``, ``ltx_*``                 ``clk_lnk``   5.0 ns    5.0 ns
``ring_in_*``, ``ring_out_*``        ``clk_ring``  20.0 ns   20.0 ns
``scan_in``, ``scan_out``            ``clk_core``  10.0 ns   10.0 ns
===================================  ============  ========  ========

The requirements give no budget for ``pwr_off_req``. The regulator takes it as
a level, and 2.0 ns leaves the sequencer about 6 ns to reach the west edge.
The scan budget binds in scan shift, and the scan chains of the link and ring
domains are timed against ``clk_core`` there because all three clocks are one.

4. Slice port budgets
=====================

4.1 Basis
---------

The slice budgets are not locked. They follow from the top's spine timing,
which places the slices in a 2x2 array around an east-west spine of about
300 um, with every slice port on the slice's spine edge except the probe
inputs, which enter on its die edge. The figures used are given in the table
below, taken at the slow corner from the kit's Liberty.

=========================================  ========
Item                                       Delay
=========================================  ========
``sg13g2_dfrbp_1`` clock to output         0.29 ns
``sg13g2_dfrbp_1`` setup                   0.21 ns
``sg13g2_buf_8`` into 1 mm of wire         0.23 ns
``sg13g2_and2_1``, the clamp               0.14 ns
``sg13g2_or4_1``, the four-way combine     0.30 ns
repeated wire, per mm                      0.40 ns
clock skew between the levels' registers   0.30 ns
=========================================  ========

The wire figure is a buffer every millimetre with the platform's 2.07 ohm and
0.173 fF per um. The skew is the distance from the mean arrival that sign-off
allows a port register. The longest spine wire runs from the centre of the
spine to the far end of a slice's spine edge, about 1.9 mm, and the longest
scan wire from the west edge to a slice in the east half, about 3.6 mm.

4.2 Budgets
-----------

Each budget covers the top's part of the path with the 5% derate and leaves
the rest of the period, less the setup uncertainty, to the slice. The budgets
are given in the table below.

=====================================  ====================================  ========  ========  ==========
Ports                                  Top's part                            Sum       Budget    Slice keeps
=====================================  ====================================  ========  ========  ==========
``prb_data``, ``prb_valid`` (in)       probe port 3.3, port buffer 0.17,     3.84 ns   4.0 ns    4.08 ns
                                       0.1 mm of wire 0.04, skew 0.30
``rst_n``, ``ts_*``, ``trg_arm``,      clock to output 0.29, fan-out         1.66 ns   3.0 ns    5.08 ns
``trg_stamp``, ``ctl_*``, ``cfg_*``,   buffer 0.23, 1.9 mm 0.76, skew 0.30
``rd_req``, ``rd_addr``,
``bist_start`` (in)
``trg_hit`` (out)                      1.9 mm 0.76, clamp 0.14, combine      1.80 ns   4.0 ns    4.08 ns
                                       0.30, setup 0.21, skew 0.30
``rd_data``, ``rd_valid``, ``st_*``,   1.9 mm 0.76, clamp 0.14, setup        1.48 ns   3.5 ns    4.58 ns
``bist_done``, ``bist_fail`` (out)     0.21, skew 0.30
``scan_in``, ``scan_out``              top scan port 10.0, port buffer       11.97 ns  13.0 ns   26.75 ns
                                       0.17, 3.6 mm 1.44, clamp 0.14,
                                       skew 0.30
=====================================  ====================================  ========  ========  ==========

The slice registers every output, so its part of an output path is a clock to
output and a wire across at most the slice's height of 1,166 um, about 0.8 ns.
The spine inputs keep 1.3 ns in the top beyond the estimate, for the pin
placement and the repair buffers. The scan budget binds only in scan shift,
where the slice keeps 26.75 ns of the 40 ns period.

5. Exceptions
=============

5.1 Asynchronous inputs and crossings
-------------------------------------

Every path between two clocks and every path from an asynchronous input keeps
a bound of one ``clk_core`` period, set by ``set_max_delay
-ignore_clock_latency``, and its hold check is cut. A Gray-coded pointer that
arrives within one period of the faster clock never shows two changes at one
sampling edge, and held data settles before the synchroniser of its qualifier
releases it. The crossings are given in the table below.

=======================  ==================  =====================================  ==========================
Crossing                 Clocks              Structure                              Covered by
=======================  ==================  =====================================  ==========================
link receive FIFO        lnk to core         Gray pointers through three flops,     sign-off crossings check,
                                             the FIFO word read behind them         bench ``+test=link``
link transmit FIFO       core to lnk         as the receive FIFO                    as above
link overflow toggle     lnk to core         two-flop synchroniser, one change for  as above, bench
                                             each overflow                          ``+test=linkclear``
transmitter busy flag    lnk to core         two-flop synchroniser                  as above
link FIFO side resets    core to lnk,        the other domain's reset through a     sign-off crossings check,
                         lnk to core         flop that it clears and one more       ``make rdc-check``, bench
                                             flop, each side's reset through two    ``+test=resets``
                                             flops to the other side
ring request             ring to core        request through two flops, address     sign-off crossings check,
                                             and data held while it is high         bench ``+test=ring``
ring acknowledge         core to ring        acknowledge through two flops, read    as above
                                             data held while it is high
ring drop flag           ring to core        two-flop synchroniser                  as above
``rst_core_n``,          port to each clock  asynchronous assertion, release        sign-off crossings check,
``rst_lnk_n``,                               through a two-flop reset synchroniser  bench ``+test=resets``
``rst_ring_n``
``pwr_good``             port to core        two-flop synchroniser in the           sign-off crossings check,
                                             sequencer                              bench ``+test=power``
=======================  ==================  =====================================  ==========================

A reset clears only the registers of its own domain at once. Each side of a
link FIFO takes the other domain's reset through a flop that the reset
clears, one more flop on its own clock and the side reset's own flop, so it
enters reset two or three of its own edges after the other side, and a
counter holds the side reset for at least three edges. The pointer
synchronisers have three flops, one more than the path to the side reset. A reset moves its side's Gray pointer to
0 in one step, which the other side's first stage can take as a mix of old and
new bits, and that side's reset clears the mix before the third flop passes it
on. A side that leaves its own reset also waits until it has seen the other
side in reset, so that neither side starts from the other's old pointer. The
sign-off crossings check reads the structure of each reset synchroniser but
does not follow data from a register that another domain's reset clears.
``make rdc-check`` elaborates the RTL and reports every register whose data depends
on a register that another domain's reset clears, with synchroniser first
stages exempt.

The reset synchronisers pass the port reset straight through in test mode, so
in scan shift the reset ports reach every clear pin. The same bound of one
``clk_core`` period (40 ns in that mode) covers them there. The clamps also
take ``pwr_good`` where ``test_mode`` selects it. In the functional modes that
branch ends at a kept AND gate whose ``test_mode`` pin is held at 0, so
``pwr_good`` reaches only its synchroniser.

The scheme of each crossing, as the crossings check of sign-off reads it, is
listed in the top's sign-off configuration. The reset entry covers the
functional modes, and scan shift has an entry of its own because the bypass
is live there.

5.2 Case analysis and false paths
---------------------------------

The remaining exceptions are given in the table below, each with its reason.

======================================  ===========  ======================================================  ===============================
Exception                               Modes        Reason                                                  Covered by
======================================  ===========  ======================================================  ===============================
``scan_en``, ``test_mode``,             functional   static in operation                                     bench runs with the inputs low
``scan_in`` at 0
``test_mode`` pin of each clamp's       functional   the same net behind buffers, held at the gate so that   sign-off crossings check
kept AND gate at 0                                   the crossings check sees ``pwr_good`` stop there
``scan_en``, ``test_mode`` at 1         scan_shift   the mode itself                                         scan shift simulation
``pwr_good`` at 1                       scan_shift   scan runs only with VDD_CAP on, so the clamps are open  scan shift simulation
clamp enable register output at 1       func_off     the sequencer holds the clamps closed in ``OFF``,       bench ``+test=power``
                                                     ``WAIT`` and ``DOWN``
slice clock gate enables at 0           func_off     the slice clocks are stopped low in those states        bench ``+test=power``
false path to ``scan_out``              func_on      the slices hold their chain outputs at 0, so the        four-state reset check:
                                                     clamp enables' paths to the ports carry a constant      ``scan_out`` is 0 in every
                                                                                                             sample (``make xcheck``)
======================================  ===========  ======================================================  ===============================

No clock group, blanket false path or disabled arc is used. Each chain's
last flop reaches its ``scan_out`` port through an AND gate with
``test_mode``, which the functional modes hold at 0. The slice's functional
mode therefore needs no exception on ``scan_out`` (a false path there
matched no path once the gates were in, and the sign-off's exceptions check
failed it), and neither does the top's ``func_off``, where the closed clamps
hold the slices' chain outputs at 0 too. In ``func_on`` the clamp enables
still reach the ports through the clamps, on a constant 0, hence the false
path in the table. The slice's timing views are written with ``test_mode``
free, so that they keep the chains' clock-to-output arcs for the top's scan
shift.
