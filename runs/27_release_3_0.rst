================================================================
27: Release 3.0, seven RTL mends and a new top
================================================================

Seven defects were found at the ports of ``tru_top`` in release 2.2, all in
release 2.0's RTL and unchanged by ECO 2. The mends add registers to the
link FIFOs (a third pointer stage, catch and hold flops), the link receiver
and the register file, so release 3.0 lays the top out again from the RTL
with ECO 2 folded in (commit ``edce780``) rather than taking spares. The slice's RTL is
unchanged and its layout is release 2.0's, built again from the same
sources. ECO 2's configuration left the build and CI and runs at ``7da5ea3``
(``doc/eco.rst`` section 6.6). Every layout was built at 8 threads on
cores 0 to 7.

1. Defects, causes and mends
============================

Each defect, its cause and the mend are given in the table below. The
interface specification states the behaviour after each mend in the
sections named.

==============================  =========================================  ==========================================
Defect                          Cause                                      Mend (interface section)
==============================  =========================================  ==========================================
A capture restarted with        ``clear`` in ``trig_seq`` was only rearm   the armed stamp, its source and the held
``CAP_CTRL.run`` never          or power-down, so the armed stamp of the   stamp are cleared in every cycle after one
triggers                        last capture stayed                        with no slice in ``CAPTURE`` or ``ARMED``
                                                                           and one ``IDLE`` (6.3, 10)
Framing after ``rst_lnk_n``     ``lrx_valid_q`` reset low, so the beat     no beat starts a message until
                                counter started at any beat                ``lrx_valid`` has been low (3.2, 6.1)
Ring read acknowledged just     ``rsp_rdata`` and ``rsp_error`` cleared    the response is kept through the reset
before ``rst_core_n``           by the core reset, the ring side's         (3.2, 10)
                                acknowledge synchroniser not
Link FIFO reset crossings       each FIFO side cleared at once by the      the other domain's reset reaches each side
                                other domain's reset, under registers      through a catch flop and a flop of its own
                                that it does not clear                     clock, held for three edges; pointer
                                                                           synchronisers of three flops (3.2, 6.1)
Frame dropped 24 ring cycles    a master write held in ``RELOAD`` kept     the held write is acknowledged at once and
after a held master write       the node busy for up to 79 core cycles     applied after the reload (7.2, 7.4, 10)
``CAP_STATUS.aborted`` against  ``stop`` set the flag in the cycle in      a stop in the cycle that forms the trailer
the trailer                     which ``finish`` took the old abort bit    leaves the flag clear (8.4, 10)
``ARM_LO``/``ARM_HI`` after a   every re-epoch converted ``arm_stamp_q``   only an armed stamp is converted (6.4)
clear and a re-epoch
==============================  =========================================  ==========================================

The FIFO's first mend sent the other domain's reset through a catch flop that
set itself again only once its side was in reset. That flop fed itself, and
the sign-off crossings check of the first layout failed on it::

    fail reset/rst_core_n: u_rst_core.sync_q to u_link_rx.u_fifo.wr_caught_n_q: stage 1 of 2
    (u_link_rx.u_fifo.wr_caught_n_q) must feed one flip-flop of its own clock and nothing else

The catch flop now reloads 1 at each edge, and a two-bit counter after the
second flop holds the side reset for three edges, so that a short pulse or a
stopped clock still gives a reset that the other side sees. The crossings
check passes on the second layout. The extra pointer stage adds one
``clk_core`` cycle to the arm latency (7 to 8 cycles at 8.333 ns, 9 at
7.5 ns, against the limit of 11) and to the error and return counts, and one
``clk_lnk`` cycle to the spacing of re-epoch copies (16 to 17 core cycles).

2. Tests
========

Each mend has a test in the top bench that fails on release 2.2's RTL and a
faulty copy in ``tests/faults/bench`` that puts the defect back, which
``make bench-faults`` must see. The bench may hold twelve runs, so the new
steps extend existing runs (``tb/README.rst`` section 3). The failure lines
on the faulty copies, from ``make bench-faults`` on the final RTL, are given
in the table below.

==============================  ==========  ==============================================================
Copy                            Run         Failure
==============================  ==========  ==============================================================
``restart_run_keeps_arm``       armsource   slices freeze on a hit after ``CAP_CTRL.run`` rose: 0x0005
                                            read 0x00000155
``restart_frozen_keeps_arm``    armsource   slice 0 frozen and the others idle: ``CAP_STATUS.armed`` set
``restart_clear_late``          armsource   marker 1 edges after the run write: recorded 1, ``CAP_STATUS``
                                            0x055
``restart_reepoch_converts``    armsource   received re-epoch after a rearm: armed stamp expected 0x0, seen
                                            0xfef13fff2f31
``link_framing_first_beat``     resets      first beat at byte 1 of a message, release phase 0.20: the
                                            window across the boundary was forwarded
``resets_fifo_release_early``   resets      message forwarded again after a core reset with ``clk_lnk``
                                            stopped
``resets_response_cleared``     resets      ``ID`` read, core reset in interval 1 after the execution edge:
                                            expected 0xa0000054525502a0, seen 0xa000000000...
``ring_spacing_held_ack``       ring        post count written 18 edges after ``pwr_good``: ``ID`` read 24
                                            ring cycles after the write was lost
``trailer_flag_at_finish``      power       power-down executed at T-7: ``CAP_STATUS.aborted`` 1 with
                                            trailer abort 0
==============================  ==========  ==============================================================

No simulation without delays shows the FIFO's torn sample, so the reset
crossing has a check of its own. ``make rdc-check`` elaborates the top's RTL
and fails on every register whose data depends on a register that another
domain's reset clears. On release 2.2's FIFO (``make rdc-check-selftest``) it
reports 31 registers, among them ``u_link_tx.busy_q`` and
``u_trig_seq.op_valid_q``. On the final RTL it passes (939 registers, 392
cleared asynchronously).

The slice's surviving mutant ``A_BIST_WEN`` stuck at 1 is caught by the
slice bench, whose memory tests now run on arrays with one stuck bit in each
buffer SRAM in turn (``make slice-bist-selftest`` fails on the mutant). The
same run in the top bench, with the stuck cell bound to the SRAM model, was
refused by the sign-off design check::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/stuck_cell.sv:35 bind RM_IHPSG13_1P_512x64_c2_bm_bist

so the kill counts in CI and in every run with ``--only`` but not at a
release, where only the top bench counts.

3. Bench runs
=============

On the final RTL every run passes at 8.333, 7.9 and 7.5 ns in the
project's simulator and at 7.5 ns in the Verilator build, the slice bench
and its two self-tests pass, 39 of 39 faulty copies are seen, and
``make xcheck-rtl`` and ``make rdc-check`` pass. Sweeps of 24 drawn clock
settings (288 runs each): seed 1 and 104 in the simulator, seed 105 in the
Verilator build, and seeds 101 to 103 on the RTL before the second FIFO
mend. One run failed, in seed 104::

    [0] run power, seed 1, core period 7.703 ns (clk_lnk -428 ppm, clk_ring +121 ppm)
    BENCH FAIL [886414000] trailer: power-down executed at T-9: trailer edge of the second drain: expected 0x8f3, seen 0x8ec
    BENCH FAIL [1195701000] trailer: the sweep does not cross the trailer's formation once (wawwwww)

In that setting the first attempt's second drain sent its whole packet, with
abort 0 and ``CAP_STATUS.aborted`` clear, 7 edges before the first drain's
trailer edge T, and the next attempt aborted. The flag agreed with the
trailer in every attempt. The sweep measures T once per attempt from a first
drain and assumes that the power-down leaves the trailer's timing alone; the
cause of the earlier trailer was not traced, so this stays a listed miss.

The re-epoch copy spacing of the interface specification was measured once
in a scratch copy of the bench that printed the first beat of every message:
the copies' first beats were 15.6 to 16.8 core cycles apart at 8.333 ns
(14.4 to 15.6 before the extra pointer stage).

4. Layouts
==========

The first layout of the mended RTL (with the first FIFO mend) gave setup
+1.192 ns and hold +0.106 ns, and failed only the crossings check of
section 1. The second, with the final FIFO, passed every sign-off check
(setup +0.951 ns, hold +0.078 ns), but the release run's own floorplan check
failed on the spare rule::

    FAIL spare_distance: u_merger.u_reader.byte_pos[7]$_DFFE_PP0P_ is 150.6 um from the nearest group, over 150 um

The register lay in the middle of the spine beside the trunk column at
2,478 um, where the 40 um margin around the column left 203 um between the
groups on each line. The margin is now 36 um, the tap clearance of 30 um
plus the 6 um that the taps stand off the column's centre
(``doc/floorplan.rst`` sections 5.3 and 5.4). The third layout gives the
register 147.5 um to its nearest group and the nearest tap 31.0 um to its
group, and is the release layout. The top's layout figures are given in the
table below.

=====================  ===================  ===================  ===================
Figure                 First layout         Second layout        Release layout
=====================  ===================  ===================  ===================
Setup, slow (ns)       +1.192               +0.951               +1.136
Hold, worst (ns)       +0.106               +0.078               +0.098
Cells at synthesis     21,107               21,144               21,144
Cells, final           35,464               35,744               35,752
Cell area (um2)        673,799              680,175              677,009
Spare rule (um)        not measured         150.6, failed        147.5
Crossings check        failed               pass                 pass
=====================  ===================  ===================  ===================

5. Release runs
===============

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean clone of
``17de86d`` with an empty build folder (35.1 minutes, exit 0). Its verdicts::

    SIGNOFF PASS tru_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tru_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks passed in the same call: four-state and reset-domain checks
(``RDC PASS: 939 registers checked, 392 cleared asynchronously``), the off and
on cycle and the memory test on the netlists, scan shift through every chain,
the drop sums (VDD_AON 0.622 %, VDD_CAP 0.481 %, VSS 0.801 %), flat timing
(setup +1.136 ns, hold +0.084 ns, slices flat), the slice's shape, the
floorplan and spare rules (top 147.5 um) and the chain trace (6,465 flops in
9 chains at the top, 3,986 in 5 in the slice). The slice's DEF equals release
2.0's (SHA-256 ``a730d746``); the top's is new (``aba4ac29`` for the second
layout, ``a9baf285`` for the release layout). The record check compared 23 of 23
figures with ``runs/signoff.csv``, written by the whole runs of section 4.

6. Before and after
===================

The top's sign-off figures of release 3.0 against release 2.2's (the
``tru_top-eco2`` rows of ``runs/signoff.csv``) are given in the table below.

=========================  ============  ============
Figure                     Release 2.2   Release 3.0
=========================  ============  ============
Setup, slow (ns)           +0.279        +1.136
Hold, worst (ns)           +0.088        +0.098
Power at the drain (mW)    311.05        311.15
Cell area (um2)            670,595       677,009
Wire length (mm)           2,729         2,689
Cells at synthesis         21,129        21,144
Timed endpoints            58,123        58,347
Arm latency (cycles)       7             8
=========================  ============  ============

Release 2.2's worst path was ECO 2's arm path through minimum-size spare
gates (run 25). In release 3.0 that logic is synthesized and placed with the
rest; the worst path of the new layout was not traced.

7. Not run and open
===================

* The hand-off views and their check, the kit's extra DRC rules on the new
  top GDS, density rules and ``make flow-timing`` were not run for this
  release.
* The trailer sweep's failure in sweep seed 104 (section 3) stays a listed
  miss, its cause not traced.
* The interface's rows for rearm with drain and rearm with test in one
  write are not run by the testbench.
* The slice's ``A_BIST_WEN`` and ``march_value`` mutants are caught by the
  slice bench only, which does not count at a release.

CI (``bash .ci/run``, empty HOME) passed on a clean clone of ``6e9cb5f``, 13
steps, 0 failed, in 777 s while the release run shared the machine, and on
``50f426e`` in 723 s. The slice's step with coverage and mutants took 163
and 169 s.
