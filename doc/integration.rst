Integration notes
=================

Yucca-BF is delivered as one hard block, ``yucca_bf``, for each of the four
quadrants of the probe. Each instance is loaded with tables in its own
element coordinates, and a neighbouring block adds the four instances' line
outputs. This page lists what the chip needs to know to place, connect and
time the block. Ports and registers are defined in :doc:`interface`.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``:

================================ ======================================================
View                             File
================================ ======================================================
layout                           ``yucca_bf.gds``
abstract                         ``yucca_bf.lef``
timing, slow and fast corners    ``yucca_bf_ss.lib``, ``yucca_bf_ff.lib``
netlist                          ``yucca_bf.v`` (with the scan chains stitched)
parasitics                       ``yucca_bf_ss.spef``, ``yucca_bf_ff.spef``
constraints                      ``yucca_bf.func.sdc``, ``yucca_bf.shift.sdc``
pin order                        ``pin_order.txt``
approved cell list and its rules ``approved.txt``, ``cell_list.rst``
================================ ======================================================

Each timing view is written in a session with one corner loaded, from the
constraints without the driving cells of the ports, so the fast view carries
fast clock-to-output delays.

The tables must keep each channel's coarse delay from falling, or rising by
more than one sample, between consecutive sample times of a transmit, which
delays written as a fixed latency less each element's extra path do. The
acquisition buffer must apply the coarse delay of the same tables and
steering to every beat (:doc:`interface`, Row pass).

Pins and floorplan
------------------

The block is 244.512 x 164.160 um, with a core of 240.192 x 159.840 um and a
margin of 2.16 um on every side. The beat bus and the line bus lie on the south edge in the acquisition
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

Test
----

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The 16 chains
run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk_core`` and chain 15 by ``clk_ctrl``. The scan flip-flops have an
inverting output, so a chain inverts an odd or even number of times as the
chain table in ``build/pnr/reports/scan_chains.tsv`` gives. The SRAMs are not
enabled during shift.

Power
-----

The static drop limit is 2.5% per rail with each SRAM taken at 2 mW. In a
hierarchy the chip's own drop to the block's M9 straps adds to the block's,
so the chip grid must leave the block its share.
