Tree stage for the gated SRAM clocks
====================================

Release 2.0 gates each SRAM clock in its wrapper (commit ``d1ef935``). The
first layout of that netlist kept release 1.0's way of tapping the tree: each
gate, now the driver of its SRAM clock pin through a ``BUFx8`` of its own, was
hung on the tree net near it, up to two levels above the leaves, whose
arrival at the SRAM pin came closest to 60 ps before the 24 nearest
registers. The stage passed its SRAM clock check and the layout routed with
setup +31.4 ps and hold +11.4 ps at FF (73,877 cells), but the leads at the
tree stage spread from -35.3 to +84.6 ps and hold repair after the tree
inserted 1,738 buffers, against 1,476 in release 1.0::

    u_transpose.u_tr_bank\[6\].u_sram.u_sram ... clknet_3_2__f_clk_core  235.8  325.4  -29.6  81.9
    u_transpose.u_tr_bank\[7\].u_sram.u_sram ... clknet_3_2__f_clk_core  235.7  331.0  -35.3  83.7

The gate and its buffer take 82 to 95 ps, so a tap near the east banks must
arrive about 150 ps into the tree, and no net within two levels of those
leaves does. A second trial searched every net from the nearest buffers up to
the root and trimmed an early tap with ``BUFx4`` delay buffers between the
tap and the gate. The banks near the root then reached their lead, but the
far banks, hung on the root buffer's net, gained 20 to 25 ps of gate delay
from the slow edge at the end of that long net, and banks 6 and 7 stayed at
10 and -2 ps. The third trial sized each SRAM gate from ``ICGx1`` (RVT) to
``ICGx4`` (LVT) at the tree stage. Every SRAM then came within 50 to 76 ps of
its registers at the tree stage, and hold repair needed 1,217 buffers.

The third trial routed with setup +30.9 ps, but the hand-off clock report
showed the registers' clock later than in release 1.0 by about 50 ps: a mean
arrival of 304.3 ps at SS against 254.8 ps, the latest register at 341.5 ps
against 303.1 ps. All eight transpose gates had taken the root buffer's net,
and their wires, up to about 200 um each, loaded the net that every register
hangs from. The tree stage did not show it, because the registers' targets
are read before the gates are hung. The fourth trial, which is kept, feeds
each gate through a ``BUFx12f`` of its own placed at its tap, so that a tree
net carries one buffer input for each gate and no long wire. The routed
registers' mean then came back to about 280 ps at SS, the latest register to
297.5 ps, and setup improved by 8 ps.

=================================== ============ ============ ============ ============
Tree stage                          x1 gate, two x1 gate,     ICGx4 gate,  ICGx4 gate,
                                    levels       root search, root search, buffer at
                                                 trim         trim         tap (kept)
=================================== ============ ============ ============ ============
SRAM lead at the tree stage         -35 to 85 ps -2 to 76 ps  50 to 76 ps  -44 to 67 ps
gate and buffer delay               82 to 95 ps  71 to 111 ps 65 to 91 ps  65 to 100 ps
hold buffers after the tree         1,738        1,364        1,217        1,384
setup after repair (SS)             +26.1 ps     +25.8 ps     +27.1 ps     +32.3 ps
routed setup, SS                    +31.4 ps     (not routed) +30.9 ps     +39.2 ps
routed hold, FF                     +11.4 ps     (not routed) +10.3 ps     +10.3 ps
routed latest register, SS          (not read)   (not routed) 341.5 ps     297.5 ps
routed SRAM lead, SS                (not read)   (not routed) 64 to 124 ps 26 to 109 ps
routed SRAM lead, FF                (not read)   (not routed) 31 to 63 ps  28 to 66 ps
=================================== ============ ============ ============ ============

The tree stage estimates wires from the placement, which reads the long wire
from a tap near the root to a far gate as slower than it routes, so the
stage's leads of the kept flow are a poor guide for the far banks (-44 ps at
bank 3 at the stage, +26 ps routed). The routed leads are read from the
extracted layout by the hand-off clock report
(``build/pnr/reports/sram_leads_CORNER.txt``). A larger lead takes time from
the SRAM input paths, which the routed setup slack shows to be enough, and
adds hold margin at those inputs. The fourth trial ran with 6 threads in its
own build folder. The release flow (8 threads) gives the figures in
``runs/release_2_0.rst``.

The first layout's power, read by the sign-off power check alone on a copy
of its final layout, is 42.13 mW at the workload (TT), of which 4.05 mW is
the SRAMs' Liberty power.
