Set-up after a core reset
=========================

The set-up of the next transmit is computed again after a core reset, a
steering write or a table write (``doc/interface.rst``, Beat bus). Every
test of the main bench writes tables and steering after each reset, so none
of them needed the set-up that the reset alone starts. A copy of the RTL in
which the core leaves reset with no set-up pending passed every run of the
main bench. Such a core never accepts an ``in_start`` that comes after a
core reset with no steering or table write since. The bench file is locked, so the test
is the second bench ``tests/reset_setup_tb.sv`` (``doc/verification.rst``,
Set-up bench).

Bad copy
--------

The bad copy changes one line of ``rtl/bf_delay_gen.v``, the reset value of
the set-up request::

    -            pending_setup     <= 1'b1;
    +            pending_setup     <= 1'b0;

Runs
----

Each run is ``signoff run CONFIG --only ...`` with its own ``--out``, on the
files of ``0b4fed7`` (the good RTL) or a copy of them with the line above
(the bad RTL).

========================= ============================================ ===================================
Run                       Good RTL                                     Bad RTL
========================= ============================================ ===================================
main bench, four-line     16 of 16 items                               16 of 16 items
main bench, eight-line    16 of 16 items                               16 of 16 items
coverage, four-line       pass, 100% lines, 99.6% branches,            error: the set-up bench fails
                          set-up bench 0.65 s
coverage, eight-line      pass, 100% lines, 99.8% branches,            error: the set-up bench fails
                          set-up bench 0.75 s
mutants, four-line        pass, 27 of 30 and 19 of 20                  error before the draw: the set-up
                                                                       bench fails with no mutant on
mutants, eight-line       pass, 27 of 30 and 19 of 20                  not run
========================= ============================================ ===================================

On the bad RTL every case of the set-up bench fails with its ``in_start``
never accepted (four-line part)::

    2370.849 ns ERROR power_on: in_start beat offered on core edge 519, 448 cycles
      after the core left reset and 64 after the last ctrl_ack, was not accepted within 2000 cycles
    12870.527 ns ERROR core_reset, transmit after the reset: in_start beat offered on
      core edge 11677, 1114 cycles after the core left reset and 64 after the last ctrl_ack, ...
    18921.157 ns ERROR setup_bound: in_start beat on offer since before the core left
      reset on edge 18107 was not accepted within 2000 cycles

In the same run the steered transmit before the reset and the transmit after
the explicit steering writes were accepted at once. The eight-line part
fails the same three cases.

On the good RTL the set-up bench adds no covered line or branch and no
caught mutant: the sign-off command gives the same figures for the main
bench alone, so ``runs/signoff.csv`` is unchanged.

Sign-off
--------

Both parts were laid out again from the committed files on this machine
(``make lib``, then ``make PART=... finish THREADS=7``), which wrote the final
DEFs of release 4.1 (md5 8157be47 and f0582ba0). ``make signoff-yucca_bf
THREADS=7`` and ``make signoff-yucca_bf_lines8 THREADS=7`` then ran side by
side on ``0b4fed7``, without the release bars::

    SIGNOFF PASS yucca_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS yucca_bf_lines8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each passed ``record`` with 24 of 24 figures, ``goals`` 3 of 3 and the seven
faults that need no layout, in 50 and 52 minutes of sign-off. Setup slack
at SS is +36.8 and +30.6 ps, hold slack at FF +11.0 and +10.8 ps, and power
42.83 and 46.07 mW, the figures of release 4.1.

``.ci/run`` in a fresh clone of ``a6e8ecb`` with an empty ``HOME`` exited 0
in 1,055 s. Its coverage and mutants checks run the set-up bench for the
four-line part (BENCH PASS, 0.36 s); for the eight-line part CI runs the
main bench alone.

Four-state simulator
--------------------

In the four-state simulator the bench prints ``BENCH PASS`` on the good RTL
but exits 1: the transmit of ``power_on`` reads table words that were never
written, and the transpose write check of ``bf_transpose`` reports the
unknown values 1,024 times. From three random two-state starts of the design
it passes after reset (the only messages are the RTL checks' at 470 ps,
before the reset acts). The bench is therefore run in Verilator, as the
sign-off command does.
