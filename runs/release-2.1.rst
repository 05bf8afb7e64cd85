release-2.1: the release run
============================

Release 2.1 is commit b716870 (tag ``v2.1``): the four-lane derivative with spare cells in its base (doc/spec.rst, Spare cells; run four-lanes-spares), with releases 1.0 and 1.1 unchanged beside it. A clean clone of that commit in /work/rel21, beside the project's checkout so that the sign-off command finds the specification's lock, with no build folder and none linked, ran with an empty HOME and a plain PATH::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

It rebuilt release 1.0 from synthesis to GDS and views, ECO 1's patched copy, reference netlist, ECO stage, timing repair, finish, GDS and views, and the derivative's patched copy, synthesis, layout with its spares stage, GDS and views, then ran the sign-off command with ``--release`` and without ``--record`` on the three configurations, so that each record check compared the fresh figures with the committed runs/signoff.csv, and every own check on the three databases, the forced ECO of release 1.0 and the derivative's spare report among them. It started at 05:03:55 and took 7,179 s (120 minutes) on this machine, with CI running beside it for its first 19 minutes, and ended with ``signoff: all passed`` and exit status 0. The clone had no changed file afterwards.

The final DEFs of the clone equal those of the working build by checksum: release 1.0 a87049a04b28f2365f03945345b9174d (netlist ed995c0fae3352794b3431d0a57263c4), ECO 1 2764fd6e5b710f2db3f5670033302998, and the derivative e34435ef414a395337f2c9b1dc686222, the layout of run four-lanes-spares. Release 1.0's and ECO 1's DEFs are also those of release 2.0. The lock check ran for each configuration and passed. The derivative's route stage in the clone counted 33 gcell edges over capacity at the first global route and none in the route that detailed routing starts from, as in run four-lanes-spares. The GDS files differ from the working build's by checksum and were not compared record by record this time.

Summary lines
-------------

Release 1.0:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1448 of 34577 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... setup_slack_ns=0.024138 hold_slack_ns=0.012865 ... power_mw=86.204

Release 1.1 (ECO 1):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1479 of 34595 compare points rest on 20000 random cycles
   PASS  goals        6 of 6 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   figures: ... setup_slack_ns=0.022039 hold_slack_ns=0.012927 ... power_mw=86.302

Release 2.1 (the derivative):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1960 of 44531 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine_four_lanes: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... cell_area_um2=12534 wire_length_um=5.0324e+05 power_mw=113.21 period_ns=1
            setup_slack_ns=0.039328 hold_slack_ns=0.013775 timed_endpoints=59508 ... child_per_lane_kcycle=499.5

Own checks
----------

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
   release 2.1   scan_shift: 1 passed, 0 failed
                 cells 82795 and 1694 spare  SLVT 5820  LVT 19372  RVT 59297  SLVT share 6.9% (limit 32%)
                 slice registers 7688, within 2 rows (0.54 um) of their sites 7608 (99.0%, target 95%)
                 xcheck: 2059 passed, 0 failed
                 check_clock: 0 faults
                 check_floorplan: build/four_lanes/flow/finish.def: 4 lanes, utilization 61.0%, 14635 flip-flops on chains, 0 faults
                 spare report: passed
   signoff: all passed

No recorded figure differed from runs/signoff.csv; each record check compared 18 figures and passed.

``.ci/run`` passed on a clean checkout of b716870 with an empty HOME, beside the release run: 23 steps passed, 0 failed, 1,117 s.

Release 2.0 stays buildable from its tag: ``v2.0`` still points at c942edd, whose own release run rebuilt it (runs/release-2.0.rst); it was not rebuilt again here.

Open at the release, each with its reason:

- The derivative's rtl check rests 1,960 of 44,531 compare points on random cycles (the lanes' present thresholds); CI's equivalence proof of its placed netlist, with the spare cells taken out, is complete register by register.
- The spares' isolation from the design rests on the spare report, not on the equivalence proof (runs/four-lanes-spares.rst).
- Review rows S2 and S3 wait for ECO 2 (release 2.2).
- Release 1.0's global route leaves 37 gcell edges over capacity for detailed routing; its routed database stays as released.
- As at release 2.0: two unreachable mutants, four hand mutants of ECO 1's logic, SATURATED after an abort, typical-only macro views (estimates), and the synchronizer skew test outside the sign-off bench.
