Design review
=============

The plan of Yucca-BF was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. Each finding
was worked as a concrete failing case, and the plan was fixed before the RTL
was written. The table keeps the result. Runs are named by their bench
plusargs (``test=NAME``), which ``design.json`` lists.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The start rule "rows written through t + 63" never holds for the last
       63 output times (DEPTH 1024: outputs 961 to 1023 wait for times that
       never come), so the transmit never ends and table loads are refused.
     - serious
     - Output ``t`` starts when every row is written through
       ``min(t + 63, LAST)``, ``LAST`` being ``DEPTH - 1`` or the end of the
       last complete block before an early ``in_start``.
     - ``test=early_end`` (transmit, idle, table load; transmit cut short),
       ``test=table_access``
   * - R2
     - Ring addresses counted from ``in_start`` made every transmit start in
       slot 0 while the previous tail still read it: 464 beats per 1,000
       cycles at DEPTH/BURST_LEN 1088/64.
     - serious
     - Free-running ring time across transmits; each transmit records its
       base, and written-through state is kept per transmit.
     - ``test=workload`` (back-to-back transmits at 1040/16, 320/64 and
       1088/64, ``FIGURE beats_per_kcycle``)
   * - R3
     - A timed-out pair costs two writes in a full write slot; a 2-per-7
       source grows the queue without bound and breaks the 16-cycle latency.
     - serious
     - As planned, the whole word replaces a queued half word that is not
       yet written, and the oldest of two queued writes takes the next read
       slot. As built, with a 10-cycle row pass, an even beat waits at most
       two cycles for its partner and is then written alone from a single
       write register, and its partner's whole word replaces it or follows
       it. No read slot is taken. A cycle model of the write side reached 17
       cycles with the planned queue when an ``in_start`` cut a pair, and 16
       with the built scheme. An even beat left without a partner by
       ``in_start`` lies beyond ``LAST`` and is not written.
     - RTL assertion (acceptance to write at most 16 cycles) in
       ``bf_transpose``, exercised by ``test=pair_latency``
   * - R4
     - With one shared integer delay and a fine delay of 0 to 3/4, beams at
       2.75 and 3.25 samples leave an error of 0.5 sample or more.
     - serious
     - Three taps, fine delay 0 to 7/4, carry samples per row (three since
       R21), coarse delay defined as the integer part of the smaller azimuth
       delay.
     - ``test=straddle``
   * - R5
     - ZONE_LEN 48 with BURST_LEN 64: rows 1 to 15 replay times of zone 0
       after the generator has moved to zone 1.
     - serious
     - ``ZONE_LEN`` must be a multiple of ``BURST_LEN``; other values get
       ``ctrl_err``.
     - ``test=zones``
   * - R6
     - Tables load only between volumes, so every transmit of a volume forms
       the same lines.
     - serious
     - Per-transmit steering registers in a shadow set, copied at
       ``in_start``.
     - ``test=steering``
   * - R7
     - 96 to 128 start and slope pairs per zone did not fit, and the column
       correction had no storage.
     - serious
     - 33 entries per zone (16 channel, 16 row, one correction) in 12 words
       of 64 bits; field widths derived in the specification.
     - ``test=zones`` (largest start, extreme slopes and corrections)
   * - R8
     - A zone-table write with a 15 ns core reset pulse is answered with
       ``ctrl_err`` and then still executed.
     - serious
     - After a reset the core executes only a request whose rising edge it
       has seen, and answers one already high with ``ctrl_err``.
     - ``test=table_reset``, ``test=core_reset``, ``test=ctrl_reset``
   * - R9
     - The first beat after ``in_start`` needs zone 0's delays one cycle after
       capture, and a prefetch goes stale after a table load.
     - serious
     - Zone 0's channel profiles held in registers written with the table;
       the transmit set-up is recomputed after every table or steering write.
     - ``test=steering`` (``in_start`` right after a table load)
   * - R10
     - The carry file is not reset, so the first beats of the first transmit
       interpolate against unknown data.
     - serious
     - Per-row valid bits, reset and cleared at ``in_start``; an invalid
       carry reads as zero.
     - ``test=carry``, gate-level runs from random and all-ones starts, the
       four-state reset simulation
   * - R11
     - Column delay plus correction could reach 64 and read an unwritten time.
     - minor
     - Saturated to 0 to 63.
     - ``test=zones``
   * - R12
     - "Core idle" ignored the column pass draining after the last beat.
     - minor
     - Busy covers the column pass and the line FIFO.
     - ``test=table_access``
   * - R13
     - Valid/ready allows a beat every cycle, which the two-cycle datapath
       cannot take.
     - minor
     - ``in_ready`` is 0 in the cycle after every accepted beat.
     - bench monitor in every run, ``test=carry`` (source holding
       ``in_valid``)
   * - R14
     - After a core-only reset ``in_ready`` would rise with default
       configuration and frame beats wrongly.
     - minor
     - ``RUN`` bit, reset to 0, gates ``in_ready``.
     - ``test=core_reset``
   * - R15
     - A register behind a closed clock gate never resets.
     - minor
     - Clock gates are enabled during reset.
     - ``test=carry`` (core reset while ``out_ready`` is 0)
   * - R16
     - The SRAM inputs' hold needs about 1,700 buffers that the estimate left
       out.
     - minor
     - SRAM clock pins clocked about 60 ps early; buffers counted when
       ``LINES`` is set.
     - ``runs/signoff_pass.rst``: 8,051 hold buffers in all, 6,681 of them
       on scan links, far more than estimated
   * - R17
     - Within one output time rows are read at different delays and can fall
       in different zones.
     - minor
     - Row windows follow input time, column windows output time; the
       specification states it.
     - specification (:doc:`interface`, Zones)
   * - R18
     - Hanning weights had no mechanism, and shared tables cannot place four
       instances' channels.
     - minor
     - Hanning table by width and position; tables per instance in its own
       element coordinates.
     - reference model and every data-checking run
   * - R19
     - ``out_last`` was undefined.
     - minor
     - It marks the last line beat of a transmit.
     - every data-checking run

Second review
-------------

A second review of the plan was made after the first sign-off, again by
working concrete cases through the plan and the requirements. Each of its
four cases held for the plan as written. The specification had already
settled three of them before the RTL was written, and the runs named below
show that the design keeps to it. The fourth, R21, was a fault in the
specification, the model and the RTL alike, and was fixed in all three. The
fix of R21 and the re-stitching of the scan chains by clock leaf were then
reviewed in the same way, which found R24 and R25 in the specification's text
and no fault in the RTL or the flow script.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - With one shadow steering set made active at ``in_start``, BURST_LEN
       64 and DEPTH 1024, the next ``in_start`` can come while 127 output
       times of the transmit before are still to be formed, which would then
       use the new transmit's column steering and window offset.
     - serious
     - Already in the specification. The shadow set is copied into the
       transmit's own set at its ``in_start``, and that set serves both
       passes of the transmit. Two sets are held, and a third ``in_start``
       waits while two transmits are held.
     - ``test=overlap`` (1024/64 back to back with new steering, overlap
       asserted; short transmits back to back), ``test=steering``,
       ``test=early_end``
   * - R21
     - Where a channel's coarse delay rises by one (beams at 4.75 and 5.5,
       then 5.0 and 5.75 samples), two beats carry the same raw sample, and
       interpolating between them is off by up to a sample. A model written
       from the same rule makes the same error, so the bench passed.
     - serious
     - The generator flags each channel whose coarse delay rose by one since
       the sample time before, the row pass keeps that channel's two older
       taps, and the carry file holds three taps per row. The tables must
       keep the coarse delay from falling or rising by more than one per
       sample time, and the specification states the error otherwise.
     - ``test=coarse_steps`` (beats built from raw samples, each partial
       beam checked against direct interpolation of the raw samples, a
       transmit that breaks the rule), every data-checking run
   * - R22
     - With ``LAST`` read as the last sample time written, an early
       ``in_start`` after rows 0 and 1 of a block leaves output times that
       wait for rows that never come, so the ring never frees and
       ``in_ready`` stays low.
     - serious
     - Already in the specification. ``LAST`` is the end of the last block
       that all 16 rows completed, the partial block is discarded and the
       next transmit starts on a block boundary of the ring. A transmit with
       no complete block sends no line beat and sets ``FLAGS.EMPTY``.
     - ``test=partial_block``, ``test=early_end``
   * - R23
     - After a core-only reset the source still offers the rest of a
       transmit without ``in_start``, and the plan gave no outcome: stored
       as the wrong rows, or waited for with ``in_ready`` low, which
       deadlocks.
     - serious
     - Already in the specification. A beat without ``in_start`` while no
       transmit is open, after a core reset or after a transmit's last
       beat, is accepted, discarded and counted in ``FLAGS.ORPHAN``.
     - ``test=orphan_beats``, ``test=core_reset``, ``test=early_end``
   * - R24
     - The table rule of R21 was justified by delays "referenced to the
       latest arrival". Referenced so, with 16 channels at 0.22 mm pitch
       focused on axis at 32 MHz, channel 0's coarse delay falls from 50 to
       49 samples between ``t`` = 100 and 101 and falls 46 times up to
       ``t`` = 1023, so a raw sample is skipped at every fall.
     - serious
     - The specification now derives the rule from delays written as a fixed
       latency less each element's extra path, which rise with depth and
       never fall, says that delays referenced to the latest arrival break
       it, and that the acquisition buffer takes its coarse delays from the
       same tables.
     - specification (:doc:`interface`, Row pass); ``test=coarse_steps``
       (tables that keep the rule, and one transmit that breaks it)
   * - R25
     - A wrap of the coarse delay from 511 to -512 has a 10-bit difference
       of 1, so the history is kept, while the text said that every fall
       shifts it.
     - minor
     - The specification names the wrap as the exception.
     - ``test=coarse_steps`` (its broken transmit holds one such wrap, and
       the design matches the model there)

Release 1.1
-----------

The change for release 1.1, a transmit count and a revision field made as an
ECO on release 1.0's routed layout, was reviewed in the same way against the
requirements and release 1.0's RTL, specification and scripts before it was
made. The ECO's make targets and sign-off configuration named below were
removed from the main line after release 1.1 and are kept in its commit,
``01286f3``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the taken last beat registered beside the line output, a read
       decoded one cycle after the beat answers the old count, while the
       first wording said that every beat taken before the decode counts.
     - serious
     - The specification states a fixed lag of two ``clk_core`` cycles from
       a taken last beat to the count that a decoded read sees, and gives it
       in terms of the port clocks.
     - :doc:`interface` (Transmit count); ``test=tx_count_lag`` (last line
       beats held and taken at every edge from five before to six after the
       read's first edge), and every ``TX_COUNT`` read of the bench
   * - E2
     - Release 1.0's control side answers 0x015 itself (its core decode
       covers 0x010 to 0x014). Reconnecting only the core's answer leaves
       ``cross_req_reg`` low, so ``ctrl_ack`` never rises; reconnecting it
       without the held request registers sends the previous write again.
       In the core, ``go_gen`` passes 0x015 to the generator.
     - serious
     - The changed points are taken from the next-state differences of the
       two syntheses, which include the control side's core decode, the
       held request registers and ``go_gen``. The control side is changed
       at its one core-decode net, the core at the inputs of the registers
       whose next state changes.
     - ``test=tx_count`` (a read right after a ``FLAGS`` write, reads while
       busy with ``RUN`` at 1); equivalence of the ECO netlist with the
       patched synthesis (sign-off ``equiv``)
   * - E3
     - The core chains hold exactly 1,322 flip-flops and the scan check
       allows a spread of one, so 16 counter flip-flops in one chain fail
       it; stitching also reconnects an existing scan input.
     - serious
     - The ECO has its own scan target: each chain at most its release 1.0
       length plus the new flip-flops that it takes. The chain table is
       written again.
     - ``make eco-checks`` at ``01286f3`` (scan check and scan shift
       simulation of the ECO netlist)
   * - E4
     - Drawing DRC seeds until every window is checked never ends: the draws
       of release 1.0 added 85, 60, 37, 34 and 18 windows and level off near
       280 of 425.
     - serious
     - Eight seeds besides the release run; the record gives the union and
       whether every window that holds a new cell or a rerouted net was
       checked.
     - ``runs/release_1_1.rst`` (DRC seeds 1 to 16: 305 of 425 windows,
       52 of the 62 windows that the ECO changed)
   * - E5
     - ``bf_ctrl_core`` has no line bus input, so a patch of the control
       units alone leaves the count at 0.
     - minor
     - The patch covers ``yucca_bf``, which carries the event from
       ``bf_line_out`` to ``bf_ctrl_core``.
     - ``test=tx_count`` (counts after back-to-back transmits)
   * - E6
     - The ``op_*`` registers' clock leaf is gated by ``op_take``, so a
       counter placed on it counts only in cycles that take a request.
     - minor
     - The new flip-flops take the ungated clock leaf of the register that
       they sit beside, and the ECO stops on any other.
     - gate-level bench on the ECO netlist (sign-off ``gatesim`` of release
       1.1)

Release 2.0
-----------

The plan of release 2.0, which gates the clock of every SRAM and lays the
block out again in full on release 1.0's floorplan, was reviewed in the same
way. The review found two faults in how the gated SRAM clocks reach the
tree, and the plan was corrected for both.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The gate's x1 output would drive the macro's 25 fF clock pin with
       about 330 ps slew and 167 ps delay at SS, beyond the clock slew that
       sign-off allows and the SRAM view's 227 ps maximum transition. The
       planned lead of 60 ps would become a lag of 110 to 130 ps and cost
       the SRAM inputs their hold margin at FF.
     - serious
     - A ``BUFx8`` of its own between each gate and its SRAM clock pin,
       placed at the pin. The gate's tap on the tree is chosen for the lead
       at the SRAM clock pin, which includes the delay of the gate and its
       buffer.
     - the ``BUFx8`` insertion and the lead report
       (``build/pnr/reports/sram_clocks.txt``) of the tree stage;
       ``scripts/check_sram_clocks.py --stage tree`` in the tree stage and
       in ``make checks``; sign-off's electrical (slew and load) and slack
       (hold at SS and FF) checks on the release 2.0 layout, passed in the
       record run of ``46130d1`` (hold +10.2 ps at FF); the routed leads
       of ``make handoff`` (26 to 109 ps at SS, 28 to 66 ps at FF)
   * - P2
     - Release 1.0's tree script takes every macro clock pin off its net and
       hangs it on a new buffer from the ungated tree. Run as it is on the
       gated design, it finds no register on the net of the gate's output
       and stops. Patched the obvious way, it leaves the gates with no load
       and the SRAM clocks running in every cycle.
     - serious
     - The tree step takes each gate's clock input off the net before the
       tree is built, hangs the gate on the tap chosen for the lead, keeps
       each SRAM clock pin on its own gate and reports each SRAM's lead. The
       stage and CI fail if a pin is not driven through its gate.
     - ``scripts/check_sram_clocks.py`` in the tree stage, in ``make ci``
       (placed netlist) and in ``make checks`` (final netlist); the sign-off
       fault ``bypassed_sram_gate``; the lead report of the tree stage

Release 3.0
-----------

The plan of release 3.0, which adds the eight-line part, was reviewed in the
same way against the requirements, the whole plan and the signed-off
four-line RTL, scripts and records. The review covered ordinary operation at
``LINES`` = 8, limits and mode changes, and the budgets, and found no serious
fault. Three figures of the plan were corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Reads take about 8.1 of each bank's 10.1% clock share at the
       workload. Twice the reads, at 2.98 mW per bank at a full clock share,
       add about 2.0 mW to the SRAM power, not the 1.6 mW first estimated.
     - minor
     - The eight-line estimate is 45.8 to 46.5 mW, about 2 mW inside the
       goal of at most 48 mW. If the goal is missed, the row pass's
       flip-flops are gated to beat cycles first, in both parts.
     - power at the workload in the record run of the eight-line part,
       45.15 mW against the goal of at most 48 mW
   * - D2
     - The size check's bound of 150,000 cells (the locked ``cells`` of
       100,000 times the size ratio of 1.5) applies to synthesized cells,
       and was compared with the placed estimate of about 80,000.
     - minor
     - About 71,600 synthesized cells against 150,000.
     - first synthesis of the release 3.0 RTL, 71,918 cells at ``LINES`` =
       8; size check of the record run of the eight-line part, 71,813 cells
       without buffers and ties, at most 150,000
   * - D3
     - The outline was estimated from the synthesized area. The scan
       flip-flops add about 14% by the floorplan (10,529 against about
       11,980 um2 in the four-line part).
     - minor
     - About 945 um2 more cell area at the floorplan, about 42,000 um2 of
       die (250 x 168 um). The frozen outline still comes from the first
       placed netlist.
     - the outline derived from the first placed netlist, 42,141.6 um2
       (250.128 x 168.480 um) (:doc:`specification`, Release 3.0); the
       floorplan check of the record run of the eight-line part, 51.84% at
       the floorplan against 52% +- 1%

Two conditional points of the plan were settled as well. Pipelining the
generator's steering sums was planned in case they failed at ``LINES`` = 8,
as they did in the synthesis estimate (-141.6 ps with ideal clocks and an
unbuffered select of fanout 65). It was not needed, because at placement, once the placer's design repair
had buffered that select, the paths into the sums had +158.2 ps and those
from them +104.8 ps. The plain checks that replace the immediate assertions had to leave
the four-line netlist as it is, although the generator's order check reads a
counter of its own (``col_expected``). The checks, their history registers
and ``col_expected`` sit inside the simulation-only code, and the synthesized
four-line netlist of the release 3.0 RTL is byte-identical to release 2.0's.

Release 4.0
-----------

The plan of release 4.0, which adds spare cells and a revision field set in
metal to both parts, was reviewed against the requirements, the whole plan
and the released synthesis, placement, tree, scan and ECO scripts, for faults
that would defeat a later metal-only change, break scan, hold or the tree,
or miss a budget. Three serious faults were found and fixed in the plan
before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Synthesis removes the revision ties. The unused tie of each pair has
       no load and is dropped, and a constant passed into a kept module
       folds ``addr_id ? 1 : 0`` to ``addr_id``, so the used tie goes too.
       A metal change then has neither a second tie nor a gate input to
       move.
     - serious
     - The wrapper ``bf_rev_tie`` instantiates the ties and each bit's read
       gate, and synthesis keeps them by name; the layout keeps them from
       repair and the spare step fixes each pair beside its read gate. A
       check at synthesis and on the final netlist finds the 16 ties and
       one read-gate input for each bit.
     - ``scripts/check_rev_ties.py`` at synthesis and in ``make checks``
       passes on the synthesized and final netlists of both parts (record runs
       of both configurations, ``runs/closure_4_0.rst``); it fails on a copy
       with one tie removed
       (``tests/cases/remove_tie.py``, sign-off fault
       ``removed_revision_tie``); ``make rev-metal-change`` moves bit 1 of a
       copy of each final netlist to its other tie, and ``ID`` reads 0x59420304
       and 0x59420308 instead of 0x59420104 and 0x59420108
       (``runs/spares_4_0.rst``)
   * - S2
     - Fixed spares are still resized. Placement runs design repair right
       after the spares go in, and the tree and ECO stages repair timing
       again; a fixed ``INVx2`` or ``BUFx4`` can become ``INVx1`` or
       ``BUFx2``, both approved, and the group table no longer holds.
     - serious
     - Spares and their tie nets are marked don't-touch as they are
       inserted. The hand-off spare table is written from the final layout
       and compared with the settings table, and the build fails on any
       difference.
     - ``scripts/check_spares.py`` in ``make checks`` passes on both final
       layouts, and the hand-off table ``spare_cells.tsv`` is written from
       them; it fails on
       a copy with one spare resized (``tests/cases/resize_spare.py``,
       sign-off fault ``resized_spare``). The same mark keeps the revision
       ties: in the first layout, before it, the placement stage's repair
       had merged five of the eight tie-lows.
   * - S3
     - No spares in the macro-pair channels. Each transpose pair channel has
       about 6 um of free rows, which a 20 um grid with the macro and halo
       points dropped usually misses; the north end of a channel lies 60 to
       86 um from a group, while the channel holds the write staging and the
       first 2:1 bank select, whose read path has the least slack.
     - serious
     - Every macro-pair channel of the banks and the profile SRAMs gets a
       group of its own, one for each bank row.
     - six channel groups in each part (``spare_cells.tsv``); the largest
       distance from a logic cell to its nearest group is 32.0 um (four-line)
       and 31.9 um (eight-line), in the rows of about 1 um between the
       transpose macro columns; 98.9% and 99.1% of the logic cells lie within
       15 um of a group
       (``runs/spares_4_0.rst``)
   * - S4
     - The structure, equivalence and ``rtl`` entries would treat the spares
       and ties by default.
     - minor
     - Each entry states how it treats them, with the reason.
     - ``signoff/block.toml`` (the entries' comments and the scan insertion
       reason); structure, equivalence and ``rtl`` pass in the record runs
   * - S5
     - The register port needs spares for a change of release 1.1's size
       (17 flip-flops in both domains, about 140 cells).
     - minor
     - About eight groups around it, their flip-flops split between
       ``clk_ctrl`` and ``clk_core``.
     - eight groups in each part, four with ``clk_ctrl`` and four with
       ``clk_core`` flip-flops; with the grid groups beside them, 17 and 19
       groups within 10 um of the register port, with 34 and 38 spare
       flip-flops and 204 and 228 spare gates (``runs/spares_4_0.rst``)
   * - S6
     - The remedy for the eight-line banks 2 and 3 contradicted its own
       reason.
     - minor
     - Both levers are named: a path of their own with fewer, stronger
       levels, or a later leaf for the capturing registers where their paths
       have slack.
     - paths from the clock port with ``BUFx12f`` repeaters; routed leads of
       the eight-line part's banks 2 and 3 of 120 and 107 ps at SS and 72 and
       66 ps at FF (:doc:`specification`, Release 4.0)
   * - S7
     - The spare flip-flops add clock power.
     - minor
     - About 0.2 to 0.3 mW, inside the 2.85 mW margin of the eight-line part.
     - power by class in the record runs: spare cells 0.22 mW (four-line)
       and 0.24 mW (eight-line); the eight-line part takes 45.90 mW, 2.10 mW
       inside the goal (``runs/closure_4_0.rst``)

Two faults that the review did not name were found by the sign-off's record
runs and fixed at their cause (``runs/spares_4_0.rst``,
``runs/closure_4_0.rst``). Keeping the spares from repair also keeps their
``SE`` pins on whatever net they were first given, where repair cannot
split or re-drive it, and both modes hold ``scan_en`` constant, which hid
those nets' slew from repair: ``SE`` pins reached 323 to 375 ps against
320 ps. Each group's spare flip-flops now take ``scan_en`` through a buffer
of their own, and design repair lifts the constants. The buffer's net was
first given the buffer's own name, which Verilog forbids in one module, and
the sign-off's netlist reader refused the netlist; the net has a name of its
own since.
