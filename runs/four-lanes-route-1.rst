four-lanes-route-1: the derivative's first full pass and sign-off
=================================================================

``make four-lanes-views THREADS=8`` at commit fd40c84 took the placed derivative (run :doc:`four-lanes-place`) through the clock tree, routing, the post-route ECO stage, finish, GDS and the hand-off views in 6 minutes, with no change to any script beyond those of that run. The whole sign-off of ``signoff/ffbp_engine_four_lanes.toml`` followed on the finished database (8 jobs, 48 minutes).

The clock tree stage built the ``core_clk`` trunk, 106.0 um in three stages to the tap at (108.3, 62.6) um, with 6,252 sinks below it, and repaired setup and hold in both modes at SS and FF. The first global route left 101 gcell edges over their adjusted capacity, each by one or two tracks, beside the stacks of lanes 0 and 1 and over the stacks where only M5 to M7 pass, as in release 1.0 (99 edges). After the repair on the global routes 51 were left, and detailed routing ended with no violation, and the ECO stage found nothing to repair on the extracted design:

::

   setup_wns_func_ss_ps         21.8
   setup_wns_shift_ss_ps        6317.7
   hold_wns_func_ff_ps          12.6
   hold_wns_shift_ff_ps         8.7
   slew_violations              0
   capacitance_violations       0
   result: nothing to repair; the routed database passes through unchanged

Sign-off
--------

The sign-off run passed 28 checks and failed one, record, because runs/signoff.csv had no row for ``ffbp_engine_four_lanes`` yet. frozen, antenna, rebuilt, levels and faults were not applicable (no frozen table, no antenna rules in the kit, no rebuilt view, no hardened block, and the planted faults were listed only after this run).

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1948 of 44417 compare points rest on 20000 random cycles
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ffbp_engine_four_lanes: run once with --record, and commit it
   SIGNOFF FAIL ffbp_engine_four_lanes (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes (this run)
     - release 1.1 (run eco1)
   * - setup at SS, func and shift
     - +25.6 ps, +6.34 ns
     - +22.0 ps, +6.40 ns
   * - hold, worst (FF, shift)
     - +9.1 ps
     - +12.9 ps
   * - clock skew, port skew, clock slew
     - 27.5 ps, 14.9 ps, 33.4 ps
     - not recorded
   * - static IR drop, VDD and VSS
     - 1.42%, 1.37% (2 mW a macro, estimate)
     - 1.40%, 1.39%
   * - power on the workload at TT
     - 113.0 mW (60.2 mW macros, estimate)
     - 86.3 mW
   * - cells synthesized, routed
     - 74,273, 81,772
     - 57,184, 63,932
   * - cell area
     - 12,263.8 um^2 (60.4% of the core)
     - 9,729 um^2
   * - die
     - 200.448 x 125.280 um, 25,112 um^2
     - 175.392 x 109.62 um, 19,226 um^2
   * - SLVT share of routed cells
     - 7.3%
     - 10.7%
   * - slice registers within two rows, routed
     - 99.0% (lanes 99.0, 99.0, 99.5, 98.5%)
     - 99.0%
   * - child samples per lane per 1000 cycles
     - 499.5
     - 501
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - wire length, DRC violations
     - 510,938 um, 0
     - 398,817 um, 0

The north hop was read on the routed database at SS in func mode: the longest pin-register-to-staging path, from ``u_loader.pin_data[252]`` at the east end of the north edge to lane 0's ``u_loader.stage_data[0][252]``, is 212.1 um (Manhattan) with +382 ps of slack, the worst such path has +371.8 ps, and the north input (``par_data`` to the pin register) +27.9 ps. The SLVT share and the slice figures are from ``scripts/slvt_share.py`` and ``scripts/slice_report.py`` on the finished DEF.

The rtl check rests 1,948 compare points on random cycles (the lanes' present thresholds, as in release 1.0), so it is not a full proof; the equivalence proof in CI covers the placed netlist register by register. The own checks of ``make signoff`` (scan shift, four-state reset, clock and floorplan checks) were not run on this database in this run; they ran in run :doc:`four-lanes-signoff`.
