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
flat as `yucca_bf` on ASAP7 at 1.0625 GHz (941 ps) with `LINES` = 4.

![layout](doc/layout.png)

The picture is the routed block of release 1.0, drawn by `make picture`
(transpose banks in the north-east, profile SRAMs and zone table in the
north-west, beat and line buses on the south edge). Release 1.1 adds 134
cells beside the register port's control units and the line output.

## Releases

**Release 2.0 is being built on main and is not yet signed off.** It aims at
lower power. In release 1.0 every SRAM clock pin toggled in every cycle, and
the SRAM clocks took 35.9 mW of the block's 73.96 mW at the workload. Release
2.0 gates each SRAM clock so that it runs only in the cycles with the chip
enable high (`doc/specification.rst`, SRAM clock gating), and the sign-off
limits now carry a goal of at most 48 mW at the workload, TT. It is a full
implementation on release 1.0's floorplan, from release 1.1's RTL, bench,
model and wrap proof, which are the sources in `rtl/`, `tb/` and `model/`.
The register map is release 1.1's, so `ID` stays 0x59420104.

**Release 1.1: commit 01286f3, SIGNOFF PASS** with the release bars.
Release 1.1 adds the transmit count register `TX_COUNT` and the revision
field of `ID` (`doc/interface.rst`, Transmit count) as an ECO on release
1.0's routed layout (`runs/eco1.rst`). A fresh clone of 01286f3 with an
empty build folder ran `make signoff SIGNOFF_FLAGS=--release` once, in 130
minutes. It rebuilt release 1.0 exactly, which ended SIGNOFF PASS, made the
ECO and judged it: SIGNOFF PASS, 31 checks, with every fault and goal met
(`runs/release_1_1.rst`). An earlier release run of 30129d9, whose design
and layout are the same, failed one fault entry of the project's own, which
was corrected before this run.

**Release 1.0 (the base): commit ce040f1, SIGNOFF PASS** with the release
bars (`runs/release_1_0.rst`). The release 1.1 run rebuilt its final layout
identical to ce040f1's.

Release 1.1's ECO flow is no longer on main, so releases 1.0 and 1.1 are
rebuilt from their own commits. In a clone with an empty build folder, run
`git checkout ce040f1` or `git checkout 01286f3`, then `make signoff`
(`SIGNOFF_FLAGS=--release` for the release bars). At 01286f3 this builds
release 1.0 and then release 1.1 on its layout.

## Targets and results

The measured figures below are those of the signed-off releases 1.1 and 1.0.
Release 1.1's come from its release run (`release_1_1_pass` in
`runs/runs.csv`) and the runs that recorded its figures (`eco1`), as the
last column says, and release 1.0's are in `runs/release_1_0.rst`. Timing,
power and drop that touch an SRAM rest on the kit's typical-only SRAM views
and are estimates.

| Target | Limit | Measured, release 1.1 | Measured, release 1.0 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | +32.7 ps worst slack, both modes | +32.7 ps | release 1.1 |
| Hold at FF and SS | 8 ps uncertainty | +10.2 ps (FF), +26.3 ps (SS) | the same | release 1.1 |
| Control clock | 10 ns, 300 ps uncertainty | met | met | release 1.1 |
| Beat bus input delay | 380 ps | met from the mean clock arrival | met | release 1.1 |
| Line bus output delay | 470 ps | met from the mean clock arrival | met | release 1.1 |
| Control port delays | 4.5 ns in and out | met | met | release 1.1 |
| Row beat to transpose write | at most 16 cycles | at most 16, asserted in `bf_transpose` in every bench run | the same | release 1.1 (bench) |
| Transpose read with 8:1 select | one cycle | SRAM read, then a registered select | the same | RTL, adcc520 |
| Sustained input | 500 beats per 1,000 cycles | 500 (locked goal) | 500 | release 1.1 (bench `test=workload`) |
| `in_ready` hold-off with `out_ready` at 1 | the Hold-off table of `doc/interface.rst` | as release 1.0 | 0 back to back, 1 after an idle cycle, 32 in a steering write, 2,724 after an early end | release 1.1 (bench) |
| `TX_COUNT` lag | two `clk_core` cycles (`doc/interface.rst`) | every read judged; beats taken on E+1 or earlier counted, E+2 or later not | (no register) | release 1.1 (bench `test=tx_count_lag`) |
| SLVT share | at most 35% | 5.5% at synthesis, 3.1% in the final netlist | 6.1%, 3.1% | release 1.1 (`make eco-checks` at 01286f3) |
| Banned cells | zero | zero in the patched synthesis and at every ECO checkpoint | zero | release 1.1 (`make eco-checks` at 01286f3) |
| Starting utilization | 52% | 51.99% at release 1.0's floorplan, which the ECO keeps | 51.99% | release 1.0 |
| Die area | at most 40,140 um2 (locked goal) | 40,139 um2, outline frozen | 40,139 um2 | release 1.1 |
| ECO goals of release 1.1 | 0 cells moved, 0 removed, at most 250 added | 0, 0, 134 | (no ECO) | release 1.1 |
| Static IR drop | 2.5% per rail, SRAMs at 2 mW | 0.76% (VDD), 0.86% (VSS) | 0.76%, 0.86% | release 1.1 |
| DRC, LVS | no class beyond a stock block's | clean; DRC on 305 of 425 windows over 17 draws, 52 of the 62 windows that the ECO changed | clean; DRC on 236 of 425 windows | release 1.1 and sixteen `--seed` runs |
| Power at the workload, TT | at most 48 mW (goal from release 2.0 on) | 74.0 mW | 74.0 mW | release 1.1 |
| Cells | about 50,000 placed (estimate) | 65,832 synthesized, 73,673 placed | 65,957, 73,539 | release 1.1 |

The placed count is above the estimate because the generator is about 21,000
cells against its 8,000 estimate (`runs/synth_lines.rst`), which is why
`LINES` is 4, the smallest accepted value, and because the tap history adds
about 8,000 cells, the third carry sample of every row and the selects in
front of the row pass's history registers. `runs/cell_census.rst` counts
every placed cell of release 1.0 by purpose and unit.

## Open points

- The block places 73,539 cells against the estimate of about 50,000, for
  the reasons above.
- Timing, power and drop that involve the SRAMs rest on the kit's
  typical-only views and are estimates. The SRAMs are black boxes in DRC and
  LVS.
- The sign-off DRC samples windows. For release 1.1 the release runs and
  sixteen more seeds checked 305 of the die's 425 windows, and 52 of the 62
  windows that hold a new cell or a net with new wires; 10 of those, at the
  west edge and beside the line output, were not checked
  (`runs/release_1_1.rst`).
- Two mutants survive the bench without changing any port
  (`doc/verification.rst`, Mutants): `!request_sync` stuck at 0 in
  `bf_ctrl_core` and `stage_valid | hist_valid` stuck at 0 in `row_busy`.
  A second draw on release 1.1's RTL leaves four more, among them the held
  request address of `bf_ctrl_regs` loaded in every cycle, which the register
  port's rules leave unseen (`doc/verification.rst`, Release 1.1).
- The wrap of `TX_COUNT` from 0xFFFF to 0 is shown by a bounded proof of 80
  steps at one clock ratio, not by a run (`make proof`).
- The changed points of release 1.1's ECO come from random and biased
  vectors. Their completeness rests on the equivalence proof of the ECO
  netlist against the patched synthesis, which passes.
- In releases 1.0 and 1.1 the SRAM clock pins lead their neighbouring
  registers by only 2 to 14 ps at banks 2, 3, 6 and 7, against about 60 ps
  planned, and hold at those SRAM inputs is met with buffers. A trial at the
  tree stage that searched two more tree levels up for each SRAM's tap gave
  leads of 29 to 53 ps at every SRAM, with 1,507 hold buffers after the tree
  against 1,476 and 1.1 ps less setup slack, so it was not kept.
- The tables must keep each channel's coarse delay from falling, or rising by
  more than one sample, from one sample time to the next
  (`doc/interface.rst`, Row pass). Outside that rule the interpolation is off
  by up to the size of the step, as specified.
- `scan_en` is held constant in both sign-off modes, so its arcs in the shift
  views (a 4.0 ns budget that the project sets) are not signed off.

## Hand-off

`make handoff` writes the views of the layout in `build/pnr/` into
`build/handoff/`. `doc/integration.rst` describes each file and the figures
that chip integration budgets with (clock insertion, hold margin, static drop
by rail, power). The target fails if the folder differs from that list. The
hand-off of release 1.0 or 1.1 is rebuilt from its commit.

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
| approved cell list and its rules | `approved.txt`, `cell_list.rst` |

## Sign-off configuration

`signoff/yucca_bf.toml` includes the locked limits (`signoff/yucca_bf.limits.toml`)
unchanged. The locked limits give the functional ports budgets in the `func`
mode only, the scan port in the `shift` mode only, and the resets none, while
the constraints drive, load and time every port in both modes. The
configuration therefore adds port entries that repeat the locked figures for
the other mode and give the resets the data ports' driver and load; none is
looser than a locked figure. It also lists the clock-domain crossings (two
reset synchronizers, the synchronized request, acknowledge and status
levels, and the held request and answer data), the scan ports inserted
after synthesis, and seven faults, each planting a bad input from
`tests/cases/` under one of the project's own checks, which must then fail
(four of them need a layout and run only with `--release`). The locked
limits hold goals for the bench rate, the die area and, from release 2.0 on,
the power.

## Building

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, OpenSTA
(`sta`) for the read-back of the hand-off constraints, and the `signoff`
command, which judges the result.

| Command | Result |
|---|---|
| `make synth` | approved cell list and the synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan, placement in `build/pnr/` |
| `make finish` | clock tree with the SRAM clock gates and their buffers, routing, post-route repair, GDS, netlist, SPEF, LEF, Liberty views of both modes and the standalone constraints |
| `make handoff` | the hand-off views of `build/pnr/` in `build/handoff/`, the scan chain table, and the read-back of the constraints at both corners |
| `make handoff-sdc-broken` | the read-back on broken functional constraints, which must fail |
| `make proof` | the bounded proof on the RTL that `TX_COUNT` wraps from 0xFFFF to 0 |
| `make census` | the cells of the synthesized and the final netlist by purpose and unit, in `build/pnr/reports/census.txt` |
| `make checks` | the project's own checks on the built layout: cells at every checkpoint, floorplan and scan targets, strict constraints, SRAM clock gates, scan shift, four-state reset |
| `make check-sram-clocks` | every SRAM clock pin of the final netlist driven through a `BUFx8` of its own from a clock gate of its own |
| `make signoff` | the above from a clean checkout, the project's own checks and the full sign-off run (`signoff run signoff/yucca_bf.toml`; `SIGNOFF_FLAGS=--release` for a release) |
| `make ci` | the test command: the flow through global placement with the SRAM clock check, bench with coverage, mutants and the faults that need no layout, equivalence, the early sign-off |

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
