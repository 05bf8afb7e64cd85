release-1.0: the release run
============================

Release 1.0 is commit e0f9c6a (tag ``v1.0``). A clean clone of that commit, with no build folder and none linked, ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

It rebuilt every stage from synthesis to GDS and views (build/flow of the clone), ran the sign-off command with ``--release`` and without ``--record``, so that the record check compared the fresh figures with the committed runs/signoff.csv, and ran every own check. It took 2,200 s (36.7 minutes) on this machine, and exited 0. The clone had no changed file afterwards.

.. code-block:: text

   signoff 1.6d: ffbp_engine (block, asap7); logs in build/signoff/full
   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.024138 ns (at least 0), par_data[58] to u_loader.pin_data[58]$_DFF_P_/D
           hold/func/FF 0.012865 ns (at least 0), u_loader.pin_data[91]$_DFF_P_/QN to u_loader.pin_data[90]$_DFF_P_/SI
           setup/shift/SS 6.3972 ns (at least 0), ahb_haddr[9] to u_regs.response_wait$_SDFF_PP0_/D
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4029 % (at most 3), 9.82 mV at rebuffer2117 (29.592, 62.1)
           drop/VSS 1.3871 % (at most 3), 9.71 mV at _080109_ (173.502, 20.79)
   PASS  goals        2 of 2 items passed
           child_per_lane_kcycle 501 (at least 490)
           die_area_um2 19226 (at most 19309)
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
           setup_slack_ns 0.024138, recorded as 0.024138 (within 0.02)
           hold_slack_ns 0.012865, recorded as 0.012865 (within 0.02)
           die_area_um2 19226, recorded as 19226 (within 385)
   SIGNOFF PASS ffbp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: all passed

Every check of the command passed but four with nothing to judge: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed) and levels (no macro is a hardened block). The report marks the run a release and lists nothing as not run.

The own checks in the same run all passed: scan shift through the eight chains with no mismatch, SLVT 10.6% of 63,727 routed cells, slice registers 99.0% within two rows, the four-state reset check (2,059 passed, 0 failed), the clock check against the plan (0 faults), the floorplan check of the routed DEF (0 faults), and the forced ECO (1,583 cells added or resized, 3,199 nets rerouted, router checker clean). ``make views`` read the views with no fault (build/flow/views/report.txt); doc/integration.rst gives what they hold.

The release build equals run route-5: every recorded figure is the same, and the flow's finish summary, the ECO report and the view report are identical to those of route-5's build. The figures of the README are those of route-5 and of this run alike.

``.ci/run`` passed on a clean checkout of e0f9c6a with an empty HOME: 13 steps passed, 0 failed, in 944 s.

Open at the release, each with its reason:

- Two mutants survive, and no test at the pins can reach either: the negative saturation of d times the cosine in ``offset_product`` (no legal stage comes near it) and the limit of a lane's beam-number queue (the pipeline never holds more than three beams when one is taken).
- The rtl check rests 1,448 of its 34,577 compare points (the lanes' present thresholds) on 20,000 random cycles rather than a proof. The equivalence proof that CI runs on the placed netlist is complete, register by register.
- The macro views are typical only, so the macro power (2 mW each in the IR drop) and the paths into and out of the macros are estimates, and the GDS holds no layout for the macros.
- The synchronizer skew test (``sync_skew`` under ``skew_tb``) forces signals inside the design, which the sign-off bench forbids, so it runs in tb/run.sh (``make bench`` and CI) and not in sign-off.
