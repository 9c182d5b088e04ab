==============================
Balbriggan-TRU specification
==============================

1. Design
=========

Balbriggan-TRU is the trigger-and-trace unit of an FPGA-prototyping hub, built
on IHP SG13G2 at 120 MHz. Four capture slices each record the changes of one
128-bit probe stream into a circular buffer of four SRAMs. An always-on top
keeps the hub time, exchanges triggers with the other hubs over the trigger
link, holds the configuration, switches the supply of the slices in order and
drains the frozen buffers in timestamp order to a 64-bit AXI4-Stream upload
port. The ports, formats and registers are given in *Balbriggan-TRU interface
and register file*, which this document does not repeat.

The design has two levels. The level names are fixed because the sign-off
limits use them. The sizes are given in the table below: the planned cell
counts of the specification and the counts measured at synthesis with three
comparators (run 17).

=============  ==========================================  ==============  ==========  ================  =====================================
Level          Contents                                    Supply          Planned     Synthesized       Macros
=============  ==========================================  ==============  ==========  ================  =====================================
``tru_slice``  one capture slice, placed as ``u_slice0``   VDD_CAP, VSS    17,000      16,061            4 x RM_IHPSG13_1P_512x64_c2_bm_bist
               to ``u_slice3``
``tru_top``    top logic, clamps and the four slices       VDD_AON, VSS    14,000      20,986 of its     2 x RM_IHPSG13_1P_256x64_c2_bm_bist
                                                                           of its own  own
Hub            four slices and the top's own logic         \-              82,000      85,230            \-
=============  ==========================================  ==============  ==========  ================  =====================================

The number of value-and-mask comparators in a slice, ``NUM_TRIGGERS``, moves
the size most. It may be 1 to 4. Each comparator costs about 1,290 cells in
the slice and 900 to 1,260 in the top, where the master configuration keeps
256 flops for each of the four slices. The count is the one whose larger
relative miss, the slice against 17,000 cells or the hub against 82,000, is
smallest. Synthesis of both levels at 2, 3 and 4 comparators gave misses of
13.3, 5.5 and 11.2 %, so ``NUM_TRIGGERS`` is 3. The top's own logic is about
21,000 cells, not the planned 14,000, and stays under its ceiling of 28,000.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The three clocks are asynchronous to each other, and every clock port carries
the 25 MHz test clock in scan shift. They are given in the table below.

============  =========  ====================================  =============================================================
Clock         Period     Source                                Logic
============  =========  ====================================  =============================================================
``clk_core``  8.333 ns   north edge, centre channel            slices, hub time, sequencer, register file, reload, merger
``clk_lnk``   10.0 ns    east edge, forwarded by the link PHY  link receiver and transmitter
``clk_ring``  50.0 ns    west edge                             register ring node
============  =========  ====================================  =============================================================

Setup uncertainty is 250 ps and hold uncertainty 50 ps on every clock, with 5 %
OCV on cells and nets.

2.2 Modes
---------

Each level is timed in the modes given in the table below.

==========  ==============  ===================================================================
Level       Mode            Setting
==========  ==============  ===================================================================
top         ``func_on``     slices powered, clamps open, all three clocks at speed
top         ``func_off``    clamp enable held at 1 by case analysis, slice clock gates off
top         ``scan_shift``  ``scan_en`` and ``test_mode`` held at 1, every clock at 25 MHz
slice       ``func``        ``clk_core`` at 120 MHz
slice       ``scan_shift``  ``scan_en`` and ``test_mode`` held at 1, ``clk_core`` at 25 MHz
==========  ==============  ===================================================================

Both levels are signed off at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C) with extracted parasitics.

2.3 Resets
----------

Each clock domain of the top has its own reset port (``rst_core_n``,
``rst_lnk_n``, ``rst_ring_n``). Each is asserted asynchronously and released
through a two-stage synchronizer in its own domain. The slice reset ``rst_n``
is synchronous and comes from the power sequencer, which holds it low for 16
cycles with the clock running at every power-up. A port whose logic is in
reset accepts nothing, and the first transfer after the release is accepted in
the first cycle. The async FIFOs are reset from both sides. What a reset of one
domain alone does is given per domain in the interface document.

3. Slice
========

3.1 Pipeline
------------

The slice pipeline never stalls. Cycle 0 is the edge at which the slice
registers a probe word. The stages are given in the table below.

=======  =================  ==================================================================
Cycle    Unit               Work
=======  =================  ==================================================================
0        ``slice_input``    register ``prb_data`` and ``prb_valid``, keep the previous word
1        ``slice_input``    sixteen 8-bit group compares, change mask
2 to 3   ``slice_compact``  prefix count of the mask, byte select of the changed groups
4        ``slice_record``   record of mask, time delta and changed groups (4 to 20 bytes)
5 to 6   ``slice_packer``   byte rotate into a two-line window, line emit
7        ``slice_buffer``   one 256-bit line write, lane k into SRAM k
1 to 2   ``slice_trigger``  comparators, registered ``trg_hit``
=======  =================  ==================================================================

A line holds a 64-bit header and 24 record bytes. A record is at most 20 bytes,
so at most 20 / 24 = 0.83 lines are completed per cycle and one SRAM write per
cycle always keeps up with one probe word per cycle. A key record with every
group is written at the start of capture, after a re-epoch and once 32 lines
have been written since the last one, so that a wrapped window still holds
every group's value within 32 lines of its oldest line. After a quiet period of
65,535 cycles the partial line is flushed and nothing is written until the next
change.

3.2 Arming and freeze
---------------------

An arm request sets the freeze time to the trigger stamp plus the programmed
post-trigger count, and the buffer freezes when the hub time reaches it, after
flushing the partial line. The post-trigger count must cover the ring's round
trip plus the duration of the trigger copies, so that every hub freezes the
same window. An arm that arrives after its freeze time freezes the buffer at
once and sets ``st_late``.

The freeze time is never summed. The compare forms the sign of stamp plus
post-trigger count minus record time in one carry-save row and one carry
chain, with a flag for a sum that carries out of 48 bits. The reported state
follows the capture state only once the last line has been written, so reads
and the memory test never meet a line write. ``rd_req`` and ``rd_addr`` reach
the SRAM pins through one decode and multiplexer level in the cycle of the
request, so the top must drive them from registers near the slice pins.

The SRAM read data is registered in flip-flops placed at the macro pins with
nothing between, because the 512x64 macro has a clock-to-output time of
6.42 ns at the slow corner. That leaves about 1 ns of the 8.333 ns period for
the wire, setup and uncertainty.

4. Top
======

4.1 Units
---------

The top's units are given in the table below.

==============  =====  ==========================================================================
Unit            Clock  Work
==============  =====  ==========================================================================
``ts_counter``  core   48-bit hub time and 2-bit epoch, loaded by a re-epoch
``link_rx``     lnk    8-bit lane, 64-bit message with CRC-8, error counts, async FIFO to core
``link_tx``     lnk    async FIFO from core, CRC-8, serializer
``trig_seq``    core   clamp enable, four-way hit combine, arming, re-epoch, link messages
``pwr_seq``     core   power sequence of VDD_CAP, slice clock gates and slice reset
``reg_ring``    ring   ring node, request and acknowledge crossing with held data
``reg_file``    core   registers and the master configuration of every slice
``reload``      core   rewrites the slices' configuration after power-up, enables last
``merger``      core   line readers, record parsers, merge by epoch age then time, upload
``out_fifo``    core   512 x 64 output FIFO on the two 256x64 SRAMs
``clamp``       core   an AND gate on every slice output
``top_bist``    core   March C- test of the two top SRAMs
==============  =====  ==========================================================================

4.2 Trigger link
----------------

The hubs form a ring, and every hub forwards every message that it did not
originate, in every state. Competing triggers resolve to the earliest stamp,
so every hub freezes the same window. The rules are in section 6 of the
interface document and were model-checked in Murphi before the link RTL was
written (``model/``).

The model has three hubs, links that hold two messages, two copies of every
originated message, one message lost to a CRC error and five re-epochs, so the
epoch counter wraps. It explores 607,432 states in about 3 s and checks that
every hub ends armed with the earliest stamp, that epochs and times agree once
the ring is empty, that every stamp is read in its own time base, that each
re-epoch is applied once and that no state is stuck. It found four faults in
the rules as first written, which were fixed as follows.

* A trigger originated just after a re-epoch can overtake the surviving copy of
  that re-epoch at the next hub, which then ignored it as another epoch's. The
  hub now holds a stamp of the next epoch until that re-epoch is applied.
* Two hubs that originate a re-epoch to the same epoch ignore each other's
  message, so their times stay apart. Re-epochs are now originated by one hub
  only.
* A second ``REEPOCH`` write within a round trip lets queued copies carry the
  new time with the old epoch, and a hub then loads one time twice. The writes
  must now be one round trip plus the copies' duration apart.
* Re-epochs from two hubs in turn can leave a trigger two epochs old on the
  ring, which no hub can convert. The single originator rule removes this.

The model leaves out time. It assumes that the post-trigger count covers the
round trip, that the hubs' offsets at a re-epoch are equal and that the
transmit FIFO never overflows.

Re-epoch copies, forwarded or originated, enter the transmit FIFO only when
it has been empty for 2 cycles and the serializer's busy flag, synchronized
into ``clk_core``, is low. The two conditions are both needed because the busy
flag and the read pointer cross separately. In the top's testbench runs at
120 MHz and 100 MHz the copies' first beats were seen 15.6 to 16.8 core
cycles apart (whole ``clk_lnk`` periods), which the interface specification
gives as 16 to 17 core cycles between entries. Receive errors cross to the core as flagged entries of the receive
FIFO, so the error counters live on ``clk_core`` and keep their values through
a link reset. The overflow flag is kept on ``clk_core`` and set by a toggle
that changes on ``clk_lnk`` at each overflow, so that a ring write clears it
without waiting on ``clk_lnk``. A reset of either side clears it.

The second model named in the requirements, of a pipeline that reads the
protocol's state and writes it later, is not needed. The arm register is read
and written in the same cycle by the stamp compare, and the received messages
reach it one at a time through the receive FIFO. The local trigger stamp is
formed from the hub time counter less a fixed delay, so a re-epoch in the last
few cycles moves it by the same offset as the armed stamp. The one
cross-cycle rule is an alignment: after a re-epoch the converted ``trg_arm``
must reach the slices no later than the first new hub time, and
``ctl_restart`` with it, so that no slice compares a new time against an old
freeze time. The sequencer holds an arm that falls in the cycle of a re-epoch
back by one cycle for this, and sends both one cycle after the counter
loads, when the spine copy ``ts_now`` changes. The bench run
``+test=reepoch`` covers it with a re-epoch while armed.

From release 2.1 (ECO 2) the sequencer keeps the source of the armed stamp
beside it: a 4-bit source and a local flag, written in the cycle that the
stamp arms the hub and cleared with it. A local arm takes ``HUB_ID``. A
received arm takes the source field of the message in the operation register,
which holds the whole message. A held stamp gets a 4-bit source register of
its own, written with the stamp, because the message that it came from has
left the operation register by the time the re-epoch releases it. The released
stamp enters the operation register as a candidate that is not forwarded, so
a candidate with the forward flag low takes the held source. No compare or
stamp path changes: the nine new registers sit behind the existing arm and
hold enables, and ``ARM_HI`` reads them through the register file's read
mux. ECO 2 made the change with the spare cells of release 2.0 (the
implementation notes' ECO section gives how).

4.3 Power sequence
------------------

The slices and their SRAMs sit on VDD_CAP, which the board turns off when no
debug session is open. Power-down stops the slice clock gates low, asserts the
clamps and then asserts ``pwr_off_req``. Power-up waits for ``pwr_good``
through a synchronizer, holds ``rst_n`` low for 16 cycles with the clock
running, reloads the configuration with the comparator enables last and opens
the clamps no earlier than 4 cycles after the last write. Power-down also
clears the armed stamp and aborts a drain with ``up_tlast`` and the abort flag.
The sequencer states and their outputs are in section 5 of the interface
document.

Only the configuration is worth keeping through a power-down. Its master copy
stays in the always-on register file and is written back by the reload engine,
and the trace contents are lost. No retention flops are used, which follows the
case for selective retention in *Retention Strategies* (sections "Not every
flop should get this" and "Naming which flops, not just deciding to:
-elements"): the configuration is the state worth keeping, and here it already
lives in an always-on domain.

4.4 Register file and readout
-----------------------------

Each slice's master configuration circulates through a loop of
8 x ``NUM_TRIGGERS`` + 2 registers, one place a cycle, and is read and written
only at the loop's head. This removes a word select from every bit, at the
cost of a wait of up to one turn for each master access. The loop presents
the words in the reload order, so the reload engine waits for the post-trigger
count to reach the head and then writes one word a cycle for one turn.

The merger drives one read address bus to all four slices, and only
``rd_req`` selects the slice. It takes a record only when the output FIFO has
at least 4 free entries, because the lanes being read cannot be held back. The
trailer bypasses the SRAMs, so all 512 entries hold record beats. The read
side of the FIFO hands out only whole records, so that an abort can take back
a record cut short. Writes never stall, because the held beat and a new beat
for the other bank can be written in the same cycle. ``up_tready`` drives the
SRAM read enable within the cycle, so the port's input budget sits on a path
to a macro pin.

5. Latency budgets
==================

5.1 Mark
--------

A probe word must be marked in all four buffers within 8 core cycles of its
registration. The path is given in the table below.

=====  ====================================================================
Cycle  Step
=====  ====================================================================
0      probe word registered in the slice
1      comparator group terms registered
2      ``trg_hit`` registered at the slice output
3      clamp and four-way combine in the spine, wire from each slice included
4      ``trg_arm`` and ``trg_stamp`` registered in the spine
5      registered at the slice input
6      mark taken
=====  ====================================================================

The mark is taken at cycle 6, which leaves 2 of the 8 cycles spare. The mark
time in slice status is then the trigger stamp plus 6, which is the mark
latency that the testbench reports.

5.2 Arm
-------

A received trigger message must arm the freeze in every slice within 11 core
cycles of its last link beat. The path is given in the table below, with the
link cycles converted at 10.0 / 8.333 = 1.2 core cycles each.

==================================================  ============
Step                                                Core cycles
==================================================  ============
last beat and CRC check, 2 link cycles              2.4
receive FIFO pointer synchronizer                   4.0
receive FIFO read                                   1.0
stamp compare into the spine's arm register         1.0
slice input register                                1.0
armed register in the slice                         1.0
Total                                               10.4
==================================================  ============

The total of 10.4 cycles leaves 0.6 cycles spare. The pointer synchronizer
has three stages, one more than the reset that clears the FIFO's other side,
so that a pointer torn by that reset is never used. Counted from the RTL, the
design takes 5.2 to 6.2 cycles from the last beat to ``trg_arm`` at the slice
pins and 7.2 to 8.2 cycles to the armed mark. A synchronizer that resolves one
cycle late gives 9.2, and a message held back by a re-epoch in the same cycle
takes one cycle more. The post-trigger count must
exceed this latency plus the ring's round trip and the copies' duration.

6. Floorplan
============

The figures in this section are the plan's estimates. The sizes of the placed
design, derived from the first placement, are in the floorplan document.

6.1 Slice
---------

The slice is drawn with the probe edge north, the spine edge south and the
200 x 200 um keep-out for the chip's VDD_CAP monitor in the south-east corner,
which faces the block centre in every placement. The core is a 3:2 rectangle
at 52 % utilization, counted as cells and macros over the core less the
keep-out. It is derived in the table below.

==============================================  =================
Quantity                                        Value
==============================================  =================
Cells with scan, clock tree and repair          0.44 mm2 (estimate)
Four 512x64 SRAMs, 784.48 x 191.34 um each      0.60 mm2
Core less keep-out, 1.04 / 0.52                 2.00 mm2
Keep-out, 200 x 200 um                          0.04 mm2
Core                                            2.04 mm2
3:2 core, width = sqrt(1.5 x 2.04 mm2)          1,749 x 1,166 um
==============================================  =================

The width is a whole number of 0.48 um sites and the height a whole number of
3.78 um rows, so that the mirrored copies keep their pins on the routing
tracks.

The SRAM macro sizes are read from the kit's LEF. The four SRAMs stand in a
column flush with the west core edge, in two pairs. Their pins are on one long
edge, so the lower SRAM of each pair is mirrored and the two pin edges face a
channel of about 70 um, which holds the lane registers and the read data
flip-flops. The column is then 4 x 191.34 + 2 x 70 = 905 um tall and 784.48 um
wide, which leaves about 960 um of the core width east of it for the logic.
The input stage and comparators lie under the probe pins, the compaction and
record in the middle, the packer next to the two channels, and the
configuration, buffer control and spine interface along the south edge. The
keep-out is a full placement and routing blockage on the slice's own layers.

6.2 Top
-------

The top places the slices in a 2x2 array around an east-west spine, so that
every keep-out faces the block centre and every probe edge faces its die edge.
The placements are given in the table below.

============  ==========  ===========  ================
Instance      Position    Orientation  Keep-out corner
============  ==========  ===========  ================
``u_slice0``  north-west  R0           south-east
``u_slice1``  north-east  MY           south-west
``u_slice2``  south-west  MX           north-east
``u_slice3``  south-east  R180         north-west
============  ==========  ===========  ================

The channel between the slice columns and the margins at the die edges are at
most 40 um. The margins hold rows for the probe input buffers along the north
and south edges. The spine holds all top logic: the ring node and reset
synchronizers at the west end, the link and upload at the east end with the two
256x64 SRAMs (784.48 x 118.78 um) end to end, and the sequencer, merger and
register file in the middle. The clamps and the hit combine lie along both long
edges of the spine at the slice pins.

The spine height is set by the top's cells at about 60 % utilization. About
0.43 mm2 of top cells (an estimate) and 0.19 mm2 of SRAM over a spine
3,540 um long give about 0.62 / 0.60 / 3,540 = 290 um, taken as 300 um until the
first top synthesis fixes it. The die follows in the table below.

=========  ==========================================  ============
Direction  Sum                                         Size
=========  ==========================================  ============
x          40 + 1,749 + 40 + 1,749 + 40                3,618 um
y          40 + 1,166 + 300 + 1,166 + 40               2,712 um
=========  ==========================================  ============

The die is therefore about 3,620 x 2,710 um.

6.3 Pins
--------

The probe ports of ``u_slice0`` and ``u_slice1`` enter on the north edge and
those of ``u_slice2`` and ``u_slice3`` on the south edge, each above or below
the slice pins it feeds. The link and upload ports and ``clk_lnk`` are on the
east edge. The ring, reset, power and test ports and ``clk_ring`` are on the
west edge. ``clk_core`` enters on the north edge at the centre channel.

7. Power
========

7.1 Domains and grid
--------------------

The power domains are given in the table below.

=========  ========  ==============================  ===========================
Domain     Supply    Contents                        State
=========  ========  ==============================  ===========================
PD_TOP     VDD_AON   the top with its clamps         always on
PD_CAP     VDD_CAP   ``u_slice0`` to ``u_slice3``    on or off, board regulator
=========  ========  ==============================  ===========================

Both rails are 1.2 V and share VSS. The slices route on Metal1 to Metal5 and
use TopMetal1 for their grid. Metal1 rails carry the cells, Metal5 straps cross
the whole slice and pick up the SRAMs' Metal4 supply pins, and TopMetal1 straps
over the full slice height are the slice's supply pins. The top routes to
TopMetal1, and TopMetal2 carries VDD_AON, VDD_CAP and VSS.

VDD_CAP and VSS enter at six taps each and VDD_AON at four, on the north and
south edges. Over each slice the top's TopMetal2 forms a comb: east-west straps
from a VDD_CAP trunk on one side and from a VSS trunk on the other,
interleaved, each crossing every TopMetal1 strap of the slice. The trunks are
fed from the edge taps. VDD_AON reaches the spine through the west margin, the
centre channel and the east margin on TopMetal1 and TopMetal2, from edge buses
that join its taps.

7.2 IR drop
-----------

The static drop must be at most 2 % on each rail at 1.25 times the peak
workload. The drop scales with the current, so the limit at the workload's own
power is 2 / 1.25 = 1.6 %. The drops of the two levels add, so the limit is
shared as 0.6 % in the slice and 1.0 % in the top.

The peak workload has every group of every slice changing in every cycle while
the merger drains. Capture and drain do not overlap in operation, so the
workload run has a capture phase and then a drain phase with the probes still
changing. The slice's IR run takes its power over the capture phase and the
top's over the drain phase, so the top counts each slice at its capture peak.
A slice at that workload draws about 65 mW (an estimate), of which about
38 mW is in its four SRAMs at about 80 pJ a write.

The slice's own IR run is fed at the points where the top's comb feeds it, from
the worst of the four placements. Treating every TopMetal1 strap as fed would
hide the drop across the slice.

8. Scan
=======

Every chain holds one clock domain and at most 1,000 flip-flops. The chains are
given in the table below.

==========  ========  ============  ==================================
Chains      Level     Clock         Ports
==========  ========  ============  ==================================
0 to 19     slice     ``clk_core``  five per slice, ``scan_in[4:0]``
20 to 26    top       ``clk_core``  ``scan_in[26:20]``
27          top       ``clk_lnk``   ``scan_in[27]``
28          top       ``clk_ring``  ``scan_in[28]``
==========  ========  ============  ==================================

A chain is added wherever one would pass about 950 flip-flops. Synthesis with
three comparators gave 3,986 flip-flops in the slice and 5,887 on the top's
``clk_core`` (run 17), so the slice has five chains and the top seven core
chains. Scan runs only with VDD_CAP on, and ``test_mode`` opens
the clamps only while ``pwr_good`` is high.

9. Second review cases
======================

The plan was reviewed a second time after the link rules and line formats were
written. The resolutions are given in the table below.

====  ====================================================  ===============================================================
Case  Failing case                                          Resolution
====  ====================================================  ===============================================================
1     a re-epoch leaves the hubs' times apart by the link   the message carries the sender's time and the receiver adds
      delay                                                 ``LINK_DELAY``
2     a flushed line can hold no record start               the line header has a start flag and a byte count, and the
                                                            merger skips such a line at the oldest position
3     a resent re-epoch advances some hubs twice            the message carries the new epoch number and is applied only
                                                            when it differs from the hub's
4     a resent trigger arrives after the freeze time        copies are sent back to back, the post-trigger count covers
                                                            the round trip plus the copies, and a late arm freezes at once
                                                            with ``st_late``
5     a re-epoch while armed splits the hubs                the re-epoch is applied in every state, and the armed stamp and
                                                            previous-epoch stamps are converted by the saved offset
6     lines from before a re-epoch break the merge order    every line header holds its epoch, and the merger orders by
                                                            epoch age first
====  ====================================================  ===============================================================

The review table with the first review's findings and the tests that cover
each case is in the design review document.
