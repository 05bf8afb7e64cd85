route-2: the whole sign-off passes
==================================

Three changes followed route-1, each from a line of its sign-off report, and ``make signoff`` then rebuilt the design from synthesis to GDS and views and ran the sign-off command (8 jobs, about 30 minutes) and the project's own checks, all at commit e348bda.

- The sign-off reading of the RTL and synthesis's disagreed on the output packer's last flags (``buffer_last``, ``chd_last``), an unpacked array of one-bit words. It is now a packed vector, and rtl passes (7 of 7 items, undecided points resting on the random runs).
- The drop was worst over the lower macro of the two outer stacks, which lay midway between M8 straps 21.6 um apart, while the middle stack, under a strap, dropped 15 mV. The M8 and M9 straps now repeat every 10.8 um, and the block has 16 supply pin shapes on M9 for each net.
- The constant high bits of the read data and the reserved descriptor bit are listed under ``[[allow]]`` with their reasons.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4127 % (at most 3), 9.89 mV at _079854_ (30.348, 64.26)
           drop/VSS 1.3627 % (at most 3), 9.54 mV at _100900_ (29.7, 64.53)
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS ffbp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: all passed

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup slack, SS (sign-off)
     - +3.5 ps
     - +18.7 ps
   * - hold slack, worst mode and corner (sign-off)
     - +12.8 ps
     - +13.0 ps (FF)
   * - static IR drop VDD, VSS
     - 3.32%, 3.37%
     - 1.41%, 1.36%
   * - registers that differ from the RTL
     - 7
     - 0
   * - placed cells, cell area
     - 63,422, 9,492 um^2
     - 62,447, 9,376 um^2
   * - core
     - 172.1 x 108.0 um
     - 172.152 x 107.73 um (18,546 um^2), die 174.852 x 110.43 um
   * - utilization with macros
     - 60.6%
     - 60.1%
   * - power on the workload (TT)
     - not run
     - 84.9 mW, 45.2 mW of it in the macros (estimate)
   * - SLVT share
     - 13.9%
     - 8.6%
   * - slice registers within two rows, routed
     - 99.3%
     - 98.9%

From the flow's own report (``finish_summary.rpt``): core_clk reaches its registers 298 ps after the pin at SS (181 ps at FF) with a spread of 33 ps, fab_clk 82 ps (47 ps), and the macros' clock pins lead the mean register arrival by 43 to 55 ps at SS and 32 to 44 ps at FF, against the planned 50 ps. The router's checker still marks the three M4 spacing faults between the macros of each stack that route-1 described; the sign-off routing and DRC checks pass. The figures above are recorded in runs/signoff.csv.

The sign-off run judged no fault injection (``[[fault]]``), and the macro power and the paths through the macros rest on the macros' typical-only abstract views, so they are estimates.
