# Balbriggan-TRU

Balbriggan-TRU is the trigger-and-trace unit of an FPGA-prototyping hub, on
IHP SG13G2 at 120 MHz. Four capture slices record the changes of one 128-bit
probe stream each into a circular buffer of four 512x64 SRAMs. An always-on
top keeps the 48-bit hub time, exchanges triggers with the other hubs over
the trigger link, holds the configuration behind a register ring, sequences
the switched VDD_CAP supply of the slices and uploads the frozen windows in
timestamp order over a 64-bit AXI4-Stream port. The slice (`tru_slice`) is
hardened once and placed four times in the top (`tru_top`).

![Top layout](doc/tru_top_final.png)

The top as routed for release 2.0: the four slices in R0, MY, MX and R180
around the spine, with the two output FIFO SRAMs at its east end, and the
48 spare cell groups marked along the spine, which
[doc/tru_top_spine.png](doc/tru_top_spine.png) shows closer (run 24). Release
2.1 is ECO 2 on that layout, with the twelve groups that gave spares marked
apart in [doc/tru_top_eco2_spine.png](doc/tru_top_eco2_spine.png) (run 25):

![Spine after ECO 2](doc/tru_top_eco2_spine.png)

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command. The slice's figures come from run 24,
whose slice release 2.1 keeps, and the top's from run 25, the layout of ECO 2
(release 2.1); a figure that ECO 2 leaves as it was in release 2.0 names run 24.
Release 2.2 keeps these layouts byte for byte; its coverage and mutant
figures come from the release runs of run 26, with the revised bench.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +1.316 ns | +0.279 ns | 24, 25 |
| Hold, worst corner and mode | >= 0 | +0.044 ns | +0.088 ns | 24, 25 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 24, 25 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +0.279 ns, hold +0.077 ns (inside the slices), slices flat | 25 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 25 |
| Probe words recorded | 1000 per 1000 | | 1000 | 25, bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | 25, bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | 25, bench workload |
| Slice outline | 3:2 at 52 % | 1.501; 50.8 % placed, 52.1 % final (51.6 % without spares); die 0.999 of the outline | | 24 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 24 |
| Channels and margins | <= 40 um | | 39.84 um | 24 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 24 |
| Power at the workload | | 63.1 mW (capture) | 311.1 mW (drain, slices at 65 mW) | 24, 25 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.023 % VDD_CAP, 0.034 % VSS | 0.63 % VDD_AON, 0.46 % VDD_CAP, 0.76 % VSS | 24, 25 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.80 % (VSS), 0.48 % (VDD_CAP), 0.63 % (VDD_AON) | 25 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met; ECO 2 changed Metal1 to Metal5 only | 24, 25 |
| Scan chains | <= 1,000 flops, one clock each | 5 x 798 (last 794) | 5 x 843, 848, 847 core, 419 link, 97 ring; every functional flop on a chain, ECO 2's nine spare flops included | 24, 25 |
| Spare cells, about 2 % of the cells | within 150 um of every register | 32 groups, 960 cells, 2.2 %; worst 148.7 um | 48 groups, 1,440 cells, 72 in use after ECO 2; worst 146.7 um to a group with unused cells | 24, 25 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 16,050, 3 comparators | 21,129 (the patched RTL) | 24, 25 |
| Cells in the final layout | | 22,987 | 35,282, none added by ECO 2 | 24, 25 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main rules, and the extra rules on their own on the ECO's GDS), no marker | 24, 25 |
| Coverage, lines and branches | >= 90 % | 99.2 %, 98.1 % | 98.4 %, 97.7 % | 26 |
| Mutants caught, all and control | >= 85 % of 30, 70 % of 20 | 27 of 30, 18 of 20 | 28 of 30, 19 of 20 | 26 |

## Releases

Each release is named by its commit, as given in the table below. The
figures of a release come from the layouts that `make signoff` builds from
the commit named under "Figures", and the commits between that one and the
release change only documents and run records. A release is rebuilt from a
clean clone of its commit: release 1.2, whose ECO 1 configuration has left
main, is built from `26df47b`, and release 2.0 from `5540cff` (`make signoff`
on main builds release 2.0's layouts as well, and ECO 2 on them).

| Release | Commit | Figures | Changes |
| --- | --- | --- | --- |
| 1.0 | `43de27b` | `2569d79`, run 20 | first release: both levels signed off with the release bars, hand-off views and their check |
| 1.1 | `226cc18` | `7528596`, run 22 | the flow and the hand-off SPEF files extract each corner as sign-off does, a planned core clock trunk at the top, the router's wire loops routed again; setup +0.811 ns and hold +0.104 ns at the top |
| 1.2 | `26df47b` | `6f2e059`, run 23 | ECO 1 on the release 1.1 top: `LINK_ERR` and `LINK_RETURNS` cleared by a ring write, the receive overflow flag on `clk_core`; setup +0.789 ns and hold +0.104 ns at the top |
| 2.0 | `5540cff` | `ffc3a92`, run 24 | a new base of both levels: ECO 1 in the RTL, 80 spare cell groups for metal-only ECOs, every functional flop on a chain; setup +1.316 and +0.721 ns, hold +0.044 and +0.088 ns |
| 2.1 | `39a70d8` | `dcce429`, run 25 | ECO 2, metal-only on the spares of release 2.0's top: `ARM_HI` gives the source of the armed stamp, `ID` 0x54525502; 72 spares used, Metal1 to Metal5 and Via1 to Via4 changed; setup +0.279 ns and hold +0.088 ns at the top |
| 2.2 | `7da5ea3` | `7da5ea3`, run 26 | release 2.1's layouts and RTL byte for byte, signed off with the bench that holds at every ratio and phase of the asynchronous clocks and with `clk_core` at 7.5 ns |

## Status

**Release 2.2 is release 2.1's layouts, unchanged byte for byte, signed off
with a bench that holds at every ratio and phase of the asynchronous clocks.
With the release bars on a clean clone of `7da5ea3`, all three
configurations pass: SIGNOFF PASS for `tru_slice` (30 checks), `tru_top`
(31, release 2.0's top) and `tru_top-eco2` (ECO 2's top, 32), and every own
check passes in the same call (run 26 section 5).** The DEF files of the
slice, of release 2.0's top and of the ECO equal release 2.1's
(`a730d746`, `97bd62f6`, `8eacdc66`), and the record check compared 23 of
23 figures with `runs/signoff.csv`, which is unchanged. Release 2.2 is
commit `7da5ea3`; the commits after it change only documents and run
records.

Closed in release 2.2 (`tb/README.rst`, `runs/26_bench_release_2_2.rst`):

- Cause of each failure of release 2.1's bench at 7.5 ns: bench plans that
  assumed one crossing latency (the link run's clear sweep on a fixed grid,
  the resets run's link reset 3.75 ns after a push, and eight more plans);
  no fault of the RTL, so `signoff/pending` stays empty.
- `clk_lnk` and `clk_ring` run free with a frequency offset of each run's
  own (0 to 400 ppm, `tb/README.rst` section 1); every timed plan and sweep
  places its crossings from the measured clock edges; no check dropped or
  widened.
- The bench's class declares its time unit and precision, and every run
  checks that its delays are not rounded: the project's simulator had
  rounded them to 1 ns, which made the bist run miss a ring slot in one
  drawn setting (run 26 section 7).
- Every run passes with `clk_core` at 8.333, 7.9 and 7.5 ns on the release
  2.0 RTL (11 runs) and on ECO 2's patched RTL (12 runs) in the simulator,
  at 7.5 ns in a Verilator build, and in sweeps of drawn periods, offsets
  and phases in both (`make bench-periods`, `make bench-sweep`, run 26
  section 4). Gate simulation of the final netlists at the design's period
  passes in the sign-off runs (20, 22 and 24 items).
- 30 faulty copies each fail the run that checks their rule
  (`make bench-faults`, `tb/README.rst` section 7).
- Coverage and mutants (release runs): top 98.4 % / 97.6 %, 28 of 30 and 19
  of 20; ECO 2 98.4 % / 97.7 %, 28 of 30 and 19 of 20; slice by its own
  bench 99.2 % / 98.1 %, 27 of 30 and 18 of 20. The same checks on the
  current bench give the slice 99.6 % / 99.4 %, 30 of 30 and 19 of 20 with
  its slice bench (`slice_tb`) counted, and the top 98.4 % / 97.7 %, 28 of
  30 and 19 of 20. Four survivors remain without a test, three in the
  top's draw and one in the slice's (`tb/README.rst` section 8). Bench
  figures unchanged: 1000 per 1000 words, mark 6 and arm 7 cycles, 13.83
  drain cycles per record.
- CI (`bash .ci/run`, empty HOME) runs the bench at 7.5 ns on both RTLs
  (20 and 22 s), the two sweeps (111 and 143 s) and the faulty copies (48 s);
  it passed on a clean clone of `b53311c` (16 passed, 0 failed, 15.1 minutes
  on 5 cores while a release run shared the machine).

Open and known limits:

- Nothing is in `signoff/pending`; no limit misstates the requirements; no
  'tool:' row.
- The hand-off views were not written again and the kit's extra DRC rules
  not run, since the layouts are release 2.1's; density rules are not run.
- `make flow-timing` has not been run on the ECO's layout; on release 2.0 it
  fails on 3 of 30 figures (listed misses, run 24).
- The faulty copy `bench_delay_rounded` is seen in the simulator only (the
  Verilator build does not round the class's delays with it).
- Bench weaknesses (`tb/README.rst` sections 6 and 8): no synchroniser that
  resolves either way near an edge is modelled; the freeze sweep is centred
  on the clear sweep's meeting; the 600-cycle leads of the workload and axi
  runs leave 31 to 38 cycles at 7.5 ns; no core reset during a drain; three
  similar edge predictors; four surviving mutants without a test.

The section below describes release 2.1.

**Release 2.1 is ECO 2, a metal-only ECO on the spare cells of release 2.0's
top. With the release bars (`signoff run --release`) on a clean clone, all
three configurations pass: SIGNOFF PASS for `tru_slice` (30 checks),
`tru_top` (31, release 2.0's top) and `tru_top-eco2` (ECO 2's top, 32), and
every own check passes on release 2.0 and on the ECO's layout (run 25).**
The figures come from the layouts that `make signoff` builds from commit
`dcce429` on a clean clone with an empty build folder, where the three
release runs and the own checks passed in one call (run 25 section 6); they
equal byte for byte the layouts of the first release runs at `dcd8140` and
`e863709`, whose commits differ only in the record file and documents.
Release 2.1 is commit `39a70d8`, whose commits after `dcce429` change
only documents and run records. The RTL and the bench of release 2.0
stay frozen at `67f5e9c`; ECO 2's change is `eco/eco2/eco2_rtl.patch` and
`eco/eco2/eco2_tb.patch`. CI (`bash .ci/run`, empty HOME) passed on a clean
clone of `dcce429` (11 passed, 0 failed, 15.6 minutes on 5 cores, of which
the ECO configuration's lock, design, bench, coverage and mutant checks took
7.1 minutes).

Closed in release 2.1 (`doc/eco.rst` section 6, `doc/design_review.rst`
rows EC2-1 to EC2-19, `runs/25_eco2_release_2_1.rst`):

- `ARM_HI` bits 19:16 give the source hub of the armed stamp and bit 20 a
  local arm, and `ID` reads 0x54525502 (interface 6.3, 7.3, 10 and 11). The
  twelve bench runs pass on the patched RTL and on the ECO's netlist; the new
  run `armsource` checks every case and meeting point, and fails on the
  release 2.0 RTL and on twelve faulty copies. Coverage 98.4 % and 97.7 %,
  mutants 28 of 30 and 17 of 20.
- The patch reads seven pivot nets of the release 2.0 netlist, each checked
  on random states with equal stamps forced (`make eco-plan`, seen failing
  with two pivots swapped). Sign-off's equivalence proves the ECO's final
  netlist equal to the synthesised patched RTL and to the RTL, register by
  register.
- Cells taken from the spares, by type: 9 `sg13g2_sdfrbpq_1`, 13 `a21oi`,
  13 `nand2`, 11 `nor2`, 18 `inv`, 4 `mux2`, 4 `buf_2` (72 of 1,440, twelve
  groups), within 214.5 um of their sites (136.2 um for the logic). No cell
  was added, removed, resized or moved (sign-off goals and `frozen`).
- Nets routed again: 169 by the stage, 192 with changed wiring by sign-off,
  against the plan's estimate of 160 to 170 and the goal's bounds of 80 to
  400 set before the layout.
- Masks changed: Metal1 to Metal5 and Via1 to Via4 (`make eco-masks`); every
  base layer, TopMetal1, TopMetal2, TopVia1 and TopVia2 as in release 2.0
  (also sign-off's `frozen` layers and base layers).
- Against release 2.0 (`make release-table`, run 25): setup at slow falls
  from +0.721 to +0.279 ns in `func_on` and `func_off`, on the new path from
  the arm decision into the source flops; every other mode and corner, every
  hold figure, the power (311.0 to 311.1 mW), the drops and the wire length
  (+0.5 %) are within a few per mille. The clock skew at the ECO's leaves
  moved no sink that was on them by more than 18 ps (`make eco-skew`).
- The nine spare flops take ungated `clk_core` leaves, the reset tree of the
  register beside them and the scan enable, and are stitched into top chains
  24 and 25 (848 and 847 flops); `make eco-chains` traces every chain, and
  the hand-off's scan DEF and chain table come from the ECO.
- The review of the plan (EC2-1 to EC2-19, 3 serious) is answered, each row
  with its covering check or run.
- Hand-off of release 2.1 from the ECO's layout, with its check and
  selftest; integration section 8.3 lists what changed for the integrator.
- The documents and the ECO stage now agree that a spare flop taken into use
  is stitched into a chain, and an unused one on a chain fails.

Open: nothing is in `signoff/pending`. `make flow-timing` was not run on the
ECO's layout (its stage times every mode itself); on release 2.0 it fails on
three of its 30 figures, which stay listed as misses (run 24).

The kit's extra DRC rules ran once on the ECO's GDS (`make drc-extra-eco`,
862 rules, 2,202 s): no marker (run 25 section 6).

Not run: density rules, as the sign-off configurations set.

Weaknesses and known limits:

- The pivot check is a random-state sieve; the proof of the patch is
  sign-off's equivalence, which needs the patched RTL's synthesis.
- The bench sweeps find the arm, clear and release edges before checking
  them, so a fault that moves an anchor and all that follows by one cycle is
  not seen (tb/README.rst). `ARM_LO` and `ARM_HI` are not latched together;
  the specification says to read them after the freeze.
- A later ECO near the trigger sequencer finds no spare flop in groups 9 to
  13 and 34 to 37.
- The new arm path is the top's worst at +0.279 ns, two minimum-size spare
  gates driving long nets (run 25 section 5); a spare buffer on them was not
  tried.
- The working build's first whole run of `tru_top-eco2` failed DRC, LVS and
  levels inside the slice, because the slice's GDS had been streamed again
  with a new time stamp after its sign-off; GDS files are now written
  without time stamps, so the same layout gives the same bytes.
- The top's own logic is 21,129 cells at synthesis of the patched RTL against
  the planned 14,000 (under the ceiling of 28,000); synthesis gives a
  different netlist at another thread count, so every build is made at 8
  threads.
- From release 2.0 and unchanged: a drain uploads one record every 13.8
  cycles at full change; half the slice's registers reach one spare group
  only; the top's reset reaches the spine through 20 small buffers (+2.713 ns
  recovery); `make spare-fit` and `make eco-plan` need the machine's `z3`
  and Python's networkx; the slice's extra bench does not count at a release.

## Building and testing

The required tools are the machine's sign-off command `signoff`, which is
the project's sign-off, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and steps are given in
[tools/README.rst](tools/README.rst). The IHP SG13G2 kit is read from
`$PDK_ROOT` and the platform files from `$FLOW_HOME`. `build/` may be a link
to a cache folder.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci`, about 12 to 16 minutes on 5 cores |
| `make place` | both levels synthesized and placed |
| `make final-slice` | the slice to GDS with its LEF and Liberty views |
| `make final-top` | both levels to GDS, the top with the slice's views |
| `make signoff-slice` | the whole sign-off of the slice |
| `make signoff` | both levels to GDS and ECO 2 on the top, the whole sign-off of `tru_slice`, `tru_top` and `tru_top-eco2`, and the own checks on release 2.0 and on the ECO (about an hour); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make drc-extra drc-extra-eco` | the kit's extra DRC rules on both final GDS files and on the ECO's, which a release run leaves out |
| `make release-table` | this release's sign-off figures against release 2.0's (`runs/release_2_0_figures.csv`) |
| `make handoff` | the hand-off views, constraints by mode, pin orders and drop reports of both levels |
| `make handoff-check handoff-selftest` | each hand-off constraint file timed on its own, and the check's planted faults |
| `make flow-timing flow-timing-selftest` | the flow's worst slacks of every mode and corner against the sign-off's, and a planted nominal SPEF |
| `make -k checks checks-selftest` | the project's own checks beside sign-off, and their planted faults (`doc/checks.rst`) |
| `make floorplan-final spare-fit` | the floorplan and spare rules on both final layouts, and the count of ECO 1's cells that the spares would hold |
| `make chain-trace chain-trace-selftest` | every scan chain traced in both final layouts, and its planted faults |
| `make eco-plan eco-final ECO=NAME` | an ECO's plan on the spares and its stage on a final layout (`doc/eco.rst`) |
| `make eco-checks eco-chains eco-skew eco-masks eco-picture ECO=eco2` | the own checks, chain trace, clock skew, changed masks and spine picture of the ECO's layout |
| `make clock-domains-check` | the clock of every clock pin across the tree stage, both levels |
| `make clock-domains-selftest eco-hold-guard-selftest` | the two stage guards stopping on planted faults |
| `make bench-run PERIOD=7.5` | every bench run in the simulator with `clk_core` at the given period; `BENCH_DESIGN=designs/tru_top_eco2.json` runs ECO 2's patched RTL and bench |
| `make bench-periods` | every bench run at 8.333, 7.9 and 7.5 ns, on the release RTL and on ECO 2's |
| `make bench-sweep` | every bench run in 24 drawn clock settings (period, `clk_lnk` and `clk_ring` offsets and phases) |
| `make bench-faults` | the 24 faulty RTL copies of `tests/faults/bench`, each against the run that must catch it |
| `make check-periods` | the own RTL checks (four-state, clamps, slice reads) at 8.333, 7.9 and 7.5 ns |
| `make model` | the Murphi model of the trigger link (outside CI) |

`make ci` runs, and tallies, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels and on ECO 2's patched RTL, the
bench at 7.5 ns and in 24 drawn clock settings on both RTLs, the faulty RTL
copies, the
slice's flow through global placement with its constraint, macro and supply
checks, the equivalence of that netlist with the RTL, the early constraint
checks of both levels and the floorplan and spare rules with their failing
cases.

## Documents

| Document | Contents |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: units, clocks, modes, budgets, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports, formats and registers, to verify from |
| [doc/integration.rst](doc/integration.rst) | integration notes, power sequence, test mode |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/eco.rst](doc/eco.rst) | the ECO method, ECO 1 of release 1.2 and ECO 2 of release 2.1 |
| [doc/constraints.rst](doc/constraints.rst) | constraints by mode, budgets and exceptions |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid, clock and spare cell derivations |
| [doc/checks.rst](doc/checks.rst) | the project's own checks and their results |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [model/README.rst](model/README.rst) | the link model and its findings |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
| [signoff/pending](signoff/pending) | every open sign-off item with its figure (none) |
