Closure of release 4.1
======================

Release 4.1 corrects two faults of the register crossing in
``bf_ctrl_core`` and lays both parts out again with release 4.0's flow,
floorplan, spare groups and revision ties. This record keeps the faults,
the tests that show them, the record runs and the comparison with release
4.0.

Faults
------

Both faults were in the RTL of both parts and showed at the ports in RTL
simulation. ``E`` is the edge of ``doc/interface.rst``, Transmit count.

A core reset cleared the core's answer registers (``ack_reg``, ``err_reg``,
``rdata_reg``) on the edge on which it entered, while the acknowledge could
already be in the control side's two-stage synchronizer, which is not reset.
The control side then took the cleared values as the answer: a read of
``AZ_OFF[0]`` was answered with ``ctrl_err`` 0 and data 0, and a write of
``ZONE[5]`` refused for ``RUN`` 1 was answered as done. The crossing entry of
the answer registers in ``signoff/block.toml`` gave as its reason that the
answer is held from before the acknowledge rises until the request falls,
which the reset made false, so the sign-off crossing check accepted the
path. The core reset now keeps the three registers while the acknowledge is
high and the request is still seen, and the core waits in its acknowledge
state until the request falls. An access that the core had not answered
when it entered reset is refused after the reset, as before.

A steering write marked itself in progress (``steer_open``) on its decode
edge, ``E + 3``. ``bf_beat_in`` decides ``in_ready`` a cycle ahead, so
``in_ready`` for ``E + 4`` was decided before the mark, and an ``in_start``
accepted on ``E + 4`` copied the shadow set on ``E + 5``, after the write
had reached it on ``E + 4``, while its zone-0 row delays had been set up from
the shadow before the write. ``steer_open`` is now set on ``E + 2``, the
edge that takes the request, from the held request address and write bit,
which the crossing keeps stable while the request is high. The ``holdoff``
test sweeps ``in_start`` over a steering write too, but its chain uses
16/16 transmits of one zone and counts offsets from the rise of
``ctrl_req``, so it never met ``E + 4`` with a set that differs by zone.

Tests
-----

``reset_answer`` and ``steer_start`` (``doc/verification.rst``) were added to
the runs ``core_reset,table_reset`` and ``steering`` and fail on the RTL of
release 4.0 (``a702f4d``) in both parts:

=================================== ================================== ===================
Case                                Release 4.0 RTL                    Release 4.1 RTL
=================================== ================================== ===================
read of ``AZ_OFF[0]``, core reset   ``ctrl_err`` 0, data 0, for        35 answered with
entered on ``E`` to ``E + 40``      entries ``E + 10`` to ``E + 31``   0x0005A5A5, 6
                                                                       refused
write of ``ZONE[5]`` with ``RUN``   ``ctrl_err`` 0 for ``E + 11`` to   every one refused,
1, same entries                     ``E + 31``, ``ZONE[5]`` unchanged  unchanged
``in_start`` offered on ``E - 5``   ``E + 4`` accepted on ``E + 4``:   ``E - 5`` to ``E + 3``
to ``E + 8`` of an ``AZ_OFF[1]``    zone 0 neither value, zones 1 to   accepted as offered,
write                               3 the new one                      old value; ``E + 4``
                                                                       to ``E + 8`` accepted
                                                                       after ``ctrl_ack``,
                                                                       new value
the same with ``EL_OFF[0]``         ``E + 4`` accepted on ``E + 4``    as above
                                    with the new value in every zone
=================================== ================================== ===================

The first message of each on the release 4.0 RTL, four-line part::

    ERROR reset_answer: read of AZ_OFF[0], core reset entered on E+10 (core edge
      39722, E = 39712): answered with ctrl_err 0 and ctrl_rdata 00000000,
      expected ctrl_err 0 with 0005a5a5 or ctrl_err 1 with 00000000
    ERROR line mismatch: transmit 18 (steer_start, write of AZ_OFF[1], in_start
      offered on E+4) output time 3 beat 0 (core cycle 72038): expected
      0006ffe00006ffe0 last 0 ( L0=-32 L1=6 L2=-32 L3=6), got 0061003700610037

The two runs grew from 0.15 to 0.33 s and from 0.14 to 0.66 s of simulation;
the twelve runs take about 9 s together.

Layout
------

The change was laid out by the release 4.0 flow from synthesis, not made in
metal with the spare cells: a rebuilt layout is the synthesis of the RTL as
it stands, so equivalence and the RTL comparison judge it directly, and
the spare groups stay free for later changes. The flow took about 10 minutes
for each part, side by side at seven threads, and met timing at its own
last stage (four-line +32.3 ps setup, +11.3 ps hold at FF; eight-line
+25.8 ps, +11.5 ps).

Record runs
-----------

``make PART=yucca_bf part-signoff SIGNOFF_FLAGS=--record`` and the same for
``yucca_bf_lines8`` ran side by side at ``THREADS=7`` on ``8dc00e9`` and
ended SIGNOFF PASS, 29 checks each (``runs/signoff.csv`` renewed in
``c55f5c9``). A run without ``--record`` on ``606b7af``'s layout had passed
every check it reached before it was stopped for the record run. The
mutant draw and its survivors are release 4.0's: ``!request_sync`` stuck at
0 in ``withdrawn`` (now line 173), the read gate of ``REVISION`` bit 6, bank
0's next write enable and ``row_busy``.

Comparison with release 4.0
---------------------------

Release 4.0's figures are those of ``runs/closure_4_0.rst``. The spare
reach is from ``scripts/spare_reach.py`` on the final layouts.

=================================== =========== =========== =========== ===========
Figure                              Four-line   Four-line   Eight-line  Eight-line
                                    4.0         4.1         4.0         4.1
=================================== =========== =========== =========== ===========
synthesized cells (record figure)   66,170      66,349      71,830      71,782
placed cells (final)                75,053      75,060      81,147      81,026
of them spare cells                 1,335       1,335       1,470       1,470
cell area, um2                      13,051.7    13,060.4    13,982.3    14,023.3
utilization at the floorplan        52.06%      52.13%      51.85%      51.85%
clock pins (registers and spares)   20,132      20,132      21,390      21,390
setup slack, SS                     +35.4 ps    +36.8 ps    +31.7 ps    +30.6 ps
hold slack, FF / SS                 +10.6 /     +11.0 /     +9.9 /      +10.8 /
                                    +32.1 ps    +29.4 ps    +31.7 ps    +29.0 ps
static drop, VDD / VSS              0.82% /     0.70% /     0.76% /     0.64% /
                                    0.74%       1.05%       0.86%       0.66%
power at the workload, TT           42.76 mW    42.83 mW    45.90 mW    46.07 mW
``clk_core`` mean register arrival  297.9 /     294.9 /     297.1 /     294.2 /
SS / FF (hand-off constraints)      178.6 ps    176.9 ps    180.3 ps    176.0 ps
``clk_core`` pin capacitance, SS    21.5 fF     21.5 fF     13.8 fF     21.5 fF
port register skew, SS              7.0 ps      11.0 ps     14.4 ps     12.3 ps
routed SRAM leads, SS               42 to 153   45 to 156   58 to 160   43 to 138
                                    ps          ps          ps          ps
routed SRAM leads, FF               31 to 88 ps 35 to 93 ps 41 to 91 ps 33 to 78 ps
wire length                         452,741 um  451,188 um  494,497 um  487,600 um
logic cells beyond 15 um of a       819         806         717         858
spare group, farthest               32.0 um     32.0 um     31.9 um     31.7 um
=================================== =========== =========== =========== ===========

Synthesis of release 4.0's RTL on this machine gives the recorded 66,170
cells again, so the 179 more in the four-line part come from the change and
from synthesis's own choices elsewhere in the flat netlist
(``u_ctrl_core`` 628 to 657 cells). The eight-line part's SRAM gates all
take their clock from the clock port's net now (five of eight banks in
release 4.0), as the tree stage chose for the new placement, so its
``clk_core`` pin capacitance equals the four-line part's. The largest drop
of the four-line part, 1.05% on VSS, lies at an SRAM clock repeater of
bank 3, against 2.5% allowed.

Not checked
-----------

DRC ran on the windows that the record runs drew (85 of 425 and 89 of 442);
the release run and the ``--seed`` runs are in ``runs/release_4_1.rst``.
The rest of release 4.0's open points stand (README, Open points).
