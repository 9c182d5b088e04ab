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
with the two output FIFO SRAMs at its east end (run 16).

## Status

**Both levels are signed off: the whole sign-off run of each level on its
final layout ends in SIGNOFF PASS (run 16).** The figures below come from
the layouts that `make final-top` builds from commit `29e35ed` (RTL
frozen at `1f6c931`; no later commit changes an input of the layouts), from
the whole sign-off runs of run 16 with the sign-off configurations of the
commit after it, and from the project's own checks on those layouts.

Closed:

- The slice: whole sign-off on its final layout, SIGNOFF PASS with 28 checks
  passed, DRC with the kit's main and extra rules and LVS included (run 16).
- The top: whole sign-off on its final layout in `func_on`, `func_off` and
  `scan_shift`, SIGNOFF PASS with 30 checks passed, DRC with the
  kit's main rules and LVS included, the slices and SRAMs as black boxes
  (run 16).
- Both levels rebuild from a clean checkout to the same layout: a rebuild in
  a fresh clone gave the same DEF, netlists and timing views byte for byte,
  and GDS files that differ only in their date stamps (run 16).
- RTL of both levels, frozen at commit `1f6c931`. Later RTL changes need a
  reason from a report, a review or a failing test; there has been none.
- Testbench: the ten runs pass on the RTL in the sign-off command's
  simulation, and on the synthesized and final netlists of both levels.
  Coverage is 98.1 % of lines and 97.2 % of branches at the
  top and 98.8 % and 97.5 % in the slice. Mutants caught: 27 of 30 and
  17 of 20 in control logic at the top, 27 of 30 and 15 of 20 in the
  slice.
- The project's own checks pass on the final layouts: four-state reset and
  clamp checks, memory test, scan shift through all 4 slice and 24 top
  chains, flat timing across the hierarchy in every mode at slow and fast,
  the drop sum of both levels, and the slice's outline (`doc/checks.rst`).
  Each was seen to fail on its planted fault.
- The trigger link protocol was model-checked (`make model`); its four
  counterexamples changed the specification and are bench cases.

Open (in `signoff/pending` with its figure):

- The CI floorplan script, run on the final slice layout, reads 55.1 %
  utilization, 0.1 point over its 52 +/- 3 %. The slice was placed at
  52.1 %; the clock tree, hold and repair buffers and the tie cells added
  the rest. Every other rule of the script passes on both final layouts.

Not run: the kit's extra DRC rules and the density rules on the top, as its
sign-off configuration sets (the extra rules ran on the slice; density on
neither). The slices' power at the top is the planned 65 mW each
(`macro_mw`), since their timing views carry none, so the top's power and
drop figures are estimates for that part.

Known limits that are not misses: the slice is 14,734 cells at synthesis
against the planned 17,000, and the top's own logic 19,728 against 14,000
(both under the locked ceilings; run 08 gives the comparator count of 2). A
drain uploads about one record every 12 to 14 cycles. When a rearm drops a
slice during a drain, the last record sent for it can carry data bytes that
were not read (its header and mask are right). The top's scan-shift hold
stage does not see the functional constraints, so its delay cells can
lengthen a functional path; the final timing and the sign-off show it, and
they pass. In one rebuild the clock-tree stage joined an output FIFO SRAM
to a leaf of the link clock's tree; the stage now takes only a leaf of the
SRAM's own clock, and that layout was never signed off, so whether the
sign-off's equivalence check would have caught the fault is not known. The
flat hold at the fast corner is 20 ps below the top's figure on the slice
views (+0.070 against +0.090 ns). The router leaves 3 markers of its own
after the top's ECO stages, which the sign-off's routing and DRC checks do
not count as violations.

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +0.644 ns | +0.789 ns | 16 |
| Hold, worst corner and mode | >= 0 | +0.042 ns | +0.090 ns | 16 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 16 |
| Placed setup WNS, slow corner, before the clock tree | within 5 % of the period | +0.890 ns | +0.972 ns | 03, 05 |
| Flat timing, every mode, slow and fast | >= 0 | setup +0.644 ns, hold +0.070 ns | | 16 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 16 |
| Probe words recorded | 1000 per 1000 | | 1000 | bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | bench workload |
| Slice shape and utilization | 3:2 at 52 % | 1.501; 52.1 % placed, 55.1 % final (open) | | 03, 16 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 16 |
| Channels and margins | <= 40 um | | 39.84 um | 16 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 16 |
| Power at the workload | | 61.9 mW (capture) | 300.4 mW (drain, slices at 65 mW) | 16 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.028 % VDD_CAP, 0.038 % VSS | 0.40 % VDD_AON, 0.74 % VDD_CAP, 0.86 % VSS | 16 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.90 % (VSS), 0.77 % (VDD_CAP), 0.40 % (VDD_AON) | 16 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 16 |
| Scan chains | <= 1,000 flops, one clock each | 4 x 928 | 5 x 811 and 808 core, 416 link, 97 ring | 16 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 14,734, 2 comparators | 19,728 | 16 |
| Cells in the final layout | | 24,027 | 32,373 | 16 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main rules) | 16 |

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
| `make signoff` | both levels to GDS, the whole sign-off of each and the own checks (about an hour) |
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
| [signoff/pending](signoff/pending) | every open sign-off item with its figure (none) |
