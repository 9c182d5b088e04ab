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

The top as routed for release 1.1: the four slices in R0, MY, MX and R180
around the spine, with the two output FIFO SRAMs at its east end (run 22).
ECO 1 added and removed cells in the spine only, as
[doc/tru_top_eco1.png](doc/tru_top_eco1.png) shows (run 23).

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command. Release 1.2 is the slice of release 1.1
and the top after its functional ECO 1 (`doc/eco.rst`): the slice's figures
come from run 22 and its release run in run 23, the top's from run 23.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +1.322 ns | +0.789 ns | 22, 23 |
| Hold, worst corner and mode | >= 0 | +0.059 ns | +0.104 ns | 22, 23 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 22, 23 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +0.789 ns, hold +0.061 ns (inside the slices), slices flat | 23 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 23 |
| Probe words recorded | 1000 per 1000 | | 1000 | 23, bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | 23, bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | 23, bench workload |
| Slice outline | 3:2 at 52 % | 1.501; 50.3 % placed, 51.9 % final; die 1.001 of the outline | | 22 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 22 |
| Channels and margins | <= 40 um | | 39.84 um | 22 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 22 |
| Power at the workload | | 64.1 mW (capture) | 310.9 mW (drain, slices at 65 mW) | 22, 23 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.025 % VDD_CAP, 0.034 % VSS | 0.63 % VDD_AON, 0.46 % VDD_CAP, 0.76 % VSS | 22, 23 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.79 % (VSS), 0.48 % (VDD_CAP), 0.63 % (VDD_AON) | 23 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 22, 23 |
| Scan chains | <= 1,000 flops, one clock each | 5 x 798 (last 794) | 7 x 842 core, 416 link, 97 ring; 10 ECO flops off the chains | 22, 23 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 16,050, 3 comparators | 20,996 | 22, 23 |
| Cells in the final layout | | 22,617 | 33,895 | 22, 23 |
| ECO 1: cells added, removed, moved; nets rerouted | goals from the estimate | | 321, 113, 0; 758 | 23 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main rules; extra rules on release 1.1 in run 22) | 22, 23 |
| Coverage, lines and branches | >= 90 % | 99.2 %, 98.1 % | 98.4 %, 97.6 % | 22, 23 |
| Mutants caught, all and control | >= 85 % of 30, 70 % of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | 22, 23 |

## Releases

Each release is named by its commit, as given in the table below. The
figures of a release come from the layouts that `make signoff` builds from
the commit named under "Figures", and the commits between that one and the
release change only documents and run records.

| Release | Commit | Figures | Changes |
| --- | --- | --- | --- |
| 1.0 | `43de27b` | `2569d79`, run 20 | first release: both levels signed off with the release bars, hand-off views and their check |
| 1.1 | `226cc18` | `7528596`, run 22 | the flow and the hand-off SPEF files extract each corner as sign-off does, a planned core clock trunk at the top, the router's wire loops routed again; setup +0.811 ns and hold +0.104 ns at the top |
| 1.2 | `26df47b` | `6f2e059`, run 23 | ECO 1 on the release 1.1 top: `LINK_ERR` and `LINK_RETURNS` cleared by a ring write, the receive overflow flag on `clk_core`; setup +0.789 ns and hold +0.104 ns at the top |

## Status

**Release 1.2 is commit `26df47b`. All three configurations pass the sign-off
command's whole run with the release bars (`signoff run --release`) on a
clean clone: SIGNOFF PASS for `tru_slice` (30 checks), for the release 1.1
top `tru_top` (31) and for the ECO's top `tru_top-eco1` (32), and every own
check passes on both tops (run 23).** The figures above
come from the layouts that `make signoff` builds from commit `6f2e059` on a
clean clone, the release runs of run 23, and the project's own checks on
those layouts. The release 1.1 RTL is frozen at commit `a6cb0de`, and the
release 1.1 scripts are unchanged, so `make final-top` rebuilds the release
1.1 database. ECO 1's RTL and testbench changes are the patches in `eco/`,
which `make eco1-sources` applies to a copy under `build/eco1`, and its
layout is a scripted stage on the release 1.1 database (`make final-eco1`).
The commits after `6f2e059` change only documents and run records.
CI (`bash .ci/run`, empty HOME) passed on a clean clone of `26df47b`
(10 passed, 0 failed, 9.9 minutes, of which the ECO's bench, coverage and
mutants took 4.5).

Closed in release 1.2 (`doc/design_review.rst`, rows E1-1 to E1-11, and
`runs/23_eco1_release_1_2.rst`):

- The five fields of `LINK_ERR` and `LINK_RETURNS` are write-one-to-clear
  (`doc/interface.rst` section 7.3), and every meeting of a clear with an
  increment, a saturated count, another field, each reset and a stopped
  `clk_lnk` is in section 10 with its case in the bench run `linkclear`.
- The receive overflow flag is kept on `clk_core`, set through a toggle
  that changes again only once the core's copy has come back, so a clear
  never waits on `clk_lnk` and any number of overflows sets the flag.
- The ECO is signed off as `tru_top-eco1` with the locked top limits, a
  frozen table on the release 1.1 database (pins, pin order, outline,
  placement and clock tree) and goals on the cells and nets it changes.
- The hand-off views of the top come from the ECO's layout
  (`doc/integration.rst` section 8).

Open: nothing is in `signoff/pending`. Three of the 30 flow and sign-off
timing figures of release 1.1 lie 20 to 33 ps apart, where the layout tool's
timer and the sign-off's differ (run 22), and the ECO's `func_on` setup at
slow reads 29 ps better in the flow than in sign-off (run 23), at the same
NOR gate with a held input. `make flow-timing` compares the release 1.1
layouts only.

Not run: density rules at either level, as their sign-off configurations
set, and the kit's extra DRC rules on the ECO's GDS (run on release 1.1 in
run 22, no marker). The slices' power at the top is the planned 65 mW each
(`macro_mw`), since their timing views carry none, so the top's power and
drop figures are estimates for that part; the slice's own run reads 64.1 mW.

Known limits that are not misses:

- The top's own logic is 20,996 cells at synthesis against the planned
  14,000 (under the locked ceiling of 28,000).
- A drain uploads one record every 13.8 cycles at full change.
- The ten flops that ECO 1 adds are off the scan chains, so a scan test
  does not cover their input logic (`doc/integration.rst` section 5).
- The ECO stage's stops on a moved start cell and on a macro in a copied
  cone have not been seen to fail, and the proof that lets one leaf of
  `rsp_rdata[24]` be moved rather than its cone copied runs on an open SAT
  solver; the final netlist is proved by the equivalence checker and by
  sign-off (`doc/checks.rst` section 13, `tools/README.rst`).
- `make flow-timing` exits with a failure on the three release 1.1 figures
  above, which stay listed as misses.
- Repair still moves data cells off the supply rails that sag most, so the
  top's data paths, and its setup, still move with the power grid (run 21).
- The core clock passes 14 to 16 cells to the top's registers, where the
  tree of release 1.0 had 12, and their arrivals spread over 0.178 ns
  against 0.117 ns (run 22).
- The top's global route of release 1.1 ends 23 tracks over the router's
  reduced capacity on 22 gcell edges, all with free tracks; detailed
  routing leaves no violation (run 22), and the ECO's incremental route
  none either (run 23).
- At a release the slice's extra bench (`tb/slice_tb.sv`) does not count
  for its coverage and mutants. Without it the slice's release run reads
  98.1 % of branches and 27 of 30 mutants, and with it 98.8 % and 28 of 30
  in its whole run of run 22.

## Building and testing

The required tools are the machine's sign-off command `signoff`, which is
the project's sign-off, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and steps are given in
[tools/README.rst](tools/README.rst). The IHP SG13G2 kit is read from
`$PDK_ROOT` and the platform files from `$FLOW_HOME`. `build/` may be a link
to a cache folder.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci`, about 10 minutes (16 on 5 cores) |
| `make place` | both levels synthesized and placed |
| `make final-slice` | the slice to GDS with its LEF and Liberty views |
| `make final-top` | both levels to GDS as of release 1.1, the top with the slice's views |
| `make eco1-sources` | ECO 1's patches in `eco/` applied to a copy of `rtl/` and `tb/` under `build/eco1` |
| `make synth-eco1 eco1-estimate` | the patched copy synthesized, and the ECO's cells and nets counted before layout |
| `make final-eco1` | ECO 1 as a stage on the release 1.1 top, to GDS with its views, figures and picture |
| `make eco1-equivalence eco1-chains-selftest` | the ECO's final netlist proved against the patched RTL, and the chain check failing on two swapped flops |
| `make signoff-slice` | the whole sign-off of the slice |
| `make signoff` | the slice, the release 1.1 top and ECO 1 to GDS, the whole sign-off of `tru_slice`, `tru_top` and `tru_top-eco1`, and the own checks on release 1.1 and on the ECO (about an hour and a half); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | the hand-off views, constraints by mode, pin orders and drop reports of release 1.2 (the top from the ECO's layout) |
| `make handoff-check handoff-selftest` | each hand-off constraint file timed on its own, and the check's planted faults |
| `make flow-timing flow-timing-selftest` | the flow's worst slacks of every mode and corner against the sign-off's, and a planted nominal SPEF |
| `make -k checks` | the project's own checks beside sign-off (`doc/checks.rst`) |
| `make eco1-checks` | the same checks and the floorplan rules on the ECO's layout |
| `make clock-domains-check` | the clock of every clock pin across the tree stage, both levels |
| `make clock-domains-selftest eco-hold-guard-selftest` | the two stage guards stopping on planted faults |
| `make model` | the Murphi model of the trigger link (outside CI) |

`make ci` runs, and tallies, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels and on ECO 1's configuration after
applying its patches, the slice's flow through global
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
| [doc/eco.rst](doc/eco.rst) | ECO 1: the change, its crossing, scan and implementation |
| [doc/constraints.rst](doc/constraints.rst) | constraints by mode, budgets and exceptions |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid and clock derivations |
| [doc/checks.rst](doc/checks.rst) | the project's own checks and their results |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [model/README.rst](model/README.rst) | the link model and its findings |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
| [signoff/pending](signoff/pending) | every open sign-off item with its figure (none) |
