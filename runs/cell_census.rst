Cell census of the final layout
===============================

The final layout holds 73,539 placed cells against the planned 50,000. This
census sorts every one of them by purpose and by unit, with the synthesized
netlist beside it, as the baseline for later area work. Nothing in the RTL,
the constraints or the flow was changed for it.

It was made by ``make census`` (``scripts/census.py``, report in
``build/pnr/reports/census.txt``) on a clean build of commit ``5fac62f``.
Every content stamp of that build matched its inputs, so no stage was redone.
The script reads the synthesized netlist, ``6_final.v`` and ``6_final.def``,
the layouts of the placement, tree, route and ECO stages, and the cells' LEF
views for pin directions and outlines. It stops with an error, and writes no
report, when a file is missing, a netlist statement or a master cannot be
read, or when the counts below do not agree.

Cell count
----------

The figure of 73,539 is every component of the final layout except fillers
and decaps (LEF class ``CORE SPACER``), taps and endcaps (``CORE WELLTAP``)
and the 12 SRAMs. It equals the instances of ``6_final.v`` less its 12 macros,
and the ``cells`` line of the flow's ``6_final`` stage report. The script
checks that the three agree.

=================================== ========
Components of ``6_final.def``       188,992
fillers and decaps                  109,741
taps and endcaps                    5,700
SRAM macros                         12
placed cells                        73,539
=================================== ========

Cells by purpose
----------------

Areas are LEF outlines (width by height), the measure of the flow's stage
reports. They match the synthesis tool's unit areas to the tenth of a um2.

=============================================== ========== ========== ========== ==========
Class                                           Synthesis  Area (um2) Final      Area (um2)
=============================================== ========== ========== ========== ==========
inverters at register outputs                   7,107      313.5      7,405      333.6
other logic inverters                           2,255      100.2      2,352      105.1
hold buffers on scan links                      0          0.0        1,776      142.1
hold buffers at SRAM inputs                     0          0.0        2          0.1
other hold buffers                              0          0.0        1,128      99.0
clock-tree buffers                              0          0.0        1,105      274.8
timing and design repair buffers and inverters  0          0.0        2,614      196.6
port buffers                                    0          0.0        394        30.6
inverters and buffers of no class above         79         12.4       2          0.2
flip-flops                                      19,925     5,810.3    19,925     7,271.0
other logic                                     36,591     4,292.4    36,836     4,380.5
total                                           65,957     10,528.8   73,539     12,833.7
=============================================== ========== ========== ========== ==========

Inverters at register outputs are 10.1% of the placed cells and 2.6% of the
cell area. ``runs/synth_lines.rst`` put them at about one cell in four, which
this netlist does not bear out: at synthesis they are 7,107 of 65,957 cells
(one in 9.3), and all inverters together are 14.2%. Of the 19,925
flip-flops, 12,818 feed no inverter at synthesis. The flip-flops take 57% of
the cell area, and swapping 19,918 of them for their scan twins added
1,460.6 um2 (the 7 synchronizer first stages keep a plain flip-flop). From synthesis to the final layout 9,080 cells were inserted and
1,498 synthesized cells removed, a growth of 7,582. The inserted cells are
2,906 hold buffers, 1,105 clock-tree buffers, 3,035 repair buffers and
inverters (421 of them at register outputs), 396 port buffers and 1,638 cells
of rebuilt logic.

The first stage layout that holds each inserted cell's name shows where the
count grew. Timing-driven global placement keeps the buffers of its repair,
and the tree stage adds the clock tree, about half of the hold buffers and
the cells of the logic that its timing repair rebuilt.

=============================================== ======= ====== ===== ====== ====
Class                                           Global  Place  Tree  Route  ECO
=============================================== ======= ====== ===== ====== ====
inverters at register outputs                   368     0      84    0      0
other logic inverters                           0       0      167   0      0
hold buffers on scan links                      0       0      746   1,002  28
hold buffers at SRAM inputs                     0       0      0     2      0
other hold buffers                              0       0      733   395    0
clock-tree buffers                              0       0      1,105 0      0
timing and design repair buffers and inverters  2,078   3      533   0      0
port buffers                                    394     0      0     0      0
no class                                        2       0      0     0      0
other logic                                     0       0      1,440 0      0
total                                           2,842   3      4,808 1,399  28
=============================================== ======= ====== ===== ====== ====

Cells by unit
-------------

Units follow instance paths. The synchronizers are the two reset
synchronizers and the three ``bf_sync`` instances inside the control units.
Cells that the layout inserts carry no unit in their names and stand in a row
of their own, as do the cells of logic rebuilt by timing repair.

=========================== ====== ======= ====== ====== ======== ====== ======= ====== ====== ========
\                           Synthesis                             Final
--------------------------- ------------------------------------- -------------------------------------
Unit                        Flops  Inv/buf Logic  Cells  Area     Flops  Inv/buf Logic  Cells  Area
=========================== ====== ======= ====== ====== ======== ====== ======= ====== ====== ========
synchronizers               14     6       6      26     4.9      14     6       6      26     5.4
``bf_row_pass``             1,780  1,885   19,482 23,147 2,921.5  1,780  1,784   19,351 22,915 3,062.5
``bf_carry_file``           9,232  6       73     9,311  2,702.0  9,232  6       73     9,311  3,377.4
``bf_delay_gen``            6,798  4,366   10,086 21,250 3,339.9  6,798  4,275   9,145  20,218 3,753.6
``bf_transpose``            200    181     1,059  1,440  190.7    200    170     1,056  1,426  206.7
``bf_col_pass``             779    753     3,057  4,589  605.0    779    724     3,020  4,523  663.8
``bf_line_out``             533    467     971    1,971  298.0    533    467     969    1,969  336.9
``bf_beat_in``              356    82      575    1,013  172.9    356    78      549    983    196.1
``bf_ctrl_regs``            83     56      137    276    42.3     83     54      137    274    48.4
``bf_ctrl_core``            146    56      321    523    81.2     146    53      311    510    91.0
top level                   4      1,583   824    2,411  170.5    4      1,521   779    2,304  165.7
inserted by the layout flow 0      0       0      0      0.0      0      7,640   1,440  9,080  926.3
total                       19,925 9,441   36,591 65,957 10,528.8 19,925 16,778  36,836 73,539 12,833.7
=========================== ====== ======= ====== ====== ======== ====== ======= ====== ====== ========

Synthesis puts an inverter at a register output at the top level when the
register's output leaves its unit, so 1,498 of them stand in the top-level
row. Counted by the unit of the flip-flop that drives them, they sit mostly in
the generator:

=================== ====== ========== ======
Unit of the flop    Flops  Synthesis  Final
=================== ====== ========== ======
``bf_delay_gen``    6,798  4,799      4,837
``bf_row_pass``     1,780  1,014      1,224
``bf_line_out``     533    500        502
``bf_beat_in``      356    289        290
``bf_transpose``    200    175        209
``bf_ctrl_core``    146    126        131
``bf_col_pass``     779    108        113
``bf_ctrl_regs``    83     83         85
synchronizers       14     9          9
``bf_carry_file``   9,232  1          1
top level           4      3          4
total               19,925 7,107      7,405
=================== ====== ========== ======

Hold buffers, by the unit of the cells that they feed, are mostly on the carry
file's scan links (1,352) and between ``in_data`` and the input register of
``bf_beat_in`` (670). The clock-tree buffers serve the root clocks (211 on
``clk_core``, 8 on ``clk_ctrl``), the SRAM clock pins (12) and the gated
clocks of the units, 540 of them those of the carry file.

How the classes are recognised
------------------------------

Flip-flops, inverters and buffers are told by their masters (``SDF``/``DFF``,
``INV``, ``BUF``), and connectivity is read from the netlist with pin
directions from the LEF. A trace looks through buffers of every kind in both
directions.

- Inverters at register outputs: the input is driven by a flip-flop's QN,
  directly (7,371) or through buffers that the layout inserted (34), whatever
  the inverter's name. This takes in 421 inverters that repair inserted
  (``rebufferN``), which stand at the register output as the first of an
  inverter pair.
- Other logic inverters: every other inverter named by synthesis (unit path or
  ``_N_``) or by the logic rebuilding of timing repair (``remapN``, 167).
- Hold buffers: the name ``holdN``. A buffer is on a scan link when all its
  loads are SI pins and its input traces back to a flip-flop, and at an SRAM
  input when all its loads are SRAM pins. The other 1,128 feed D pins (1,092),
  lie between a ``scan_in`` port and the first SI of a chain (31), or feed an
  SI and logic (5).
- Clock-tree buffers: the names ``clkbuf_*`` of the tree builder and
  ``sram_clock_buffer_*`` of ``flow/cts.tcl``, each confirmed by loads that
  are all clock pins. No other cell drives clock pins alone, and the tree has
  no inverters.
- Repair buffers and inverters: ``rebufferN`` and ``load_slewN``. The
  rebuffering of the design repair in timing-driven global placement (slew,
  capacitance, fanout and length) and of the tree stage's timing repair both
  give the first name. Resizing adds no cell: 10,664
  synthesized cells other than flip-flops stand under another master in the
  final netlist, for 64.6 um2.
- Port buffers: ``inputN`` and ``outputN`` of the port buffering, and
  ``scan_in_N_bufN``, ``scan_enbufN`` and ``scan_out_buffer_N`` of the
  placement and scan scripts, each confirmed by a path to a port through
  buffers alone.

The two cells of no class are ``input3851`` and ``scan_enbuf3985``, port
buffers of ``scan_en`` that the tree stage's rebuffering moved inside the
``scan_en`` tree, where they drive SE pins and no port. The 79 of synthesis
are its own buffers, which the repair in global placement removed.

The netlist alone cannot tell the stage of a cell. Repair buffers of global
placement and of the tree stage share the name ``rebufferN``, and hold
buffers of the tree, route and ECO stages share ``holdN``, so the stage table
dates them by the stage layouts. A name that was freed and given again at a
later stage would be dated too early. Names give no unit to an inserted cell,
and an inverter that repair inserted at a register output cannot be told by
connectivity from one of synthesis, only by its name.

Not checked
-----------

The ports were not judged against the sign-off port rules here. Seven input
ports meet no port buffer: ``scan_en`` meets a repair inverter,
``scan_in[0]``, ``[1]``, ``[4]`` and ``[15]`` meet repair cells, and
``in_data[39]`` and ``[81]`` meet hold buffers placed ahead of their port
buffers. ``runs/runs.csv`` gained no row, because its columns hold the timing
and route results of a layout run and the census makes no layout.
