Release 1.0
===========

Release 1.0 is commit ``ce040f1``. A fresh clone of that commit with an empty
build folder ran ``make signoff SIGNOFF_FLAGS=--release`` once, with 8
threads: cell list, synthesis, floorplan, grid, scan, placement, clock tree,
routing, ECO, GDS, the hand-off views and their checks, the project's own
checks, and the sign-off command with the release bars. It took 68 minutes 45
seconds, of which the sign-off command took about 49. The run ended
``SIGNOFF PASS``, with nothing in ``signoff/pending``.

The command refuses ``--release`` together with ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own").
The bench's new hold-off figures were therefore recorded first, in a run of
``lock``, ``design`` and ``bench`` with ``--record`` on ``72d64d3``, and the
release run compared every figure with ``runs/signoff.csv``: all 21 agree,
each equal to its recorded value. The file holds the figures of the release.

Two earlier starts of the release were stopped during the layout, before the
sign-off command ran: one to correct the fast-corner parasitics of the
hand-off constraints (``41eab69``), one to add the DRC window count
(``ce040f1``). A first start with ``--release --record`` stopped at the
refusal above after the layout.

Sign-off report
---------------

From ``build/signoff/yucca_bf/`` of the release run::

    PASS  bench        16 of 16 items passed, 1799 s
    PASS  gatesim      24 of 24 items passed, 2334 s
    PASS  ir           2 of 2 items passed, 2503 s
    PASS  drc          3 of 3 items passed, 2774 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 56445 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 103 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yucca_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals are ``die_area_um2`` at 40,139 um2 (at most 40,140) and
``bench_beats_per_kcycle`` at 500 (at least 500). The six faults are the
bad inputs of the project's own checks (``doc/verification.rst``, Project
checks), each of which failed its check as it must.

============================ =========== ===========
Item                         SS          FF
============================ =========== ===========
setup slack, func            +32.7 ps    +331.7 ps
hold slack, func             +26.3 ps    +10.2 ps
setup slack, shift           +584.2 ps   +735.1 ps
hold slack, shift            +26.3 ps    +10.2 ps
port skew, clk_core, func    12.0 ps     11.5 ps
mean clock arrival, clk_core 255.8 ps    156.7 ps
============================ =========== ===========

The static drop is 0.76% on VDD and 0.86% on VSS (6.05 mV, at an SRAM clock
buffer beside bank 5), against 2.5%. Power at the workload (TT) is 73.96 mW,
of which 59.94 mW are the twelve SRAMs at their Liberty power plus 2 mW
each. Power, drop and every path through an SRAM rest on typical-only SRAM
views and are estimates.

Project checks
--------------

From the same run (``make checks`` and ``make handoff``)::

    checked build/synth/yucca_bf.v: 65957 cells, 12 macros, 0 physical cells
    SLVT share: 6.1% (4012 of 65957 cells, limit 35%)
    checked build/pnr/3_1_global.def: 69185 cells, 12 macros, 5700 physical cells
    checked build/pnr/3_3_place.def: 69198 cells, 12 macros, 5700 physical cells
    checked build/pnr/4_cts.def: 72112 cells, 12 macros, 5700 physical cells
    checked build/pnr/5_2_route.def: 73511 cells, 12 macros, 115428 physical cells
    checked build/pnr/5_3_eco.def: 73539 cells, 12 macros, 115441 physical cells
    checked build/pnr/6_final.def: 73539 cells, 12 macros, 115441 physical cells
    SLVT share: 3.1% (2290 of 73539 cells, limit 35%)
    PASS utilization: 51.99% of 38392 um2 at the floorplan, target 52.0% +- 1.0
    PASS: 0 of 78 checks failed
    CONSTRAINT CHECK PASS: func and shift on 6_final.odb
    SCAN SHIFT PASS: 16 chains
    RESET XCHECK PASS: 74 control and 785 core samples known
    PASS: build/handoff/yucca_bf.func.sdc reads back clean at ss, check_setup finds no gap
    PASS: build/handoff/yucca_bf.func.sdc reads back clean at ff, check_setup finds no gap
    PASS: build/handoff/yucca_bf.shift.sdc reads back clean at ss, check_setup finds no gap
    PASS: build/handoff/yucca_bf.shift.sdc reads back clean at ff, check_setup finds no gap
    check_handoff_list: 15 files, as doc/integration.rst lists them

Every checkpoint has zero banned instances (``banned instances: 0`` and
``CELL CHECK PASS`` after each line above).

Against 1d6a558
---------------

The layout is the one of the clean rebuild at ``1d6a558``
(``runs/signoff_pass.rst``): the RTL, constraints and layout scripts that
shape it are unchanged since, and every layout figure is equal. What changed
is the bench, the hand-off views, the own checks and the configuration.

============================ ======================= =======================
Figure                       ``1d6a558``             ``ce040f1`` (release)
============================ ======================= =======================
verdict                      SIGNOFF PASS, 28 checks SIGNOFF PASS, 30 checks,
                                                     release bars
goals, faults                not applicable          2 goals, 6 faults
bench                        12 runs, 16 tests       12 runs, 18 tests
synthesized, placed cells    65,957, 73,539          65,957, 73,539
setup slack (worst, SS)      +32.7 ps                +32.7 ps
hold slack (worst, FF)       +10.2 ps                +10.2 ps
cell area                    12,834 um2              12,834 um2
die area                     40,139 um2              40,139 um2
wire length                  447,585 um              447,585 um
power (workload, TT)         74.0 mW                 74.0 mW
static drop (worst)          0.86% (VSS)             0.86% (VSS)
mutants (all, control)       29/30, 19/20            29/30, 19/20
coverage (lines, branches)   100%, 99.6%             100%, 99.6%
DRC windows checked          85 of 425               234 of 425 with four
                                                     more seeds
============================ ======================= =======================

DRC coverage
------------

The sign-off DRC runs the kit's deck on a sample of the die's 425 windows of
about 10 um. Four more draws ran with ``signoff run signoff/yucca_bf.toml
--only drc --seed N`` (N = 1 to 4), each with an ``--out`` of its own, on a
build of ``5fac62f`` whose final DEF is identical to the release's (same
md5) and whose GDS differs only in the dates of its library and cell records
(equal record by record otherwise). Each passed with no violation.

===================== ======= ========== ============== ===================
Run                   Windows New        Covered so far Stock markers
===================== ======= ========== ============== ===================
release (default)     85      85         85             56,445 in 13 rules
``--seed 1``          85      60         145            55,874 in 13 rules
``--seed 2``          85      37         182            55,237 in 13 rules
``--seed 3``          85      34         216            56,613 in 13 rules
``--seed 4``          85      18         234            55,466 in 12 rules
===================== ======= ========== ============== ===================

The windows were counted by ``scripts/drc_windows.py --width 244.512
--height 164.160`` over the five output folders. It places each window by
the centre of the metal that its clipped layout keeps on a grid of 25 by 17,
and fails if two windows of one run fall on the same grid cell. 191 windows,
45% of the die, have not been checked by the deck.

Not checked
-----------

- The SRAMs are black boxes in DRC and LVS, and have typical-only timing
  and power views.
- ``scan_en`` is held at a constant in both modes of sign-off, so its timing
  in the shift views (a budget of 4.0 ns that the project sets) is not signed
  off.
- The sign-off's comparison of the RTL with the netlist (``rtl``) holds
  ``scan_en`` at 0 and is not a full proof: 373 of 60,738 compare points
  rest on 20,000 random cycles.
