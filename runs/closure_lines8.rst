Closure of the eight-line part
==============================

The eight-line part was laid out once, with release 2.0's floorplan, grid,
scan, tree, route and ECO scripts on its own outline (core 245.808 x
164.160 um, ``runs/synth_lines8.rst``), and signed off by the record run of
the eight-line part (``make signoff-yucca_bf_lines8 SIGNOFF_FLAGS=--record``
on the layout of ``92e951d``, 47 minutes, ``SIGNOFF PASS``, 29 checks). No
stage was run twice and no setting differs from the four-line part's.

Flow
----

================ ========= ========= ========= =================================
Stage            Setup SS  Hold FF   Cells     Notes
================ ========= ========= ========= =================================
placed           -60.0 ps  -2.5 ps   75,348    row pass adder tree, 15 endpoints
tree, repaired   +27.9 ps  +10.0 ps  78,454    SRAM clock check passes
routed           +26.5 ps  +9.7 ps   80,015    overflow 1 track, 0 violations
final            +26.5 ps  +11.9 ps  80,024    ECO stage added 9 cells
================ ========= ========= ========= =================================

Global routing started from 6,171 tracks of overflow on its first routes and
ended with 1 track on 1 edge (the four-line part: 3,900 and 17). Detailed
routing ended with no violation. The stage figures are the flow's own, with
wires estimated before routing and the flow's extraction after it.

Sign-off
--------

The record run judged the final layout with its extracted parasitics and 5%
OCV at each corner:

=============================== =========================== ============== ==============
Check                           Worst item                  Eight-line     Four-line
=============================== =========================== ============== ==============
setup, ``func``, SS             ``u_col_pass`` weight to    +30.3 ps       +41.9 ps
                                lane 1 product
hold, ``func``, FF              generator row bank, scan    +11.4 ps       +10.2 ps
                                input
hold, ``func``, SS              column pass, scan input     +35.5 ps       +34.1 ps
setup, ``shift``, SS            ``rst_core_n`` input        +543.5 ps
line bus output setup, SS       ``out_last``                +215.4 ps
port register skew, SS          ``clk_core``, 262 registers 13.3 ps        7.2 ps
clock slew, TT                  21,194 pins                 24.2 ps        
slew and capacitance            every corner                0 pins over    0 pins over
static drop, VDD / VSS          root buffer, tap buffer     0.69% / 0.70%  0.72% / 0.73%
wire length                                                 492,954 um     446,171 um
=============================== =========================== ============== ==============

The four-line figures are release 2.0's (``runs/release_2_0.rst``), whose
layout the four-line part keeps. The worst setup path of the eight-line part
runs in the column pass, whose lanes doubled, from a weight register to a
lane's product register; the row pass, worst before the tree, closes with
margin after it.

The tree holds 1,157 buffers (1,192 in the four-line part) and hold repair
added 3,142 buffers (2,959). Each SRAM gate hangs on a tap of its own and
drives its SRAM through a ``BUFx8`` of its own. The routed leads over the 24
nearest registers are 57 to 103 ps at SS for ten of the twelve SRAMs, and
-10.4 ps for banks 2 and 3, whose gates hang on a leaf net because no tap
that the tree step tries reaches their target (``doc/specification.rst``,
Release 3.0). The setup and hold slacks above include that lag.

Not checked here: the DRC of the record run drew 89 of the die's 442
windows, and the draws of the release run and seeds 1 to 8 are counted in
``runs/release_3_0.rst``.
