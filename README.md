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

The top as routed: the four slices in R0, MY, MX and R180 around the spine,
with the two output FIFO SRAMs at its east end (run 22).

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command. Run 22 is release 1.1: both levels
built from a clean clone and signed off with the release bars.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +1.322 ns | +0.811 ns | 22 |
| Hold, worst corner and mode | >= 0 | +0.059 ns | +0.104 ns | 22 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 22 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +0.811 ns, hold +0.063 ns (inside the slices), slices flat | 22 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 22 |
| Probe words recorded | 1000 per 1000 | | 1000 | 22, bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | 22, bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | 22, bench workload |
| Slice outline | 3:2 at 52 % | 1.501; 50.3 % placed, 51.9 % final; die 1.001 of the outline | | 22 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 22 |
| Channels and margins | <= 40 um | | 39.84 um | 22 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 22 |
| Power at the workload | | 64.1 mW (capture) | 310.9 mW (drain, slices at 65 mW) | 22 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.025 % VDD_CAP, 0.034 % VSS | 0.62 % VDD_AON, 0.46 % VDD_CAP, 0.75 % VSS | 22 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.79 % (VSS), 0.48 % (VDD_CAP), 0.63 % (VDD_AON) | 22 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 22 |
| Scan chains | <= 1,000 flops, one clock each | 5 x 798 (last 794) | 7 x 842 core, 416 link, 97 ring | 22 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 16,050, 3 comparators | 20,879 | 22 |
| Cells in the final layout | | 22,617 | 33,687 | 22 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main and extra rules) | 22 |
| Coverage, lines and branches | >= 90 % | 99.2 %, 98.1 % | 98.2 %, 97.4 % | 22 |
| Mutants caught, all and control | >= 85 % of 30, 70 % of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | 22 |

## Releases

Each release is named by its commit, as given in the table below. The
figures of a release come from the layouts that `make final-top` builds
from the commit named under "Figures", and the commits between that one and
the release change only documents and run records.

| Release | Commit | Figures | Changes |
| --- | --- | --- | --- |
| 1.0 | `43de27b` | `2569d79`, run 20 | first release: both levels signed off with the release bars, hand-off views and their check |
| 1.1 | `226cc18` | `7528596`, run 22 | the flow and the hand-off SPEF files extract each corner as sign-off does, a planned core clock trunk at the top, the router's wire loops routed again; setup +0.811 ns and hold +0.104 ns at the top |

## Status

**Release 1.1 is commit `226cc18`. Both levels pass the sign-off command's
whole run with the release bars (`signoff run --release`): SIGNOFF PASS for
the slice and for the top (run 22).** The figures above come from the
layouts that `make final-top` builds from commit `7528596`, the release
runs of run 22 on a clean clone of that commit, and the project's own
checks on those layouts. The RTL is frozen at commit `a6cb0de`. The
commits after `7528596` change only documents and run records. CI
(`bash .ci/run`, empty HOME) passed on a clean clone of `226cc18` (8 passed,
0 failed).

Closed in release 1.1 (`doc/design_review.rst`, rows RL-1 to RL-5):

- The final stage and the top's ECO stages extract the routed wires as the
  sign-off does, with the kit's rules and the technology LEF's cut
  resistances, and time slow, typical and fast each on its own SPEF, with the
  capacitance times 1.12, 1 and 0.88. `make flow-timing` sets the flow's
  worst setup and hold of every mode and corner beside the sign-off's: 27 of
  30 lie within 20 ps (run 22).
- The hand-off SPEF files hold one corner each, the final stage's, and
  `make handoff-check` reads them 0 ps from the sign-off's parasitics at
  every mode and corner. It fails beyond 20 ps, which its selftest shows
  with a nominal SPEF at the slow corner (run 22).
- The top's tree stage moved with the power grid because repair moved clock
  leaf buffers off the supply rails that sag most, by its own grid estimate
  (run 21). The core clock now has a trunk and 16 taps planned from the
  floorplan and held in place, the same cell for cell with either grid
  (runs 21 and 22).
- The router's wire loops, on Metal1 at antenna diodes beside the gates they
  protect, are routed again above Metal1; none is left after routing, after
  the ECO stages or in the final layout (run 22).
- Releases are named by commit in the table above.

Closed in release 1.0 and signed off again in run 22: both levels' whole
sign-off with DRC (main rules) and LVS, the top's DRC with the kit's extra
rules in a run of its own (862 rules, no marker, run 22), the hand-off views, every meeting of
two requests in `doc/interface.rst` section 10 with its bench case, the
comparator count of 3 (run 17), whole-record uploads and the slice's outline
(run 18), the stage guards of the tree and hold stages, the testbench on the
RTL and both netlists, the project's own checks (`doc/checks.rst`) and the
model-checked trigger link (`make model`).

Open: nothing is in `signoff/pending`. Three of the 30 flow and sign-off
timing figures lie 20 to 33 ps apart, where the layout tool's timer and the
sign-off's differ (run 22): the top's `func_on` setup at slow reads 28 ps
better in the flow, at a NOR gate whose other input is held, and its
`scan_shift` setup at slow and typical 33 and 20 ps worse, at outputs whose
budgets count from a reference register.

Not run: density rules at either level, as their sign-off configurations
set. The slices' power at the top is the planned 65 mW each (`macro_mw`),
since their timing views carry none, so the top's power and drop figures
are estimates for that part; the slice's own run reads 64.1 mW.

Known limits that are not misses:

- The top's own logic is 20,879 cells at synthesis against the planned
  14,000 (under the locked ceiling of 28,000).
- A drain uploads one record every 13.8 cycles at full change.
- Repair still moves data cells off the supply rails that sag most, so the
  top's data paths, and its setup, still move with the power grid (run 21).
- The core clock passes 14 to 16 cells to the top's registers, where the
  tree of release 1.0 had 12, and their arrivals spread over 0.178 ns
  against 0.117 ns (run 22).
- The top's global route ends 23 tracks over the router's reduced capacity
  on 22 gcell edges, all with free tracks; detailed routing leaves no
  violation (run 22).
- At a release the slice's extra bench (`tb/slice_tb.sv`) does not count
  for its coverage and mutants. Without it the slice's release run reads 98.1 % of branches and 27 of 30 mutants, and with it 98.8 % and 28 of 30 in its whole run of run 22.

## Building and testing

The required tools are the machine's sign-off command `signoff`, which is
the project's sign-off, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and steps are given in
[tools/README.rst](tools/README.rst). The IHP SG13G2 kit is read from
`$PDK_ROOT` and the platform files from `$FLOW_HOME`. `build/` may be a link
to a cache folder.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci`, about 10 minutes |
| `make place` | both levels synthesized and placed |
| `make final-slice` | the slice to GDS with its LEF and Liberty views |
| `make final-top` | both levels to GDS, the top with the slice's views |
| `make signoff-slice` | the whole sign-off of the slice |
| `make signoff` | both levels to GDS, the whole sign-off of each and the own checks (about an hour); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | the hand-off views, constraints by mode, pin orders and drop reports of both levels |
| `make handoff-check handoff-selftest` | each hand-off constraint file timed on its own, and the check's planted faults |
| `make flow-timing flow-timing-selftest` | the flow's worst slacks of every mode and corner against the sign-off's, and a planted nominal SPEF |
| `make -k checks` | the project's own checks beside sign-off (`doc/checks.rst`) |
| `make clock-domains-check` | the clock of every clock pin across the tree stage, both levels |
| `make clock-domains-selftest eco-hold-guard-selftest` | the two stage guards stopping on planted faults |
| `make model` | the Murphi model of the trigger link (outside CI) |

`make ci` runs, and tallies, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the slice's flow through global
placement with its constraint, macro and supply checks, the equivalence of
that netlist with the RTL, the early constraint checks of both levels and
the floorplan rules with their failing case.

## Documents

| Document | Contents |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: units, clocks, modes, budgets, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports, formats and registers, to verify from |
| [doc/integration.rst](doc/integration.rst) | integration notes, power sequence, test mode |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/constraints.rst](doc/constraints.rst) | constraints by mode, budgets and exceptions |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid and clock derivations |
| [doc/checks.rst](doc/checks.rst) | the project's own checks and their results |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [model/README.rst](model/README.rst) | the link model and its findings |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
| [signoff/pending](signoff/pending) | every open sign-off item with its figure (none) |
