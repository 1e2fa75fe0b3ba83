Verification
============

The top-level testbench ``tb/yucca_bf_tb.sv`` drives ``yucca_bf`` through its
ports alone and checks every line beat against the reference model
``model/bf_model.sv``. Both were written from :doc:`interface`, the
specification and the design review, without the RTL. The design is
instantiated once, as ``dut``, with its own ``LINES``, which the bench reads
from ``ID`` before anything else. The bench uses no DPI, reads and writes no
files and does not look inside the design. A second bench,
``tests/reset_setup_tb.sv``, tests the set-up after a core reset (Set-up
bench).

Testbench
---------

=================== ==========================================================
Part                Function
=================== ==========================================================
Clocks              ``clk_core`` at ``+period_ns`` (0.941 ns by default),
                    ``clk_ctrl`` at 10 ns with a 2.7 ns offset, so that the
                    two clocks have no fixed phase
Beat source         offers queued beats and holds each until it is accepted;
                    back to back (``in_valid`` stays 1), random pauses with
                    random data and ``in_start`` while idle, or a fixed list
                    of gaps; a beat with ``in_start`` can be held back until
                    a chosen core cycle
Line sink           ``out_ready`` always 1, random stalls, or held at 0
Register port       four-phase requests, with the answer predicted from the
                    model and the core state
Raw-sample source   for ``coarse_steps``, beats built from a fixed sequence of
                    raw samples ``s(k)`` for every row and channel, with the
                    coarse delay ``I(c, t)`` that the acquisition buffer
                    applies
Tables              zone and profile loads through the register port; only
                    the halves that differ from the model's copy are written
Scoreboard          every line beat, data and ``out_last``, against the model
Monitors            handshake and reset rules at both ports (next table)
Hold-off monitor    every wait of an offered beat, judged against the
                    Hold-off table of :doc:`interface` (see Hold-off monitor)
Beat waits          the longest time that an offered beat waits, leaving out
                    the cycle after each accepted beat
Watchdog            a cycle limit for each test; every wait has its own limit
=================== ==========================================================

Inputs are driven on the falling edge of their clock and outputs are sampled
on the rising edge. Each run ends with one line, ``BENCH PASS`` or
``BENCH FAIL``. Failures are printed as they are found, with the time, the
transmit, the output time and the expected and received line samples, and are
counted into one ``$error`` at the end of the run.

The workload run also prints ``FIGURE beats_per_kcycle N``. Every run prints
``FIGURE holdoff_transmit_max``, ``holdoff_start_max``, ``holdoff_steer_max``
and ``holdoff_early_max``, the longest hold-off of each case in the run.

Monitors
~~~~~~~~

================================ ==============================================
Check                            Rule
================================ ==============================================
``in_ready`` after a beat        0 in the cycle after every accepted beat
Line beat held                   ``out_valid``, ``out_data`` and ``out_last``
                                 unchanged until taken, except across a core
                                 reset
Core reset                       ``in_ready`` and ``out_valid`` 0 from the
                                 fifth rising edge after ``rst_core_n`` falls
                                 until ``RUN`` is written to 1 again
``RUN`` = 0                      no beat accepted once the write is answered
Register answer held             ``ctrl_err`` and ``ctrl_rdata`` unchanged
                                 while ``ctrl_ack`` is 1, ``ctrl_ack`` held
                                 until ``ctrl_req`` falls, no answer without a
                                 request
Control reset                    ``ctrl_ack`` and ``ctrl_err`` 0 from the fourth
                                 rising edge after ``rst_ctrl_n`` falls
Answer time                      4 control cycles for ``ID``, ``STATUS`` and
                                 unmapped addresses, 16 for the others
Refused access                   ``ctrl_rdata`` 0 for every write and refusal
Unknown values                   none on ``in_ready``, ``out_valid``,
                                 ``out_last``, ``ctrl_ack`` and ``ctrl_err``
                                 once the reset of their domain has acted, on
                                 a taken line beat, or on ``ctrl_rdata`` with
                                 ``ctrl_ack``
================================ ==============================================

Hold-off monitor
~~~~~~~~~~~~~~~~

The monitor runs in every test and every run. For each beat on offer it counts
the cycles in which ``in_valid`` is 1 and ``in_ready`` is 0, leaving out the
cycle after an accepted beat, and judges the count when the beat is accepted.
A wait is judged only if in each of its cycles ``RUN`` was known to be 1 (a
write of ``RUN`` = 1 answered, no write of ``CTRL`` raised since), both sides
were out of reset (the core since ``RUN`` was written again, the control side
from the third rising edge after ``rst_ctrl_n`` rose), and ``out_ready`` had
not been sampled 0 since the core was last empty (no transmit open or held).
Other waits are counted as not judged. The case is taken from the beat and the
state when it arrived:

================================= ===========================================
Case (``FIGURE`` name)            Bound checked
================================= ===========================================
beat inside a transmit            0 cycles, or 1 cycle for a beat offered
(``holdoff_transmit_max``)        on the cycle after an idle bus cycle
``in_start`` with no transmit     0 cycles
open (``holdoff_start_max``)
``in_start`` that meets a         at most 64 cycles, and at most 32 hold-off
steering write                    cycles after the rise of ``ctrl_ack`` of the
(``holdoff_steer_max``)           last such write
``in_start`` that ends an open    while a transmit other than the open one is
transmit (``holdoff_early_max``)  held: up to 4 cycles after that transmit's
                                  last line beat, and at most
                                  ``24 * (BURST_LEN + 64)`` cycles after its
                                  last beat; otherwise 0 cycles
beat with no transmit open        not bounded by the specification; counted
(orphan)                          only
================================= ===========================================

A wait passes if any case that applies to it allows it (an early end that also
meets a steering write may use either bound). Each bound can be lowered by a
plusarg (``+holdoff_transmit=N``, ``+holdoff_transmit_idle=N``,
``+holdoff_start=N``, ``+holdoff_steer=N``, ``+holdoff_steer_ack=N``,
``+holdoff_early=N``) to show that the check acts.

The ports do not show the cycle in which the core sees a steering write's
request withdrawn. The monitor takes a steering write as in progress from the
core cycle on which ``ctrl_req`` rose until 32 cycles after ``ctrl_ack`` rose:
an ``in_start`` that arrives in that span is judged as meeting the write, so it
must be accepted within 32 cycles of the acknowledge, and one that arrives
later must not wait at all. In the runs the design accepted every such
``in_start`` 6 cycles after the acknowledge (5 hold-off cycles after it).

A configuration or table access is expected to be refused while ``RUN`` is 1,
or when a transmit was held both when the request was raised and when it was
answered. It is expected to succeed when the core was idle at both times,
with no beat accepted for 64 cycles and no line beat for 32. Between these
the bench accepts either answer and follows it.

Reference model
---------------

The model is a SystemVerilog package (``bf_model_pkg``) that runs in any
simulator with classes and queues. It is fed what the bench observes: every
accepted beat with its ``in_start``, and every register write that was
answered without ``ctrl_err``. A steering write is taken into the shadow set
when ``ctrl_ack`` rises at the port, the event of the Steering rule, so that an
``in_start`` beat accepted on a later core edge copies it and one accepted on
the same or an earlier edge does not; other writes are taken when the
access has ended. It keeps the configuration, the shadow steering
set, ``RUN``, ``FLAGS`` and its own copy of both tables, and it frames beats
into transmits exactly as the specification describes. When a transmit ends,
complete or cut short by ``in_start``, the model computes its line beats in
full: the row pass with the fine delays, interpolation, row windows and
``round10``/``sat16``, the transposed partial beams, the column delays with
correction and saturation, reads beyond ``LAST`` as zero, the column windows,
``round12``/``sat16`` and the packing into beats with ``out_last``.

The Hanning weights are computed with ``$sin`` in real arithmetic when the
model is built. A transmit that uses a zone whose tables were not all loaded
is reported as a bench error rather than checked.

The row pass keeps the three taps of every row and channel from the first
sample time of the transmit, starting at zero. At each sample time the model
computes ``I(c, t)`` and the step flag ``R(c, t)`` from the 10-bit difference
with ``I(c, t-1)``. On a step only ``x0`` takes the new beat, otherwise the
taps shift. The partial beams are kept with the transmit, so that the bench
can check them.

Tap check
~~~~~~~~~

The test ``coarse_steps`` checks the model's tap history against the raw
samples, with code of the bench's own for the delays (only the window weights
and the table contents come from the model). For every row and sample time up
to the first time at which a weighted channel's coarse delay falls or rises by
two or more, it interpolates ``s(t-I)``, ``s(t-I-1)`` and ``s(t-I-2)``
directly, with 0 for a raw sample that no beat of the transmit carried, and
compares both partial beams with the model's. It also checks that every beat
carries the raw sample that its coarse delay selects, so that the source and
the transmit agree on the steering. A transmit of which no partial beam could
be checked fails the run.

A copy of the model with the step flag held at 0, which shifts the taps on
every beat as before the Row pass rule, fails the tap check on every transmit
of the test (3,211, 3,218 and 3,200 mismatching partial beams on the three
transmits that keep the rule, 48 on the one that breaks it), for example::

    ERROR raw taps: transmit 0 row 0 time 1 beam 1: model partial beam 1198, from the raw samples 1227

Readings of the specification
-----------------------------

These points are not spelt out in :doc:`interface`. The bench holds the design
to the reading given here.

- ``H(W, p)`` is exact. Where ``sin^2`` is exactly 1/2 (``W`` = 2, 6, 10, and
  so on, at the quarter points) the weight is 128. Double-precision ``sin``
  lands just below the tie at seven of these points and would give 127.
- A transmit cut short by ``in_start`` before its first block is complete sets
  both ``EARLY_END`` and ``EMPTY``.
- In a transmit cut short by ``in_start``, reads of sample times after
  ``LAST`` are zero even where those beats had already been received. Line
  beats that the design sends before the early end must therefore already
  follow the final ``LAST``.
- The core enters reset on the fourth rising edge of ``clk_core`` after
  ``rst_core_n`` falls, so ``in_ready`` and ``out_valid`` must be 0, and every
  output known, when sampled on the fifth. Transfers on the first four edges
  still count, and every held transmit is dropped after the fourth. The
  control side is treated the same way with its third edge. The bench changes both
  reset inputs on falling edges, never close to a rising edge, so the
  specification's extra edge for a late input does not apply. The power-up
  reset counts from time zero.
- Line beats already taken from a transmit that a core reset cut off are
  compared wherever the beats received so far define them, taking ``LAST`` as
  ``DEPTH - 1``.
- An access "in the first cycle after a reset" is raised on the falling edge
  after the fourth rising edge of ``clk_core`` (core reset) or the third of
  ``clk_ctrl`` (control reset) after the reset input rises. The beat source
  keeps a beat on offer through the whole core reset.
- A request answered while the core was held in reset fails the run. A
  request that was high when the core reset ended must be answered with
  ``ctrl_err``. Whether its write landed is read back, and either result is
  accepted.
- An ``in_start`` beat offered to an idle core with ``RUN`` 1, 64 cycles or
  more after the last steering or table write, must be accepted on the first
  rising edge on which it is offered.
- With two transmits held, a third ``in_start`` must not be accepted more
  than 32 cycles before the last line beat of the oldest leaves. The margin
  covers the 8-beat line FIFO and its pipeline.
- Bit 63 of a profile word is not compared on read-back.
- A coarse delay that wraps from 511 to -512 samples has a 10-bit difference
  of 1 and sets the step flag. The tap check counts it as a broken step,
  because the plain difference is -1023.
- A raw sample counts as carried if any beat of the transmit up to ``LAST``
  carries it. Where the coarse delay steps by 0 or 1 this is the same as any
  earlier beat.
- The bounds of the Hold-off table are checked by the hold-off monitor as
  described there. "The transmit before the early-ended one" is read as the
  transmit held besides the open one when the ``in_start`` arrives (an empty
  transmit is never held). "Until it has sent its last line beat" is given 4
  cycles after that line beat is taken; the design accepted the ``in_start``
  4 cycles before it in every run. "``out_ready`` stays 1" is read as no cycle
  of ``out_ready`` at 0 since the core was last empty. The older checks remain:
  a beat without ``in_start`` that waits more than 64 cycles fails
  ``orphan_beats``, and any beat that waits more than 200 cycles fails
  ``partial_block``.
- The size of the transpose ring is not specified, so the number of cycles
  between the last beat of a transmit and the next ``in_start`` is reported,
  and checked only through the Hold-off table. ``overlap`` checks only that the next ``in_start`` is accepted
  before the last line beat of the previous transmit leaves.
- The 16-cycle answer time is checked only at the nominal core clock
  (``period_ns`` of 0.95 or less).

No input reaches either ``sat16``. In magnitude the largest partial beam is
32,640 and the largest line sample 32,513.

Runs
----

Each run is one entry of the bench's plusargs. ``+test`` names one test or
several joined by commas, which then run in turn in one simulation. Between
two tests ``RUN`` is written to 0, the core is left to go idle and ``FLAGS``
is cleared, and each test counts its own transmits and watchdog cycles.
``+seed=N`` (default 1) seeds the bench's own random generator, so a run
repeats exactly in any simulator. ``+period_ns`` is appended by the sign-off
runner.

The sign-off command accepts at most twelve runs, so the twenty-three tests
are grouped into the twelve entries of ``design.json``:

============================================= ================================
Plusargs                                      Tests
============================================= ================================
``+test=workload``                            workload
``+test=stalls +seed=1``                      stalls
``+test=core_reset,table_reset,reset_answer`` core_reset, then table_reset,
                                              then reset_answer
``+test=ctrl_reset,table_access,ctrl_phase``  ctrl_reset, then table_access,
                                              then ctrl_phase
``+test=zones,straddle``                      zones, then straddle
``+test=steering,steer_start``                steering, then steer_start
``+test=early_end,tx_count``                  early_end, then tx_count
``+test=pair_latency,carry``                  pair_latency, then carry
``+test=overlap,holdoff``                     overlap, then holdoff
``+test=coarse_steps``                        coarse_steps
``+test=partial_block,tx_count_lag``          partial_block, then tx_count_lag
``+test=orphan_beats,tx_count_reset``         orphan_beats, then
                                              tx_count_reset
============================================= ================================

The three tests of ``TX_COUNT`` are described under Release 1.1.

Every test also runs alone (``+test=NAME``). In the last column of the next
table, R-numbers are findings of :doc:`design_review` and the other entries
are sections of :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Test
     - What the test covers
     - Covers
   * - ``workload``
     - Three back-to-back transmits, with beats offered every cycle and
       ``out_ready`` high, at each of DEPTH/BURST_LEN 1040/16 (ZONE_LEN 16,
       all 64 zones and the clamp at zone 63), 320/64 and 1088/64. Echo-like
       RF, realistic focusing profiles and windows, new steering for every
       transmit. Prints the lowest of the three figures.
     - R2, R13
   * - ``stalls``
     - Random source pauses with junk on idle cycles, random ``out_ready``
       stalls and one 700-cycle stall that fills the line FIFO and backs up
       the ring, at 128/32 and 64/16. A transmit of 320/64, longer than the
       transpose ring, with ``out_ready`` held low until beats stop being
       accepted, so that the last block must wait for the column pass.
     - none
   * - ``core_reset``
     - Core reset alone in mid-traffic, with a register read and a beat
       offered in the first cycle after it (``RUN``, configuration, steering
       and ``FLAGS`` back at reset values, ``in_ready`` 0, the beat arriving
       as an orphan once ``RUN`` is 1); core reset while ``out_ready`` is 0.
     - R14, R15, R8
   * - ``ctrl_reset``
     - Control reset alone in mid-traffic: during a steering write held
       across the reset (answered with ``ctrl_err``, landing read back), an
       access in the first cycle after it, a request dropped during the
       reset, and a control reset during a table write and a table read.
       Control resets asserted with the request or one cycle after it, during
       ``BURST_LEN``, ``DEPTH`` and zone table writes, with the request held
       across the reset (answered with ``ctrl_err``) or dropped during it (no
       answer). Each is followed by a read-back, which must be answered and
       return the old or the new value. Traffic and core registers are
       checked across it.
     - R8
   * - ``table_access``
     - Table read-back and profile halves, configuration value rules, address
       decoding, register masks, every steering register of every lane
       written with its own value (sign bit set, then clear, with junk above
       the field) and read back, ``STATUS``, refusals while ``RUN`` is 1,
       during a transmit and between the last beat and the last line beat,
       ``FLAGS`` write-1-to-clear.
     - R12, R5
   * - ``zones``
     - Zone boundaries every block, every two blocks, every three blocks and
       every block of 32; largest ``START``, both ``SLOPE`` limits,
       ``CORR`` saturating ``d`` at 63 and at 0, a row start of 63 samples
       plus one sample of correction, window fields at their limits,
       ``ZONE_LEN`` 48 refused with BURST_LEN 64, steering at the ends of its
       ranges where delay sums wrap.
     - R5, R7, R11, R17
   * - ``straddle``
     - Six transmits whose two azimuth beams differ by 1/4, 3/4, 1, 5/4, 7/4
       and 5/2 samples, with steps that sweep the difference across the
       channels and slopes that sweep the fraction across each zone. Four
       more with channel delays of a few samples, where the steering puts
       both beams of every channel below zero (beam 1 lower, then beam 0
       lower) or one beam on each side of zero, in either order.
     - R4
   * - ``steering``
     - Back-to-back transmits with steering written during the previous
       transmit, steering written just before an ``in_start``, an
       ``in_start`` on an idle core, ``in_start`` right after a table load,
       and ``in_start`` in the middle of the previous transmit's second zone.
     - R6, R9
   * - ``steer_start``
     - Transmits of 16/64 with four zones of 16, tables loaded, ``RUN`` 1
       and the line bus free. For each write of ``AZ_OFF[1]`` and of
       ``EL_OFF[0]`` (old and new values that give different lines in every
       zone), the next ``in_start`` is first offered on core edge ``E + d``
       of the write, ``d`` from -5 to 8, with ``E`` predicted from the
       bench's clocks and compared with the monitor's. The transmit must
       match the model with the old value in every zone if its ``in_start``
       was accepted before ``ctrl_ack`` rose, and with the new value if
       after. Each case prints the edge of acceptance and, per zone, which
       value the lines match.
     - Steering, Hold-off
   * - ``early_end``
     - A transmit followed by idle and a table write; transmits cut short in
       the last row of a block and on a block boundary, with column delays at
       63 so that reads cross ``LAST``; empty transmits of 100 beats and of
       one beat; orphan beats; ``FLAGS``; a third ``in_start`` while two
       transmits are held.
     - R1, R19
   * - ``pair_latency``
     - Partner delays of 3 to 9 cycles in all four slot phases, a source of
       two beats every seven cycles, and one late partner followed by full
       rate.
     - R3
   * - ``table_reset``
     - Core reset during a zone table write and during a profile read, table
       and configuration accesses in the first cycle after a core reset,
       ``STATUS``, ``ID`` and an unmapped read answered while the core is held
       in reset, and a core register request that waits through the reset.
     - R8
   * - ``reset_answer``
     - With BURST_LEN 16, DEPTH 32 and ZONE_LEN 16, a read of ``AZ_OFF[0]``
       (written to 0x5A5A5 before) and a write of ``ZONE[5]`` refused for
       ``RUN`` 1, each 41 times with the core entering reset on edge
       ``E + k`` of the access, ``k`` from 0 to 40, and leaving it 60 ns
       after ``rst_core_n`` fell, the request held until ``ctrl_ack``. The
       read must be answered with 0x0005A5A5 or refused with data 0, the
       write refused, and ``ZONE[5]`` read back unchanged.
     - Resets, Register port
   * - ``carry``
     - Back-to-back transmits with ``in_valid`` never falling, full-scale data
       in the previous transmit's last samples, a transmit cut short after
       one and a half blocks, and a core reset in mid-transmit with
       ``out_ready`` 0, each followed by a transmit whose first beats must
       interpolate against zero.
     - R10, R13, R15
   * - ``overlap``
     - At BURST_LEN 64 and DEPTH 1024, transmit N+1 offered back to back
       behind N, with every steering register of every lane written to a new
       value during N. N+1's ``in_start`` must be accepted before N's last
       line beat leaves. The bench checks that N's last output times would
       differ with N+1's set, and with each of its six register groups
       alone. Then four transmits of 64/64 and six of 16/16, each with its
       own steering (three registers changed for each 16/16 transmit),
       ``out_ready`` held low at the start so that a third ``in_start`` has
       to wait while two transmits are held. Channel delays stay put over
       depth (checked), so the run does not depend on the tap history.
     - Steering, Framing
   * - ``coarse_steps``
     - Beats from the raw-sample source at 16/128, ZONE_LEN 32, with channel
       profiles whose coarse delay rises by one 1,125 times over three
       transmits: 93 times on the first sample of a burst, 72 on a zone
       start, 27 right after another step of the same channel, 868 with the
       later beam 1 to 7/4 sample on, 750 with beam 0 earlier and 375 with
       beam 1 earlier. In one transmit channel 0 goes from beams at 4.75 and
       5.5 samples at ``t`` = 100 to 5.0 and 5.75 at ``t`` = 101, where both
       beats carry ``s(96)`` and beam 1 needs 0.25 ``s(96)`` + 0.75 ``s(95)``.
       A fourth transmit breaks the rule (122 falls, 24 rises by two or more
       and one wrap from 511 to -512). Every line beat against the model,
       and the tap check on every transmit.
     - Row pass
   * - ``partial_block``
     - At 16/128, a transmit of 4 * 256 + 16 + 7 beats (every row through
       time 63, then row 0 through 79 and row 1 through 70) ended by an
       ``in_start``, so ``LAST`` = 63 and ``EARLY_END``; then a complete
       transmit. A transmit of 100 beats ended inside its first block
       (``EMPTY`` and ``EARLY_END``, no line beat), then a complete transmit.
       Beat waits of at most 200 cycles.
     - Framing
   * - ``orphan_beats``
     - At 16/64, a core reset during row 7 of the second block, with the
       source still offering the rest of the transmit and two more blocks
       without ``in_start``. After ``RUN`` is written to 1 again, every one of
       these beats must be accepted as an orphan, with no line beat and beat
       waits of at most 64 cycles; then a transmit with ``in_start``. Then
       300 beats without ``in_start`` behind a complete transmit, and one more
       transmit.
     - Framing, Resets
   * - ``holdoff``
     - Back-to-back transmits with ``out_ready`` at 1 and ``ZONE_LEN`` =
       ``BURST_LEN`` (a zone change at every block), at 16/16 and 64/64
       (eight transmits each) and 16/1024 and 64/1024 (three each), with one
       steering write early in each transmit. A chain of 16/16 transmits in
       which the next transmit is queued and its ``in_start`` is held back by
       the source so that it arrives a chosen number of core cycles after the
       first core edge that follows the rise of ``ctrl_req`` of a steering
       write: offsets -12 to 47 once, 4 to 15 three more times, and a run of
       three writes (``AZ_OFF[0]``, ``AZ_OFF[1]``, ``AZ_STEP[0]``) at offsets
       -6 to 144 in steps of 10. For every write, the transmit it applies to
       by the Steering rule, the model's set of that transmit, a check that
       the other choice would change its line beats, and the received beats
       against the other choice. An ``in_start`` that ends a transmit early
       and has to wait for the transmit before: A complete at 64/256 or
       16/256, B of one beat or of one block and 10 beats, then C, with column
       delays at 63, and once at 64/256 with column delays of about 3 to 18
       samples. The hold-off of every beat is judged by the monitor, and each
       part prints its longest hold-off of each case.
     - Hold-off, Steering
   * - ``ctrl_phase``
     - On an idle core with ``RUN`` 0: a zone table read, a zone table write,
       a steering write and a ``DEPTH`` write, each 72 times with
       ``rst_ctrl_n`` falling from 24 ns before to 43 ns after the rise of
       ``ctrl_req``, in steps of one core period plus 0 to 52 ps, so that the
       control side enters reset on every control edge from before the
       request crosses until after it is answered, at many phases of both
       clocks; each with the request held across the reset and dropped
       during it. ``ctrl_ack`` and ``ctrl_err`` 0 in reset (monitor), a held
       request answered with ``ctrl_err`` and no data, no answer for a dropped
       one in 24 control cycles, the next request (a read of another register
       with another value) answered with its own data within 16 control
       cycles, and a write either landed or not (read back). Then a transmit.
     - Resets, Register port

Results
-------

The runs below were made in Verilator 5.046 (``verilator --binary --timing``)
and in the four-state simulator named in ``tools/README.rst``, at
``+period_ns=0.941``, with ``LINES`` = 4 as the design was built (``ID``
0x59420004), each test alone. The column "before" is the RTL of commit
``9bd5f6c``, which shifted the taps on every beat, run in both simulators.
Times are from those runs, in wall-clock seconds for one run on one core,
without the Verilator build, with four runs side by side and another job on
the machine. The four-state simulator compiles and runs in one command, and
its time holds both. Both simulators gave the same cycles and the same
mismatches, line for line. A failure is given as the number of line beats
that differ from the model. The column "current" is the RTL of this checkout,
which keeps the tap history, run in Verilator, with the same cycles for every
test.

================== =========== ========== ========== ============================ =======
Test               Core cycles Verilator  Four-state Before                       Current
================== =========== ========== ========== ============================ =======
workload           355,513     4.7 s      2.9 s      fail, 962 beats, figure 500  pass,
                                                                                  figure
                                                                                  500
stalls (seed 1)    51,517      0.6 s      1.3 s      fail, 407 beats              pass
core_reset         26,756      0.3 s      1.1 s      pass                         pass
ctrl_reset         25,322      0.3 s      1.0 s      pass                         pass
table_access       17,362      0.2 s      0.6 s      pass                         pass
zones              41,602      0.3 s      0.7 s      fail, 184 beats              pass
straddle           30,752      0.3 s      0.7 s      fail, 498 beats              pass
steering           30,699      0.3 s      0.9 s      fail, 23 beats               pass
early_end          32,856      0.4 s      0.8 s      pass                         pass
pair_latency       15,694      0.2 s      0.6 s      pass                         pass
table_reset        7,904       0.1 s      0.5 s      pass                         pass
carry              15,513      0.2 s      0.5 s      pass                         pass
overlap            118,871     1.9 s      1.4 s      pass                         pass
coarse_steps       37,543      0.4 s      0.7 s      fail, 509 beats              pass
partial_block      18,882      0.2 s      0.6 s      pass                         pass
orphan_beats       17,681      0.2 s      0.6 s      pass                         pass
================== =========== ========== ========== ============================ =======

On the current RTL the twelve entries of ``design.json`` were also run as
grouped there, in Verilator, and all passed. In the sign-off run of the clean
rebuild at ``1d6a558`` (``runs/signoff_pass.rst``) the bench check passed all
twelve entries on the RTL, the gate-level check passed them on the
synthesized and the final netlists from three random starts and from all
ones, and coverage reached 100% of lines and 99.6% of branches. The figures
below describe the runs before the fix.

Every mismatch comes from the tap history. The same bench with a copy of the
model that shifts the taps on every beat (the step flag held at 0) passes all
sixteen tests against that RTL in Verilator, except ``coarse_steps``, which
then fails its tap check alone (see Tap check). The first mismatch of
``coarse_steps`` is at output time 0 of its first transmit::

    ERROR line mismatch: transmit 0 output time 0 beat 0 (core cycle 10166):
      expected 007c0180007c0180 last 0 ( L0=384 L1=124 L2=384 L3=124),
      got 008e01af008e01af last 0 ( L0=431 L1=142 L2=431 L3=142)

Its four transmits differ in 128, 128, 128 and 125 of their 128 line beats,
the last being the one that breaks the rule, where the rises by one and the
wrap still set the step flag. The tap check passed on all four transmits
(4,096 partial beams each on the first three, 128 on the fourth before its
first broken step). The other failing tests use random or fitted profiles
whose coarse delays rise by one at some sample times, and their first
mismatches are at output times 122 (``workload``), 40 (``stalls``), 2
(``zones``), 0 (``straddle``) and 0 of transmit 6 (``steering``).

In ``overlap``, the ``in_start`` of transmit N+1 was accepted 2 cycles after
the last beat of N, with 127 output times of N still to send, and 124 of N's
last 127 line beats would differ with N+1's steering. In the chains of
one-block transmits the ``in_start`` came 2 to 5,105 cycles (64/64) and 2 to
1,654 cycles (16/16) after the previous last beat, the longer gaps while
``out_ready`` was held low and two transmits were held. In ``partial_block``
and ``orphan_beats`` no offered beat waited beyond the cycle after an
accepted beat. After the core reset, 1,161 beats without ``in_start`` were
offered and all were accepted as orphans.

On the RTL before the fix, the sign-off bench check (``signoff run
signoff/yucca_bf.toml --only lock,design,bench``) built the bench and ran the
twelve entries of ``design.json`` in 7.5 s of simulation. It passed ``lock``
and ``design`` and failed ``bench`` on five entries: ``workload``, ``stalls +seed=1``,
``zones,straddle``, ``steering`` and ``coarse_steps``. The other seven passed.
With ``workload`` failing, its figure ``bench_cycles`` was taken from
``core_reset,table_reset`` (34,270 cycles).

Before the random draws of the bench were put in a fixed order, ``workload``,
``stalls``, ``zones``, ``straddle`` and ``steering`` ran other tables and
steering in the four-state simulator than in Verilator, because the two
evaluate the arguments of a call in opposite orders.

The edges on which each side enters reset are the constants
``CORE_RESET_EDGES`` (4) and ``CTRL_RESET_EDGES`` (3) in the bench. With the
values first read from the specification (3 and 2), ``core_reset`` and
``carry`` failed because the registers behind ``in_ready`` and ``out_valid``
take their reset values on the fourth edge; the specification was corrected to
the three register levels of the core reset and the two of the control reset.

With the model that preceded the Row pass rule, the Verilator runs were
repeated with ``+seed`` 2 to 7 for ``stalls`` and with an all-ones start
(``+verilator+rand+reset+1``) for ``carry``, ``core_reset`` and
``table_reset``, which passed. From a random start
(``+verilator+rand+reset+2``) the design's own latency assertion in the
transpose buffer fires at 1 ns, before the reset has acted. A copy of that
model with a single change (Hanning ties rounded down, reads beyond ``LAST``
allowed, or the fine-delay rounding off by one) failed ``zones`` and
``early_end`` against the RTL, each with line mismatches. These were not
repeated with the current model.

Hold-off and register-port phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on the RTL of this checkout in Verilator 5.046 at
``+period_ns=0.941`` (``LINES`` = 4), each entry of ``design.json`` as one
run. Times are wall-clock seconds of one run with up to eight runs side by
side.

=========================================== ====== ========= ===== ===== ===== =====
Entry                                       Result Time      Hold-off, longest (cycles)
------------------------------------------- ------ --------- -----------------------
\                                                            trans start steer early
=========================================== ====== ========= ===== ===== ===== =====
``workload``                                pass   5.8 s     0     0     none  none
``stalls +seed=1``                          pass   0.8 s     0     0     none  none
``core_reset,table_reset``                  pass   0.6 s     0     0     none  none
``ctrl_reset,table_access,ctrl_phase``      pass   3.8 s     0     0     none  none
``zones,straddle``                          pass   1.0 s     0     0     none  none
``steering``                                pass   0.5 s     0     0     none  0
``early_end``                               pass   0.5 s     0     0     none  1,168
``pair_latency,carry``                      pass   0.4 s     1     0     none  614
``overlap,holdoff``                         pass   8.3 s     0     0     32    2,724
``coarse_steps``                            pass   0.5 s     0     0     none  none
``partial_block``                           pass   0.3 s     0     0     none  0
``orphan_beats``                            pass   0.3 s     0     0     none  none
=========================================== ====== ========= ===== ===== ===== =====

"none" means that no beat of the case was judged. In ``workload`` the
monitor judged all 117,504 beats (9 ``in_start``), none of which waited.
``stalls``, ``core_reset,table_reset`` and ``ctrl_reset,...`` judge few beats,
because most of their traffic has ``out_ready`` stalls or resets.

The first version of the Hold-off table failed three of these runs, with no
line mismatch and no other check failing. Both were faults of the table, and
the specification was corrected to what the design does:

- Early end. The table allowed 1,600 cycles after the last beat of the
  transmit before (A), counting 64 output times. In every early end where the
  ``in_start`` had to wait for A, it was accepted 4 cycles before A's last
  line beat, but that line beat came 1,702 cycles after A's last beat in
  ``early_end`` (16/128, column delays up to 63, ``in_start`` offered at core
  cycle 25,689, accepted at 26,858, A's last beat at 25,156), and in
  ``holdoff`` 2,728, 2,727 and 2,726 cycles at 64/256 and 1,704 cycles twice
  at 16/256. The column pass has ``BURST_LEN`` + 63 output times left once
  A's last block is written, at about 21.5 cycles each whatever the column
  delays. The bound is now ``24 * (BURST_LEN + 64)`` cycles (1,920 at 16,
  3,072 at 64).
- Beat inside a transmit. In ``pair_latency``, whose source leaves gaps of 1
  to 8 cycles, 752 beats waited one cycle, each offered on the cycle after an
  idle bus cycle while two transmits were held, for example a beat offered at
  core cycle 7,713, two cycles after the beat before it, and accepted at
  7,714. ``in_ready`` is decided a cycle ahead and must allow for an
  ``in_start`` beat while the bus is idle. The table now allows one cycle for
  a beat that follows an idle cycle. Sources that keep ``in_valid`` at 1 never
  met it.

With the corrected table the three runs pass: longest hold-offs of 1,168
cycles (``early_end``), 614 (``carry``), and 32 and 2,724 (``holdoff``). With
``+holdoff_transmit_idle=0`` ``pair_latency`` fails on the beats after an idle
cycle, and with ``+holdoff_early=1000`` ``early_end`` fails on its 838-cycle
wait (Verilator runs of this checkout).

Back to back with ``out_ready`` at 1 (``holdoff``), every beat inside a
transmit and every ``in_start`` was accepted without a hold-off beyond the
cycle after the previous beat, at 16/16 (2,040 and 8 beats judged), 16/1024
(49,149 and 3), 64/64 (8,184 and 8) and 64/1024 (49,149 and 3); each
``in_start`` came 2 cycles after the previous transmit's last beat. This
agrees with the earlier probe.

In the steering sweep the write's ``ctrl_ack`` rose 37 or 38 core cycles after
``ctrl_req``. An ``in_start`` that arrived up to 9 cycles after the first core
edge following the rise of ``ctrl_req`` (and in one of four runs at 10) was
accepted at once, 27 to 48 cycles before the acknowledge, and the write went
to the next transmit. One that arrived from 10 or 11 to 41 cycles after it
was held until 6 cycles after the acknowledge, a hold-off of 32 down to 1
cycles (5 of them after the acknowledge), and the write went to that
transmit. From 42 cycles on it was accepted at once, 6 to 10 cycles after the
acknowledge, with the write. In the runs of three writes the ``in_start`` was
held by the write in progress in 6 of the 16 runs (2 to 28 cycles) and took the writes
acknowledged before it. Every one of the 96 single writes and 48 writes of the
runs of three followed the Steering rule, and the received line beats matched
the model, which takes a steering write when ``ctrl_ack`` rises; for each
write the other choice would have changed the transmit's line beats. The
longest hold-off of an ``in_start`` meeting a write was 32 cycles (the earlier
probe found 8 to 32; the sweep also places ``in_start`` beats late in the
write, which wait less).

In ``ctrl_phase``, 576 control resets gave no failure. Of each set of 72 the
answer reached the port before the reset acted 30 times (19 for ``DEPTH``);
writes landed 62 times of 72, the other 10 being resets that acted before the
request could cross.

The sign-off command on commit ``2b984d3`` (``signoff run
signoff/yucca_bf.toml --only lock,design,bench,coverage,mutants,faults``)
passed every check that it ran: ``bench`` 16 of 16 items (12 runs on the RTL),
``coverage`` 100% of lines and 99.6% of branches, ``mutants`` 29 of 30 drawn
over all modules and 19 of 20 in control logic caught (three set aside by rule
and redrawn), and the two faults that need no layout. The two survivors are
the ones described under Mutants.

The monitor was shown to fail on bad inputs, by lowering a bound below what a
run reaches:

========================================== =============================================
Run                                        Result
========================================== =============================================
``+test=holdoff +holdoff_steer=16``        fail: 36 of 55 steering hold-offs beyond 16
                                           cycles (longest 32)
``+test=holdoff +holdoff_steer_ack=4``     fail: 54 steering hold-offs with 5 cycles
                                           after ``ctrl_ack``, and one ``in_start``
                                           arriving 5 cycles after it, now judged as
                                           not meeting a write
``+test=holdoff +holdoff_steer_ack=5``     no steering failure (only the early ends)
``+test=workload +holdoff_transmit=-1``    fail: all 117,495 judged beats inside a
                                           transmit, which waited 0 cycles
``+test=holdoff +holdoff_early=2800``      pass
========================================== =============================================

Mutants
-------

In the sign-off mutant check of the clean rebuild at ``1d6a558``
(``runs/signoff_pass.rst``), with the sixteen tests and the current model, the
runs caught 29 of 30 mutants drawn over all modules and 19 of 20 in control
logic, as the earlier rebuild at ``583dad7`` did with twelve tests. With the
eighteen tests of this checkout (the sign-off run on ``2b984d3``, see Hold-off
and register-port phases), the same two survive, with the same
counts. Neither changes a port:

- ``bf_ctrl_core``, ``!request_sync`` stuck at 0 in the logic of
  ``withdrawn``. It differs only when the core's answer is ready in the cycle
  in which it first sees a request withdrawn, and then only by an acknowledge
  pulse of one core cycle. See the argument below; ``ctrl_phase`` does not
  catch it either.
- ``bf_row_pass``, ``stage_valid | hist_valid`` stuck at 0 in ``row_busy``.
  It drops the first two row-pass stages from the busy term, in cycles where
  the core is always busy for another reason (the beat's transmit is held
  until its beats have left the row pass).

Release 2.0's RTL adds a third survivor in the draw over all modules, so that
28 of 30 are caught there and 19 of 20 in control logic (CI run on
``46130d1``, coverage 100% of 1,040 lines and 99.6% of 535 branches):

- ``bf_transpose``, bank 0's ``write_ce_next`` stuck at 1. It opens bank 0's
  clock gate in every write slot, also when no word is written to bank 0,
  which changes only the cycles in which the SRAM clock runs, not what the
  SRAM stores or returns. The wrapper's check stops a simulation with the
  mutant (a copy run with ``+test=table_access`` in the simulator), but the
  sign-off command simulates mutants from the RTL as it is read for
  synthesis, without the checks, and does not set this one aside as a change
  of an idle RAM's pins. The bench is locked for release 2.0, so it stays a
  survivor.

The withdrawn mutant and ``ctrl_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the RTL with this mutant applied by hand (in the build folder, not
in ``rtl/``) ran ``+test=ctrl_reset,table_access,ctrl_phase``, with a probe in
that copy only, which printed for every register access the core cycles from
taking the request to the answer being ready, for every withdrawn access the
cycle in which the core first saw the withdrawal, and for every acknowledge
pulse of one core cycle its distance to the ``clk_ctrl`` rising edges. The
run passed: the mutant survives. The probe gave these figures:

- Answers are ready 1 core cycle after the take for ``CTRL``, ``FLAGS``, reads
  of configuration and refusals, 3 for steering registers, 5 or 6 for the
  tables, 13 for ``DEPTH`` and ``ZONE_LEN`` writes and 25 for ``BURST_LEN``
  writes.
- A request is withdrawn before its answer only by a control reset, which
  clears the control side's crossing request on a rising edge of ``clk_ctrl``
  (the third after ``rst_ctrl_n`` falls, whatever the phase of the fall). The
  request itself was raised on an earlier rising edge, so it was high for a
  whole number of control cycles, 10.63 core cycles each. The core saw the
  withdrawal 10 or 11 core cycles after the take (22 accesses, all ``DEPTH``
  writes) or 21 or 22 (2 ``BURST_LEN`` writes); no table or steering access
  was ever withdrawn before its answer, because they answer within 6 cycles.
  None of these met its answer cycle (13 and 25), so at the nominal clocks
  the pulse never arose.
- With the core clock made faster in two scratch runs, so that the counts
  meet, it did: at ``+period_ns=0.80`` 19 pulses (17 ``DEPTH``, 2
  ``BURST_LEN``), at 0.75 22 pulses. Each began 1.7 to 2.3 ns after a
  ``clk_ctrl`` rising edge and ended 6.9 to 7.6 ns before the next one. Both
  runs passed.

The argument: the pulse, when it exists, starts two or three core cycles after
the ``clk_ctrl`` rising edge that withdrew the request (the core's request
synchronizer) and lasts one core cycle, so it ends at most about 3.8 ns after
that edge at 0.941 ns. The control side's acknowledge synchronizer samples
only on rising edges of ``clk_ctrl``, 10 ns apart, so the next sample comes at
least 6 ns after the pulse has ended, and the control side never sees it. This
holds for every phase of ``rst_ctrl_n`` and of the two clocks, because the
withdrawal is itself tied to a ``clk_ctrl`` edge. No port can show this mutant
while ``clk_ctrl`` runs at 10 ns in a zero-delay simulation. The state that
the core reaches is the same as without the mutant (idle, armed) one core
cycle later.

SRAM clock gates
----------------

The SRAM clock gates cannot be seen at the ports. A gate that stays closed in
a cycle with the chip enable high loses an access, which the line beats can
show, but a gate left open in a cycle without an access changes only the power.
Each SRAM wrapper therefore checks, in every cycle with ``scan_en`` at 0,
that its gate is open when the chip enable is high and closed when it is low,
and stops the simulation with ``$error`` otherwise. The commit that added the
gates (``d1ef935``) records the bench passing, 16 of 16, on that RTL, and a
copy with the zone table's next chip enable forced low failing the check in
``table_access``.

The checks were first written as immediate assertions. The sign-off bench
compiles the RTL without assertion support, so they ran only in the
simulator's own runs, and a mutant that held bank 0's next write enable at 1
survived the mutant draw of a CI run on ``51ad8b7`` (gate open in every
write slot, no port changed). They are now plain checks outside synthesis
(``6de312e``), and a copy with that mutant fails them in ``table_access``.
The immediate assertions of ``bf_transpose`` (acceptance to write within 16
cycles, write register never overwritten) and ``bf_delay_gen`` (output time
order) stayed assertions in release 2.0 and ran only in the simulator's own
runs. The twelve bench entries of ``design.json`` were run in the simulator,
four-state, on the RTL of ``4f9664d`` with every assertion and check active:
all twelve ended ``BENCH PASS`` with no failed assertion or check. Release 3.0
makes them plain checks as well (Checks in the RTL).

In the layout the gates are checked by ``scripts/check_sram_clocks.py``,
which reads a flat netlist and traces the clock pin of each of the twelve
SRAMs:

========== ===================================================================
Stage      Rule for every SRAM clock pin
========== ===================================================================
placed     driven by the ``GCLK`` output of a clock gate (``ICG*``) that
           drives nothing else
tree       driven by a ``BUFx8`` that drives nothing else, whose input is
           driven by such a clock gate alone
========== ===================================================================

No gate may serve two SRAMs, each gate must have its clock and enable
connected, and exactly twelve SRAMs must be found. The check ends with
``SRAM CLOCK CHECK PASS`` or ``SRAM CLOCK CHECK FAIL``. It runs at three
points:

- the tree stage, on ``4_cts.v`` with ``--stage tree``. A failure fails the
  stage and removes its database.
- ``make ci``, on the globally placed netlist with ``--stage placed``.
- ``make check-sram-clocks`` (part of ``make checks``), on the final netlist
  with ``--stage tree``.

The fault ``bypassed_sram_gate`` (Project checks) shows it failing.

Checks in the RTL
-----------------

Three checks inside the RTL watch what the ports cannot show: the 16-cycle
bound from an accepted beat to its transpose write, the write register of
``bf_transpose`` never loaded while full, and the order of the column
requests in ``bf_delay_gen``. From release 3.0 they are plain checks outside
synthesis (:doc:`specification`, Release 3.0), so the simulator's own runs
and the sign-off bench both run them, at both ``LINES``. Each stops the
simulation with ``$error`` and its message.

Each check is shown failing by a fault in ``tests/cases``, a script that
writes a bad copy of one unit:

===================== ================ ===================================== ==========
Fault                 Unit             Bad copy                              Messages
===================== ================ ===================================== ==========
``drop_pair_timeout`` ``bf_transpose`` timeout tied to 0, so a lone even     905
                                       beat waits for its partner
``hold_written_word`` ``bf_transpose`` ``word_valid`` not cleared by a bank  1,159
                                       write
``skip_output_time``  ``bf_col_pass``  output time 1 skipped                 394
===================== ================ ===================================== ==========

The messages are ``transpose write later than the 16-cycle bound``,
``transpose write register loaded while full`` and ``column output time out
of order``, in that order. Only the check catches ``drop_pair_timeout``, and
the bench alone still passes with it. The counts come from one run of each
fault in the simulator on the four-line RTL, and each fault also fails at
``LINES`` = 8. The immediate assertions failed exactly as often, at the same
simulation times, on the same bad copies. All twelve bench entries pass in
the simulator with the checks active at ``LINES`` = 4 and 8.

``make rtl-checks`` runs the bench in the simulator on the RTL as it stands,
with ``+test=pair_latency,carry``, and ``make rtl-check-fault
RTL_FAULT=NAME`` runs it on the fault's copy. Both sign-off configurations
list the three faults as ``[[fault]]`` entries, which plant the copy, run
``make rtl-checks`` of the part and need its message.

Project checks
--------------

The project's own checks run on the built design in ``make checks`` and
``make handoff``. Each is shown failing on a bad input from ``tests/cases/``,
planted by the sign-off command's ``faults`` check in a copy of the project
and its build (``[[fault]]`` entries of ``signoff/yucca_bf.toml``). Those that
need a layout run only with ``--release``.

==================================== ========================================= ===================================== =======
Check (make target)                  Bad input                                 Must print                            Layout
==================================== ========================================= ===================================== =======
cell check (``check-cells``)         ``banned_cells.v`` as the synthesized     ``CELL CHECK FAIL``                   no
                                     netlist
SRAM clock gates                     the synthesized netlist with one SRAM     ``SRAM CLOCK CHECK FAIL``             no
(``check-sram-clocks``)              clock pin moved onto ``clk_core`` by
                                     ``bypass_sram_gate.py``
four-state reset (``reset-xcheck``)  ``bf_line_out`` with its reset taken out  ``RESET XCHECK FAIL``                 no
                                     by ``drop_reset.py``
floorplan and scan                   ``pin_order_swapped.txt`` as the pin      ``FAIL pins south``                   yes
(``check-floorplan``)                order
strict constraints                   ``unmatched_name.sdc`` as the functional  ``in_vaild matches nothing``          yes
(``check-constraints``)              constraints
strict constraints                   ``unconstrained_output.sdc`` as the       ``the func constraints leave gaps``   yes
(``check-constraints``)              functional constraints
scan shift (``scan-shift``)          the final netlist with one chain cut by   ``SCAN SHIFT FAIL``                   yes
                                     ``cut_chain.py``
revision ties (``check-rev-ties``)   the synthesized netlist without bit 0's   ``REVISION TIE CHECK FAIL``           no
                                     tie-high, by ``remove_tie.py``
spare cells (``check-spares``)       the final DEF with one spare inverter     ``SPARE CHECK FAIL``                  yes
                                     resized to ``INVx1`` by
                                     ``resize_spare.py``
==================================== ========================================= ===================================== =======

The check targets read what is built and rebuild nothing, so a damaged copy
of a result is judged as it is. The strict constraint check reads both
modes' constraints against the final database with the flow's reader, which
stops on a name that matches nothing, and fails on any finding of
``check_setup``. The two faults without a layout pass in the sign-off run on
``2b984d3``, and all six passed in a run of the same entries without the
release flag on a complete build. On release 2.0 the three faults without a
layout, ``bypassed_sram_gate`` among them, passed in CI on ``46130d1`` and in
the record run, and all seven in the release run (``runs/release_2_0.rst``).
With ``bf_beat_in`` or
``bf_ctrl_regs`` as the unit whose reset is taken out, the four-state check
still passes, because their control registers settle from other reset
state (``RUN`` at 0, the control side's state machine falling to its default
branch) before the first sample. The read-back of the hand-off constraints
has its own bad input (:doc:`integration`, Constraints).

Both configurations also list the three faults of Checks in the RTL, which
need no layout, so each holds twelve with the two of release 4.0 (revision
ties and spare cells, Release 4.0). The eight-line configuration runs every
fault on the eight-line build (``PART=yucca_bf_lines8``).

Set-up bench
------------

A core reset alone starts the set-up of the next transmit (:doc:`interface`,
Beat bus). The main bench writes tables and steering after every reset, so
none of its tests shows this rule, and the main bench file is locked. The
rule is tested by a second bench of the same top, ``tests/reset_setup_tb.sv``
(top ``reset_setup_tb``), listed as ``[[extra_bench]]`` in
``signoff/block.toml`` for both parts with one run, ``+seed=1``. The sign-off
command runs it in its coverage and mutants checks, and a failing run fails
both. Its bench check and the release bars leave it out.

The bench uses the model of the main bench, the same clocks, register-port
handshake and input timing, ``out_ready`` at 1, and BURST_LEN 16, DEPTH 64
and ZONE_LEN 32 in every case. ``in_ready`` must be 0 in the cycle after
every accepted beat.

================ ============================================= ==============================================
Case             Sequence                                      Checks
================ ============================================= ==============================================
``power_on``     both resets, then ``BURST_LEN``, ``DEPTH``,   ``in_start`` offered 64 cycles after the last
                 ``ZONE_LEN`` and ``RUN`` only                 ``ctrl_ack`` is accepted on that edge; 64 x
                                                               ceil(LINES/4) line beats, ``out_last`` on the
                                                               last only
``core_reset``   tables of zones 0 and 1, a steering set and   steering reads 0 after the reset; each
                 a transmit; core reset; configuration and     ``in_start`` accepted where offered; every
                 ``RUN`` only, and the same beats; every       transmit against the model; the lines after
                 steering register written to 0, and the same  the reset equal those after the writes, and
                 beats again                                   differ from the steered transmit's in at
                                                               least half of the beats
``setup_bound``  core reset with an ``in_start`` beat on       the beat is accepted within 65 cycles of the
                 offer, ``RUN`` written as soon as the core    edge on which the core leaves reset (one cycle
                 leaves reset                                  because ``in_ready`` is decided a cycle ahead)
================ ============================================= ==============================================

In the runs of ``0b4fed7`` (``--only lock,design,bench,coverage,mutants,faults``
for each part) the bench passed in 0.65 s (four-line) and 0.75 s
(eight-line) under coverage. 57 of 64 (114 of 128) line beats after the
reset differ from those of the steering set written before it, and
``setup_bound`` saw the beat accepted 21 cycles after the core left reset.
The bench reaches no line or branch that the main bench misses and catches
no mutant of the draw that the main bench lets through, so the coverage and
mutant figures are the main bench's. On a copy of the RTL whose core leaves
reset with no set-up pending, the main bench passes and all three cases fail,
each with its ``in_start`` never accepted. The sign-off of both parts on
``0b4fed7`` ended SIGNOFF PASS (``runs/reset_setup.rst``).

The bench has these weaknesses:

- ``power_on`` reads tables that were never written. Verilator starts
  memories at 0, so the transmit is defined there. In the four-state
  simulator the run prints ``BENCH PASS`` but exits 1, because the
  transpose write check of ``bf_transpose`` reports the unknown words
  1,024 times.
- ``power_on`` and ``core_reset`` offer the beat several hundred cycles after
  the reset, after the configuration writes, so they cannot tell a set-up
  started by the reset from one that a configuration write might start. Only
  ``setup_bound`` holds the 64-cycle bound, and there the ``RUN`` write, not
  the set-up, decided when the beat was taken.
- One seed, one configuration and one steering set. With the steering at 0
  both beams and all lanes give the same lines, so a beam or lane mix-up
  after the reset would not be seen.
- The reset always comes on an idle core, and ``out_ready`` never falls.
- Gate-level runs do not include the bench.

Not covered
-----------

- Scan. ``scan_en`` and ``scan_in`` are held at 0.
- The set-up after a core reset at a release: the release bars leave the
  set-up bench out (Set-up bench).
- The 16-cycle bound from an accepted beat to its transpose write cannot be
  seen at the ports. It is checked inside the RTL (Checks in the RTL), so
  gate-level runs do not check it.
- Gate-level runs and runs from random or all-ones starts are made by the
  sign-off command on the netlists, not by these runs. The Verilator runs
  with other seeds and starts were not repeated with the current model.
- The tap check reaches a transmit that breaks the Row pass rule only up to
  its first broken step (128 of 4,096 partial beams). Beyond it the design is
  held to the model's rule by the line beats alone.
- Coarse steps are directed at BURST_LEN 16 and ZONE_LEN 32 only. Steps
  across bursts of 32 and 64 samples come only from the random and fitted
  profiles of ``stalls`` and ``workload``.
- Coarse steps in a transmit cut short by ``in_start`` or by a core reset.
- How many cycles the next ``in_start`` may wait for the transpose ring while
  ``out_ready`` has been 0, which the specification does not bound.
- Only ``LINES`` = 4 and 8, the values of the two parts, are run.
- Steering writes against an ``in_start`` at BURST_LEN 16 only, and with one
  register per write; the sweep is not repeated at other sizes.
- A request or a reset input that changes close to a clock edge, where the
  specification allows one more edge. ``ctrl_phase`` moves ``rst_ctrl_n`` in
  steps of about 1 ns against ``clk_ctrl``, but a zero-delay simulation has no
  setup window.
- The Hold-off bounds at ``LINES`` other than 4 and 8, and the early-end bound
  with out_ready stalls before the early end (not judged by the
  specification).
- Control resets against table reads and writes, steering writes and
  ``DEPTH`` writes only (``ctrl_phase``), with ``RUN`` 0 and an idle core, and
  released on a falling edge of ``clk_ctrl``.
- ``FLAGS`` write-1-to-clear against a new flag event whose beat is
  accepted on ``E + 1`` or ``E + 2`` of the clearing request (Ordering).
- ``STATUS`` is compared only on an idle core, during a transmit and during a
  core reset, because its bits cross clock domains.
- The register answer time at a core clock other than the nominal one.
- Output sample saturation, which no input can reach.

Release 1.1
-----------
Release 1.1 adds the read-only register ``TX_COUNT`` at 0x015 and the field
``REVISION`` in bits 15:8 of ``ID``. The testbench and the model follow
:doc:`interface` for both. The testbench, the model and the wrap proof in
``tb/`` and ``model/`` are those of release 1.1, and the bench still drives
``yucca_bf`` through its ports alone.

Model and checks
~~~~~~~~~~~~~~~~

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
~~~~~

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
~~~~~~~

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
~~~~

A run to the wrap needs 65,536 counted transmits. The smallest has one
complete block of 256 beats, at one beat every two cycles at most, so the run
would last at least 33.5 million core cycles, against about 1.7 million for
the twelve runs together. The wrap is shown by a bounded proof instead.

``tb/tx_count_wrap.sv`` drives ``yucca_bf`` at its ports, with
both resets held inactive and every register of the design starting at any
value. The two clocks have the same period and rise on alternate steps. The
datapath modules and the memories are cut, so their outputs are free and the
line FIFO may offer any beat. The check makes three ``TX_COUNT`` reads and
takes last line beats only between the answer of the second and the request
of the third. The third must then return the second plus the number of beats
taken, modulo 2^16, with bits 31:16 at 0. The first read only brings the
register port to a known state. ``make proof`` (``tb/tx_count_wrap.sby``)
runs the check on the RTL to 80 steps with Yices, and a cover task that must
reach a second read of 0xFFFF followed by one and by two last line beats. The
target fails when either task fails or cannot run.

On release 1.1's RTL both tasks passed, in about 40 s together. No
counterexample exists within 80 steps, and both covers are reached at step 56.
The proof covers every start state and so every value of the count, but only
reads answered within 80 steps, at one clock ratio. The SRAM wrappers, the
transpose, the column pass and the generator are cut in the proof, so the
SRAM clock gates of release 2.0 do not enter it.

Checks shown failing
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

These runs used release 1.1's sign-off configuration,
``signoff/yucca_bf_eco1.toml``, which was removed from the main line after
release 1.1 and is kept in its commit, ``01286f3``. The sign-off bench
(``signoff run signoff/yucca_bf_eco1.toml --only lock,design,bench --out
build/signoff/eco_bench``) passed all 16 items on ``38feb62``, and every one
of the twelve runs ended with ``BENCH PASS``. The runs took 22.1 s of
simulation together in Verilator, one core each on an otherwise idle machine,
of which the three new tests take about 2 s.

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
~~~~~~~~~~~

- The resolution window of the request synchronizer. A zero-delay simulation
  has none, and coincident edges, where either side is accepted, are rare at
  the bench's clocks and are not aimed at.
- The wrap in simulation, and the proof beyond 80 steps or at other clock
  ratios.
- A ``TX_COUNT`` read that waits through a core reset, and a last line beat
  taken within two cycles of the edge on which the core enters reset.
- ``TX_COUNT`` at ``LINES`` other than 4 and at a core clock other than the
  nominal one.

Project checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's ECO outputs had project checks and faults of their own (``make
eco-checks`` and six ``[[fault]]`` entries of ``signoff/yucca_bf_eco1.toml``),
among them the cell check at each ECO checkpoint, a scan bound in place of the
balance rule (each chain at most its release 1.0 length plus the new
flip-flops that it takes), the scan shift of the ECO netlist and the strict
constraints. They belong to commit ``01286f3`` and are rebuilt from it
(``runs/release_1_1.rst``). From release 2.0 on, the whole flow runs again,
and the checks and faults of Project checks apply.

Release 3.0
-----------

The testbench, the model and the wrap proof are those of release 2.0 and stay
locked. The bench reads ``LINES`` from ``ID`` and judges either part as it
is, so the eight-line part runs the same twelve entries from its own design
description, ``designs/yucca_bf_lines8.json``.

Eight-line bench
~~~~~~~~~~~~~~~~

The sign-off bench of the eight-line part (``make PART=yucca_bf_lines8
bench``, Verilator) passed 16 of 16 items, and every one of the twelve runs
ended with ``BENCH PASS``. ``FIGURE beats_per_kcycle`` is 500, against a goal
of at least 500. The twelve entries also pass in the simulator with the
plain checks active (Checks in the RTL).

The runs simulate twice the lanes at ``LINES`` = 8. Their wall time in the
sign-off bench of each part, summed over the twelve runs, is:

=================================== ============ ============
Figure                              ``LINES`` 4  ``LINES`` 8
=================================== ============ ============
wall time of the twelve runs        14.1 s       18.4 s
bound of the sign-off bench         40 s         40 s
=================================== ============ ============

Coverage, mutants, equivalence and gate-level simulation of the eight-line
part run in its own sign-off, on its RTL and netlists. The record run of the
eight-line part gave:

============ ============================================================
Check        Result
============ ============================================================
bench        16 of 16 items, the twelve runs in 20.6 s beside the run's
             other checks
coverage     100% of lines (1,046), 99.8% of branches (537 of 538)
mutants      28 of 30 drawn over all modules and 19 of 20 in control
             logic caught, three set aside by rule and redrawn
equivalence  final netlist equal to the synthesized one at every output,
             register, clock, reset and macro input, with ``scan_en`` at 0
RTL          final netlist against the RTL, 101 of 101 outputs and 20,830
             of 21,206 register next states proved equal, no difference in
             64 random runs of 20,000 cycles
gate level   24 of 24 items, the twelve runs on the synthesized and the
             final netlists from three random starts and from all ones
faults       6 of 6, the four that need a layout being planted only at a
             release
============ ============================================================

The comparison of the final netlist with the RTL is not a full proof. Its
other 376 compare points (among them
``u_col_pass.u_lane[0].u_beam[0].product[10]``) rest on the random runs. The branch left uncovered is the one of ``bf_ctrl_regs``
(``else if (!ack_sync)``) that the four-line part leaves as well. The
``bf_line_out`` branch that the four-line part leaves (``pending`` while
``pack_active``) is reached at ``LINES`` = 8.

The survivors are the three of release 2.0: the ``withdrawn`` mutant of
``bf_ctrl_core`` and bank 0's ``write_ce_next`` stuck at 1 in
``bf_transpose`` in the draw over all modules, and the ``row_busy`` term of
``bf_row_pass`` in the draw over control logic (see Mutants). The bench is
locked for release 3.0, so they stay survivors and are listed here.

Release 4.0
-----------

The testbench, the model and the wrap proof are release 3.0's and stay
locked. Release 4.0 changes the netlists by the revision ties and the spare
cells, and nothing that the bench sees: both parts read the ``ID`` of
release 3.0.

Revision ties and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ============================================ ==========================================
Check                            Passes on                                    Seen failing on
================================ ============================================ ==========================================
revision tie check               the synthesized and final netlists of both   a copy without bit 0's tie-high
(``check-rev-ties``)             parts, in every build and in CI on the       (``remove_tie.py``), by hand and as the
                                 netlist after global placement               fault ``removed_revision_tie``
spare check (``check-spares``)   both final layouts, and in CI after global   a copy with ``spare_grid_00_00_inv_0``
                                 placement                                    resized to ``INVx1`` (``make
                                                                              check-spares-fault``, fault
                                                                              ``resized_spare``)
revision change in metal         copies of both final netlists: unchanged,
(``rev-metal-change``)           ``ID`` 0x59420104 and 0x59420108; bit 1
                                 moved to its tie-high, 0x59420304 and
                                 0x59420308
================================ ============================================ ==========================================

The revision change is a gate-level run of ``tests/rev_change.sv`` in the
simulator with the slow-corner cell models: it reads ``ID`` through the
register port and compares it with the value it is given. The moved copy is
made by ``tests/cases/move_rev_tie.py``, which moves one pin connection and
adds, removes, moves or resizes no cell. It is a test of the copy, not a
release: no layout of a changed revision was made.

Sign-off on the new netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record runs of ``fbc9856`` (``runs/closure_4_0.rst``) gave, for the
four-line part and, in brackets, the eight-line part:

============ ============================================================
Check        Result
============ ============================================================
bench        16 of 16 items
coverage     100% of 1,045 lines; 99.6% of branches, 534 of 536 (99.8%,
             535 of 536)
mutants      27 of 30 drawn over all modules and 19 of 20 in control
             logic caught, three set aside by rule and redrawn
equivalence  final netlist equal to the synthesized one at every output,
             register, clock, reset and macro input, with ``scan_en`` at 0
RTL          final netlist against the RTL: 101 of 101 outputs and 19,698
             of 20,070 register next states proved equal (20,937 of
             21,315); no difference in 64 random runs of 20,000 cycles
gate level   24 of 24 items
faults       7 of 7 without a layout; the five that need one run only with
             ``--release``
============ ============================================================

The ``rtl`` comparison is not a full proof: 372 (378) compare points rest
on the random runs. The spare gates drive nothing and the spare flip-flops
are seen only by scan, which both comparisons leave out with ``scan_en`` at
0; the unused tie of each revision bit drives nothing
(``signoff/block.toml``).

The draw over all modules catches 27 of 30 mutants, one fewer than in
release 3.0, because the draw now reaches ``bf_rev_tie``: its survivor 13
holds the read gate's ``A`` input of ``REVISION`` bit 6 at 0. That bit's
``B`` input is on its tie-low, so the gate gives 0 either way; no test can
catch the mutant, although the sign-off command did not prove it
equivalent. The other two survivors over all modules and the one in control
logic are release 3.0's (Mutants): ``!request_sync`` stuck at 0 in
``bf_ctrl_core``, bank 0's ``write_ce_next`` stuck at 1 in
``bf_transpose``, and ``stage_valid | hist_valid`` stuck at 0 in
``row_busy``. The bench is locked, so they stay listed survivors.

Release 4.1
-----------

In release 4.1 the testbench file gains the two tests of the release's
faults, ``reset_answer`` and ``steer_start`` (Runs), and is locked again
with them, as the model and the wrap proof are. Both tests fail on the
RTL of release 4.0 in both parts and pass on release 4.1's
(``runs/closure_4_1.rst``); the two runs that hold them take 0.33 and
0.66 s in the simulator.

The record runs of ``8dc00e9`` (``runs/closure_4_1.rst``) gave, for the
four-line part and, in brackets, the eight-line part:

============ ============================================================
Check        Result
============ ============================================================
bench        16 of 16 items
coverage     100% of 1,046 lines; 99.6% of branches, 538 of 540 (99.8%,
             539 of 540)
mutants      27 of 30 drawn over all modules and 19 of 20 in control
             logic caught, three set aside by rule and redrawn
equivalence  final netlist equal to the synthesized one, with ``scan_en``
             at 0
RTL          final netlist against the RTL: 101 of 101 outputs and 19,755
             of 20,063 register next states proved equal (20,954 of
             21,330); no difference in 64 random runs of 20,000 cycles
gate level   24 of 24 items, both tests included, on the synthesized and
             final netlists from three random starts and from all ones
faults       7 of 7 without a layout
============ ============================================================

The ``rtl`` comparison is not a full proof: 308 (376) compare points rest
on the random runs. The survivors are release 4.0's four, in both parts:
``!request_sync`` stuck at 0 in ``withdrawn``, the read gate of
``REVISION`` bit 6, bank 0's ``write_ce_next`` stuck at 1 and
``stage_valid | hist_valid`` stuck at 0 in ``row_busy``. Release 4.1 adds
only the tests of its own faults, so they stay listed.

The weaknesses of the two tests: each reset entry edge is tried at one
phase of the two clocks and with one reset length (60 ns); ``steer_start``
writes ``AZ_OFF[1]`` and ``EL_OFF[0]`` only, one write for each transmit,
with offsets from ``E - 5`` to ``E + 8``; and a zone whose column reads
cross a zone boundary is reported as matching neither value when the row
pass is mixed, which still fails the test.
