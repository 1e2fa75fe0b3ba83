Power of release 2.0
====================

Power is the sign-off command's figure ``power_mw``: the final netlist with
its extracted parasitics at TT, on the activity of the bench's sustained
workload (``test=workload``, one beat every two cycles) at 941 ps, with each
SRAM at its Liberty power plus the locked 2 mW. The SRAM views are typical
only, so every figure here is an estimate. ``scripts/power_classes.py``
splits the command's instance report by class and checks that the classes
add up to ``power_mw``. The release 1.1 figures come from its release run
(``runs/release_1_1.rst``, configuration ``yucca_bf-eco1`` at ``01286f3``),
the release 2.0 figures from the record run of ``46130d1`` (``make signoff
SIGNOFF_FLAGS=--record``, ``runs/signoff.csv``).

The goal is at most 48 mW. Release 2.0 takes 42.39 mW, against 73.99 mW in
release 1.1.

=========================== ============== ============== ===================
Class                       Release 1.1    Release 2.0    Instances (2.0)
=========================== ============== ============== ===================
SRAMs, Liberty power        34.39 mW       2.50 mW        12
SRAMs, fixed share          24.00 mW       24.00 mW       12
flip-flops                  6.50 mW        6.51 mW        19,954
clock-tree buffers          3.35 mW        3.54 mW        1,192
hold buffers                0.13 mW        0.19 mW        2,959
clock gates                 0.08 mW        0.10 mW        93
other logic                 3.94 mW        3.96 mW        49,763
leakage, all instances      1.60 mW        1.60 mW        73,973
total                       73.99 mW       42.39 mW
=========================== ============== ============== ===================

Rows other than leakage hold internal and switching power. The SRAMs' own
leakage (about 1.55 mW) is in the leakage row. The clock-tree row of release
2.0 holds the twelve ``BUFx8`` at the SRAM pins, the twelve ``BUFx12f`` at
the gates' taps and the 10 delay buffers of the tree stage beside the tree's
own buffers. The clock gates row holds the twelve SRAM gates.

Each SRAM clock now runs only in the cycles of an access. The clock share is
the toggle rate of the SRAM clock pin in the workload's activity over that of
``clk_core``:

======================= ====================== ==================== ======================
SRAM                    Release 1.1, power     Release 2.0, power   Release 2.0, clock
                        (clock share 100%)                          share
======================= ====================== ==================== ======================
transpose banks 0 to 7  3.00 mW each           0.43 mW each         10.1 to 10.2%
profile SRAMs 0 and 1   2.99 mW each           0.16 mW each         1.1%
profile SRAM 2          2.99 mW                0.15 mW              0.9%
zone table              2.99 mW                0.13 mW              0.2%
all twelve              35.94 mW               4.05 mW
======================= ====================== ==================== ======================

Power per SRAM includes its leakage. Each transpose bank is written for two
rows and read by the lanes in their slots, which at the workload's rate comes
to about one cycle in ten. The profile SRAMs and the zone table run only for
table loads, zone set-up and zone switches.

Next lever
----------

The fixed share (24 mW) is the locked allowance for the SRAMs in the drop
analysis and is not a design figure. Of the rest, the flip-flops (6.51 mW)
and the tree (3.54 mW) are the largest. The 1,780 flip-flops of the row pass
take 2.44 mW, 2.11 mW of it internal power, because they are clocked in every
cycle while the row pass takes a beat in at most one cycle of two. Gating
them to the cycles that carry a beat would save about half of that internal
power and a share of the tree's leaf buffers, about 1.1 to 1.3 mW by this
estimate (not laid out). The line output's 534 flip-flops (0.64 mW) are the
next, at about 0.3 mW. Neither changes the register map or a port.
