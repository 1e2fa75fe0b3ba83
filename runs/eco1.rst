ECO for release 1.1
===================

Release 1.1 adds ``TX_COUNT`` and the ``REVISION`` field of ``ID`` as an ECO
on release 1.0's routed layout (``build/pnr/6_final.odb``). The stages are
``make eco-edit``, ``eco-route``, ``eco-repair`` and ``eco-final``, each
saving its database in ``build/eco1/pnr``. The figures below are from the
run on ``dede7f4`` and the sign-off runs named with them. With 8 threads the
four stages took under two minutes together: 15 s for the edits, 20 s for the
route, 30 s for the repair and 14 s for the final views.

Changed points
--------------

``scripts/eco_points.py`` compares the next state of every register input
and output port of release 1.0's final netlist with the patched synthesis,
on the same random and biased vectors, with ``scan_en`` at 0. On release 1.0
it finds the 17 new registers and the points below (the list of
``build/eco1/pnr/reports/eco_points_base.txt``, 32 rounds of 65,536
vectors), 105 points in all: 82 in ``bf_ctrl_regs`` and 23 in
``bf_ctrl_core``. Random vectors reach a long decode only rarely (a run of 8
rounds found 95 of them), so the list is what the vectors found. Its
completeness rests on the equivalence check of the edited netlist, which is
a proof.

===================================== ===========================================================
Unit                                  Registers whose next state differs
===================================== ===========================================================
``bf_ctrl_regs``                      ``state[1:0]``, ``ack_reg``, ``err_reg``, ``rdata_reg[31:0]``,
                                      ``cross_req_reg``, ``cross_we_reg``, ``cross_addr_reg[11:0]``,
                                      ``cross_wdata_reg[31:0]``
``bf_ctrl_core``                      ``state[2:0]``, ``gen_req_reg``, ``ack_reg``, ``err_reg``,
                                      ``steer_open``, ``rdata_reg[15:0]``
new                                   ``u_ctrl_core.tx_count[15:0]``, ``u_line_out.last_taken``
===================================== ===========================================================

On the control side every changed register follows from one net,
``u_ctrl_regs._089_``, release 1.0's inverted decode of a core address, which
feeds the request level, the held request registers and the local answer. An
AND gate with the inverted decode of 0x015 is inserted on it, and ``ID`` bit 8
takes an OR gate with the term that loads the other ``ID`` bits. In the core,
synthesis merged the address decode into the input logic of each register,
so no single ``go_gen`` net exists. The core's gates are inserted at the
inputs of the registers whose next state changes, each selecting the new
next state when the decode cycle holds 0x015. After the edits the comparison
finds no difference (``eco_points_edit.txt``), and the stage fails otherwise.

Cells added
-----------

===================================================== =====
Purpose                                               Cells
===================================================== =====
control side: decode of 0x015 and the inserted AND    7
control side: ``ID`` bit 8                            1
core: decode of 0x015 in the decode cycle             12
core: next state of the six control registers         8
event register with its gates and a hold buffer       4
counter: 16 flip-flops, carries, sums, reset          67
read data into ``rdata_reg[15:0]``                    32
scan link inverter                                    1
repair: slew buffers on two new nets of 16 loads      2
total                                                 134
===================================================== =====

The sign-off ``frozen`` check (run ``build/signoff/eco_timing``) reads
``cells_added`` 134, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 231, against the goals of at most
250, 0 and 0, with ports, placement, pins, pin order and outline unchanged.

The legalizer moved one new cell 3.8 um from its target
(``u_ctrl_core.tx_count[8]``), since no free site lay nearer. The route stage
routed the 210 nets that touch a new cell again, the repair stage 4 more.

Timing closure
--------------

The first route of the edits missed setup by 236.6 ps at SS: the counter's
carry ran through 15 OR gates, 47 ps each, after the event register's 28 fF
wire from the line output. The carries are now formed by blocks of four bits,
three gate levels deep, and the event register is an ``SDFHx2``. Setup then
equalled release 1.0's worst path, which the ECO does not touch.

The path from ``out_ready`` to the event register passed through two gates
and met hold by 6.5 ps at FF, against release 1.0's 10.3 ps. A buffer was put
on it in the edit stage. A first repair with a hold margin of 10 ps inserted
879 buffers for that single endpoint, and a margin of 0 padded 15 of release
1.0's endpoints that already met hold, so the repair runs with a margin just
under zero and adds buffers only on the slew of two new nets.

================================ ================ ================
Item (sign-off)                  release 1.0      release 1.1
================================ ================ ================
setup slack, func, SS            +32.712 ps       +32.708 ps
hold slack, func, FF             +10.23 ps        +10.23 ps
hold slack, func, SS             +26.27 ps        +26.27 ps
port skew, clk_core, func, SS    12.0 ps          12.0 ps
mean clock arrival, clk_core, SS 255.8 ps         255.9 ps
timed endpoints                  81,738           81,806
wire length                      447,585 um       449,080 um
================================ ================ ================

The worst clock slew is now at a counter flip-flop, 25.1 ps at TT against
60 ps. Two extractions of the first version failed the sign-off
``parasitics`` check: the new flip-flops had unescaped brackets in their
names, and their output nets names with backslashes, which the extracted
parasitics did not match. Both are named as release 1.0's are now.

Scan
----

=========== ============ ============ ============================================
Chain       Release 1.0  Release 1.1  Joined by
=========== ============ ============ ============================================
2           1,322        1,338        ``tx_count[0]`` to ``[15]``, ahead of
                                      ``u_ctrl_core.rdata_reg[1]``
11          1,322        1,323        ``last_taken``, ahead of
                                      ``u_line_out.port_last``, with an inverter
every other 1,322 or 88  unchanged
=========== ============ ============ ============================================

No chain changes its inversion parity, so the chains as release 1.0 hands
them to test keep their polarity. The chain table is written again by the edit
stage. The scan shift simulation of ``make eco-checks`` runs through every
chain of the ECO netlist and judges each against release 1.0's traced parity.
Its first version took every odd chain to invert and failed chain 11 (128 of
128 bits wrong); a stated parity of the wrong sense for chain 10 fails it as
it must.

The project's cell check at each ECO checkpoint (``make eco-checks``)::

    checked build/eco1/synth/yucca_bf.v: 65832 cells, 12 macros, 0 physical cells
    SLVT share: 5.5% (3620 of 65832 cells, limit 35%)
    checked build/eco1/pnr/7_1_edit.def: 73671 cells, 12 macros, 5700 physical cells
    checked build/eco1/pnr/7_2_route.def: 73671 cells, 12 macros, 115388 physical cells
    checked build/eco1/pnr/7_3_repair.def: 73673 cells, 12 macros, 115387 physical cells
    checked build/eco1/pnr/6_final.def: 73673 cells, 12 macros, 115387 physical cells
    SLVT share: 3.1% (2290 of 73673 cells, limit 35%)

with zero banned instances at each.

Checks
------

From ``build/signoff/eco_timing`` (``--only timing,logic,placement,macros,
grid,routing,antenna`` on ``dede7f4``)::

    PASS  frozen       5 of 5 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 513 s
    PASS  parasitics   3 of 3 items passed, 524 s
    PASS  slack        36 of 36 items passed, 537 s
    PASS  crossings    7 of 7 items passed, 594 s
    PASS  routing      6 of 6 items passed, 1271 s
    PASS  sdc          23 of 23 items passed, 1677 s
    PASS  rtl          7 of 7 items passed, 1837 s
            note: not a full proof: 308 of 60789 compare points rest on 20000 random cycles
    SIGNOFF PARTIAL yucca_bf-eco1 (not signed off): 18 passed; not applicable: antenna

Before the layout, the edited netlist was also proved equal to the patched
synthesis by the equivalence checker on its own (mode replace, ``scan_en``
held at 0, 12 macros compared at their pins). Power, drop, bench, gate-level
runs, DRC and LVS are judged in the release run (``runs/release_1_1.rst``).
