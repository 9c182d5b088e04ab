==========================
Balbriggan-TRU plan review
==========================

1. Findings
===========

The plan was reviewed twice before design work, and the link rules were
model-checked before the link RTL. Rows CR-1 to CR-6 are findings on the
signed-off layouts of run 16 and their records, fixed in runs 17 and 18.
Rows RL-1 to RL-5 are findings on release 1.0 and its views, fixed for
release 1.1 in runs 21 and 22. Rows E1-1 to E1-9 are the review of ECO 1
(``doc/eco.rst``), its crossing and its plan against the specification, made
before the patch was written, and rows E1-10 and E1-11 were found while its
testbench was written from the specification. All are fixed for release 1.2
in run 23. Rows SP-1 to SP-12 are the review of the spare-cell plan against
the requirements, made before the spares were built, and all are fixed or
answered for release 2.0 in run 24. Rows EC2-1 to EC2-19 are the review of
the ECO 2 plan against the requirements and the specification, made before
its layout by a reviewer given only those and the plan, and are answered for
release 2.1 in run 25.
Every fault found, its fix and the run that covers it are given in the table
below. Bench runs are named as the testbench
selects them, and the model is run by ``make model``.

======  ================================================================  ========  ================================================================  ==============================================
ID      Failing case                                                      Severity  Fix, or reason for none                                           Covered by
======  ================================================================  ========  ================================================================  ==============================================
DR-01   After a wrap only changed groups remain, so a group that never    serious   A key record with every group is written after every 32 lines     bench run ``+test=random``, which wraps the
        changes (0xAA) is missing from the upload. The buffer wraps                 since the last one and flagged in the line header.                buffer and rebuilds every group against the
        after 614 cycles at full change rate.                                                                                                         model
DR-02   Comparators at reset (mask 0) hit on every word, so the hub arms  serious   Each comparator has an enable bit that resets to 0, written       bench run ``+test=power``, one comparator
        on the first word and sends that stamp to every hub. The same               last by the reload. The clamps open no earlier than 4 cycles      enabled and the rest at reset, power-up with
        happens for up to 3 cycles after reload.                                    after the last configuration write.                               the probes running
DR-03   A re-epoch refused while armed leaves one hub on the old epoch,   serious   The re-epoch is applied in every state, restarts a running        ``make model``, bench run ``+test=reepoch``
        and a re-epoch while capturing records time going backwards.                capture and leaves frozen buffers alone. Every message carries    (idle, capturing, armed and draining)
                                                                                    a 2-bit epoch.
DR-04   A trigger lost to a CRC error is never forwarded, so the hubs     serious   The ring is stated, every message not from this hub is            ``make model`` (one drop), bench run
        behind the error never freeze. A stale armed stamp also blocked             forwarded in every state, the earliest stamp decides only         ``+test=link`` (CRC and framing errors,
        forwarding.                                                                 arming and originating, and the originator sends copies.          copies, forwarding in every state)
DR-05   A trigger received while off stays armed through power-up, and    serious   Power-down clears the armed stamp and aborts a drain with         bench run ``+test=power`` (trigger while off,
        power-down mid-drain leaves the upload packet open.                         ``up_tlast`` and the abort flag. Nothing arms while the clamps    power-down mid-drain, then a normal capture)
                                                                                    are asserted.
DR-06   ``test_mode`` either clamps the slice scan outputs or lets        serious   ``test_mode`` opens the clamps only while ``pwr_good`` is high,   scan shift simulation, equivalence with scan
        floating outputs through with VDD_CAP off, and shifting toggles             holds ``pwr_off_req`` low and enables the slice clock gates.      held, integration notes
        ``pwr_off_req``.                                                            Scan needs VDD_CAP on.
DR-07   Four top chains cannot hold the top's core flops at 1,000 a       serious   The top has eight chains (six core, one link, one ring) on        CI floorplan check, scan shift simulation
        chain.                                                                      ``scan_in[23:0]``, checked against the first synthesis.
DR-08   No workload window held every slice capturing while the merger    serious   The workload run has a capture phase then a drain phase with      signoff ir at both levels
        drains, so the IR check never saw the peak on VDD_AON.                      the probes still changing. The slice takes its power from the
                                                                                    capture and the top from the drain.
DR-09   North-south straps feed some slices at one point per net, and     serious   A TopMetal2 comb over each slice crosses every TopMetal1 strap,   signoff ir at both levels, with the slice fed
        the drop inside the slice (1.0 to 2.9 %) is seen by neither                 Metal5 straps cover the whole slice, and the slice IR run is      where the top feeds it
        level's run.                                                                fed at the top's feed points.
DR-10   A quiet target writes a time-only record every 65,536 cycles and  minor     The delta saturates, the partial line is flushed and nothing is   bench run ``+test=quiet``
        fills the buffer in 1.68 s.                                                 written until the next change.
DR-11   A write and a read of the output FIFO meet on one single-port     minor     The read wins and the write waits one cycle in a one-entry        bench run ``+test=axi``
        bank.                                                                       register.
DR-12   The locked cell ceilings pass a slice of 51,000 cells.            minor     None. The ceiling is twice the estimate because synthesis         README table of cells against the plan
                                                                                    settings alone move the count by half, and the counts are
                                                                                    reported against the plan.
DR-13   A 250 um spine holds the top's cells at 69 % and cannot stack     minor     The spine is about 300 um, re-derived from the first top          placed top run
        the two 256x64 SRAMs.                                                       synthesis, with the SRAMs end to end at the east end.
DR-14   A 1,730 x 1,155 um slice is at 53.1 %, and a 2,650 um die leaves  minor     The slice core is 2.04 mm2 (about 1,749 x 1,166 um) and the die   CI floorplan check
        45 um margins.                                                              about 3,620 x 2,710 um, with margins of at most 40 um.
R2-1    A re-epoch leaves the hubs' times apart by the link delay.        serious   The message carries the sender's time and the receiver adds       bench run ``+test=reepoch``
                                                                                    ``LINK_DELAY``.
R2-2    A flushed line can hold no record start, and a reader that        serious   The line header has a start flag and a byte count, and the        bench run ``+test=random`` (line 1 oldest
        starts there parses a tail as a record.                                     merger skips such a line at the oldest position.                  after a wrap)
R2-3    A resent re-epoch advances some hubs twice.                       serious   The message carries the new epoch and is applied only when it     ``make model``, bench run ``+test=reepoch``
                                                                                    differs from the hub's epoch.
R2-4    A resent trigger arrives after the freeze time.                   serious   Copies go back to back, the post-trigger count covers the round   bench run ``+test=link``
                                                                                    trip plus the copies, and a late arm freezes at once with
                                                                                    ``st_late``.
R2-5    A re-epoch while armed splits the hubs.                           serious   The re-epoch is applied in every state, and the armed stamp and   ``make model``, bench run ``+test=reepoch``
                                                                                    previous-epoch stamps are converted by the saved offset.
R2-6    Lines from before a re-epoch break the merge order.               serious   Every line header holds its epoch, and the merger orders by       bench run ``+test=reepoch`` (draining)
                                                                                    epoch age first.
LM-1    A trigger originated just after a re-epoch overtakes the          serious   A trigger of the next epoch is held until that re-epoch is        ``make model``, case
        surviving copy of that re-epoch, so the next hub ignores it.                applied.                                                          ``link_next_epoch_trigger``
LM-2    Two hubs originate a re-epoch to the same epoch and their times   serious   Re-epochs are originated by one hub only.                         ``make model``, case
        stay apart.                                                                                                                                   ``link_concurrent_reepoch``
LM-3    A second ``REEPOCH`` write within a round trip makes queued       serious   ``REEPOCH`` writes are one round trip plus the copies apart.      ``make model``, case
        copies carry the new time with the old epoch.                                                                                                 ``link_reepoch_back_to_back``
LM-4    Re-epochs from two hubs in turn leave a trigger two epochs old    serious   Re-epochs are originated by one hub only.                         ``make model``, case
        on the ring.                                                                                                                                  ``link_reepoch_two_origins``
CR-1    ``NUM_TRIGGERS`` was set by the scan plan (two comparators),      serious   Set by size alone: synthesis of both levels at 2, 3 and 4         run 17, CI floorplan check, scan shift
        which left the slice 13 % under its planned 17,000 cells.                   comparators gives larger misses of 13.3, 5.5 and 11.2 %, so 3.    simulation
                                                                                    The chains follow the flops: five a slice and seven top core
                                                                                    chains, 29 scan ports.
CR-2    A rearm that took a slice out of FROZEN during a drain let the    serious   A record is sent only when every lane of it came back in this     bench run ``+test=axi``:
        merger upload that slice's last record with data bytes that were            drain, and any return from a slice that has left FROZEN since     ``drain_cut_by_rearm`` compares every beat and
        never read; with the upload stalled, a rearm, a new capture and             the drain started counts as refused. The cut record's beats are   the trailer, also with the upload stalled
        a new freeze could pass unseen and mix old headers with new                 taken back out of the output FIFO, so the slice ends at its last  through a refreeze; it failed on the old
        data.                                                                       whole record and the trailer counts what was sent.                merger
CR-3    The final slice was at 55.1 %, outside the 52 +/- 3 % of the      serious   Tie cells shared by up to 8 pins, the SRAMs clocked three tree    run 18, sign-off goal ``die_area_vs_outline``,
        floorplan check; 4,243 of its 24,027 cells were tie cells.                  buffers above a leaf (873 to 553 hold cells), and the outline     CI floorplan check
                                                                                    derived from the final areas: 3,610 sites by 306 rows, final
                                                                                    51.9 %.
CR-4    The top's worst path crossed the spine on sg13g2_buf_1 repeaters  moderate  The drain and test requests are registered again beside the       run 18, sign-off slack
        and met setup in sign-off only with 0.5 ns of extra margin in               merger, and the flow times the slow corner with sign-off's 1.12
        the flow.                                                                   times wire capacitance, so repair sees the real loads, and the
                                                                                    top's repair adds no sg13g2_buf_1; the margin is 0.1 ns.
CR-5    Detailed routing of the top started with a global-route overflow  moderate  The spine grows from 100 to 110 rows, which keeps the cell        run 18
        of 684 tracks.                                                              density at detailed placement under run 16's (38.6 % against
                                                                                    38.7 %); global routing ends one track over on one gcell edge.
CR-6    The clock-tree stage could join a clock pin to another clock's    moderate  The tree stage stops when any clock pin changes clock; the hold   make clock-domains-selftest, make eco-hold-
        tree, and the top's scan-shift hold stage could break a                     stage repairs with every mode loaded and stops when any mode      guard-selftest, run 18
        functional path, both unseen until sign-off.                                misses its margin after routing.
RL-1    The flow timed every corner on one nominal extraction without     serious   The stages after routing extract as sign-off does, with the       run 22, ``make flow-timing`` (27 of 30 within
        the via resistances, so after routing it read the top's slow                kit's rules and the LEF's cut resistances, and time slow,         20 ps, three timer gaps of 20 to 33 ps
        setup 0.33 ns better than sign-off (+0.781 against +0.454 ns),              typical and fast each on its own file (capacitance times 1.12, 1  listed in the record) and its selftest
        and the top's ECO stages and their guard decided on those                   and 0.88). The constraints are read again on the routed wires
        figures.                                                                    for the port budgets.
RL-2    The hand-off SPEF was one nominal extraction for all three        serious   Each corner's SPEF is the final stage's extraction at that        run 22, ``make handoff-check``, ``make
        corners, 0.33 ns optimistic at slow on the top's worst path.                corner, and the hand-off check fails when the hand-off            handoff-selftest`` (the nominal SPEF at slow)
                                                                                    parasitics move any mode's worst slack more than 20 ps from
                                                                                    sign-off's. doc/integration.rst names each file's corner.
RL-3    The top's power grid change of run 20 moved the tree stage and    moderate  Cause: repair moved clock leaf buffers off the supply rails that  run 21 (the same tree cell for cell with both
        the worst setup by 0.175 ns, cause not traced, and the core tree            sag most by its own grid estimate (9 cells with one grid, 5 with  grids), run 22
        ran 12 buffers deep on a buf_4 after the root.                              the other), and the repairs diverged from there. The core clock
                                                                                    now has a trunk and 16 taps planned from the floorplan, held in
                                                                                    place before repair.
RL-4    The router left 35 wire loops on Metal1 after detailed routing    minor     Cause: Metal1 joins of a pin that the route also entered by a     run 22, ``reports/route_wiring.rpt`` of each
        and 20 after the top's ECO stages, 27 on nets of the clamp                  via, 31 of them at antenna diodes abutting the gates they         stage
        outputs.                                                                    protect. The nets with loops are routed again with Metal1 left
                                                                                    to their pin access.
RL-5    The README named release 1.0 by a tag that a clone does not       minor     Each release is named by its commit in the README's list of       README
        carry.                                                                      releases, with what changed.
E1-1    The plan removed ``u_link_rx.overflow_q`` and its synchroniser,   serious   The three flops are reused: ``overflow_q`` becomes the toggle     ``make scansim`` on the ECO's layout, chain
        three flops stitched into chains 25 and 27, which would open                and ``u_overflow_sync`` its synchroniser, with their names,       report equal to release 1.1's, sign-off
        both chains or shorten them against the hand-off.                           chain places and the hold cell on their path kept.                ``equiv``, run 23
E1-2    The ECO had no repair round: ``acc_addr[0]`` already drives 8     moderate  A start net without room gives one load to a new buffer, hold     sign-off ``electrical``, ``slack`` (scan shift
        pins, the fanout limit, the toggle path needs hold repair in                and setup are repaired on the ECO's own cells in every mode,      at fast) and ``antenna`` on the ECO, run 23
        scan shift, and rerouted nets were not checked for antennas.                and antennas are repaired before fill.
E1-3    Copying the whole cone of ``rsp_rdata[24]`` copies 225 cells,     moderate  The read mux keeps its cells, and only its leaf moves from the    sign-off ``equiv``, goal ``cells_added``,
        slice clamp gates among them, without their antenna diodes and              synchroniser's output to the new flag.                            run 23
        outside the constraints' case analysis.
E1-4    The frozen table could not pass: removed start cells count        moderate  Removed cells and added flops are listed under ``except`` from    sign-off ``frozen`` and ``goals``, run 23
        against placement, added and removed sinks against the clock                the stage's own list, and the four goals are bounded from the
        tree, and the goals were missing.                                           estimate.
E1-5    New flops from synthesis are plain flops, which the floorplan     moderate  The added flops are placed as scan flops, off the chains, with    ``make check-floorplan`` on the ECO's layout,
        rules reject.                                                               the scan enable on their select and their own output on SCD.      integration notes section 5, run 23
E1-6    The goal bounds counted only the copied cones, without the        minor     The bounds take the estimate plus a third (cells) and half        sign-off ``goals``, run 23
        router's moves of neighbouring nets or repair cells.                        (nets), from a trial that rerouted 321 nets against 251.
E1-7    An overflow "in one cycle" with a clear had no defined cycle,     minor     Interface 6.1 and 7.3 give the edge at which the flag is set      bench run ``+test=linkclear``
        and the text said the flag sets again two to three cycles                   from the message's entry edge, and the row reads "the flag
        later.                                                                      stays set and reads 1".
E1-8    The rows for a clear after each reset did not say which cycle     minor     Interface 7.2 gives the ring and core edges of an access, and     bench run ``+test=linkclear``
        the bench aligns, for three clocks.                                         each row names the edge it aligns to.
E1-9    Specification, constraints, integration notes and model notes     minor     Each document follows the change, and the FIFO's new reset        documents at the release commit
        still described the overflow flag on ``clk_lnk``.                           output is in the change table.
E1-10   With ``clk_core`` stopped, an even number of overflows left the   serious   The toggle changes again only after the core's copy has come      bench run ``+test=linkclear`` (five to eight
        flag clear, since the toggle changed back before the core saw               back through a second synchroniser, and overflows in the          messages into a stopped core, a slow core),
        it: six messages into a stopped core read 0.                                meantime wait as one pending change.                              sign-off ``crossings``, run 23
E1-11   The interface gave neither the transmit FIFO's depth nor the      minor     Interface 3.2 and 6.2 state both.                                 bench run ``+test=linkclear`` (drops counted
        wait of a forwarded re-epoch through a link reset, so drops                                                                                   and cleared)
        could not be predicted from it.
SP-1    Over the SRAMs the top's groups and clock taps both move to the   serious   Groups keep 40 um from each trunk column's centre line. The       ``make floorplan-final``, planted case
        rows between them, where the row offset no longer parts them, so            spare rule fails a group within 30 um of a built tap, trunk or    ``spare_tap``
        a group can take a tap's site and stop the tree stage.                      delay buffer (nearest 36.8 um). A 30 um margin had left five
                                                                                    groups 24.2 to 28.7 um away.
SP-2    The plan signed off the slice with its spares by the slack and    serious   No change in the design. The whole sign-off of both levels with   sign-off, run 24
        electrical checks only, and the top not at all.                             the spares is the release run.
SP-3    A spare flop that a later ECO uses as a register stays off every  serious   Integration 10.2 gives the stitch into the nearest link of its    ``make floorplan-final`` (3,986 and 6,417
        chain, the fault of ECO 1's ten flops.                                      clock's chain and the chain update under 1,000 flops. The rule    flops on chains), planted case
                                                                                    fails any other flop off a chain. The ECO stage stitches every    ``chain_member``, ``make eco-metal-selftest``
                                                                                    used flop, and its chain trace fails one left off a chain.        (``eco_off_chain``) and
                                                                                                                                                      ``make chain-trace-selftest``
                                                                                                                                                      (``spare_unstitched``)
SP-4    A used flop needs a clock leaf and may need a logic 1, which the  moderate  One ``sg13g2_tiehi`` per group with its output open. Integration  ``make floorplan-final``, planted cases
        group lacked, and its new clock sink changes the skew.                      10.2 gives the re-tie and a setup, hold and skew re-check with    ``spare_count`` and ``spare_output``
                                                                                    extracted parasitics after every spare-flop ECO.
SP-5    The top's rule came from the ideal lattice and failed beside the  moderate  Floorplan 5.4 derives the 150 um rule from the built lattice.     ``make floorplan-final``, planted case
        SRAMs, where the groups move (144.2 um against 140 um).                     The worst register is 146.7 um from a group.                      ``spare_distance``
SP-6    Where one group is in reach, a synchronizer, a second register    moderate  No change in the amount (2.2 % and 2.1 % of the cells). The rule  ``make floorplan-final``
        or an 8-bit compare does not fit within the rule.                           prints the groups in reach and the cells in reach of the least
                                                                                    served register, and floorplan 5.4 gives the shares (one group
                                                                                    for 49.4 % of slice and 11.5 % of top registers) and the
                                                                                    weakness.
SP-7    The ECO 1 fit charged cells to registers past ECO 1's own flops,  moderate  Each cell is taken at its site in the release 1.2 ECO layout,     ``make spare-fit`` with planted case
        allocated greedily (three XOR2 cells: 2 of 3) and took ``buf_8``            with all its spares within the rule, ``buf_8`` counts as unfit,   ``spare_fit_greedy`` (greedy 2, exact 3)
        as ``buf_2``.                                                               and an exact integer program stands next to greedy: 168 and 148
                                                                                    of 321.
SP-8    The spare rule passed a wrong supply, a scattered or unfixed      moderate  Rules for the supply, a 40 x 8 um group box, FIRM or FIXED        ``make check-floorplan-selftest`` (12 cases
        group, an unchained flop and re-tie faults, and had no case for             status, every other flop on a chain, a driven output and a        and a clean one), ``make floorplan-final``
        them.                                                                       foreign tie, with one planted case per rule.
SP-9    Timing checks report the spare flops as unclocked, and nothing    moderate  The tree stage's guard fails unless the pins without a clock are  ``make final-top``, tree stage of both levels
        gave the expected count.                                                    exactly the spare flops, 32 in the slice and 48 at the top
                                                                                    (floorplan 5.5).
SP-10   A top spare fed by an unclamped slice output floats while         moderate  Integration 10.3 states both rules. The rule checks each spare's  ``make floorplan-final``, planted case
        VDD_CAP is off, and a slice spare cannot serve always-on logic.             supply, and every spare input is on its own group's tie.          ``spare_supply``
SP-11   The rule is Euclidean, but ECO wire is routed Manhattan, up to    minor     The rule stays Euclidean and says so. The check prints the        ``make floorplan-final``
        40 % longer.                                                                Manhattan worst too (205.3 and 207.1 um).
SP-12   Antenna repair in a metal-only ECO cannot insert a diode, a       minor     One ``sg13g2_antennanp`` per group, tied low. Integration 10.4    ``make floorplan-final`` (``spare_count``)
        base-layer change.                                                          mends long nets by jumpers or that diode and fails on an
                                                                                    inserted one.
EC2-1   The spare flop's clock rule could take a gated leaf, such as a    serious   The stage takes only leaves with no clock gate above them and     ``eco2_spares_used.rpt``, ``make eco-skew``,
        slice clock gate's output, so a new register would miss the                 with fewer than eight sinks, and lists each flop's leaf. All      bench run ``+test=armsource`` (power-down
        power-down clear.                                                           nine are on ungated clk_core leaves (ECO notes 6.3).              clear) on the RTL and in sign-off's gate
                                                                                                                                                      simulation
EC2-2   The patch lets an arm win over a clear, which is right only if    serious   The arm pivot is the RTL's arm decision, which holds the clear    ``tru_top-eco2`` sign-off (``equiv``,
        the arm pivot is low in every clear.                                        already. The pivot check saw it equal in 503 states with a clear  ``rtl``), ``make eco-plan``, bench run
                                                                                    and a candidate, and equivalence proves it.                       ``+test=armsource``
EC2-3   Random 48-bit stamps never meet, so the equal-stamp cases of the  serious   Compared stamps are made equal in a quarter of the states and     ``make eco-plan``, ``tru_top-eco2`` sign-off
        pivots were not seen.                                                       one count apart in an eighth; the report counts the equal cases   (``equiv``, ``rtl``)
                                                                                    (27 to 114 states each). The proof is equivalence of the final
                                                                                    netlist.
EC2-4   The new registers sit on spare instances whose names differ from  moderate  Sign-off's equivalence matches renamed registers; both checks     ``tru_top-eco2`` sign-off (``equiv`` and
        the RTL's registers, and an undecided proof fails.                          prove all items with the spare names.                             ``rtl``, 6 of 6 items each)
EC2-5   The plan named no simulation of the patched RTL or of the ECO's   moderate  The bench gains ``armsource``, which checks every case of 6.3     bench runs on the RTL and in sign-off's gate
        netlist, and did not map the cases of 6.3 to tests.                         and the new ``ID``, and every run that reads ``ARM_HI`` compares  simulation of the ECO's netlist, coverage and
                                                                                    the whole word. Its faults were seen on the release 2.0 RTL and   mutants of ``tru_top-eco2``
                                                                                    twelve faulty copies.
EC2-6   A candidate with the forward flag low is taken as a released      moderate  A received trigger candidate needs a source other than            bench runs ``+test=link``, ``+test=reepoch``
        held stamp, which holds only over reachable states.                         ``HUB_ID``, and the same take sets the forward flag, so the two   and ``+test=armsource`` against the model
                                                                                    are never apart; the notes (6.1) say so. The RTL uses the same
                                                                                    decode.
EC2-7   The map binds ``op_message_q[51:48]`` as the source by name,      moderate  The operation register holds the message without its CRC byte,    ``tru_top-eco2`` sign-off (``rtl``), bench run
        while the link message's source is bits 59:56.                              so bits 51:48 are the source; the notes state the layout.         ``+test=armsource`` with sources unlike the
                                                                                                                                                      stamp bits
EC2-8   The hold argument of the plan (two gates on every new path) was   moderate  The argument is replaced by hold at the fast corner in every      ECO stage timing and ``tru_top-eco2`` sign-off
        wrong: the held source has a one-mux path, and each split link              mode on the extracted wires, with spare buffers as the mend.      (``slack``: hold +0.088 ns)
        is flop to flop.
EC2-9   The pivots drive critical loads, repair may not run, and the      moderate  Each late pivot enters the patch through a spare buffer, the      ECO stage timing, ``tru_top-eco2`` sign-off
        plan gave no slack before and after.                                        patch is synthesised against their arrival times and its cells    (``slack``), run 25's before-and-after table
                                                                                    sit by their drivers. The first allocation missed by 1.47 ns,
                                                                                    the final one meets +0.277 ns.
EC2-10  The nearest chain link could lie in a slice chain, changing a     moderate  The stitch splits only links between two top flops, keeps chain   ``make eco-chains``, scan shift simulation of
        slice chain or joining an always-on scan input to an unclamped              ends, and the nine flops went into top core chains 24 and 25      the ECO's netlist (``make eco-checks``)
        output.                                                                     (848 and 847 flops).
EC2-11  Long new nets end on small gates, antenna repair is off, and the  moderate  The stage stops on any antenna fault with the nets named; ECO 2   ECO stage, ``tru_top-eco2`` sign-off
        twelve groups hold only twelve diodes.                                      had none. Sign-off's antenna check and the kit's extra rules run  (``antenna``, ``drc``), ``make drc-extra-eco``
                                                                                    on the ECO's GDS.
EC2-12  The plan left the held masks to a comparison after the fact and   moderate  The ECO's global route gives TopMetal1 no room                    ``tru_top-eco2`` sign-off (``frozen``:
        did not keep the router off TopMetal1.                                      (``ECO_HELD_LAYERS``). A lower top layer was tried and rerouted   ``layers``, ``base_layers``)
                                                                                    the 74 nets with TopMetal1 wire, clock trunks among them.
EC2-13  The pivot check had never been seen to fail and gave no counts    moderate  ``make eco-pivots-selftest`` swaps two pivots and fails on both   ``make eco-pivots-selftest``, ``make eco-
        of the cases it reached.                                                    (279 of 4,096 states); the report counts each case.               plan``
EC2-14  Interface section 10 lacked three meeting points that the ECO     moderate  Rows added to interface section 10 with the outcome of each.      bench run ``+test=armsource``
        creates: an ``ARM_HI`` read at the edge of an arm or clear, a
        ``HUB_ID`` write at the edge of a local arm, and a local arm
        held back by a re-epoch.
EC2-15  The plan did not say which hand-off views change, that every      moderate  Integration 8.3 lists the views of release 2.1. Every group used  ``make floorplan-final ECO=eco2``
        spare used is always-on, or that no patch input comes before a              is a top group on VDD_AON, and every patch input is a top         (``spare_supply``), ``tru_top-eco2`` sign-off
        clamp.                                                                      register or top net after the clamps.                             (``lvs``), ``make handoff-check``
EC2-16  The plan did not report the spares left, and groups near the      minor     The floorplan rules print the spares left by type and group, and  ``make floorplan-final ECO=eco2``
        sequencer are nearly empty.                                                 integration 10 gives them with the worst distance of the unused
                                                                                    groups (146.7 um).
EC2-17  Interface 6.3 and 7.3 gave the new fields without the release,    minor     The paragraph, the ``ARM_HI`` row and the ``ID`` row name         document
        while section 11 says only named sections differ.                           release 2.1.
EC2-18  The plan cited files instead of sections, named a make target     minor     Fixed in the notes and the map.                                   document
        that does not exist, and left the worst distance column empty.
EC2-19  The tie-net count was not derived, and a diode beside a gate      minor     The plan counts the tie nets from the layout, and the notes say   document, ``make eco-plan``
        cannot be built from a fixed spare.                                         the group's diode is wired to the faulty net.
======  ================================================================  ========  ================================================================  ==============================================

The cases ``link_*`` are in ``tests/cases``. Rows LM-1 to LM-4 are the link
model's counterexamples. LM-2 to LM-4 are rules for the software that writes
``REEPOCH``, which the hardware does not check.
