Verification
============

The top-level testbench ``tb/yucca_bf_tb.sv`` drives ``yucca_bf`` through its
ports alone and checks every line beat against the reference model
``model/bf_model.sv``. Both were written from :doc:`interface`, the
specification and the design review, without the RTL. The design is
instantiated once, as ``dut``, with its own ``LINES``, which the bench reads
from ``ID`` before anything else. The bench uses no DPI, reads and writes no
files and does not look inside the design.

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
                    of gaps
Line sink           ``out_ready`` always 1, random stalls, or held at 0
Register port       four-phase requests, with the answer predicted from the
                    model and the core state
Tables              zone and profile loads through the register port; only
                    the halves that differ from the model's copy are written
Scoreboard          every line beat, data and ``out_last``, against the model
Monitors            handshake and reset rules at both ports (next table)
Watchdog            a cycle limit for each run; every wait has its own limit
=================== ==========================================================

Inputs are driven on the falling edge of their clock and outputs are sampled
on the rising edge. Each run ends with one line, ``BENCH PASS`` or
``BENCH FAIL``. Failures are printed as they are found, with the time, the
transmit, the output time and the expected and received line samples, and are
counted into one ``$error`` at the end of the run.

The workload run also prints ``FIGURE beats_per_kcycle N``.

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
answered without ``ctrl_err``. It keeps the configuration, the shadow steering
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
- The 16-cycle answer time is checked only at the nominal core clock
  (``period_ns`` of 0.95 or less).

No input reaches either ``sat16``. In magnitude the largest partial beam is
32,640 and the largest line sample 32,513.

Runs
----

Each run is one entry of the bench's plusargs. ``+seed=N`` (default 1)
seeds the bench's own random generator, so a run repeats exactly in any
simulator. ``+period_ns`` is appended by the sign-off runner.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Plusargs
     - What the run covers
     - Findings
   * - ``+test=workload``
     - Three back-to-back transmits, with beats offered every cycle and
       ``out_ready`` high, at each of DEPTH/BURST_LEN 1040/16 (ZONE_LEN 16,
       all 64 zones and the clamp at zone 63), 320/64 and 1088/64. Echo-like
       RF, realistic focusing profiles and windows, new steering for every
       transmit. Prints the lowest of the three figures.
     - R2, R13
   * - ``+test=stalls +seed=1``
     - Random source pauses with junk on idle cycles, random ``out_ready``
       stalls and one 700-cycle stall that fills the line FIFO and backs up
       the ring, at 128/32 and 64/16. A transmit of 320/64, longer than the
       transpose ring, with ``out_ready`` held low until beats stop being
       accepted, so that the last block must wait for the column pass.
     - none
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic, with a register read and a beat
       offered in the first cycle after it (``RUN``, configuration, steering
       and ``FLAGS`` back at reset values, ``in_ready`` 0, the beat arriving
       as an orphan once ``RUN`` is 1); core reset while ``out_ready`` is 0.
     - R14, R15, R8
   * - ``+test=ctrl_reset``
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
   * - ``+test=table_access``
     - Table read-back and profile halves, configuration value rules, address
       decoding, register masks, every steering register of every lane
       written with its own value (sign bit set, then clear, with junk above
       the field) and read back, ``STATUS``, refusals while ``RUN`` is 1,
       during a transmit and between the last beat and the last line beat,
       ``FLAGS`` write-1-to-clear.
     - R12, R5
   * - ``+test=zones``
     - Zone boundaries every block, every two blocks, every three blocks and
       every block of 32; largest ``START``, both ``SLOPE`` limits,
       ``CORR`` saturating ``d`` at 63 and at 0, a row start of 63 samples
       plus one sample of correction, window fields at their limits,
       ``ZONE_LEN`` 48 refused with BURST_LEN 64, steering at the ends of its
       ranges where delay sums wrap.
     - R5, R7, R11, R17
   * - ``+test=straddle``
     - Six transmits whose two azimuth beams differ by 1/4, 3/4, 1, 5/4, 7/4
       and 5/2 samples, with steps that sweep the difference across the
       channels and slopes that sweep the fraction across each zone. Four
       more with channel delays of a few samples, where the steering puts
       both beams of every channel below zero (beam 1 lower, then beam 0
       lower) or one beam on each side of zero, in either order.
     - R4
   * - ``+test=steering``
     - Back-to-back transmits with steering written during the previous
       transmit, steering written just before an ``in_start``, an
       ``in_start`` on an idle core, ``in_start`` right after a table load,
       and ``in_start`` in the middle of the previous transmit's second zone.
     - R6, R9
   * - ``+test=early_end``
     - A transmit followed by idle and a table write; transmits cut short in
       the last row of a block and on a block boundary, with column delays at
       63 so that reads cross ``LAST``; empty transmits of 100 beats and of
       one beat; orphan beats; ``FLAGS``; a third ``in_start`` while two
       transmits are held.
     - R1, R19
   * - ``+test=pair_latency``
     - Partner delays of 3 to 9 cycles in all four slot phases, a source of
       two beats every seven cycles, and one late partner followed by full
       rate.
     - R3
   * - ``+test=table_reset``
     - Core reset during a zone table write and during a profile read, table
       and configuration accesses in the first cycle after a core reset,
       ``STATUS``, ``ID`` and an unmapped read answered while the core is held
       in reset, and a core register request that waits through the reset.
     - R8
   * - ``+test=carry``
     - Back-to-back transmits with ``in_valid`` never falling, full-scale data
       in the previous transmit's last samples, a transmit cut short after
       one and a half blocks, and a core reset in mid-transmit with
       ``out_ready`` 0, each followed by a transmit whose first beats must
       interpolate against zero.
     - R10, R13, R15

Results
-------

The runs below were made with the RTL of this checkout, in Verilator 5.046
(``verilator --binary --timing``) and in the four-state simulator named in
``tools/README.rst``, at ``+period_ns=0.941``, with ``LINES`` = 4 as the
design was built (``ID`` 0x59420004). Times are wall-clock seconds
for one run on one core, without the build. All twelve runs together take
about 7 s in Verilator.

================== =========== ========== ========== =======================
Run                Core cycles Verilator  Four-state Result
================== =========== ========== ========== =======================
workload           355,513     3.4 s      3.8 s      pass, figure 500
stalls (seed 1)    51,517      0.5 s      0.8 s      pass
core_reset         26,756      0.3 s      1.2 s      pass
ctrl_reset         25,322      0.3 s      0.4 s      pass
table_access       17,362      0.2 s      0.4 s      pass
zones              41,602      0.4 s      1.6 s      pass
straddle           30,752      0.3 s      0.6 s      pass
steering           30,699      0.3 s      1.3 s      pass
early_end          32,856      0.4 s      1.3 s      pass
pair_latency       15,694      0.1 s      1.0 s      pass
table_reset        7,904       0.1 s      0.8 s      pass
carry              15,513      0.1 s      0.8 s      pass
================== =========== ========== ========== =======================

The rows of ``stalls``, ``ctrl_reset``, ``table_access`` and ``straddle``
were measured again when those runs were extended, on a different machine
load, so their times are not directly comparable with the other rows.

Every line beat of every run matched the model. The workload accepted 49,920
beats in 99,838 cycles at 1040/16, 15,360 in 30,718 at 320/64 and 52,224 in
104,446 at 1088/64, with no stall beyond the cycle that follows each beat.

The edges on which each side enters reset are the constants
``CORE_RESET_EDGES`` (4) and ``CTRL_RESET_EDGES`` (3) in the bench. With the
values first read from the specification (3 and 2), ``core_reset`` and
``carry`` failed because the registers behind ``in_ready`` and ``out_valid``
take their reset values on the fourth edge; the specification was corrected to
the three register levels of the core reset and the two of the control reset.

The Verilator runs were repeated with ``+seed`` 2 to 7 for ``stalls`` and with
an all-ones start (``+verilator+rand+reset+1``) for ``carry``, ``core_reset``
and ``table_reset``, which passed. From a
random start (``+verilator+rand+reset+2``) the design's own latency assertion
in the transpose buffer fires at 1 ns, before the reset has acted.

A copy of the model with a single change (Hanning ties rounded down, reads
beyond ``LAST`` allowed, or the fine-delay rounding off by one) failed
``zones`` and ``early_end`` against the RTL, each with line mismatches.

Mutants
-------

In the sign-off mutant check of the clean rebuild (``runs/signoff_pass.rst``)
the runs caught 29 of 30 mutants drawn over all modules and 19 of 20 in
control logic. Two survive, and neither changes a port:

- ``bf_ctrl_core``, ``!request_sync`` stuck at 0 in the logic of
  ``withdrawn``. It differs only when the core's answer is ready in the cycle
  in which it first sees a request withdrawn, and then only by an acknowledge
  pulse of one core cycle, which the control side's synchronizer, sampling
  every 10 ns, does not catch. ``ctrl_reset`` reaches the withdrawn path but
  not that cycle, because the bench moves the control reset on falling edges
  of ``clk_ctrl`` only.
- ``bf_row_pass``, ``stage_valid | hist_valid`` stuck at 0 in ``row_busy``.
  It drops the first two row-pass stages from the busy term, in cycles where
  the core is always busy for another reason (the beat's transmit is held
  until its beats have left the row pass).

Not covered
-----------

- Scan. ``scan_en`` and ``scan_in`` are held at 0.
- The 16-cycle bound from an accepted beat to its transpose write is asserted
  inside the RTL and cannot be seen at the ports. The bench only exercises it.
- Gate-level runs and runs from random or all-ones starts are made by the
  sign-off command on the netlists, not by these runs.
- Only the ``LINES`` of the built design is run.
- A steering write answered within a few cycles of an ``in_start`` being
  accepted. The specification orders them by the answer, and the bench never
  lets the two race.
- A request or a reset input that changes close to a clock edge, where the
  specification allows one more edge.
- A control reset asserted two or more control cycles after a request that
  the core answers quickly. The runs assert the control reset at most one
  cycle after the request.
- ``FLAGS`` write-1-to-clear in the same cycle as a new flag event.
- ``STATUS`` is compared only on an idle core, during a transmit and during a
  core reset, because its bits cross clock domains.
- The register answer time at a core clock other than the nominal one.
- Output sample saturation, which no input can reach.
