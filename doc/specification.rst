Yucca-BF specification
======================

Yucca-BF is the receive beamformer of one 256-channel quadrant of a sub-array
matrix probe in a 3-D ultrasound SoC. The SoC carries four instances, and a
neighbouring block adds their line outputs. Each instance takes coarse-delayed
RF beats from the acquisition buffer, forms two azimuth partial beams for
every probe row (row pass), corner-turns them through a transpose buffer, and
forms ``LINES`` volume lines for every transmit by summing across rows
(column pass). The separable delay and the trimmed rectangular Hanning
apodization follow "Apodization Scheme for Hardware-Efficient Beamformer",
Sections II.A and II.C. The block is hardened flat as one level,
``yucca_bf``, on ASAP7 at 1.0625 GHz (941 ps). From release 3.0 on, two parts
are built from the same RTL, with four and with eight lines per transmit
(Release 3.0).

What is seen at the ports and registers is defined in :doc:`interface`. This
document gives the structure, the clocks, the budgets and the floorplan.

Sizing
------

``LINES`` is the number of lines per transmit, two azimuth beams by
``LINES / 2`` elevation lanes. Only the column pass, the column delays and the
line packer scale with it; the row pass, the transpose buffer and every SRAM
keep their size. It was planned at 8. The first synthesis at 8 gave 63,112
cells, and at 4 gave 57,469 (the generator alone takes about 21,000), so
``LINES`` was set to 4 for releases 1.0 to 2.0, the value nearest the planned
50,000 placed cells. The counts by unit are in ``runs/synth_lines.rst``.
Release 3.0 adds a part at ``LINES`` = 8, the product's planned line count,
in an outline of its own.

Clocks, resets and modes
------------------------

=========== ============ ============ =====================================================
Clock       Port         Period       Contents
=========== ============ ============ =====================================================
core        ``clk_core`` 941 ps       beat input, row pass, carry file, transpose, column
                                      pass, generator, line output, core side of the
                                      register crossing, all 12 SRAMs
control     ``clk_ctrl`` 10 ns        register port, status synchronizers
=========== ============ ============ =====================================================

The clocks are asynchronous. Each reset input is synchronized by two plain
flip-flops (``bf_reset_sync``), and every other flip-flop has a synchronous
reset or none. The synchronized core reset is retimed by one register for each
floorplan region (beat input and row pass, transpose, column pass and line
output, generator and register core), so that the reset net meets 941 ps at
its fanout. Only control state is reset. Datapath pipeline registers, carry
data and the SRAM contents are not.

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and both
clocks run at 10 ns. Scan is full, with mux-D scan flip-flops swapped in after
the floorplan and stitched by location after the first global placement, in
16 chains. Chains 0 to 14 hold core flip-flops and chain 15 control
flip-flops, so no chain crosses a clock domain and no lock-up latch is
needed. No chain ends on the first stage of a synchronizer. Once the clock
tree is built, each chain keeps its flip-flops and its two ends and is
stitched again leaf by leaf, because a scan link between flip-flops on
different clock leaves needs hold buffers and one within a leaf does not. Every clock gate
is an integrated clock gate (``bf_clock_gate``) whose test enable is
``scan_en``, and every SRAM wrapper holds its chip enable low while ``scan_en``
is 1.

Units
-----

=================== ====================================================================
Module              Function
=================== ====================================================================
``bf_beat_in``      beat acceptance, row and sample-time counters, transmit bookkeeping
                    (ring base, ``LAST``, written-through time), ring flow control, flags
``bf_carry_file``   each row's three taps at the last beat of its previous burst
                    (16 x 3 x 192 bits), with a valid bit per row, behind one clock gate
                    per row
``bf_row_pass``     three-tap fine-delay interpolation, row window weights and the
                    16-channel sum for both azimuth beams, shared over two cycles
``bf_transpose``    eight bank wrappers, pair register, write queue, four-cycle slot
                    schedule and one registered 8:1 read select per lane
``bf_col_pass``     ``LINES / 2`` lanes reading one row per read slot at the column delay,
                    weighting and accumulating both beams over 16 rows
``bf_line_out``     rounding, packing four line samples to a beat, 8-beat output FIFO
``bf_delay_gen``    profile SRAMs and zone table, row fine delays per beat, column delays
                    per output time, window weights, steering sets, transmit set-up
``bf_hann_rom``     Hanning weights ``H(W, p)`` for widths 1 to 32 (generated table)
``bf_ctrl_regs``    register port on ``clk_ctrl``, ID and STATUS, request side of the
                    crossing
``bf_ctrl_core``    answer side of the crossing, configuration, flags, steering and table
                    access in the core domain
``bf_sync``,        two-stage synchronizer and reset synchronizer wrappers
``bf_reset_sync``
``bf_clock_gate``   integrated clock gate wrapper
``bf_sram_256x64``, SRAM wrappers, each with the clock gate of its SRAM
``bf_sram_64x28``
=================== ====================================================================

Memories
--------

======================== ==================== ====================================================
Instance                 Macro                Contents
======================== ==================== ====================================================
``u_tr_bank[0..7]``      ``fakeram_256x64``   transpose bank ``b``, rows ``2b`` and ``2b+1``
``u_dly_ram[0..2]``      ``fakeram_256x64``   profile entries, four words of each SRAM per zone
``u_zone_ram``           ``fakeram7_64x28``   row and column window of each of 64 zones
======================== ==================== ====================================================

The eleven 256x64 macros take 16.72 x 42.0 um each and the 64x28 macro 14.63 x
6.0 um, 7,812 um2 in all.

Profile field widths
~~~~~~~~~~~~~~~~~~~~

The profile holds, for each of 64 zones, 16 channel and 16 row focusing
profiles and one column correction: 33 entries in 12 words of 64 bits, so 21
bits an entry with three entries to a word. The entry widths follow from the
accuracy that each part needs.

- ``START``, 12 bits in units of 1/8 sample, reaches 511.9 samples, beyond the
  256-sample ring, with a quantization error of 1/16 sample, a quarter of the
  interpolation step.
- ``SLOPE``, 9 bits signed in units of 1/1024 sample per sample time, reaches
  plus or minus 0.25 sample per sample time. Its rounding error of 1/2048
  sample per sample time grows to 1/32 sample over a 64-sample zone.
- ``CORR``, 12 bits signed in units of 1/8 sample, reaches plus or minus 256
  samples, which covers the 0 to 63 sample range of the column delay.

Delays are carried as 20-bit numbers in units of 1/1024 sample, so the
accumulators keep the slope's resolution over 1,024 sample times.

Data flow and pipeline
----------------------

Beats are captured at the pins, counted into row and sample time, and passed
to the row pass with their fine delays and weights from the generator two
cycles later. The row pass interpolates, weighs and sums over two cycles per
beat, one for each azimuth beam. The partial beams of a row are paired by
sample time (even time in the low half) into one 64-bit transpose word.

The generator also flags each channel whose coarse delay has risen by one
since the sample time before. For such a channel the row pass keeps the taps
``x1`` and ``x2`` of the row's beat before, because the acquisition buffer
has repeated a raw sample. The flag is compared from the generator's delay
registers in the cycle after acceptance and selects the history registers'
inputs in that cycle, so the interpolation path is unchanged. The first beat
of each burst compares with the coarse delay of the sample time before its
block, which every row shares and which the generator keeps from the block's
first beat. The carry file holds all three taps of each row's last beat,
since either pair may be needed by the next burst's first beat. Every
fourth cycle is the write slot of every bank, and the other three are column
read slots. Lane ``e`` reads row ``(k + 2e) mod 16`` at read slot ``k``, so the
lanes always read distinct banks.

Throughput and latency
----------------------

============================ =============================================== =====================
Figure                       Derivation                                      Value
============================ =============================================== =====================
input rate                   one beat every two cycles at 1.0625 GHz         531.25 M beats/s,
                                                                             against 512 M needed
cycles per sample time       16 rows x 2 cycles                              32
column reads per output time 16 per lane, 3 read slots in 4 cycles           21.3 cycles
beat to transpose write      capture, interpolate, weight, sum, round and    at most 16 cycles,
                             pair, then the slot wait                        checked in the RTL
line beats per output time   ``ceil(LINES / 4)``                             1 (four-line part),
                                                                             2 (eight-line part)
============================ =============================================== =====================

Budgets
-------

=========================== ================================================================
Path                        Budget
=========================== ================================================================
beat input to first flop    941 - 380 - 28 = 533 ps, so every beat input is registered at its pin
last flop to line output    941 - 470 - 28 = 443 ps, so the output FIFO's last stage drives the pins
transpose read              SRAM clock to output 218 ps (typical-only view with a 10% derate),
                            two-level select and wire about 250 ps, setup and uncertainty
                            about 60 ps
register port               10 ns - 4.5 ns - 0.3 ns both ways, flops at the pins
crossings                   ``set_max_delay -ignore_clock_latency`` of one core period,
                            with ``set_false_path -hold``
=========================== ================================================================

Floorplan
---------

The outline is a rectangle of about 1.5:1, wide side horizontal, sized for 52%
utilization (standard cells, taps and macros over the core area) from the
first placed netlist. Both data buses lie on the south edge in the acquisition
buffer's order, ``in_data[0]`` at the west end, then the beat and line
handshakes and ``out_data``; the pin order is written in
``constraints/pin_order.txt`` and the floorplan script reads it. The control
port, clocks and resets are on the west edge and the scan port on the east
edge.

The transpose banks are placed as face-to-face pairs in a 2 x 2 arrangement in
the north-east, flush with the north edge. The left bank of each pair is
mirrored so that both banks' pins face the channel between them, which holds
the write staging and the first level of the bank select. The three profile
SRAMs and the zone table pair up the same way in the north-west, above the
generator and the register port. The row pass lanes sit above their own
channel's pins, west to east.

Power grid
----------

M1 and M2 carry the cell rails. M5 (5.4 um pitch), M6 and M7 (10.8 um) carry
straps, with M5 straps at 2.7 um across every bank's M4 supply rails, and M8
and M9 (10.8 um) form the top mesh, which carries only power. The block's
supply pins are its M9 straps. Signals route on M1 to M7.

The zone table is 6 um tall and draws as much current as a 42 um bank from a
seventh of the rail length. It has a macro grid of its own, with M5 at
1.35 um, M6 at 1.536 um and M7 at 2.7 um, and one M6 pair and one M8 pair of
the core grid are centred on it. With that, the worst static drop is 0.84% against the 2.5% limit, with
each SRAM at its Liberty power plus 2 mW (``runs/ir_zone_grid.rst``).

Clock tree
----------

Both trees are built from the west edge, for the registers alone. The SRAM
clocks are gated and hung on the register tree after it is built, as
described under SRAM clock gating. The register clock gates are enabled
during reset, so gated registers reset. The SRAM clock gates are closed
during reset, because the SRAMs hold no reset state.

In releases 1.0 and 1.1 the SRAM clocks were not gated. Each SRAM clock pin
had a buffer of its own on the tree, and its lead over the neighbouring
registers was 42 to 46 ps at the profile SRAMs and the zone table, 49 to
62 ps at banks 0, 1, 4 and 5, and only 2 to 14 ps at banks 2, 3, 6 and 7,
whose nearest tree nets all arrive late.

SRAM clock gating
-----------------

Without gating, every SRAM clock pin toggles in every cycle, and the SRAM
Liberty view charges about 1.345 pJ for each clock edge whatever the chip
enable. Each SRAM then takes about 3.0 mW, and the twelve take 35.9 mW of the
block's 73.96 mW at the workload (release 1.0, TT). The transpose banks are
accessed in roughly 10 to 25% of cycles, and the profile SRAMs and the zone
table only for table loads and zone switches. Release 2.0 has a goal of at
most 48 mW at the workload, so from release 2.0 on every SRAM clock runs only
in the cycles in which its chip enable is high.

Each SRAM wrapper holds a clock gate (``bf_clock_gate``, an
``ICGx1_ASAP7_75t_R``, which the tree stage sizes up) in front of the SRAM
clock pin. The gate's enable is
the register ``gate_open``, which is loaded in every cycle with the chip
enable of the next cycle (``ce_next``). The gate is then open exactly in the
cycles in which the chip enable is high, and the enable path into the gate is
one flop. The gate's ``SE`` pin takes ``scan_en``, as for every other gate,
and the chip enable is held low while ``scan_en`` is 1. The next cycle's chip
enables are formed from the next states of the registers that make the chip
enables:

================= ==========================================================
Unit              Source of ``ce_next``
================= ==========================================================
``bf_transpose``  the slot counter, the write register and the column pass's
                  next read request (``rd_req_next``, ``rd_bank_next`` and
                  ``rd_zero_next``, outputs of ``bf_col_pass``)
``bf_delay_gen``  the job engine's next state. The table request's address
                  and write flag stay fixed from the request until the job
                  ends, so their present values serve for the next cycle.
================= ==========================================================

What is seen at the ports does not change. The wrappers check in simulation
that the gate is open in every cycle with the chip enable high and closed in
every other cycle, outside scan shift.

Layout
~~~~~~

An ``ICGx1`` on the macro's 25 fF clock pin would give about 330 ps slew and
170 ps delay at SS, beyond the SRAM view's 227 ps maximum transition
(:doc:`design_review`, P1). Before the tree is built, each gate therefore has
its clock input taken off the net and is sized to ``ICGx4_ASAP7_75t_L``, and a
``BUFx8`` of its own (``sram_clock_buffer_N``) is placed at the SRAM clock
pin, between the gate and the pin. The gate is placed beside it. With the x1
gate the gate and buffer took 72 to 111 ps, and the far banks could not
reach their lead from any tap.

After the tree is built, each SRAM clock pin is aimed at the planned lead,
60 ps before the mean clock arrival of the 24 nearest registers of the same
clock. The arrival is taken at the SRAM clock pin, so the delay of the gate
and its buffer counts into the lead. Each gate is fed through a ``BUFx12f``
of its own (``sram_clock_tap_N``) placed at its tap, so that the wire to the
gate never loads a tree net that registers hang from. From release 4.0 on, a
far gate may also get ``BUFx12f`` repeaters on its way
(``sram_clock_repeat_N_M``), at a spacing of 90, 60 or 40 um or none, because
a chain of strong stages reaches a far bank sooner than one long wire. The tap
and spacing are the latest pair that does not bring the pin later than the
target, among the nets of the tree buffers within 40 um of the one nearest
the gate, the nets above them up to the root, and the clock port's own net,
from which a gate's path starts beside the root buffer. If none is early
enough, the earliest is taken.
Delay buffers (``BUFx4``, ``sram_clock_delay_N_M``, at most 12) are then
inserted before the gate, one at a time, for as long as each brings the pin
nearer its target. The lead helps the read path and the hold check at the
SRAM inputs, whose address and write paths have hundreds of picoseconds to
spare.

The tree stage estimates wires from the placement and reads the long wire
from a tap near the root to a far gate as slower than it routes. The leads
are therefore also read on the routed and extracted layout, by the hand-off
clock report (``build/pnr/reports/sram_leads_CORNER.txt``). In release 3.0
the eight-line part's leads were these (``runs/closure_lines8.rst``; the
four-line part's were 26 to 109 ps routed at SS, ``runs/release_2_0.rst``):

=============== =================== ======= =========== =========== ===========
SRAMs           Instances           Planned Tree stage  Routed SS   Routed FF
=============== =================== ======= =========== =========== ===========
transpose banks ``u_tr_bank[0,1]``  60 ps   4, -2 ps    94, 87 ps   54, 48 ps
transpose banks ``u_tr_bank[2,3]``  60 ps   -54, -59 ps -10, -10 ps -9, -9 ps
transpose banks ``u_tr_bank[4,5]``  60 ps   51, 43 ps   103, 100 ps 62, 61 ps
transpose banks ``u_tr_bank[6,7]``  60 ps   -4, -10 ps  85, 77 ps   48, 43 ps
profile SRAMs   ``u_dly_ram[0..2]`` 60 ps   53 to 63 ps 57 to 72 ps 42 to 49 ps
zone table      ``u_zone_ram``      60 ps   72 ps       94 ps       61 ps
=============== =================== ======= =========== =========== ===========

In that release banks 2 and 3 of the eight-line part were the only SRAMs
whose clock arrived after their registers'. Their gates hung on a leaf net of
the tree (``clknet_leaf_4_clk_core``), because no tree net near them or above
them arrived early enough, and their routed clocks lagged their 24 nearest
registers by about 10 ps at both corners. The paths from the clock port with
repeaters of release 4.0 give every SRAM a routed lead (Release 4.0).

The tree stage writes ``build/pnr/reports/sram_clocks.txt`` with one line for
each SRAM:

============== ==============================================================
Column         Contents
============== ==============================================================
``sram``       SRAM instance
``tree_net``   the net that the gate's tap buffer is hung on: a tree net, or
               the clock port's net (``clk_core``)
``repeaters``  ``BUFx12f`` repeaters between the tap buffer and the gate
``delays``     delay buffers between the tap buffer and the gate
``target_ps``  mean arrival of the 24 nearest registers, less 60 ps
``arrival_ps`` arrival at the SRAM clock pin
``lead_ps``    lead of the SRAM clock pin over the registers' mean arrival
``gate_ps``    delay from the gate's clock input to the SRAM clock pin
============== ==============================================================

The stage fails unless every SRAM clock pin is driven through a ``BUFx8`` of
its own from a clock gate of its own (``scripts/check_sram_clocks.py
--stage tree``, :doc:`verification`).

Plain checks
~~~~~~~~~~~~

Up to release 2.0 the checks below were immediate assertions, which the
sign-off bench never ran, because it compiles the RTL without assertion
support. From release 3.0 they are plain checks inside ``ifndef SYNTHESIS``,
as the SRAM gate checks are, and each stops a simulation with ``$error``:

================= ==================================== ===================================================
Unit              Rule                                 Message
================= ==================================== ===================================================
``bf_transpose``  every accepted beat is written       ``transpose write later than the 16-cycle bound``
                  within 16 cycles
``bf_transpose``  the write register is never loaded   ``transpose write register loaded while full``
                  while it holds a word
``bf_delay_gen``  column requests come in order of     ``column output time out of order``
                  output time from 0
================= ==================================== ===================================================

The history registers that stand in for ``$past`` and the generator's
counter ``col_expected`` are inside the same simulation-only code, so the
four-line synthesized netlist does not change. The checks and their faults
are described in :doc:`verification` (Checks in the RTL).

Cell list
---------

``scripts/cell_list.py`` builds the approved list from the installed Liberty
at build time. It removes logic cells with drive below x1, full-adder,
half-adder and majority cells, gates with more than four inputs, and SLVT
flip-flops, latches and clock gates. Synthesis and every repair and
hold-fixing step use only the approved list, and ``scripts/check_cells.py``
counts banned instances (zero allowed) and the SLVT share (35% at most) at
every checkpoint. From release 4.0 on it counts the spare cells apart from the
design's cells and includes them in both figures.
:doc:`cell_list` is the table of each rule and the cells it removes.

RTL freeze
----------

The RTL is frozen at commit ``1a3762e`` with ``LINES`` = 4. The first routed
run of that RTL (``runs/first_full_pass.rst``) gave 57,979 synthesized cells,
70,520 placed cells, a core of 228.96 x 153.36 um (35,113 um2) and a die of
233.28 x 157.68 um (36,784 um2), 51.8% utilization at the floorplan. The
floorplan script now holds that outline instead of sizing it from the netlist.
From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

One change was made after the freeze. The row pass interpolated across a
coarse-delay step between a repeated raw sample and itself (design review
R21). The step flag, the kept tap history and the third carry sample were
added to the generator, the row pass and the carry file (commits ``d27968d``
and ``adcc520``), which took synthesis from 57,991 to 65,957 cells and the
frozen outline to 56.8% at the floorplan. The RTL is frozen again at
``adcc520``, and the outline was derived again at 52% from its netlist: a
core of 240.192 x 159.840 um (38,392 um2) and a die of 244.512 x 164.160 um
(40,139 um2), 51.99% at the floorplan (``runs/coarse_step_change.rst``).

Two changes were made after release 1.0: the transmit count of release 1.1
(below) and the SRAM clock gates of release 2.0 (SRAM clock gating), which
serve its power goal. Release 2.0 is laid out again in full on release 1.0's
floorplan. Release 3.0 adds the eight-line part without changing the
four-line netlist, and release 4.0 adds the revision tie cells and the spare
cells (below).

Release 1.1
-----------

Release 1.1 added ``TX_COUNT`` and the ``REVISION`` field of ``ID``
(:doc:`interface`, Register map and Transmit count) as an ECO on release 1.0's
routed layout (commit ``01286f3``, ``runs/eco1.rst``). From release 2.0 on
the change is part of the RTL and is synthesized and laid out with the rest
of the design.

=================== ===========================================================
Part                Implementation
=================== ===========================================================
Event register      ``u_line_out.last_taken``, set in the cycle after a line
                    beat with ``out_valid``, ``out_ready`` and ``out_last``
                    at 1
Counter             ``u_ctrl_core.tx_count[15:0]``
Core decode         0x015 is answered in the decode cycle with the count, is
                    refused for a write and does not reach the generator
Control decode      the core-address decode covers 0x010 to 0x015
``ID``              bit 8 set for ``REVISION`` 1
=================== ===========================================================

Release 3.0
-----------

Release 3.0 adds a second part, built from the same RTL with ``LINES`` = 8
(define ``YUCCA_LINES``), beside the four-line part. The parts share the
module name ``yucca_bf``, the ports, the pin order and edges, the clocks,
modes and budgets; a chip places one of them. The eight-line part has its
own design description (``designs/yucca_bf_lines8.json``), configuration
(``signoff/yucca_bf_lines8.toml``, with the locked
``signoff/yucca_bf_lines8.limits.toml``) and build folders
(``flow/parts/yucca_bf_lines8.mk``); ``make PART=yucca_bf_lines8`` builds it.

===================================== ===================== =====================
Figure                                Four-line part        Eight-line part
===================================== ===================== =====================
``ID``                                ``0x59420104``        ``0x59420108``
column lanes                          2                     4
line beats per output time            1                     2
core                                  240.192 x 159.840 um  245.808 x 164.160 um
die (margin 2.16 um)                  244.512 x 164.160 um  250.128 x 168.480 um
synthesized cells (release 3.0)       66,139                71,918
===================================== ===================== =====================

The eight-line outline was derived from its first placed netlist at 52%,
as the four-line outline was (``runs/synth_lines8.rst``), and is frozen. The
macros keep their places relative to the north-east and north-west corners,
the pins keep their order on each edge, and the power grid, the 16 scan
chains, the tree method and the SRAM clock gates are the four-line part's.
The immediate assertions of the RTL became plain checks (Plain checks),
which leave the four-line netlist byte-identical to release 2.0's. The
records of the part are ``runs/synth_lines8.rst``,
``runs/closure_lines8.rst``, ``runs/power_3_0.rst`` and
``runs/release_3_0.rst``.

Release 4.0
-----------

Release 4.0 lays out both parts again in their frozen outlines, with spare
cells for metal-only changes and the ``REVISION`` field of ``ID`` set by tie
cells that a metal change can swap. A fix found after a part's base layers
(cells, their places, taps and fill) are committed can then be made by
rewiring spare cells and ties alone. Nothing seen at the ports or registers
changes: ``ID`` reads ``0x59420104`` and ``0x59420108`` as before, and every
port, clock, mode and budget is release 3.0's.

Revision field set in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bf_ctrl_regs`` reads the ``REVISION`` field (bits 15 to 8 of ``ID``)
through ``bf_rev_tie`` (instance ``u_ctrl_regs.u_rev_tie``), one module in
one file. For each bit ``g_bit[N]`` it holds a ``TIEHIx1`` (``u_high``), a
``TIELOx1`` (``u_low``) and an ``AND2x2`` (``u_read``), whose ``A`` input is
the ``ID`` address decode and whose ``B`` input is the tie of today's value.
The other bits of ``ID`` and ``STATUS`` are formed as before, and ``LINES``
stays a build constant. A later revision moves one ``B`` input from one tie
to the other in metal, which changes that bit of ``ID`` and nothing else.

Synthesis removes unread cells and folds constants into the gates that read
them, so the wrapper's instances and the tie cells are kept by name
(``tools/synth.tcl``), as the clock gates are. The layout keeps them from
repair (``revision_dont_touch`` in ``flow/setup.tcl``): in the first layout
the placement stage's repair had merged five of the eight tie-low cells into
one. After global placement the spare step places each tie pair beside its
read gate and fixes it. ``scripts/check_rev_ties.py`` finds the 16 ties and
the one read-gate input that each bit reaches, in the synthesized and the
final netlist, and writes the hand-off table ``revision_ties.tsv``.

Spare cells
~~~~~~~~~~~

One table in the flow's settings, ``flow/spares.tsv``, gives the cells of a
group, the grid, the channel groups and the groups around units, and one
script, ``flow/spares.tcl``, reads it. A group holds 15 cells of the
approved list, 7.344 um of row (1.98 um2):

====================================== ===== ======================================
Cell                                   Count Inputs and output
====================================== ===== ======================================
``INVx2``                              2     input tied low, output open
``BUFx4``                              1     input tied low, output open
``NAND2x1``, ``NOR2x1``                2     each inputs tied low, outputs open
``AND2x2``, ``OR2x2``, ``XOR2x1``      1     each inputs tied low, outputs open
``AOI22x1``, ``OAI22x1``               1     each inputs tied low, outputs open
``SDFHx1`` (the flow's scan flip-flop) 2     ``D`` tied low, ``SE`` through
                                             the group's ``scan_en`` buffer,
                                             clock from an ungated leaf,
                                             stitched into a chain
``TIELOx1``                            1     ties every input of the group
====================================== ===== ======================================

Instances are named ``spare_<group>_<cell>`` (for example
``spare_grid_03_02_nand2_1``), so that a later change's frozen check can name
them and count them. Groups stand at these points, each placed at its point
after global placement, legalized in the free rows nearest it and fixed
before detailed placement:

- a grid of about 20 x 20 um over the standard-cell rows, from just above a
  band of 10 um along the south edge that holds the port registers to the
  top of the core; a point that falls in a macro, its halo or 4 um beside
  them moves to the nearest free place within half a pitch along the grid's
  axes, and is left out only if there is none;
- one group in each macro-pair channel of the transpose banks (four, one for
  each bank row of each pair column) and of the profile SRAMs and zone table
  (two);
- eight groups around the register port, four at the quartiles of
  ``u_ctrl_regs``'s cells with ``clk_ctrl`` flip-flops and four at those of
  ``u_ctrl_core`` with ``clk_core`` flip-flops. With the grid groups beside
  them, 17 to 19 groups stand within 10 um of the register port's cells,
  with 34 to 38 spare flip-flops (8 on ``clk_ctrl``) and 204 to 228 spare
  gates, more than release 1.1's change of 17 flip-flops and 134 cells;
- one group at the median of the cells of ``u_line_out`` and one at that of
  ``u_beat_in``.

Spare flip-flops take their clock from an ungated leaf of their domain's tree
once it is built, and are stitched into the chain of their band, chain 15 for
``clk_ctrl``, with the chains kept within one flip-flop of each other. The
two ``SE`` pins of a group hang on a ``BUFx2`` of their own
(``scan_en_spare_<group>``), whose input takes the ``scan_en`` branch of the
nearest scan flip-flop. The buffer is an ordinary cell that repair may move,
resize or buffer, while the spares' own pins stay where they are connected.
Design repair at placement and at the ECO stage lifts the modes' constants
on ``scan_en`` and ``scan_in``, so that it sees the slew of those nets
(``repair_design_all_nets`` in ``flow/setup.tcl``). Before these two steps
the first record runs of release 4.0 found spare and regular ``SE`` pins at
323 to 375 ps of slew at SS against the limit of 320 ps
(``runs/spares_4_0.rst``).
Spares and their tie nets are marked don't-touch as they are inserted, so
that no repair at placement, after the tree or at the ECO stage resizes or
buffers them; the tree stage releases the spare flip-flops for the tree and
the chain order and marks them again. ``scripts/check_spares.py`` writes the
hand-off table ``spare_cells.tsv`` from the final layout and fails on any
difference from the settings and from the placement table
(``reports/spares_placed.tsv``).

The figures of the release 4.0 layouts (``runs/spares_4_0.rst``):

=================================== ============== ==============
Figure                              Four-line      Eight-line
=================================== ============== ==============
groups (grid, channels, units)      89 (73, 6, 10) 98 (82, 6, 10)
spare cells, of them flip-flops     1,335, 178     1,470, 196
spare cell area                     176.5 um2      194.3 um2
utilization at the floorplan        52.06%         51.85%
with the spares                     52.52%         52.33%
logic cells within 15 um of a group 98.9%          99.1%
largest distance to a group         32.0 um        31.9 um
=================================== ============== ==============

The farthest cells stand in the rows of about 1 um between the transpose
macro columns, where no group fits.

The starting utilization of 52% is the synthesized netlist's at the
floorplan, which the floorplan check judges as before; the spares add the
points in the table. The spare gates do not switch. The spare flip-flops add
sinks to the clock trees, about 0.2 to 0.3 mW by estimate.

Banks 2 and 3 of the eight-line part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.0 the clocks of the eight-line part's banks 2 and 3 lagged their
registers by about 10 ps, routed, because no tap of the register tree near
their gates or above them arrived early enough. From release 4.0 on an SRAM
gate's path may start at the clock port's own net and carry ``BUFx12f``
repeaters (SRAM clock gating, Layout), so that a far gate has a path of its
own with fewer, stronger stages than the register leaves there. The leads of
release 4.0 are:

================ ============== ============== ============== ==============
SRAMs            Tree stage     Tree stage     Routed SS      Routed FF
                 four-line      eight-line     four / eight   four / eight
================ ============== ============== ============== ==============
banks 0, 1       69, 60 ps      60, 61 ps      100, 104 /     61, 63 /
                                               81, 160 ps     52, 91 ps
banks 2, 3       40, 32 ps      59, 47 ps      108, 106 /     65, 64 /
                                               120, 107 ps    72, 66 ps
banks 4, 5       69, 61 ps      63, 64 ps      147, 153 /     84, 88 /
                                               102, 118 ps    67, 75 ps
banks 6, 7       46, 39 ps      62, 61 ps      115, 114 /     71, 70 /
                                               115, 127 ps    73, 79 ps
profile SRAMs    50 to 72 ps    59 to 71 ps    42 to 66 /     31 to 45 /
0 to 2                                         58 to 64 ps    41 to 48 ps
zone table       65 ps          60 ps          67 / 91 ps     45 / 56 ps
================ ============== ============== ============== ==============

The figures are the tree stage's report and the hand-off clock reports of
the layouts of ``94e2e6e``. Every routed lead is positive at both corners in
both parts. Banks 2 and 3 of the eight-line part lead their registers by 120
and 107 ps at SS and 72 and 66 ps at FF, against a lag of about 10 ps in
release 3.0: their gates start at the clock port's net and reach the banks
through two and three ``BUFx12f`` repeaters, fewer and stronger stages than
the register leaves there. The tree stage reads these leads as 59 and
47 ps, because it estimates the long wire from the port as slower than it
routes. The largest lead, 160 ps at bank 1 of the eight-line part, takes
time from that bank's input paths, which the routed setup slack includes.
The smallest, 31 ps at profile SRAM 0 of the four-line part at FF, leaves
the hold check at its inputs to the hold buffers.

Release 4.1
-----------

Release 4.1 corrects two faults of the register crossing in both parts and
lays both parts out again with release 4.0's flow, floorplan, spare groups
and revision ties. Ports, pins, clocks, modes, budgets and the register map
are release 4.0's, so ``REVISION`` and ``ID`` stay as they are. What the
ports show is stated in :doc:`interface`, Resets and Hold-off; the faults
and their runs are in ``runs/closure_4_1.rst``.

Answer through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's answer (``ack_reg``, ``err_reg`` and ``rdata_reg`` of
``bf_ctrl_core``) crosses to the control side as levels, and the control
side takes the error bit and the data once its two-stage synchronizer shows
the acknowledge. A core reset that finds the acknowledge high and the
request still seen keeps all three registers and leaves the core in its
acknowledge state, which it leaves when the request falls. The answer
registers therefore change only while the acknowledge is low, also across a
core reset, and the control side takes either the answer given or, for an
access that the core had not answered when it entered reset, the refusal
that follows the reset. ``signoff/block.toml`` states this as the reason of
the answer registers' crossing entry.

Steering hold-off
~~~~~~~~~~~~~~~~~

``bf_beat_in`` decides ``in_ready`` a cycle ahead from the generator's
set-up ready, which ``steer_open`` holds low. ``steer_open`` is set on the
edge that takes a request (``E + 2``) when the held request is a write to a
steering register, decoded from the crossing's request address, which is
stable while the request is high. ``in_ready`` for ``E + 4``, decided on
``E + 3``, therefore sees it. The write reaches the shadow set on ``E + 4``,
and an ``in_start`` accepted on ``E + 3`` copies the shadow on that same
edge, before the write, with a zone-0 set-up made from the same set.

Layout
~~~~~~

Both parts were laid out from synthesis rather than changed in metal, so
that the netlist is the synthesis of the RTL as it stands and the spare
groups stay free. The spare groups, their cells and the revision ties are
release 4.0's; 98.9% of the logic cells of both parts lie within 15 um of a
group, the farthest 32.0 um (four-line) and 31.7 um (eight-line) away. The
routed SRAM clocks lead their registers by 45 to 156 ps (four-line) and 43
to 138 ps (eight-line) at SS, and 35 to 93 ps and 33 to 78 ps at FF. In the
eight-line part the SRAM gates of all eight banks now start at the clock
port's net, as in the four-line part.
