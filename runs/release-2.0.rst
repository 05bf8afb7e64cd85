release-2.0: the release run
============================

Release 2.0 is commit c942edd (tag ``v2.0``): the four-lane derivative (doc/spec.rst, Derivative: four lanes; runs four-lanes-route-2), with releases 1.0 and 1.1 unchanged beside it. A clean clone of that commit, with no build folder and none linked, ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

It rebuilt release 1.0 from synthesis to GDS and views (build/flow of the clone), ECO 1's patched copy, reference netlist, ECO stage, timing repair, finish, GDS and views (build/eco1), and the derivative's patched copy, synthesis, layout, GDS and views (build/four_lanes), then ran the sign-off command with ``--release`` and without ``--record`` on the three configurations, so that each record check compared the fresh figures with the committed runs/signoff.csv, and every own check on the three databases, the forced ECO of release 1.0 among them. It started at 23:29 and took 7,433 s (124 minutes) on this machine, with CI running beside it for its first 22 minutes, and ended with ``signoff: all passed`` and exit status 0. The clone had no changed file afterwards.

The final DEFs of the clone equal those of the working build by checksum: release 1.0 a87049a04b28f2365f03945345b9174d (netlist ed995c0fae3352794b3431d0a57263c4), ECO 1 2764fd6e5b710f2db3f5670033302998, the derivative 3cbe5db52e7ce02339e9cdc5bd6f2294. The GDS files of the three are equal record by record except for the library and structure dates (BGNLIB and BGNSTR), as a scratch comparison of their records showed. No recorded figure differs from runs/signoff.csv beyond the rounding of the summary line; the figures lines are below.

The lock check was not applicable in the clone: the sign-off command found no copy of the specification's lock beside it, because the clone stood in a scratch folder, and compared nothing. In the working copy at the same commit, ``signoff lock`` passed (0 of 25 locked files missing or changed), and ``signoff run ... --only lock`` passed for each of the three configurations (2, 1 and 2 items).

Release 1.0:

.. code-block:: text

   signoff 1.6d: ffbp_engine (block, asap7); logs in build/signoff/full
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   figures: bench_child_per_kcycle=1503 bench_lanes=3 synth_cells=56869 die_area_um2=19226 core_area_um2=18464 cell_area_um2=9710.7 wire_length_um=3.9703e+05 power_mw=86.204 period_ns=1 setup_slack_ns=0.024138 hold_slack_ns=0.012865 timed_endpoints=45980 exceptions=12 excepted_endpoints=588 max_delays_ns=11 child_per_lane_kcycle=501

Release 1.1 (ECO 1):

.. code-block:: text

   signoff 1.6d: ffbp_engine_eco1 (block, asap7); logs in build/signoff/full_eco1
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   figures: bench_child_per_kcycle=1503 bench_lanes=3 synth_cells=57184 die_area_um2=19226 core_area_um2=18464 cell_area_um2=9728.9 wire_length_um=3.9882e+05 power_mw=86.302 period_ns=1 setup_slack_ns=0.022039 hold_slack_ns=0.012927 timed_endpoints=46004 exceptions=12 excepted_endpoints=592 max_delays_ns=11 child_per_lane_kcycle=501

Release 2.0 (the four-lane derivative):

.. code-block:: text

   signoff 1.6d: ffbp_engine_four_lanes (block, asap7); logs in build/signoff/full_four_lanes
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1959 of 44417 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine_four_lanes: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   figures: bench_child_per_kcycle=1998 bench_lanes=4 synth_cells=74273 die_area_um2=25112 core_area_um2=24240 cell_area_um2=12360 wire_length_um=5.0158e+05 power_mw=112.79 period_ns=1 setup_slack_ns=0.044162 hold_slack_ns=0.014251 timed_endpoints=59024 exceptions=12 excepted_endpoints=592 max_delays_ns=11 child_per_lane_kcycle=499.5

The derivative's goals are child samples per lane per 1000 cycles (499.5, at least 490), the bench's lane count (4, at least and at most 4) and the die area (25,112 um^2, at most 25,113 um^2). Its route stage in the clone counted 38 gcell edges over capacity at the first global route and 13 in the route that detailed routing starts from, as in run four-lanes-route-2.

Own checks, as the run printed them:

.. code-block:: text

   release 1.0   scan_shift: 1 passed, 0 failed
                 cells 63727  SLVT 6769  LVT 10094  RVT 46864  SLVT share 10.6% (limit 32%)
                 slice registers 5766, within 2 rows (0.54 um) of their sites 5706 (99.0%, target 95%)
                 xcheck: 2059 passed, 0 failed
                 check_clock: 0 faults
                 check_floorplan: build/flow/finish.def: 3 lanes, utilization 61.7%, 11201 flip-flops on chains, 0 faults
                 eco_check: build/flow/eco_forced/reports/eco.rpt: 4 faults before, changes (1583, 0, 3199), result 'faults left', 0 faults
   release 1.1   scan_shift: 1 passed, 0 failed
                 cells 63932  SLVT 6829  LVT 10111  RVT 46992  SLVT share 10.7% (limit 32%)
                 slice registers 5766, within 2 rows (0.54 um) of their sites 5706 (99.0%, target 95%)
                 xcheck: 2059 passed, 0 failed
                 check_clock: 0 faults
                 check_floorplan: build/eco1/flow/finish.def: 3 lanes, utilization 61.8%, 11207 flip-flops on chains, 0 faults
   release 2.0   scan_shift: 1 passed, 0 failed
                 cells 82898  SLVT 5186  LVT 18504  RVT 59208  SLVT share 6.3% (limit 32%)
                 slice registers 7688, within 2 rows (0.54 um) of their sites 7609 (99.0%, target 95%)
                 xcheck: 2059 passed, 0 failed
                 check_clock: 0 faults
                 check_floorplan: build/four_lanes/flow/finish.def: 4 lanes, utilization 60.3%, 14393 flip-flops on chains, 0 faults
   signoff: all passed

``.ci/run`` passed on a clean checkout of c942edd with an empty HOME: 23 steps passed, 0 failed, in 1,341 s, beside the release run.

Open at the release, each with its reason:

- The derivative's global route leaves 13 gcell edges over capacity for detailed routing, each by one track, all on M6 over the stacks, the only horizontal layer there (runs/four-lanes-route-2.rst); release 1.0's leaves 37, and its routed database stays as released.
- Two mutants survive in every configuration, and no test at the pins can reach either: the negative saturation of d times the cosine in ``offset_product`` and the limit of a lane's beam-number queue.
- Four hand mutants of ECO 1's new logic survive, because no test at the pins tells them apart from the design (runs/eco1.rst); the derivative carries the same logic.
- SATURATED after an abort depends on contributions still in the lanes, and the bench checks it only where the outcome is settled.
- The rtl check rests the lanes' present thresholds on 20,000 random cycles: 1,959 of 44,417 compare points in the derivative (about 1,450 of 34,600 in releases 1.0 and 1.1); CI's equivalence proof of each placed netlist is complete.
- The macro views are typical only, so the macro power and the paths through the macros are estimates, and the GDS holds no layout for the macros.
- The synchronizer skew test forces signals inside the design, so it runs in tb/run.sh and not in sign-off.
- The lock check was not applicable in the release clone, as above.
