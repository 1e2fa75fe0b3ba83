Integration notes
=================

Yucca-BF is delivered as one hard block, ``yucca_bf``, for each of the four
quadrants of the probe. Each instance is loaded with tables in its own
element coordinates, and a neighbouring block adds the four instances' line
outputs. From release 3.0 on the block comes in a four-line and an
eight-line part, and from release 4.0 on both hold spare cells and a revision
field set in metal. Both have the same module name and ports, and a chip places
one of them in every quadrant, never both. This page lists what the chip
needs to know to place, connect and time the block. Ports and registers are defined in :doc:`interface`.

Release 4.1
-----------

Release 4.1 corrects two faults of the register port in both parts and lays
both parts out again in the same outlines with the same spare groups and
revision ties (:doc:`specification`, Release 4.1). Pins, their order and
edges, clocks, modes, budgets, the register map, the ``ID`` values and the
list of views are release 4.0's. Two behaviours at the ports change, as
stated in :doc:`interface`:

- An access that the core has answered before a core reset keeps that
  answer (Resets). A release 4.0 part can answer such an access with
  ``ctrl_err`` 0 and data 0, a refused write included.
- An ``in_start`` offered on ``E + 4`` of a steering write waits until the
  write is done and uses the new set (Hold-off). A release 4.0 part accepts
  it at once and forms its transmit from both sets.

The figures of release 4.1 come from the record runs of both parts
(``runs/closure_4_1.rst``) and the clock reports and constraints of their
hand-off:

=================================== ===================== =====================
Figure                              Four-line part        Eight-line part
=================================== ===================== =====================
placed cells, of them spare cells   75,060, 1,335         81,026, 1,470
``clk_core`` insertion, SS          148.4 to 336.4 ps     155.1 to 339.6 ps
``clk_core`` insertion, FF          89.9 to 206.1 ps      96.2 to 205.0 ps
``clk_core`` mean at registers      294.9 / 176.9 ps      294.2 / 176.0 ps
(SS / FF)
``clk_core`` pin capacitance, SS    21.5 fF               21.5 fF
view
worst hold slack, FF / SS           +11.0 / +29.4 ps      +10.8 / +29.0 ps
worst setup slack, SS               +36.8 ps              +30.6 ps
port register skew, ``clk_core``    11.0 ps               12.3 ps
static drop, VDD / VSS              0.70% / 1.05%         0.64% / 0.66%
power at the workload, TT           42.83 mW              46.07 mW
routed SRAM clock leads, SS         45 to 156 ps          43 to 138 ps
routed SRAM clock leads, FF         35 to 93 ps           33 to 78 ps
=================================== ===================== =====================

The eight-line part's ``clk_core`` pin now carries the tap buffers of all
eight banks' SRAM gates, as the four-line part's does, so its capacitance
rose from 13.8 to 21.5 fF. The hand-off constraints of both parts read back
clean in both modes at SS and FF.

Release 4.0
-----------

Release 4.0 lays out both parts again, in the same outlines, with spare
cells for metal-only changes and a ``REVISION`` field of ``ID`` set by tie
cells that a metal change can swap (:doc:`specification`, Release 4.0).
Nothing changes at the ports: the pins, their order and edges, the clocks,
modes, budgets, the register map and the ``ID`` values (``0x59420104`` and
``0x59420108``) are release 3.0's, and the views have the same files and
names, with two tables more (Hand-off views):

- ``spare_cells.tsv``: every spare cell (89 groups of 15 in the four-line
  part, 98 in the eight-line part), with its cell, group, place, clock and
  scan chain. Spare gates have their inputs tied low and their outputs
  open; spare flip-flops sit in the scan chains of their band, so the scan
  chains are 12 to 13 flip-flops longer than in release 3.0.
- ``revision_ties.tsv``: for each ``REVISION`` bit, its tie-high and tie-low
  cell, the tie in use and the read-gate input that a metal change moves.

A later fix made in metal by rewiring spares or ties changes only the
layers above the cells, and its views come with the release that makes it.
The figures of release 4.0 come from the record runs of both parts
(``make signoff-yucca_bf SIGNOFF_FLAGS=--record`` and the same for
``yucca_bf_lines8``, ``runs/closure_4_0.rst``) and the clock reports and
constraints of their hand-off:

=================================== ===================== =====================
Figure                              Four-line part        Eight-line part
=================================== ===================== =====================
placed cells, of them spare cells   75,053, 1,335         81,147, 1,470
``clk_core`` insertion, SS          147.0 to 342.8 ps     147.8 to 339.3 ps
``clk_core`` insertion, FF          88.8 to 207.2 ps      94.3 to 207.6 ps
``clk_core`` mean at registers      297.9 / 178.6 ps      297.1 / 180.3 ps
(SS / FF)
``clk_core`` pin capacitance, SS    21.5 fF               13.8 fF
view
worst hold slack, FF / SS           +10.6 / +32.1 ps      +9.9 / +31.7 ps
worst setup slack, SS               +35.4 ps              +31.7 ps
port register skew, ``clk_core``    7.0 ps                14.4 ps
static drop, VDD / VSS              0.82% / 0.74%         0.76% / 0.86%
power at the workload, TT           42.76 mW              45.90 mW
routed SRAM clock leads, SS         42 to 153 ps          58 to 160 ps
routed SRAM clock leads, FF         31 to 88 ps           41 to 91 ps
core scan chain lengths             1,335 and 1,336       1,419 and 1,420
=================================== ===================== =====================

The mean ``clk_core`` arrival at the registers is 36 and 44 ps later than in
release 3.0, and the ``clk_core`` pin loads the chip's clock more, because
the SRAM gates of eight banks (four-line) and five banks (eight-line) now
take their clock from the port's own net beside the root buffer. The
earliest ``clk_core`` pin is still an SRAM clock pin. The eight-line part's
worst hold slack at FF is 9.9 ps, 0.1 ps under the 10 ps that the tree
stage's hold repair aims for; the routed repair aims for 5 ps, and the
sign-off passes. The hand-off constraints of both parts read back clean in
both modes at SS and FF.

Release 3.0
-----------

Release 3.0 adds the eight-line part (``LINES`` = 8) beside the four-line
part, which is release 2.0's layout unchanged (:doc:`specification`, Release
3.0). A chip that takes the eight-line part instead of the four-line one
sees these differences:

- The die is 250.128 x 168.480 um, with a core of 245.808 x 164.160 um and
  the same margin of 2.16 um. The pins keep their order and edges, and the
  south pins are spread along the 250.128 um edge.
- ``ID`` reads ``0x59420108``.
- The line bus carries two line beats per output time, lines 0 to 3 and then
  lines 4 to 7, with ``out_last`` on the second beat of output time
  ``LAST``.
- The views are written to ``build/handoff_lines8``, with the file names of
  the four-line part (Hand-off views).

The figures of the eight-line part come from the record run of the
eight-line part (``make signoff-yucca_bf_lines8 SIGNOFF_FLAGS=--record``) and
the clock reports and hand-off constraints of its hand-off. The four-line
figures are release 2.0's.

=================================== ===================== =====================
Figure                              Four-line part        Eight-line part
=================================== ===================== =====================
die                                 244.512 x 164.160 um  250.128 x 168.480 um
``ID``                              ``0x59420104``        ``0x59420108``
line beats per output time          1                     2
placed cells                        73,961                80,024
``clk_core`` insertion, SS          149.8 to 297.5 ps     150.2 to 289.3 ps
``clk_core`` insertion, FF          93.8 to 189.0 ps      94.8 to 185.0 ps
``clk_core`` mean at registers      261.5 / 162.9 ps      253.4 / 158.0 ps
(SS / FF)
``clk_ctrl`` insertion, SS          69.7 to 85.0 ps       71.4 to 86.2 ps
``clk_ctrl`` insertion, FF          40.2 to 50.4 ps       42.1 to 50.7 ps
worst hold slack, FF / SS           +10.2 / +34.1 ps      +11.4 / +35.5 ps
worst setup slack, SS               +41.9 ps              +30.3 ps
port register skew, ``clk_core``,   7.2 ps                13.3 ps
SS
static drop, VDD / VSS              0.72% / 0.73%         0.69% / 0.70%
power at the workload, TT           42.39 mW              45.15 mW
routed SRAM clock leads, SS         26 to 109 ps          -10 to 103 ps
routed SRAM clock leads, FF         28 to 66 ps           -9 to 62 ps
core scan chain lengths             1,323 and 1,324       1,406 and 1,407
=================================== ===================== =====================

The earliest ``clk_core`` pin is bank 4's SRAM clock pin in both parts. In
the eight-line part the clock pins of banks 2 and 3 arrive about 10 ps after
their neighbouring registers at both corners, which the routed slack
includes. The hand-off constraints of the eight-line part read back clean in
both modes at SS and FF, with a worst setup slack of 26.5 ps (func, SS) and a
worst hold slack of 11.9 ps (func, FF).

The eight-line part's static drop is 0.69% on VDD (4.83 mV, at the root
buffer of the ``clk_core`` tree) and 0.70% on VSS (4.92 mV, at the tap buffer
of an SRAM clock gate beside it, at the west edge), with ideal supplies on
its 23 M9 pin shapes of each rail. Its power at the workload is 45.15 mW, of
which 29.96 mW are the twelve SRAMs (their Liberty power of 5.96 mW plus 2 mW
each), against the same goal of at most 48 mW. Power, drop and every path
through an SRAM rest on typical-only SRAM views and are estimates, as in
release 2.0.

Release 2.0
-----------

Release 2.0 is laid out again in full on release 1.0's floorplan, with a
clock gate on each SRAM clock (:doc:`specification`, SRAM clock gating). Its
ports, pin order, outline, supply pins and register map are those of release
1.1, and ``ID`` stays ``0x59420104``. A chip that integrated release 1.1
replaces every view and checks the figures below, which come from the
release run of release 2.0 (``runs/release_2_0.rst``) and the clock reports
and hand-off constraints of its ``make handoff``. The other sections give
release 2.0's figures.

=================================== ===================== =====================
Figure                              Release 1.1           Release 2.0
=================================== ===================== =====================
placed cells                        73,673                73,961
``clk_core`` insertion, SS          185.0 to 303.2 ps     149.8 to 297.5 ps
``clk_core`` insertion, FF          113.1 to 186.2 ps     93.8 to 189.0 ps
``clk_core`` mean at registers      254.9 / 156.0 ps      261.5 / 162.9 ps
(SS / FF)
``clk_ctrl`` insertion, SS          72.6 to 87.8 ps       69.7 to 85.0 ps
worst hold slack, FF / SS           +10.2 / +26.3 ps      +10.2 / +34.1 ps
worst setup slack, SS               +32.7 ps              +41.9 ps
port register skew, ``clk_core``,   12.0 ps               7.2 ps
SS
static drop, VDD / VSS              0.76% / 0.86%         0.72% / 0.73%
power at the workload, TT           73.99 mW              42.39 mW
SRAM clock pins                     every cycle, from a   only in cycles of an
                                    buffer on the tree    access, through a
                                                          gate and a buffer of
                                                          their own
core scan chain lengths             1,322 to 1,338        1,323 and 1,324
=================================== ===================== =====================

The earliest ``clk_core`` pin is an SRAM clock pin in both releases. In
release 2.0 it is bank 4's, whose clock leads its neighbouring registers by
about 109 ps at SS and 66 ps at FF on the routed layout. The SRAM clocks are
gated inside the block, so the chip sees no change at the clock port. Power
falls because each SRAM clock runs only in about 10% of the cycles (transpose
banks) or 0.2 to 1.1% (profile SRAMs and zone table) at the workload
(``runs/power_2_0.rst``). Power, drop and every path through an SRAM rest on
typical-only SRAM views and are estimates.

Release 1.1
-----------

Release 1.1 added the ``TX_COUNT`` register and the ``REVISION`` field of
``ID`` (:doc:`interface`). It is an ECO on release 1.0's layout, so ports,
pins, pin order, outline, supply pins and every release 1.0 cell and its
place are unchanged. Its figures against release 1.0's were:

=================================== ===================== =====================
Figure                              Release 1.0           Release 1.1
=================================== ===================== =====================
``ID``                              ``0x59420004``        ``0x59420104``
placed cells                        73,539                73,673
``clk_core`` insertion, SS          184.9 to 303.1 ps     185.0 to 303.2 ps
``clk_core`` insertion, FF          113.0 to 186.1 ps     113.1 to 186.2 ps
``clk_core`` mean at registers      254.8 / 155.9 ps      254.9 / 156.0 ps
(SS / FF)
``clk_ctrl`` insertion, SS          72.6 to 87.6 ps       72.6 to 87.8 ps
worst hold slack, FF                +10.2 ps              +10.2 ps
worst setup slack, SS               +32.7 ps              +32.7 ps
static drop, VDD / VSS              0.76% / 0.86%         0.76% / 0.86%
power at the workload, TT           73.96 mW              73.99 mW
scan chain 2 / chain 11 length      1,322 / 1,322         1,338 / 1,323
=================================== ===================== =====================

The release 1.1 figures come from the ECO's layout (``runs/eco1.rst``), from
the clock reports and hand-off constraints of ``make handoff`` at ``01286f3``
and the sign-off runs that recorded release 1.1's figures. The other chains
keep their lengths, and every chain keeps its inversion parity, so no chain
inverts in either release. The new flip-flops are
``u_ctrl_core.tx_count[15:0]`` in chain 2 and ``u_line_out.last_taken`` in
chain 11 (``scan_chains.tsv``).

Hand-off views
--------------

``make handoff`` writes the views below of the layout in ``build/pnr/`` into
``build/handoff/`` and removes any other file from that folder. The reports
of the read-back, view and clock checks are kept in ``build/pnr/reports/``.
For the eight-line part it writes the same files from ``build/pnr_lines8/``
into ``build/handoff_lines8/``, with its reports in
``build/pnr_lines8/reports/``.
The views of releases 1.0 and 1.1 are rebuilt from their own commits,
``ce040f1`` and ``01286f3``, with an empty build folder.

========================== =====================================================================
File                       Contents
========================== =====================================================================
``yucca_bf.gds``           The layout of the block, with the kit's cell layouts merged in.
``yucca_bf.lef``           The abstract for placement and routing at the chip, with the pins and the blockages of each layer.
``yucca_bf_func_ss.lib``   The timing view of the functional mode at the slow corner.
``yucca_bf_func_ff.lib``   The timing view of the functional mode at the fast corner.
``yucca_bf_shift_ss.lib``  The timing view of the shift mode at the slow corner, with arcs on the scan port and ``scan_en``.
``yucca_bf_shift_ff.lib``  The timing view of the shift mode at the fast corner, with arcs on the scan port and ``scan_en``.
``yucca_bf.v``             The routed netlist with the scan chains stitched, without tap, filler and decap cells.
``yucca_bf_ss.spef``       The parasitics of the routed block for the slow corner.
``yucca_bf_ff.spef``       The parasitics for the fast corner, which equal the slow ones because ASAP7 has one set of extraction rules.
``yucca_bf.func.sdc``      The standalone constraints of the functional mode, resolved against the routed block.
``yucca_bf.shift.sdc``     The standalone constraints of the shift mode, resolved against the routed block.
``pin_order.txt``          The order of the pins on each edge, as the floorplan places them.
``scan_chains.tsv``        The scan chains of the routed netlist, one line a chain.
``spare_cells.tsv``        Every spare cell with its cell, group, lower-left corner in um, orientation, clock and scan chain, written from the routed layout only when it matches the spare settings.
``revision_ties.tsv``      For each bit of the ``REVISION`` field, its tie-high and tie-low cells, the tie in use and the read gate input that a metal change moves.
``approved.txt``           The approved cell list, one library cell a line, which every cell of the netlist is taken from.
``cell_list.rst``          The rules that make the approved cell list from the kit's Liberty.
========================== =====================================================================

The tables must keep each channel's coarse delay from falling, or rising by
more than one sample, between consecutive sample times of a transmit, which
delays written as a fixed latency less each element's extra path do. The
acquisition buffer must apply the coarse delay of the same tables and
steering to every beat (:doc:`interface`, Row pass).

Pins and floorplan
------------------

The four-line part is 244.512 x 164.160 um, with a core of 240.192 x
159.840 um and a margin of 2.16 um on every side. The eight-line part is
250.128 x 168.480 um, with a core of 245.808 x 164.160 um and the same
margin. Its pins keep the same order and edges, and the south pins are
spread along its 250.128 um edge. The beat bus and the line bus lie on the south edge in the acquisition
buffer's order, from west to east: ``in_data[0]`` to ``in_data[191]``,
``in_valid``, ``in_start``, ``in_ready``, ``out_valid``, ``out_last``,
``out_ready``, ``out_data[0]`` to ``out_data[63]``. The acquisition buffer's
channel 0 must lie at the west end. The clocks, resets and the register port
are on the west edge and the scan port on the east edge. The pin order is
stated in ``constraints/pin_order.txt``.

Signals use M1 to M7 inside the block. M8 and M9 carry only power, and the
block's supply pins are its M9 straps (``VDD`` and ``VSS``), which the chip
grid must strap over.

Clocks and resets
-----------------

``clk_core`` runs at 1.0625 GHz and ``clk_ctrl`` at 100 MHz, asynchronous to
each other. Both resets are asynchronous inputs and are synchronized inside,
so they may be driven from any domain. The clocks must run during reset. The
port budgets count from the mean arrival of the block's own clock at its port
registers, so the chip must balance the block's clock input against the
neighbouring blocks' tree as the Liberty view gives.

======================= ===========================================
Interface               Budget inside the block
======================= ===========================================
beat bus inputs         941 - 380 - 28 = 533 ps to the first register
``in_ready``            380 ps left to the acquisition buffer
line bus outputs        470 ps left to the neighbouring summer
``out_ready``           470 ps used outside
register port           4.5 ns outside, both ways, at 10 ns
scan port (shift mode)  4.0 ns outside, both ways, at 10 ns
======================= ===========================================

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay from each clock port to the clock pins inside the block
is given below for the routed four-line layout of release 4.1 (``make
handoff``, rising edges in ``build/pnr/reports/clock_latency_CORNER.txt``
and the first lines of the hand-off constraints, record run). The earliest
``clk_core`` pin is an SRAM clock pin, which the tree drives ahead of the
registers on purpose. The eight-line part's insertion is given under
Release 4.1, and that of earlier releases under their own sections.

========== ====== ============== ============== =====================
Clock      Corner Earliest pin   Latest pin     Mean at the registers
========== ====== ============== ============== =====================
clk_core   SS     148.4 ps       336.4 ps       294.9 ps
clk_core   FF     89.9 ps        206.1 ps       176.9 ps
clk_ctrl   SS     67.0 ps        81.4 ps        74.0 ps
clk_ctrl   FF     39.2 ps        47.8 ps        43.5 ps
========== ====== ============== ============== =====================

Every SRAM clock pin is driven through a clock gate and a ``BUFx8`` of its
own, and the tap of each gate on the tree or the clock port's net is chosen
for a lead of 60 ps over the registers near it. On the routed layout the
SRAM pins lead their 24 nearest registers by 45 to 156 ps at SS and 35 to
93 ps at FF (``build/pnr/reports/sram_leads_CORNER.txt``).

The Liberty views carry no separate latency attribute. The insertion is part
of every arc: the clock-to-output arcs of the outputs and the setup and hold
arcs of the inputs count from the clock port through the tree as built (for
example, in release 2.0 ``out_valid`` at SS had a clock-to-output of about
400 ps with a sharp clock edge and the smallest load, of which about 260 ps
was the tree; in release 4.0 the tree's mean is about 36 ps longer). A chip that times the block from
its views balances its own tree to the clock port, and one that times it
flat uses the SPEF and the netlist.

Hold margin
~~~~~~~~~~~

Hold is repaired inside the block with a margin of 10 ps after the clock
tree and 5 ps after routing. The release 4.1 layouts keep a worst hold
slack of +11.0 ps (four-line) and +10.8 ps (eight-line) at FF and +29.4 and
+29.0 ps at SS in their record runs (``runs/closure_4_1.rst``), so the block
leaves about 10 ps of hold margin to flat timing at the top. Flat timing of a
block inside a chip can read a block's hold a few picoseconds worse than
the block alone, because the chip's clock arrives with its own slew and the
coupling to the chip's wires is added. The margin is for that. A chip that
finds a block-internal hold miss in flat timing must report it, since the
block's views cannot show it.

Constraints
-----------

The hand-off constraints are written from the routed database for each
mode, with both corners loaded and the extracted parasitics read. Each
command of the committed constraints in ``constraints/`` is run in turn,
and what it adds to the output of ``write_sdc`` is written below the
comment that stands above it there, so every exception keeps its written
reason. The files hold plain SDC, with every figure a number and no
procedure, variable or sourced file.

A port delay counts from the clock arrival at one register clock pin, given
by ``-reference_pin``. It is the register whose arrival is nearest the mean
of its clock's registers at both corners, as the committed constraints
compute it once the clock tree is built. The first lines of each file give
the mean arrival of each clock at each corner. The driving cells name no
library, so each file reads at either corner. Sign-off keeps using the
committed constraints, which choose the reference register for one corner
at a time.

``make handoff`` reads each file back in OpenSTA, in a fresh session for
each mode and corner, with ``yucca_bf.v``, the corner's SPEF and the kit's
Liberty of that corner. The check fails on any of the following:

- a command that is not plain SDC, or a word that uses a variable,
- any error or warning while the file is read, which includes every name that matches nothing,
- any warning of ``check_setup``,
- any unconstrained endpoint.

The kit's integrated clock gates (``ICGx*``) carry the condition
``(ENA) + (!ENA * SE)`` on their falling clock arc. OpenSTA then passes no
rising edge through a gate whose ``SE`` or ``ENA`` is held at 1, which in the
shift mode of release 1.0 left 30,940 endpoints behind the 81 gates
unclocked (release 2.0 has 93 gates). The check reads a copy of each Liberty file with that condition
removed, as sign-off does, and a chip that times the block flat in OpenSTA
must do the same.

Its reports are ``build/pnr/reports/handoff_sdc_MODE_CORNER.txt``, which
end in a PASS or FAIL line. The results of the four-line layout of release
4.0 (record run of ``fbc9856``) are, with the eight-line part's in
brackets:

===== ====== ================== ================ ======
Mode  Corner Worst setup slack  Worst hold slack Result
===== ====== ================== ================ ======
func  ss     32.2 (28.6) ps     32.5 (32.0) ps   PASS
func  ff     303.6 (321.4) ps   10.6 (10.1) ps   PASS
shift ss     447.6 (474.0) ps   32.5 (32.0) ps   PASS
shift ff     671.6 (676.2) ps   10.6 (10.1) ps   PASS
===== ====== ================== ================ ======

``make handoff-sdc-broken`` shows the check refusing a bad input. It runs
the check at the slow corner on a copy of ``yucca_bf.func.sdc`` that
``tests/cases/break_sdc.py`` writes with ``in_valid`` misspelt and the
output delays of ``out_data`` left out, and it must fail:

.. code-block:: text

   break_sdc: in_valid misspelt 3 times and 128 out_data output delays left out in build/tests/broken.func.sdc
   FAIL read_sdc: Warning 366: broken.func.sdc line 49, port 'in_vaild' not found.
   FAIL read_sdc: Warning 366: broken.func.sdc line 821, port 'in_vaild' not found.
   FAIL read_sdc: Warning 366: broken.func.sdc line 822, port 'in_vaild' not found.
   FAIL check_setup: 3 warnings
   FAIL unconstrained endpoints: 65
   FAIL: 5 problems in the read-back of build/tests/broken.func.sdc at ss

Timing views
------------

Each timing view is written in a layout session with one corner loaded, so
the fast view carries fast clock-to-output delays. It is written from the
committed constraints of its mode without the driving cells of the ports,
because a driver would be counted into every arc.

In the functional views ``scan_en`` and ``scan_in`` have no arcs, because
they are held at 0. ``scan_out`` keeps its clock-to-output arcs there,
because the view writer leaves out exceptions with ``-to`` and so drops the
false path to ``scan_out``. The chip's functional constraints must carry
that false path, as ``yucca_bf.func.sdc`` does. The shift constraints hold
``scan_en`` at 1, which would leave it without arcs as well. For the shift
views ``constraints/yucca_bf.shift_view.sdc`` lifts that case analysis and
gives ``scan_en`` the scan port's budget of 4.0 ns on both clocks, so that
the chip can time its scan enable tree to the block. The
arcs of the scan port in the shift views are:

================== ========================== ==================================
Port               Clock                      Arcs
================== ========================== ==================================
``scan_en``        ``clk_core``, ``clk_ctrl`` setup and hold, rising edge
``scan_in[14:0]``  ``clk_core``               setup and hold, rising edge
``scan_in[15]``    ``clk_ctrl``               setup and hold, rising edge
``scan_out[14:0]`` ``clk_core``               clock to output, rising edge
``scan_out[15]``   ``clk_ctrl``               clock to output, rising edge
================== ========================== ==================================

``build/pnr/reports/views.txt`` counts the arcs of every port in the four
views, and ``make handoff`` fails if a shift view lacks arcs on a bit of
``scan_en``, ``scan_in`` or ``scan_out``, or a functional view has arcs on
``scan_en`` or ``scan_in``.

Test
----

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The 16 chains
run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk_core`` and chain 15 by ``clk_ctrl``. The scan flip-flops store the
complement of their scan input, and the links between them hold buffers and
pairs of inverters, so a chain inverts when its length is odd. In release 1.1
chain 11 holds 1,323 flip-flops and one inverter on a link, so no chain
inverts in either release. The scan chain table gives the parity of each
chain. The SRAMs are not enabled during shift. In release 2.0 their clock
gates, like every other, are held open by ``scan_en``, so the SRAM clocks run
during shift with the chip enables low.

Scan chain table
----------------

``scan_chains.tsv`` is traced from the routed netlist through buffers and
inverters, and checked against the chains as stitched. It is a
tab-separated table with a header line and one line for each chain:

=============== ====================================================================
Column          Contents
=============== ====================================================================
``chain``       chain number, 0 to 15
``clock``       the clock port that reaches every flip-flop of the chain
``scan_in``     the input port of the chain
``scan_out``    the output port of the chain
``length``      number of flip-flops
``inversions``  inverting cells and inverting flip-flop outputs from ``scan_in`` to ``scan_out``
``inverted``    ``yes`` if the data at ``scan_out`` is the complement of the data shifted in, else ``no``
``flip_flops``  instance names of the flip-flops, separated by spaces, from ``scan_in`` to ``scan_out``
=============== ====================================================================

Instance names are written as in the netlist without the escape character,
for example ``u_col_pass.cur_w[61]$_DFF_P_``.

Power
-----

The static drop limit is 2.5% per rail with each SRAM taken at 2 mW. In a
hierarchy the chip's own drop to the block's M9 straps adds to the block's,
so the chip grid must leave the block its share. The eight-line part's drop
and power are given under Release 4.1. The record run of the four-line part
of release 4.1 (``runs/closure_4_1.rst``) gives these figures, with ideal
supplies on the block's 22 M9 pin shapes of each rail and each SRAM counted
at its Liberty power plus 2 mW:

=================================== ==================== ====================
Figure                              VDD                  VSS
=================================== ==================== ====================
worst static drop in the block      0.70% (4.90 mV)      1.05% (7.35 mV)
left to the chip grid, of 2.5%      1.80%                1.45%
=================================== ==================== ====================

The worst point of both rails is the ``BUFx12f`` repeater
``sram_clock_repeat_7_2`` on the clock path of bank 3, between the bank
rows of the transpose block, which toggles in every cycle. The block's power
at the workload (``test=workload``, TT, 0.941 ns) is 42.83 mW, of which
28.05 mW are the twelve SRAMs (their Liberty power of 4.05 mW plus 2 mW
each), against a goal of at most 48 mW and 73.96 mW in release 1.0
(``runs/power_2_0.rst``, ``runs/closure_4_1.rst``). It is an estimate, because the SRAM views are
typical only and the activity comes from a run without cell delays.
