Yucca-BF interface specification
================================

Yucca-BF is the receive beamformer of one 256-channel quadrant of a sub-array
matrix probe. It accepts coarse-delayed RF beats, forms two azimuth partial
beams for every probe row (row pass), stores them in a transpose buffer, and
forms ``LINES`` volume lines for every transmit by summing across rows
(column pass). This document defines everything that is seen at the ports and
registers, to the bit, so that a testbench and a reference model can be
written from it alone. The separable delay and the trimmed rectangular
apodization follow "Apodization Scheme for Hardware-Efficient Beamformer",
Sections II.A and II.C.

The top-level parameter ``LINES`` (4, 6, 8, 10 or 12) is the number of lines
per transmit. Line ``L`` is azimuth beam ``a = L mod 2`` of elevation lane
``e = L / 2``, and there are ``LANES = LINES / 2`` lanes. From release 3.0 on
the block is delivered in two parts, at ``LINES`` = 4 and ``LINES`` = 8, with
the same ports.

Ports
-----

==================== ===== ========= ===================================================
Port                 Dir   Clock     Function
==================== ===== ========= ===================================================
``clk_core``         in              core clock, 941 ps
``rst_core_n``       in    async     core reset, active low
``clk_ctrl``         in              control clock, 10 ns, asynchronous to the core
``rst_ctrl_n``       in    async     control reset, active low
``in_data[191:0]``   in    core      beat: channel ``c`` in bits ``12c+11:12c``, two's complement
``in_valid``         in    core      beat valid
``in_start``         in    core      first beat of a transmit
``in_ready``         out   core      beat accepted when ``in_valid`` and ``in_ready`` are 1
``out_data[63:0]``   out   core      four 16-bit line samples, line ``4k+j`` in bits ``16j+15:16j``
``out_valid``        out   core      line beat valid
``out_last``         out   core      last line beat of a transmit
``out_ready``        in    core      line beat taken when ``out_valid`` and ``out_ready`` are 1
``ctrl_req``         in    ctrl      register request
``ctrl_we``          in    ctrl      1 for a write
``ctrl_addr[11:0]``  in    ctrl      register word address
``ctrl_wdata[31:0]`` in    ctrl      write data
``ctrl_ack``         out   ctrl      request answered
``ctrl_err``         out   ctrl      request refused, valid while ``ctrl_ack`` is 1
``ctrl_rdata[31:0]`` out   ctrl      read data, valid while ``ctrl_ack`` is 1
``scan_en``          in    both      scan shift enable, 0 in functional mode
``scan_in[15:0]``    in    both      scan chain inputs
``scan_out[15:0]``   out   both      scan chain outputs
==================== ===== ========= ===================================================

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. Chains 0 to 14
hold core flip-flops and chain 15 holds control flip-flops.

Resets
------

Each reset may be asserted and released at any time, independently of the
other and of its clock. Each is synchronized inside the block by two
flip-flops, and the core reset is then retimed by one more register level. The
core logic enters and leaves reset on the fourth rising edge of ``clk_core``
after ``rst_core_n`` falls or rises, and the control logic on the third
rising edge of ``clk_ctrl`` after ``rst_ctrl_n`` falls or rises (one edge
later where the input changes too close to an edge). A transfer on the edge
on which a side enters reset still counts, and none is taken after it. Every flip-flop has a
synchronous reset or none, so each reset input must stay low for at least
four cycles of its own clock, and that clock must run meanwhile.

A core reset returns every core register of the register map to its reset
value, empties the beat pipeline, the transpose buffer, the column pass and
the line FIFO, and closes every open transmit. Data in flight is lost and no
``out_last`` is sent for it. ``in_ready`` and ``out_valid`` are 0 while the
core is in reset and until ``RUN`` is written to 1 again. The profile and zone
tables are not reset. A register access that reaches the core while it is in
reset waits; see the register port.

A control reset returns the register port to idle. ``ctrl_ack`` and
``ctrl_err`` are 0 while the control side is in reset, and no request is taken.
The core keeps running, and its registers keep their values. An access that was
in progress when the control reset arrived may or may not have taken effect.
``STATUS`` reads 0 when its request is first sampled on the ``clk_ctrl`` edge on
which the control side leaves reset or on the next one.

A core reset ends an access that the core has not answered yet, and the
access is then refused as below. An access that the core has answered before
the edge on which it enters reset keeps that answer: ``ctrl_ack`` rises with
the value read, or with ``ctrl_err`` for a refused access, however long the
reset lasts.

After either reset ends, a request is executed only if its rising edge on
``ctrl_req`` is seen after the reset. A request that is already high when a
reset ends, and has no answer from before it, is answered with ``ctrl_err``
and has no effect (its write may have landed before the reset). A request
first sampled at 1 before the ``clk_ctrl`` edge on which the control side
leaves reset is already high, and one first sampled on that edge or later is
executed. After a core reset, a request to a core register whose ``E``
(defined under Transmit count) comes four or more ``clk_core`` edges before
the edge on which the core leaves reset is already high, one whose ``E`` comes
after that edge is executed, and either can happen in between. A core reset
refuses only requests to core registers, so ``ID``, ``STATUS`` and unmapped
addresses are answered as usual.

Beat bus
--------

A beat is accepted in a cycle of ``clk_core`` where ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` is 0 in the cycle after every accepted
beat, so at most one beat is accepted every two cycles. ``in_ready`` is also 0
while the core is in reset, while ``RUN`` is 0, while the transpose ring has no
free block for the beat, and while a beat with ``in_start`` waits for the
next transmit's set-up. The set-up is computed again after a core reset, after
every steering write and after every table write, and takes at most 64 core
cycles, so an ``in_start`` beat that comes 64 cycles or more after the last of
these never waits for it. ``in_ready`` may fall while ``in_valid`` is 1, and
the source must hold the beat until it is accepted. The longest waits are
given under Hold-off.

Framing
~~~~~~~

A transmit is a sequence of blocks of ``BURST_LEN`` sample times. Within a
block the beats of row 0 come first, at sample times ``T`` to ``T+BURST_LEN-1``
in order, then those of row 1 at the same times, up to row 15. The block then
holds ``16 * BURST_LEN`` beats. The first beat of a transmit carries
``in_start`` and is row 0 at time 0. A transmit is complete after
``DEPTH / BURST_LEN`` blocks. The row and sample time of a beat are counted by
the block, not sent.

A beat with ``in_start`` while a transmit is still open ends that transmit
early, sets ``FLAGS.EARLY_END``, and starts a new transmit. The early-ended
transmit keeps only its complete blocks: its last sample time ``LAST`` is the
end of its last complete block. A transmit without a complete block produces
no line beats and sets ``FLAGS.EMPTY``. A beat without ``in_start`` accepted
while no transmit is open is discarded and sets ``FLAGS.ORPHAN``.

For a transmit that is complete, ``LAST = DEPTH - 1``.

At most two transmits are held at once: one that is being received and one
whose column pass has not finished. A beat with ``in_start`` waits
(``in_ready`` 0) while two transmits are held.

Hold-off
~~~~~~~~

A hold-off is a run of cycles in which a beat is waiting (``in_valid`` 1) and
``in_ready`` is 0, not counting the cycle after an accepted beat. The bounds
below hold while ``RUN`` is 1, neither side is in reset and ``out_ready`` stays
1, for every ``BURST_LEN``, ``DEPTH`` and ``ZONE_LEN`` that the register port
accepts.

================================================ ================================================
Case                                             Longest hold-off
================================================ ================================================
Beat at a burst end, block wrap or zone boundary 0 cycles, or 1 cycle for a beat that follows
                                                 a cycle with ``in_valid`` at 0
``in_start`` after a complete transmit           0 cycles, with no steering write in progress
``in_start`` during a steering write             64 cycles, and at most 32 cycles after
                                                 ``ctrl_ack`` of the last such write rises
``in_start`` after an early end                  until the transmit before the early-ended one
                                                 has sent its last line beat, at most
                                                 ``24 * (BURST_LEN + 64)`` cycles after that
                                                 transmit's last beat
================================================ ================================================

``in_ready`` is decided one cycle ahead. While the bus is idle the next beat
may carry ``in_start``, so ``in_ready`` also waits for the ``in_start`` rules,
and a beat that follows an idle cycle can wait one cycle while two transmits
are held or a steering write is in progress. A source that sends on a fixed
schedule loses at most that cycle at each pause of its own, never more, so it
needs one beat of buffering for it.

A steering write is in progress at the core from edge ``E + 2`` (``E`` as
defined under Transmit count), on which it takes the request, until a few
``clk_core`` cycles after ``ctrl_ack`` rises, however long ``ctrl_req`` then
stays high. Because ``in_ready`` is decided a cycle ahead, an ``in_start`` beat
accepted on edge ``E + 3`` or earlier gets the old steering set, and one offered
on ``E + 4`` or later waits until the write is no longer in progress. This is
what gives the rule under Steering its meaning at the ports. Writes made in
the first part of the previous transmit never hold an ``in_start`` beat.

The column pass can start output time ``t`` once every row is written through
``t + 63``, so when the last block of a transmit is written it has at most
``BURST_LEN + 63`` output times left, at about 21.3 cycles each (16 reads per
lane in three read slots of four cycles). The bound after an early end allows
24 cycles for each and the column pipeline: 1,920 cycles at ``BURST_LEN`` 16
and 3,072 at 64.

No bound exists while ``out_ready`` is held at 0 (the line FIFO and then the
column pass and the ring stop), while ``RUN`` is 0, or while either side is in
reset. Table and configuration writes need ``RUN`` at 0, so they hold
``in_ready`` at 0 until ``RUN`` is written to 1. After that write ``in_ready``
follows the table above.

Line bus
--------

For each output time ``t = 0 .. LAST`` of a transmit, in order, the block sends
``ceil(LINES / 4)`` line beats (one in the four-line part, two in the
eight-line part). Beat ``k`` carries line samples ``4k`` to
``4k+3``, line ``4k+j`` in ``out_data[16j+15:16j]``. Bits of a line number
``LINES`` or above are 0. ``out_last`` is 1 on the last beat of output time
``LAST``. Transmits are sent in the order received. A beat is taken in a cycle
where ``out_valid`` and ``out_ready`` are both 1. Once ``out_valid`` is 1 it
stays 1 with ``out_data`` and ``out_last`` unchanged until the beat is taken,
unless the core is reset. ``out_valid`` is 0 in the cycle after every taken
beat. The line FIFO holds 8 beats, and the column pass starts an output time
only while room for the beats of two output times is left in it.

Arithmetic
----------

All delays are two's complement numbers of 20 bits in units of 1/1024 sample
(``Q10``); sums of delays are taken modulo ``2^20`` and read as signed.
``floor`` of a ``Q10`` value is an arithmetic shift right by 10. Rounding to
``S`` bits is ``(x + 2^(S-1)) >>> S`` (round half up), and ``sat16`` clamps to
-32768 .. 32767.

Zones
~~~~~

The zone of sample time ``t`` is ``z(t) = min(63, floor(t / ZONE_LEN))`` and
its start is ``t0(z) = z * ZONE_LEN``. Row windows and row delays use the zone
of the input sample time; column windows, column delays and the correction use
the zone of the output time.

Profile tables
~~~~~~~~~~~~~~

Each zone has 36 entry slots of 21 bits, of which 33 are used: slots 0 to 15
are the channel profiles (``c = 0..15``), slots 16 to 31 the row profiles
(``r = 0..15``), slot 32 the column correction, and slots 33 to 35 are unused.
Slot ``j`` of zone ``z`` lies in profile SRAM ``s = (j / 3) mod 3``, word
``4z + (j / 9)``, bits ``21i+20:21i`` with ``i = j mod 3``. Bit 63 of every
word is unused, and it is stored and read back as written.

A profile entry holds ``START`` in bits 11:0 (unsigned, units of 1/8 sample)
and ``SLOPE`` in bits 20:12 (signed, units of 1/1024 sample per sample time).
The focusing delay of an entry at sample time ``t`` in zone ``z`` is::

    F(t) = START * 128 + (t - t0(z)) * SLOPE        (Q10, modulo 2^20)

The correction entry holds ``CORR`` in bits 11:0 (signed, units of 1/8 sample);
bits 20:12 are ignored.

Zone table
~~~~~~~~~~

Word ``z`` of the zone table (28 bits) holds the windows of zone ``z``:

========= ================================================
Bits      Field
========= ================================================
6:0       ``ROW_CENTRE``, signed, in channels
13:7      ``ROW_WIDTH``, unsigned, in channels
20:14     ``COL_CENTRE``, signed, in rows
27:21     ``COL_WIDTH``, unsigned, in rows
========= ================================================

Window weights
~~~~~~~~~~~~~~

For a window of centre ``C`` and width field ``Wf``, with ``W = min(Wf, 32)``
and ``lo = C - floor(W / 2)``, element ``k`` has position ``p = k - lo`` and
weight::

    w(k) = H(W, p)   if W >= 1 and 0 <= p < W
    w(k) = 0         otherwise
    H(W, p) = floor(255 * sin^2(pi * (p + 0.5) / W) + 0.5)

Where ``255 * sin^2`` is exactly a half-integer (``sin^2 = 1/2``, for example
``W = 2``), ``H`` is rounded up (128). A floating-point model must add a
margin of about ``1e-9`` before the floor to get this.

The row window of zone ``z`` has ``C = ROW_CENTRE + ROW_WIN_OFF`` and the
column window ``C = COL_CENTRE + COL_WIN_OFF`` (9-bit signed sums).
``w_row(c)`` weighs channel ``c`` and ``w_col(r)`` weighs row ``r``. A weight of
0 drops the element, which is how the rectangular window trims channels whose
separable delay is far off.

Row pass
~~~~~~~~

For channel ``c``, azimuth beam ``a`` and input sample time ``t``::

    D(a, c, t) = Fchan_c(t) + AZ_OFF[a] + c * AZ_STEP[a]
    I(c, t)    = floor(min(D(0, c, t), D(1, c, t)))          (signed compare)
    f(a, c, t) = D(a, c, t) - I(c, t) * 1024                 (exact, >= 0)
    q(a, c, t) = min(7, (f + 128) >> 8)                      (quarter samples)

The acquisition buffer applies the coarse delay ``I(c, t)`` to channel ``c``:
the beat of sample time ``t`` carries raw sample ``s(t - I(c, t))`` of that
channel. The block applies the fine delay ``q / 4`` sample, which lies between
0 and 7/4. Where the two beams of a channel differ by more than 7/4 sample the
fine delay of the later beam is clamped, which is an error of at most
``f / 256 - 7`` quarter samples.

Where ``I(c, t)`` is one more than ``I(c, t-1)``, the beat of time ``t``
repeats the raw sample of time ``t-1``. The block then keeps that channel's
history as it was, so that the taps stay consecutive raw samples. The step
flag of channel ``c`` is::

    R(c, t) = 1   if t >= 1 and I(c, t) - I(c, t-1) = 1   (10-bit difference, modulo 2^10)
    R(c, t) = 0   otherwise

It is the same for every row. For each row and channel the three taps
``x0``, ``x1`` and ``x2`` (12-bit signed) follow the row's beats in sample
time order::

    x0(t) = sample of the beat of time t
    x1(t) = x1(t-1)   if R(c, t) = 1,   else x0(t-1)
    x2(t) = x2(t-1)   if R(c, t) = 1,   else x1(t-1)

with ``x0``, ``x1`` and ``x2`` all 0 before the first sample time of the
transmit. History across a burst boundary comes from the same row's previous
burst of the same transmit. The interpolated sample is::

    i(a, c) = 4*x0 + q*(x1 - x0)          if q < 4
    i(a, c) = 4*x1 + (q-4)*(x2 - x1)      if q >= 4

The tables and steering must keep ``I(c, t) - I(c, t-1)``, taken as a
difference of signed numbers without wrap, at 0 or 1 for every channel and
every ``t`` from 1 to ``LAST``. Delays written as a fixed latency less each
element's extra path to the focus meet this. The extra path shrinks with
depth by less than one sample per sample time, so each delay rises by less
than one sample per sample time and never falls, and steering adds a constant
to each channel. Delays referenced instead to the latest arrival at each
depth fall with depth and break the rule. The acquisition buffer takes its
coarse delays from the same tables and steering. The taps are then
``s(t-I)``, ``s(t-I-1)`` and ``s(t-I-2)`` (0 for a raw sample that no beat of
the transmit carried), and the result is the quarter-sample interpolation of
the raw samples. Where ``I`` falls or rises by two or more, the history
shifts as for a new sample, a raw sample is skipped or repeated, and that
channel's interpolation is off by up to the size of the step until two
further samples have arrived. A wrap of ``I`` from 511 to -512 is the
exception: its 10-bit difference is 1, so ``R`` is 1 and the history is kept.

The partial beam of row ``r`` at time ``t`` is::

    P(a, r, t) = sat16(round10(sum over c of w_row(c) * i(a, c)))

Column pass
~~~~~~~~~~~

For lane ``e``, row ``r`` and output time ``t``::

    Dc(e, r, t) = Frow_r(t) + EL_OFF[e] + r * EL_STEP[e] + CORR * 128
    d(e, r, t)  = min(63, max(0, floor(Dc)))

The read of row ``r`` for output time ``t`` is ``P(a, r, t + d)`` if
``t + d <= LAST`` and 0 otherwise. Line ``L`` (beam ``a``, lane ``e``) at output
time ``t`` is::

    line(L, t) = sat16(round12(sum over r of w_col(r) * read(a, r, t + d(e, r, t))))

Steering
~~~~~~~~

The steering registers (``AZ_OFF``, ``AZ_STEP``, ``EL_OFF``, ``EL_STEP``,
``ROW_WIN_OFF``, ``COL_WIN_OFF``) are written into a shadow set at any time. The
shadow set is copied into a transmit's own set when its ``in_start`` beat is
accepted, and that set is used for the whole transmit, both passes. A steering
write that is acknowledged before the ``in_start`` beat is accepted applies to
that transmit; one acknowledged later applies to the next. A steering write
cut off by a control reset either does not land, or lands and applies to every
transmit whose ``in_start`` beat is accepted after the control side entered
reset.

Register port
-------------

A request is a four-phase handshake on ``clk_ctrl``. The requester raises
``ctrl_req`` with ``ctrl_we``, ``ctrl_addr`` and ``ctrl_wdata`` stable and holds
them until ``ctrl_ack`` is 1. ``ctrl_ack`` then stays 1, with ``ctrl_err`` and
``ctrl_rdata`` stable, until ``ctrl_req`` is 0, and falls in the next cycles.
A new request may start once ``ctrl_ack`` is 0. ``ctrl_rdata`` is 0 for a write
or a refused access.

The ID, STATUS and unmapped registers answer in the control domain within 4
``clk_ctrl`` cycles, also while the core is in reset. Every other register
crosses to the core, which answers within 16 ``clk_ctrl`` cycles of the rising
edge when the core runs. ``ctrl_err`` is 1 for:

- an address outside the map, or a write to a read-only register;
- a configuration or table access (read or write) while the core is busy or
  ``RUN`` is 1;
- a configuration write whose value is not allowed;
- a request that was already high when a reset of either domain ended,
  unless the core had answered it before a core reset (Resets).

A refused access has no effect. The core is busy from the acceptance of a
beat until the last line beat of every held transmit has been taken, and
while any beat is in its pipeline.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``ctrl_addr``. Unlisted bits read 0 and are
ignored on write.

============ ============== ====== ====== ==========================================================
Address      Name           Access Reset  Contents
============ ============== ====== ====== ==========================================================
0x000        ID             R      note 1 ``0x59420000 + 256 * REVISION + LINES`` (note 2)
0x001        STATUS         R      0      bit 0 core in reset, bit 1 core busy, bit 2 ``RUN``
                                          (each as synchronized into the control domain)
0x010        CTRL           RW     0      bit 0 ``RUN``
0x011        BURST_LEN      RW     64     bits 6:0, config; even, 16 to 64
0x012        DEPTH          RW     1024   bits 11:0, config; a multiple of ``BURST_LEN``, 16 or more
0x013        ZONE_LEN       RW     64     bits 11:0, config; a multiple of ``BURST_LEN``
0x014        FLAGS          R/W1C  0      bit 0 ``EARLY_END``, bit 1 ``ORPHAN``, bit 2 ``EMPTY``
0x015        TX_COUNT       R      0      bits 15:0, transmits sent, modulo 2^16 (note 2)
0x020, 0x021 AZ_OFF[0..1]   RW     0      bits 19:0, Q10 signed
0x022, 0x023 AZ_STEP[0..1]  RW     0      bits 15:0, Q10 signed, per channel
0x024        ROW_WIN_OFF    RW     0      bits 7:0, signed, channels
0x025        COL_WIN_OFF    RW     0      bits 7:0, signed, rows
0x030+e      EL_OFF[e]      RW     0      bits 19:0, Q10 signed, ``e < LANES``
0x040+e      EL_STEP[e]     RW     0      bits 15:0, Q10 signed, per row, ``e < LANES``
0x400+z      ZONE[z]        RW     none   bits 27:0, table, ``z`` 0 to 63
0x800 +      PROFILE        RW     none   table; address ``0x800 + 512*s + 2*w + h``, SRAM ``s``
                                          (0 to 2), word ``w``, half ``h`` (0 bits 31:0, 1 bits 63:32)
============ ============== ====== ====== ==========================================================

Note 1: ID is a constant.

Note 2: new in revision 1. ``REVISION`` counts revisions of the register map,
not releases. It is 0 in release 1.0 and 1 in release 1.1. Release 2.0 keeps
the register map of release 1.1, so ``REVISION`` stays 1 and ID reads
``0x59420104`` at ``LINES = 4``. Release 3.0 keeps it as well, and ID reads
``0x59420104`` in the four-line part and ``0x59420108`` in the eight-line
part. In revision 0, address 0x015 is unmapped and
answered with ``ctrl_err``.

Configuration registers are ``BURST_LEN``, ``DEPTH`` and ``ZONE_LEN``. A write
of ``BURST_LEN`` must leave ``DEPTH`` and ``ZONE_LEN`` multiples of the new
value; a write of ``DEPTH`` or ``ZONE_LEN`` must be a nonzero multiple of
``BURST_LEN``. The steering registers at ``0x030+e`` and ``0x040+e`` for
``e >= LANES`` are unmapped. ``CTRL`` and ``FLAGS`` may be written at any time.
Writing ``RUN`` to 0 stops beat acceptance at once; the core stays busy until
what it holds drains.

A write of one half of a profile word leaves the other half unchanged. Table
contents are undefined after power-up and are not reset.

Transmit count
~~~~~~~~~~~~~~

``TX_COUNT`` counts the transmits whose last line beat has been taken, that is
the cycles of ``clk_core`` in which ``out_valid``, ``out_ready`` and
``out_last`` are all 1. It wraps from 0xFFFF to 0. A transmit ended early by
``in_start`` sends ``out_last`` on the line beat of its own ``LAST`` and is
counted. A transmit that sends no line beat (``FLAGS.EMPTY``) is not counted.
A core reset clears the count, and a control reset alone leaves it as it is.

``TX_COUNT`` may be read at any time, like ``CTRL`` and ``FLAGS``, and is
never refused because the core is busy or ``RUN`` is 1. A write to it is
refused with ``ctrl_err`` and has no effect.

The count lags the line bus by two cycles. A read includes every last line
beat taken at least two ``clk_core`` cycles before the cycle in which the core
decodes the request, and none taken later. The core decodes a request in the
third cycle after the request level reaches its synchronizer. In terms of the
ports, let ``E`` be the first rising edge of ``clk_core`` after the rising edge
of ``clk_ctrl`` at which ``ctrl_req`` is first sampled at 1. The read includes
every last line beat taken on edge ``E + 1`` or earlier and none taken on edge
``E + 2`` or later. ``E`` can be one edge later when the two clock edges fall
within the synchronizer's resolution window.

Ordering
--------

- Transpose write and column read: the column pass reads a sample time only
  after every row has written it, and the beat input never overwrites a ring
  block that the column pass still needs, so no read meets a write of the
  same word. Which of the two a bank serves first in a cycle is not visible.
- Table or configuration access and a transmit: refused with ``ctrl_err``
  unless the core is idle with ``RUN`` 0, so a table never changes under a
  transmit.
- Steering write and ``in_start``: as stated under Steering.
- ``FLAGS`` write-1-to-clear and a new flag event: the flag stays set if the
  event's beat is accepted on ``clk_core`` edge ``E + 2`` or later, ``E`` being
  that of the clearing request, and is cleared if the beat is accepted on
  ``E + 1`` or earlier.
- ``TX_COUNT`` read and a last line beat taken near the decode: as stated
  under Transmit count.
- Register port against a reset: as stated under Resets.
