Scan chains ordered by clock leaf
=================================

With the coarse-step RTL and its outline, the routed block held 82,114 cells,
about 11,400 of them hold buffers. A walk of every scan link in the routed
database (each flip-flop's SI traced back through buffers to the flip-flop
that drives it) showed where they sit:

================================= ======= ==============
Scan links                        Links   Hold buffers
================================= ======= ==============
both flip-flops on one leaf net   4,744   41
flip-flops on different leaves    15,158  10,629
================================= ======= ==============

The chains were stitched by location after global placement, before the tree
exists, and a snake through a band of the die crosses clock gates and leaves
at almost every step. Across leaves the arrivals differ by more than a
clock-to-output at the fast corner, so each such link needs one or more hold
buffers, while inside a leaf none is needed.

``flow/scan_order.tcl`` now runs in the tree stage, after the tree is built
and before timing repair. Each chain keeps its flip-flops, so the balance and
the ends that the stitching chose stay as they were, and its middle is
stitched again leaf by leaf: leaves in a snake over their centres in two
bands, and each leaf's flip-flops along the band's direction. Links between
leaves fell from 15,158 to 2,367.

================================ ================ ================
Figure (flow's own timing)       Stitched by      Re-stitched by
                                 location         leaf
================================ ================ ================
hold buffers after the tree      8,860            1,476
placed cells, routed             82,114           73,539
cell area                        13,496 um2       12,834 um2
setup, func SS                   +25.2 ps         +28.8 ps
hold, func FF                    +9.3 ps          +10.3 ps
router violations left           0                0
================================ ================ ================

The scan shift simulation and the chain check of the floorplan script run on
the final netlist of every build. They passed on the clean rebuild at
``1d6a558``, whose layout equals this one (15 core chains of 1,322
flip-flops and one of 88 control flip-flops), and so did the sign-off run
(``runs/signoff_pass.rst``).
