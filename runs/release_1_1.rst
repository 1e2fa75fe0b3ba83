Release 1.1
===========

Release 1.1 is commit ``30129d9``. A fresh clone of that commit with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--release`` once, with 8
threads. It rebuilt release 1.0 from the RTL, with its hand-off views and the
project's own checks, and judged it with ``signoff/yucca_bf.toml``. It then
applied the patches of ``eco/`` to a copy of the sources, synthesized the
copy, ran the ECO on release 1.0's final database, wrote release 1.1's
hand-off views, ran the project's own checks on the ECO and judged it with
``signoff/yucca_bf_eco1.toml``. It took 131 minutes 27 seconds, with eight DRC draws of the same layout
running on the machine for the first hour. Release 1.0 ended ``SIGNOFF
PASS``. Release 1.1 ended ``SIGNOFF FAIL``: 30 checks passed and one of the
six faults failed, so make exited 2.

Release 1.0's final DEF from this run equals that of ``ce040f1`` (md5
``1d20ae68``), so make rebuilds its database exactly. The ECO's final DEF
equals the one on which the DRC seeds below ran (md5 ``b4d2d9db``), and its
GDS equals that one record by record but for the dates.

The command refuses ``--release`` together with ``--record``, so release
1.1's figures were recorded first, in sign-off runs of their own with
``--record`` on the sources of ``5c3e766``, whose design, bench and layout
equal the release's: a run of lock, design, bench, size, power, drop, slack,
exceptions, constrained, routing, frozen and goals, and a run of placement
for the areas. The release run compared every figure with
``runs/signoff.csv``.

Sign-off reports
----------------

From ``build/signoff/yucca_bf/`` of the release run::

    PASS  lvs          7 of 7 items passed, 524 s
    PASS  slack        36 of 36 items passed, 1175 s
    PASS  ir           2 of 2 items passed, 2383 s
    PASS  drc          3 of 3 items passed, 2625 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 82 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yucca_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From ``build/signoff/yucca_bf-eco1/`` of the release run::

    PASS  slack        36 of 36 items passed, 312 s
    PASS  frozen       5 of 5 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  equiv        6 of 6 items passed, 551 s
    PASS  bench        16 of 16 items passed, 1645 s
    PASS  ir           2 of 2 items passed, 1700 s
    PASS  gatesim      24 of 24 items passed, 1780 s
    PASS  drc          3 of 3 items passed, 2162 s
    PASS  mutants      2 of 2 items passed, 2319 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  faults       5 of 6 items passed, 1002 s
            fail eco_cut_scan_chain: the command exited with 0 and did not print 'SCAN SHIFT FAIL'
            note: the project is over 3 GB, so its copies lack 103 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL yucca_bf-eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The failed fault is a fault of the project's own entry, not of the design.
It cut a scan chain in ``build/eco1/pnr/6_final.v`` and ran ``make
scan-shift`` on that file. The command's log shows that make, in signoff's
copy of the project, which lacks the large layout files of release 1.0, found
the ECO's inputs missing, rebuilt the whole flow and the ECO over the cut
netlist, and shifted an uncut chain, which passed. The entry now cuts a copy
of the netlist that no build rule makes (``296c548``), and the cut copy fails
the scan shift by hand (chain 2, 68 of 128 bits wrong). A sign-off run with
the release bars on the release build, after the fix, was started on
``296c548``.

========================================= =============== ===============
Item (release run)                        release 1.0     release 1.1
========================================= =============== ===============
wire length                               447,585 um      449,076 um
setup slack, func, SS                     +32.71 ps       +32.71 ps
hold slack, func, FF                      +10.23 ps       +10.23 ps
static drop, VDD / VSS                    0.76% / 0.86%   0.76% / 0.86%
power at the workload, TT                 73.96 mW        73.99 mW
placed cells                              73,539          73,673
cells added, moved, removed (ECO goals)                   134, 0, 0
nets routed again                                         231
========================================= =============== ===============

The project's own checks of both releases passed on the same build
(``make checks``, ``make eco-checks``, both hand-offs with their read-back,
view and clock checks).

DRC coverage
------------

The sign-off DRC runs the kit's deck on 85 of the die's 425 windows per draw.
Besides the release run, the release 1.1 layout was drawn with ``--seed 1``
to ``8``, each with its own ``--out``, four at a time on the build whose
final DEF equals the release run's. Every draw passed, with no violation
beyond the classes that stock blocks break too.
``scripts/drc_windows.py`` maps each draw's windows onto a 25 x 17 grid of
the die and counts the union (folder names shortened):

.. code-block:: text

    release run: 85 windows, 85 not covered before, 85 of 425 so far
    seed 1: 85 windows, 60 not covered before, 145 of 425 so far
    seed 2: 85 windows, 38 not covered before, 183 of 425 so far
    seed 3: 85 windows, 34 not covered before, 217 of 425 so far
    seed 4: 85 windows, 19 not covered before, 236 of 425 so far
    seed 5: 85 windows, 15 not covered before, 251 of 425 so far
    seed 6: 85 windows, 12 not covered before, 263 of 425 so far
    seed 7: 85 windows, 6 not covered before, 269 of 425 so far
    seed 8: 85 windows, 11 not covered before, 280 of 425 so far
    covered: 280 of 425 windows (66%)
    changed: 134 cells added, 231 nets with new wires, in 62 windows, 51 of them checked

The ECO added 134 cells and gave 231 nets new wires, which lie in 62
windows. 51 of them were checked. The 11 that no draw reached are columns
0 to 2 of rows 9 to 11, at the west edge where the register port's input
buffers and the control side's new decode sit, and column 20 of rows 8, 10
and 11, beside the line output, which the event register's wire and a
rerouted clock leaf cross. Every draw passed; each took about an hour with
four at a time.

The first version of the window count placed a window by the centre of its
first metal. Over a macro, where a window holds first metal only at a cell on
its edge, that misplaced the window, and two windows of seed 7 fell on one
grid cell, which the script refuses. It now takes the largest layer extent
that fits a window. Counted so, release 1.0's five draws covered 236
windows, not the 234 that ``runs/release_1_0.rst`` gives.

Not checked
-----------

- 145 of the die's 425 windows, among them 11 that hold a new cell or a net
  with new wires, were not checked by the DRC deck.
- The faults check of release 1.1 with the release bars, after the fix of its
  entry, until the run started on ``296c548`` ends.
- The SRAMs are black boxes in DRC and LVS, as in release 1.0.
- Timing, power and drop through the SRAMs rest on typical-only views and are
  estimates.
