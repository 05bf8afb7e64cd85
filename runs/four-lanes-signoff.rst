four-lanes-signoff: release 1.0, ECO 1 and the derivative signed off together
=============================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 FL_SIGNOFF_ARGS=--record`` at commit 2920198, with the three planted faults of the derivative listed, ran the sign-off command and the own checks on the databases of release 1.0, ECO 1 and the derivative, one after the other, in 114 minutes. Release 1.0's and ECO 1's sign-off compared their figures with runs/signoff.csv (the record check). The derivative's wrote its first 16 rows there, which commit f6da9b5 holds. Nothing in the three databases was rebuilt except ECO 1's stages, whose inputs now include the changed shared scripts: its final DEF is the same as before by checksum (2764fd6e5b710f2db3f5670033302998).

::

   SIGNOFF PASS ffbp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ffbp_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ffbp_engine_four_lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
           N/A record: 16 figures were written to runs/signoff.csv, not compared
   signoff: all passed

The derivative's faults check applied each planted fault to a copy and saw the bench fail (3 of 3). Its figures equal those of run :doc:`four-lanes-route-1`, whose table gives them beside release 1.1's. The own checks on the derivative's database:

::

   scan_shift: 1 passed, 0 failed
   cells 81772  SLVT 5942  LVT 17849  RVT 57981  SLVT share 7.3% (limit 32%)
   slice registers 7688, within 2 rows (0.54 um) of their sites 7611 (99.0%, target 95%), missing 0, median shift 0.054 um
   xcheck: 2059 passed, 0 failed
   check_clock: 0 faults
   check_floorplan: build/four_lanes/flow/finish.def: 4 lanes, utilization 59.9%, 14393 flip-flops on chains, 0 faults
   view_report: 0 faults

Release 1.0's and ECO 1's own checks passed as in run :doc:`release-1.1`, and so did the check of the forced ECO stage (``eco_check: 0 faults``).

CI
--

``.ci/run`` on a clean clone of a71bf82 with an empty HOME passed 23 steps with none failed in 1,251 s, while the derivative's sign-off above ran beside it, and on 7ed6d90 in 1,209 s beside the record check below. The longest steps were the two early runs (206 s and 213 s), the planted assertion faults (142 s), the testbench (119 s) and the unit benches (99 s). The derivative's steps took 428 s in all.

Not run
-------

The derivative was not rebuilt from a clean checkout, which release 2.0 will need once its die area is in its locked limits.

Record check
------------

A second whole run of ``signoff/ffbp_engine_four_lanes.toml`` at f6da9b5 (8 jobs, 41 minutes, on the same database) compared the derivative's figures with the rows just written:

::

   PASS  faults       3 of 3 items passed, 198 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ffbp_engine_four_lanes: 30 passed; not applicable: frozen, antenna, rebuilt, levels
