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

The picture is the routed block of release 2.0, drawn by `make picture`
(transpose banks in the north-east, profile SRAMs and zone table in the
north-west, beat and line buses on the south edge).

## Releases

**Release 2.0: commit 4f9664d, SIGNOFF PASS** with the release bars. Release
2.0 is a full implementation on release 1.0's floorplan (outline, macro
placement, pin order, power grid and scan structure) from release 1.1's RTL,
bench, model and wrap proof, which are now the sources in `rtl/`, `tb/` and
`model/`. It gates each SRAM clock so that it runs only in the cycles of an
access (`doc/specification.rst`, SRAM clock gating). Power at the workload
falls from 73.99 mW to 42.39 mW, against a goal of at most 48 mW
(`runs/power_2_0.rst`). The register map is release 1.1's, so `ID` stays
0x59420104. A fresh clone of 4f9664d with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--release` once, in 61 minutes: SIGNOFF PASS, 30 checks, with
every fault, goal and recorded figure met (`runs/release_2_0.rst`). The
commits after 4f9664d change only documents and run records.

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
release 1.0 and then release 1.1 on its layout.

## Targets and results

Release 2.0's figures come from its release run (`release_2_0` in
`runs/runs.csv`, `runs/release_2_0.rst`), release 1.1's from its release run
(`runs/release_1_1.rst`) and the runs that recorded its figures, as the last
column says. Timing, power and drop that touch an SRAM rest on the kit's
typical-only SRAM views and are estimates.

| Target | Limit | Release 2.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | +41.9 ps worst slack, both modes | +32.7 ps | release runs |
| Hold at FF and SS | 8 ps uncertainty | +10.2 ps (FF), +34.1 ps (SS) | +10.2 ps, +26.3 ps | release runs |
| Control clock | 10 ns, 300 ps uncertainty | met | met | release runs |
| Beat bus input delay | 380 ps | met from the mean clock arrival | met | release runs |
| Line bus output delay | 470 ps | met from the mean clock arrival | met | release runs |
| Control port delays | 4.5 ns in and out | met | met | release runs |
| Row beat to transpose write | at most 16 cycles | at most 16, asserted in `bf_transpose` in the simulator's runs of the bench (not in the sign-off bench, see Open points) | the same | release 2.0 (simulator runs of the twelve bench entries) |
| Transpose read with 8:1 select | one cycle | SRAM read, then a registered select; the SRAM clock gate's enable is one flop | SRAM read, then a registered select | RTL, d1ef935 |
| Sustained input | 500 beats per 1,000 cycles | 500 (locked goal) | 500 | release runs (bench `test=workload`) |
| `in_ready` hold-off with `out_ready` at 1 | the Hold-off table of `doc/interface.rst` | as release 1.1 | 0 back to back, 1 after an idle cycle, 32 in a steering write, 2,724 after an early end | release runs (bench) |
| `TX_COUNT` lag | two `clk_core` cycles (`doc/interface.rst`) | every read judged, 536 reads | every read judged | release runs (bench `test=tx_count_lag`) |
| SLVT share | at most 35% | 6.3% at synthesis, 3.7% in the final netlist | 5.5%, 3.1% | release 2.0 (`make checks`) |
| Banned cells | zero | zero at synthesis and at every layout checkpoint | zero | release 2.0 (`make checks`) |
| Starting utilization | 52% | 52.07% at the floorplan | 51.99% | release 2.0 (`make checks`) |
| Die area | at most 40,140 um2 (locked goal) | 40,139 um2, outline kept | 40,139 um2 | release runs |
| Static IR drop | 2.5% per rail, SRAMs at 2 mW | 0.72% (VDD), 0.73% (VSS) | 0.76%, 0.86% | release runs |
| DRC, LVS | no class beyond a stock block's | clean; DRC on 284 of 425 windows over the release run and seeds 1 to 8 | clean; DRC on 305 of 425 windows over 17 draws | release runs and `--seed` runs |
| Power at the workload, TT | at most 48 mW (locked goal from release 2.0 on) | 42.39 mW | 73.99 mW | release runs (`runs/power_2_0.rst`) |
| SRAM clock lead | about 60 ps over the capturing registers | 26 to 109 ps at SS, 28 to 66 ps at FF, routed | 2 to 62 ps (tree stage) | release 2.0 (`make handoff`) |
| Cells | about 50,000 placed (estimate) | 66,139 synthesized, 73,961 placed | 65,832, 73,673 | release runs |

The placed count is above the estimate because the generator is about 21,000
cells against its 8,000 estimate (`runs/synth_lines.rst`), which is why
`LINES` is 4, the smallest accepted value, and because the tap history adds
about 8,000 cells, the third carry sample of every row and the selects in
front of the row pass's history registers. `runs/cell_census.rst` counts
every placed cell of release 1.0 by purpose and unit.

## Open points

- The block places 73,961 cells against the estimate of about 50,000, for
  the reasons above.
- Timing, power and drop that involve the SRAMs rest on the kit's
  typical-only views and are estimates. The SRAMs are black boxes in DRC and
  LVS.
- The sign-off DRC samples windows. For release 2.0 the release run and
  seeds 1 to 8 checked 284 of the die's 425 windows (`runs/release_2_0.rst`);
  the other 141 were not checked.
- Three mutants survive the bench without changing any port
  (`doc/verification.rst`, Mutants), 28 of 30 caught over all modules and 19
  of 20 in control logic: `!request_sync` stuck at 0 in `bf_ctrl_core` and
  `stage_valid | hist_valid` stuck at 0 in `row_busy`, as in releases 1.0 and
  1.1, and bank 0's next write enable stuck at 1 in `bf_transpose`, which
  only opens that bank's clock gate in write slots without a write. The
  wrapper's check stops a simulation with it, but mutants are simulated
  without the checks, and the bench is locked for this release.
- The immediate assertions in `bf_transpose` (row beat to transpose write in
  at most 16 cycles, write register never overwritten) and `bf_delay_gen`
  run only in the simulator's runs of the bench. The sign-off bench compiles
  the RTL without assertion support and does not run them; the SRAM clock
  gate checks are written as plain checks so that it does.
- The SRAM clock leads are aimed at 60 ps with wires estimated from the
  placement. Routed, they are 26 to 109 ps at SS and 28 to 66 ps at FF; every
  SRAM leads, and the routed setup and hold slacks hold
  (`doc/specification.rst`, SRAM clock gating).
- The next power lever is the row pass's 1,780 flip-flops, clocked in every
  cycle while a beat comes at most every second cycle: gating them to beat
  cycles would save about 1.1 to 1.3 mW by estimate (`runs/power_2_0.rst`).
- The wrap of `TX_COUNT` from 0xFFFF to 0 is shown by a bounded proof of 80
  steps at one clock ratio, not by a run (`make proof`).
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
| `make ci` | the test command: the flow through global placement with the SRAM clock check, bench with coverage, mutants and the faults that need no layout, the wrap proof, equivalence, the early sign-off |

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
