Release 4.1 run
===============

Release 4.1 is commit ``c55f5c9``: the mended register crossing, the two
new tests and the figures of the record runs of ``8dc00e9``
(``runs/closure_4_1.rst``). A fresh clone of ``c55f5c9`` with an empty build
folder (``build`` linked to an empty folder under ``/var/cache``) ran
``make lib`` and then the release sign-off of both parts side by side, each
part in its own build folders:

::

    make signoff-yucca_bf SIGNOFF_FLAGS=--release THREADS=7
    make signoff-yucca_bf_lines8 SIGNOFF_FLAGS=--release THREADS=7

Both make calls rebuilt synthesis, layout, checks and hand-off from the
committed files and exited 0, nothing in ``signoff/pending``:

::

    SIGNOFF PASS yucca_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS yucca_bf_lines8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       12 of 12 items passed, 22 s
    PASS  record       24 of 24 items passed, 0 s

========================= ==================== ====================
Figure                    Four-line            Eight-line
========================= ==================== ====================
wall time, make call      1,861 s              1,995 s
checks passed             30                   30
faults                    12 of 12             12 of 12
goals                     3 of 3               3 of 3
recorded figures          24 of 24             24 of 24
setup slack, SS           +36.8 ps             +30.6 ps
hold slack, FF            +11.0 ps             +10.8 ps
power at the workload     42.83 mW             46.07 mW
final DEF md5             ``8157be47``         ``f0582ba0``
========================= ==================== ====================

The final DEFs equal those of the record runs. Every figure of the record
runs was met again (``record`` compares them with ``runs/signoff.csv``).
Timing, power and drop that touch an SRAM rest on the kit's typical-only
SRAM views and are estimates. The project's own checks passed in the same
make calls (``make checks``), and the hand-off views of both parts were
written and read back (``make handoff-part``).

DRC coverage
------------

The release run checked 85 of the four-line part's 425 windows and 89 of
the eight-line part's 442, the same draw as the record runs. Each part was
then checked with ``--seed`` draws on a build from the same sources whose
final DEFs equal the release run's (md5 ``8157be47`` and ``f0582ba0``), each run
with its own folder:

::

    signoff run signoff/PART.toml --only drc --seed N -j 1 --out build/signoff/PART_drc_seedN

All twelve runs passed, 2,600 to 2,835 s each. The windows that the release
run and the seeds covered together were counted with
``scripts/drc_windows.py`` from the clipped window layouts that the runs
left (25 x 17 grid of 9.780 x 9.656 um for the four-line part, 26 x 17 of
9.620 x 9.911 um for the eight-line part):

================== ================== ==================
Draws              Four-line windows  Eight-line windows
================== ================== ==================
release run        85 of 425          89 of 442
and seed 1         143                152
and seed 2         186                200
and seed 3         221                239
and seed 4         243                260
and seed 5         261                276
and seed 6         271                287
================== ================== ==================

All checked windows are clean. 154 windows of the four-line part and 155 of
the eight-line part were not checked. Seeds 7 to 9 of both parts were
started and stopped unfinished when their machine was shut down; they were
not run again. The SRAMs are black boxes in DRC and LVS.

A later build of ``a5981f3`` on another machine, from the committed files
with an empty build folder (``make lib``, then ``make PART=PART finish
THREADS=7``), wrote the same final DEFs (md5 ``8157be47`` and
``f0582ba0``).
