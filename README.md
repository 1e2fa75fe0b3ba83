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

The picture is the routed block of commit 1d6a558, drawn by `make picture`
(transpose banks in the north-east, profile SRAMs and zone table in the
north-west, beat and line buses on the south edge).

**Status: signed off.** A clean rebuild at commit 1d6a558 (`make signoff`)
ends SIGNOFF PASS, with 28 checks passed in both modes (`func`, `shift`) at
SS, TT and FF, and the project's own checks pass on the same build
(`runs/signoff_pass.rst`). Nothing stands in `signoff/pending`. That build
is the first in which the row pass keeps each channel's tap history across
coarse-delay steps (`doc/design_review.rst`, R21), with the outline derived
again at 52% for the larger netlist (`runs/coarse_step_change.rst`).

## Targets and results

Figures come from the run named in the last column (`runs/runs.csv` lists
every run with its commit). Timing and power that touch an SRAM rest on the
kit's typical-only SRAM views and are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | +32.7 ps worst slack, both modes | `signoff_taps`, 1d6a558 |
| Hold at FF and SS | 8 ps uncertainty | +10.2 ps worst slack (FF) | `signoff_taps`, 1d6a558 |
| Control clock | 10 ns, 300 ps uncertainty | met (sign-off slack check) | `signoff_taps`, 1d6a558 |
| Beat bus input delay | 380 ps | met from the mean clock arrival | `signoff_taps`, 1d6a558 |
| Line bus output delay | 470 ps | met from the mean clock arrival | `signoff_taps`, 1d6a558 |
| Control port delays | 4.5 ns in and out | met | `signoff_taps`, 1d6a558 |
| Row beat to transpose write | at most 16 cycles | at most 16 cycles, asserted in `bf_transpose` during every bench run | bench, 1d6a558 |
| Transpose read with 8:1 select | one cycle | SRAM read, then a registered select | RTL, adcc520 |
| Sustained input | 500 beats per 1,000 cycles | 500 | bench `test=workload`, 1d6a558 |
| SLVT share | at most 35% | 6.1% at synthesis, 3.1% in the final netlist (the project's cell check) | `signoff_taps`, 1d6a558 |
| Banned cells | zero | zero at synthesis, after every placement and repair stage and in the final netlist (the project's cell check) | `signoff_taps`, 1d6a558 |
| Starting utilization | 52% | 51.99% at the floorplan, cells, taps and macros over the core (the project's floorplan check) | `signoff_taps`, 1d6a558 |
| Static IR drop | 2.5% per rail, SRAMs at 2 mW | 0.86% worst (VSS), each SRAM counted at its Liberty power plus 2 mW | `signoff_taps`, 1d6a558 |
| DRC, LVS | no class beyond a stock block's | clean | `signoff_taps`, 1d6a558 |
| Cells | about 50,000 placed (estimate) | 65,957 synthesized, 73,539 placed | `signoff_taps`, 1d6a558 |

The placed count is above the estimate because the generator is about 21,000
cells against its 8,000 estimate (`runs/synth_lines.rst`), which is why
`LINES` is 4, the smallest accepted value, and because the tap history adds
about 8,000 cells, the third carry sample of every row and the selects in
front of the row pass's history registers. Hold repair adds 2,906 buffers,
against about 11,400 before the scan chains were stitched again by clock leaf
after the tree (`runs/scan_leaf_order.rst`).

## Open points

- The block places 73,539 cells against the estimate of about 50,000. The
  generator takes about 21,000 cells, nearly three times its estimate, which
  set `LINES` to 4, the smallest accepted value. `runs/cell_census.rst`
  counts the placed cells by purpose and by unit.
- The tables must keep each channel's coarse delay from falling, or rising by
  more than one sample, from one sample time to the next
  (`doc/interface.rst`, Row pass). Outside that rule the interpolation is off
  by up to the size of the step, as specified.
- SRAM clock pins lead their neighbouring registers by only 2 to 14 ps at
  banks 2, 3, 6 and 7, against about 60 ps planned; hold at those SRAM inputs
  is met with buffers. A trial at the tree stage that searched two more tree
  levels up for each SRAM's tap gave leads of 29 to 53 ps at every SRAM, with
  1,507 hold buffers after the tree against 1,476 and 1.1 ps less setup
  slack, so it was not kept.
- Timing, power and drop that involve the SRAMs rest on the kit's
  typical-only views and are estimates. The sign-off DRC ran on 85 of the
  die's 425 windows, as the command draws them.
- Two mutants survive the bench without changing any port
  (`doc/verification.rst`).

## Sign-off configuration

`signoff/yucca_bf.toml` includes the locked limits (`signoff/yucca_bf.limits.toml`)
unchanged. The locked limits give the functional ports budgets in the `func`
mode only, the scan port in the `shift` mode only, and the resets none, while
the constraints drive, load and time every port in both modes. The
configuration therefore adds port entries that repeat the locked figures for
the other mode and give the resets the data ports' driver and load; none is
looser than a locked figure. It also lists the clock-domain crossings (two
reset synchronizers, the synchronized request, acknowledge and status
levels, and the held request and answer data) and the scan ports inserted
after synthesis.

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
| `make finish` | clock tree, routing, ECO, GDS, netlist, SPEF, LEF, Liberty views of both modes and the standalone constraints |
| `make handoff` | the hand-off views in `build/handoff/`, the scan chain table, and the read-back of the constraints at both corners |
| `make handoff-sdc-broken` | the read-back on broken functional constraints, which must fail |
| `make census` | the cells of the synthesized and the final netlist by purpose and unit, in `build/pnr/reports/census.txt` |
| `make signoff` | the above from a clean checkout, the project's own checks and the full sign-off run |
| `make ci` | the test command: bench with coverage and mutants, the flow through global placement, equivalence and the early sign-off |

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
