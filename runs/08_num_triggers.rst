=====================================
08: Comparator count from synthesis
=====================================

The number of value-and-mask comparators in a slice (``NUM_TRIGGERS``) was
set from a trial synthesis of the slice at 8.333 ns on the slow library, one
run per count, at 4 threads. The counts include the four SRAM macros.

The figures of the four runs are given in the table below.

============  ======  =========  ==============  =====================
Comparators   Cells   Flops      Flops a chain   Setup at synthesis
============  ======  =========  ==============  =====================
1             13,631  3,418      855             met by 0.42 ns
2             14,816  3,692      923             met by 0.08 ns
3             15,919  3,966      992             met by 0.49 ns
4             17,045  4,240      1,060           met by 0.26 ns
============  ======  =========  ==============  =====================

Each comparator costs about 1,100 cells in the slice, against an estimate of
650, and 1,024 master-copy flops in the top. Four comparators come nearest
the planned 17,000 cells, but they break the scan plan at both levels: the
slice's four chains would hold 1,060 flops each, over the limit of 1,000, and
the top's clk_core flops would rise from about 4,800 to about 6,900, over six
chains of 1,000. Three comparators leave the slice at 992 flops a chain before
the chains are balanced and still overrun the top's core chains.

``NUM_TRIGGERS`` is therefore 2. The slice is 14,816 cells at synthesis, 13 %
under the planned 17,000, and nothing was added to reach the plan. The top's
own logic is 19,373 to 20,165 cells, over its planned 14,000 and under the
ceiling of 28,000 (run 04 and the top's later synthesis).

Not run: placement at 1, 3 or 4 comparators.
