Power of the eight-line part
============================

Power is the sign-off command's figure ``power_mw``: the final netlist with
its extracted parasitics at TT, on the activity of the bench's sustained
workload (``test=workload``) at 941 ps, with each SRAM at its Liberty power
plus the locked 2 mW. The SRAM views are typical only, so every figure here
is an estimate. ``scripts/power_classes.py`` splits the instance report by
class and checks that the classes add up to ``power_mw``. The eight-line
figures come from the record run of the eight-line part (``make
signoff-yucca_bf_lines8 SIGNOFF_FLAGS=--record`` on the layout of
``92e951d``), the four-line figures from the record run of release 2.0
(``runs/power_2_0.rst``), whose layout the four-line part of release 3.0
rebuilds exactly.

The goal is at most 48 mW for both parts. The eight-line part takes
45.15 mW, 2.76 mW more than the four-line part, and below the estimate of
45.8 to 46.5 mW (review finding D1). The row pass gating held in reserve was
not needed.

=========================== ============== ============== ===================
Class                       Four-line      Eight-line     Instances (eight)
=========================== ============== ============== ===================
SRAMs, Liberty power        2.50 mW        4.41 mW        12
SRAMs, fixed share          24.00 mW       24.00 mW       12
flip-flops                  6.51 mW        7.03 mW        21,194
clock-tree buffers          3.54 mW        3.40 mW        1,157
hold buffers                0.19 mW        0.21 mW        3,142
clock gates                 0.10 mW        0.11 mW        97
other logic                 3.96 mW        4.39 mW        54,434
leakage, all instances      1.60 mW        1.60 mW        80,036
total                       42.39 mW       45.15 mW
=========================== ============== ============== ===================

Rows other than leakage hold internal and switching power, and the SRAMs'
own leakage (about 1.55 mW) is in the leakage row. Of the 2.76 mW, 1.91 mW
are SRAM clock edges, because each transpose bank is read by four lanes
instead of two. The rest is the added lanes, column delays and line packer
(flip-flops +0.52 mW, other logic +0.43 mW). The tree takes 0.14 mW less
although it has more sinks. It was built on another placement and has 1,157
buffers against 1,192, and this record does not split the difference
further.

======================= ==================== ==================== ==================== ====================
SRAM                    Four-line, power     Four-line, clock     Eight-line, power    Eight-line, clock
                                             share                                     share
======================= ==================== ==================== ==================== ====================
transpose banks 0 to 7  0.43 mW each         10.1 to 10.2%        0.66 to 0.68 mW      18.0 to 18.2%
profile SRAMs 0 and 1   0.16 mW each         1.1%                 0.16 mW each         1.1%
profile SRAM 2          0.15 mW              0.9%                 0.15 mW              0.9%
zone table              0.13 mW              0.2%                 0.13 mW              0.2%
all twelve              4.05 mW                                   5.96 mW
======================= ==================== ==================== ==================== ====================

Power per SRAM includes its leakage. The clock share is the toggle rate of
the SRAM clock pin in the workload's activity over that of ``clk_core``.
The banks' share rises from about 10% to 18%, because reads make up about
8.1 points of the four-line share and double with the lanes. The profile
SRAMs and the zone table do not depend on ``LINES``.

The margin to the goal is 2.85 mW. The next lever stays the row pass's
flip-flops gated to beat cycles, about 1.1 to 1.3 mW by the estimate of the
release 2.0 power record, in both parts.
