Coarse-step change through layout
=================================

The tap-history change (design review R21) adds a step flag for each channel
in the generator, a select in front of the row pass's history registers and a
third carry sample for every row. These runs took it from synthesis to a
clean route.

Synthesis
---------

The first form registered the step flag in the generator and selected the
taps in the interpolation cycle. Synthesis (ideal clocks, before repair) put
that register, its fan-out of 24 and the select ahead of the interpolation
adder::

    Endpoint u_row_pass/u_chan[14].interp[13]$_DFF_P_/D, slack -113.9715
    Startpoint u_delay_gen/row_step_reg[14]$_DFF_P_/CLK, rising edge of clk_core

The flag is now compared in the capture cycle, straight from the generator's
delay registers, and selects the inputs of the history registers, so the
interpolation path is as it was. The worst path then runs from a row delay
register through the comparison to ``x2`` (-59.4 ps before repair, against
-58.4 ps for the frozen RTL, whose worst path lies in the generator's window
weights).

========================== ============= ============= =============
Figure                     Frozen RTL    First form    Final form
========================== ============= ============= =============
synthesized cells          57,991        65,354        65,957
registers                  16,531        20,133        19,925
worst slack, before repair -58.4 ps      -114.0 ps     -59.4 ps
total negative slack       -1,832 ps     -3,513 ps     -895 ps
========================== ============= ============= =============

Outline
-------

In the frozen outline the new netlist filled 56.8% of the core at the
floorplan. The floorplan script derives the outline at 52% from the netlist
and then holds the frozen size, so the frozen size was set to what it derives
now: a core of 240.192 x 159.840 um (38,392 um2), 51.99% at the floorplan.
Macros, pins and the grid are placed by query and followed the new outline.

Power grid
----------

The first route of the new outline ended with 28 cut-spacing markers on V6,
all between VSS vias near the zone table::

    Violations left: 28 Cut Spacing on V6.
      16 at ( 93.58 158.56 ) - ( 94.29 159.15 ): pins or wires hemmed in by obstructions or supply wires

The M8 straps keep a fixed offset from the core's south edge, and in the
taller core no M8 pair crossed the zone table any more. A VSS M7 strap then
ran past the west end of the M6 pair that is centred on the zone table, and
pdngen put two single-row V6 arrays over the three-row array at that end. The
M8 offset now follows the zone table as the M6 offset does, which puts an M8
pair across it again and leaves one V6 array there. The next route ended with
no violation.

============================ ================== ==================
Figure (flow's own timing)   Fixed M8 offset    M8 pair on zone
============================ ================== ==================
router violations left       28                 0
setup, func SS               +27.3 ps           +25.2 ps
hold, func FF                +9.3 ps            +9.3 ps
placed cells                 82,267             82,114
============================ ================== ==================

Both runs placed more than 80,000 cells, of which about 11,400 were hold
buffers; ``runs/scan_leaf_order.rst`` follows that up.
