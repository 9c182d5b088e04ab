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

The top as routed for release 3.0: the four slices in R0, MY, MX and R180
around the spine, with the two output FIFO SRAMs at its east end, and the
48 spare cell groups marked along the spine, which
[doc/tru_top_spine.png](doc/tru_top_spine.png) shows closer (run 27).

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command. The figures come from the release runs
of run 27 on a clean clone of `17de86d`, and run 28 gave the same figures
with the testbench of `48008a4`. The slice's layout is release 2.0's, built
again byte for byte, so its layout figures name run 24.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +1.316 ns | +1.136 ns | 24, 27 |
| Hold, worst corner and mode | >= 0 | +0.044 ns | +0.098 ns | 24, 27 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 24, 27 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +1.136 ns, hold +0.084 ns, slices flat | 27 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 27 |
| Probe words recorded | 1000 per 1000 | | 1000 | 27, bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | 27, bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 8 cycles (9 at 7.5 ns) | 27, bench workload |
| Slice outline | 3:2 at 52 % | 1.501; 50.8 % placed, 52.1 % final (51.6 % without spares); die 0.999 of the outline | | 24 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 24, 27 |
| Channels and margins | <= 40 um | | 39.84 um (floorplan of release 2.0) | 24 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 (floorplan of release 2.0) | 24 |
| Power at the workload | | 63.1 mW (capture) | 311.2 mW (drain, slices at 65 mW) | 24, 27 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.023 % VDD_CAP, 0.034 % VSS | 0.62 % VDD_AON, 0.46 % VDD_CAP, 0.77 % VSS | 24, 27 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.80 % (VSS), 0.48 % (VDD_CAP), 0.62 % (VDD_AON) | 27 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 24, 27 |
| Scan chains | <= 1,000 flops, one clock each | 5 x 798 (last 794) | 6 x 848 and 842 core, 438 link, 97 ring; every functional flop on a chain | 24, 27 |
| Spare cells, about 2 % of the cells | within 150 um of every register | 32 groups, 960 cells, 2.2 %; worst 148.7 um | 48 groups, 1,440 cells, none in use; worst 147.5 um | 24, 27 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 16,050, 3 comparators | 21,144 | 24, 27 |
| Cells in the final layout | | 22,987 | 35,752 | 24, 27 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main rules; the extra rules not run on this GDS), no marker | 24, 27 |
| Coverage, lines and branches | >= 90 % | 99.2 %, 98.1 % | 98.5 %, 97.5 % | 27 |
| Mutants caught, all and control | >= 85 % of 30, 70 % of 20 | 27 of 30, 18 of 20 at a release (30 of 30 and 19 of 20 with the slice bench) | 27 of 30, 19 of 20 | 27 |

## Releases

Each release is named by its commit, as given in the table below. The
figures of a release come from the layouts that `make signoff` builds from
the commit named under "Figures", and the commits between that one and the
release change only documents and run records. A release is rebuilt from a
clean clone of its commit: release 1.2, whose ECO 1 configuration has left
main, is built from `26df47b`, release 2.0 from `5540cff`, and releases 2.1
and 2.2, ECO 2 on release 2.0's top, from `7da5ea3`, where ECO 2's patches,
flow settings and sign-off configuration (still in `eco/eco2`,
`flow/tru_top/eco2.*`, `designs/tru_top_eco2.json` and
`signoff/tru_top_eco2*.toml`, outside the build and CI) run.

| Release | Commit | Figures | Changes |
| --- | --- | --- | --- |
| 1.0 | `43de27b` | `2569d79`, run 20 | first release: both levels signed off with the release bars, hand-off views and their check |
| 1.1 | `226cc18` | `7528596`, run 22 | the flow and the hand-off SPEF files extract each corner as sign-off does, a planned core clock trunk at the top, the router's wire loops routed again; setup +0.811 ns and hold +0.104 ns at the top |
| 1.2 | `26df47b` | `6f2e059`, run 23 | ECO 1 on the release 1.1 top: `LINK_ERR` and `LINK_RETURNS` cleared by a ring write, the receive overflow flag on `clk_core`; setup +0.789 ns and hold +0.104 ns at the top |
| 2.0 | `5540cff` | `ffc3a92`, run 24 | a new base of both levels: ECO 1 in the RTL, 80 spare cell groups for metal-only ECOs, every functional flop on a chain; setup +1.316 and +0.721 ns, hold +0.044 and +0.088 ns |
| 2.1 | `39a70d8` | `dcce429`, run 25 | ECO 2, metal-only on the spares of release 2.0's top: `ARM_HI` gives the source of the armed stamp, `ID` 0x54525502; 72 spares used, Metal1 to Metal5 and Via1 to Via4 changed; setup +0.279 ns and hold +0.088 ns at the top |
| 2.2 | `7da5ea3` | `7da5ea3`, run 26 | release 2.1's layouts and RTL byte for byte, signed off with the bench that holds at every ratio and phase of the asynchronous clocks and with `clk_core` at 7.5 ns |
| 3.0 | `17de86d` | `17de86d`, run 27 | ECO 2 in the RTL and seven mends at the top's ports (interface section 11), a new top layout; setup +1.136 ns and hold +0.098 ns at the top |

## Status

**Release 3.0 mends seven defects at the ports of the top, with ECO 2 in
the RTL, on a new top layout. With the release bars on a clean clone of
`17de86d`, both levels pass: SIGNOFF PASS for `tru_slice` (30 checks)
and `tru_top` (31), and every own check passes in the same call
(`make signoff`, run 27 section 5).** The slice's layout is release 2.0's,
built again byte for byte (DEF `a730d746`). Release 3.0 is commit
`17de86d`; the commits after it change only documents, run records, the
testbench and its tests. Run 28 signed release 3.0's layouts off again,
byte for byte, with the release bars on a clean clone of `48008a4` and the
new testbench: SIGNOFF PASS for `tru_slice` (30) and `tru_top` (31), every
own check passing, and the same figures (31.9 minutes).

Closed after release 3.0, in the documents and testbench alone
(`runs/28_ring_spacing.rst`):

- The ring master leaves at least 27 ring cycles between frame starts
  (interface 7.1, which gives the node's busy budget of 26 ring cycles with
  one more edge in each crossing). `make bench-late-crossings` runs the
  frame spacing sweeps on an RTL copy whose handshake synchronisers take one
  more edge: it passes at 27 and fails at the earlier 24.
- At `rst_core_n`, a message that the transmitter takes before the link
  side enters reset is sent whole (interface 3.2).
- `test_mode` changes only while the three reset ports are asserted
  (integration notes 5).

Closed in release 3.0 (`runs/27_release_3_0.rst`, interface sections 3.2,
6.1, 6.3, 6.4, 7.2, 7.4, 8.4, 10 and 11):

- A capture started by a rise of `CAP_CTRL.run` starts with the hub
  unarmed: the armed stamp, its source and the held stamp are cleared once
  no slice captures and one is idle.
- After `rst_lnk_n` no beat starts a message until `lrx_valid` has been low.
- A ring access acknowledged just before `rst_core_n` returns its result;
  interface 3.2 says which accesses are executed a second time.
- Each link FIFO side takes the other domain's reset on its own clock, with
  three-stage pointer synchronisers, so no register samples another
  domain's asynchronous clear (`make rdc-check`, a check of the project's
  own). The arm latency grows to 8 cycles (9 at 7.5 ns), under the limit of
  11.
- A master write held in `RELOAD` is acknowledged at once, so it does not
  keep the ring node busy until the reload has ended.
- `CAP_STATUS.aborted` always equals the last trailer's abort bit.
- `ARM_LO` and `ARM_HI` read 0 while the hub is not armed, also after a
  re-epoch.
- Each mend has a test that fails on release 2.2's RTL and a faulty copy in
  `tests/faults/bench` (39 copies, each seen by `make bench-faults`).
- CI runs coverage and mutants on the slice as well, and the slice bench's
  two self-tests. The slice bench's memory tests run on arrays with a stuck
  bit, which catches `A_BIST_WEN` stuck at 1 (`tb/README.rst` section 8).
- The interface and integration documents give the power-up time (at most
  76 core cycles) and fifteen behaviours at the ports that were left to
  guess.
- Coverage and mutants (release runs): top 98.5 % / 97.5 %, 27 of 30 and 19
  of 20; slice by the top bench 99.2 % / 98.1 %, 27 of 30 and 18 of 20 (30
  of 30 and 19 of 20 with the slice bench, which does not count at a
  release). Bench figures 1000 per 1000 words, mark 6 and arm 8 cycles,
  13.83 drain cycles per record.
- CI (`bash .ci/run`, empty HOME) passed on a clean clone of `7d4d9de`
  (14 passed, 0 failed, 649 s), with the copies of slower crossings as a
  step of their own; the slice's coverage and mutant step took 154 s of it.

Open and known limits:

- Nothing is in `signoff/pending`; no limit misstates the requirements; no
  'tool:' row.
- Listed miss: in one drawn clock setting (sweep seed 104, setting 11,
  7.703 ns) the power run's trailer sweep failed its own crossing check, with
  the second drain's trailer 7 edges early in one attempt; the flag agreed
  with the trailer in every attempt, and the cause is not traced (run 27
  section 3).
- Not run for release 3.0: the hand-off views and their check
  (`make handoff handoff-check`), the kit's extra DRC rules on the new top
  GDS (`make drc-extra`), density rules, and `make flow-timing`.
- The rows of interface section 10 for rearm with drain and rearm with test
  in one write are not run by the testbench.
- The top keeps 2.5 um to the 150 um spare rule.
- Releases 2.1 and 3.0 read the same `ID`.
- A core reset shorter than two ring periods can execute an access twice
  even after the node saw its acknowledge; the interface gives 100 ns as the
  width that avoids it.
- The `A_BIST_WEN`, `march_value`, read-refusal and `march_read` mutants of
  the slice are caught by the slice bench only, since the sign-off command
  refuses a main bench that reaches inside the design.
- Bench weaknesses (`tb/README.rst` sections 6, 8 and 9): no synchroniser that
  resolves either way near an edge is modelled, and the slower-crossing copy
  reaches 25 of the 26 busy ring cycles of interface 7.1's budget, since the
  last needs clock-to-output delays; no zero-delay run shows the
  FIFO's torn sample; the freeze sweep is centred on the clear sweep's
  meeting; no core reset during a drain; three similar edge predictors;
  four survivors of the top's draw and one of the slice's without a test.

## Building and testing

The required tools are the machine's sign-off command `signoff`, which is
the project's sign-off, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and steps are given in
[tools/README.rst](tools/README.rst). The IHP SG13G2 kit is read from
`$PDK_ROOT` and the platform files from `$FLOW_HOME`. `build/` may be a link
to a cache folder.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci`, about 12 minutes |
| `make place` | both levels synthesized and placed |
| `make final-slice` | the slice to GDS with its LEF and Liberty views |
| `make final-top` | both levels to GDS, the top with the slice's views |
| `make signoff-slice` | the whole sign-off of the slice |
| `make signoff` | both levels to GDS, the whole sign-off of `tru_slice` and `tru_top`, and the own checks (about 50 minutes); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make drc-extra` | the kit's extra DRC rules on both final GDS files, which a release run leaves out |
| `make release-table` | this release's sign-off figures against release 2.0's (`runs/release_2_0_figures.csv`) |
| `make handoff` | the hand-off views, constraints by mode, pin orders and drop reports of both levels |
| `make handoff-check handoff-selftest` | each hand-off constraint file timed on its own, and the check's planted faults |
| `make flow-timing flow-timing-selftest` | the flow's worst slacks of every mode and corner against the sign-off's, and a planted nominal SPEF |
| `make -k checks checks-selftest` | the project's own checks beside sign-off, and their planted faults (`doc/checks.rst`) |
| `make floorplan-final spare-fit` | the floorplan and spare rules on both final layouts, and the count of ECO 1's cells that the spares would hold |
| `make chain-trace chain-trace-selftest` | every scan chain traced in both final layouts, and its planted faults |
| `make eco-plan eco-final ECO=NAME` | an ECO's plan on the spares and its stage on a final layout (`doc/eco.rst`) |
| `make eco-checks eco-chains eco-skew eco-masks eco-picture ECO=NAME` | the own checks, chain trace, clock skew, changed masks and spine picture of an ECO's layout |
| `make rdc-check rdc-check-selftest` | no register samples another reset domain's asynchronous clear, and the check's planted fault |
| `make clock-domains-check` | the clock of every clock pin across the tree stage, both levels |
| `make clock-domains-selftest eco-hold-guard-selftest` | the two stage guards stopping on planted faults |
| `make bench-run PERIOD=7.5` | every bench run in the simulator with `clk_core` at the given period |
| `make bench-periods` | every bench run at 8.333, 7.9 and 7.5 ns |
| `make bench-sweep` | every bench run in 24 drawn clock settings (period, `clk_lnk` and `clk_ring` offsets and phases) |
| `make bench-faults` | the 39 faulty RTL copies of `tests/faults/bench`, each against the run that must catch it |
| `make bench-late-crossings` | the RTL copies of `tests/crossings`, with one more edge in some synchronisers, against the rule that they must keep and the earlier one that they must fail |
| `make slice-reads-selftest slice-bist-selftest` | the slice bench on SRAMs clocked on the falling edge and on SRAMs whose test write enable is stuck at 1, which it must fail |
| `make check-periods` | the own RTL checks (four-state, clamps, slice reads) at 8.333, 7.9 and 7.5 ns |
| `make model` | the Murphi model of the trigger link (outside CI) |

`make ci` runs, and tallies, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the bench at 7.5 ns and in 24
drawn clock settings, the faulty RTL copies, the copies with slower
crossings, the slice bench's self-tests,
the slice's flow through global placement with its constraint, macro and supply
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
