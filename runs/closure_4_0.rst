Closure of release 4.0
======================

Release 4.0 lays out both parts again in their frozen outlines with the
spare groups and the revision ties (``runs/spares_4_0.rst``). This record
compares each part with release 3.0 and keeps the record runs that led to
the release commit.

Record runs
-----------

``make PART=yucca_bf part-signoff SIGNOFF_FLAGS=--record`` and the same for
``yucca_bf_lines8`` were run side by side (``THREADS=7``), each building its
layout first when the flow had changed. Four commits were judged:

=========== ============================= ============================= =================================
Commit      Four-line                     Eight-line                    Cause and fix
=========== ============================= ============================= =================================
``f4e89d3`` SIGNOFF PASS, 29 checks       FAIL ``electrical``: 9 spare  spare ``SE`` pins on the port's
                                          ``SE`` pins at 323.2 ps, 320  net; ``a9cd66d`` takes the
                                          allowed at SS                 nearest branch
``a9cd66d`` stopped after the eight-line  FAIL ``electrical``: 12       repair left the spares on a
            failure                       ``SE`` pins, the worst two    stub; ``94e2e6e`` gives each
                                          spares' at 374.7 ps           group a buffer and lifts the
                                                                        modes' constants for repair
``94e2e6e`` FAIL: netlist refused         FAIL: netlist refused         the buffer's net had the
                                                                        buffer's name, which Verilog
                                                                        forbids in one module;
                                                                        ``fbc9856`` renames it
``fbc9856`` SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks       figures renewed in
                                                                        ``runs/signoff.csv``
                                                                        (``f7fc9a1``)
=========== ============================= ============================= =================================

On ``94e2e6e`` the sign-off's netlist reader stopped at
``scan_en_spare_grid_00_00``, declared as a wire and as a cell of the same
module, so ``equiv``, ``rtl``, ``structure``, ``crossings``, ``gatesim``,
``power`` and ``ir`` could not run, and ``parasitics`` found the 89 and 98
such nets without parasitics. The project's own checks and the simulator
had read that netlist without a message. ``fbc9856`` changes only the nets'
names: its stage figures, cell counts and slacks equal ``94e2e6e``'s.

The runs of ``fbc9856`` took 2,660 s (four-line) and 2,903 s (eight-line)
for the sign-off command after the layout, the last check in each being the
mutants. Every figure below is from them unless a row says otherwise.

Comparison with release 3.0
---------------------------

The release 3.0 figures are those of ``runs/release_3_0.rst``,
``runs/power_3_0.rst``, ``runs/power_2_0.rst`` and
``runs/closure_lines8.rst``; the four-line part of release 3.0 is release
2.0's layout.

=================================== =========== =========== =========== ===========
Figure                              Four-line   Four-line   Eight-line  Eight-line
                                    3.0         4.0         3.0         4.0
=================================== =========== =========== =========== ===========
synthesized cells                   66,139      66,170      71,918      71,830
placed cells (final)                73,961      75,053      80,024      81,147
of them spare cells                 0           1,335       0           1,470
cell area, um2                      12,859.8    13,051.7    13,832.0    13,982.3
utilization at the floorplan        52.07%      52.06%      51.84%      51.85%
tree sinks (registers and spares)   19,954      20,132      21,194      21,390
clock-tree buffers (power report)   1,192       1,208       1,157       1,067
hold buffers                        2,959       2,759       3,142       2,874
setup slack, SS                     +41.9 ps    +35.4 ps    +30.3 ps    +31.7 ps
hold slack, FF / SS                 +10.2 /     +10.6 /     +11.4 /     +9.9 /
                                    +34.1 ps    +32.1 ps    +35.5 ps    +31.7 ps
static drop, VDD / VSS              0.72% /     0.82% /     0.69% /     0.76% /
                                    0.73%       0.74%       0.70%       0.86%
power at the workload, TT           42.39 mW    42.76 mW    45.15 mW    45.90 mW
``clk_core`` mean register arrival  261.5 /     297.9 /     253.4 /     297.1 /
SS / FF (hand-off constraints)      162.9 ps    178.6 ps    158.0 ps    180.3 ps
port register skew, worst           8.2 ps      7.0 ps      13.3 ps     14.4 ps
wire length                         446,171 um  452,741 um  492,954 um  494,497 um
=================================== =========== =========== =========== ===========

The synthesized netlists differ from release 3.0's by the revision ties
(16 ties and 8 read gates kept by name) and by synthesis's own choices
around them: +31 cells in the four-line part and -88 in the eight-line
part. The hold buffer counts are the census's (``make census``, scan links
and other hold buffers); the 3.0 counts are those of the 3.0 records.

Worst paths
~~~~~~~~~~~

=================== ================================================== ==================================================
Check               Four-line 4.0                                      Eight-line 4.0
=================== ================================================== ==================================================
setup, func, SS     +35.4 ps, ``u_row_pass.weight[28]`` to             +31.7 ps, ``u_col_pass.wait_weight[1][19]`` to
                    ``u_row_pass.u_chan[3].full[21]``                  ``u_col_pass.u_lane[2].u_beam[0].product[18]``
hold, func, FF      +10.6 ps, a scan link                              +9.9 ps, a scan link
hold, func, SS      +32.1 ps, ``u_col_pass.prod_first`` to a lane's    +31.7 ps, ``u_delay_gen.row_delay[61]`` to
                    accumulator (scan input)                           ``row_delay[62]`` (scan input)
line output, SS     +222.9 ps, ``out_last``                            +206.0 ps, ``out_valid``
slew, SS            260.6 ps at ``u_beat_in.u_capture_gate.u_icg/SE``  298.6 ps at ``u_row_pass.tag_valid[0]/SE``
                    (at most 320)                                      (at most 320)
=================== ================================================== ==================================================

The worst setup paths lie where they did in release 3.0: the row pass's
weighting in the four-line part and a column lane's product in the
eight-line part. Spare gates drive nothing and spare flip-flops drive only
scan inputs, so no functional path runs through a spare cell. The worst slew of both parts is on the ``scan_en`` tree,
which both modes hold constant; the eight-line part keeps 21.4 ps to the
limit there (``runs/spares_4_0.rst``, Scan enable of the spare flip-flops).

Power by class
~~~~~~~~~~~~~~

``scripts/power_classes.py`` on the record runs' sign-off folders; the
spare cells form a class of their own from release 4.0 on.

=============================== ========== ========== ========== ==========
Class                           Four-line  Four-line  Eight-line Eight-line
                                3.0        4.0        3.0        4.0
=============================== ========== ========== ========== ==========
SRAMs, Liberty power            2.50 mW    2.50 mW    4.41 mW    4.41 mW
SRAMs, fixed share              24.00 mW   24.00 mW   24.00 mW   24.00 mW
flip-flops                      6.51 mW    6.53 mW    7.03 mW    7.05 mW
clock-tree buffers              3.54 mW    3.78 mW    3.40 mW    3.95 mW
hold buffers                    0.19 mW    0.13 mW    0.21 mW    0.13 mW
clock gates                     0.10 mW    0.09 mW    0.11 mW    0.10 mW
spare cells                                0.22 mW               0.24 mW
other logic                     3.96 mW    3.91 mW    4.39 mW    4.42 mW
leakage, all instances          1.60 mW    1.60 mW    1.60 mW    1.60 mW
total                           42.39 mW   42.76 mW   45.15 mW   45.90 mW
=============================== ========== ========== ========== ==========

The spare cells take 0.22 and 0.24 mW, within the plan's estimate of 0.2 to
0.3 mW: their gates do not switch, and their flip-flops' clock pins toggle
with their leaves. The clock tree takes 0.24 and 0.55 mW more. The tree
drives the spare flip-flops (178 and 196 more sinks), and each SRAM gate's
path now starts at the clock port's net or the root net and carries up to
three ``BUFx12f`` repeaters that toggle in every cycle; this record does not
split the tree's power between the two. The eight-line part keeps 2.10 mW
to the goal of at most 48 mW.

Clock insertion
~~~~~~~~~~~~~~~

The mean ``clk_core`` arrival at the registers rose by 36 and 44 ps at SS.
The SRAM gates of eight banks (four-line) and five banks (eight-line) hang
on the clock port's own net, beside the root buffer, so the port drives
their tap buffers as well: the ``clk_core`` pin capacitance of the
hand-off timing views is 21.5 fF (four-line) and 13.8 fF (eight-line), and
with the constraints' ``BUFx4`` driver at the port the root buffer's input
edge is slower. Ports are timed from the mean register arrival, so the
port budgets hold; the insertion that a chip balances its tree against is
in :doc:`../doc/integration` (Release 4.0).

Not checked here: the DRC of each record run drew 85 of the four-line
part's 425 windows and 89 of the eight-line part's 442; the release run's
draws are counted in ``runs/release_4_0.rst``.
