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
with the two output FIFO SRAMs at its east end (run 20).

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command. Run 20 is the release: both levels
built from a clean clone and signed off with the release bars.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +1.322 ns | +0.454 ns | 20 |
| Hold, worst corner and mode | >= 0 | +0.059 ns | +0.087 ns | 20 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 20 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +0.454 ns, hold +0.087 ns, slices flat | 20 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 20 |
| Probe words recorded | 1000 per 1000 | | 1000 | 20, bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | 20, bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | 20, bench workload |
| Slice outline | 3:2 at 52 % | 1.501; 50.3 % placed, 51.9 % final; die 1.001 of the outline | | 20 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 20 |
| Channels and margins | <= 40 um | | 39.84 um | 20 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 20 |
| Power at the workload | | 64.1 mW (capture) | 307.6 mW (drain, slices at 65 mW) | 20 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.025 % VDD_CAP, 0.034 % VSS | 0.59 % VDD_AON, 0.46 % VDD_CAP, 0.73 % VSS | 20 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.76 % (VSS), 0.48 % (VDD_CAP), 0.59 % (VDD_AON) | 20 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 20 |
| Scan chains | <= 1,000 flops, one clock each | 5 x 798 (last 794) | 7 x 842 core, 416 link, 97 ring | 20 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 16,061, 3 comparators | 20,986 | 17 |
| Cells in the final layout | | 22,617 | 33,694 | 20 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main and extra rules) | 20 |
| Coverage, lines and branches | >= 90 % | 99.2 %, 98.1 % | 98.2 %, 97.4 % | 20 |
| Mutants caught, all and control | >= 85 % of 30, 70 % of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | 20 |

## Status

**Release 1.0 is commit `43de27b`, tagged `v1.0`. Both levels pass the sign-off command's
whole run with the release bars (`signoff run --release`): SIGNOFF PASS for
the slice and for the top (run 20).** The figures above come from the
layouts that `make final-top` builds from commit `2569d79`, the release
runs of run 20 on a clean clone of that commit, and the project's own
checks on those layouts. The RTL is frozen at commit `a6cb0de`. The
commits after `2569d79` change only documents and run records. CI
(`bash .ci/run`) passed on a clean clone of `43de27b`.

Closed:

- The slice: whole sign-off with the release bars, SIGNOFF PASS, DRC with
  the kit's main rules and LVS included, and the outline goal (die 1.001
  times the 3:2 outline at 52 % for the final cells) met. Its DRC with the
  kit's extra rules, which a release of this size leaves out, passed in its
  whole run that recorded the figures (run 20).
- The top: whole sign-off with the release bars in `func_on`, `func_off`
  and `scan_shift`, SIGNOFF PASS, DRC with the kit's main rules and LVS
  included, the slices and SRAMs as black boxes. Its DRC with the kit's
  extra rules ran once in a run of its own (`signoff/tru_top.drc_extra.toml`)
  and found 14 slit-rule markers on the wide supply trunks and corridors;
  they are now drawn as strips, and the rerun has no marker (run 20).
- Every place where two requests meet on one register, address or resource
  has its outcome in `doc/interface.rst` (section 10, 24 cases) and a case
  in the testbench.
- Hand-off: `make handoff` writes the GDS, LEF, Liberty and SPEF at three
  corners, netlist, UPF, pin order, one stand-alone SDC a mode and the drop
  reports of every rail for both levels, and `make handoff-check` times each
  SDC in a fresh session against the sign-off's figures
  (`doc/integration.rst`, run 20).
- Comparator count 3, set by synthesis of both levels at 2, 3 and 4
  comparators (run 17); the merger uploads only whole records (run 18);
  the final slice at 51.9 % (run 18); the top's worst path without extra
  margin and the spine sized for routing (run 18); the stage guards of the
  tree and hold stages, each seen to stop on a planted fault (run 18).
- Testbench: the ten runs pass on the RTL in the sign-off command's
  simulation and on the synthesized and final netlists of both levels, and
  the slice's own bench (`tb/slice_tb.sv`) passes.
- The project's own checks pass on the final layouts: four-state reset and
  clamp checks, memory test, scan shift through all 5 slice and 29 top
  chains, flat timing across the hierarchy in every mode at slow and fast,
  the drop sum of both levels, and the slice's outline (`doc/checks.rst`).
  Each was seen to fail on its planted fault.
- The trigger link protocol was model-checked (`make model`); its four
  counterexamples changed the specification and are bench cases.

Open: nothing is in `signoff/pending`.

Not run: density rules at either level, as their sign-off configurations
set. The slices' power at the top is the planned 65 mW each (`macro_mw`),
since their timing views carry none, so the top's power and drop figures
are estimates for that part; the slice's own run reads 64.1 mW.

Known limits that are not misses:

- The top's own logic is 20,986 cells at synthesis against the planned
  14,000 (under the locked ceiling of 28,000), and the hub about 85,200
  against 82,000.
- A drain uploads one record every 13.8 cycles at full change.
- The flow's slow-corner timing after routing reads the extraction without
  sign-off's wire capacitance scale and via resistances, so on the top it
  reads about 0.3 ns more setup slack than sign-off (+0.781 against
  +0.454 ns).
- The top's scan-shift hold stage checks every mode after routing on the
  same unscaled extraction, so its guard against functional setup misses
  also reads about 0.3 ns optimistic at slow.
- The hand-off parasitics are one nominal extraction for every corner, which
  reads up to 0.33 ns more setup slack at slow on the top's worst path
  than the sign-off's own extraction.
- The router counts 20 wire loops on Metal1 after the top's ECO stages,
  which break no rule (run 20).
- At a release the slice's extra bench (`tb/slice_tb.sv`) does not count
  for its coverage and mutants. Without it the slice's release run reads
  98.1 % of branches and 27 of 30 mutants, and with it 98.8 % and 28 of 30
  (run 20).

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
