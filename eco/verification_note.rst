Transmit count and revision
===========================

Release 1.1 adds the read-only register ``TX_COUNT`` at 0x015 and the field
``REVISION`` in bits 15:8 of ``ID``. The testbench and the model follow
:doc:`interface` for both. They reach the release 1.0 sources as
``eco/bench.patch``, which applies after the RTL patch, and the bench still
drives ``yucca_bf`` through its ports alone.

Model and checks
----------------

The model counts a transmit when the line beat that it expects to carry
``out_last`` is taken with ``out_last`` at 1, and keeps the core cycle of that
beat. Transmits without a complete block, transmits cut off by a core reset
and orphan beats send no such beat and are not counted. A core reset empties
the list of counted beats and a control reset leaves it as it is. ``ID`` must
read ``0x59420000 + 256 * REVISION + LINES`` with ``REVISION`` = 1. At start-up
the bench takes ``LINES`` from bits 7:0 and fails the run on any other
revision.

Every ``TX_COUNT`` read that the bench makes, in any test, is judged against
the lag rule. The control monitor notes the rising edge of ``clk_ctrl`` on
which ``ctrl_req`` is first sampled at 1, and the core monitor takes ``E`` as
the first rising edge of ``clk_core`` after it. The read must return the
number of last line beats taken on edge ``E + 1`` or earlier, modulo 2^16,
with bits 31:16 at 0. Where a rising edge of ``clk_core`` falls in the same
time step as that edge of ``clk_ctrl``, a beat taken on ``E + 1`` or
``E + 2`` is accepted on either side of the boundary, and the read is counted
as coincident. A ``TX_COUNT`` read must never be refused, also while the core
is busy or ``RUN`` is 1, and a write must always be refused. The plusarg
``+tx_count_lag=N`` (2 by default) moves the boundary to ``E + 3 - N`` to show
that the check acts.

``table_access`` now tries 0x016 in place of 0x015 as an unmapped address, and
also writes and reads ``TX_COUNT``.

Tests
-----

The three tests are joined to existing entries of ``design.json``, so the
bench still has twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Test
     - Entry
     - What the test covers
   * - ``tx_count``
     - ``+test=early_end,tx_count``
     - At DEPTH/BURST_LEN 256/16 and 320/64, six transmits back to back: a
       complete one, one cut short by ``in_start`` after three blocks (one
       block at 320/64) and 10 beats, one cut short after 100 beats
       (``EMPTY``), a complete one, 40 orphan beats and a complete one. A
       second sequence reads ``TX_COUNT`` every 0 to 12 control cycles
       throughout, and two writes of ``TX_COUNT`` are made in mid-traffic.
       The count must rise by exactly 4 over each set, at least 10 reads must
       fall while the core is busy with ``RUN`` 1, and ``FLAGS`` must read
       111. Then, four times on an idle core, a ``FLAGS`` write that clears
       ``ORPHAN`` is followed at once by a ``TX_COUNT`` read, with an orphan
       beat accepted between the two. The read must be answered with its own
       value and ``ORPHAN`` must still be set, which it would not be if the
       write were sent again with the read. The same write and read follow
       three times with a transmit in flight. Last, ``TX_COUNT``, ``ID``,
       ``STATUS`` and unmapped requests whose ``ctrl_we``, ``ctrl_addr`` and
       ``ctrl_wdata`` change to another access once ``ctrl_ack`` is 1, which
       the register port allows. The answer must not change and the other
       access must not be made (``FLAGS`` and ``RUN`` read back).
   * - ``tx_count_lag``
     - ``+test=partial_block,tx_count_lag``
     - 48 transmits of 16/16, one at a time. The line sink holds the last
       line beat of each (``out_ready`` 0 while ``out_valid`` and
       ``out_last`` are 1) and lets it be taken on a chosen edge ``E + d`` of
       a ``TX_COUNT`` read, for ``d`` from -5 to 6, four times each at
       different phases of the two clocks. Every offset must be reached.
   * - ``tx_count_reset``
     - ``+test=orphan_beats,tx_count_reset``
     - At 16/64, a core reset during the third of four back-to-back
       transmits, with a ``STATUS`` read while it is held (in reset, not
       busy, ``RUN`` 0), then a ``TX_COUNT`` read in the first cycle after
       it, which must read 0, a refused write and another read. With four new
       transmits under way, a control reset and a read in the first cycle
       after it, which must keep the count, and a read held across a control
       reset, which must be answered with ``ctrl_err``. The count must be 4
       at the end.

Figures
-------

=============================== ================================ ===== ===========================================
``FIGURE``                      Run                              Value Meaning
=============================== ================================ ===== ===========================================
``tx_count_reads``              ``early_end,tx_count``           536   ``TX_COUNT`` reads judged in ``tx_count``
``tx_count_lag_included_max``   ``partial_block,tx_count_lag``   1     latest ``d`` whose last line beat a read
                                                                       included
``tx_count_lag_excluded_min``   ``partial_block,tx_count_lag``   2     earliest ``d`` whose last line beat a read
                                                                       left out
=============================== ================================ ===== ===========================================

In the sweep every read included a last line beat taken on ``E - 5`` to
``E + 1`` (4 of 4 at each offset) and none taken on ``E + 2`` to ``E + 6``
(0 of 4), and no read was coincident. In ``tx_count`` one of the 536 reads
was coincident, and 207 and 260 reads fell while the core was busy with
``RUN`` 1 (256/16 and 320/64). In ``tx_count_reset`` the count read 5 before
the core reset (three of them from ``orphan_beats`` in the same run) and 0 in
the first cycle after it, 2 both before the control reset and in the first
cycle after it, and 4 at the end.

Wrap
----

A run to the wrap needs 65,536 counted transmits. The smallest has one
complete block of 256 beats, at one beat every two cycles at most, so the run
would last at least 33.5 million core cycles, against about 1.7 million for
the twelve runs together. The wrap is shown by a bounded proof instead.

``tb/tx_count_wrap.sv`` drives the patched ``yucca_bf`` at its ports, with
both resets held inactive and every register of the design starting at any
value. The two clocks have the same period and rise on alternate steps. The
datapath modules and the memories are cut, so their outputs are free and the
line FIFO may offer any beat. The check makes three ``TX_COUNT`` reads and
takes last line beats only between the answer of the second and the request
of the third. The third must then return the second plus the number of beats
taken, modulo 2^16, with bits 31:16 at 0. The first read only brings the
register port to a known state. ``make eco-proof`` (``eco/bench.mk``) runs the
check to 80 steps with Yices, and a cover task that must reach a second read
of 0xFFFF followed by one and by two last line beats. The target fails when
either task fails or cannot run.

On the patched RTL both tasks pass, in about 40 s together. No
counterexample exists within 80 steps, and both covers are reached at step 56.
The proof covers every start state and so every value of the count, but only
reads answered within 80 steps, at one clock ratio.

Checks shown failing
--------------------

The bench runs below used the bench of ``e3d0e83``.

========================================== ================================================
Bad input                                  Result
========================================== ================================================
``+test=tx_count_lag +tx_count_lag=1``     fail on the 4 reads whose last line beat was
                                           taken on ``E + 2`` (``read of 0x015 returned 7,
                                           expected 8``)
``+test=tx_count_lag +tx_count_lag=3``     fail on the 4 reads whose last line beat was
                                           taken on ``E + 1``
``tx_count`` on the release 1.0 RTL        fail, 700 checks: ``ID`` revision 0 and every
                                           read of 0x015 refused
``tx_count_lag`` on the release 1.0 RTL    fail, 61 checks
``tx_count_reset`` on the release 1.0 RTL  fail, 10 checks
the proof on the release 1.0 RTL           cover task fails, neither cover reached
the proof's check without the wrap         prove task fails with a counterexample
========================================== ================================================

Results
-------

The sign-off bench (``signoff run signoff/yucca_bf_eco1.toml --only
lock,design,bench --out build/signoff/eco_bench``) passed all 16 items on
``38feb62``, and every one of the twelve runs ended with ``BENCH PASS``. The
runs took 22.1 s of simulation together in Verilator, one core each on an
otherwise idle machine, of which the three new tests take about 2 s.

=========================================== ======= ===========
Entry                                       Time    Core cycles
=========================================== ======= ===========
``workload``                                4.7 s   355,513
``stalls +seed=1``                          0.7 s   51,517
``core_reset,table_reset``                  0.4 s   34,270
``ctrl_reset,table_access,ctrl_phase``      3.2 s   299,275
``zones,straddle``                          1.1 s   71,847
``steering``                                0.4 s   30,699
``early_end,tx_count``                      1.5 s   122,867
``pair_latency,carry``                      0.4 s   29,615
``overlap,holdoff``                         7.6 s   605,311
``coarse_steps``                            0.6 s   37,543
``partial_block,tx_count_lag``              0.9 s   66,172
``orphan_beats,tx_count_reset``             0.5 s   35,407
=========================================== ======= ===========

The run of coverage and mutants (``signoff run signoff/yucca_bf_eco1.toml
--only lock,design,bench,coverage,mutants --out build/signoff/eco_function``)
passed every check on ``38feb62``.

========== ============================================================
Check      Result
========== ============================================================
coverage   100% of lines (1,022), 99.6% of branches (503 of 505)
mutants    29 of 30 drawn over all modules and 19 of 20 in control
           logic caught, three set aside by rule and one proved
           equivalent
========== ============================================================

The two branches left uncovered are the two that release 1.0 left, in
``bf_ctrl_regs`` (``else if (!ack_sync)``) and ``bf_line_out`` (``pending``
while ``pack_active``). The two survivors are the two of release 1.0, the
``withdrawn`` mutant of ``bf_ctrl_core`` and the ``row_busy`` term of
``bf_row_pass`` (see Mutants). The draw put one mutant into the decode of
0x015 (a constant bit of ``sel_tx_count``), which ``tx_count_reset`` caught.

A second draw with ``--seed 2`` (``--out build/signoff/eco_mutants_seed2``)
first left five survivors. Two of them lie in files that the RTL patch
changes, and whether their lines are new was not looked at:

- ``bf_ctrl_core``, the reset value of ``busy`` inverted. ``tx_count_reset``
  now reads ``STATUS`` while the core is held in reset and expects it not
  busy, and catches it.
- ``bf_ctrl_regs``, the address capture of the request crossing enabled in
  every cycle instead of only when a request starts. The address register
  then follows ``ctrl_addr``. This can only matter while a request waits for
  its answer, when the register port requires ``ctrl_addr`` to be stable, so
  no test within the port's rules is expected to catch it. The part of
  ``tx_count`` that changes the request inputs once ``ctrl_ack`` is 1 was
  added for it and does not catch it.

On ``38feb62`` the second draw catches 29 of 30 over all modules and 17 of 20
in control logic. The four survivors are the capture of the request address
above, one bit of the weight table of ``bf_hann_rom``, ``row_beat`` stuck at 1
in ``row_hold_armed`` of ``bf_delay_gen`` and ``col_start_valid`` set on
every last job step of ``bf_delay_gen``. The last three are in logic that
release 1.1 does not change.

Not covered
-----------

- The resolution window of the request synchronizer. A zero-delay simulation
  has none, and coincident edges, where either side is accepted, are rare at
  the bench's clocks and are not aimed at.
- The wrap in simulation, and the proof beyond 80 steps or at other clock
  ratios.
- A ``TX_COUNT`` read that waits through a core reset, and a last line beat
  taken within two cycles of the edge on which the core enters reset.
- ``TX_COUNT`` at ``LINES`` other than 4 and at a core clock other than the
  nominal one.
