====
Runs
====

Every run that decided something has a record in this folder, failed ones
included. The table below gives the stage that each reached and its figures
at the slow corner. Slack before the clock tree is on ideal clocks, and the
top's slack leaves out paths inside the slices, which it sees as an abstract
without timing. Area is the standard-cell area without the macros.

===  ================================  ============  ========  ========  =========  ========  ===  ==========
Run  Level and change                  Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===  ================================  ============  ========  ========  =========  ========  ===  ==========
01   slice, first-estimate outline     placed        +0.878    0         \-         \-        \-   358,638
02   slice, grid with Metal5 on rails  power grid    \-        \-        \-         \-        \-   \-
03   slice, outline from run 01        placed        +0.890    0         \-         \-        \-   357,756
04   top, first synthesis              placed        +0.645    0         \-         \-        \-   856,266
05   top, committed RTL, 86-row spine  placed        +0.972    0         \-         \-        \-   500,571
06   slice, clock tree, global route   global route  +0.961    0         +0.09      6,989     \-   370,482
07   slice, free channel mouths        global route  +1.253    0         +0.10      6,098     \-   381,136
08   slice, comparator count 1 to 4    synthesis     \-        \-        \-         \-        \-   \-
09   slice, SRAM channels and ties     global route  +0.747    0         +0.10      23        \-   409,755
10   top, SRAMs stacked, sparse grid   global route  +0.832    0         +0.10      662       \-   566,214
11   slice, routed, sign-off           final         +0.641    0         +0.058     9         0    411,549
12   top, routed, ECOs, sign-off       final         +0.816    0         +0.103     176       \-   573,467
13   both, flat timing and drop sum    final         +0.642    0         +0.097     \-        \-   \-
14   slice, whole sign-off             final         +0.641    0         +0.058     9         0    411,549
15   top, whole sign-off               final         +0.816    0         +0.103     176       32   573,467
16   slice, gated scan outputs         final         +0.644    0         +0.042     12        0    413,712
16   top, rebuilt, whole sign-off      final         +0.789    0         +0.090     684       0    572,282
17   both, comparator count 2 to 4     synthesis     \-        \-        \-         \-        \-   \-
18   slice, three comparators          final         +1.322    0         +0.059     8         0    419,872
18   top, grid off the 5 nm grid       final         +0.629    0         +0.085     1         132  650,159
18   top, three comparators            final         +0.629    0         +0.085     1         0    650,159
19   both, hand-off views and check    hand-off      +0.629    0         +0.085     \-        \-   \-
20   top, extra rules on run 18's GDS  DRC           \-        \-        \-         \-        14   \-
20   top, trunks drawn as strips       final         +0.454    0         +0.087     1         0    649,777
20   both, release from a clean clone  release       +0.454    0         +0.087     1         0    \-
21   top, run 18 rebuilt to the tree   clock tree    +1.209    0         \-         \-        \-   629,239
21   top, planned core clock trunk     final         +0.937    0         +0.084     55        \-   656,731
21   top, trunk with run 18's grid     final         +0.857    0         +0.086     64        \-   656,757
22   top, corner parasitics, loops     final         +0.811    0         +0.104     23        0    658,716
22   top, extra rules on the new GDS   DRC           \-        \-        \-         \-        0    \-
22   both, release from a clean clone  release       +0.811    0         +0.104     23        0    \-
23   top, ECO 1 on release 1.1         final         +0.789    0         +0.104     \-        0    661,050
23   all, release from a clean clone   release       +0.789    0         +0.104     \-        0    \-
24   slice, spares, first build        final         +0.957    0         +0.017     9         0    425,535
24   slice, SRAM clock climb fixed     final         +1.316    0         +0.044     8         0    422,209
24   top, ECO 1 in RTL, spares         final         +0.721    0         +0.088     47        0    670,595
24   both, release from a clean clone  release       +0.721    0         +0.088     47        0    \-
25   top, ECO 2 on release 2.0         final         +0.279    0         +0.088     \-        0    670,595
25   all, release from a clean clone   release       +0.279    0         +0.088     \-        0    \-
25   top, extra rules on ECO 2's GDS   DRC           \-        \-        \-         \-        0    \-
26   all, release 2.1 with new bench   sign-off      +0.279    0         +0.088     \-        0    \-
26   all, release 2.2 from a clone     release       +0.279    0         +0.088     \-        0    \-
27   top, seven mends, first layout    sign-off      +1.192    0         +0.106     \-        0    673,799
27   top, FIFO reset hold              sign-off      +0.951    0         +0.078     52        0    680,175
27   top, spare margin 36 um, final    final         +1.136    0         +0.098     54        0    677,009
27   both, release 3.0 from a clone    release       +1.136    0         +0.098     54        0    \-
28   both, release 3.0, ring spacing   release       +1.136    0         +0.098     54        0    \-
===  ================================  ============  ========  ========  =========  ========  ===  ==========

Releases are named by their commits. Release 1.0 is commit ``43de27b``,
with the figures of run 20, whose release runs were made on a clean clone
of commit ``2569d79``. Release 1.1 is commit ``226cc18``, with the
figures of run 22, whose release runs were made on a clean clone of commit
``7528596``. Release 1.2 is commit ``26df47b``, with the figures of run 23,
whose release runs were made on a clean clone of commit ``6f2e059``. Release
2.0 is commit ``5540cff``, with the figures of run 24,
whose release runs were made on a clean clone of commit ``ffc3a92``.
Release 2.1 is commit ``39a70d8``, with the figures of run 25, whose
release runs were made on a clean clone of commit ``dcce429``. Release
2.2 is commit ``7da5ea3``, release 2.1's layouts byte for byte with the
bench of run 26, whose release runs were made on a clean clone of that
commit. Release 3.0 is commit ``17de86d``, with the figures of run 27,
whose release runs were made on a clean clone of that commit, and run 28
signed its layouts off again, byte for byte, with the bench and documents
of ``48008a4``. The commits
after each figure commit change only documents and run
records.
The ECOs of runs 23 and 25 route incrementally, so they have no
global-route overflow figure of their own.

Run 21's final layouts were timed by the sign-off command's slack,
electrical and clocks checks alone, and its first row gives the flow's slack
after the tree stage. From run 21 on, the overflow column counts the tracks
over the global router's reduced capacity, all on edges with free tracks.

Run 11 is the first to reach detailed routing. Its slacks and DRC count are
the sign-off command's, from extracted parasitics and the kit's rule deck, and
its hold figure is the worst corner's. Runs 01 and 04 were made on the RTL as
it stood before its first commit. Each record says which stages were run and
what was left unchecked.
