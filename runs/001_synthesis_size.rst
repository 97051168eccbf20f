Synthesis size and EIGEN_BITS
=============================

The first full synthesis of the block, with every unit and all six macros, was run at each
EIGEN_BITS from 8 to 12 to choose the width that comes nearest the planned 32,000 cells. Cells
are counted from ``synth_stat.txt`` with buffers and tie cells aside, as the sign-off size check
counts them. The six SRAMs and the 162 clock gates are in every netlist.

The first sweep used the flow's area script for ABC. Its E = 10 netlist was placed (run 002)
and showed ripple-carry squarers in the eigen unit missing the period by 2.3 ns before repair.
The mapping was then changed to ABC's default script with a 5 ns delay target, which gave both
faster logic and fewer cells, and the sweep was repeated.

.. list-table::
   :header-rows: 1

   * - EIGEN_BITS
     - Logic cells, area script
     - Logic cells, delay target
     - Synthesised cells, delay target
     - Flops
   * - 8
     - 26,432
     - 23,857
     - 24,483
     - 6,355
   * - 9
     - 27,878
     - 25,105
     - 25,755
     - 6,450
   * - 10
     - 29,863
     - 27,017
     - 27,730
     - 6,546
   * - 11
     - 31,547
     - 28,414
     - 29,184
     - 6,641
   * - 12
     - 33,578
     - 30,321
     - 31,170
     - 6,733

With the delay-targeted mapping, EIGEN_BITS = 12 comes nearest 32,000 (30,321 logic cells), so
the block is built at 12. Placement adds repair buffers and tie cells on top of these counts.
The bench passes all eleven runs at 12 with the model's cases regenerated for that width.

Not checked here: timing of the sweep netlists other than E = 10 (area script) and E = 12
(delay target), which went on to placement.
