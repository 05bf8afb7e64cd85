Runs
====

Every run of the flow that decided something is listed here, failed ones too. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, with ideal clocks before the clock tree. Hold, overflow and DRC are given once the clock tree and the router have run. Each run has a record beside this page.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um^2)
     - cells
   * - :doc:`lanes`
     - 6f2fb8b
     - synthesis, LANES = 4 and 3
     - -18 and +4 (estimate)
     -
     -
     -
     -
     - 12,582 and 9,664
     - 70,895 and 54,438
   * - :doc:`place-1`
     - 6f2fb8b
     - detailed placement
     - -46.9
     - -430.9
     -
     -
     -
     - 9,113
     - 59,464
   * - :doc:`place-2`
     - 773275e
     - detailed placement
     - -137.8
     - -750.3
     -
     -
     -
     - 9,122
     - 59,419
   * - :doc:`place-2` (FAx1 kept out)
     - 773275e
     - detailed placement
     - +10.2
     - 0
     -
     -
     -
     - 10,306
     - 73,501
   * - :doc:`place-3`
     - see record
     - detailed placement
     - -47.0
     - -80.1
     -
     -
     -
     - 9,446
     - 60,792
   * - :doc:`place-4`
     - see record
     - detailed placement, equivalence
     - -24.7
     - -255.1
     -
     -
     -
     - 9,149
     - 60,339
   * - :doc:`route-1` (place-3 netlist)
     - bab675c
     - routed, timing sign-off
     - +28.0
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 9,649
     - 63,137
   * - :doc:`route-1`
     - see record
     - routed, GDS, views, whole sign-off
     - +18.5
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 9,492
     - 63,422
   * - :doc:`route-2`
     - e348bda
     - routed, GDS, views, SIGNOFF PASS
     - +18.7
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 9,376
     - 62,447
   * - :doc:`route-3`
     - 94bd149
     - routed, GDS, views, SIGNOFF FAIL (bench, rtl, electrical, record)
     - +4.1
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 9,485
     - 63,754
   * - :doc:`route-4`
     - c339b6c
     - routed, GDS, views, SIGNOFF PASS
     - +33.4
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 9,668
     - 63,111
   * - :doc:`route-5`
     - dc50229
     - 1.6:1 die, ECO stage (nothing to repair), routed, GDS, views, SIGNOFF PASS
     - +24.1
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,711
     - 63,727
   * - :doc:`release-1.0`
     - e0f9c6a
     - release 1.0 from a clean checkout, routed, GDS, views, SIGNOFF PASS with --release and the record check
     - +24.1
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,711
     - 63,727
   * - :doc:`eco1`
     - 9d97db7
     - ECO 1 on release 1.0's final database, rerouted, GDS, views, SIGNOFF PASS with the frozen check and --record
     - +22.0
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,729
     - 63,932
   * - :doc:`release-1.1`
     - 9470556
     - release 1.1 from a clean checkout, release 1.0 and ECO 1 rebuilt, SIGNOFF PASS for both with --release and the record check
     - +22.0
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,729
     - 63,932
   * - :doc:`four-lanes-synth`
     - fd40c84
     - four-lane derivative, synthesis with release 1.0's settings, cells by unit, outline derived
     - -27 (estimate)
     -
     -
     -
     -
     - 10,848
     - 74,281
   * - :doc:`four-lanes-function`
     - fd40c84
     - four-lane derivative, model, cases, bench in both simulators, sign-off lock, design, bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`four-lanes-place`
     - fd40c84
     - four-lane derivative, detailed placement, without and with setup repair; release 1.0 rebuilt, final DEF unchanged
     - -79.8 and +16.1
     - -443.0 and 0
     -
     -
     -
     - 12,289 and 11,927
     - 79,363 and 78,751
   * - :doc:`four-lanes-route-1`
     - fd40c84
     - four-lane derivative, routed, ECO stage (nothing to repair), GDS, views, sign-off 28 passed, record failed (no row yet)
     - +25.6
     - 0
     - +9.1 (FF)
     - 101 gcell edges, 51 after repair
     - 0
     - 12,264
     - 81,772
   * - :doc:`ci-four-lanes`
     - fd40c84, 90bfa8a
     - CI with the derivative's steps, timed twice, each new step failing on a bad input
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`four-lanes-signoff`
     - 2920198
     - make signoff: release 1.0 and ECO 1 with the record check, the derivative with --record, SIGNOFF PASS for all three, own checks passed
     - +25.6
     - 0
     - +9.1 (FF)
     -
     - 0
     - 12,264
     - 81,772
   * - :doc:`four-lanes-signoff` (record check)
     - f6da9b5
     - the derivative's whole sign-off compared with runs/signoff.csv, SIGNOFF PASS (30 passed)
     - +25.6
     - 0
     - +9.1 (FF)
     -
     - 0
     - 12,264
     - 81,772
   * - :doc:`four-lanes-route-2` (try 5)
     - d317182
     - slices to views: taller staging and range slices, padded full adders, overflow counted and gated; SIGNOFF PASS (29 passed), own clock check failed
     - +27.9
     - 0
     - +14.0 (FF)
     - 13 gcell edges, 0 after repair
     - 0
     - 12,400
     - 82,962
   * - :doc:`four-lanes-route-2`
     - df18ec2
     - clock tree to views with the macros' own clock root; whole sign-off with --record, SIGNOFF PASS (29 passed), own checks passed
     - +44.2
     - 0
     - +14.3 (FF)
     - 38 gcell edges, 13 after repair
     - 0
     - 12,360
     - 82,898
   * - :doc:`release-2.0`
     - c942edd
     - clean clone, make signoff --release: releases 1.0, 1.1 and 2.0 rebuilt and signed off with the record check, own checks passed
     - +44.2
     - 0
     - +14.3 (FF)
     - 38 gcell edges, 13 after repair
     - 0
     - 12,360
     - 82,898
   * - :doc:`four-lanes-spares` (first layout)
     - d7f2c3f
     - spares stage to views, route after repair without slack weighting; whole sign-off with --record, SIGNOFF PASS (29 passed), setup under the 25 ps wanted
     - +18.5
     - 0
     - +13.0 (FF)
     - 33 gcell edges, 0 after repair
     - 0
     - 12,504 (218.8 of it spare)
     - 82,292 and 1,694 spare
   * - :doc:`four-lanes-spares`
     - 6b96a99
     - post-route ECO at a 45 ps setup margin; whole sign-off with --record, SIGNOFF PASS (29 passed), own checks and spare report passed
     - +39.3
     - 0
     - +13.8 (FF)
     - 33 gcell edges, 0 after repair
     - 0
     - 12,534 (218.8 of it spare)
     - 82,795 and 1,694 spare
   * - :doc:`release-2.1`
     - b716870
     - clean clone beside the checkout, make signoff --release: releases 1.0, 1.1 and 2.1 rebuilt and signed off with the record and lock checks, own checks and spare report passed
     - +39.3
     - 0
     - +13.8 (FF)
     - 33 gcell edges, 0 after repair
     - 0
     - 12,534 (218.8 of it spare)
     - 82,795 and 1,694 spare
   * - :doc:`eco2`
     - 0e52189
     - ECO 2 in metal only on release 2.1's final database, 21 spares taken, whole sign-off with --record
     - +39.3
     - 0
     - +13.8 (FF)
     - 43 changed nets routed alone on M2 to M4
     - 0
     - 12,534 (218.8 of it spare)
     - 82,795 and 1,694 spare
   * - :doc:`release-2.2`
     - 9da1081
     - clean clone beside the checkout, make signoff --release: releases 1.0, 1.1, 2.1 and 2.2 rebuilt and signed off with the record and lock checks, own checks and spare reports passed
     - +39.3
     - 0
     - +13.8 (FF)
     - 43 changed nets routed alone on M2 to M4
     - 0
     - 12,534 (218.8 of it spare)
     - 82,795 and 1,694 spare
   * - :doc:`eco3`
     - f2321f2
     - ECO 3 in metal only on release 2.2's final database, 16 spares taken, whole sign-off with --record
     - +39.3
     - 0
     - +13.8 (FF)
     - 37 changed nets routed alone on M2 to M4
     - 0
     - 12,534 (218.8 of it spare)
     - 82,795 and 1,694 spare
   * - :doc:`release-2.3`
     - 671c789
     - clean clone beside the checkout, make signoff-eco3 --release: the derivative, ECO 2 and ECO 3 rebuilt with the final DEFs of the working build, ECO 3 signed off with the record and lock checks, own checks and spare report passed
     - +39.3
     - 0
     - +13.8 (FF)
     - 37 changed nets routed alone on M2 to M4
     - 0
     - 12,534 (218.8 of it spare)
     - 82,795 and 1,694 spare
