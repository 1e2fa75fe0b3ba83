First route of the synthesized RTL
==================================

The first netlist of the RTL (63,112 cells and 17,758 registers out of synthesis, 12 SRAMs) went
through the whole flow in 6 minutes 53 seconds on 8 threads, from a clean build folder. With the
scan flip-flops swapped in, the cells take 11,093 um2, and the outline came out at 234.576 by
155.520 um (1.51 to 1) with 52.26% utilization at the floorplan. The floorplan check passed all 78
items at global placement and all 79 on the legal placement, with 16 chains of 1,177 to 1,178 core and
88 control flip-flops.

============ ============ ============ ============ ============ ========= ======== ===========
Stage        Setup SS     TNS SS       Hold FF      Hold SS      Overflow  DRC      Cell area
============ ============ ============ ============ ============ ========= ======== ===========
global       -83.4 ps     -1,089 ps    -6.0 ps      -5.0 ps                         11,339 um2
place        -82.6 ps     -1,392 ps    -6.0 ps      -5.0 ps                         11,339 um2
tree         -83.8 ps     -2,168 ps    -51.7 ps     -76.0 ps                        11,602 um2
cts          28.2 ps      0            8.2 ps       22.9 ps                         12,206 um2
groute       24.1 ps      0            5.5 ps       22.5 ps      0                  12,328 um2
route        32.0 ps      0            3.7 ps       17.8 ps      0         0        12,328 um2
eco          32.0 ps      0            3.7 ps       17.8 ps                0        12,348 um2
============ ============ ============ ============ ============ ========= ======== ===========

The worst path before the tree runs through the adder tree of the row pass, from
``u_row_pass.sum_2[6][1]`` to ``u_row_pass.sum_4[3][22]``, 963 ps at SS with ideal clocks against
880 ps required. It is a chain of 24 AO21 and AO22 gates, the carry of an adder built without
full adders. Repair after the tree closed it by sizing and by Vt, and the worst routed paths are
still in the row pass::

    u_row_pass.u_chan[8].full[21]$_DFF_P_/D (SDFHx3_ASAP7_75t_R) 1125.78 1093.73   32.04 (MET)
    u_col_pass.u_lane[0].u_beam[0].product[23]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1149.25 1116.05   33.20 (MET)
    u_row_pass.sum_2[5][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1147.52 1114.08   33.45 (MET)

The SRAM clocks lead their neighbouring registers by 53 to 58 ps for the profile SRAMs and the
zone table, and by 21 to 59 ps for the transpose banks. Hold repair added 9,066 buffers over the
tree, route and ECO stages, about one for every two flip-flops. The global route used 14.6% of the
capacity, and the tightest spot reached 95% of it.

Not checked in this run: sign-off timing and the other sign-off checks, IR drop, DRC and LVS of
the GDS. The figures rest on the typical-only SRAM view and are estimates.
