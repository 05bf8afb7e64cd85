Lane count from the first synthesis
===================================

The whole RTL was synthesized at the slow corner with LVT, RVT and SLVT cells, once with four lanes and once with three. The planned size is about 52,000 cells, and LANES is set within 3 to 5 to come nearest it.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um^2)
     - slack by the synthesis estimate
   * - 4
     - 70,895
     - 14,069
     - 12,582
     - -18 ps
   * - 3
     - 54,438
     - 10,955
     - 9,664
     - +4 ps

Three lanes come nearest 52,000, so the RTL default is LANES = 3. A lane is about 14,000 cells, of which the arithmetic (range generator, square root, phase multiply, interpolator, rotator, pair accumulator) is about 10,600, against the 11,000 planned for the whole lane. The throughput goal is per lane, so it is unchanged, and the child port carries 1.5 samples a cycle instead of 2.
