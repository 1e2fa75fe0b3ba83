First synthesis and placement of the eight-line part
====================================================

The RTL of release 2.0 with the plain checks of release 3.0 was synthesized
at the slow corner with the approved cell list at ``LINES`` 4
(``make synth``) and 8 (``make PART=yucca_bf_lines8 synth``, define
``YUCCA_LINES`` 8), commit ``92e951d``. Figures are the synthesis tool's own
(``units.tsv`` and the cell check of each synthesis folder).

=================== ================= ================= ===============
Unit                LINES = 4         LINES = 8         Difference
=================== ================= ================= ===============
``u_delay_gen``     21,319 / 3,342.0  22,979 / 3,616.5  +1,660 / +274.5
``u_row_pass``      23,162 / 2,931.3  22,898 / 2,916.6  -264 / -14.7
``u_carry_file``    9,311 / 2,702.0   9,310 / 2,701.9   -1 / -0.1
``u_col_pass``      4,384 / 581.5     7,928 / 1,035.7   +3,544 / +454.2
``u_line_out``      1,964 / 298.4     1,982 / 302.3     +18 / +3.9
``u_transpose``     1,501 / 198.7     2,141 / 293.9     +640 / +95.2
``u_beat_in``       1,021 / 173.5     1,025 / 173.4     +4 / -0.1
top level           2,554 / 190.0     2,721 / 209.9     +167 / +19.9
``u_ctrl_core``     627 / 94.9        644 / 95.4        +17 / +0.5
``u_ctrl_regs``     288 / 44.7        282 / 44.3        -6 / -0.4
reset synchronizers 8 / 1.4           8 / 1.4           0 / 0
total (cells / um2) 66,139 / 10,558.4 71,918 / 11,391.3 +5,779 / +832.9
SLVT share          6.3%              5.2%
=================== ================= ================= ===============

The growth lies where the plan put it: the column lanes, the generator's
column delays and steering sets, the transpose read selects and the line
packer. The row pass differs by 264 cells only through the synthesis tool's
choices, since its RTL does not depend on ``LINES``. The four-line netlist is
byte-identical to release 2.0's (md5 ``54c249ab``), so the four-line part
needs no new layout, and its full flow rebuilt release 2.0's final DEF (md5
``89faac92``).

Steering sums
-------------

In the synthesis estimate (ideal clocks, wires by fan-out) the worst path of
the eight-line netlist ran from the job state register into the steering sums
of the generator, 141.6 ps short. The select of the shadow or active steering
set (``job_kind == JOB_SETUP``) drove 65 loads through an x1 inverter with
324 ps of slew::

    u_delay_gen/job_kind[2]$_SDFF_PP0_/CLK -> QN   113.1   113.1
    u_delay_gen/_28825_/A -> Y (INVx1_ASAP7_75t_SL) 166.1  356.9  slew 324.6
    u_delay_gen/_28827_/A -> Y (BUFx12_ASAP7_75t_R) 147.7  504.5  fanout 65
    ...
    arrival at u_delay_gen/steer_sum1[17]$_DFFE_PP_/D    1024.7   slack -141.6

The placement stage's design repair buffers that select. On the placed
netlist (scan flip-flops, clock gates, 5% OCV and 28 ps of uncertainty in,
before any timing repair) the paths into the steering sums have 158.2 ps of
slack and those from them into the row zone bank 104.8 ps, so the planned
pipelining was not needed and the generator is unchanged.

Placed timing
-------------

================================ ============ ============
Placed, SS, ``func``             LINES = 4    LINES = 8
================================ ============ ============
worst slack                      -44.6 ps     -60.0 ps
total negative slack             -1,401 ps    -346 ps
failing endpoints, row pass      54           15
failing endpoints, generator     12           0
failing endpoints, column pass   4            0
generator worst                  -38.0 ps     +42.3 ps
column pass worst                -41.8 ps     +21.7 ps
================================ ============ ============

The eight-line part's worst placed path is the row pass's adder tree
(``u_row_pass.sum_8[0][24]``, -60.0 ps, 6.4% of the period), the same logic
that is the four-line part's worst path (-44.6 ps there). Its depth does not
follow the lane count, so shortening it would change the four-line netlist
and force a new four-line layout. The flow's timing repair after the clock
tree closes it in both parts, so the RTL was left as it is and the eight-line
part went to routing with these figures:

================ ========= ========= ========= =========
Stage            Setup SS  Hold FF   Cells     Part
================ ========= ========= ========= =========
placed           -60.0 ps  -2.5 ps   75,348    LINES = 8
tree, repaired   +27.9 ps  +10.0 ps  78,454    LINES = 8
routed           +26.5 ps  +9.7 ps   80,015    LINES = 8
final            +26.5 ps  +11.9 ps  80,024    LINES = 8
final            +39.2 ps  +10.3 ps  73,961    LINES = 4
================ ========= ========= ========= =========

The slack of the placed target (about 5% of the period) was missed by 13 ps
on the row pass only, which this record keeps as the reason for routing
without an RTL change.
