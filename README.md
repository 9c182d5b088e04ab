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
[doc/tru_top_spine.png](doc/tru_top_spine.png) shows closer (run 24).

## Targets and results

The specification's targets are given in the table below with the measured
result and the run that measured it. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and 250 ps setup uncertainty, from extracted
parasitics, by the sign-off command. Every figure comes from run 24, the
layouts of release 2.0.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | >= 0 at 8.333 ns | +1.316 ns | +0.721 ns | 24 |
| Hold, worst corner and mode | >= 0 | +0.044 ns | +0.088 ns | 24 |
| Setup TNS, every mode and corner | 0 | 0 | 0 | 24 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +0.721 ns, hold +0.077 ns (inside the slices), slices flat | 24 |
| clk_lnk 100 MHz, clk_ring 20 MHz, scan shift 25 MHz | met | | met in func_on, func_off, scan_shift | 24 |
| Probe words recorded | 1000 per 1000 | | 1000 | 24, bench workload |
| Probe word to mark in all buffers | <= 8 cycles | | 6 cycles | 24, bench workload |
| Last link beat to armed freeze | <= 11 cycles | | 7 cycles | 24, bench workload |
| Slice outline | 3:2 at 52 % | 1.501; 50.8 % placed, 52.1 % final (51.6 % without spares); die 0.999 of the outline | | 24 |
| Slice keep-out facing the centre | 200 x 200 um | blocked, empty | R0, MY, MX, R180 | 24 |
| Channels and margins | <= 40 um | | 39.84 um | 24 |
| Supply taps, north and south | 6 VDD_CAP, 6 VSS, 4 VDD_AON | | 6, 6, 4 | 24 |
| Power at the workload | | 63.1 mW (capture) | 311.0 mW (drain, slices at 65 mW) | 24 |
| Static drop at the workload's power | 0.6 % slice, 1.0 % top | 0.023 % VDD_CAP, 0.034 % VSS | 0.63 % VDD_AON, 0.46 % VDD_CAP, 0.76 % VSS | 24 |
| Sum of both levels' drops | <= 1.6 % (2 % at 1.25 x) | | 0.80 % (VSS), 0.48 % (VDD_CAP), 0.63 % (VDD_AON) | 24 |
| Routing layers | slice Metal1 to Metal5, top to TopMetal1 | met | met | 24 |
| Scan chains | <= 1,000 flops, one clock each | 5 x 798 (last 794) | 7 x 843 core, 419 link, 97 ring; every functional flop on a chain | 24 |
| Spare cells, about 2 % of the cells | within 150 um of every register | 32 groups, 960 cells, 2.2 %; worst 148.7 um | 48 groups, 1,440 cells, 2.1 %; worst 146.7 um | 24 |
| Cells at synthesis (plan), comparators | 17,000 and 14,000, 1 to 4 | 16,050, 3 comparators | 21,077 | 24 |
| Cells in the final layout | | 22,987 | 35,282 | 24 |
| DRC and LVS | no marker | pass (main and extra rules) | pass (main rules; extra rules ran on their own, no marker) | 24 |
| Coverage, lines and branches | >= 90 % | 99.2 %, 98.1 % | 98.4 %, 97.6 % | 24 |
| Mutants caught, all and control | >= 85 % of 30, 70 % of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | 24 |

## Releases

Each release is named by its commit, as given in the table below. The
figures of a release come from the layouts that `make signoff` builds from
the commit named under "Figures", and the commits between that one and the
release change only documents and run records. A release is rebuilt from a
clean clone of its commit: release 1.2, whose ECO 1 configuration has left
main, is built from `26df47b`.

| Release | Commit | Figures | Changes |
| --- | --- | --- | --- |
| 1.0 | `43de27b` | `2569d79`, run 20 | first release: both levels signed off with the release bars, hand-off views and their check |
| 1.1 | `226cc18` | `7528596`, run 22 | the flow and the hand-off SPEF files extract each corner as sign-off does, a planned core clock trunk at the top, the router's wire loops routed again; setup +0.811 ns and hold +0.104 ns at the top |
| 1.2 | `26df47b` | `6f2e059`, run 23 | ECO 1 on the release 1.1 top: `LINK_ERR` and `LINK_RETURNS` cleared by a ring write, the receive overflow flag on `clk_core`; setup +0.789 ns and hold +0.104 ns at the top |
| 2.0 | `5540cff` | `ffc3a92`, run 24 | a new base of both levels: ECO 1 in the RTL, 80 spare cell groups for metal-only ECOs, every functional flop on a chain; setup +1.316 and +0.721 ns, hold +0.044 and +0.088 ns |

## Status

**Release 2.0 is commit `5540cff`. Both levels pass the sign-off command's whole
run with the release bars (`signoff run --release`) on a clean clone:
SIGNOFF PASS for `tru_slice` (30 checks) and for `tru_top` (31), and every
own check passes (run 24).** The figures above come from the layouts that
`make signoff` builds from commit `ffc3a92` on a clean clone; its layouts
equal those of `67e742c`, where the sign-off record was written, byte for
byte, since the commit between them changed only a check script. The hand-off and its checks ran on
the same clean clone brought forward to `50823d9`, whose changes after
`ffc3a92` are in check scripts and documents only. The RTL is frozen at commit `67f5e9c`, which took ECO 1 into
`rtl/` and `tb/`. CI (`bash .ci/run`, empty HOME) passed on a clean clone of `50823d9` (8
passed, 0 failed, 7.5 minutes on 5 cores).

Closed in release 2.0 (`doc/design_review.rst`, rows SP-1 to SP-12, and
`runs/24_release_2_0.rst`):

- ECO 1 is part of the RTL, the eleven bench runs pass on the RTL and on
  both levels' netlists, and ECO 1's patches, configuration and targets have
  left main; its stage is now the general ECO stage of `doc/eco.rst`
  (incremental route, antenna rounds, timing of the routed wires, chain
  trace), for a later ECO to supply only its edit and settings.
- Spare cells: 32 groups in the slice and 48 at the top, each a scan flop
  with reset, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, inverters, buffers, its
  own tie cells and a diode, derived from the cells that ECO 1 added, 2.2 %
  and 2.1 % of release 1.2's cell area (`doc/floorplan.rst` section 5). Every
  register lies within 150 um of a group (worst 148.7 um in the slice and
  146.7 um at the top), and `make floorplan-final` checks it with counts,
  ties, supply, status, tap clearance and chains, each seen failing on a
  planted case. Of ECO 1's 321 cells, 148 would have fitted the spares
  greedily and 168 at most. The integration notes (section 10) list the
  spares and what a metal-only ECO may change.
- Every functional flop of both levels is on a chain, ECO 1's ten included,
  which `make chain-trace` traces in both final layouts; the spare flops are
  on none.
- The top's `func_on` worst path of releases 1.1 and 1.2, from
  `u_trig_seq.u_pwr_seq.clamp_en_q` through the register file's read
  multiplexer, is traced in run 24 section 4: it is a real single-cycle path,
  long because it runs out to slice 3's clamps and back, and no constraint
  change is justified by the specification; in release 2.0 it reads
  +1.212 ns.
- The before-and-after table against release 1.2 (`make release-table`) is
  in run 24, with every loss over 50 ps traced: the slice's SRAM clock climb
  (fixed in the tree stage) and the top's upload input path
  `up_tready` to `u_merger.u_fifo.commit_ptr[9]`, which synthesis built five
  cells deeper.
- The kit's extra DRC rules ran on both final GDS files (`make drc-extra`
  for the top, 862 rules in 2,172 s; in the slice's whole run with
  `--record`): no marker.

Open: nothing is in `signoff/pending`. `make flow-timing` compares the
release 2.0 layouts and fails on three of its 30 figures, which stay listed
as misses: the slice's `func` hold at slow and typical reads 41 and 30 ps
lower in the flow than in sign-off, and the top's `scan_shift` setup at slow
29 ps lower, where the port budgets count from a reference register that the
layout tool derates early (run 22). The slice's hold gap was not traced.

Not run: density rules at either level, as their sign-off configurations
set. No rehearsal of a metal-only ECO on the spares was run, so the re-tie
and stitch recipes of integration section 10 are untried. The slices' power
at the top is the planned 65 mW each (`macro_mw`), since their timing views
carry none, so the top's power and drop figures are estimates for that part;
the slice's own run reads 63.1 mW.

Known limits that are not misses:

- The top's own logic is 21,077 cells at synthesis against the planned
  14,000 (under the locked ceiling of 28,000). Synthesis gives a different
  netlist at another thread count, so every build is made at 8 threads.
- A drain uploads one record every 13.8 cycles at full change.
- Where only one spare group is in reach (49 % of the slice's registers, 12 %
  of the top's), a fix has one flop and one XOR2 within the rule, so a
  two-flop synchronizer or a wide compare needs longer nets. The top's worst
  register is 3.3 um inside the rule, which a changed placement can break.
- The chain trace has not been seen failing on a chain of two clocks, a fork,
  an inverted path or a chain that ends short, and the ECO stage's stops on a
  moved start cell, antennas left after three rounds and a scene without
  parasitics have not been seen to fail (`doc/checks.rst`, `doc/eco.rst`).
- The top's reset from `u_rst_core` reaches the spine through 20 small
  buffers in a chain, with +2.713 ns of recovery slack (run 24).
- The top's global route ends 47 tracks over the router's reduced capacity
  on 47 gcell edges, all with free tracks; detailed routing leaves no
  violation (run 24).
- At a release the slice's extra bench (`tb/slice_tb.sv`) does not count
  for its coverage and mutants. Without it the slice's release run reads
  98.1 % of branches and 27 of 30 mutants, and with it 98.8 % and 28 of 30
  in its whole run with `--record`.
- `make spare-fit` needs the machine's `z3` command and Python's networkx.

## Building and testing

The required tools are the machine's sign-off command `signoff`, which is
the project's sign-off, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and steps are given in
[tools/README.rst](tools/README.rst). The IHP SG13G2 kit is read from
`$PDK_ROOT` and the platform files from `$FLOW_HOME`. `build/` may be a link
to a cache folder.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci`, about 8 minutes on 5 cores |
| `make place` | both levels synthesized and placed |
| `make final-slice` | the slice to GDS with its LEF and Liberty views |
| `make final-top` | both levels to GDS, the top with the slice's views |
| `make signoff-slice` | the whole sign-off of the slice |
| `make signoff` | both levels to GDS, the whole sign-off of `tru_slice` and `tru_top`, and the own checks (about an hour); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make drc-extra` | the kit's extra DRC rules on both final GDS files, which a release run leaves out |
| `make release-table` | this release's sign-off figures against release 1.2's (`runs/release_1_2_figures.csv`) |
| `make handoff` | the hand-off views, constraints by mode, pin orders and drop reports of both levels |
| `make handoff-check handoff-selftest` | each hand-off constraint file timed on its own, and the check's planted faults |
| `make flow-timing flow-timing-selftest` | the flow's worst slacks of every mode and corner against the sign-off's, and a planted nominal SPEF |
| `make -k checks checks-selftest` | the project's own checks beside sign-off, and their planted faults (`doc/checks.rst`) |
| `make floorplan-final spare-fit` | the floorplan and spare rules on both final layouts, and the count of ECO 1's cells that the spares would hold |
| `make chain-trace chain-trace-selftest` | every scan chain traced in both final layouts, and its planted faults |
| `make eco-final ECO=NAME` | a later ECO as a stage on a final layout (`doc/eco.rst`) |
| `make clock-domains-check` | the clock of every clock pin across the tree stage, both levels |
| `make clock-domains-selftest eco-hold-guard-selftest` | the two stage guards stopping on planted faults |
| `make model` | the Murphi model of the trigger link (outside CI) |

`make ci` runs, and tallies, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the slice's flow through global
placement with its constraint, macro and supply checks, the equivalence of
that netlist with the RTL, the early constraint checks of both levels and
the floorplan and spare rules with their failing cases.

## Documents

| Document | Contents |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: units, clocks, modes, budgets, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports, formats and registers, to verify from |
| [doc/integration.rst](doc/integration.rst) | integration notes, power sequence, test mode |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/eco.rst](doc/eco.rst) | the ECO method, with ECO 1 of release 1.2 as its worked case |
| [doc/constraints.rst](doc/constraints.rst) | constraints by mode, budgets and exceptions |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid, clock and spare cell derivations |
| [doc/checks.rst](doc/checks.rst) | the project's own checks and their results |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [model/README.rst](model/README.rst) | the link model and its findings |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
| [signoff/pending](signoff/pending) | every open sign-off item with its figure (none) |
