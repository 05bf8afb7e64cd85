route-4: sign-off passes with the port flush
============================================

``make signoff`` at commit c339b6c rebuilt the design from synthesis to GDS and views (build/flow6) and ran the sign-off command (8 jobs, 43 minutes with the own checks) and the project's own checks. The RTL is that of befddad, which added the port flush and the address-phase reset of route-3. Three things changed after route-3 besides the RTL:

- The scan_en tree now ends in one root and its upper levels take eight loads each on BUFx12f. A first try with eight loads on BUFx4f, but with the port still driving the top level, left eight level-2 inputs at 0.51 to 0.57 ns of slew at SS. The flow's finish summary now counts slew and load violators, and shows 0.
- The bench runs its 20 tests in 12 runs, the most that sign-off allows, and no longer reaches inside the design. The synchronizer skew moved to its own top, ``skew_tb``, which tb/run.sh runs.
- Three planted faults (the parent write bound and the two ring read bounds) are configured for the faults check.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4507 % (at most 3), 10.2 mV at hold9189 (29.592, 85.32)
           drop/VSS 1.4049 % (at most 3), 9.83 mV at hold9189 (29.592, 85.05)
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS ffbp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: all passed

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (e348bda)
     - route-4 (c339b6c)
   * - setup slack, SS (sign-off)
     - +18.7 ps
     - +33.4 ps
   * - hold slack, worst (sign-off)
     - +13.0 ps (FF)
     - +11.2 ps (FF)
   * - static IR drop VDD, VSS
     - 1.41%, 1.36%
     - 1.45%, 1.40%
   * - synthesized cells, placed cells, cell area
     - 56,398, 62,447, 9,376 um^2
     - 56,869, 63,111, 9,668 um^2
   * - utilization with macros
     - 60.1%
     - 61.7%
   * - power on the workload (TT)
     - 84.9 mW
     - 86.2 mW, 45.2 mW of it in the macros (estimate)
   * - SLVT share
     - 8.6%
     - 10.8%
   * - slice registers within two rows, routed
     - 98.9%
     - 98.8%
   * - clock skew, port skew, clock slew (sign-off)
     - 34, 18, 34 ps
     - 28, 13, 31 ps
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - router markers
     - 3
     - 0

From the flow's own report: core_clk reaches its registers 294 ps after the pin at SS (179 ps at FF) with a spread of 28 ps, fab_clk 82 ps (47 ps), and the macros' clock pins lead the mean register arrival by 37 to 53 ps at SS and 27 to 43 ps at FF. The two surviving mutants are those of route-2, in the saturation of d times the cosine and in the limit of a lane's beam-number queue, which no legal stage reaches.

The rtl check proves 33,118 of 34,577 compare points and rests the other 1,459 (the lanes' present thresholds) on 20,000 random cycles. The macro power and the paths through the macros rest on typical-only abstract views, so they are estimates. The synchronizer skew runs are outside the sign-off bench, and tb/run.sh passed them in both simulators (28 passed, 0 failed).
