release-2.2: the release run
============================

Release 2.2 is commit 9da1081 (tag ``v2.2``): release 2.1 with ECO 2 made in metal only on its final layout, adding STATUS bit 9 CHILD_HELD and INFO.REVISION = 1 (doc/interface.rst; run eco2), with releases 1.0, 1.1 and 2.1 unchanged beside it. A clean clone of that commit in /work/rel22, beside the project's checkout so that the sign-off command finds the specification's lock, with no build folder and none linked, ran with an empty HOME and a plain PATH::

   make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release

It rebuilt release 1.0 from synthesis to GDS and views, ECO 1's patched copy, ECO stage, finish, GDS and views, the derivative's patched copy, synthesis, layout with its spares, GDS and views, and ECO 2's patched copy, reference synthesis, mapping onto the spare kinds, ECO stage, finish, GDS and views, then ran the sign-off command with ``--release`` and without ``--record`` on the four configurations, so that each record check compared the fresh figures with the committed runs/signoff.csv, and every own check on the four databases. It started at 14:07:21 and took 10,169 s (169 minutes) on this machine: 27 minutes for the four flows and ECO 2's checks, then 29, 31, 36 and 41 minutes for the sign-off command on release 1.0, ECO 1, the derivative and ECO 2, each followed by a minute or two of own checks. CI ran beside it for its first 27 minutes. It ended with ``signoff: all passed`` and exit status 0, and the clone had no changed file afterwards.

The final DEFs of the clone equal those of the working build by checksum: release 1.0 a87049a04b28f2365f03945345b9174d, ECO 1 2764fd6e5b710f2db3f5670033302998, the derivative e34435ef414a395337f2c9b1dc686222 (release 2.1) and ECO 2 72558bea374e83d8be7554fa7d850051, the layout of run eco2. The first three are those of release 2.1. The GDS files were not compared by checksum.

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
   figures: ... power_mw=86.204 period_ns=1 setup_slack_ns=0.024138 hold_slack_ns=0.012865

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
   figures: ... power_mw=86.302 period_ns=1 setup_slack_ns=0.022039 hold_slack_ns=0.012927

Release 2.1 (the derivative):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1960 of 44531 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine_four_lanes: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... power_mw=113.21 period_ns=1 setup_slack_ns=0.039328 hold_slack_ns=0.013775

Release 2.2 (ECO 2):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1948 of 44543 compare points rest on 20000 random cycles
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ffbp_engine_four_lanes_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   figures: ... power_mw=113.21 period_ns=1 setup_slack_ns=0.039268 hold_slack_ns=0.013775 timed_endpoints=59516

Every group of each configuration passed; the lines above are excerpts. ECO 2's mutants left the two survivors of release 2.1 (``too_low`` in ``offset_product`` and ``number_room`` in the lane), whose reasons are in runs/four-lanes-function.rst.

Own checks
----------

.. code-block:: text

   release 1.0   scan_shift: 1 passed, 0 failed
                 cells 63727  SLVT 6769  LVT 10094  RVT 46864  SLVT share 10.6% (limit 32%)
                 slice registers 5766, within 2 rows (0.54 um) of their sites 5706 (99.0%, target 95%)
                 xcheck: 2059 passed, 0 failed
                 check_clock: 0 faults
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
   release 2.2   scan_shift: 1 passed, 0 failed
                 cells 82795 and 1694 spare  SLVT 5820  LVT 19372  RVT 59297  SLVT share 6.9% (limit 32%)
                 slice registers 7688, within 2 rows (0.54 um) of their sites 7608 (99.0%, target 95%)
                 xcheck: 2059 passed, 0 failed
                 insertion_core_ss: 300.2 ps against 300.2 ps before (+0.0, at most 2 apart)
                 spread_core_ss: 31.9 ps against 31.9 ps before (+0.0, at most 2 apart)
                 insertion_fab_ss: 82.7 ps against 82.6 ps before (+0.1, at most 2 apart)
                 check_clock: 0 faults
                 check_floorplan: build/eco2/flow/finish.def: 4 lanes, utilization 61.0%, 14635 flip-flops on chains, 0 faults
                 spare report: passed (21 taken spares checked against the ECO's record)
   signoff: all passed

ECO 2's spare report refused its bad input as it must (``FAIL taken flop spare_111_flop_0 implements child_held of fab_clk, but its CLK reaches core_clk``), and listed the spares left by region and kind:

.. code-block:: text

   region     flop  nand2   nor2    inv  aoi22  oai21   xor2    buf
   lane0        46     46     46     45     23     23     23     22
   lane1        54     54     54     54     27     27     27     27
   lane2        48     48     48     48     24     24     24     24
   lane3        38     38     38     38     19     19     19     19
   south        25     26     24     26     13     11     13     12
   west         27     29     30     25     15     13     15     13
   taken         4      1      2      6      0      4      0      4

No recorded figure differed from runs/signoff.csv at the precision it records; each record check compared 18 figures and passed.

``.ci/run`` passed on a clean checkout of 9da1081 with an empty HOME, beside the release run: 27 steps passed, 0 failed, 1,623 s.

Releases 2.0 and 2.1 stay buildable from their tags (``v2.0`` at c942edd, ``v2.1`` at b716870); the final databases of 2.1 and of the earlier releases were rebuilt here with the same checksums.

Open at the release, each with its reason:

- The derivative's rtl check rests 1,948 of 44,543 compare points on random cycles in ECO 2 (the lanes' present thresholds); CI's equivalence proof of the placed netlist, with the spare cells taken out, is complete register by register.
- The ECO 2 bench leaves CHILD_HELD uncompared at 32 stage ends of the existing random-backpressure stages, where the child pins prove neither a hold nor its absence (runs/eco2.rst).
- No drawn mutant fell in ECO 2's logic; its hand mutants and three planted faults are caught (runs/eco2.rst). The second draw's survivor in the packer's buffer write cannot change a pin.
- Release 1.0's global route leaves 37 gcell edges over capacity for detailed routing; its routed database stays as released.
- As at release 2.1: two unreachable mutants, four hand mutants of ECO 1's logic, SATURATED after an abort, typical-only macro views (estimates), the spares' isolation resting on the spare report, and the synchronizer skew test outside the sign-off bench.
