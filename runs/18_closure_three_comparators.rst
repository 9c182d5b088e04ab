==============================================================
18: Both levels at three comparators, re-closed and signed off
==============================================================

Both levels were rebuilt from the RTL with three comparators (run 17) and
the merger's whole-record fix, and signed off whole. The layouts come from
``make final-top`` at the commit given in the README, at 8 threads; the
figures below are the flow's stage reports, ``scripts/cell_classes.py`` on
the final netlists, and the sign-off command's runs.

Slice outline
=============

Run 16's slice was placed at 52.1 % and finished at 55.1 %, outside the
floorplan check's 52 +/- 3 %. Of its 24,027 final cells, 4,243 were tie
cells (30,794 um2), one for each tied pin, most of them on the reset pins of
flops without a reset. The layout tool's tie repair ignores a fanout
setting, so a hook of its own merges neighbours, up to 8 pins within
100 um: 4,517 ties became 1,400.

The hold paths were read at the fast corner on the final slice. The SRAM's
hold time on ``A_DIN`` is 0.25 to 0.41 ns, and with its clock pin on a leaf
of the register tree every one of the 256 write data bits carried two
``sg13g2_dlygate4sd3_1`` and a buffer, about 770 of the 873 hold cells::

    u_buffer.lane_data[14]$_DFF_P_/CLK       0.46
    hold11247/X (sg13g2_dlygate4sd3_1)        0.83
    hold11248/X (sg13g2_dlygate4sd3_1)        1.07
    hold11249/X (sg13g2_buf_1)                1.12   u_sram0 A_DIN[14]
    u_sram0 A_CLK 0.52, library hold time 0.40, slack 0.18

Each SRAM now hangs three tree buffers above a leaf of its own clock
(``MACRO_CLOCK_LEVELS``), which clocks it about 0.21 ns ahead of its lane
registers (A_CLK at 0.28 ns against 0.49 ns). One delay cell and a buffer a
bit remain, the hold cells fall to 553, and the SRAM read path gains the
same time: sign-off's quick timing read setup +1.322 ns against +0.702 ns
with the SRAMs on leaves.

The outline was then derived from the final areas of a build on the old
outline, for a final layout at 52 %: 3,610 sites by 306 rows (1,732.80 x
1,156.68 um). The stages and classes are given in ``doc/floorplan.rst``. The
growth from synthesis is given in the table below.

============================  ===========  ===========  ============
Stage                         Run 16       Run 18       Utilization
============================  ===========  ===========  ============
Synthesis                     281,408      303,293      \-
Detailed placement            358,638      387,226      50.3 %
Final                         413,712      419,872      51.9 %
Tie cells, final              30,794       10,161       \-
Hold cells, final             12,523       7,769        \-
============================  ===========  ===========  ============

Top spine and worst path
========================

Run 16's top met setup in sign-off only with 0.5 ns of extra margin in the
flow. Its worst path ran from ``u_reg_ring.u_file.drain_pulse`` along the
spine to ``u_merger.u_reader.line[6]``, with 7 ns of wire on 400 um
repeaters of ``sg13g2_buf_1``. Two causes were found. Sign-off extracts
the slow corner with 1.12 times the rules' wire capacitance, and the flow
did not, so repair saw passing slack on those wires. And repair's wire
length repeaters are the smallest buffer of the list, which repair sizes
up only on a path that fails its own estimate. The drain and test requests
are now registered again beside the merger, the flow's slow corner carries
the 1.12 scale (``flow/common/wire_rc.tcl``), and the top's repair may not
add ``sg13g2_buf_1``. The first rebuild without that last setting read
+0.334 ns in sign-off on the register file's read paths (three 400 um
``sg13g2_buf_1`` repeaters at 0.5 to 0.6 ns each) where the flow read
+0.756 ns; with it, +0.629 ns. The setup margin is 0.1 ns.

The spine grew from 100 to 108 rows for the larger master copy. That held
the top at 38.8 % after detailed placement, over run 16's 38.7 %, so it has
110 rows (38.6 %). Global routing ends one track over on one gcell edge, where
run 16 had 684 over on 645 edges.

The ten worst setup paths of each level at the slow corner are given below,
from the flat timing of both levels together (``make flat-timing``, func_on
and func_off), in ns. Slice paths are counted once for the four copies.

The top's ten worst paths of run 16 are given in the table below.

=======  ============================================  ============================================
Slack    Startpoint                                    Endpoint
=======  ============================================  ============================================
+0.79    u_merger.u_fifo.rd_ptr[0]                     u_merger.u_reader.lines_left[29]
+0.83    u_reg_ring.u_file.acc_addr[1]                 u_reg_ring.u_file.rsp_rdata[10]
+0.88    u_merger.u_fifo.rd_ptr[0]                     u_merger.u_reader.line[25]
+0.90    u_merger.u_fifo.rd_ptr[0]                     u_merger.u_reader.line[23]
+0.90    u_merger.u_fifo.rd_ptr[0]                     u_merger.u_reader.lines_left[9]
+0.96    u_merger.u_fifo.rd_ptr[0]                     u_merger.u_reader.line[24]
+0.97    u_link_rx.u_fifo.rd_bin_q[0]                  u_trig_seq.op_offset_q[41]
+0.99    u_link_rx.u_fifo.rd_bin_q[0]                  u_trig_seq.op_offset_q[46]
+1.01    u_link_rx.u_fifo.rd_bin_q[0]                  u_trig_seq.op_offset_q[45]
+1.01    u_link_rx.u_fifo.rd_bin_q[0]                  u_trig_seq.op_offset_q[47]
=======  ============================================  ============================================

The top's ten worst paths of run 18 are given in the table below.

=======  ============================================  ============================================
Slack    Startpoint                                    Endpoint
=======  ============================================  ============================================
+0.63    u_reg_ring.u_file.acc_addr[5]                 u_reg_ring.u_file.rsp_rdata[7]
+0.72    u_reg_ring.u_file.acc_addr[5]                 u_reg_ring.u_file.rsp_rdata[15]
+0.77    u_reg_ring.u_file.acc_addr[5]                 u_reg_ring.u_file.rsp_rdata[11]
+0.78    u_reg_ring.u_file.acc_addr[5]                 u_reg_ring.u_file.rsp_rdata[10]
+0.95    u_reg_ring.u_file.acc_addr[5]                 u_reg_ring.u_file.rsp_rdata[12]
+1.32    u_link_rx.u_fifo.rd_bin_q[1]                  u_trig_seq.op_offset_q[45]
+1.32    u_link_rx.u_fifo.rd_bin_q[1]                  u_trig_seq.op_offset_q[47]
+1.36    u_link_rx.u_fifo.rd_bin_q[1]                  u_trig_seq.op_offset_q[41]
+1.37    u_link_rx.u_fifo.rd_bin_q[1]                  u_trig_seq.op_offset_q[46]
+1.38    u_link_rx.u_fifo.rd_bin_q[1]                  u_trig_seq.op_offset_q[42]
=======  ============================================  ============================================

The slice's ten worst paths of run 16 are given in the table below, all from
an SRAM's read data to its capture flops.

=======  ============================================  ============================================
Slack    Startpoint                                    Endpoint
=======  ============================================  ============================================
+0.64    u_buffer.u_sram1.u_macro/A_DOUT[3]            u_buffer.u_sram1.read_data[3]
+0.64    u_buffer.u_sram1.u_macro/A_DOUT[7]            u_buffer.u_sram1.read_data[7]
+0.65    u_buffer.u_sram1.u_macro/A_DOUT[0]            u_buffer.u_sram1.read_data[0]
+0.65    u_buffer.u_sram1.u_macro/A_DOUT[1]            u_buffer.u_sram1.read_data[1]
+0.65    u_buffer.u_sram1.u_macro/A_DOUT[5]            u_buffer.u_sram1.read_data[5]
+0.65    u_buffer.u_sram1.u_macro/A_DOUT[6]            u_buffer.u_sram1.read_data[6]
+0.66    u_buffer.u_sram0.u_macro/A_DOUT[0]            u_buffer.u_sram0.read_data[0]
+0.66    u_buffer.u_sram0.u_macro/A_DOUT[3]            u_buffer.u_sram0.read_data[3]
+0.66    u_buffer.u_sram0.u_macro/A_DOUT[4]            u_buffer.u_sram0.read_data[4]
+0.66    u_buffer.u_sram1.u_macro/A_DOUT[11]           u_buffer.u_sram1.read_data[11]
=======  ============================================  ============================================

The slice's ten worst paths of run 18 are given in the table below.

=======  ============================================  ============================================
Slack    Startpoint                                    Endpoint
=======  ============================================  ============================================
+1.32    u_buffer.u_sram2.u_macro/A_DOUT[50]           u_buffer.u_sram2.read_data[50]
+1.32    u_buffer.u_sram2.u_macro/A_DOUT[9]            u_buffer.u_sram2.read_data[9]
+1.32    u_buffer.u_sram3.u_macro/A_DOUT[0]            u_buffer.u_sram3.read_data[0]
+1.33    u_buffer.u_sram2.u_macro/A_DOUT[10]           u_buffer.u_sram2.read_data[10]
+1.33    u_buffer.u_sram2.u_macro/A_DOUT[11]           u_buffer.u_sram2.read_data[11]
+1.33    u_buffer.u_sram2.u_macro/A_DOUT[12]           u_buffer.u_sram2.read_data[12]
+1.33    u_buffer.u_sram2.u_macro/A_DOUT[1]            u_buffer.u_sram2.read_data[1]
+1.33    u_buffer.u_sram2.u_macro/A_DOUT[3]            u_buffer.u_sram2.read_data[3]
+1.33    u_buffer.u_sram2.u_macro/A_DOUT[4]            u_buffer.u_sram2.read_data[4]
+1.33    u_buffer.u_sram2.u_macro/A_DOUT[5]            u_buffer.u_sram2.read_data[5]
=======  ============================================  ============================================

The slice gained 0.68 ns on its SRAM read paths, because the SRAMs are now
clocked three tree buffers earlier. The top's worst path is 0.16 ns worse than run 16's, which had 0.5 ns
of extra setup margin in the flow: its five worst paths now run in the
register file's read multiplexer, from ``acc_addr`` to ``rsp_rdata``, and the
drain request's path is no longer among them.

Router markers
==============

Run 16's top left 3 markers after its ECO stages, which the sign-off's
routing and DRC checks do not count. They are wire loops, a net's own wire
closing a ring through a cell pin's metal (the router's wiring check), one
of them on ``u_clamp2.slice_st_mark_time[15]`` on Metal2 at (1153.44,
1199.52). The final top of run 18 has 4 of them, all on Metal1 at pins of
clamp cells in the spine's edge rows: ``u_clamp0.slice_rd_data[47]`` at
(967.20, 1609.02), ``u_clamp2.slice_rd_data[9]`` at (1037.76, 1208.34),
``u_clamp2.slice_st_mark_time[24]`` at (1298.40, 1231.02) and
``u_clamp2.slice_st_mark_time[34]`` at (1339.68, 1216.32). A loop joins the net to itself, breaks no design
rule and adds a few femtofarads; the sign-off's DRC and LVS pass with them.
They were not removed.

Sign-off
========

The slice's whole run ended in SIGNOFF PASS with 29 checks passed (DRC with
the kit's main and extra rules, 862 rules, no marker; LVS clean; outline goal
1.0011). The top's first whole run failed one check, DRC, on shapes off the
5 nm grid::

    fail rule/topmetal1_drw_Offgrid: 4 of '3.1 topmetal1_drw_Offgrid ...' at (41.84, 1233.78) ...
    fail rule/topmetal2_drw_Offgrid: 8 of '3.1 topmetal2_drw_Offgrid ...' at (39.84, 1239.78) ...
    fail rule/topvia2_drw_Offgrid: 120 of '3.1 topvia2_drw_Offgrid ...' at (50.31, 1582.65) ...

The spine's VDD_CAP link straps sit at eighths of the spine height, which at
110 rows is 1,233.7775 um, and their TopVia2 arrays were centred between grid
points. The grid script now rounds every coordinate to the kit's
manufacturing grid; the cells and wires stayed the same, and the second
whole run ended in SIGNOFF PASS with 30 checks passed.

The figures of both levels are given in the table below, at the slow corner
for setup and the worst corner and mode for hold.

==============================  ==============  ==============  ==============  ==============
Figure                          Slice, run 16   Slice, run 18   Top, run 16     Top, run 18
==============================  ==============  ==============  ==============  ==============
Cells at synthesis              14,734          16,050          19,728          20,850
Cells, final                    24,027          22,617          32,373          33,889
Cell area, final (um2)          413,712         419,872         572,282         650,159
Utilization, final              55.1 %          51.9 %          40.8 %          40.8 %
Setup WNS (ns)                  +0.644          +1.322          +0.789          +0.629
Hold WNS (ns)                   +0.042          +0.059          +0.090          +0.085
Flow setup margin (ns)          0.0             0.0             0.5             0.1
Global route overflow           12              8               684             1
Power (mW)                      61.9            64.1            300.4           307.6
Drop VDD_CAP / VSS (%)          0.028 / 0.038   0.025 / 0.034   0.74 / 0.86     0.76 / 0.88
Drop VDD_AON (%)                \-              \-              0.40            0.49
Coverage lines / branches (%)   98.8 / 97.5     98.8 / 98.1     98.1 / 97.2     98.1 / 97.3
Mutants all / control           27/30, 15/20    28/30, 15/20    27/30, 17/20    27/30, 17/20
DRC, LVS                        pass            pass            pass            pass
==============================  ==============  ==============  ==============  ==============

The slice's mutant figures count its own bench (``tb/slice_tb.sv``) beside
the top's; the slice's bench alone catches 26 of 30.

Not run: the kit's extra DRC rules and the density rules on the top, as its
sign-off configuration sets, and density on the slice. The slices' power at
the top is the planned 65 mW each.
