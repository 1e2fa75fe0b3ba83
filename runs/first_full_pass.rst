First full pass to GDS and sign-off
===================================

The RTL at ``LINES`` 4 (commit ``06d2955``) was built with ``make finish`` from an
empty build folder and judged with a whole ``signoff run`` in both modes at SS,
TT and FF. The build took about six minutes on 8 threads, and the sign-off run
37 minutes (``-j 8``).

=========================== ==========================================
Figure                      Value
=========================== ==========================================
synthesized cells           57,979 (16,531 registers)
placed cells                70,520 (after the tree, hold repair and ECO)
die                         233.28 x 157.68 um, 36,784 um2
core                        228.96 x 153.36 um, 51.8% utilization at the floorplan
setup slack, func SS        +29.7 ps (sign-off), +24.7 ps (flow)
hold slack, func FF         +3.7 ps (sign-off)
clock skew, latency         40.8 ps, 245 ps at SS
power (workload, TT)        73.1 mW, of which 59.9 mW in the 12 SRAMs
router violations           0
mutants caught              86.7% of all, 95% in control logic
coverage                    99.6% of lines, 99.2% of branches
=========================== ==========================================

Sign-off ended SIGNOFF FAIL. lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, placement, macros, grid, routing, power, corners,
parasitics, slack, clocks, constrained, exceptions and goals passed. The
failures, by check and class:

- lvs and drc, ``gds/cells``: "195912 cells differ between the GDS and the
  database". The GDS merge read the DEF with the technology LEF only, so
  KLayout did not know the cells' sizes and misplaced every flipped or rotated
  instance. All of the drc markers (261,504, such as 142,809 of
  ``LIG.LISD.S.9A``) sat on the misplaced cells. The merge now reads the cell
  and macro LEFs too; lvs then passed (7 of 7 items) on the next layout.
- ir: "drop/VDD: 8.073 % (at most 2.5), 56.5 mV at u_delay_gen.u_zone_ram",
  and 8.44% on VSS. The zone table, 6 um tall at the north edge, drew its
  current through 11 um of a 21.6 um-pitch M7 strap and the length of one M6
  pair. The M7, M8 and M9 straps now have half the pitch (10.8 um). Note that
  sign-off adds the 2 mW of each SRAM to its Liberty power, so each SRAM
  counts about 5 mW.
- electrical, ``port_buffers``: "47 ports meet logic with no buffer or pad
  between" (the register port's inputs). Placement now puts a buffer on every
  port, with explicit buffers on ``scan_en`` and ``scan_in``, which the
  functional case analysis hides from the port buffering.
- crossings: 85 crossings had no entry. The configuration now lists the two
  reset synchronizers, the synchronized request, acknowledge and status
  levels, and the held request and answer data as qualified.
- sdc: the locked limits give no entry for ``rst_*`` in any mode, for
  ``in_*``, ``out_*`` and ``ctrl_*`` in the shift mode and for ``scan_*`` in
  the functional mode, while the constraints drive, load and time every port
  in both modes. The project's configuration adds entries that repeat the
  locked figures for the other mode and give the resets the data ports'
  driver and load.
- record: ``runs/signoff.csv`` had no row yet.

Not run in this pass: the project's scan shift and reset simulations on the
final netlist, which ran on the global placement only. Timing that touches an
SRAM rests on the typical-only view and is an estimate.
