Spare cells and revision ties of release 4.0
============================================

Release 4.0 lays out both parts again with spare cells for metal-only
changes and a ``REVISION`` field set by tie cells (:doc:`../doc/specification`,
Release 4.0). The figures below come from the layouts of commit ``94e2e6e``
(``make PART=yucca_bf handoff-part checks`` and ``make PART=yucca_bf_lines8
handoff-part checks`` on 8 threads, final DEFs md5 ``d23c0d01`` and
``e66e2584``): the spare check's report
(``build/pnr*/reports/check_spares.txt``), ``scripts/spare_reach.py`` on the
final DEF and the hand-off spare table, and the floorplan report.

Spare groups
------------

=================================== ================== ==================
Figure                              Four-line          Eight-line
=================================== ================== ==================
groups                              89                 98
  grid, 20 um pitch                 73                 82
  macro-pair channels               6                  6
  register port, ctrl/core clocks   4 / 4              4 / 4
  line output, beat input           1, 1               1, 1
spare cells                         1,335              1,470
  of them scan flip-flops           178                196
spare cell area                     176.5 um2          194.3 um2
utilization at the floorplan        52.06%             51.85%
  with the spares                   52.52%             52.33%
=================================== ================== ==================

The floorplan check judges the utilization at the floorplan, before the
spares exist, against 52% +- 1% as before. Each group holds 15 cells of
``flow/spares.tsv`` (two ``INVx2``, a ``BUFx4``, two ``NAND2x1``, two
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AOI22x1``, ``OAI22x1``, two
``SDFHx1`` and the ``TIELOx1`` that ties every gate input and flip-flop
``D``), 1.98 um2. The spare check compares every spare of the final layout
with the settings, the placement table and the final netlist, and passed on
both layouts (``SPARE CHECK PASS``); on a copy of the four-line DEF with
``spare_grid_00_00_inv_0`` resized to ``INVx1`` it fails and names the cell
(``make check-spares-fault``).

The spare flip-flops join the chains of their band after global placement
and the chains stay within one flip-flop of each other (floorplan check):

========== ==================================================================
Part       Spare flip-flops per chain
========== ==================================================================
four-line  0: 26, 2: 26, 3: 20, 5: 24, 7: 24, 9: 24, 11: 2, 13: 24, 15: 8
eight-line 0: 28, 2: 26, 3: 20, 4: 16, 6: 24, 8: 24, 10: 24, 11: 2, 13: 24,
           15: 8
========== ==================================================================

Reach
-----

``scripts/spare_reach.py --def build/pnr/6_final.def --spares
build/pnr/reports/spare_cells.tsv`` (and the same for ``pnr_lines8``)
measures from each logic cell's corner to the centre of the nearest group:

=============================== ============ ============
Distance to the nearest group   Four-line    Eight-line
=============================== ============ ============
median                          7.8 um       7.6 um
90th percentile                 11.4 um      11.1 um
99th percentile                 15.5 um      14.7 um
99.9th percentile               27.0 um      23.6 um
largest                         32.0 um      31.9 um
cells beyond 15 um              819          717
cells beyond 20 um              378          291
  of them ``u_transpose``       303          169
cells beyond 25 um              117          47
=============================== ============ ============

The plan asks for every cell within about 15 um of a group. 98.9% and 99.1%
of the logic cells are. The farthest cells (``u_transpose._2767_`` in the
four-line part, 32.0 um from ``tr_channel_1``;
``u_transpose.u_tr_bank[7].u_sram._025_`` in the eight-line part, 31.9 um
from ``tr_channel_3``) sit in the slivers of rows
between the transpose macro columns and between the bank rows, about 1 um
wide between halos, where no group fits; a change there reaches a group in
the pair channel or below the bank block.

Around the register port (the cells of ``u_ctrl_regs`` and ``u_ctrl_core``
with 10 um around them) stand 17 groups in the four-line part and 19 in the
eight-line part: the eight of the register port, the beat input's and eight
or ten grid groups, with 8 ``clk_ctrl`` and 26 (30) ``clk_core`` spare
flip-flops and 204 (228) spare gates. Release 1.1's change took 17
flip-flops and 134 cells, of which the ``clk_ctrl`` side was a decode
change and the counter sat on ``clk_core``.

First layout and the grid change
--------------------------------

The first layout of the spare step (commit ``1bf7514``) dropped every grid
point that fell in a macro's keep-out. It placed 71 and 79 groups, 1,065
and 1,185 cells, and left gaps along the macros' south edges and a row of
points 19 um above the south band: 5,396 and 5,673 logic cells lay more than
15 um from a group, the 99th percentile was 21.0 and 20.5 um, and the cells
beyond 20 um clustered in the south band (about 800 of 993 at global
placement in the four-line part) and under the transpose banks. Commit
``f4e89d3`` starts the grid just above the band and ends it at the core top,
and moves a point in a keep-out to the nearest free place within half a pitch
instead of dropping it. Judged at global placement first (a trial folder,
four-line: 89 groups, 99th percentile 15.5 um, placed slack -75.7 ps against
-76.6 ps), then carried through both layouts.

Scan enable of the spare flip-flops
-----------------------------------

The spares are kept from repair, so their ``SE`` pins stay on whatever net
they are first connected to. Three layouts were needed:

- ``f4e89d3``: the ``SE`` pins on the ``scan_en`` port's net. The scan stitch
  then built ``scan_en`` groups of that net from the spares alone, since
  every other scan flip-flop already sat on a buffered branch: nine groups
  of up to 24 spares, each over about 100 x 40 um on one buffer. The record
  run passed the four-line part with the worst spare ``SE`` at 316.5 ps of
  slew at SS, and failed the eight-line part's ``electrical`` check on nine
  spare ``SE`` pins at 323.2 ps against the limit of 320 ps.
- ``a9cd66d``: the ``SE`` pins on the ``scan_en`` branch of the nearest scan
  flip-flop. Repair then moved the branch's other loads to buffers of their
  own and left the spares on a stub, and the record run of the eight-line
  part failed ``electrical`` on 12 ``SE`` pins, the worst two those of
  ``spare_tr_channel_3`` at 374.7 ps.
- A layout of the next step alone, with each group's pair of spare
  flip-flops on a buffer of its own, brought every spare ``SE`` pin under
  30.1 ps, but a read of the final eight-line layout with the modes'
  constants lifted found a regular branch of ``u_row_pass`` at 323.2 ps.
  Both modes hold ``scan_en`` constant, which hides those nets' slew from
  design repair, and the sign-off check judges them all the same.
- ``94e2e6e``: each group's pair of spare flip-flops hangs on a buffer of
  its own (``scan_en_spare_<group>``, ``BUFx2``), which is not kept from
  repair and whose input takes the nearest branch, and design repair at
  placement and at the ECO stage runs with the modes' constants on
  ``scan_en`` and ``scan_in`` lifted (``repair_design_all_nets`` in
  ``flow/setup.tcl``). Read on the final layouts with their parasitics and
  without the constants, the worst ``SE`` slew at SS is 266.1 ps in the
  four-line part and 305.8 ps in the eight-line part, and no spare ``SE``
  pin is above 30.0 ps.

============================ ================== ==================
Stage, SS setup / FF hold    Four-line          Eight-line
============================ ================== ==================
placed                       -75.7 / -1.5 ps    -39.9 / -2.5 ps
tree, repaired               +25.8 / +10.0 ps   +26.7 / +7.6 ps
final, ``94e2e6e``           +32.0 / +10.6 ps   +28.5 / +10.1 ps
final, ``a9cd66d``           +22.0 / +11.0 ps   +32.1 / +11.2 ps
final, ``f4e89d3``           +29.5 / +11.7 ps   +24.1 / +11.0 ps
final, first spare layout    +24.2 / +11.1 ps   +36.9 / +11.1 ps
============================ ================== ==================

The figures are the flow's stage reports (wires estimated before routing,
the flow's extraction after it). Between these layouts the final setup
slack moves by up to 13 ps either way, as the placement around the spare
groups changes; the sign-off figures are in ``runs/closure_4_0.rst``.

Revision ties
-------------

Each bit of ``REVISION`` reads its tie through ``u_read/B`` of
``u_ctrl_regs.u_rev_tie.g_bit[N]``; bit 0 is on its tie-high and bits 1 to
7 on their tie-lows (``ID`` bits 15 to 8 = 0x01). The revision tie check
found the 16 ties, one loaded and one unloaded per bit, in the synthesized
netlists (66,182 and 71,842 instances) and in both final netlists (``REVISION
TIE CHECK PASS``), and fails on a copy of the four-line final netlist
without bit 0's tie-high (``tests/cases/remove_tie.py``: ``REVISION TIE
CHECK FAIL``, the read gate's input driven by no tie of its bit). The spare
step fixes each tie within 2.0 um of its read gate in both parts.

In the first layout without don't-touch on the ties, design repair at
placement had merged five of the eight tie-lows into one; since
``revision_dont_touch`` (``flow/setup.tcl``), applied at the floorplan, each
bit keeps its own pair, and the spares are marked in the same way as they
are inserted.

``make rev-metal-change`` simulates copies of each final netlist with the
slow-corner cell models: unchanged, ``ID`` reads 0x59420104 (four-line) and
0x59420108 (eight-line); with bit 1's read-gate input moved from its
tie-low to its tie-high by ``tests/cases/move_rev_tie.py`` (a wiring change
only: no cell added, removed, moved or resized), it reads 0x59420304 and
0x59420308. The moved copies are not released.
