eco2: CHILD_HELD and INFO.REVISION in metal only on release 2.1
================================================================

ECO 2 adds STATUS bit 9 CHILD_HELD and INFO.REVISION = 1 to the four-lane derivative (doc/interface.rst), on release 2.1's final layout (commit b716870, final DEF e34435ef...) with its spare cells and in the masks of M1 to M4 and the vias V1 to V3 alone. The RTL, bench and fault patches are in ``eco/eco2``, the stage is ``make eco2-views`` (doc/spec.rst, ECO 2: child held and revision), and its sign-off configuration is ``signoff/ffbp_engine_four_lanes_eco2.toml``. The layout below is that of commit 0e52189, built from an empty ``build/eco2`` in 4 minutes 53 seconds; its final DEF is 72558bea.... The final DEFs of release 1.0, ECO 1 and release 2.1 in the same build folder are unchanged by checksum (a87049a0..., 2764fd6e..., e34435ef...), as ECO 2's patches stand outside the wildcards of the others. A clean clone of commit a679306 beside the checkout, with an empty build folder, rebuilt all four final databases in ``make signoff`` with the same checksums (a87049a0..., 2764fd6e..., e34435ef..., 72558bea...), about 22 minutes after it started.

The change as mapped
--------------------

``scripts/eco2_terms.py`` found the change's terms on nets of release 2.1's final netlist that stay on M4 or below and are driven within 15 um of their registers (``eco/eco2/boundary.txt``). The ``room`` nets of lanes 0, 1 and 3 reach M5 to M7 on their way to the lanes, and lane 1's other ``room`` net is driven 54.9 um away, so those lanes' rooms come from their buffer count registers; lane 2's ``room`` net, the clear term (an inverted copy on M2 to M4, 29 loads) and the read selects of STATUS and INFO are taken as they are. Synthesis mapped the change onto the spare kinds in 17 cells: four flops, six INVx1, four OAI21x1, two NOR2x1 and one NAND2x1. ``scripts/eco2_map.py`` then gave each a spare by its rule and added four BUFx4f: two on the long ``core_clk`` hop from the south band to the west strip (69 um and 68 um), and one in front of each port, after sign-off's port buffer check refused the first layout, in which the two new gates drove ``ahb_hrdata[4]`` and ``ahb_hrdata[9]`` directly (run of commit 48e9c94, ``--only`` the layout and timing groups: ``port_buffers: 2 ports meet logic with no buffer or pad between``).

.. code-block:: text

   held        -> spare_6_flop_0   (south, core_clk)   2.9 um from its pins' centre
   child_held  -> spare_111_flop_0 (west, core_clk)   11.7 um
   stage1_q    -> spare_53_flop_1  (west, fab_clk)     2.4 um
   stage2_q    -> spare_64_flop_0  (west, fab_clk)     4.9 um
   net _04_ reaches 69.1 um from spare_6_flop_0: buffered by spare_6_buf_0
   net _09_ reaches 68.1 um from spare_31_inv_1: buffered by spare_31_buf_0
   net hrdata_4 drives port ahb_hrdata[4]: buffered by spare_111_buf_0
   net hrdata_9 drives port ahb_hrdata[9]: buffered by spare_64_buf_0
   21 spares taken, 17 new nets

.. list-table:: Spares taken
   :header-rows: 1

   * - region
     - flop
     - inv
     - nand2
     - nor2
     - oai21
     - buf
     - all
   * - south band (groups 5, 6)
     - 1
     - 0
     - 0
     - 2
     - 2
     - 1
     - 6
   * - lane 0 (group 31)
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
     - 2
   * - west strip (groups 53, 64, 111, 119)
     - 3
     - 5
     - 1
     - 0
     - 2
     - 2
     - 13
   * - all
     - 4
     - 6
     - 1
     - 2
     - 4
     - 4
     - 21

The inverter that the mapping put on the hop takes a spare in lane 0, halfway, because its two nets' pins lie at both ends. The flag stands in the west strip beside the sequencer's other flags, as its clear term's 29 loads draw it there, and its synchronizer takes two ``fab_clk`` flops of two groups 14 um apart.

New paths
---------

Every new path was timed on release 2.1's database before routing (``flow/eco2.tcl``, placement estimates on the changed nets), and again on the routed and extracted layout (``make eco2-checks``). No path was under the stage's margins of 100 ps of setup and 15 ps of hold, so no delay from spares was needed:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS before routing / routed (ps)
     - hold at FF before routing / routed (ps)
   * - ``held`` (spare_6_flop_0/D)
     - +616.4 / +608.2
     - +39.8 / +42.3
   * - ``child_held`` (spare_111_flop_0/D)
     - +407.9 / +407.6
     - +49.7 / +48.8
   * - first synchronizer stage (spare_53_flop_1/D)
     - +863.2 / +864.3, against the crossing's 1 ns bound
     - none (no hold check between the clocks)
   * - second stage (spare_64_flop_0/D)
     - +2,280.8 / +2,279.6
     - +30.7 / +31.2
   * - ``ahb_hrdata[4]``
     - +834.4 / +847.7
     - +62.2 / +62.6
   * - ``ahb_hrdata[9]``
     - +813.9 / +812.5
     - +52.2 / +51.1

Routing
-------

The stage changed 43 nets: 17 new, 10 existing nets that gained a spare input, the two port nets, the scan links of the four taken flops and 10 tie nets that lost a pin. Their wires were taken off, and ``flow/eco2_route.tcl`` routed them in a session of their own that read the other 93,889 nets as special wiring: 479 um of wire (M2 15 um, M3 230 um, M4 233 um), 631 vias (V1 200, V2 199, V3 232), no violation; detailed routing took 12 seconds and the whole session, with reading the held nets, 42 seconds. ``scripts/eco2_route_def.py`` spliced the new wires into release 2.1's DEF. The masks that changed are M1 (vias landing on the taken spares' pins), V1, M2, V2, M3, V3 and M4; sign-off's frozen check found base layers, ports, pins, pin order, outline, clock tree and M5 to M9 with V4 to V8 unchanged, and counted 43 nets rerouted against the ceiling of 50 that doc/spec.rst derives.

The flow's figures of the finished layout equal release 2.1's but for one rounding of the ``fab_clk`` insertion:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - release 2.1
     - ECO 2
   * - setup at SS / FF
     - +45.2 / +182.8 ps
     - +45.2 / +182.8 ps
   * - hold, func and shift at FF
     - +14.5 ps
     - +14.5 ps
   * - ``core_clk`` insertion / spread at SS
     - 300.2 / 31.9 ps
     - 300.2 / 31.9 ps
   * - ``fab_clk`` insertion at SS
     - 82.6 ps
     - 82.7 ps
   * - macros' clock lead at SS / FF
     - 56.9 to 61.7 / 37.8 to 42.5 ps
     - the same
   * - cells / spare cells
     - 82,795 / 1,694
     - 82,795 / 1,694
   * - router's checker on the final wires
     - 0
     - 0

doc/images/eco2_spares.png shows the taken spares and the changed nets' wires.

Bench
-----

The patched bench compares INFO (0x14) at every read and STATUS bits 9 to 0 at every check. Its record of lane holds comes from the child pins alone: a stage is proved free of holds when no 8 cycles pop fewer beats than there are lanes without an empty load in their last 7 cycles, and proved held when one beam is popped twice within two cycles, when K pops of one beam fall within M cycles with K - ceil((M - 2) / 8) at least 2, or after 10 transfers in a row. A long refusal alone proves nothing, because lanes also wait for window data (about 390 cycles in cases partial1 and partial3 with the sink always ready). Where neither proof holds, bit 9 is not compared at the stage's end, and the bench prints the stage and a count: 32 stage ends at the default seeds, almost all in the existing stages with random backpressure or a blocked sink, and 31 to 34 at seeds 3 to 5. The new tests (child_held, child_held_core_reset, child_held_fab_reset, child_held_flush) cover the sink always ready (0), short refusals (0), a held sink (1, kept after DONE and after an abort), a hold of lane 3 alone with lane 0 never full (1), the refused stage that follows (0), each reset alone in mid-traffic with STATUS and INFO read right after it, and a flush; every one of them fails if its stage does not give the record it was written for. All 12 runs pass, with 499.5 child samples per lane per 1000 cycles. The planted faults are each caught by ``scripts/eco2_fault.sh``:

.. code-block:: text

   eco2_set_by_refusal  STATUS 00000201 while the stage runs: CHILD_HELD is set, but no child buffer of case basic can have filled (at most 2 of 8 beats refused)
   eco2_not_cleared     STATUS 00000204 at the end of case refused: CHILD_HELD is set...
   eco2_revision_zero   INFO reads 00000004, expected REVISION 1 and LANES from 3 to 5

The Verilator build of the bench grew from 188 s to 434 s.

Own checks
----------

``make eco2-own-checks`` ran every own check on the finished layout. The scan shift check holds the ECO's netlist to release 2.1's chain report, since the taken flops keep their links, the clock check compares the tree with release 2.1's, and the spare report checks each taken spare against the ECO's record (master, the clock of the register that a flop implements, no input left on a tie, an output that drives something) and every free spare as before, with the reach measured from free spare flops only. On a record that gives the flag ``fab_clk`` it failed (``make eco2-spare-report-bad``): ``FAIL taken flop spare_111_flop_0 implements child_held of fab_clk, but its CLK reaches core_clk``.

.. code-block:: text

   scan_shift: 1 passed, 0 failed
   cells 82795 and 1694 spare  SLVT 5820  LVT 19372  RVT 59297  SLVT share 6.9% (limit 32%)
   slice registers 7688, within 2 rows (0.54 um) of their sites 7608 (99.0%, target 95%), missing 0, median shift 0.054 um
   xcheck: 2059 passed, 0 failed
   insertion_core_ss: 300.2 ps against 300.2 ps before (+0.0, at most 2 apart)
   spread_core_ss: 31.9 ps against 31.9 ps before (+0.0, at most 2 apart)
   insertion_fab_ss: 82.7 ps against 82.6 ps before (+0.1, at most 2 apart)
   check_clock: 0 faults
   check_floorplan: build/eco2/flow/finish.def: 4 lanes, utilization 61.0%, 14635 flip-flops on chains, 0 faults
   spares left, by region and kind
   region     flop  nand2   nor2    inv  aoi22  oai21   xor2    buf
   lane0        46     46     46     45     23     23     23     22
   lane1        54     54     54     54     27     27     27     27
   lane2        48     48     48     48     24     24     24     24
   lane3        38     38     38     38     19     19     19     19
   south        25     26     24     26     13     11     13     12
   west         27     29     30     25     15     13     15     13
   taken         4      1      2      6      0      4      0      4
   clock      registers  spares  reach um  worst register (nearest spare)
   core_clk       14184     232     12.44  u_sequencer.operand_other[19]$_DFF_P_ (spare_112_flop_1)
   fab_clk          209       6      8.25  u_regs.r0[4]$_DFFE_PP_ (spare_64_flop_1)
   spare report: passed
   own checks: all passed

Sign-off
--------

``signoff run signoff/ffbp_engine_four_lanes_eco2.toml --record -j 8`` on commit 0e52189 took 42 minutes and wrote ECO 2's 16 rows of runs/signoff.csv. Its goals held no cell added, removed, resized or moved, 43 nets rerouted (at most 50) and the die area (25,112 um^2, at most 25,113 um^2), and its frozen check found every kept item and layer unchanged. The earlier run with only the layout and timing groups on the first layout (commit 48e9c94) had passed the same checks but for the port buffers.

.. list-table:: Release 2.1 against ECO 2, sign-off
   :header-rows: 1

   * - figure
     - release 2.1 (four-lanes-spares)
     - ECO 2
   * - setup at SS, func / shift
     - +39.328 ps / +6.34 ns
     - +39.268 ps / +6.34 ns, both from ``par_data[24]`` to its pin register
   * - hold at FF, worst
     - +13.775 ps
     - +13.775 ps, the same rotator path of lane 1
   * - output hold at FF, worst
     - +55.9 ps (``chd_data[87]``)
     - +54.1 ps (spare_64_flop_0, the second synchronizer stage, to ``ahb_hrdata[9]``)
   * - static IR drop, VDD / VSS
     - 1.40% / 1.53%
     - 1.40% / 1.53%
   * - power on the workload
     - 113.2 mW
     - 113.2 mW
   * - rtl compare points on random cycles
     - 1,960 of 44,531
     - 1,948 of 44,543

The default draw of mutants (30 over all modules, 20 in control logic) took none in the new logic; it left the same two survivors as release 2.1 (the negative saturation in ``offset_product`` and the lane's beam-number limit). A second draw (``signoff run ... --only mutants --seed 2``) passed with 28 of 30 and 19 of 20 caught, took none in the new logic either, and left three survivors in logic unchanged since release 2.0. Two of them now have tests in the ECO 2 bench, and the third cannot change a pin:

.. list-table::
   :header-rows: 1

   * - survivor
     - cause
     - answer
   * - ``!trunk`` stuck at 1 in ``port_open`` (``core_reset.sv``)
     - ``trunk`` and ``released`` are the pin delayed by two and three edges, so the term matters only after a low pulse at a single edge. With the mutant the ports then open for one cycle before the tree has reset the units, and a parent beat is taken.
     - test core_reset_pulse holds ``core_rst_n`` low at one edge in mid-traffic with ENABLE left at 1, requires that nothing is taken for 300 cycles and then runs the next stage. doc/interface.rst now states this behaviour, which the 4-cycle minimum had left open.
   * - ``export_wait[1]`` stuck at 0 in the sequencer
     - the wait between BEAMS_DONE steps falls from 3 cycles to 1, so the count can step every 2 ``core_clk`` cycles where the interface allows one step in 4. No test bounded the rate.
     - test beams_done_rate holds the sink while the last group of case basic finishes, so that four beams end within 8 ns, reads BEAMS_DONE back to back meanwhile and allows at most floor(t / 4 ns) + 1 steps between any two reads t apart. The mutant fails with ``BEAMS_DONE went from 4 to 8 in 10.0 ns``.
   * - ``fill[l] == 2'(sample)`` stuck at 1 in the packer's ``buffer_data`` (lane 1, slot 0, sample 3)
     - position 3 also takes samples 0 to 2 of each beat on their way, but the write of sample 3 comes last and overwrites them before the beat is pushed. The slot being filled is never read, because ``chd_data`` loads only the head slot of a granted lane, which holds a whole beat.
     - none: the child pins and the port readies, recorded at every ``core_clk`` edge over the whole run list in the four-state simulator, were the same with and without it, while the same change at sample 0 is caught at once. It stays a survivor.

Each new test fails when its situation does not arise (``par_ready`` low when the pulse begins, or no four beams ending together inside the reads), and each of those checks was seen to fail once on a bench without its stimulus. On commit 6ff624b the draw with ``--seed 2`` caught 30 of 30 (one more replaced as equivalent) and 19 of 20, with survivor 109 the packer's above (``PASS  mutants  2 of 2 items passed, 503 s``).

Since no draw reached the new logic, hand mutants of it were run with ``scripts/eco2_fault.sh``, besides the three planted faults:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - ``tests/cases/eco2_ctrl_bit9.patch``: the synchronized flag also on bit 9 of CTRL reads
     - caught in three runs (``read of CTRL ... hrdata 00000202, expected 00000002``)
   * - ``tests/cases/eco2_one_lane.patch``: ``held`` watches lane 0 alone
     - survived at first, because every held-sink test held lane 0 (the single-lane last group of case partial1); caught since the hold of lane 3 alone was added (``STATUS 00000081 while the stage runs: CHILD_HELD is clear, but 2 beats of one beam popped in 2 cycles in case partial3 held a lane``)

The hold of lane 3 alone is a stage of case partial3 in test child_held. Its first two groups are full, and in the second the lanes 0 to 2 wait about 380 cycles for their next windows after their 13th beat, while lane 3, which has no beam in the last group, runs on to the end of its beam. The sink pauses for 48 cycles once descriptor 7 (lane 3, as descriptor i goes to lane i mod LANES) has popped a beat with three of its beam to come. The stage must prove a hold, and lane 0 must pop nothing in the 2 LANES cycles after the port opens, which shows that its buffer was empty throughout the pause. With the port high before and after, lane 0 then never filled its buffer. The check was seen to fail on two earlier triggers: a pause once the last beam alone was left (partial3's last group runs in step, so no hold was proven), and a pause at a pop of lane 1 with lane 0 quiet for 10 cycles (lane 0 had a beat when the port opened). With the new stage, ``tb/run.sh`` in the patched copy passed 28 of 28 runs in both simulators, with 1,998 child samples per 1000 cycles and the same 32 stage ends uncompared, and both hand mutants were run again on it:

.. code-block:: text

   $ ECO2_SOURCE=<patched copy> scripts/eco2_fault.sh tests/cases/eco2_one_lane.patch test=child_held
   eco2_fault: the bench failed with eco2_one_lane, as it must
   $ ECO2_SOURCE=<patched copy> scripts/eco2_fault.sh tests/cases/eco2_ctrl_bit9.patch test=child_held
   eco2_fault: the bench failed with eco2_ctrl_bit9, as it must

The sign-off command's function checks passed with the new stage on commit 3b63c59, and again with the two tests of the next section on commit 6ff624b (``make signoff-function-eco2``, 15 minutes on 8 threads), with lines at 99.6% and branches at 99.4% both times. The default draw of mutants caught 28 of 30 and 20 of 20, leaving the same two survivors:

.. code-block:: text

   PASS  design       14 of 14 items passed, 54 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 588 s
   figures: bench_child_per_kcycle=1998 bench_lanes=4

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1948 of 44543 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ffbp_engine_four_lanes_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: ... cell_area_um2=12534 wire_length_um=5.0362e+05 power_mw=113.21 period_ns=1
            setup_slack_ns=0.039268 hold_slack_ns=0.013775 timed_endpoints=59516 ... child_per_lane_kcycle=499.5

Not done or left open: bit 9 goes uncompared at 32 stage ends of the existing random-backpressure stages, where the pins prove neither a hold nor its absence, so fault ``eco2_set_by_refusal`` is caught only in the determined stages. The no-hold proof rests on the 8-cycle fill time and the arbiter's structure.
