First synthesis and the choice of LINES
=======================================

The full RTL was synthesized at the slow corner with the approved cell list,
registers kept as written and in their own polarity, at ``LINES`` 8 and 4.
The RTL was that of the first integration (generator and register port as in
commit ``9106802``, datapath units as first integrated with it). Figures are
the synthesis tool's own (``build/synth/results.txt`` and ``units.tsv``), with
slack by ideal clocks and wires estimated by fan-out.

========================= ============ ============
Unit                      LINES = 8    LINES = 4
========================= ============ ============
``u_delay_gen``           22,619       21,294
``u_row_pass``            19,208       19,249
``u_col_pass``            8,282        4,588
``u_carry_file``          6,238        6,240
``u_line_out``            2,042        1,988
``u_transpose``           2,032        1,442
``u_beat_in``             996          1,001
top level                 857          832
``u_ctrl_core``           534          525
``u_ctrl_regs``           284          290
reset synchronizers       8            8
total cells               63,112       57,469
registers                 17,758       16,518
area with macros (um2)    17,441.5     16,612.4
worst slack (ps)          -127.0       -37.6
========================= ============ ============

The plan estimated 55,000 cells at ``LINES`` 8, with 24,000 in the row pass
and 8,000 in the generator. The row pass came in under its estimate, but the
generator is nearly three times its estimate. It holds about 7,100 registers
(four 640-bit row delay banks with their slopes and weights, the column side,
the zone-0 registers and the steering sets). Every register of the approved
list has an inverted output only, and registers are kept in their own
polarity for the equivalence check, so about one cell in four is an inverter
at a register output.

``LINES`` 4 is the value of 4 to 12 nearest the planned 50,000 placed cells.
It was chosen, and the line rate halves with it (one line beat per output
time). No function was cut or added to reach the number. The worst paths at
``LINES`` 8 ran through the generator's steering sums, which shrink with the
lanes, and at ``LINES`` 4 through the row pass's multiply and sum (``u_chan``
``full`` registers, -37.6 ps), which the datapath's pipelining addresses.
