Release 4.0
===========

Release 4.0 is commit ``f7fc9a1``: the four-line part (``yucca_bf``) and the
eight-line part (``yucca_bf_lines8``), laid out again with spare cells and
the revision ties (``runs/spares_4_0.rst``, ``runs/closure_4_0.rst``). A
fresh clone of that commit with an empty build folder (``build`` linked to
an empty folder) ran ``make lib`` and then ``make signoff-yucca_bf
SIGNOFF_FLAGS=--release THREADS=7`` and ``make signoff-yucca_bf_lines8
SIGNOFF_FLAGS=--release THREADS=7`` side by side, which for each part build
the synthesis, the layout, the hand-off views and their checks, run the
project's own checks, and run the sign-off command with the release bars.
The parts were run side by side rather than one after the other, as
``make signoff`` does, to fit the session; each has its own build folders.

============ ============== =======================================
Part         Verdict        Time from the start of the clone's build
============ ============== =======================================
four-line    SIGNOFF PASS           4,256 s (71 min)
eight-line   SIGNOFF PASS           4,591 s (77 min)
============ ============== =======================================

Both parts ended ``SIGNOFF PASS`` with the release bars, and both make
calls exited 0 with nothing in ``signoff/pending``. From
``build/signoff/yucca_bf_lines8/`` of the release run::

    PASS  slack        36 of 36 items passed, 1451 s
    PASS  power        4 of 4 items passed, 1637 s
    PASS  coverage     3 of 3 items passed, 1776 s
    PASS  drc          3 of 3 items passed, 3200 s
    PASS  mutants      2 of 2 items passed, 3419 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 41 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS yucca_bf_lines8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four-line part passed 30 checks as well (faults 12 of 12, goals 3 of 3,
record 24 of 24). The twelve faults of each part include the two of
release 4.0, ``removed_revision_tie`` (``REVISION TIE CHECK FAIL``) and
``resized_spare`` (``SPARE CHECK FAIL``). The figures equal those of the
record runs of ``fbc9856``:

=============================== ================ ================
Figure                          Four-line        Eight-line
=============================== ================ ================
setup slack, SS                 +35.4 ps         +31.7 ps
hold slack, FF / SS             +10.6 / +32.1 ps +9.9 / +31.7 ps
static drop, worst rail         0.82%            0.86%
power at the workload, TT       42.76 mW         45.90 mW
die area                        40,139 um2       42,141.6 um2
synthesized / placed cells      66,170 / 75,053  71,830 / 81,147
spare cells                     1,335            1,470
coverage, lines / branches      100% / 99.6%     100% / 99.8%
mutants, all / control          27 of 30, 19/20  27 of 30, 19/20
=============================== ================ ================

The goals are ``power_mw`` (at most 48 mW), ``bench_beats_per_kcycle`` (500,
at least 500) and ``die_area_um2`` (at most 40,140 and 42,142 um2). Power,
drop and every path through an SRAM rest on typical-only SRAM views and are
estimates. The project's own checks passed in the same run for both parts
(``make checks``: cells at every checkpoint, floorplan and scan, strict
constraints, SRAM clock gates, revision ties, spare cells, scan shift,
four-state reset and the revision change in metal), and the hand-off views
of both parts were written, with the spare and revision tie tables, and
read back (``make handoff-part``).

The final DEFs of the release run are md5 ``28accb70`` (four-line) and
``bfb1bfbe`` (eight-line), equal to those of the record runs of ``fbc9856``, whose commit differs from ``f7fc9a1`` only by the recorded figures.

DRC coverage
------------

Each sign-off DRC run checks 85 of the four-line part's 425 windows and 89
of the eight-line part's 442 (a 25 x 17 and a 26 x 17 grid). The record and
release runs of the same layout drew the same windows. ``--only drc --seed
N`` for N = 1 to 4 ran on each released layout in the main build, whose
final DEFs equal the release run's (md5 ``28accb70`` and ``bfb1bfbe``),
each with its own ``--out``, seeds 1 and 2 on one thread each beside the
release run and seeds 3 and 4 on two threads each after it: all eight
passed with no judged marker (2,480 to 5,352 s each). ``scripts/drc_windows.py``
maps each run's windows onto the grid:

=========== ================= ================= ================= =================
Run         Four-line, new    Four-line, union  Eight-line, new   Eight-line, union
=========== ================= ================= ================= =================
release run 85                85                89                89
seed 1      57                142               62                151
seed 2      40                182               46                197
seed 3      37                219               35                232
seed 4      23                242               19                251
=========== ================= ================= ================= =================

242 of 425 and 251 of 442 windows of the release layouts were checked, and
183 and 191 were not. Seeds 5 to 8, asked for with this release, were not
run: the layout changed three times after the first seeds had started
(``runs/closure_4_0.rst``), and the seeds that ran on earlier layouts
(four-line seeds 1 to 4 on ``f4e89d3``, all clean) judge a layout that is
not released. The SRAMs are black boxes in DRC and LVS.
