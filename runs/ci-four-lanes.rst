ci-four-lanes: the four-lane derivative in CI
=============================================

The four-lane derivative is release 1.1's function at LANES = 4, built in build/four_lanes. CI now runs its model, case check, sign-off lock, design and bench checks, its flow through detailed placement with the floorplan check, its early sign-off run on the placed design and the equivalence proof of its placed netlist against the RTL, beside the checks of releases 1.0 and 1.1 (design review finding D1). Each new step was seen to fail once on a bad input, and CI was timed twice with ``.ci/run`` on a clean clone with an empty HOME, on 8 threads.

Steps and times
---------------

The first run was at commit fd40c84 with the new steps and four_lanes/model.patch uncommitted, and ran release 1.x's steps as before. It passed all 22 steps in 1,573 s, well past 20 minutes. The second run tried the fallback of taking release 1.x's placement out of CI: its early run read the synthesized netlist, the own checks on bad inputs read the derivative's placed database, and the derivative's scan shift simulation stood in for release 1.0's. It was at commit 90bfa8a with these changes uncommitted, and passed all 20 steps in 1,473 s, so the fallback saved only 100 s and cost release 1.x its placement, scan, early run and equivalence proof in CI. It was not kept.

Most of the time that can go is release 1.0's mutant check, about 320 s of the 366 s of its sign-off function step. Release 1.0's RTL and testbench are locked, so that check cannot change between landings, and the whole run of ``make signoff`` runs it with coverage. CI now runs release 1.0's lock, design and bench checks alone (``make signoff-function-ci``), as it already did for ECO 1, keeps release 1.x's placement, scan, early run and equivalence, and adds the derivative's steps, its scan shift simulation among them. The time of that step list is given in :doc:`four-lanes-signoff`.

.. list-table::
   :header-rows: 1

   * - step
     - make target
     - first run (s)
     - second run (s)
   * - model
     - model
     - 13
     - 10
   * - cases
     - cases-check
     - 1
     - 2
   * - unit
     - unit
     - 102
     - 104
   * - signoff-function
     - signoff-function
     - 385
     - 366
   * - bench
     - bench
     - 109
     - 135
   * - eco1-model
     - eco1-model
     - 15
     - 19
   * - eco1-cases
     - eco1-cases-check
     - 1
     - 3
   * - eco1-signoff-function
     - signoff-function-eco1
     - 57
     - 56
   * - four-lanes-model
     - four-lanes-model
     - 22
     - 22
   * - four-lanes-cases
     - four-lanes-cases-check
     - 4
     - 4
   * - four-lanes-signoff-function
     - signoff-function-four-lanes-ci
     - 49
     - 53
   * - flow
     - ci-flow
     - 52
     -
   * - scan
     - scan-check
     - 15
     -
   * - floorplan-check-refuses-bad
     - check-floorplan-bad
     - 0
     - 0
   * - flow-checks-refuse-bad
     - check-flow-bad, then four-lanes-check-flow-bad
     - 8
     - 10
   * - own-checks-refuse-bad
     - check-own-bad, then four-lanes-check-own-bad
     - 2
     - 2
   * - assertion-refuses-bad
     - check-assertion-bad
     - 131
     - 138
   * - signoff-early
     - signoff-early, then signoff-early-synth
     - 201
     - 140
   * - equivalence
     - equiv
     - 43
     -
   * - four-lanes-flow
     - four-lanes-ci-flow
     - 80
     - 83
   * - four-lanes-scan
     - four-lanes-scan-check
     -
     - 22
   * - four-lanes-signoff-early
     - four-lanes-signoff-early
     - 227
     - 245
   * - four-lanes-equivalence
     - four-lanes-equiv
     - 46
     - 49
   * - whole run, with the installation
     -
     - 1,573
     - 1,473

Other jobs shared the machine in both runs. Each started below a 1-minute load of 7, and the load rose above 10 while they ran, so a step's time can vary by some 10% from run to run.

The longest steps of the first run are release 1.0's sign-off function checks (385 s, of which the mutant check takes about 320 s), the two early runs (201 s and 227 s), the planted assertion faults (131 s) and the testbench (109 s).

The early run on the synthesized netlist
----------------------------------------

In the second run's early run on release 1.x's synthesized netlist, the scan outputs are tied low, because the chains are stitched only after global placement. The false path to ``scan_out`` then matches no path, and the run fails on it:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 139 s
           fail paths: 1 of 12 exceptions match no path in any mode: set_false_path at constraints/ffbp_engine_func.sdc:75

Since the early run stays on the placed design, no pending row was added for it.

Bad inputs
----------

Every step was first run in a clone of the repository with a build folder of its own, at commit fd40c84 with the new steps and four_lanes/model.patch uncommitted, and passed there. Each fault was then planted in that clone, as below, and removed again. The planted inputs are in tests/cases/four_lanes_bad. The clone ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - step
     - bad input
     - commands in the clone
   * - four-lanes-model
     - the rotator gain one too high (model_constant.patch)
     - ``cp tests/cases/four_lanes_bad/model_constant.patch four_lanes/``, ``make four-lanes-model``
   * - four-lanes-cases
     - the three-lane case data
     - ``rm four_lanes/cases.patch``, ``make four-lanes-cases-check``
   * - four-lanes-signoff-function
     - the top's default LANES left at 3
     - ``rm four_lanes/rtl.patch``, ``make signoff-function-four-lanes-ci THREADS=4``
   * - four-lanes-flow
     - a settings file on top of the derivative's with a starting utilization of 60% (settings.tcl)
     - ``make four-lanes-ci-flow THREADS=4 FL_SETTINGS='flow/settings.tcl flow/four_lanes.tcl tests/cases/four_lanes_bad/settings.tcl'``
   * - four-lanes-signoff-early
     - the functional constraints with ``chd_ready`` misspelt in its input delays (func_unmatched.patch)
     - ``cp constraints/ffbp_engine_func.sdc build/func_unmatched.sdc``, ``patch build/func_unmatched.sdc tests/cases/four_lanes_bad/func_unmatched.patch``, then the func mode of signoff/ffbp_engine_four_lanes.toml pointed at ``build/func_unmatched.sdc`` and ``make four-lanes-signoff-early THREADS=4``
   * - four-lanes-equivalence
     - the placed netlist with its first regular-Vt AND2x2 made an OR2x2 (gate_changed.sed)
     - ``sed -i -f tests/cases/four_lanes_bad/gate_changed.sed build/four_lanes/flow/detail_place.v``, ``make four-lanes-equiv THREADS=4``

Each of them failed. These are the failing lines of their logs, with the clone's build folder shortened to ``...``:

.. code-block:: text

   four-lanes-model
   FAILED model/test_model.py::test_rotator_constants - assert 39798 == 39797
   40 failed, 106 passed in 23.74s

   four-lanes-cases (the first of 142 such lines)
   differs from the generator: .../four_lanes/src/tests/cases/badwindow/child.hex

   four-lanes-signoff-function
   FAIL  bench        0 of 12 items passed, 57 s
   fail run/test=backpressure,ready_after_valid,cases=: BENCH FAIL: 1 errors in test=backpressure, after: ERROR at 26.9 ns: case basic was made for LANES = 4, INFO.LANES is 3

   four-lanes-flow
   FAIL flow settings start from 60.0% utilization, not 54%
   check_floorplan: build/four_lanes/flow/placed.def: 4 lanes, utilization 58.5%, 14393 flip-flops on chains, 1 faults

   four-lanes-signoff-early
   FAIL  constrained  18 of 19 items passed, 273 s
           fail input_delay/func: 1 inputs have no set_input_delay: chd_ready
   FAIL  sdc          20 of 21 items passed, 274 s
           fail read/func: .../func_unmatched.sdc:41, .../func_unmatched.sdc:42: port 'chd_rdy' not found

   four-lanes-equivalence
   make[1]: *** [Makefile:231: equiv] Error 1


The equivalence checker found the changed netlist not equivalent to the RTL, at 20 compare points in the register block's read and write selects (``u_regs.read_select`` and ``u_regs.write_select``), and named the changed gate, ``_084742_``, as the first suspect. The fixed outline ignores the utilization setting, so the floorplan stage gave the same database and only the floorplan check saw the fault.

Not run
-------

- The derivative's scan shift simulation was not given a bad input of its own. It passes only when its planted fault, a cut scan chain, is refused, and it did so in the second run.
