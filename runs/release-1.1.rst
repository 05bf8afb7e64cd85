release-1.1: the release run
============================

Release 1.1 is commit 9470556 (tag ``v1.1``), release 1.0 with ECO 1 (runs/eco1.rst). A clean clone of that commit, with no build folder and none linked, ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

It rebuilt release 1.0 from synthesis to GDS and views (build/flow of the clone), the ECO's patched copy, reference netlist, ECO stage, timing repair, finish, GDS and views (build/eco1), and ran the sign-off command with ``--release`` and without ``--record`` on both configurations, so that both record checks compared the fresh figures with the committed runs/signoff.csv, and every own check on both databases. It took 4,399 s (73 minutes) on this machine, with CI running beside it for its first 20 minutes, and ended with ``signoff: all passed``. The clone had no changed file afterwards.

Release 1.0:

.. code-block:: text

   signoff 1.6d: ffbp_engine (block, asap7); logs in build/signoff/full
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1:

.. code-block:: text

   signoff 1.6d: ffbp_engine_eco1 (block, asap7); logs in build/signoff/full_eco1
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.022039 ns (at least 0), g_lane[2].u_lane.u_rotator.y_stage[8][5]$_DFF_P_/QN to g_lane[2].u_lane.u_rotator.rotated[30]$_DFF_P_/D
           hold/func/FF 0.012927 ns (at least 0), u_loader.pin_data[91]$_DFF_P_/QN to u_loader.pin_data[90]$_DFF_P_/SI
           setup/shift/SS 6.3971 ns (at least 0), ahb_haddr[9] to u_regs.response_wait$_SDFF_PP0_/D
   PASS  goals        6 of 6 items passed
           cells_added 209 (at most 280), cells_removed 4 (at most 4), cells_moved 0 (at most 0), nets_rerouted 422 (at most 600)
   PASS  faults       2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: all passed

The own checks all passed on both databases: scan shift through the eight chains with no mismatch, the SLVT share, the slice registers, the four-state reset check (on the RTL of each), the clock check, the floorplan check of the final DEF and, for release 1.0, the forced ECO; for release 1.1 also the patched cases against the patched generator and the ECO cell picture. ``make views`` and ``make eco1-views`` read the views with no fault.

The ECO's build equals run eco1: its patch, ECO report, finish summary and view report are identical to those of eco1's build, and every recorded figure is the same.

``.ci/run`` passed on a clean checkout of 9470556 with an empty HOME: 16 steps passed, 0 failed, in 1,179 s.

Open at the release, each with its reason:

- Two mutants survive in both configurations, and no test at the pins can reach either: the negative saturation of d times the cosine in ``offset_product`` and the limit of a lane's beam-number queue.
- Four hand mutants of ECO 1's new logic survive, because no test at the pins tells them apart from the design (runs/eco1.rst).
- SATURATED after an abort depends on contributions still in the lanes, and the bench checks it only where the outcome is settled.
- The rtl check rests 1,479 of 34,595 compare points (1,448 of 34,577 in release 1.0), the lanes' present thresholds, on 20,000 random cycles.
- The macro views are typical only, so the macro power and the paths through the macros are estimates, and the GDS holds no layout for the macros.
- The synchronizer skew test forces signals inside the design, so it runs in tb/run.sh and not in sign-off.
