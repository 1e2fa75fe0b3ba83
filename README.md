# Yucca-BF

Yucca-BF is the separable receive beamformer of a 3-D ultrasound SoC, one
instance for each 256-channel quadrant of a sub-array matrix probe. It takes
coarse-delayed 12-bit RF beats of 16 channels, interpolates each channel to a
quarter sample, weighs it with a trimmed Hanning window and sums each probe
row into two azimuth partial beams (row pass). The partial beams are
corner-turned through eight 256x64 SRAM banks, and the column pass sums them
across the 16 rows at per-row delays into `LINES` volume lines per transmit.
Delay profiles and windows come from three profile SRAMs and a zone table,
loaded through a request/acknowledge register port. The block is hardened
flat as `yucca_bf` on ASAP7 at 1.0625 GHz (941 ps), in two parts from one
RTL: the four-line part (`LINES` = 4, level `yucca_bf`) and, from release
3.0 on, the eight-line part (`LINES` = 8, level `yucca_bf_lines8`), each in
an outline of its own. The parts share module name, ports and pin order, and
a chip places one of them, never both.

![layout](doc/layout.png)

The picture is the routed four-line part of release 4.1, drawn by
`make picture` (transpose banks in the north-east, profile SRAMs and zone
table in the north-west, beat and line buses on the south edge, spare cell
groups in green). The eight-line part is drawn in `doc/layout_lines8.png`
(`make PART=yucca_bf_lines8 picture`).

## Releases

**Release 4.1: commit c55f5c9, four-line part SIGNOFF PASS, eight-line
part SIGNOFF PASS** with the release bars. Release 4.1 corrects two faults
of the register port in both parts: an answer that the core has given is
kept through a core reset, where release 4.0 could answer `ctrl_err` 0
with data 0, and an `in_start` offered on the fourth core edge after a
steering write's request is seen waits for the write, where release 4.0
accepted it and mixed two steering sets in one transmit
(`doc/interface.rst`, Resets and Hold-off; `doc/specification.rst`,
Release 4.1). The bench tests `reset_answer` and `steer_start` fail on the
release 4.0 RTL and pass. Both parts were laid out again by the release 4.0
flow with the same outlines, spare groups and revision ties; `ID` still
reads 0x59420104 and 0x59420108. The record runs of both parts on 8dc00e9
ended SIGNOFF PASS (`runs/closure_4_1.rst`), and a fresh clone of c55f5c9
with an empty build folder ran the release sign-off of both parts side by
side: SIGNOFF PASS for both, 30 checks each with every fault (twelve), goal
and recorded figure met, final DEFs equal to the record runs', in 31 and 33
minutes (`runs/release_4_1.rst`). The commits after c55f5c9 change only
documents, run records, the report target `scan-en-slew` and the set-up
bench `tests/reset_setup_tb.sv`, a second bench that tests the set-up after
a core reset (`doc/verification.rst`, Set-up bench). The sign-off of both
parts on 0b4fed7, which adds that bench, ended SIGNOFF PASS without the
release bars, with the figures of release 4.1 (`runs/reset_setup.rst`).

**Release 4.0: commit f7fc9a1, four-line part SIGNOFF PASS, eight-line
part SIGNOFF PASS** with the release bars. Release 4.0 lays out both parts again in
their frozen outlines with spare cells for metal-only changes and the
`REVISION` field of `ID` set by tie cells that a metal change can swap
(`doc/specification.rst`, Release 4.0). Nothing seen at the ports or
registers changes: `ID` reads 0x59420104 and 0x59420108 as before. The
four-line part holds 89 spare groups (1,335 cells, 176.5 um2) and the
eight-line part 98 (1,470 cells, 194.3 um2), on a 20 um grid, in every
macro-pair channel and around the register port, line output and beat
input; `make handoff` adds the tables `spare_cells.tsv` and
`revision_ties.tsv`. The SRAM clock paths may start at the clock port with
repeaters, so every routed SRAM clock leads its registers, banks 2 and 3 of
the eight-line part included. The record runs of both parts on fbc9856
ended SIGNOFF PASS (`runs/closure_4_0.rst`), and a fresh clone of f7fc9a1
with an empty build folder ran the release sign-off of both parts side by
side (`make signoff-yucca_bf SIGNOFF_FLAGS=--release` and the same for
`yucca_bf_lines8`): SIGNOFF PASS for both, 30 checks each with every fault
(twelve), goal and recorded figure met, final DEFs equal to the record
runs', in 71 and 77 minutes (`runs/release_4_0.rst`). The commits after
f7fc9a1 change only documents and run records.

**Release 3.0: commit 4cef477, four-line part SIGNOFF PASS, eight-line
part SIGNOFF PASS** with the release bars. Release 3.0 adds the eight-line
part beside the four-line part of release 2.0 (`doc/specification.rst`,
Release 3.0). The four-line part is release 2.0's design unchanged: its
synthesized netlist is byte-identical to release 2.0's, and its layout
rebuilds to the same final DEF (md5 89faac92). The eight-line part is the
same RTL with `LINES` = 8 (`ID` 0x59420108), in an outline of 250.128 x
168.480 um derived from its first placed netlist at 52%
(`runs/synth_lines8.rst`, `runs/closure_lines8.rst`). The immediate
assertions of the RTL became plain checks that the sign-off bench runs. A
fresh clone with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--release` for both parts twice: on 26be2ea the eight-line
part failed one fault entry, whose make call rebuilt the layout in
sign-off's copy of the large build; that entry was fixed in 4cef477, and
the second run, on 4cef477, ended SIGNOFF PASS for both parts in 148
minutes, 30 checks each with every fault, goal and recorded figure met
(`runs/release_3_0.rst`). Release 3.0 is rebuilt from 4cef477.

**Release 2.0: commit 4f9664d, SIGNOFF PASS** with the release bars. Release
2.0 is a full implementation on release 1.0's floorplan (outline, macro
placement, pin order, power grid and scan structure) from release 1.1's RTL,
bench, model and wrap proof. It gates each SRAM clock so that it runs only
in the cycles of an access (`doc/specification.rst`, SRAM clock gating).
Power at the workload fell from 73.99 mW to 42.39 mW, against a goal of at
most 48 mW (`runs/power_2_0.rst`). Its release run took 61 minutes
(`runs/release_2_0.rst`).

**Release 1.1: commit 01286f3, SIGNOFF PASS** with the release bars.
Release 1.1 added the transmit count register `TX_COUNT` and the revision
field of `ID` (`doc/interface.rst`, Transmit count) as an ECO on release
1.0's routed layout (`runs/eco1.rst`). A fresh clone of 01286f3 with an
empty build folder ran `make signoff SIGNOFF_FLAGS=--release` once, in 130
minutes: release 1.0 rebuilt exactly, and both ended SIGNOFF PASS
(`runs/release_1_1.rst`).

**Release 1.0 (the base): commit ce040f1, SIGNOFF PASS** with the release
bars (`runs/release_1_0.rst`).

Release 1.1's ECO flow is no longer on main, so releases 1.0 and 1.1 are
rebuilt from their own commits. In a clone with an empty build folder, run
`git checkout ce040f1` or `git checkout 01286f3`, then `make signoff`
(`SIGNOFF_FLAGS=--release` for the release bars). At 01286f3 this builds
release 1.0 and then release 1.1 on its layout. Releases 2.0 and 3.0 are
rebuilt in the same way from 4f9664d and 4cef477, and release 4.0 from
f7fc9a1; main builds release 4.1.

## Targets and results

The figures of both parts come from the record runs of release 4.1
(`make PART=... part-signoff SIGNOFF_FLAGS=--record` on 8dc00e9,
`runs/closure_4_1.rst`) and were met again by the release run
(`runs/release_4_1.rst`) unless the last column says otherwise. Timing,
power and drop that touch an SRAM rest on the kit's typical-only SRAM views
and are estimates.

| Target | Limit | Four-line part | Eight-line part | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | +36.8 ps worst slack, both modes | +30.6 ps | record run |
| Hold at FF and SS | 8 ps uncertainty | +11.0 ps (FF), +29.4 ps (SS) | +10.8 ps, +29.0 ps | record run |
| Control clock | 10 ns, 300 ps uncertainty | met | met | record run |
| Beat bus input delay | 380 ps | met from the mean clock arrival | met | record run |
| Line bus output delay | 470 ps | met from the mean clock arrival, +221.0 ps at SS | met, +211.2 ps | record run |
| Control port delays | 4.5 ns in and out | met | met | record run |
| Row beat to transpose write | at most 16 cycles | at most 16, checked in `bf_transpose` in every bench run (sign-off bench included) | the same | record run (bench) |
| Transpose read with 8:1 select | one cycle | SRAM read, then a registered select for each of the two lanes | the same for each of the four lanes | RTL |
| Sustained input | 500 beats per 1,000 cycles | 500 (locked goal) | 500 (locked goal) | record run (bench `test=workload`) |
| `in_ready` hold-off with `out_ready` at 1 | the Hold-off table of `doc/interface.rst` | 0 back to back, 1 after an idle cycle, 33 in a steering write, 2,725 after an early end | the same, 2,724 after an early end | record run (bench) |
| `TX_COUNT` lag | two `clk_core` cycles (`doc/interface.rst`) | every read judged, 536 reads | the same | record run (bench) |
| SLVT share | at most 35% | 5.3% at synthesis, 3.6% in the final netlist, spares included | 4.4%, 3.2% | `make checks` |
| Banned cells | zero | zero at synthesis and at every layout checkpoint, spares included | zero | `make checks` |
| Starting utilization | 52% | 52.13% at the floorplan (52.59% with the spares) | 51.85% (52.33%) | `make checks` |
| Die area | at most 40,140 um2 (four-line), 42,142 um2 (eight-line), locked goals | 40,139 um2 | 42,141.6 um2 | record run |
| Static IR drop | 2.5% per rail, SRAMs at 2 mW | 0.70% (VDD), 1.05% (VSS) | 0.64%, 0.66% | record run |
| Signals on M1 to M7 | M8 and M9 power only | met | met | record run |
| DRC, LVS | no class beyond a stock block's | clean; DRC on 271 of 425 windows (release run and seeds 1 to 6) | clean; DRC on 287 of 442 windows | release run and `--seed` runs |
| Power at the workload, TT | at most 48 mW (locked goal) | 42.83 mW | 46.07 mW | record run (`runs/closure_4_1.rst`) |
| SRAM clock lead | about 60 ps over the capturing registers | 45 to 156 ps at SS, 35 to 93 ps at FF, routed | 43 to 138 ps at SS, 33 to 78 ps at FF | `make handoff` |
| Coverage, mutants | the sign-off's bars | 100% lines, 99.6% branches; 27 of 30, 19 of 20 | 100%, 99.8%; 27 of 30, 19 of 20 | record run |
| Cells | about 50,000 placed (estimate) | 66,349 synthesized, 75,060 placed, of them 1,335 spares | 71,782, 81,026, 1,470 spares | record run |
| Spare cells | groups of 15 about every 20 um, in every macro-pair channel, around the register port, line output and beat input | 89 groups, 98.9% of logic cells within 15 um, the farthest 32.0 um | 98 groups, 98.9%, 31.7 um | `make checks`, `scripts/spare_reach.py` |

Both parts place more cells than the estimate because the generator is about
21,000 cells against its 8,000 estimate (`runs/synth_lines.rst`) and the tap
history adds about 8,000 cells, the third carry sample of every row and the
selects in front of the row pass's history registers. The eight-line part
adds about 5,700 synthesized cells in the column lanes, the generator's
column side and the transpose read selects (`runs/synth_lines8.rst`).
`runs/cell_census.rst` counts every placed cell of release 1.0 by purpose
and unit, and `make census` does so for any build.

## Open points

- The four-line part places 75,060 cells and the eight-line part 81,026,
  1,335 and 1,470 of them spares, against the estimate of about 50,000, for
  the reasons above.
- Timing, power and drop that involve the SRAMs rest on the kit's
  typical-only views and are estimates. The SRAMs are black boxes in DRC and
  LVS.
- The sign-off DRC samples windows. The release run and seeds 1 to 6
  checked 271 of the four-line part's 425 windows and 287 of the eight-line
  part's 442, all clean; the other 154 and 155 were not checked
  (`runs/release_4_1.rst`).
- Spare reach: 806 (four-line) and 858 (eight-line) logic cells lie more
  than 15 um from a spare group, most of them in the rows of about 1 um
  between the transpose macro columns, where no group fits; the farthest is
  32.0 um away (`runs/closure_4_1.rst`).
- The `clk_core` pin drives the tap buffers of the eight banks' SRAM gates,
  which start at the port in both parts: its capacitance in the timing views
  is 21.5 fF, and the mean register clock arrival (294.9 and 294.2 ps at SS)
  is about 33 ps later than in release 3.0 (`doc/integration.rst`).
- Four mutants survive the bench without changing any port, in both parts
  (`doc/verification.rst`, Mutants and Release 4.0): `!request_sync` stuck
  at 0 in `bf_ctrl_core`, `stage_valid | hist_valid` stuck at 0 in
  `row_busy`, bank 0's next write enable stuck at 1 in `bf_transpose`, which
  only opens that bank's clock gate in write slots without a write, and the
  read gate of `REVISION` bit 6 with its address input at 0, which cannot
  change the bit while it reads its tie-low. Release 4.1 adds only the
  tests of its own faults, so they stay.
- The set-up after a core reset alone is tested by the set-up bench, which
  the sign-off command runs only in its coverage and mutants checks and
  leaves out at a release (`runs/reset_setup.rst`). The main bench file is
  locked and none of its tests needs that set-up. In the four-state
  simulator the bench's power-on transmit reads tables that were never
  written, and the RTL's transpose check reports the unknown values, so the
  bench is run in Verilator only.
- The next power lever is the row pass's flip-flops gated to beat cycles,
  about 1.1 to 1.3 mW by estimate (`runs/power_3_0.rst`); both parts meet
  the goal without it.
- The wrap of `TX_COUNT` from 0xFFFF to 0 is shown by a bounded proof of 80
  steps at one clock ratio on the four-line RTL, not by a run (`make
  proof`). `TX_COUNT` does not depend on `LINES`.
- The comparison of the final netlists with the RTL is not a full proof:
  308 and 376 compare points rest on random runs.
- The tables must keep each channel's coarse delay from falling, or rising by
  more than one sample, from one sample time to the next
  (`doc/interface.rst`, Row pass). Outside that rule the interpolation is off
  by up to the size of the step, as specified.
- `scan_en` is held constant in both sign-off modes, so its arcs in the shift
  views (a 4.0 ns budget that the project sets) are not signed off, and the
  sign-off's slew check does not see its tree. `make scan-en-slew` lifts the
  constants on the hand-off netlist at SS: the worst `SE` pin slew is 205.9 ps
  (four-line) and 178.7 ps (eight-line) against 320 ps, and no pin of the
  block is over the limit.

## Hand-off

`make handoff` writes the views of each part, the four-line layout in
`build/pnr/` into `build/handoff/` and the eight-line layout in
`build/pnr_lines8/` into `build/handoff_lines8/`, with the same file names.
`doc/integration.rst` describes each file and the figures that chip
integration budgets with (clock insertion, hold margin, static drop by rail,
power), and what differs for the eight-line part. The target fails if a
folder differs from that list. The hand-off of release 1.0 or 1.1 is rebuilt
from its commit.

| View | Files |
|---|---|
| layout | `yucca_bf.gds` |
| abstract | `yucca_bf.lef` |
| timing, by mode and corner | `yucca_bf_func_ss.lib`, `yucca_bf_func_ff.lib`, `yucca_bf_shift_ss.lib`, `yucca_bf_shift_ff.lib` |
| netlist | `yucca_bf.v` |
| parasitics | `yucca_bf_ss.spef`, `yucca_bf_ff.spef` |
| constraints by mode, standalone | `yucca_bf.func.sdc`, `yucca_bf.shift.sdc` |
| pin order | `pin_order.txt` |
| scan chains | `scan_chains.tsv` |
| spare cells, revision ties (release 4.0) | `spare_cells.tsv`, `revision_ties.tsv` |
| approved cell list and its rules | `approved.txt`, `cell_list.rst` |

## Sign-off configuration

Each part has its own configuration: `signoff/yucca_bf.toml` (four-line)
and `signoff/yucca_bf_lines8.toml` (eight-line). Each includes the locked
limits of its name (`signoff/yucca_bf.limits.toml`,
`signoff/yucca_bf_lines8.limits.toml`) unchanged, and `signoff/block.toml`,
which holds the entries that both parts share. The locked limits give the functional ports budgets in the `func`
mode only, the scan port in the `shift` mode only, and the resets none, while
the constraints drive, load and time every port in both modes. The
configuration therefore adds port entries that repeat the locked figures for
the other mode and give the resets the data ports' driver and load; none is
looser than a locked figure. It also lists the clock-domain crossings (two
reset synchronizers, the synchronized request, acknowledge and status
levels, and the held request and answer data), the scan ports inserted
after synthesis. Each configuration lists twelve faults on its own build,
each planting a bad input from `tests/cases/` under one of the project's own
checks, which must then fail (five of them need a layout and run only with
`--release`; three are bad copies of the RTL that the plain checks must
stop; two, from release 4.0, remove a revision tie and resize a spare cell).
`signoff/block.toml` says how structure, equivalence and the `rtl`
comparison treat the spare cells and revision ties, and lists the set-up
bench as a second bench, which coverage and mutants run. The locked limits hold goals for the bench rate and the power for
both parts, and the die area for the four-line part.

## Building

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, OpenSTA
(`sta`) for the read-back of the hand-off constraints, and the `signoff`
command, which judges the result.

Every target builds the four-line part unless `PART=yucca_bf_lines8` is
given; the part's folders, design description, configuration and outline
come from `flow/parts/PART.mk`.

| Command | Result |
|---|---|
| `make synth` | approved cell list and the synthesized netlist in `build/synth/` (`build/synth_lines8/`) |
| `make place` | floorplan, power grid, scan, placement in `build/pnr/` (`build/pnr_lines8/`) |
| `make finish` | clock tree with the SRAM clock gates and their buffers, routing, post-route repair, GDS, netlist, SPEF, LEF, Liberty views of both modes and the standalone constraints |
| `make handoff` | both parts' hand-off views, the scan chain tables, and the read-back of the constraints at both corners (`make handoff-part` for one part) |
| `make handoff-sdc-broken` | the read-back on broken functional constraints, which must fail |
| `make proof` | the bounded proof on the RTL that `TX_COUNT` wraps from 0xFFFF to 0 |
| `make census` | the cells of the synthesized and the final netlist by purpose and unit, in `build/pnr/reports/census.txt` |
| `make checks` | the project's own checks on the built layout: cells at every checkpoint, floorplan and scan targets, strict constraints, SRAM clock gates, scan shift, four-state reset, revision ties, spare cells, the revision change in metal |
| `make rtl-checks` | the bench in the simulator on the RTL with its plain checks (`make rtl-check-fault RTL_FAULT=NAME` on a bad copy) |
| `make check-sram-clocks` | every SRAM clock pin of the final netlist driven through a `BUFx8` of its own from a clock gate of its own |
| `make check-rev-ties` | the 16 revision ties and the read-gate input of each `REVISION` bit in the synthesized netlist (`REV_TIE_NETLIST=` for another) |
| `make check-spares` | the spare cells of the final layout against `flow/spares.tsv` and the placement table; writes the hand-off spare table (`make check-spares-fault` on a copy with one spare resized) |
| `make rev-metal-change` | gate-level run of copies of the final netlist, unchanged and with one `REVISION` bit's read-gate input moved to its other tie |
| `make signoff` | both parts, one after the other, from a clean checkout: the flow, the hand-off, the project's own checks and the full sign-off run (`SIGNOFF_FLAGS=--release` for a release; `make signoff-yucca_bf_lines8` for one part) |
| `make ci` | the test command: for the four-line part the flow through global placement with the SRAM clock check, bench with coverage, mutants and the faults that need no layout, the wrap proof, equivalence and the early sign-off; for the eight-line part its synthesis, its SRAM clock check and its bench |

`.ci/run` installs what the build needs and runs `make ci`. `build/` is
expected to be a link to a scratch folder; nothing under it is committed.

## Documents

- `doc/specification.rst`: the plan, with clocks, units, budgets and floorplan
- `doc/interface.rst`: ports and registers, to the bit
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the testbench and its runs
- `doc/integration.rst`: notes for chip integration
- `doc/cell_list.rst`: each rule of the approved cell list and the cells it removes
- `tools/README.rst`: the tools, their versions and which runs each step
