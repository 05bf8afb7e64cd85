release-2.3: the release run
============================

Release 2.3 is commit 671c789 (tag ``v2.3``): release 2.2 with ECO 3 made in metal only on its final layout, mending the group queue's admission, the refusals that count toward STALL_ERROR and the ENABLE edge at a core reset's release (run eco3). A clean clone of that commit in /work/rel23, beside the project's checkout so that the sign-off command finds the specification's lock, with no build folder and none linked, ran with an empty HOME and a plain PATH::

   make signoff-eco3 THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release

It rebuilt the derivative's patched copy, synthesis and layout with its spares, ECO 2's patched copy, mapping, ECO stage and finish, and ECO 3's patched copy, reference synthesis, change check, mapping onto the spare kinds, ECO stage, finish, GDS, views and checks, then ran the sign-off command with ``--release`` and without ``--record`` on ECO 3, so that the record check compared the fresh figures with the committed runs/signoff.csv, and every own check on ECO 3's database. It started at 01:53:06 and took 3,477 s (58 minutes): 7 minutes for the three flows and ECO 3's checks, 50 for the sign-off command and a minute of own checks. A second mutant draw on the working build ran beside it for 17 minutes. It ended with ``signoff: all passed`` and exit status 0, and the clone had no changed file afterwards.

Releases 1.0 to 2.2 were not signed off again in this run. Their sources are those of their release runs, which CI's released-sources check holds (runs release-1.0 to release-2.2), and the one release run of all five configurations would not have finished inside the session. The final DEFs of the clone equal those of the working build by checksum: the derivative e34435ef414a395337f2c9b1dc686222 (release 2.1), ECO 2 72558bea374e83d8be7554fa7d850051 (release 2.2) and ECO 3 993429eaad2fe27f750bdb21caa153bd, the layout of run eco3. The GDS files differ by checksum, as their records carry the time of writing, and were not compared otherwise.

Summary lines
-------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       16 of 16 items passed, 249 s
   PASS  bench        16 of 16 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 1844 s
   PASS  rtl          7 of 7 items passed, 2070 s
           note: not a full proof: 1941 of 44543 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2085 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 1023 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ffbp_engine_four_lanes_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   figures: ... power_mw=112.93 period_ns=1 setup_slack_ns=0.03933 hold_slack_ns=0.013775 timed_endpoints=59516

Every group passed; the lines above are excerpts. The mutants left the two survivors of releases 2.1 and 2.2 (``too_low`` in ``offset_product`` and ``number_room`` in the lane).

Own checks
----------

.. code-block:: text

   scan_shift: 1 passed, 0 failed
   cells 82795 and 1694 spare  SLVT 5820  LVT 19372  RVT 59297  SLVT share 6.9% (limit 32%)
   slice registers 7688, within 2 rows (0.54 um) of their sites 7608 (99.0%, target 95%), missing 0, median shift 0.054 um
   xcheck: 2059 passed, 0 failed
   check_clock: 0 faults
   check_floorplan: build/eco3/flow/finish.def: 4 lanes, utilization 61.0%, 14635 flip-flops on chains, 0 faults
   spare report: passed
