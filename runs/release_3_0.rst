Release 3.0
===========

Release 3.0 is commit ``4cef477``: the four-line part of release 2.0
(``yucca_bf``) and the eight-line part (``yucca_bf_lines8``), built from
one RTL. Two release runs were made, each from a fresh clone with an empty
build folder, with ``make signoff SIGNOFF_FLAGS=--release`` on 8 threads,
which builds and judges the four-line part and then the eight-line part:
cell list, synthesis, floorplan, grid, scan, placement, clock tree with the
SRAM clock gates, routing, ECO stage, GDS, the hand-off views and their
checks, the project's own checks, and the sign-off command with the release
bars.

============ ========= ============ ============ =================================
Run          Commit    Four-line    Eight-line   Time
============ ========= ============ ============ =================================
first        26be2ea   SIGNOFF PASS SIGNOFF FAIL 132 min, beside eight DRC draws
second       4cef477   SIGNOFF PASS SIGNOFF PASS 148 min, alone
============ ========= ============ ============ =================================

The figures of the eight-line part had been written to ``runs/signoff.csv``
by the record run of the eight-line part (``make signoff-yucca_bf_lines8
SIGNOFF_FLAGS=--record`` on the layout of ``92e951d``, 47 minutes, ``SIGNOFF
PASS``, 29 checks). The four-line part keeps release 2.0's recorded figures,
since its netlist and layout did not change. Both release runs rebuilt the
final DEFs of those runs: md5 ``89faac92`` (four-line, equal to release
2.0's) and ``f427c769`` (eight-line).

First run
---------

The four-line part passed with every check, 30 passed (faults 10 of 10,
goals 3 of 3, record 24 of 24). The eight-line part failed one item::

    FAIL  faults       9 of 10 items passed, 666 s
            fail cut_scan_chain: the command exited with 0 and did not print 'SCAN SHIFT FAIL'
            note: the project is over 3 GB, so its copies lack 120 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL yucca_bf_lines8 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The fault cuts one scan chain of the final netlist in signoff's copy of the
project and expects the scan shift simulation to fail. With both parts built
the project held 4.8 GB, so the copy lacked the layout databases. The fault's
command ran ``make scan-shift`` on ``build/pnr_lines8/6_final.v``, which has a
build rule, and make rebuilt the eight-line layout from the tree stage over
the cut netlist, so the shift ran on an intact netlist and passed. The
four-line part was judged first, while the project held only its own build,
and its copy was whole. Every other check of the eight-line part passed.

The item went into ``signoff/pending`` (``4f32665``) and was fixed at its
cause in ``4cef477``: in both configurations the fault's command copies the
netlist and the chain table to files that no build rule makes and shifts
those, so make never rebuilds the layout. On the eight-line build the copy
passes without the cut (``SCAN SHIFT PASS: 16 chains``) and fails with it
(``SCAN SHIFT FAIL: 1 of 16 chains broken``). The second run judged both
parts with the corrected entries.

Second run
----------

Both parts ended ``SIGNOFF PASS`` with the release bars, and ``make`` exited
0 with nothing in ``signoff/pending``. From ``build/signoff/yucca_bf_lines8/``
of the second run::

    PASS  slack        36 of 36 items passed, 1638 s
    PASS  bench        16 of 16 items passed, 1888 s
    PASS  power        4 of 4 items passed, 3090 s
    PASS  gatesim      24 of 24 items passed, 3115 s
    PASS  ir           2 of 2 items passed, 3587 s
    PASS  drc          3 of 3 items passed, 3587 s
    PASS  mutants      2 of 2 items passed, 3804 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 44 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS yucca_bf_lines8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four-line part passed 30 checks as well (faults 10 of 10, goals 3 of 3,
record 24 of 24). The figures of both runs are equal for each part:

=============================== ================ ================
Figure                          Four-line        Eight-line
=============================== ================ ================
setup slack, SS                 +41.9 ps         +30.3 ps
hold slack, FF / SS             +10.2 / +34.1 ps +11.4 / +35.5 ps
port skew, ``clk_core``, worst  8.2 ps (FF)      13.3 ps (SS)
static drop, worst rail         0.73%            0.70%
power at the workload, TT       42.39 mW         45.15 mW
die area                        40,139 um2       42,141.6 um2
synthesized / placed cells      66,139 / 73,961  71,918 / 80,024
coverage, lines / branches      100% / 99.6%     100% / 99.8%
mutants, all / control          28 of 30, 19/20  28 of 30, 19/20
=============================== ================ ================

The goals are ``power_mw`` (at most 48 mW) and ``bench_beats_per_kcycle``
(500, at least 500) for both parts, and ``die_area_um2`` (at most 40,140
um2) for the four-line part. Power, drop and every path through an SRAM rest
on typical-only SRAM views and are estimates. The project's own checks
passed in the same run for both parts (``make checks``), and the hand-off
views of both parts were written and read back (``make handoff``).

DRC coverage
------------

Each sign-off DRC run of the eight-line part checks 89 of the die's 442
windows (a 26 x 17 grid). ``--only drc --seed N`` for N = 1 to 8 ran on the
eight-line layout in another build whose final DEF equals the release runs'
(md5 ``f427c769``), four at a time beside the first release run, each with
its own ``--out``: all eight passed with no judged marker (3,168 to 3,305 s
each, 2.9 GB each). ``scripts/drc_windows.py --columns 26`` maps each run's
windows onto the grid:

====================== ======= =============== ===============
Run                    Windows New             Union
====================== ======= =============== ===============
release run            89      89              89
seed 1                 89      63              152
seed 2                 89      46              198
seed 3                 89      38              236
seed 4                 89      20              256
seed 5                 89      16              272
seed 6                 89      10              282
seed 7                 89      4               286
seed 8                 89      10              296
====================== ======= =============== ===============

296 of the eight-line part's 442 windows were checked and 146 were not. The
four-line part's draws are release 2.0's, on the same layout: 284 of 425
windows (``runs/release_2_0.rst``). The SRAMs are black boxes in DRC and LVS.
