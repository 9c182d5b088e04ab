==================================================
19: Hand-off views of both levels, and their check
==================================================

The hand-off views of the slice and the top were written from the final
layouts of run 18 and read back in fresh timing sessions. The layouts and
the whole sign-off runs of run 18 (SIGNOFF PASS at both levels) were copied
with their stamps into the build folder of a clone. Every stage stamp matched
the committed flow files, so ``make handoff`` rebuilt no layout and reran no
view. ``make handoff-check`` and ``make handoff-selftest`` ran after it, and
every step was pinned to at most three cores.

Hand-off views
==============

``build/handoff/LEVEL`` holds the GDS, the LEF abstract, the Liberty views
and the parasitics at slow, typical and fast, the final netlist, the UPF, the
pin order, one SDC for each mode and the drop reports of every rail, with a
``README.rst`` that lists each file with its size and SHA-256 sum. The list
is written only when every file is there and every file that a sign-off run
read is unchanged. The slice's GDS, LEF and three Liberty views, and the top's
GDS, have the hashes that the two sign-off runs recorded for their inputs.

The mode SDCs of the project source the sign-off's port budget script, which
counts each budget from the mean clock arrival of the built tree. Each mode
was read on the final database at the slow corner with the flow's
parasitics, the trees marked built and the clocks propagated, and written
back. The files hold 964
port delays in each slice mode and 1,356 in each top mode, all as numbers on
a ``-reference_pin``, name their units (ns, pF) and source nothing. A written
SDC keeps no comments, so the reasons for the exceptions stay in
``constraints/`` and ``doc/constraints.rst``.

Timing in fresh sessions
========================

Each mode was timed at each corner in a session of its own with only that
corner's libraries: the kit's cells and SRAMs, and at the top the slice's
hand-off Liberty view of the corner for ``u_slice0`` to ``u_slice3``. The
hand-off netlist and SDC were read with the hand-off parasitics, and again
with the sign-off's own extraction of the same corner, 30 sessions in all.
Every driver was annotated and every SDC read without a warning.

The worst slacks are given in the table below in ns. Setup and Hold are the
sign-off's figures, SO SPEF is the hand-off SDC on the sign-off's parasitics
and Hand-off is the hand-off SDC on the hand-off parasitics. The SDC column is
SO SPEF less the sign-off figure, so it holds what the constraints change, and
the RC column is Hand-off less SO SPEF.

=========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======
Level      Mode        Corner     Setup   SO SPEF  Hand-off  SDC ps   RC ps      Hold   SO SPEF  Hand-off  SDC ps   RC ps
=========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======
tru_slice  func        slow      +1.322    +1.322    +1.314      +0      -8    +0.351    +0.351    +0.336      +0     -15
tru_slice  func        typ       +2.880    +2.866    +2.863     -14      -3    +0.218    +0.218    +0.221      +0      +3
tru_slice  func        fast      +3.581    +3.567    +3.569     -15      +2    +0.122    +0.136    +0.135     +13      -1
tru_slice  scan_shift  slow     +23.988   +23.980   +24.135      -9    +155    +0.201    +0.209    +0.198      +8     -11
tru_slice  scan_shift  typ      +25.148   +25.134   +25.136     -14      +2    +0.115    +0.128    +0.118     +12     -10
tru_slice  scan_shift  fast     +25.791   +25.777   +25.717     -15     -60    +0.059    +0.072    +0.065     +13      -8
tru_top    func_on     slow      +0.629    +0.629    +0.941      +0    +312    +0.256    +0.256    +0.250      +0      -6
tru_top    func_on     typ       +2.560    +2.551    +2.551      -8      +0    +0.152    +0.150    +0.153      -2      +3
tru_top    func_on     fast      +3.140    +3.138    +3.107      -2     -31    +0.085    +0.084    +0.086      -1      +2
tru_top    func_off    slow      +0.629    +0.629    +0.941      +0    +312    +0.256    +0.256    +0.250      +0      -6
tru_top    func_off    typ       +2.560    +2.551    +2.551      -8      +0    +0.152    +0.150    +0.153      -2      +3
tru_top    func_off    fast      +3.140    +3.138    +3.107      -2     -31    +0.085    +0.084    +0.086      -1      +2
tru_top    scan_shift  slow     +18.027   +18.029   +18.108      +1     +80    +0.256    +0.256    +0.250      +0      -6
tru_top    scan_shift  typ      +18.724   +18.726   +18.724      +2      -1    +0.152    +0.150    +0.153      -2      +3
tru_top    scan_shift  fast     +19.117   +19.119   +19.087      +1     -32    +0.085    +0.084    +0.086      -1      +2
=========  ==========  ======  ========  ========  ========  ======  ======  ========  ========  ========  ======  ======

Constraints. Where the worst path runs between registers, the hand-off SDC
gives the sign-off's slack to the ps (slice ``func`` at slow, top setup at
slow). The differences of up to 15 ps all lie on paths from input ports.
In the slice's functional mode the worst setup starts at ``rst_n`` at
typical and at ``prb_data[8]`` at fast, and the worst fast hold at
``ts_now[6]``. The slice's scan-shift paths start at ``scan_in[0]`` and
``scan_in[4]``, and the top's worst typical and fast paths at ``up_tready``
and ``lrx_data[4]``. A port budget counts from its reference
register, and the sign-off picks that register afresh at each corner on its
own parasitics, while the hand-off file keeps the one picked at slow on the
flow's. The slice's files name ``u_packer.window_s5[152]``, whose rising
clock arrival on the sign-off's parasitics is later than that of the
sign-off's own choice by 7.7 ps at slow, 12.4 ps at typical and 13.2 ps at
fast (``u_compact.word_s2[39]``, ``u_config.compare_value[114]`` and
``u_compact.word_s3[102]``). The top's files name
``u_merger.u_reader.lines_left[12]`` for ``clk_core``, 11 ps, 7 ps and 2 ps
later than the sign-off's choices. Input paths then lose that much setup and
gain that much hold, as the table shows.

Parasitics. The flow writes its SPEF for each corner from one extraction with
the platform's rules, so the three files carry the same wire RC. The
sign-off extracts with the kit's rules and via resistances and scales the
wire capacitance by 1.12 at slow and 0.88 at fast. Paths with long wires
differ most: the top's worst setup path at slow
(``u_reg_ring.u_file.acc_addr[5]`` to ``u_reg_ring.u_file.rsp_rdata[7]``)
reads +0.941 ns on the hand-off parasitics against +0.629 ns on the
sign-off's, and the slice's worst scan-shift setup reads 155 ps more at slow
and 60 ps less at fast. Hold differs by at most 15 ps.

Static drop of every rail
=========================

The drop reports read the voltages that the sign-off's static solver wrote
for each rail, with the power and workload window of the run. The slice
takes its power over the capture phase of the workload and the top over the
drain phase. At the top each slice counts at its planned power of 65 mW
(``macro_mw`` in ``signoff/tru_top.toml``), because its timing views carry
no power; the slice's own sign-off measured 64.146 mW (``power_mw``). The
rail power is as the solver loaded it, to the three digits of its log.

The worst drop of each rail is given in the table below.

=========  =======  ==========  ============  ===============  =========  ======  ===============================================
Level      Rail     Level (mW)  Rail (mW)     Window (ns)      Drop (mV)  Drop %  Where (um)
=========  =======  ==========  ============  ===============  =========  ======  ===============================================
tru_slice  VDD_CAP  64.146      64.1          75,377-85,387    0.300      0.025   ``hold11324`` (8.356, 211.364)
tru_slice  VSS      64.146      64.1          75,377-85,387    0.406      0.034   ``clkbuf_7_46__f_clk_core`` (837.964, 691.363)
tru_top    VDD_AON  307.600     47.6          163,039-448,639  5.857      0.488   ``u_slice_gate2.u_cell`` (1425.867, 1228.864)
tru_top    VDD_CAP  307.600     260 (4 x 65)  163,039-448,639  9.140      0.762   ``u_slice2`` (876.527, 592.078)
tru_top    VSS      307.600     308           163,039-448,639  10.530     0.878   ``u_slice3`` (2727.873, 592.905)
=========  =======  ==========  ============  ===============  =========  ======  ===============================================

The drops are against 1.2 V, and each is within its level's share (0.6 % in
the slice, 1.0 % in the top). The worst VDD_CAP value of the slice is shared
by 7 terminals at 1 uV resolution, and the report names a cell that draws
current ahead of fill. At the top the solver gives each slice one VDD_CAP
terminal. ``u_slice2`` (south-west) reads 9.140 mV there, against 1.099,
1.500 and 1.979 mV for ``u_slice0``, ``u_slice1`` and ``u_slice3``, and on
VSS the two southern slices read 8.568 and 10.530 mV against 1.323 and
1.497 mV for the northern pair.

The maps below show the worst drop in each pixel over the die, from dark
blue at no drop to yellow at the rail's worst, with the worst point ringed.
An SRAM or a placed slice is drawn as its outline, filled in the colour of
its worst terminal.

.. image:: ../doc/ir_tru_slice_VDD_CAP.png
.. image:: ../doc/ir_tru_slice_VSS.png
.. image:: ../doc/ir_tru_top_VDD_AON.png
.. image:: ../doc/ir_tru_top_VDD_CAP.png
.. image:: ../doc/ir_tru_top_VSS.png

Failing inputs
==============

``make handoff-selftest`` planted five faults in copies of the slice's
hand-off folder and sign-off results, and each stopped its step with its own
message. They are given in the table below.

=========================================  ==========================================================
Fault                                      Message
=========================================  ==========================================================
no ``tru_slice.scan_shift.sdc``            ``tru_slice.scan_shift.sdc is missing``
functional SDC without a clock             ``no setup slack (1.0000000433293989e+39) in func at
                                           slow_1p08V_125C``
functional SDC that sources ``sdc.tcl``    ``tru_slice.func.sdc reads another file: source
                                           /opt/signoff/sdc.tcl``
GDS with one byte appended                 ``tru_slice.gds differs from the file that the sign-off
                                           run of tru_slice read``
no VSS voltages from the solver            ``DROP MAP FAIL: tru_slice VSS``
=========================================  ==========================================================

Not run and open points
=======================

* The hand-off SDC was read only by the static timing analyser on this
  machine. Whether another tool takes ``-reference_pin`` on port delays was
  not tried.
* The hand-off parasitics are one nominal extraction for all three corners.
  The top's worst setup at slow reads 0.31 ns more on them than on the
  sign-off's, so a user who times with them at slow sees that much more
  slack than the sign-off did. Corner extraction belongs to the flow's view
  stage, which this run did not change.
* Each hand-off SDC keeps one reference register for every corner, picked at
  slow on the flow's parasitics, so its port budgets sit up to 15 ps from
  where the sign-off puts them.
* The drop reports rest wholly on the sign-off solver's results, and no
  drop was solved again. The top counts each slice at 65 mW, and the drop
  inside the slices is only in the slice's own report.
* The pin order lists pin shapes. The slice's supply straps, which run over
  the whole height, are listed as ``area`` pins, not on an edge.
* When built layouts are copied into a fresh clone, make takes the LEF
  abstract, the Liberty views and the GDS as out of date and writes them
  again, because their rules follow the dates of their scripts rather than
  stamps. Here the clone's files were dated before the copied layouts, so
  that make took the views as built.
