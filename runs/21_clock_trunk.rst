==========================================================
21: Top clock tree across the grid change, and its trunk
==========================================================

Run 20 changed only the top's power grid, yet the top's tree stage came out
with 31,195 cells against run 18's 31,440, and sign-off's slow setup fell
from +0.629 to +0.454 ns. This run traced the cause and then planned the
core clock's trunk from the floorplan. Every layout was built by
``make final-top`` at 8 threads on five cores. Run 18's top was rebuilt from
commit ``d2e0866`` up to the tree stage, and run 20's from ``890989c``,
whose flow is that of ``2569d79``, to the final layout, which it reproduced
cell for cell (33,694 cells).

Cause
=====

The detailed placements of runs 18 and 20 are the same, and their DEFs
differ only in the special nets and vias of the grid. The tree builder's
result is the same too. Both logs print the same tree (1,023 buffers for
5,898 sinks, 12 levels, latency 1,385.5 to 2,599.3 ps), and a walk of the
tree from the port finds the same buffers with the same cells and
connections. The logs first differ at the start of setup repair, which
moves cells away from the supply rails that sag most by its own estimate of
the grid. It moved 9 cells in run 18 and 5 in run 20, all of them clock leaf
buffers. The five are the same in both runs, and the other four of run 18
stand near the SRAMs at the east end of the spine (x = 2,761 to 3,377 um),
each one or two rows away. With the repair told to move no cells, in a
scratch copy of the stage, both grids gave the same log and the same tree,
31,141 cells each. From those moves on the repairs took different paths, as
given in the table below.

==============================  ==============  ==============
Tree stage                      Run 18 grid     Run 20 grid
==============================  ==============  ==============
Clock buffers moved first       9               5
Buffers removed by repair       584             784
Buffers inserted by repair      391             583
Cells resized by repair         1,380           2,290
Cells after the stage           31,440          31,195
==============================  ==============  ==============

The final trees of runs 18 and 20 hold the same 1,023 buffers with the same
cells. The worst path's clock, 12 buffers from the port with an
``sg13g2_buf_4`` after the ``sg13g2_buf_16`` root, was there in run 18 as
well. On that path, from ``u_reg_ring.u_file.acc_addr[5]`` to
``u_reg_ring.u_file.rsp_rdata[7]``, the clock launched at 2.589 and
2.578 ns and captured at 10.630 and 10.625 ns, which is 4 ps in run 20's
favour. The data path grew from 6.967 to 7.146 ns on other wire length
repeaters in the register file's read multiplexer. The grid therefore
reached the layout through repair's moves off sagging rails, and the lost
setup came from the data path.

Trunk
=====

The core clock now has a trunk and 16 taps planned from the floorplan
(``flow/tru_top/clock_trunk.tcl``, ``doc/floorplan.rst`` section 3.4), and
the tree builder builds only below the taps. The slice clock gates stand
under the slices' clock pins, with a buffer beside each to its pin. Delay
buffers after the tree bring every tap to the latest one and the registers
to the slice pins plus the slices' own latency of 1.24 ns. The tree is held
in place before repair, so repair's moves reach only other cells. The slice
sets no trunk, and its final DEF is byte for byte that of run 20.

The figures of ``clk_core`` at the slow corner are given in the table below,
from ``scripts/clock_tree_report.tcl`` on each final netlist with the
sign-off's slow SPEF of that layout, the func_on constraints and propagated
clocks. Stages count the cells from the port, the clock gate included.
Arrivals are late, with the 5 % derate, in ns.

========================  ===========  ===========  ===========  ===========
Figure                    Run 18       Run 20       Run 21       Run 21,
                                                                 run 18 grid
========================  ===========  ===========  ===========  ===========
Register stages           12           12           15 to 16     15 to 16
Register arrival, min     2.487        2.491        2.244        2.241
Register arrival, mean    2.543        2.537        2.315        2.313
Register arrival, max     2.620        2.608        2.408        2.407
Register spread           0.133        0.117        0.164        0.166
Slice clock pins          1.294-1.339  1.295-1.303  0.988-0.995  0.985-1.000
Slice pin stages          6            6            5            5
SRAM clock pins           2.573-2.586  2.547-2.567  2.289-2.360  2.283-2.352
========================  ===========  ===========  ===========  ===========

With run 18's grid (its ``flow/tru_top/pdn.tcl`` in a scratch copy), the
tree after the tree stage and in the final layout is the same cell for
cell, placement included: 31,680 cells after the stage on both grids. The
registers' arrivals differ by at most 3 ps between the two grids.

The sign-off figures are given in the table below, from ``signoff run
signoff/tru_top.toml --only slack,electrical,clocks`` on each final layout
(run 20's from its whole run). All three checks passed on both run 21
layouts.

===============================  ============  ============  ============
Figure                           Run 20        Run 21        Run 21,
                                                             run 18 grid
===============================  ============  ============  ============
Setup WNS, slow (ns)             +0.454        +0.937        +0.857
Setup WNS, typical (ns)          +2.519        +2.369        +2.344
Hold WNS, worst corner (ns)      +0.087        +0.084        +0.086
Hold WNS of clk_core, fast (ns)  +0.090        +0.088        +0.086
Clock latency (ns)               2.416         2.205         2.203
Clock skew (ns)                  0.112         0.156         0.158
Port skew (ns)                   0.042         0.043         0.047
Clock pin slew, typical (ps)     56.2          55.5          55.3
Cells, final                     33,694        34,141        34,136
Cell area, final (um2)           649,777       656,731       656,757
===============================  ============  ============  ============

The worst setup path is still in the register file's read multiplexer, now
to ``rsp_rdata[10]``. Of the 0.48 ns gained over run 20's worst path, about
0.07 ns is the clock (launch 0.26 ns and capture 0.20 ns earlier, and 6 ps
more common path) and the rest is a shorter data path (6.732 against
7.146 ns), which repair still builds differently with each grid: +0.857 ns
with run 18's grid. The worst hold is still on the
link input ``lrx_data`` (``clk_lnk``), at +0.084 ns against +0.087 ns, and
the worst ``clk_core`` hold is the top BIST's write into an output FIFO
SRAM, at +0.088 against +0.090 ns. The link and ring delay chains after
routing have 9 and 11 stages, for 11 and 13 in run 20.

Not run and open points
=======================

* No whole sign-off was run. On run 21's layout with run 20's grid the
  sign-off command's routing, antenna, placement, sdc, constrained and
  exceptions checks passed beside the three above. DRC, LVS, power, IR
  drop, equivalence, crossings and the bench were not run on these layouts,
  and the README and the results of ``doc/floorplan.rst`` keep run 20's
  release figures.
* Global routing now ends with 54 gcell edges over the adjusted capacity by
  55 tracks (62 with run 18's grid), all with free tracks, where the rebuilt
  run 20 ended with none. Detailed routing left no violation in the router's
  own check. Holding the tree in place did not cause it: without the hold,
  61 edges were over.
* Repair still moves data cells off sagging rails by the grid (99 and 111
  cells in the tree and global route stages), so the data paths, and with
  them setup, still move with the grid.
* The registers pass 15 or 16 cells, where run 20's tree had 12, because
  the slices' latency sets the registers' arrival and the delay buffers
  make up what the shorter trunk leaves.
* The trunk's nets carry the default routing rule.
