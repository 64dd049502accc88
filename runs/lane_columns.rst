Lane size against LANE_COLUMNS
==============================

The plan sets `LANE_COLUMNS` from the first synthesis, to come nearest 24,000 placed instances a lane. The
first full synthesis at 16 gave 48,124 cells and run b130d041 placed 48,564, with 10,422 flops, of which the
32-beat input FIFO holds 4,320 (135 bits a beat). Its read selection is about 2,600 cells, measured
later by synthesizing `lane_ingress` alone; the first estimate here was about 8,000.

To see what the parameter buys, the lane was synthesized by Yosys to generic gates (AND, NAND, OR, NOR,
XOR, XNOR, MUX, with flops) at three settings, with the macros and the clock gate as black boxes.

.. list-table::
   :header-rows: 1

   * - LANE_COLUMNS
     - generic cells
     - against 16
     - placed estimate
   * - 16
     - 258,286
     - 1.00
     - 48,564 (run b130d041)
   * - 12
     - 248,002
     - 0.96
     - about 46,600
   * - 8
     - 197,706
     - 0.77
     - about 37,200

The placed estimates scale run b130d041 by the generic ratio and are not measured. No setting comes near
24,000, because the FIFO, the window, the program unit and the drain do not shrink with the slot count.
The mixed-record schema of the workload (strings, nullable fields, a nested record, an array, a map,
longs, doubles, an enum and a boolean) needs more than 12 fixed-width slots as the assembler assigns them, and so
does the edges case, so `LANE_COLUMNS` stays at 16 for the trial netlist. The size is listed as
open in signoff/pending.
