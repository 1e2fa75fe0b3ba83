Release 2.0
===========

Release 2.0 is commit ``4f9664d``. A fresh clone of that commit with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--release`` once, with 8
threads: cell list, synthesis, floorplan, grid, scan, placement, clock tree
with the SRAM clock gates, routing, ECO stage, GDS, the hand-off views and
their checks, the project's own checks, and the sign-off command with the
release bars. It took 60 minutes 52 seconds, beside four DRC draws
on the same layout, and ended ``SIGNOFF PASS`` with nothing in
``signoff/pending``.

The figures had been written to ``runs/signoff.csv`` by a run of ``make
signoff SIGNOFF_FLAGS=--record`` on ``46130d1`` (51 minutes, ``SIGNOFF
PASS``, 29 checks), whose design, scripts and layout are those of the
release; ``4f9664d`` adds only that record and documents. The release run's
final DEF equals the record run's (md5 ``89faac92``), so the DRC draws below
ran on the release layout.

Sign-off report
---------------

From ``build/signoff/yucca_bf/`` of the release run::

    PASS  bench        16 of 16 items passed, 1062 s
    PASS  slack        36 of 36 items passed, 1201 s
    PASS  coverage     3 of 3 items passed, 1473 s
    PASS  power        4 of 4 items passed, 1805 s
    PASS  gatesim      24 of 24 items passed, 2198 s
    PASS  ir           2 of 2 items passed, 2333 s
    PASS  drc          3 of 3 items passed, 2577 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 55915 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2741 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 90 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS yucca_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals are ``power_mw`` at 42.39 mW (at most 48), ``die_area_um2`` at
40,139 um2 (at most 40,140) and ``bench_beats_per_kcycle`` at 500 (at least
500). The seven faults are the bad inputs of the project's own checks
(``doc/verification.rst``, Project checks), ``bypassed_sram_gate`` among
them, each of which failed its check as it must. The record check compared
all 22 figures with ``runs/signoff.csv``, each equal to its recorded value.
Mutants: 28 of 30 caught over all modules and 19 of 20 in control logic.
Coverage: 100% of 1,040 lines and 99.6% of 535 branches.

================================ =========== =========== ================
Item                             SS          FF          Release 1.1 (SS
                                                         / FF)
================================ =========== =========== ================
setup slack, func                +41.9 ps    +314.5 ps   +32.7 / +334.7
hold slack, func                 +34.1 ps    +10.2 ps    +26.3 / +10.2
setup slack, shift               +569.7 ps   +725.5 ps   +582.7 / +735.5
hold slack, shift                +34.1 ps    +10.2 ps    +26.3 / +10.2
port skew, clk_core, func        7.2 ps      8.2 ps      12.0 / 11.4
mean arrival, port registers     263.9 ps    165.0 ps    255.9 / 156.7
================================ =========== =========== ================

The static drop is 0.72% on VDD (5.05 mV, at the root buffer of the
``clk_core`` tree) and 0.73% on VSS (5.13 mV, at the tap buffer of bank 7's
clock gate beside it), against 2.5%. Power at the workload (TT) is 42.39 mW
against the goal of at most 48 mW (73.99 mW in release 1.1), of which
28.05 mW are the twelve SRAMs at their Liberty power plus 2 mW each
(``runs/power_2_0.rst``). Power, drop and every path through an SRAM rest on
typical-only SRAM views and are estimates.

The project's own checks passed in the same run (``make checks``): zero
banned cells at synthesis and at every layout checkpoint, SLVT 6.3% at
synthesis and 3.7% in the final netlist, floorplan and scan 78 of 78
(52.07% utilization at the floorplan, sixteen chains, the core chains 1,323
and 1,324 long), strict constraints of both modes, the SRAM clock check on
the final netlist, scan shift through all sixteen chains and the four-state
reset check. The hand-off constraints read back clean in both modes at SS
and FF.

DRC coverage
------------

Each sign-off DRC run checks 85 of the die's 425 windows. ``--only drc --seed
N`` for N = 1 to 8 ran on another build of the same layout (final DEF md5
``89faac92``), four at a time, the first four beside the release run, each
with its own ``--out``: all eight passed with no judged marker (2,631 to
3,232 s each). ``scripts/drc_windows.py`` maps each run's windows onto the
25 x 17 grid of the die:

====================== ======= =============== ===============
Run                    Windows New             Union
====================== ======= =============== ===============
release run            85      85              85
seed 1                 85      56              141
seed 2                 85      41              182
seed 3                 85      33              215
seed 4                 85      23              238
seed 5                 85      17              255
seed 6                 85      11              266
seed 7                 85      8               274
seed 8                 85      10              284
====================== ======= =============== ===============

284 of 425 windows are checked, 141 are not. As in release 1.1, the new
windows of each draw fall off, so more draws add few.

Not checked
-----------

- DRC windows not drawn by any run (above).
- SRAMs are black boxes in DRC and LVS, and their timing, power and drop
  rest on typical-only views.
- The immediate assertions of ``bf_transpose`` and ``bf_delay_gen`` do not
  run in the sign-off bench (``doc/verification.rst``, SRAM clock gates).
  The twelve bench entries passed in the simulator with them active.
- One new mutant survives (bank 0's next write enable stuck at 1), beside
  the two of releases 1.0 and 1.1.
