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
with the two output FIFO SRAMs at its east end (run 18).

## Status

**Both levels are signed off with three comparators a slice: the whole
sign-off run of each level on its final layout ends in SIGNOFF PASS
(run 18).** The figures below come from the layouts that `make final-top`
builds from commit `67b25eb`, the whole sign-off runs of run 18 on them
with the sign-off configurations of the same commit, and the project's own
checks on those layouts. The RTL is frozen at commit `a6cb0de`, and no later
commit changes an input of the layouts.

Closed:

- The slice: whole sign-off, SIGNOFF PASS with 29 checks passed, DRC with
  the kit's main and extra rules and LVS included, and the outline goal
  (die 1.001 times the 3:2 outline at 52 % for the final cells) met
  (run 18).
- The top: whole sign-off in `func_on`, `func_off` and `scan_shift`,
  SIGNOFF PASS with 30 checks passed, DRC with the kit's main rules
  and LVS included, the slices and SRAMs as black boxes (run 18).
- Comparator count: synthesis of both levels at 2, 3 and 4 comparators set
  `NUM_TRIGGERS` to 3, the count whose larger miss against the planned sizes
  is smallest (5.5 %). The slice has five scan chains and the top seven core
  chains, 29 scan ports in all (run 17).
- The merger uploads only whole records: a record that a rearm cuts is taken
  back out of the output FIFO, and the bench compares every byte of every
  record of the cut drain and its trailer (run 18, bench run `axi`).
- The final slice is at 51.9 % (placed at 50.3 %): tie cells shared, the
  SRAMs clocked three tree buffers above a leaf, which removed 320 hold
  cells, and the outline derived from the final areas (run 18).
- The top's worst path no longer needs extra margin: the flow times the
  slow corner with sign-off's wire capacitance, the drain and test requests
  are registered beside the merger, and repair adds no `sg13g2_buf_1`
  (setup margin 0.1 ns, sign-off +0.629 ns). The spine of 110 rows keeps
  run 16's cell density, and global routing ends one track over (run 18).
- The clock-tree stage stops when a clock pin changes clock, and the top's
  scan-shift hold stage times every mode and stops on a miss; both were
  seen to stop on planted faults (`make clock-domains-selftest`,
  `make eco-hold-guard-selftest`).
- Testbench: the ten runs pass on the RTL in the sign-off command's
  simulation and on the synthesized and final netlists of both levels, and
  the slice's own bench (`tb/slice_tb.sv`) passes. Coverage is
  98.1 % of lines and 97.3 % of branches at the top and 98.8 % of lines and 98.1 % of branches in the
  slice. Mutants caught: 27 of 30 and 17 of 20 in control logic at the top, 28 of 30 and 15 of 20 in
  control logic in the slice.
- The project's own checks pass on the final layouts: four-state reset and
  clamp checks, memory test, scan shift through all 5 slice and 29 top
  chains, flat timing across the hierarchy in every mode at slow and fast,
  the drop sum of both levels, and the slice's outline (`doc/checks.rst`).
  Each was seen to fail on its planted fault.
- The trigger link protocol was model-checked (`make model`); its four
  counterexamples changed the specification and are bench cases.

Open: nothing is in `signoff/pending`.

Not run: the kit's extra DRC rules and the density rules on the top, as its
sign-off configuration sets (the extra rules ran on the slice; density on
neither). The slices' power at the top is the planned 65 mW each
(`macro_mw`), since their timing views carry none, so the top's power and
drop figures are estimates for that part; the slice's own run reads
64.1 mW.

Known limits that are not misses: the top's own logic is 20,986 cells at
synthesis against the planned 14,000 (under the locked ceiling of 28,000),
and the hub about 85,200 against 82,000. A drain uploads one record every
13.8 cycles at full change. The flow's slow-corner timing after routing
reads the extraction without sign-off's wire capacitance scale and via
resistances, so on the top it reads 0.3 ns more setup slack than sign-off
(+0.938 against +0.629 ns). The router leaves 4 wire loops on Metal1 at
clamp cells of the top, which break no rule (run 18). At a release only the
slice's own bench counts for its mutants, which gives 26 of 30 (86.7 %,
above the 85 % bar).

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +1.322 ns | +0.629 ns | 18 |
| Hold, worst corner and mode | >= 0 | +0.059 ns | +0.085 ns | 18 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 18 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +0.629 ns, hold +0.085 ns, slices flat | 18 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 18 |
| Probe words recorded | 1000 per 1000 | | 1000 | 18, bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | 18, bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | 18, bench workload |
| Slice outline | 3:2 at 52 % | 1.501; 50.3 % placed, 51.9 % final; die 1.001 of the outline | | 18 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 18 |
| Channels and margins | <= 40 um | | 39.84 um | 18 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 18 |
| Power at the workload | | 64.1 mW (capture) | 307.6 mW (drain, slices at 65 mW) | 18 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.025 % VDD_CAP, 0.034 % VSS | 0.49 % VDD_AON, 0.76 % VDD_CAP, 0.88 % VSS | 18 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.91 % (VSS), 0.79 % (VDD_CAP), 0.49 % (VDD_AON) | 18 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 18 |
| Scan chains | <= 1,000 flops, one clock each | 5 x 798 (last 794) | 7 x 842 core, 416 link, 97 ring | 18 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 16,061, 3 comparators | 20,986 | 17 |
| Cells in the final layout | | 22,617 | 33,889 | 18 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main rules) | 18 |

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
