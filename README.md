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

The picture is the routed block from `make picture` (transpose banks in the
north-east, profile SRAMs and zone table in the north-west, beat and line
buses on the south edge).

**Status.** The routed block passed every check of a whole sign-off run in
both modes at SS, TT and FF except the mutant check, which ran while the
bench was being extended; the function checks were then run again with the
final bench (`runs/signoff_pass.rst`). The clean rebuild and the sign-off run
that close the block are recorded in `runs/signoff_pass.rst` with their
verdict.

## Targets and results

Figures come from the run named in the last column (`runs/runs.csv` lists
every run with its commit). Timing and power that touch an SRAM rest on the
kit's typical-only SRAM views and are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | +27.1 ps worst slack, both modes | `signoff_pass`, 3de4af1 |
| Hold at FF and SS | 8 ps uncertainty | +5.3 ps worst slack (FF) | `signoff_pass`, 3de4af1 |
| Control clock | 10 ns, 300 ps uncertainty | met (sign-off slack check) | `signoff_pass`, 3de4af1 |
| Beat bus input delay | 380 ps | met from the mean clock arrival | `signoff_pass`, 3de4af1 |
| Line bus output delay | 470 ps | met from the mean clock arrival | `signoff_pass`, 3de4af1 |
| Control port delays | 4.5 ns in and out | met | `signoff_pass`, 3de4af1 |
| Row beat to transpose write | at most 16 cycles | 11 to 16 cycles, asserted in `bf_transpose` during every bench run | bench, e95441f |
| Transpose read with 8:1 select | one cycle | SRAM read, then a registered select | RTL, 1a3762e |
| Sustained input | 500 beats per 1,000 cycles | 500 | bench `test=workload`, e95441f |
| SLVT share | at most 35% | 4.8% at synthesis, 3.3% in the final netlist | `signoff_pass`, 3de4af1 |
| Banned cells | zero | zero at synthesis, every layout checkpoint and the final netlist | `signoff_pass`, 3de4af1 |
| Starting utilization | 52% | 51.8% at the floorplan (cells, taps and macros over the core) | `signoff_pass`, 3de4af1 |
| Static IR drop | 2.5% per rail, SRAMs at 2 mW | 0.84% worst (zone table) | `zone_grid`, c893d74 |
| DRC, LVS | no class beyond a stock block's | clean | `signoff_pass`, 3de4af1 |
| Cells | about 50,000 placed (estimate) | 57,979 synthesized, 69,611 placed | `signoff_pass`, 3de4af1 |

The placed count is above the estimate mainly because hold repair adds 8,051
buffers, 6,681 of them on scan links between flip-flops of different clock
leaves; ordering the chains by clock leaf is the known remedy and has not been
tried. The generator is about 21,000 cells against its 8,000 estimate
(`runs/synth_lines.rst`), which is why `LINES` is 4, the smallest accepted
value.

## Building

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, and the
`signoff` command, which judges the result.

| Command | Result |
|---|---|
| `make synth` | approved cell list and the synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan, placement in `build/pnr/` |
| `make finish` | clock tree, routing, ECO, GDS, netlist, SPEF, LEF and Liberty views |
| `make handoff` | the hand-off views collected in `build/handoff/` |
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
