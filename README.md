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
with the two output FIFO SRAMs at its east end (run 12).

## Status

**The slice is signed off (SIGNOFF PASS, run 14). The top is not signed
off:** its whole sign-off run on the final layout has not been made.
The figures below come from the layouts of the slice at commit `f5b8e2c`
and of the top at commit `b1662c7`, both built on the RTL of commit
`1f6c931`, and from the sign-off command's runs named in `runs/`.

Closed:

- The slice: whole sign-off on its final layout, SIGNOFF PASS with 29 checks
  passed, DRC with the kit's main and extra rules and LVS included (run 14).
- RTL of both levels, frozen at commit `1f6c931`. Later RTL changes need a
  reason from a report, a review or a failing test.
- Testbench: the ten runs pass on the RTL in the sign-off command's
  simulation, and on the synthesized and final netlists of both levels from
  random and all-ones starts. Coverage is 97.9 % of lines and 96.9 % of
  branches. Mutants caught: 27 of 30 and 17 of 20 in control logic at the
  top, 27 of 30 and 15 of 20 in the slice.
- Both levels routed to GDS with their hand-off views. At the top every
  check re-run on the final layout passed: slack in all three modes,
  electrical, clocks, sdc, crossings, antenna, routing, power, IR,
  placement, grid, macros, size, equivalence, RTL match, structure and the
  gate-level runs (run 12).
- Flat timing across the hierarchy, and the sum of both levels' static
  drops, pass (run 13).
- The trigger link protocol was model-checked (`make model`); its four
  counterexamples changed the specification and are bench cases.

Open (each with its figure in `signoff/pending`):

- The top has no whole sign-off run on its final layout. Its one whole run,
  on the layout before the ECOs, stopped in DRC after two hours with no
  verdict. The checks listed above were run again on the final layout and
  passed. Constrained and exceptions were judged by the early run only, and
  levels needs a passing whole run of the slice on the same GDS.
- DRC and LVS of the top's final layout have not been run.
- The stitched scan chains end on flops without a reset, so `scan_out` is
  unknown after reset in functional mode on the final netlists (the
  project's four-state and clamp checks fail on those bits only). The fix is
  in the chain stitcher and needs a new layout of both levels.
- `runs/signoff.csv` holds the slice's figures only, since the top's are
  written by its whole run.

Known limits that are not misses: the slice is 14,737 cells at synthesis
against the planned 17,000, and the top's own logic 19,373 against 14,000
(both under the locked ceilings; run 08 gives the comparator count of 2). A
drain uploads about one record every 12 to 14 cycles. When a rearm drops a
slice during a drain, the last record sent for it can carry data bytes that
were not read (its header and mask are right).

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +0.641 ns | +0.816 ns | 11, 12 |
| Hold, worst corner and mode | >= 0 | +0.058 ns | +0.103 ns | 11, 12 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 11, 12 |
| Placed setup WNS, slow corner, before the clock tree | within 5 % of the period | +0.890 ns | +0.972 ns | 03, 05 |
| Flat timing, every mode, slow and fast | >= 0 | setup +0.642 ns, hold +0.097 ns | | 13 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 12 |
| Probe words recorded | 1000 per 1000 | | 1000 | bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | bench workload |
| Slice shape and utilization | 3:2 at 52 % | 1.500, 53.8 % | | 11 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 11, 12 |
| Channels and margins | <= 40 um | | 39.84 um | 12 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 12 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.028 % VDD_CAP, 0.038 % VSS | 0.41 % VDD_AON, 0.74 % VDD_CAP, 0.87 % VSS | 11, 12 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.91 % (VSS) | 13 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 11, 12 |
| Scan chains | <= 1,000 flops, one clock each | 4 x 928 | 6 core, 1 link, 1 ring, longest 811 | 11, 12 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 14,737, 2 comparators | 19,373 | 08 |
| Cells in the final layout | | 23,828 (4,243 ties) | 32,464 | 11, 12 |
| DRC and LVS | no marker | pass | not run on the final layout | 14 |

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
| `make LEVEL=tru_top final` | the top to GDS, with the slice's views |
| `make signoff-slice` | the whole sign-off of the slice |
| `make -k checks` | the project's own checks beside sign-off (`doc/checks.rst`) |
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
| [signoff/pending](signoff/pending) | every open sign-off item with its figure |
