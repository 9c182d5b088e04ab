======================================================
17: Comparator count from synthesis of both levels
======================================================

Run 08 set ``NUM_TRIGGERS`` to 2 from the slice alone, because three or four
comparators would have overrun four slice chains and six top core chains. The
chain count follows the flip-flops, so the count is now set by size alone:
the comparator count whose larger relative miss is smallest, the slice
against its 17,000 cells and the whole hub (four slices and the top's own
logic) against 82,000.

Both levels were synthesized at 2, 3 and 4 comparators at 8.333 ns on the slow
library, from the RTL of commit ``85ac6c1`` with only the count changed, at 4
threads. The top read the slice through its timing view of run 16, whose
ports do not depend on the count. The slice counts include its four SRAMs;
the top's own logic leaves out the four slices and its two SRAMs.

The figures of the six runs are given in the table below.

===========  ============  =============  ==========  ===========  ===========
Comparators  Slice cells   Top own cells  Hub cells   Slice miss   Hub miss
===========  ============  =============  ==========  ===========  ===========
2            14,738        19,727         78,679      -13.3 %      -4.0 %
3            16,061        20,986         85,230      -5.5 %       +3.9 %
4            17,313        21,894         91,146      +1.8 %       +11.2 %
===========  ============  =============  ==========  ===========  ===========

The larger miss is 13.3 % at 2, 5.5 % at 3 and 11.2 % at 4, so
``NUM_TRIGGERS`` is 3. Each comparator costs about 1,290 cells in the slice
and 900 to 1,260 in the top, where the four master copies hold 1,024 flip-flops.

The flip-flops of each clock at synthesis set the chains, one clock a chain,
with a chain added wherever one would pass about 950 flip-flops. The counts
are given in the table below.

===========  =================  =============  =============  ==============
Comparators  Slice clk_core     Top clk_core   Top clk_lnk    Top clk_ring
===========  =================  =============  =============  ==============
2            3,712 (4 chains)   4,863 (6)      416 (1)        97 (1)
3            3,986 (5 chains)   5,887 (7)      416 (1)        97 (1)
4            4,260 (5 chains)   6,911 (8)      416 (1)        97 (1)
===========  =================  =============  =============  ==============

At three comparators four slice chains would hold 997 flip-flops and six top
core chains 981, both over 950. The slice therefore has five chains (797
flip-flops each) and the top seven core chains (841 each), one link chain
and one ring chain. The top's scan ports grow from 24 to 29: chains 0 to 19
run through the slices, five a slice, chains 20 to 26 are the top's clk_core
chains, 27 is on clk_lnk and 28 on clk_ring.

Synthesis met the clock by its layout estimate at every count (slice +0.01,
+0.26 and +0.34 ns; top +0.11, +0.19 and +0.08 ns). Not run: layout at 2 or
4 comparators.
