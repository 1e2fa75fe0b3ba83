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

**Status: not signed off.** The last full sign-off run ends SIGNOFF FAIL; every
open item is listed in `signoff/pending` and below.

## Targets and results

Figures are from the run named in the last column; `runs/runs.csv` lists every
run. Timing figures rest on the SRAMs' typical-only view (with a 10% derate)
and are estimates for paths that touch an SRAM.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 941 ps, 28 ps uncertainty, 5% OCV | met, sign-off slack PASS (36 of 36 items), flow WNS +24.7 ps | `first_full_pass` |
| Hold at FF and SS, both modes | 8 ps uncertainty | met (sign-off PASS), flow worst +5.2 ps at FF | `first_full_pass` |
| Beat bus input delay | 380 ps | constrained from the mean clock arrival, met | `first_full_pass` |
| Line bus output delay | 470 ps | constrained, met | `first_full_pass` |
| Control port delays | 4.5 ns in and out | constrained, met | `first_full_pass` |
| Row beat to transpose write | at most 16 cycles | 11 to 16 cycles, asserted in `bf_transpose` in every bench run | bench |
| Transpose read with 8:1 select | one cycle | registered select in the cycle after the SRAM edge | RTL |
| Sustained input | 500 beats per 1,000 cycles | 500 (`FIGURE beats_per_kcycle`) | bench `test=workload` |
| SLVT share | at most 35% | 4.8% at synthesis | `first_full_pass` |
| Banned cells | zero | zero at synthesis, placement and the final netlist | `first_full_pass` |
| Starting utilization | 52% | 51.8% at the floorplan (cells, taps and macros over the core) | `first_full_pass` |
| Static IR drop | 2.5% per rail, SRAMs at 2 mW | 8.1% VDD, 8.4% VSS at the zone table: **open** | `first_full_pass` |
| Cells | about 50,000 placed | 57,991 at synthesis, 70,520 after layout | `first_full_pass` |

The first full pass is recorded in `runs/first_full_pass.rst`.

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
