run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
rtl_first_route,2026-12-20,uncommitted,finish,32.0,0.0,3.7,0,0,12347.9,"First netlist of the RTL, 76,301 cells after layout. The row pass adder tree is the worst path, -83 ps before the tree and +32 ps routed."
synth_lines,2026-12-20,17bed2e,synth,-37.6,-487.7,,,,16612.4,"First synthesis at LINES 8 (63,112 cells) and 4 (57,469 cells); LINES set to 4. Ideal clocks, slack estimated by the synthesis tool."
first_full_pass,2026-12-20,06d2955,signoff,29.7,0.0,3.7,0,0,11364.9,"First GDS and whole sign-off: FAIL on lvs/drc (GDS merge misplaced cells), ir 8.4%, port buffers, crossings, sdc port entries, record."
grid_pitch,2026-12-20,16c6a17,finish,24.2,0.0,9.2,0,,11312.0,"M7 to M9 at 10.8 um pitch: ir 3.95% at the zone table; lvs passes with the GDS merge reading every LEF."
zone_grid,2026-12-20,c893d74,finish,24.5,0.0,9.3,0,,11309.3,"Zone table macro grid and M8 pair across it: ir 0.84%. Scan shift and reset simulations pass on the final netlist."
signoff_pass,2026-12-20,583dad7,signoff,27.1,0.0,5.3,0,0,11309.3,"Clean rebuild and whole sign-off in both modes at SS, TT and FF: SIGNOFF PASS (28 checks). IR 0.84%, mutants 96.7%."
coarse_step_synth,2026-12-20,adcc520,synth,-59.4,-895.0,,,,18171.7,"Tap-history RTL: 65,957 synthesized cells; the first form (step flag registered before the tap select) gave -114.0 ps. Ideal clocks, slack estimated by the synthesis tool."
coarse_step_route,2026-12-20,adcc520,finish,27.3,0.0,9.3,0,28,,"Tap-history RTL in an outline derived again at 52% (core 240.192 x 159.840 um): 82,267 cells, 28 V6 cut-spacing markers between VSS grid vias at the zone table."
m8_on_zone,2026-12-20,2d11c0f,finish,25.2,0.0,9.3,0,0,13496.0,"M8 offset follows the zone table: route clean, 82,114 cells, about 11,400 hold buffers."
scan_leaf_order,2026-12-20,50e99e4,finish,28.8,0.0,10.3,0,0,12833.7,"Scan chains stitched again by clock leaf after the tree: links between leaves 15,158 to 2,367, hold buffers after the tree 8,860 to 1,476, 73,539 cells."
signoff_taps,2026-12-20,1d6a558,signoff,32.7,0.0,10.2,0,0,12833.7,"Clean rebuild with the tap history, the new outline and scan ordered by leaf: SIGNOFF PASS (28 checks), 73,539 cells, 2,906 hold buffers, IR 0.86%, mutants 96.7%."
sram_lead_trial,2026-12-20,uncommitted,cts,28.0,0.0,10.0,,,12709.4,"Tap search for each SRAM clock buffer four tree levels up instead of two: SRAM leads 29 to 53 ps (2 to 14 ps before at banks 2, 3, 6, 7), 1,507 hold buffers after the tree against 1,476, setup 1.1 ps lower. Not kept."
release_1_0,2026-12-20,ce040f1,signoff,32.7,0.0,10.2,0,0,12833.7,"Release 1.0 from an empty build with the release bars: SIGNOFF PASS (30 checks, 2 goals, 6 faults), layout equal to 1d6a558, IR 0.86%, power 74.0 mW; DRC on 234 of 425 windows with four more seeds."
eco1,2026-12-20,dede7f4,eco,32.7,0.0,10.2,0,,12851.8,"Release 1.1 as an ECO on release 1.0's routed layout: 134 cells added, none moved or removed, 231 nets routed again, setup and hold as release 1.0 (sign-off timing, logic and layout checks, runs/eco1.rst)."
release_1_1,2026-12-20,30129d9,signoff,32.7,0.0,10.2,0,0,12851.8,"Release 1.1 from an empty build with the release bars, 131 min: release 1.0 rebuilt exactly and SIGNOFF PASS (30 checks); release 1.1 SIGNOFF FAIL on one fault entry of the project's own (cut scan chain rebuilt in signoff's copy), 30 checks passed; DRC on 280 of 425 windows with eight seeds."
eco1_release_fix,2026-12-20,296c548,signoff,32.7,0.0,10.2,0,0,12851.8,"Second run of the release 1.1 configuration with the release bars on the release build, after a first fix of the scan shift fault: 30 checks passed with the same figures; the faults check refused the fix (no netlist without the fault). The entry was corrected in 0d3af9f and passes in a run of the faults alone; it stands in signoff/pending."
release_1_1_pass,2026-12-20,01286f3,signoff,32.7,0.0,10.2,0,0,12851.8,"Release 1.1 from an empty build with the release bars, 130 min: release 1.0 rebuilt exactly and SIGNOFF PASS (30 checks); release 1.1 SIGNOFF PASS (31 checks, faults 6 of 6, goals 5 of 5), ECO layout equal to that of 30129d9; DRC on 305 of 425 windows with sixteen seeds, 52 of the 62 windows that the ECO changed."
sram_gate_first,2026-12-20,d1ef935,finish,31.4,0.0,11.4,,0,12888.7,"Gated SRAM clocks, first layout: x1 gate and BUFx8 at each SRAM, tap within two tree levels (tree stage then uncommitted). SRAM leads -35 to 85 ps at the tree stage, 1,738 hold buffers after the tree; 73,877 cells; power 42.13 mW in a power-only sign-off run (runs/sram_clock_tree.rst)."
sram_gate_icgx4,2026-12-20,9f602bf,finish,30.9,0.0,10.3,,0,12862.4,"Gates sized to ICGx4 and taps searched to the root with delay trim: leads 50 to 76 ps at the tree stage, 1,217 hold buffers; routed, the root net carried the gates' wires and the registers' mean clock arrival rose to 304 ps at SS (release 1.0: 255). A record run was stopped after equiv, rtl, structure and crossings failed on a delay buffer whose net had its name (fixed in 80ee497)."
sram_gate_tap,2026-12-21,46130d1,finish,39.2,0.0,10.3,17,0,12859.8,"Each gate fed through a BUFx12f at its tap: registers' mean arrival 261.5 ps at SS, latest 297.5 ps; routed SRAM leads 26 to 109 ps (SS), 28 to 66 ps (FF); 1,384 hold buffers after the tree; 73,961 cells. Global route ends with 17 tracks of overflow on 16 edges, detailed route with 0 violations."
record_2_0,2026-12-21,46130d1,signoff,41.9,0.0,10.2,17,0,12859.8,"make signoff SIGNOFF_FLAGS=--record, 51 min: SIGNOFF PASS, 29 checks, goals 3 of 3, power 42.39 mW (goal at most 48), drop 0.72% / 0.73%; 22 figures written to runs/signoff.csv (committed in 4f9664d)."
release_2_0,2026-12-21,4f9664d,signoff,41.9,0.0,10.2,17,0,12859.8,"Release 2.0 from an empty build with the release bars, 61 min: SIGNOFF PASS, 30 checks (faults 7 of 7, goals 3 of 3 with power 42.39 mW against at most 48, record 24 of 24); final DEF equal to the record run's; DRC on 284 of 425 windows with the release run and seeds 1 to 8, all clean."
synth_lines8,2026-12-21,92e951d,place,-60.0,-346.0,-2.5,,,13225.6,"First synthesis and placement at LINES 8 (71,918 cells, +5,779 and +832.9 um2 over LINES 4, whose netlist equals release 2.0's). Outline core 245.808 x 164.160 um from the placed netlist at 52%. Placed worst in the row pass adder tree (-60.0 ps, 15 endpoints); the steering sums +158.2 ps in and +104.8 ps out, so no RTL change (runs/synth_lines8.rst)."
lines8_first_route,2026-12-21,92e951d,finish,26.5,0.0,11.9,1,0,13832.0,"Eight-line part, first route with release 2.0's scripts on its own outline: +27.9 ps after the tree, +26.5 ps routed, hold +11.9 ps at FF; 80,024 cells; global route ends with 1 track of overflow, detailed route with 0 violations; make checks passes (runs/synth_lines8.rst)."
closure_lines8,2026-12-21,92e951d,signoff,30.3,0.0,11.4,1,0,13832.0,"make signoff-yucca_bf_lines8 SIGNOFF_FLAGS=--record, 47 min: SIGNOFF PASS, 29 checks, goals 2 of 2 (power 45.15 mW, bench 500), drop 0.69% / 0.70%, 80,024 placed cells, SRAM leads -10.4 to 103.2 ps at SS (banks 2 and 3 lag); 22 figures written to runs/signoff.csv (runs/closure_lines8.rst)."
release_3_0,2026-12-21,4cef477,signoff,30.3,0.0,11.4,1,0,13832.0,"Release 3.0 from an empty build with the release bars, both parts: on 26be2ea (132 min) four-line SIGNOFF PASS and eight-line FAIL on faults:cut_scan_chain (make rebuilt the layout in signoff's copy of the 4.8 GB build), fixed in 4cef477; on 4cef477 (148 min) both SIGNOFF PASS, 30 checks each. Figures are the eight-line part's (four-line: release 2.0's); eight-line DRC on 296 of 442 windows with seeds 1 to 8, all clean."
spares_4_0,2026-12-21,fbc9856,finish,32.0,0.0,10.6,1,0,13051.7,"Release 4.0 layouts with spare groups and revision ties (runs/spares_4_0.rst): four-line 89 groups / 1,335 spare cells / 176.5 um2, eight-line 98 / 1,470 / 194.3 um2; 98.9% and 99.1% of logic cells within 15 um of a group, farthest 32.0 and 31.9 um; utilization 52.06% and 51.85% at the floorplan, 52.52% and 52.33% with spares. Flow figures of the four-line part; eight-line +28.5 ps setup, +10.1 ps hold. Earlier spare layouts 1bf7514, f4e89d3, a9cd66d, 94e2e6e in the record."
closure_4_0,2026-12-21,fbc9856,signoff,35.4,0.0,10.6,1,0,13051.7,"make part-signoff SIGNOFF_FLAGS=--record for both parts side by side: SIGNOFF PASS, 29 checks each. Four-line figures (eight-line: +31.7 ps setup, +9.9 ps hold, 45.90 mW, drop 0.86%, 13982.3 um2); four-line power 42.76 mW, drop 0.82%. Earlier record runs failed electrical (spare SE slew, f4e89d3 and a9cd66d) and the netlist read (net named as a cell, 94e2e6e), each fixed at its cause (runs/closure_4_0.rst)."
release_4_0,2026-12-21,f7fc9a1,signoff,35.4,0.0,10.6,1,0,13051.7,"Release 4.0 from a fresh clone with an empty build and the release bars, both parts side by side (make signoff-PART SIGNOFF_FLAGS=--release): SIGNOFF PASS, 30 checks each, faults 12 of 12 (removed_revision_tie and resized_spare included), goals 3 of 3, record 24 of 24; 71 and 77 min; final DEFs 28accb70 and bfb1bfbe equal to the record runs'. Four-line figures (eight-line +31.7 ps, +9.9 ps, 45.90 mW). DRC on 242 of 425 and 251 of 442 windows with seeds 1 to 4, all clean; seeds 5 to 8 not run."
closure_4_1,2026-12-22,8dc00e9,signoff,36.8,0.0,11.0,18,0,13060.4,"Release 4.1 layouts (answer held through a core reset, steering hold-off from E+2) by the release 4.0 flow, make part-signoff SIGNOFF_FLAGS=--record for both parts side by side: SIGNOFF PASS, 29 checks each. Four-line figures (eight-line: +30.6 ps setup, +10.8 ps hold, 46.07 mW, drop 0.66%, 14023.3 um2); four-line power 42.83 mW, drop 1.05% (VSS). Tests reset_answer and steer_start fail on the release 4.0 RTL and pass (runs/closure_4_1.rst)."
release_4_1,2026-12-22,c55f5c9,signoff,36.8,0.0,11.0,18,0,13060.4,"Release 4.1 from a fresh clone with an empty build and the release bars, both parts side by side (make signoff-PART SIGNOFF_FLAGS=--release): SIGNOFF PASS, 30 checks each, faults 12 of 12, goals 3 of 3, record 24 of 24; 1,861 and 1,995 s; final DEFs 8157be47 and f0582ba0 equal to the record runs'. Four-line figures (eight-line +30.6 ps, +10.8 ps, 46.07 mW). DRC on 85 of 425 and 89 of 442 windows in the release run; --seed runs in runs/release_4_1.rst."
reset_setup,2026-12-23,0b4fed7,signoff,36.8,0.0,11.0,18,0,13060.4,"Set-up bench tests/reset_setup_tb.sv added as a second bench; layouts rebuilt from committed files (final DEFs 8157be47 and f0582ba0, release 4.1's). make signoff-PART THREADS=7 for both parts side by side, without the release bars: SIGNOFF PASS, 30 checks each, faults 7 of 7 without a layout, goals 3 of 3, record 24 of 24. Four-line figures (eight-line +30.6 ps, +10.8 ps, 46.07 mW). The bench fails on a copy whose core leaves reset with no set-up pending (runs/reset_setup.rst)."
