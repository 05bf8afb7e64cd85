eco3: three mends in metal only on release 2.2
==============================================

ECO 3 mends three faults of release 2.2 that were seen at the pins, each in logic unchanged since release 1.0, on release 2.2's final layout (commit 9da1081, final DEF 72558bea...) with its spare cells and in the masks of M1 to M4 and the vias V1 to V3 alone. The RTL, case and bench patches are in ``eco/eco3``, the stage is ``make eco3-views`` (doc/spec.rst, ECO 3), and its sign-off configuration is ``signoff/ffbp_engine_four_lanes_eco3.toml``. The figures below are those of commit f2321f2 in the working build.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault at the pins of releases 1.0 to 2.2
     - cause
     - mend
   * - A legal stage of 17 beams at N = 8 and P = 8, whose last group is one beam, with an 8-cycle wait before descriptor 15 and parent beats late and slow: ``par_ready`` stays low with 28 of 34 parent beats taken, and STATUS reads DONE.
     - ``dsc_ready`` tests ``group_full``, which the group count reaches two edges after a closing descriptor's transfer. A last group of one beam can close three cycles after the group before, and its push then meets a full queue and overwrites the waiting group.
     - ``dsc_ready`` is low in the cycle of ``group_push``.
   * - A descriptor source that offers each descriptor 32 cycles after the one before, with the first parent beat offered from the start: STALL_ERROR 16 cycles into the wait.
     - Every refused parent beat counts toward the stall, also one whose group's descriptors are still to come, which the next descriptor would free.
     - The stall count advances only while the beat order holds the beat at the pin (``queue_valid[0]``).
   * - CTRL written with ENABLE 1 so that the data phase ends 0 to 1 ``core_clk`` cycle after the first edge that samples ``core_rst_n`` high: no stage starts.
     - ``enable_previous`` is reset to 1 by the sequencer's leaf of the reset tree, which lets go two edges after the pin register, so a rise in those two cycles is taken for an ENABLE held through the reset.
     - ``enable_previous`` is set while the pin register shows reset, and a low ENABLE clears it in the tree's last two cycles.

A reading of the RTL for other ready and admission terms computed from a count that a registered push or pop has not reached, and for other refusals counted toward the stall that a later descriptor could clear, found none. It went through the descriptor FIFO, lane reservation, group pop and queue write, the beat order's queue, the loader's space terms and staging, the lane's check and beam-number FIFOs, the packer's room, grant and pop, and the finish term, and it ran about 4,000 bench runs of the mended RTL with bound checkers on every queue in a copy outside the project, none of which failed. Without the first mend a case of three full groups and a last group of one overflowed the group queue at 30 to 50% descriptor rates, and without the second spaced descriptors with parent beats offered at once gave STALL_ERROR in 96 of 240 runs. Abort and restart timing, the register slave and the three- and five-lane builds were not part of that reading.

The change as mapped
--------------------

Each mend gates the next value of existing registers: ``dsc_ready`` with ``group_push``, the four stall count bits with the two queue count bits, and ``enable_previous`` with the pin register, the sequencer's reset leaf, the synchronized ENABLE and itself. ``scripts/eco3_terms.py`` found the seven terms on nets of release 2.2's final netlist on M4 or below, and the six next-value nets, all on M3 or M4 (``eco/eco3/boundary.txt``). ``group_push`` reaches M6 on its way to the loader, and its one copy on M4 or below is the loader's inverter 38 um away, which the script takes with a reach of 40 um. The next value of ``stall`` reaches M5, which the script refused on the first try (``the next value of u_loader.stall$_DFF_P_ reaches M5``), so the RTL keeps ``stall`` as it was and gates only the count: the stall fires when the count has held for 15 cycles and the cycle is a stall cycle, and no beat is accepted while the count runs, so the beat at the pin stays held by the order to the end.

Synthesis mapped the change onto 15 gates (seven INVx1, five NAND2x1, one NOR2x1, two OAI21x1), and ``scripts/eco2_map.py --at-register`` placed them and added one BUFx4f:

.. code-block:: text

   _10_ INVx1    -> spare_112_inv_1   (west)   dsc_ready's old next value
   _11_ NOR2x1   -> spare_112_nor2_1  (west)   dsc_ready
   _12_ NAND2x1  -> spare_116_nand2_0 (lane0)  queue_valid[0] from the queue count
   _13_ .. _20_  -> spare_67_*, spare_78_* (lane1)  the four stall count bits, a NAND2 and an INV each
   _21_ .. _24_  -> spare_64_inv_0, spare_112_inv_0, spare_112_oai21_0, spare_75_oai21_0 (west)  enable_previous
   net _019059_ (group_push) reaches 39.2 um from its driver _088375_: buffered by spare_77_buf_0 (9.2 um from the driver)
   16 spares taken, 16 new nets

The first mapping placed each gate at the centre of its nets' pins, as ECO 2's rule does. It put the NOR2 of ``dsc_ready`` at x = 41 um, between the register and the four pins of ``group_push`` in the loader, and the stage stopped before routing: ``dsc_ready`` had +26.7 ps of setup against the margin of 60 (``new paths under the margins (60 ps setup, 15 ps hold): {u_sequencer.dsc_ready$_SDFF_PP0_/D}``), down from +158.6 ps in release 2.2, with a slew of 125 ps on its D pin. The path that ends there comes from ``core_rst_n`` through ``port_open``, while ``group_push`` leaves a register with 455 ps to spare, so ``--at-register`` now puts a gate that drives a taken-over D pin at that register. The next layout met every margin (+96.2 ps for ``dsc_ready``), but the sign-off command's slew check refused it (``--only logic,layout,timing,goals``): ``fail slew/func/SS: 5 pins over; worst spare_112_nor2_1/A 0.4939 ns (at most 0.32)``. The frozen INVxp33 that drives ``group_push`` now drove a 39 um branch, under the 40 um at which the mapping buffers a new net. A frozen driver was sized for its old loads, so a frozen net whose new branch runs more than 20 um from its driver now gets a spare buffer there, and ``group_push`` is the one such net. The third layout is the one below.

New paths
---------

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 2.2, setup at SS / hold at FF (ps)
     - before routing
     - routed
   * - ``u_sequencer.dsc_ready`` D
     - +158.6 / +42.5
     - +108.4 / +55.1
     - +121.2 / +56.5
   * - ``u_loader.stall_count[0]`` D
     - +253.7 / +41.7
     - +197.0 / +55.7
     - +219.5 / +55.5
   * - ``u_loader.stall_count[1]`` D
     - +277.6 / +39.9
     - +176.2 / +71.8
     - +201.7 / +72.8
   * - ``u_loader.stall_count[2]`` D
     - +240.9 / +59.6
     - +166.6 / +70.3
     - +188.5 / +75.7
   * - ``u_loader.stall_count[3]`` D
     - +228.9 / +44.4
     - +171.9 / +58.1
     - +193.9 / +58.8
   * - ``u_sequencer.enable_previous`` D
     - +664.2 / +31.0
     - +564.7 / +57.9
     - +564.4 / +56.6

Routing
-------

The stage changed 37 nets: 16 new (nine between the taken gates, the six moved D pins and the buffered ``group_push``), 13 existing nets that gained a spare input (the seven terms and the six old next values) and 8 tie nets that lost a pin. ``flow/eco2_route.tcl`` routed them alone on M2 to M4 with every other net held: 293 um of wire (M2 20 um, M3 164 um, M4 109 um), 431 vias (V1 134, V2 153, V3 144), no violation, 4 seconds of detailed routing. The flow's figures of the finished layout equal release 2.2's: setup +45.2 ps at SS and +182.8 ps at FF, hold +14.5 ps at FF in both modes, no slew or capacitance violation.

doc/images/eco3_spares.png shows the taken spares and the changed nets' wires.

Bench
-----

The patched bench has a test for each fault, each of which fails on release 2.2's RTL and passes on ECO 3's, and checks that its sequence happened:

.. list-table::
   :header-rows: 1

   * - test
     - sequence
     - on release 2.2's RTL
   * - last_group_one
     - case lastone: 17 beams, N = 8, P = 8, first indices 7 to 15, every descriptor at once but for an 8-cycle wait before descriptor 15, parent beats from 150 cycles after descriptor 11, one in every 7th cycle
     - ``stage ended with 28 of 34 parent beats taken``
   * - last_group_one_random
     - case lastrand: 33 beams reading their windows, a parent beat in about one cycle in seven, the child port ready every second cycle, eight stages
     - a child mismatch at descriptor 32, then STALL_ERROR with 60 of 66 parent beats taken
   * - descriptor_pause
     - cases spaced (5 beams) and short, each descriptor 32 cycles after the one before, the first parent beat offered and held from the start
     - ``STATUS 00000010 at the end of case spaced``, 2 of 5 descriptors taken
   * - enable_after_release
     - ten core resets of 6 cycles with ENABLE 0, each followed by a CTRL write whose data phase ends -1 to +4 ``core_clk`` cycles from the first edge that samples the pin high, at both clock offsets, then ENABLE held at 1 through a reset
     - ``the ENABLE write that ended 0.17 ns from the first core_clk edge with core_rst_n high started no stage``, also at -0.83, -0.33 and 0.67 ns

The spaced run of test=backpressure now offers its parent beats as PAR_ALWAYS says, from the start, and release 2.2's RTL fails it with STALL_ERROR. A stage of test=errors that refused a beat for 16 cycles while its group's last descriptor was missing now expects DONE, and a run of 40 refusals was added. The STALL_ERROR runs that remain (cases stall and stallheld in errors, stalls and flush_stall) are deadlocks, so no run now checks the exact 16-cycle edge of the count. Each scenario check was seen to fail on a copy with its stimulus changed (a gap of 0, a late start of 0, a parent rate of 90%, a spacing of 8, every ENABLE lead shifted by two cycles, and the old hold-back in ``drive_parent``). In a copy outside the project, tb/run.sh passed 30 of 30 runs on ECO 3's RTL in both simulators and 24 of 30 on release 2.2's RTL, and every run line passed at seeds 2 to 6 in the four-state simulator.

The planted faults (``tests/cases/eco3_*.patch``) each undo one mend, and each failed only its own tests when run with the new tests and errors, backpressure and core_reset: ``eco3_last_group_push`` (28 of 34 parent beats, a child mismatch, a watchdog in lastrand), ``eco3_stall_unknown_group`` (STALL_ERROR in descriptor_pause, backpressure and errors) and ``eco3_enable_in_tree_reset`` (no stage from four of the writes).

Own checks
----------

``make eco3-own-checks`` ran every own check on the finished layout, with the spare report reading ECO 2's and ECO 3's taken spares together (37):

.. code-block:: text

   scan_shift: 1 passed, 0 failed
   cells 82795 and 1694 spare  SLVT 5820  LVT 19372  RVT 59297  SLVT share 6.9% (limit 32%)
   slice registers 7688, within 2 rows (0.54 um) of their sites 7608 (99.0%, target 95%), missing 0, median shift 0.054 um
   xcheck: 2059 passed, 0 failed
   insertion_core_ss: 300.2 ps against 300.2 ps before (+0.0, at most 2 apart)
   spread_core_ss: 31.9 ps against 31.9 ps before (+0.0, at most 2 apart)
   insertion_fab_ss: 82.7 ps against 82.6 ps before (+0.1, at most 2 apart)
   check_clock: 0 faults
   check_floorplan: build/eco3/flow/finish.def: 4 lanes, utilization 61.0%, 14635 flip-flops on chains, 0 faults
   spares left, by region and kind
   region     flop  nand2   nor2    inv  aoi22  oai21   xor2    buf
   lane0        46     45     46     45     23     23     23     21
   lane1        54     50     54     50     27     27     27     27
   lane2        48     48     48     48     24     24     24     24
   lane3        38     38     38     38     19     19     19     19
   south        25     26     24     26     13     11     13     12
   west         27     29     29     22     15     11     15     13
   taken         4      6      3     13      0      6      0      5
   clock      registers  spares  reach um  worst register (nearest spare)
   core_clk       14184     232     12.44  u_sequencer.operand_other[19]$_DFF_P_ (spare_112_flop_1)
   fab_clk          209       6      8.25  u_regs.r0[4]$_DFFE_PP_ (spare_64_flop_1)
   spare report: passed
   own checks: all passed

The four-state reset check ran on ECO 3's sources, in which ``enable_previous`` now takes its value from the pin register, and found no control output unknown after reset. The clock check compares the tree with release 2.1's, which ECO 2 and ECO 3 keep.

Sign-off
--------

``signoff run signoff/ffbp_engine_four_lanes_eco3.toml --record -j 8`` on the sources of commit f2321f2 took 63 minutes, with CI beside it for 34 of them, and wrote ECO 3's 16 rows of runs/signoff.csv: ``SIGNOFF PASS ffbp_engine_four_lanes_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record``. Its goals held no cell added, removed, resized or moved, 37 nets rerouted (at most 42), the die area (25,112 um^2, at most 25,113 um^2) and 499.5 child samples per lane per 1000 cycles (at least 490), its frozen check found every kept item and layer unchanged, and each of the three planted faults failed the bench. The earlier runs with only the logic, layout, timing and goals groups, on the second and third mappings' layouts, are described above; the third passed every check but the bench figures that such a run does not measure.

.. list-table:: Release 2.2 against ECO 3, sign-off
   :header-rows: 1

   * - figure
     - release 2.2 (eco2)
     - ECO 3
   * - setup at SS, func / shift
     - +39.268 ps / +6.34 ns
     - +39.330 ps / +6.34 ns, both from ``par_data[24]`` to its pin register
   * - hold at FF, worst
     - +13.775 ps
     - +13.775 ps, the same rotator path of lane 1
   * - output hold at FF, worst
     - +54.1 ps
     - +54.1 ps (spare_64_flop_0 to ``ahb_hrdata[9]``)
   * - static IR drop, VDD / VSS
     - 1.40% / 1.53%
     - 1.40% / 1.52%
   * - power on the workload
     - 113.2 mW
     - 112.9 mW
   * - rtl compare points on random cycles
     - 1,948 of 44,543
     - 1,941 of 44,543, none of them in the six gated registers
   * - lines / branches covered
     - 99.6% / 99.4%
     - 99.6% / 99.4%
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The power figure moved because the workload's activity comes from the patched bench, whose final BEAMS_DONE compare now waits 36 cycles after DONE. The default draw of mutants took none in the mended logic and left the same two survivors as releases 2.1 and 2.2 (the negative saturation in ``offset_product`` and the lane's beam-number limit). A second draw (``signoff run ... --only mutants --seed 2 -j 4``, 17 minutes beside the release run) caught 30 of 30 (one more proved equivalent) and 19 of 20, with the packer's survivor 109 of ECO 2's second draw, which cannot change a pin (runs/eco2.rst). One of its mutants inverted ``group_push`` in the loader's group count and was caught by the workload; none fell in the gating that ECO 3 added, and the planted faults stand in for drawn mutants of the three mends.

In CI, on commit f2321f2 with an empty HOME, ``.ci/run`` passed 33 steps with none failed in 2,007 s. ECO 3's function checks with coverage and mutants took 1,295 s of that, so CI misses its aim of 20 minutes, as the README says.
