Sign-off of the rebuilt layout
==============================

Clean rebuild with the tap history: SIGNOFF PASS
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was run at commit ``1d6a558`` from an
empty build folder, with the tap-history RTL (design review R21), its outline
(``runs/coarse_step_change.rst``), the scan chains stitched again by clock
leaf (``runs/scan_leaf_order.rst``) and the sixteen-test bench. The layout,
synthesis included, took 7 minutes on 8 threads and the sign-off run 41
minutes (``-j 8``), most of it in the mutant check. Every layout figure equals
that of the trial build at ``50e99e4``. The report ends::

    PASS  bench        16 of 16 items passed, 1884 s
    PASS  gatesim      24 of 24 items passed, 2042 s
    PASS  ir           2 of 2 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 2272 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 56445 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2304 s
    PASS  mutants      2 of 2 items passed, 2420 s
    SIGNOFF PASS yucca_bf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same build: the cell check at
synthesis, global placement, legal placement, after the tree, after routing,
after the ECO and on the final layout (zero banned instances, SLVT 6.1% at
synthesis and 3.1% final), the floorplan and scan check (78 of 78 items, 15
core chains of 1,322 flip-flops and 88 control flip-flops), the scan shift
simulation (``SCAN SHIFT PASS: 16 chains``) and the four-state reset
simulation (``RESET XCHECK PASS: 74 control and 785 core samples known``).

=========================== ============================ ============================
Figure                      ``583dad7`` (before)         ``1d6a558``
=========================== ============================ ============================
synthesized cells           57,979                       65,957
placed cells                69,611                       73,539
hold buffers                8,051                        2,906
setup slack (worst, SS)     +27.1 ps                     +32.7 ps
hold slack (worst, FF)      +5.3 ps                      +10.2 ps
cell area                   11,309 um2                   12,834 um2
die, core                   36,784 um2, 35,113 um2       40,139 um2, 38,392 um2
wire length                 347,081 um                   447,585 um
power (workload, TT)        73.2 mW                      74.0 mW
static drop (worst)         0.84%                        0.86% (VSS)
mutants (all, control)      96.7%, 95%                   96.7%, 95%
coverage (lines, branches)  100%, 99.6%                  100%, 99.6%
port skew (worst of all)    32 ps                        28 ps (shift, SS)
=========================== ============================ ============================

The same two mutants survive as before (``doc/verification.rst``). The worst
setup path is in the row pass adder tree, and the worst hold path at SS is a
scan link. Power, drop and every path through an SRAM rest on the kit's
typical-only SRAM views and are estimates.

Clean rebuild at 583dad7
------------------------

``make signoff SIGNOFF_FLAGS=--record`` was run at commit ``583dad7`` from an
empty build folder: cell list, synthesis, floorplan, grid, scan, placement,
tree, routing, ECO, GDS, hand-off views, the project's own checks and the
whole sign-off in both modes at SS, TT and FF. The layout took 7 minutes on 8
threads and the sign-off run 30 minutes (``-j 8``). Every figure equals that
of the run at ``3de4af1`` below, so the flow repeats exactly at a fixed thread
count. The report ends::

    PASS  slack        36 of 36 items passed, 484 s
    PASS  ir           2 of 2 items passed, 1518 s
    PASS  mutants      2 of 2 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 1683 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 51591 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS yucca_bf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The cell check passed at synthesis, global placement, legal placement, after
the tree, after routing, after the ECO and on the final layout. Further
figures of this run: mutants 96.7% of all and 95% in control logic, coverage
100% of lines and 99.6% of branches, worst static drop 0.84% (5.9 mV), clock
skew 54 ps, port skew 32 ps, clock slew 32 ps, and sign-off's utilization
after layout 54.9% (cells added by the tree and repair included).

Earlier run at 3de4af1
----------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``3de4af1`` rebuilt the
layout with the mended GDS merge, port buffers and zone-table grid, ran the
project's own checks on it, and ran the whole sign-off in both modes at SS,
TT and FF (-j 8, 29 minutes for the sign-off run).

The project's own checks passed on the final netlist: the cell check at
synthesis, global placement, legal placement and the final layout (zero
banned instances, SLVT 4.8%, 3.0%, 3.0% and 3.3%), the floorplan and scan
check (78 of 78 items, 16 chains of 1,095 to 1,096 core and 88 control
flip-flops), the scan shift simulation (``SCAN SHIFT PASS: 16 chains``) and the
four-state reset simulation (``RESET XCHECK PASS: 74 control and 785 core
samples known``).

Sign-off passed 27 checks::

    PASS  slack        36 of 36 items passed, 370 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  ir           2 of 2 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1733 s
    ERROR mutants      0 of 1 items passed, 1098 s
            error run: with no mutant on, run test=ctrl_reset of yucca_bf_tb does not pass on the
            RTL as Yosys reads it: BENCH FAIL, after: 19047.700 ns ERROR ctrl_ack or ctrl_err is
            high while the control side is in reset

The mutant check failed because the bench was being extended during the run,
and one extension checked the control reset on the second edge, while the
design's two synchronizer levels make it the third. The specification and the
bench were corrected (commit ``e95441f``), and the function checks were run
again with ``--record``.

=========================== ==============================
Figure                      Value
=========================== ==============================
setup slack (worst, SS)     +27.1 ps
hold slack (worst, FF)      +5.3 ps
placed cells                69,611, of which 8,051 hold buffers
hold buffers on scan links  6,681
cell area                   11,309 um2
die, core                   36,784 um2, 35,113 um2
wire length                 347,081 um
power (workload, TT)        73.2 mW
drc markers judged          0 (51,591 in 13 rules that stock blocks break too)
=========================== ==============================

Most hold buffers sit on the scan links, where a flip-flop's output feeds the
next flip-flop of its chain directly and the two are clocked from different
leaves of the tree. The chains are stitched by location before the tree is
built, so they ignore the leaves. Ordering each chain by clock leaf was not
tried. The design review estimated about 1,700 buffers at the SRAM inputs.

Not checked here: flat timing across a hierarchy (the block is flat), and the
SRAMs' own timing and power beyond their typical-only views.
