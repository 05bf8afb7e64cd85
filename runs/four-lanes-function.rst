four-lanes-function: function checks of the four-lane derivative
================================================================

The four-lane derivative is release 1.1's function at LANES = 4. Its sources are the copy that ``make four-lanes-src`` writes to build/four_lanes/src, with the patches of eco/ and four_lanes/ applied to the locked RTL, model, testbench and cases. This run checked the patched model, the case data at four lanes and the testbench in both simulators, and ran the sign-off command's function checks on the copy. Synthesis, layout and gate-level simulation are not part of it.

What was run
------------

.. code-block:: text

   make four-lanes-model PYTHON=...
   make four-lanes-cases-check PYTHON=...
   make four-lanes-bench
   make signoff-function-four-lanes THREADS=6

``PYTHON`` named a Python with pytest 9.2.0. The testbench ran on at most six cores, beside a layout run of the derivative. The first model, cases and testbench runs are at commit 4cbdb42 with the derivative's sources (four_lanes/cases.patch and four_lanes/rtl.patch) uncommitted. The sign-off run is at commit fd40c84, which holds those two patches. The last model, cases and testbench runs are at fd40c84 with uncommitted derivative sources, namely four_lanes/model.patch and the three planted faults in tests/cases.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - time
   * - ``make four-lanes-model``
     - 4cbdb42
     - 138 passed, 2 failed
     - 19 s
   * - ``make four-lanes-model``, with four_lanes/model.patch
     - fd40c84
     - 146 passed
     - 20 s
   * - ``make four-lanes-cases-check``
     - 4cbdb42, fd40c84
     - the cases agree with the generator
     - 3 s
   * - ``make four-lanes-bench``
     - 4cbdb42, fd40c84
     - 28 of 28 runs passed, both times
     - 245 s
   * - ``make signoff-function-four-lanes``
     - fd40c84
     - SIGNOFF PARTIAL, lock, design, bench, coverage and mutants passed
     - 551 s

The testbench runs each of its twelve ``ffbp_tb`` runs and the two ``skew_tb`` runs in Verilator (two-state) and in the simulator (four-state). Its workload run printed ``FIGURE child_per_kcycle 1998`` and ``FIGURE lanes 4``.

From the sign-off run's output, without its survivor notes and its list of checks not run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 123 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 546 s
   figures: bench_child_per_kcycle=1998 bench_lanes=4
   SIGNOFF PARTIAL ffbp_engine_four_lanes (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes
     - bar
   * - child samples per 1000 cycles (bench_child_per_kcycle)
     - 1,998
     -
   * - child samples per lane per 1000 cycles
     - 499.5
     - at least 490
   * - lanes reported by the testbench (bench_lanes)
     - 4
     - exactly 4
   * - lines covered
     - 99.566% (917 of 921)
     - at least 90%
   * - branches covered
     - 99.388% (325 of 327)
     - at least 90%
   * - mutants caught, all
     - 28 of 30 (93.3%)
     - at least 85%
   * - mutants caught, control
     - 20 of 20
     - at least 70%

The figure per lane is the goal's formula applied by hand, because the goals check was not run. The lines not covered are the write-through read of the register file model (fakeregfile_128x64.sv, lines 24 and 25) and the negative saturation of the offset product (offset_product.sv, lines 42 and 43). The second is the logic of the first survivor below.

Model tests
-----------

Two tests of the patched model failed on the four-lane copy:

.. code-block:: text

   FAILED model/test_model.py::test_index_lists_every_case - AssertionError: ass...
   E         Left contains 2 more items, first extra item: 'clipfirst3'
   FAILED model/test_model.py::test_generator_check_finds_a_changed_case - Asser...
   2 failed, 138 passed in 18.50s

Both tests come from ECO 1's eco/model.patch and hold the lane count at 3. The first compares index.txt with ``gen_cases.case_list(3)``, which lacks lane 3's two clip cases, and the second regenerates the cases with ``--lanes 3``, so every file differs from the committed four-lane data. The case list ``NAMES`` of the same file names the clip cases of lanes 0 to 2 only, so lane 3's cases (clipfirst3, cliplast3) were never compared with the model either. The design and the cases were not at fault.

four_lanes/model.patch reads the lane count from word 7 of tests/cases/basic/stage.hex, and builds the per-lane case names, the lane parameter of ``test_lane_clip_cases`` and the generator's ``--lanes`` from it. On the four-lane copy 146 tests pass, the 140 of before and six that now read lane 3's clip cases. The same patch on ECO 1's three-lane copy (build/eco1/src) leaves 140 passed.

.. list-table::
   :header-rows: 1

   * - model tests
     - before
     - after four_lanes/model.patch
   * - passed
     - 138
     - 146
   * - failed
     - 2
     - 0
   * - lane 3 clip cases compared with the model
     - no
     - yes

Survivors
---------

The draw gave the same two survivors as release 1.0 at three lanes. Neither can be reached from the pins, so no test was added and no patch to the testbench or the cases was needed.

Survivor 12 is ``too_low`` stuck at 0 in ``u_sequencer.u_product`` (offset_product.sv:36), so a product below -2^22 LSB would wrap instead of saturating. The rounded product reaches the pins only through ``product_a_held`` and ``beam_product_b`` in ``descriptor_sequencer``, which load only in slots tagged by ``tag_valid[3]``. A tag is set only by a descriptor taken in the RUN state and is cleared at every restart. In those slots the multiplicand is the stage's ``offset_a`` or ``offset_b``, copied at the rising edge of ENABLE and checked before RUN, and the multiplier is the descriptor's 18-bit cosine, whose magnitude is at most 2.0. The check requires R0 > \|d\| and d^2 <= 102,400 (R0 - \|d\|) in raw units, and with R0 below 2^22 LSB this holds \|d\| to at most 606,156 LSB. The rounded product therefore stays within 1,212,312 LSB of zero, far inside the saturation limits at 2^22. The untagged slots (IDLE, the stage check and the cycles between descriptors) multiply other operands, including a refused stage's offsets, but nothing loads their result. The equivalence proofs of the mutant analysis did not decide it within their time limits (mutants/proofs/proof12.log is empty), and the testbench never reached the branch.

Survivor 16 inverts bit 0 of the constant in ``number_room = number_count != 3'd4`` in lane 2 (lane.sv:271), so a fifth beam could start with four beam numbers in flight. The original and the mutant differ only while ``number_count`` is 4, and no beam can be taken then. A lane issues each beam for 2N cycles, and its last child beat leaves 34 stages later, both counted in cycles in which the lane advances, because a hold stops issue and pipeline together. The stage check requires N to be a nonzero multiple of 8, so four beams started back to back take at least 8N advancing cycles to issue, while the first of them has left after 2N + 35, which is fewer for every N of 8 or more. ``number_count`` is therefore 4 only while the fourth beam is still issuing, when ``continue_beam`` holds ``take`` low. The same holds for every lane.

Planted faults
--------------

Three faults in what four lanes change were written as patches of the derivative's copy. Each was applied to a scratch copy written by ``scripts/eco_source.sh`` with the patches of eco/ and four_lanes/, and the copy's ``tb/run.sh`` was run. The copies were removed afterwards, and build/four_lanes/src was not touched.

.. list-table::
   :header-rows: 1

   * - patch in tests/cases
     - fault
     - runs failed
     - first error of the workload run
   * - four_lanes_lane_deal.patch
     - the sequencer's lane count wraps after lane 2 (descriptor_sequencer.sv)
     - 28 of 28
     - ``STATUS 00000090 at the end of case workload, expected bits 7:0 to be 10000010``
   * - four_lanes_group_width.patch
     - the loader's group lane count ``order_lanes`` has two bits (window_loader.sv)
     - 28 of 28
     - ``STATUS 00000010 at the end of case workload, expected bits 7:0 to be 10000010``
   * - four_lanes_packer_order.patch
     - the packer's round robin counts modulo ``LANES - 1`` (output_packer.sv)
     - 28 of 28
     - ``watchdog: case workload did not finish in time``

With the first fault the fourth beam of each group runs in lane 0 on lane 0's window, so child beats mismatch (``child mismatch, beam 18308 (descriptor 5) beat 0`` in the stall runs) and the workload stage stalls with STALL_ERROR. With the second a full group of four reads as none, the beat order never leaves the group's first beat, and the stage stalls after 128 of 1,088 parent beats. With the third lane 3 is never granted, its output buffer fills and holds the lane, and every run ends at its watchdog. Every ``ffbp_tb`` run fails in Verilator for each fault, so the sign-off command's bench check, which runs the same twelve runs in Verilator, should fail for each.

What failed or went unchecked
-----------------------------

- The first model run failed two tests, as described above. four_lanes/model.patch is uncommitted, and the sign-off run did not include it (it changes no file that the sign-off reads).
- The sign-off command's faults check was not run, so the faults were shown only with ``tb/run.sh``. Patched with ``-p1`` from the project's root in this checkout, none of the fault patches applies (nor eco1_saturation_constant.patch), because build is a symbolic link that patch will not follow. They apply with ``-p1`` in a copy with a real build folder and with ``patch -d build/four_lanes/src -p4``.
- The goals check was not run, and gate-level simulation and every layout check were left out by ``--only``.
